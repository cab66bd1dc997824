// Image bank memory wrapper of the split-bank derivative
//
// The same ports, read latency and behavior as the block's 512 x 64 wrapper,
// built from two 256 x 64 macros. Address bit 8 selects the half: u_macro_low
// holds words 0 to 255 and u_macro_high words 256 to 511. Only the addressed
// half is enabled and clocked. A macro's output changes only when it reads,
// so the half that the last read addressed is remembered in read_high, which
// loads on every read and holds through writes and idle cycles, and rdata
// comes from that half.

module tde_sram_512x64 (
  input  logic        clk,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        req_low;
  logic        req_high;
  logic        clk_low;
  logic        clk_high;
  logic        read_high;
  logic [63:0] rdata_low;
  logic [63:0] rdata_high;

  assign req_low  = req & ~addr[8];
  assign req_high = req & addr[8];

  // Gate each macro clock by its half's request. The macros are outside the
  // scan chains, so their gates have no test enable and follow the request
  // in every mode, as in the block's wrapper.
  tde_clock_gate u_clock_gate_low (
    .clk       (clk),
    .enable    (req_low),
    .scan_en   (1'b0),
    .gated_clk (clk_low)
  );

  tde_clock_gate u_clock_gate_high (
    .clk       (clk),
    .enable    (req_high),
    .scan_en   (1'b0),
    .gated_clk (clk_high)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro_low (
    .A_CLK       (clk_low),
    .A_MEN       (req_low),
    .A_WEN       (req_low & we),
    .A_REN       (req_low & ~we),
    .A_ADDR      (addr[7:0]),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata_low),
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

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro_high (
    .A_CLK       (clk_high),
    .A_MEN       (req_high),
    .A_WEN       (req_high & we),
    .A_REN       (req_high & ~we),
    .A_ADDR      (addr[7:0]),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata_high),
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

  // Remember the half of the last read. The wrapper has no reset, like the
  // block's, whose output is unknown until the first read.
  always_ff @(posedge clk) begin
    if (req && !we) begin
      read_high <= addr[8];
    end
  end

  assign rdata = read_high ? rdata_high : rdata_low;

endmodule
