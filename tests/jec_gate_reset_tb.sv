`timescale 1ns/1ps

// CLOCK GATE TICKS
package jec_gate_reset_pkg;

  bit counting = 1'b0;
  int ticks [string];

  // Paths are compared without escapes, because a flattened netlist keeps the
  // gate's hierarchy in one escaped instance name
  function automatic string gate_name(string path);
    string bare = "";
    int first;
    int last;

    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ") bare = {bare, string'(path[i])};

    first = 0;
    for (int i = 0; i + 5 <= bare.len(); i++)
      if (bare.substr(i, i + 4) == ".dut.") begin
        first = i + 5;
        break;
      end

    last = bare.len() - 1;
    for (int i = bare.len() - 6; i >= first; i--)
      if (bare.substr(i, i + 5) == ".u_icg") begin
        last = i - 1;
        break;
      end

    return bare.substr(first, last);
  endfunction

endpackage

module jec_gate_tick_probe (
  input logic gated_clk
);

  string name;

  initial begin
    name = jec_gate_reset_pkg::gate_name($sformatf("%m"));
    jec_gate_reset_pkg::ticks[name] = 0;
  end

  always @(posedge gated_clk)
    if (jec_gate_reset_pkg::counting) jec_gate_reset_pkg::ticks[name]++;

endmodule

// The gates are watched at their cells, because a cell keeps its instance name
// when the design is flattened for mutation runs and a gated clock net does not
bind ICGx1_ASAP7_75t_R jec_gate_tick_probe u_tick_probe (.gated_clk(GCLK));

module jec_gate_reset_tb;

  import jec_gate_reset_pkg::*;

  // SETTINGS
  localparam real HCLK_PERIOD = 2.5;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_REACH = 3;              // staged reset plus the gate's latch
  localparam int IDLE_SETTLE = 4;
  localparam int IDLE_CYCLES = 32;
  localparam real WATCHDOG_NS = 2000.0;

  // Core gates outside the tiles, whose resets all come from rst_n. The AHB
  // staging gates are left out, because the fabric reset does not open them.
  string core_gates [$] = '{
    "u_input_stage.u_data_gate",
    "u_output_stage.u_data_gate",
    "u_result_sched.u_line_gate",
    "u_stream_reg_lower.u_word_gate",
    "u_stream_reg_lower.u_leaf_gate",
    "u_stream_reg_upper.u_word_gate",
    "u_stream_reg_upper.u_leaf_gate"
  };

  string hubs [7] = '{"u_hub_lower_0", "u_hub_lower_1", "u_hub_lower_2", "u_hub_lower_3",
                      "u_hub_upper_0", "u_hub_upper_1", "u_hub_upper_2"};

  // PORTS
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         res_valid;
  logic [24:0]  res_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [23:0]  scan_out;

  jec_top dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .cand_valid(1'b0),
    .cand_first(1'b0),
    .cand_energy('0),
    .cand_overflow('0),
    .cand_veto('0),
    .cand_position('0),
    .res_valid(res_valid),
    .res_data(res_data),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata('0),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CLOCKS
  real clk_period = 0.941;

  initial void'($value$plusargs("period_ns=%f", clk_period));
  always #(clk_period / 2.0) clk = ~clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // REPORTING
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Counts run from one falling clk edge to another, so that no rising edge of
  // clk or of a gated clock can race the window
  task automatic count_ticks(int cycles);
    foreach (ticks[name]) ticks[name] = 0;
    counting = 1'b1;
    repeat (cycles) @(negedge clk);
    counting = 1'b0;
  endtask

  function automatic void check_ticks(string phase, int cycles, int expected);
    string watched [$];

    watched = core_gates;
    foreach (hubs[i]) begin
      watched.push_back({hubs[i], ".u_cand_gate"});
      watched.push_back({hubs[i], ".u_stream_gate"});
      watched.push_back({hubs[i], ".u_result_gate"});
    end

    foreach (watched[i]) begin
      if (!ticks.exists(watched[i]))
        fail($sformatf("%s: no clock gate found at dut.%s", phase, watched[i]));
      else if (ticks[watched[i]] != expected)
        fail($sformatf("%s: dut.%s ticked %0d times in %0d clk cycles, expected %0d",
                       phase, watched[i], ticks[watched[i]], cycles, expected));
    end
  endfunction

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog at %0.1f ns", WATCHDOG_NS));
    $fatal(1, "watchdog");
  end

  // MAIN
  initial begin
    // Both resets are asserted from time 0. The first clk edges are left out
    // of the count while the staged reset reaches the gates.
    repeat (RESET_REACH) @(negedge clk);
    count_ticks(RESET_CYCLES - RESET_REACH);
    check_ticks("in reset", RESET_CYCLES - RESET_REACH, RESET_CYCLES - RESET_REACH);

    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;

    repeat (IDLE_SETTLE) @(negedge clk);
    count_ticks(IDLE_CYCLES);
    check_ticks("idle after reset", IDLE_CYCLES, 0);

    $display("run gate_reset: %0d clock gates seen, %0d watched, simulated %0.1f ns",
             ticks.size(), core_gates.size() + 3 * $size(hubs), $realtime);
    // The simulator stops at the first $error, so it is raised once every
    // gate has been listed
    if (failures == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d failures", failures);
      $error("%0d clock gate checks failed", failures);
    end
    $finish;
  end

endmodule
