// Split bank wrapper against the 512 x 64 wrapper

`define REFERENCE reference.u_macro
`define LOW split.u_macro_low
`define HIGH split.u_macro_high

module split_wrapper_miter (
  input logic        clk,
  input logic        req,
  input logic        we,
  input logic [8:0]  addr,
  input logic [63:0] wdata,
  input logic [63:0] wmask,
  input logic [8:0]  watch
);

  // Both wrappers on the same accesses
  logic [63:0] reference_rdata;
  logic [63:0] split_rdata;

  tde_sram_512x64 reference (
    .clk   (clk),
    .req   (req),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .wmask (wmask),
    .rdata (reference_rdata)
  );

  tde_sram_512x64_split split (
    .clk   (clk),
    .req   (req),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .wmask (wmask),
    .rdata (split_rdata)
  );

  // Fix the tracked word for the whole run
  // watch is free in the first step and held after it. The block's word watch is the split wrapper's
  // word watch[7:0] of the half that watch[8] selects. The claim holds for every value of watch, and
  // every cycle after the first read follows a read of some address, so it covers every word and
  // every such cycle.
  logic       initialized = 1'b0;
  logic [8:0] watch_held;

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
    watch_held  <= watch;
  end

  always_comb begin
    if (initialized) begin
      assume (watch == watch_held);
    end
    assume (`REFERENCE.u_model.tracked_address == watch);
    assume (`LOW.u_model.tracked_address == watch[7:0]);
    assume (`HIGH.u_model.tracked_address == watch[7:0]);
  end

  // Start both memories equal and arbitrary
  // Every other register of both wrappers starts arbitrary, the output registers and read_high among
  // them, so nothing is claimed before the first read.
  logic [63:0] split_tracked_word;

  assign split_tracked_word = watch[8] ? `HIGH.u_model.tracked_word : `LOW.u_model.tracked_word;

  always_comb begin
    if (!initialized) begin
      assume (`REFERENCE.u_model.tracked_word == split_tracked_word);
    end
  end

  // Remember the last read
  logic       read_seen = 1'b0;
  logic [8:0] last_read;
  logic       tracked_read;

  always_ff @(posedge clk) begin
    if (req && !we) begin
      read_seen <= 1'b1;
      last_read <= addr;
    end
  end

  assign tracked_read = read_seen && last_read == watch;

`ifdef CHECK_DATA
  // Compare rdata after each read of the tracked word
  always_comb begin
    if (tracked_read) begin
      rdata_equal: assert (reference_rdata == split_rdata);
    end
  end
`endif

`ifdef INVARIANTS
  // Keep the tracked word equal and the select on the half of the last read
  // These relations make the claim provable by induction. The planted faults run without them, so
  // that each one must break the claim itself.
  logic [63:0] split_output;

  assign split_output = watch[8] ? `HIGH.A_DOUT : `LOW.A_DOUT;

  always_comb begin
    word_equal: assert (`REFERENCE.u_model.tracked_word == split_tracked_word);
    if (read_seen) begin
      select_of_last_read: assert (split.read_high == last_read[8]);
    end
    if (tracked_read) begin
      output_equal: assert (`REFERENCE.A_DOUT == split_output);
    end
  end
`endif

`ifdef CHECK_PINS
  // Enable the addressed half alone
  always_comb begin
    low_enables: assert ({`LOW.A_MEN, `LOW.A_WEN, `LOW.A_REN}
                         == ({`REFERENCE.A_MEN, `REFERENCE.A_WEN, `REFERENCE.A_REN} & {3{!addr[8]}}));
    high_enables: assert ({`HIGH.A_MEN, `HIGH.A_WEN, `HIGH.A_REN}
                          == ({`REFERENCE.A_MEN, `REFERENCE.A_WEN, `REFERENCE.A_REN} & {3{addr[8]}}));
  end

  // Pass address, data, mask and delay select as the 512 x 64 wrapper does
  always_comb begin
    low_data_pins: assert ({`LOW.A_ADDR, `LOW.A_DIN, `LOW.A_BM, `LOW.A_DLY}
                           == {`REFERENCE.A_ADDR[7:0], `REFERENCE.A_DIN, `REFERENCE.A_BM, `REFERENCE.A_DLY});
    high_data_pins: assert ({`HIGH.A_ADDR, `HIGH.A_DIN, `HIGH.A_BM, `HIGH.A_DLY}
                            == {`REFERENCE.A_ADDR[7:0], `REFERENCE.A_DIN, `REFERENCE.A_BM, `REFERENCE.A_DLY});
  end

  // Hold the BIST port off on every macro
  always_comb begin
    reference_bist_off: assert ({`REFERENCE.A_BIST_CLK, `REFERENCE.A_BIST_EN, `REFERENCE.A_BIST_MEN,
                                 `REFERENCE.A_BIST_WEN, `REFERENCE.A_BIST_REN, `REFERENCE.A_BIST_ADDR,
                                 `REFERENCE.A_BIST_DIN, `REFERENCE.A_BIST_BM} == '0);
    low_bist_off: assert ({`LOW.A_BIST_CLK, `LOW.A_BIST_EN, `LOW.A_BIST_MEN, `LOW.A_BIST_WEN,
                           `LOW.A_BIST_REN, `LOW.A_BIST_ADDR, `LOW.A_BIST_DIN, `LOW.A_BIST_BM} == '0);
    high_bist_off: assert ({`HIGH.A_BIST_CLK, `HIGH.A_BIST_EN, `HIGH.A_BIST_MEN, `HIGH.A_BIST_WEN,
                            `HIGH.A_BIST_REN, `HIGH.A_BIST_ADDR, `HIGH.A_BIST_DIN, `HIGH.A_BIST_BM} == '0);
  end

  // Clock each macro only in the cycles of its own requests
  // Each model counts its clock edges modulo two, and so does the harness for the edges that each
  // macro should see: the block's macro on every request, each half on the requests to its addresses.
  logic reference_edges = 1'b0;
  logic low_edges = 1'b0;
  logic high_edges = 1'b0;

  always_ff @(posedge clk) begin
    reference_edges <= reference_edges ^ req;
    low_edges       <= low_edges ^ (req && !addr[8]);
    high_edges      <= high_edges ^ (req && addr[8]);
  end

  always_comb begin
    reference_clocked: assert (`REFERENCE.u_model.clock_parity == reference_edges);
    low_clocked: assert (`LOW.u_model.clock_parity == low_edges);
    high_clocked: assert (`HIGH.u_model.clock_parity == high_edges);
  end
`endif

`ifdef COVER
  // Reach the cases of the claim
  // Each cover ends in a cycle that compares a read of the tracked word.
  logic [1:0] recent_reads = 2'b00;
  logic [8:0] read_before;
  logic       masked_write = 1'b0;
  logic       read_after_write = 1'b0;

  always_ff @(posedge clk) begin
    recent_reads <= {recent_reads[0], req && !we};
    if (req && we && addr == watch && wmask != '0 && wmask != '1) begin
      masked_write <= 1'b1;
    end
    if (req && !we) begin
      read_before      <= last_read;
      read_after_write <= masked_write && addr == watch;
      masked_write     <= 1'b0;
    end
  end

  always_comb begin
    if (tracked_read && recent_reads == 2'b11 && read_before[8] != watch[8]) begin
      reads_low_then_high: cover (watch[8]);
      reads_high_then_low: cover (!watch[8]);
    end
    if (tracked_read && read_after_write && recent_reads == 2'b10) begin
      read_after_masked_write_then_idle: cover (!req);
    end
  end
`endif

endmodule
