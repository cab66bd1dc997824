// Sweep slot counter proof

module sweep_slot_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        unit_enable,
  input logic        sweep_start,
  input logic [15:0] k2,
  input logic [63:0] win_rd_data
);

  logic        sweep_rd_en;
  logic [8:0]  sweep_rd_addr;
  logic        cell_valid;
  logic [5:0]  cell_row;
  logic [5:0]  cell_col;
  logic [7:0]  cell_w;
  logic [12:0] cell_s;
  logic        cell_flag;
  logic [19:0] cell_flux;
  logic        sweep_done;
  logic        sweep_busy;
  logic        sweep_active;

  tde_sweep #(
    .LANES (1)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .unit_enable   (unit_enable),
    .sweep_start   (sweep_start),
    .k2            (k2),
    .sweep_rd_en   (sweep_rd_en),
    .sweep_rd_addr (sweep_rd_addr),
    .win_rd_data   (win_rd_data),
    .cell_valid    (cell_valid),
    .cell_row      (cell_row),
    .cell_col      (cell_col),
    .cell_w        (cell_w),
    .cell_s        (cell_s),
    .cell_flag     (cell_flag),
    .cell_flux     (cell_flux),
    .sweep_done    (sweep_done),
    .sweep_busy    (sweep_busy),
    .sweep_active  (sweep_active)
  );

  // Schedule of one sweep with one lane, in cycles. Times below
  // PRELOAD_CYCLES count from the accepted start, main loop times from slot 0,
  // phase 0. Each slot updates its word at phase 3, the window stage starts on
  // it six cycles later, and each window cycle leaves as a cell eight cycles
  // after that.
  localparam int PRELOAD_CYCLES = 43;
  localparam int FINAL_SLOT = 513;
  localparam int SLOT_END = 8 * (FINAL_SLOT + 1);
  localparam int LAST_UPDATE = 8 * 512 + 3;
  localparam int FIRST_WINDOW = 8 * 1 + 3 + 6;
  localparam int LAST_WINDOW = LAST_UPDATE + 13;
  localparam int FIRST_COUNT = FIRST_WINDOW + 7;
  localparam int LAST_CELL = LAST_WINDOW + 8;
  localparam int IDLE = PRELOAD_CYCLES + LAST_CELL + 2;

  // Start from reset
  logic initialized = 1'b0;

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
  end

  always_comb begin
    if (!initialized) begin
      assume (!rst_n);
    end
  end

  // Count cycles since the accepted start
  logic [12:0] elapsed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= 13'(IDLE);
    end else if (sweep_start && !sweep_busy) begin
      elapsed <= '0;
    end else if (elapsed != 13'(IDLE)) begin
      elapsed <= elapsed + 13'd1;
    end
  end

  function automatic logic in_range(input int value, input int first, input int last);
    in_range = value >= first && value <= last;
  endfunction

  function automatic logic word_time(input int value, input int first, input int last);
    word_time = in_range(value, first, last) && value[2:0] == first[2:0];
  endfunction

  // Derive the expected control state
  logic        idle;
  int          main_time;
  logic [9:0]  expect_slot;
  logic [2:0]  expect_phase;
  logic [8:1]  expect_valid;
  logic [11:0] expect_count;
  logic [11:0] counted;
  logic [12:0] issued;

  assign idle = elapsed == 13'(IDLE);
  assign main_time = int'(elapsed) - PRELOAD_CYCLES;
  assign counted = {dut.next_row, dut.next_col};

  always_comb begin
    if (main_time < 0) begin
      expect_slot = '0;
      expect_phase = '0;
    end else if (main_time <= SLOT_END) begin
      expect_slot = 10'(main_time >> 3);
      expect_phase = main_time[2:0];
    end else begin
      expect_slot = 10'(FINAL_SLOT + 1);
      expect_phase = '0;
    end

    for (int k = 1; k <= 8; k++) begin
      expect_valid[k] = in_range(main_time - k, FIRST_WINDOW, LAST_WINDOW);
    end

    if (main_time < FIRST_COUNT) begin
      expect_count = '0;
    end else if (main_time > FIRST_COUNT + 4096) begin
      expect_count = '0;
    end else begin
      expect_count = 12'(main_time - FIRST_COUNT);
    end

    // Words handed to the window stage by slot and phase
    if (dut.slot == '0) begin
      issued = '0;
    end else if (dut.slot > 10'd512) begin
      issued = 13'd512 * 13'd8;
    end else begin
      issued = (13'(dut.slot) - 13'd1 + 13'(dut.phase > 3'd3)) * 13'd8;
    end
  end

`ifndef SEEN_TO_FAIL
  // Check the hold path of the slot counter. Bit 8 must be clear whenever
  // the slot is held, so that clearing it there changes nothing.
  logic hold_path;

  assign hold_path = rst_n
        && !(sweep_start && !sweep_busy)
        && !(sweep_active && dut.preload)
        && !(sweep_active && dut.slot <= 10'(FINAL_SLOT));

  always_comb begin
    assert (!(hold_path && dut.slot[8]));
  end

  // Check the summary invariants
  always_comb begin
    assert (dut.slot <= 10'(FINAL_SLOT + 1));
    assert (!dut.preload || (dut.slot == '0 && dut.phase == '0));
    assert (sweep_active || dut.slot == '0 || dut.slot == 10'(FINAL_SLOT + 1));
    assert (!(cell_valid && dut.cell_last) || dut.slot >= 10'd512);
    assert (!(sweep_active && !dut.preload) || 13'(counted) <= issued);
    assert (!sweep_active || sweep_busy);
    assert (dut.window_active || dut.window_phase == '0);
  end

  // Check every control register against the schedule
  always_comb begin
    assert (elapsed <= 13'(IDLE));
    assert (sweep_busy == !idle);
    assert (sweep_active == (int'(elapsed) < PRELOAD_CYCLES + LAST_CELL + 1));
    assert (dut.preload == (int'(elapsed) < PRELOAD_CYCLES));
    assert (!dut.preload || dut.preload_count == 6'(elapsed));
    if (idle) begin
      assert (dut.slot == '0 || dut.slot == 10'(FINAL_SLOT + 1));
      assert (dut.phase == '0);
    end else begin
      assert (dut.slot == expect_slot);
      assert (dut.phase == expect_phase);
    end

    assert (dut.update_token == word_time(main_time, 4, LAST_UPDATE + 1));
    assert (dut.update_stage == word_time(main_time, 5, LAST_UPDATE + 2));
    assert (dut.delta_load == (in_range(int'(elapsed), 4, PRELOAD_CYCLES)
          || word_time(main_time, 6, LAST_UPDATE + 3)));
    assert (dut.update_preload == in_range(int'(elapsed), 4, PRELOAD_CYCLES));
    assert (dut.ring_shift == (in_range(int'(elapsed), 5, PRELOAD_CYCLES + 1)
          || word_time(main_time, 7, LAST_UPDATE + 4)));
    assert (dut.shift_preload == in_range(int'(elapsed), 5, PRELOAD_CYCLES + 1));
    if (in_range(main_time, 4, 11)) begin
      assert (!dut.update_window);
    end else if (!idle && main_time >= 12) begin
      assert (dut.update_window);
    end
    if (in_range(main_time, 5, 12)) begin
      assert (!dut.shift_window);
    end else if (!idle && main_time >= 13) begin
      assert (dut.shift_window);
    end

    assert (dut.window_load == word_time(main_time, FIRST_WINDOW - 1, LAST_UPDATE + 5));
    assert (dut.window_active == in_range(main_time, FIRST_WINDOW, LAST_WINDOW));
    assert (!dut.window_active || dut.window_phase == 3'(main_time - FIRST_WINDOW));
    assert (dut.valid_delay == expect_valid);
    assert (counted == expect_count);
    assert (dut.cell_last == (main_time == LAST_CELL));
    assert (sweep_done == (main_time == LAST_CELL + 1));
  end

`else
  // Claim that bit 8 of the slot is never set, which is false. One sweep is
  // started at once and runs without reset, so that the search only has to
  // follow that trace to slot 256.
  always_comb begin
    if (initialized) begin
      assume (rst_n);
    end
    assume (sweep_start);
    assert (!dut.slot[8]);
  end
`endif

endmodule
