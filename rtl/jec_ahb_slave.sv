// AHB-Lite slave with the control registers, staging buffers and commit request.
module jec_ahb_slave
  import jec_pkg::*;
(
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 scan_en,
  input  logic                 ahb_hsel,
  input  logic [15:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,
  input  logic [2:0]           event_flag,          // synchronized core events
  input  logic                 in_use,              // synchronized core status
  input  logic                 busy,
  input  logic                 core_reset,
  input  logic                 commit_acknowledge,  // core clock
  output logic                 active,
  output logic                 commit_request,
  output logic                 commit_buffer,
  output logic [1:0]           commit_macro,
  output logic [5:0]           commit_address,
  output logic [1:0][255:0]    staging_data
);

  localparam logic [31:0] ID_VALUE = 32'h4A45_0100 | 32'(TREE_DEPTH);
  localparam int LANE_COUNT = 8 * RAM_COUNT;

  // ADDRESS PHASE
  logic transfer;
  logic word_size;
  logic register_space;
  logic tree_space;
  logic write_word;
  logic ctrl_write;
  logic tree_write;
  logic refused;
  logic ctrl_hold;

  // DATA PHASE
  logic [3:0] read_select;        // {ERROR, STATUS, CTRL, ID}
  logic       data_ctrl_write;
  logic       data_ctrl_hold;     // CTRL write waiting for its data
  logic       data_error_write;
  logic       data_tree_write;
  logic [4:0] data_lane;
  logic [4:0] data_tree;

  // REGISTERS AND COMMIT STATE
  logic [3:0] error;
  logic [1:0] full;
  logic       write_buffer;
  logic       serve_buffer;
  logic       releasing;          // request down, acknowledge not yet
  logic       acknowledge_sync;

  logic       lane_done;
  logic       seal_done;          // lane 7 written at this edge
  logic       next_write_buffer;
  logic       release_done;
  logic [1:0] buffer_free;
  logic       commit_pending;
  logic       hold_refused;
  logic       channel_rest;
  logic       next_serve_buffer;
  logic       request_start;
  logic [3:0] error_clear;
  logic       refused_write;
  logic       seal_refused;

  logic [6:0] word_mask;          // lanes 0 to 6 accepted into the buffer being filled
  logic [6:0] word_address;       // {macro, tree} of those lanes
  logic [6:0] data_word;
  logic       same_word;
  logic [6:0] next_mask;
  logic [6:0] next_address;

  logic [7:0]      target [2];    // {macro, ensemble, tree}
  logic [7:0]      seal_target;

  jec_sync_bit u_sync_acknowledge (
    .clk(hclk),
    .async_in(commit_acknowledge),
    .sync_out(acknowledge_sync)
  );

  // COMMIT BOOKKEEPING
  assign lane_done = data_tree_write && ahb_hready;
  assign seal_done = lane_done && data_lane[2:0] == 3'd7;
  assign next_write_buffer = seal_done ? !write_buffer : write_buffer;
  assign release_done = releasing && !acknowledge_sync;
  assign buffer_free[0] = !full[0] || (release_done && !serve_buffer);
  assign buffer_free[1] = !full[1] || (release_done && serve_buffer);
  assign commit_pending = full != '0;
  assign seal_target = {data_lane[4:3], !active, data_tree};

  // WORD MASK
  // A lane 7 commits only a word whose other seven lanes were all accepted,
  // counting a lane write that is still in its data phase
  assign data_word = {data_lane[4:3], data_tree};
  assign same_word = data_word == word_address;

  always_comb begin
    next_mask = word_mask;
    next_address = word_address;
    if (seal_done) begin
      next_mask = '0;
    end else if (lane_done) begin
      next_mask = (same_word ? word_mask : 7'd0) | 7'(1 << data_lane[2:0]);
      next_address = data_word;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      word_mask <= '0;
      word_address <= '0;
    end else begin
      word_mask <= next_mask;
      word_address <= next_address;
    end
  end

  // DECODE
  assign transfer = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);
  assign word_size = ahb_hsize == 3'b010;
  assign register_space = ahb_haddr[15:4] == '0 && ahb_haddr[1:0] == 2'b00;
  assign tree_space = ahb_haddr[15:12] == 4'h1 && ahb_haddr[1:0] == 2'b00 && ahb_haddr[11:7] < 5'(TREE_COUNT) && {1'b0, ahb_haddr[6:2]} < 6'(LANE_COUNT);
  assign write_word = transfer && ahb_hwrite && word_size;
  assign tree_write = write_word && tree_space;
  assign ctrl_write = write_word && register_space && ahb_haddr[3:2] == 2'd1;
  assign seal_refused = ahb_haddr[4:2] == 3'd7 && (next_mask != 7'h7F || next_address != {ahb_haddr[6:5], ahb_haddr[11:7]});
  assign refused = transfer && (!word_size || !(register_space || tree_space) ||
                                (tree_write && (!buffer_free[next_write_buffer] || seal_refused)));
  assign ctrl_hold = ctrl_write && (commit_pending || seal_done);
  assign hold_refused = data_ctrl_hold && ahb_hwdata[0] != active && commit_pending;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_select <= '0;
      data_ctrl_write <= 1'b0;
      data_ctrl_hold <= 1'b0;
      data_error_write <= 1'b0;
      data_tree_write <= 1'b0;
    end else if (ahb_hready) begin
      read_select[0] <= transfer && !ahb_hwrite && !refused && register_space && ahb_haddr[3:2] == 2'd0;
      read_select[1] <= transfer && !ahb_hwrite && !refused && register_space && ahb_haddr[3:2] == 2'd1;
      read_select[2] <= transfer && !ahb_hwrite && !refused && register_space && ahb_haddr[3:2] == 2'd2;
      read_select[3] <= transfer && !ahb_hwrite && !refused && register_space && ahb_haddr[3:2] == 2'd3;
      data_ctrl_write <= ctrl_write && !ctrl_hold;
      data_ctrl_hold <= ctrl_hold;
      data_error_write <= write_word && register_space && ahb_haddr[3:2] == 2'd3;
      data_tree_write <= tree_write && !refused;
    end else if (data_ctrl_hold) begin
      data_ctrl_write <= !hold_refused;
      data_ctrl_hold <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      data_lane <= ahb_haddr[6:2];
      data_tree <= ahb_haddr[11:7];
    end
  end

  // RESPONSE
  // A CTRL write that meets a pending commit takes one wait state, because
  // whether it changes ACTIVE is known only from its data
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (!ahb_hreadyout && ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= !hold_refused;
      ahb_hresp <= hold_refused;
    end else if (ahb_hready) begin
      ahb_hreadyout <= !(refused || ctrl_hold);
      ahb_hresp <= refused;
    end
  end

  always_comb begin
    ahb_hrdata = '0;
    if (read_select[0]) ahb_hrdata = ID_VALUE;
    if (read_select[1]) ahb_hrdata = {31'd0, active};
    if (read_select[2]) ahb_hrdata = {27'd0, core_reset, busy, commit_pending, active != in_use, in_use};
    if (read_select[3]) ahb_hrdata = {28'd0, error};
  end

  // CTRL AND ERROR
  assign error_clear = data_error_write && ahb_hready ? ahb_hwdata[3:0] : 4'd0;
  assign refused_write = (transfer && ahb_hwrite && refused) || hold_refused;

  // A fabric reset alone keeps the ensemble that the core is using, since the
  // other one may never have been loaded
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      active <= in_use && !core_reset;
      error <= '0;
    end else begin
      if (data_ctrl_write && ahb_hready) begin
        active <= ahb_hwdata[0];
      end
      error[2:0] <= (error[2:0] & ~error_clear[2:0]) | event_flag;
      error[3] <= (error[3] && !error_clear[3]) || refused_write;
    end
  end

  // STAGING BUFFERS
  // The gates are not opened by the fabric reset, because the core may still be
  // writing a word from these buffers when it comes
  for (genvar buffer = 0; buffer < 2; buffer++) begin : staging
    for (genvar lane = 0; lane < 8; lane++) begin : lanes
      logic        lane_clk;
      logic [31:0] lane_word;

      jec_clock_gate u_lane_gate (
        .clk(hclk),
        .rst_n(1'b1),
        .enable(lane_done && write_buffer == 1'(buffer) && data_lane[2:0] == 3'(lane)),
        .test_enable(scan_en),
        .gated_clk(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_word <= ahb_hwdata;
      end

      assign staging_data[buffer][32 * lane +: 32] = lane_word;

      if (lane == 7) begin : seal
        logic [7:0] seal_word;

        always_ff @(posedge lane_clk) begin
          seal_word <= seal_target;
        end

        assign target[buffer] = seal_word;
      end
    end
  end

  // COMMIT REQUEST
  // A request rises only with request and synchronized acknowledge both low, so
  // an acknowledge left over from before a fabric reset cannot complete it
  assign channel_rest = (!commit_request && !releasing && !acknowledge_sync) || release_done;
  assign next_serve_buffer = release_done ? !serve_buffer : serve_buffer;
  assign request_start = channel_rest && (full[next_serve_buffer] || (seal_done && write_buffer == next_serve_buffer));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      full <= '0;
      write_buffer <= 1'b0;
      serve_buffer <= 1'b0;
      commit_request <= 1'b0;
      releasing <= 1'b0;
    end else begin
      if (seal_done) begin
        full[write_buffer] <= 1'b1;
        write_buffer <= !write_buffer;
      end

      if (release_done) begin
        full[serve_buffer] <= 1'b0;
        serve_buffer <= !serve_buffer;
      end

      if (request_start) begin
        commit_request <= 1'b1;
      end else if (commit_request && acknowledge_sync) begin
        commit_request <= 1'b0;
      end

      if (commit_request && acknowledge_sync) begin
        releasing <= 1'b1;
      end else if (release_done) begin
        releasing <= 1'b0;
      end
    end
  end

  // COMMIT PAYLOAD
  logic payload_clk;

  jec_clock_gate u_payload_gate (
    .clk(hclk),
    .rst_n(1'b1),
    .enable(request_start),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    commit_buffer <= next_serve_buffer;
    {commit_macro, commit_address} <= seal_done && write_buffer == next_serve_buffer ? seal_target : target[next_serve_buffer];
  end

endmodule
