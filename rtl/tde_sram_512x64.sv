// Image bank memory wrapper

module tde_sram_512x64 (
  input  logic        clk,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic macro_clk;

  // Gate the macro clock by its own request. The macro is outside the scan
  // chains, so its gate has no test enable and follows req in every mode.
  tde_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (req),
    .scan_en   (1'b0),
    .gated_clk (macro_clk)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (req),
    .A_WEN       (req & we),
    .A_REN       (req & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
