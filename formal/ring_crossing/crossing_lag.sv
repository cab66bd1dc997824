// Lag of one crossing wire

module crossing_lag (
  input  logic       global_clk,
  input  logic       tick,
  input  logic [1:0] lag,
  input  logic       d,
  output logic       q
);

  // The wire as it stood at the last two edges of the receiving clock
  // Every crossing wire is low at power-up, because both resets start low.
  logic       last = 1'b0;
  logic       before_last = 1'b0;
  logic [1:0] lag_last = 2'd2;

  assign q = lag == 2'd0 ? d : lag == 2'd1 ? last : before_last;

  // Keep the order of the changes
  // The lag may fall by any amount but grow by at most one edge at a time, so the first stage never
  // takes an older value after a newer one.
  always_comb begin
    assume (lag <= 2'd2);
    assume (lag <= lag_last + 2'd1);
  end

  always_ff @(posedge global_clk) begin
    if (tick) begin
      last        <= d;
      before_last <= last;
      lag_last    <= lag;
    end
  end

endmodule
