// Directed tile bench that drives unknown data outside its valid cycles.
`timescale 1ns/1ps
module xprop_tile_tb;

  import jec_pkg::*;

  localparam real PERIOD = 0.941;
  localparam int RESET_CYCLES = 4;
  localparam int RESET_DEPTH = 10;             // the tile's reset pipeline and its result register
  localparam int WINDOW_FIRST = 4;             // tree register loads, in cycles after the candidate register
  localparam int WINDOW_LAST = 28;
  localparam int CANDIDATES = 24;
  localparam int REPORT_LIMIT = 5;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 cand_valid = 1'b0;
  logic                 cand_mark;
  logic [249:0]         cand_energy;
  logic [24:0]          cand_overflow;
  logic [8:0]           cand_veto;
  logic [8:0]           cand_position;
  logic [TREE_BITS-1:0] tree_stream;
  logic                 scan_out;
  logic                 res_valid;
  logic [RESULT_BITS-1:0] res_data;

  jec_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out),
    .cand_valid(cand_valid),
    .cand_mark(cand_mark),
    .cand_energy(cand_energy),
    .cand_overflow(cand_overflow),
    .cand_veto(cand_veto),
    .cand_position(cand_position),
    .tree_stream(tree_stream),
    .res_valid(res_valid),
    .res_data(res_data)
  );

  always #(PERIOD / 2) clk = ~clk;

  // STIMULUS
  // Inputs change at the falling edge. Candidate data is unknown whenever
  // cand_valid is low, and the stream is unknown outside the tree window of
  // the last candidate.
  int cycle = 0;
  int window_start = -1000;
  int previous_start = -1000;
  int sent = 0;

  function automatic logic [TREE_BITS-1:0] random_stream();
    logic [TREE_BITS-1:0] value;
    for (int i = 0; i < TREE_BITS; i += 16) value[i +: 16] = 16'($urandom);
    return value;
  endfunction

  function automatic bit in_window(int start);
    return cycle >= start + WINDOW_FIRST && cycle <= start + WINDOW_LAST;
  endfunction

  // The next candidate can come while the last tree of the one before is
  // still loading, so both windows count.
  function automatic void drive_stream();
    tree_stream = (in_window(window_start) || in_window(previous_start)) ? random_stream() : 'x;
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      cycle++;
      cand_valid = 1'b0;
      {cand_mark, cand_energy, cand_overflow, cand_veto, cand_position} = 'x;
      drive_stream();
    end
  endtask

  task automatic candidate();
    @(negedge clk);
    cycle++;
    cand_valid = 1'b1;
    cand_mark = 1'($urandom);
    for (int i = 0; i < 250; i += 25) cand_energy[i +: 25] = 25'($urandom);
    cand_overflow = ($urandom_range(0, 7) == 0) ? 25'($urandom) : '0;
    cand_veto = 9'($urandom);
    cand_position = 9'($urandom);
    previous_start = window_start;
    window_start = cycle;
    drive_stream();
    sent++;
  endtask

  task automatic reset(int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
  endtask

  initial begin
    cand_valid = 1'b0;
    tree_stream = 'x;
    {cand_mark, cand_energy, cand_overflow, cand_veto, cand_position} = 'x;
    reset(RESET_CYCLES);
    for (int i = 0; i < CANDIDATES; i++) begin
      candidate();
      idle($urandom_range(23, 30));
    end

    // Reset with a candidate in its tree window
    candidate();
    idle(12);
    reset(RESET_CYCLES);
    for (int i = 0; i < CANDIDATES; i++) begin
      candidate();
      idle($urandom_range(23, 30));
    end
    idle(40);
    $finish;
  end

  // CHECKS
  int reset_edges = 0;
  int checked = 0;
  int results = 0;
  int unknown_valid = 0;
  int unknown_data = 0;
  int idle_data = 0;
  bit unknown_at_start = 1'b0;

  initial begin
    #0.1;
    unknown_at_start = $isunknown(res_valid);
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0 || reset_edges > 0) reset_edges <= reset_edges + 1;
  end

  always @(negedge clk) begin
    if (reset_edges >= RESET_DEPTH) begin
      checked++;
      if ($isunknown(res_valid)) begin
        unknown_valid++;
        if (unknown_valid <= REPORT_LIMIT)
          $display("XPROP tile res_valid is %b at %0.3f ns", res_valid, $realtime);
      end else if (!res_valid && res_data !== '0) begin
        idle_data++;
        if (idle_data <= REPORT_LIMIT)
          $display("XPROP tile res_data is %h with res_valid low at %0.3f ns", res_data, $realtime);
      end else if (res_valid) begin
        results++;
        if ($isunknown(res_data)) begin
          unknown_data++;
          if (unknown_data <= REPORT_LIMIT)
            $display("XPROP tile res_data is %h with res_valid high at %0.3f ns", res_data, $realtime);
        end
      end
    end
  end

  final begin
    $display("FIGURE unknown_at_start %0d", unknown_at_start);
    $display("FIGURE clk_cycles %0d", checked);
    $display("FIGURE candidates %0d", sent);
    $display("FIGURE results %0d", results);
    $display("FIGURE results_expected %0d", sent - 1);          // one is cut by the reset
    $display("FIGURE unknown_res_valid %0d", unknown_valid);
    $display("FIGURE unknown_res_data %0d", unknown_data);
    $display("FIGURE idle_res_data %0d", idle_data);
  end

endmodule
