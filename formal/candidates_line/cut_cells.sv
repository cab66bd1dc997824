// Cut cells for the candidate line proof

// Model the gate cell as a latch and an AND, the pattern that the proof script
// turns into a clock enable
module tde_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic open_q;

  always_latch begin
    if (!clk) begin
      open_q = enable | scan_en;
    end
  end

  assign gated_clk = clk & open_q;

endmodule
