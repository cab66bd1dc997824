// Cut cells for the slot proof

// Pass the clock straight through. Every control register of the sweep is on
// the unit clock, so one step of the proof is one edge of that clock.
module tde_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

// Line buffer with free read data
module tde_sram_64x64 (
  input  logic        clk,
  input  logic        req,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

endmodule

// Lane with free results
module tde_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        next_valid,
  input  logic [12:0] s,
  input  logic [14:0] b,
  input  logic [15:0] k2,
  output logic        flag,
  output logic [19:0] flux
);

endmodule
