// Top bench wrapped with a watch on the control outputs for unknown values.
module xprop_top_tb;

  jec_top_tb bench ();

  localparam int REPORT_LIMIT = 5;

  // START
  // The outputs must be unknown before any reset, or the run is not four-state
  // and proves nothing.
  bit unknown_at_start = 1'b0;

  initial begin
    #0.2;
    unknown_at_start = $isunknown(bench.res_valid) && $isunknown(bench.ahb_hreadyout);
  end

  // CORE OUTPUTS
  bit core_reset_seen = 1'b0;
  int clk_cycles = 0;
  int unknown_valid = 0;
  int unknown_data = 0;
  int idle_data = 0;
  int results = 0;

  always @(posedge bench.clk) begin
    if (bench.rst_n === 1'b0) core_reset_seen <= 1'b1;
  end

  always @(negedge bench.clk) begin
    if (core_reset_seen) begin
      clk_cycles++;
      if ($isunknown(bench.res_valid)) begin
        unknown_valid++;
        if (unknown_valid <= REPORT_LIMIT)
          $display("XPROP res_valid is %b at %0.3f ns", bench.res_valid, $realtime);
      end else if (!bench.res_valid && bench.res_data !== '0) begin
        idle_data++;
        if (idle_data <= REPORT_LIMIT)
          $display("XPROP res_data is %h with res_valid low at %0.3f ns", bench.res_data, $realtime);
      end else if (bench.res_valid) begin
        results++;
        if ($isunknown(bench.res_data)) begin
          unknown_data++;
          if (unknown_data <= REPORT_LIMIT)
            $display("XPROP res_data is %h with res_valid high at %0.3f ns", bench.res_data, $realtime);
        end
      end
    end
  end

  // FABRIC OUTPUTS
  bit fabric_reset_seen = 1'b0;
  int hclk_cycles = 0;
  int unknown_hreadyout = 0;
  int unknown_hresp = 0;

  always @(posedge bench.hclk) begin
    if (bench.hresetn === 1'b0) fabric_reset_seen <= 1'b1;
  end

  always @(negedge bench.hclk) begin
    if (fabric_reset_seen) begin
      hclk_cycles++;
      if ($isunknown(bench.ahb_hreadyout)) begin
        unknown_hreadyout++;
        if (unknown_hreadyout <= REPORT_LIMIT)
          $display("XPROP ahb_hreadyout is %b at %0.3f ns", bench.ahb_hreadyout, $realtime);
      end
      if ($isunknown(bench.ahb_hresp)) begin
        unknown_hresp++;
        if (unknown_hresp <= REPORT_LIMIT)
          $display("XPROP ahb_hresp is %b at %0.3f ns", bench.ahb_hresp, $realtime);
      end
    end
  end

  final begin
    $display("FIGURE unknown_at_start %0d", unknown_at_start);
    $display("FIGURE clk_cycles %0d", clk_cycles);
    $display("FIGURE hclk_cycles %0d", hclk_cycles);
    $display("FIGURE results %0d", results);
    $display("FIGURE unknown_res_valid %0d", unknown_valid);
    $display("FIGURE unknown_res_data %0d", unknown_data);
    $display("FIGURE idle_res_data %0d", idle_data);
    $display("FIGURE unknown_hreadyout %0d", unknown_hreadyout);
    $display("FIGURE unknown_hresp %0d", unknown_hresp);
  end

endmodule
