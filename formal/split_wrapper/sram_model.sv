// SRAM model for the wrapper proof

module sram_model #(
  parameter int WORDS        = 512,
  parameter int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [63:0]             A_DIN,
  input  logic [63:0]             A_BM,
  output logic [63:0]             A_DOUT
);

  // Keep the word at the tracked address alone
  // The harness holds tracked_address at its own tracked word for the whole run. A read of any other
  // word returns untracked_word, which is free in every step, so the model allows every value that a
  // full array could hold there.
  logic [ADDRESS_BITS-1:0] tracked_address;
  logic [ADDRESS_BITS-1:0] tracked_address_next;
  logic [63:0]             untracked_word;
  logic [63:0]             tracked_word;
  logic [63:0]             written_word;
  logic                    tracked;

  // Hold the tracked address in a register. For a net of this model that nothing drives, the proof's
  // reader gives the harness a free copy of its own, which its assumptions would then miss.
  always_ff @(posedge A_CLK) begin
    tracked_address <= tracked_address_next;
  end

  assign tracked      = A_ADDR == tracked_address;
  assign written_word = (tracked_word & ~A_BM) | (A_DIN & A_BM);

  // Count clock edges modulo two
  logic clock_parity = 1'b0;

  always_ff @(posedge A_CLK) begin
    clock_parity <= !clock_parity;
  end

  // Write under the bit mask, read, or hold
  // A write with A_REN also set passes the written word to the output, as the kit's model does.
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (tracked) begin
        tracked_word <= written_word;
      end
      if (A_REN) begin
        A_DOUT <= tracked ? written_word : untracked_word;
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= tracked ? tracked_word : untracked_word;
    end
  end

endmodule
