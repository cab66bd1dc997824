// Macro cells for the wrapper proof

// Model the functional port alone. The harness checks that A_BIST_EN stays
// low on every macro, which selects that port in the kit's model.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_model #(
    .WORDS (512)
  ) u_model (
    .A_CLK  (A_CLK),
    .A_MEN  (A_MEN),
    .A_WEN  (A_WEN),
    .A_REN  (A_REN),
    .A_ADDR (A_ADDR),
    .A_DIN  (A_DIN),
    .A_BM   (A_BM),
    .A_DOUT (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_model #(
    .WORDS (256)
  ) u_model (
    .A_CLK  (A_CLK),
    .A_MEN  (A_MEN),
    .A_WEN  (A_WEN),
    .A_REN  (A_REN),
    .A_ADDR (A_ADDR),
    .A_DIN  (A_DIN),
    .A_BM   (A_BM),
    .A_DOUT (A_DOUT)
  );

endmodule
