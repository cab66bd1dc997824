// Bank wrapper stub for the gate proof

module tde_sram_512x64 (
  input  logic        clk,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  // Load a free word on every edge
  // The output is a register, so that the harness names this instance's copy and not a free copy of its own.
  logic [63:0] next_word;

  always_ff @(posedge clk) begin
    rdata <= next_word;
  end

endmodule
