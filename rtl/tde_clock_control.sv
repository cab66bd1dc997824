// Unit clock control

module tde_clock_control (
  input  logic clk,
  input  logic rst_n,
  input  logic event_accept,
  input  logic aspect_active,
  input  logic accumulator_active,
  input  logic marker_busy,
  input  logic sweep_busy,
  input  logic sweep_active,
  input  logic cand_busy,
  input  logic match_busy,
  input  logic match_active,
  output logic aspect_enable,
  output logic accumulator_enable,
  output logic sweep_enable,
  output logic candidates_enable,
  output logic matcher_enable
);

  logic aspect_work;
  logic accumulator_work;
  logic sweep_work;
  logic candidates_work;
  logic matcher_work;
  logic aspect_work_last;
  logic accumulator_work_last;
  logic sweep_work_last;
  logic candidates_work_last;
  logic matcher_work_last;

  // Wake each unit from the work that reaches it next
  assign aspect_work = event_accept | aspect_active;
  assign accumulator_work = aspect_work | accumulator_active | sweep_busy | cand_busy;
  assign sweep_work = marker_busy | sweep_busy | sweep_active;
  assign candidates_work = sweep_work | cand_busy | match_busy;
  assign matcher_work = match_active | match_busy;

  // Register the enables on the open side and hold them one cycle past the work
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aspect_work_last <= 1'b1;
      accumulator_work_last <= 1'b1;
      sweep_work_last <= 1'b1;
      candidates_work_last <= 1'b1;
      matcher_work_last <= 1'b1;
      aspect_enable <= 1'b1;
      accumulator_enable <= 1'b1;
      sweep_enable <= 1'b1;
      candidates_enable <= 1'b1;
      matcher_enable <= 1'b1;
    end else begin
      aspect_work_last <= aspect_work;
      accumulator_work_last <= accumulator_work;
      sweep_work_last <= sweep_work;
      candidates_work_last <= candidates_work;
      matcher_work_last <= matcher_work;
      aspect_enable <= aspect_work | aspect_work_last;
      accumulator_enable <= accumulator_work | accumulator_work_last;
      sweep_enable <= sweep_work | sweep_work_last;
      candidates_enable <= candidates_work | candidates_work_last;
      matcher_enable <= matcher_work | matcher_work_last;
    end
  end

  // Open each gate exactly in the two cycles after work, once the reset values have passed
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 2) |-> aspect_enable == ($past(aspect_work) || $past(aspect_work, 2)));
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 2) |-> accumulator_enable == ($past(accumulator_work) || $past(accumulator_work, 2)));
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 2) |-> sweep_enable == ($past(sweep_work) || $past(sweep_work, 2)));
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 2) |-> candidates_enable == ($past(candidates_work) || $past(candidates_work, 2)));
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 2) |-> matcher_enable == ($past(matcher_work) || $past(matcher_work, 2)));

endmodule
