// Core events and status carried into the fabric clock.
module jec_core_status (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hclk,
  input  logic [2:0] core_event,
  input  logic       busy,
  input  logic       in_use,
  output logic [2:0] event_flag_sync,
  output logic       in_use_sync,
  output logic       busy_sync,
  output logic       core_reset_sync
);

  logic [2:0] event_flag;          // held until the fabric has seen it
  logic [2:0] event_deferred;
  logic [2:0] acknowledge_sync;
  logic       busy_flag;
  logic       core_reset_flag;

  // EVENT FLAGS
  // An event that comes while the acknowledge is still high is held back until
  // it falls, because a flag raised then could drop before the fabric samples it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_flag <= '0;
      event_deferred <= '0;
    end else begin
      event_flag <= ~acknowledge_sync & (event_flag | event_deferred | core_event);
      event_deferred <= acknowledge_sync & ~event_flag & (event_deferred | core_event);
    end
  end

  // STATUS FLAGS
  always_ff @(posedge clk) begin
    busy_flag <= rst_n && busy;
    core_reset_flag <= !rst_n;
  end

  // SYNCHRONIZERS
  // The fabric's synchronized copy of a flag serves as its acknowledge
  for (genvar flag = 0; flag < 3; flag++) begin : event_sync
    jec_sync_bit u_sync_flag (
      .clk(hclk),
      .async_in(event_flag[flag]),
      .sync_out(event_flag_sync[flag])
    );

    jec_sync_bit u_sync_acknowledge (
      .clk(clk),
      .async_in(event_flag_sync[flag]),
      .sync_out(acknowledge_sync[flag])
    );
  end

  jec_sync_bit u_sync_in_use (
    .clk(hclk),
    .async_in(in_use),
    .sync_out(in_use_sync)
  );

  jec_sync_bit u_sync_busy (
    .clk(hclk),
    .async_in(busy_flag),
    .sync_out(busy_sync)
  );

  jec_sync_bit u_sync_core_reset (
    .clk(hclk),
    .async_in(core_reset_flag),
    .sync_out(core_reset_sync)
  );

endmodule
