// Clock gate cell for simulation

`timescale 1ns / 1ps

module sg13g2_slgcp_1 (
  output wire GCLK,
  input wire GATE,
  input wire CLK,
  input wire SCE
);

  reg enable;

  // latch the enable while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
