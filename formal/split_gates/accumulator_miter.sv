// Accumulator with group gates against release 1.5

`define SLICE_REGISTERS(slice) {slice.capture_enable, slice.step_enable, slice.captured, slice.forward, \
  slice.g_lane[0].count, slice.g_lane[1].count, slice.g_lane[2].count, slice.g_lane[3].count, \
  slice.g_lane[4].count, slice.g_lane[5].count, slice.g_lane[6].count, slice.g_lane[7].count}

`define ACCUMULATOR_REGISTERS(unit) {unit.pix_ready, unit.read_valid, unit.capture_valid, unit.step_valid, \
  unit.write_valid, unit.read_cell, unit.read_bank, unit.capture_cell, unit.capture_bank, \
  unit.step_cell, unit.step_bank, unit.write_cell, unit.write_bank, unit.write_live, unit.swept, \
  unit.marker_taken, unit.marker_wait, unit.sweep_start, unit.marker_tail, unit.kept_pulse, \
  unit.init_busy, unit.clear_busy, unit.clear_bank, unit.clear_word, \
  `SLICE_REGISTERS(unit.u_bank_slice0), `SLICE_REGISTERS(unit.u_bank_slice1), \
  `SLICE_REGISTERS(unit.u_bank_slice2), `SLICE_REGISTERS(unit.u_bank_slice3)}

`define BANK_PINS(unit) {unit.mem_req, unit.mem_we, \
  unit.mem_word[0], unit.mem_wdata[0], unit.mem_wmask[0], unit.mem_word[1], unit.mem_wdata[1], unit.mem_wmask[1], \
  unit.mem_word[2], unit.mem_wdata[2], unit.mem_wmask[2], unit.mem_word[3], unit.mem_wdata[3], unit.mem_wmask[3]}

`define BANK_OUTPUTS(unit) {unit.u_bank0.rdata, unit.u_bank1.rdata, unit.u_bank2.rdata, unit.u_bank3.rdata}

module accumulator_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        unit_enable,
  input logic        pix_valid,
  input logic        pix_mark,
  input logic [11:0] pix_addr,
  input logic        win_rd_en,
  input logic [8:0]  win_rd_addr,
  input logic        clear_start
);

  // Both units on the same inputs
  logic        release_pix_ready;
  logic        release_kept_pulse;
  logic        release_marker_busy;
  logic        release_sweep_start;
  logic [63:0] release_win_rd_data;
  logic        release_clear_busy;
  logic        release_init_busy;
  logic        release_active;
  logic        gated_pix_ready;
  logic        gated_kept_pulse;
  logic        gated_marker_busy;
  logic        gated_sweep_start;
  logic [63:0] gated_win_rd_data;
  logic        gated_clear_busy;
  logic        gated_init_busy;
  logic        gated_active;

  tde_accumulator_release release_unit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .unit_enable (unit_enable),
    .pix_valid   (pix_valid),
    .pix_ready   (release_pix_ready),
    .pix_mark    (pix_mark),
    .pix_addr    (pix_addr),
    .kept_pulse  (release_kept_pulse),
    .marker_busy (release_marker_busy),
    .sweep_start (release_sweep_start),
    .win_rd_en   (win_rd_en),
    .win_rd_addr (win_rd_addr),
    .win_rd_data (release_win_rd_data),
    .clear_start (clear_start),
    .clear_busy  (release_clear_busy),
    .init_busy   (release_init_busy),
    .active      (release_active)
  );

  tde_accumulator gated_unit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .unit_enable (unit_enable),
    .pix_valid   (pix_valid),
    .pix_ready   (gated_pix_ready),
    .pix_mark    (pix_mark),
    .pix_addr    (pix_addr),
    .kept_pulse  (gated_kept_pulse),
    .marker_busy (gated_marker_busy),
    .sweep_start (gated_sweep_start),
    .win_rd_en   (win_rd_en),
    .win_rd_addr (win_rd_addr),
    .win_rd_data (gated_win_rd_data),
    .clear_start (clear_start),
    .clear_busy  (gated_clear_busy),
    .init_busy   (gated_init_busy),
    .active      (gated_active)
  );

  // Give both units the same bank outputs
  // Each bank stub returns a free word after every clock edge. The words of the two units are assumed
  // equal, which covers every bank behavior that follows from pins that the claim below keeps equal.
  always_comb begin
    assume (`BANK_OUTPUTS(release_unit) == `BANK_OUTPUTS(gated_unit));
  end

  // Start in reset, with the registers that have no reset equal and arbitrary
  logic initialized = 1'b0;

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
  end

  always_comb begin
    if (!initialized) begin
      assume (!rst_n);
      assume (`ACCUMULATOR_REGISTERS(release_unit) == `ACCUMULATOR_REGISTERS(gated_unit));
    end
  end

  // Compare every register of release 1.5, every output and every bank pin in every cycle
  always_comb begin
    registers_equal: assert (`ACCUMULATOR_REGISTERS(release_unit) == `ACCUMULATOR_REGISTERS(gated_unit));
    outputs_equal: assert ({release_pix_ready, release_kept_pulse, release_marker_busy, release_sweep_start,
                            release_win_rd_data, release_clear_busy, release_init_busy, release_active}
                           == {gated_pix_ready, gated_kept_pulse, gated_marker_busy, gated_sweep_start,
                               gated_win_rd_data, gated_clear_busy, gated_init_busy, gated_active});
    bank_pins_equal: assert (`BANK_PINS(release_unit) == `BANK_PINS(gated_unit));
  end

`ifdef INVARIANTS
  // Tie each enable register to the stage that it follows
  // These relations make the claim provable by induction. The planted faults run without them.
  always_comb begin
    capture_enable: assert (gated_unit.capture_enable_q == gated_unit.read_valid);
    step_enable: assert (gated_unit.step_enable_q == gated_unit.capture_valid);
    write_enable: assert (gated_unit.write_enable_q == gated_unit.step_valid);
    clear_enable: assert (gated_unit.clear_enable_q == (gated_unit.init_busy || gated_unit.clear_busy));
  end
`endif

endmodule
