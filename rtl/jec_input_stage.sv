// Input register with the crossing rules and tile select of cycle 0.
module jec_input_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cand_valid,
  input  logic         cand_first,
  input  logic [249:0] cand_energy,
  input  logic [24:0]  cand_overflow,
  input  logic [8:0]   cand_veto,
  input  logic [8:0]   cand_position,
  output logic         accept_valid,
  output logic [3:0]   accept_tile,
  output logic         accept_mark,
  output logic [1:0][249:0] accept_energy,    // lower and upper row channel
  output logic [1:0][24:0]  accept_overflow,
  output logic [1:0][8:0]   accept_veto,
  output logic [1:0][8:0]   accept_position,
  output logic [2:0]   core_event        // {no mark, early mark, extra candidate}
);

  // CROSSING STATE
  logic [4:0] slot;                       // slot of the coming cycle, held at 24
  logic       mark_seen;
  logic       dropping;                   // since an early mark
  logic       mark_owed;                  // mark accepted, no candidate yet

  logic mark_taken;
  logic mark_early;
  logic in_order;
  logic take;
  logic data_clk;

  assign mark_taken = cand_first && (!mark_seen || slot == 5'd24);
  assign mark_early = cand_first && !mark_taken;
  assign in_order = mark_seen && !dropping && !cand_first;
  assign take = cand_valid && (mark_taken || (in_order && slot < 5'd16));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      mark_seen <= 1'b0;
      dropping <= 1'b0;
      mark_owed <= 1'b0;
      accept_valid <= 1'b0;
      core_event <= '0;
    end else begin
      if (mark_taken) begin
        slot <= 5'd1;
      end else if (slot != 5'd24) begin
        slot <= slot + 5'd1;
      end

      if (mark_taken) begin
        mark_seen <= 1'b1;
      end

      if (mark_taken) begin
        dropping <= 1'b0;
      end else if (mark_early) begin
        dropping <= 1'b1;
      end

      if (mark_taken) begin
        mark_owed <= !cand_valid;
      end else if (take) begin
        mark_owed <= 1'b0;
      end

      accept_valid <= take;
      core_event[0] <= cand_valid && in_order && slot >= 5'd16;
      core_event[1] <= mark_early;
      core_event[2] <= cand_valid && !cand_first && !mark_seen;
    end
  end

  // CANDIDATE DATA
  jec_clock_gate u_data_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(cand_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    accept_tile <= mark_taken ? 4'd0 : slot[3:0];
    accept_mark <= mark_taken || mark_owed;
  end

  // One copy of the candidate for each row channel, so that neither copy's
  // nets cross the middle of the die to reach the other channel's hubs
  for (genvar half = 0; half < 2; half++) begin : copies
    always_ff @(posedge data_clk) begin
      accept_energy[half] <= cand_energy;
      accept_overflow[half] <= cand_overflow;
      accept_veto[half] <= cand_veto;
      accept_position[half] <= cand_position;
    end
  end

endmodule
