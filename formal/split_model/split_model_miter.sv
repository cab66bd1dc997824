// Wrapper proof's macro cells against the kit's models

`define KIT kit_cell.kit.i_SRAM_1P_behavioral_bm_bist
`define MODEL model_cell.model.u_model

module split_model_miter #(
  parameter int WORDS        = 512,
  parameter int ADDRESS_BITS = $clog2(WORDS)
) (
  input logic                    clk,
  input logic                    A_MEN,
  input logic                    A_WEN,
  input logic                    A_REN,
  input logic [ADDRESS_BITS-1:0] A_ADDR,
  input logic [63:0]             A_DIN,
  input logic                    A_DLY,
  input logic [63:0]             A_BM,
  input logic                    A_BIST_CLK,
  input logic                    A_BIST_MEN,
  input logic                    A_BIST_WEN,
  input logic                    A_BIST_REN,
  input logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input logic [63:0]             A_BIST_DIN,
  input logic [63:0]             A_BIST_BM,
  input logic [ADDRESS_BITS-1:0] watch,
  input logic                    clock_enable
);

  // Clock both cells through one gate
  // The enable is free, so the claim also covers the cycles in which a wrapper gates a macro's clock off.
  logic macro_clk;

  tde_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (1'b0),
    .gated_clk (macro_clk)
  );

  // Both cells on the same pins
  // A_BIST_EN is held low and the other BIST pins are free, so the claim covers the wrapper proof's
  // BIST port held at zero.
  logic [63:0] kit_dout;
  logic [63:0] model_dout;

  if (WORDS == 512) begin : kit_cell
    RM_IHPSG13_1P_512x64_c2_bm_bist kit (
      .A_CLK       (macro_clk),
      .A_MEN       (A_MEN),
      .A_WEN       (A_WEN),
      .A_REN       (A_REN),
      .A_ADDR      (A_ADDR),
      .A_DIN       (A_DIN),
      .A_DLY       (A_DLY),
      .A_DOUT      (kit_dout),
      .A_BM        (A_BM),
      .A_BIST_CLK  (A_BIST_CLK),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (A_BIST_MEN),
      .A_BIST_WEN  (A_BIST_WEN),
      .A_BIST_REN  (A_BIST_REN),
      .A_BIST_ADDR (A_BIST_ADDR),
      .A_BIST_DIN  (A_BIST_DIN),
      .A_BIST_BM   (A_BIST_BM)
    );
  end else begin : kit_cell
    RM_IHPSG13_1P_256x64_c2_bm_bist kit (
      .A_CLK       (macro_clk),
      .A_MEN       (A_MEN),
      .A_WEN       (A_WEN),
      .A_REN       (A_REN),
      .A_ADDR      (A_ADDR),
      .A_DIN       (A_DIN),
      .A_DLY       (A_DLY),
      .A_DOUT      (kit_dout),
      .A_BM        (A_BM),
      .A_BIST_CLK  (A_BIST_CLK),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (A_BIST_MEN),
      .A_BIST_WEN  (A_BIST_WEN),
      .A_BIST_REN  (A_BIST_REN),
      .A_BIST_ADDR (A_BIST_ADDR),
      .A_BIST_DIN  (A_BIST_DIN),
      .A_BIST_BM   (A_BIST_BM)
    );
  end

  if (WORDS == 512) begin : model_cell
    model_RM_IHPSG13_1P_512x64_c2_bm_bist model (
      .A_CLK       (macro_clk),
      .A_MEN       (A_MEN),
      .A_WEN       (A_WEN),
      .A_REN       (A_REN),
      .A_ADDR      (A_ADDR),
      .A_DIN       (A_DIN),
      .A_DLY       (A_DLY),
      .A_DOUT      (model_dout),
      .A_BM        (A_BM),
      .A_BIST_CLK  (A_BIST_CLK),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (A_BIST_MEN),
      .A_BIST_WEN  (A_BIST_WEN),
      .A_BIST_REN  (A_BIST_REN),
      .A_BIST_ADDR (A_BIST_ADDR),
      .A_BIST_DIN  (A_BIST_DIN),
      .A_BIST_BM   (A_BIST_BM)
    );
  end else begin : model_cell
    model_RM_IHPSG13_1P_256x64_c2_bm_bist model (
      .A_CLK       (macro_clk),
      .A_MEN       (A_MEN),
      .A_WEN       (A_WEN),
      .A_REN       (A_REN),
      .A_ADDR      (A_ADDR),
      .A_DIN       (A_DIN),
      .A_DLY       (A_DLY),
      .A_DOUT      (model_dout),
      .A_BM        (A_BM),
      .A_BIST_CLK  (A_BIST_CLK),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (A_BIST_MEN),
      .A_BIST_WEN  (A_BIST_WEN),
      .A_BIST_REN  (A_BIST_REN),
      .A_BIST_ADDR (A_BIST_ADDR),
      .A_BIST_DIN  (A_BIST_DIN),
      .A_BIST_BM   (A_BIST_BM)
    );
  end

  // Fix the tracked word for the whole run
  logic                    initialized = 1'b0;
  logic [ADDRESS_BITS-1:0] watch_held;

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
    watch_held  <= watch;
  end

  always_comb begin
    if (initialized) begin
      assume (watch == watch_held);
    end
    assume (`MODEL.tracked_address == watch);
  end

  // Drive the free word from the kit's read
  // The model may return any word for an untracked read, so the word that the kit loads into its read
  // register is one of its choices. Drive the net itself, because an assumption on a net that nothing
  // drives would constrain a free copy of its own.
  logic [63:0] kit_array_word;
  logic [63:0] kit_read_word;

  assign kit_array_word = `KIT.memory[A_ADDR];
  assign kit_read_word  = (A_MEN && A_WEN) ? ((kit_array_word & ~A_BM) | (A_DIN & A_BM)) : kit_array_word;
  assign `MODEL.untracked_word = kit_read_word;

  // Start both cells equal
  // The kit's array and read register start arbitrary, which covers their unknown state in simulation.
  // The model's tracked word and output register are free at the start, and they start as the kit's.
  logic [63:0] kit_tracked_word;

  assign kit_tracked_word = `KIT.memory[watch];

  always_comb begin
    if (!initialized) begin
      assume (`MODEL.tracked_word == kit_tracked_word);
      assume (model_dout == kit_dout);
    end
  end

  // Compare read data and the tracked word
  always_comb begin
    read_equal: assert (model_dout == kit_dout);
    word_equal: assert (`MODEL.tracked_word == kit_tracked_word);
  end

`ifdef COVER
  // Reach a read of each kind
  // Each cover ends in the cycle that shows the read word, and reads compare in every cycle.
  logic        enabled;
  logic        masked_write_seen = 1'b0;
  logic [63:0] word_before_write;
  logic        read_after_write = 1'b0;
  logic        write_through = 1'b0;
  logic        untracked_read = 1'b0;
  logic [63:0] word_before;

  assign enabled = clock_enable && A_MEN;

  always_ff @(posedge clk) begin
    read_after_write <= 1'b0;
    write_through    <= 1'b0;
    untracked_read   <= 1'b0;
    word_before      <= kit_tracked_word;
    if (enabled && A_WEN && !A_REN && A_ADDR == watch && A_BM != '0 && A_BM != '1) begin
      masked_write_seen <= 1'b1;
      word_before_write <= kit_tracked_word;
    end
    if (enabled && !A_WEN && A_REN && A_ADDR == watch) begin
      read_after_write <= masked_write_seen;
    end
    if (enabled && A_WEN && A_REN && A_ADDR == watch && A_BM != '0 && A_BM != '1) begin
      write_through <= 1'b1;
    end
    if (enabled && !A_WEN && A_REN && A_ADDR != watch) begin
      untracked_read <= 1'b1;
    end
  end

  always_comb begin
    read_of_masked_write: cover (read_after_write && model_dout != word_before_write);
    masked_write_through: cover (write_through && model_dout != word_before);
    read_of_untracked_word: cover (untracked_read && model_dout != kit_tracked_word);
  end
`endif

endmodule
