// Tree rotation, SRAM access and the ensemble in use.
module jec_rotation
  import jec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   accept_valid,
  input  logic                   active,              // CTRL.ACTIVE, fabric clock
  input  logic                   commit_request,      // fabric clock
  input  logic                   commit_buffer,
  input  logic [1:0]             commit_macro,
  input  logic [5:0]             commit_address,
  input  logic [1:0][255:0]      staging_data,
  output logic                   commit_acknowledge,
  output logic [RAM_COUNT-1:0]   ram_enable,
  output logic                   ram_write,
  output logic [5:0]             ram_address,
  output logic [255:0]           ram_write_data,
  output logic                   read_active,
  output logic                   in_use,
  output logic                   busy
);

  // Reads run at the edges 2 to 26 after the last accepted candidate
  localparam logic [4:0] READ_TAIL = 5'd24;

  logic       active_sync;
  logic       request_sync;
  logic [4:0] reads_left;
  logic [4:0] tree_index;
  logic       write_start;
  logic       write_strobe;
  logic       idle;

  // SYNCHRONIZERS
  jec_sync_bit u_sync_active (
    .clk(clk),
    .async_in(active),
    .sync_out(active_sync)
  );

  jec_sync_bit u_sync_request (
    .clk(clk),
    .async_in(commit_request),
    .sync_out(request_sync)
  );

  // ROTATION
  assign idle = !accept_valid && !read_active;
  assign busy = !idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      reads_left <= '0;
      tree_index <= '0;
    end else begin
      if (accept_valid) begin
        read_active <= 1'b1;
        reads_left <= READ_TAIL;
      end else if (reads_left != '0) begin
        reads_left <= reads_left - 5'd1;
      end else begin
        read_active <= 1'b0;
      end

      if (read_active) begin
        tree_index <= tree_index == 5'(TREE_COUNT - 1) ? '0 : tree_index + 5'd1;
      end
    end
  end

  // ENSEMBLE IN USE
  always_ff @(posedge clk) begin
    if (!rst_n || idle) begin
      in_use <= active_sync;
    end
  end

  // COMMIT WRITE
  // The strobe is set from an idle cycle, so the write edge can never carry a
  // read. The acknowledge rises with the strobe, a cycle ahead of the write,
  // because the fabric cannot act on it sooner than two of its own cycles.
  assign write_start = idle && request_sync && !commit_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
      commit_acknowledge <= 1'b0;
    end else begin
      write_strobe <= write_start;
      commit_acknowledge <= write_start || (commit_acknowledge && request_sync);
    end
  end

  // SRAM PINS
  always_comb begin
    for (int macro = 0; macro < RAM_COUNT; macro++) begin
      ram_enable[macro] = read_active || (write_strobe && commit_macro == 2'(macro));
    end
  end

  assign ram_write = write_strobe;
  assign ram_address = write_strobe ? commit_address : {in_use, tree_index};
  assign ram_write_data = staging_data[commit_buffer];

endmodule
