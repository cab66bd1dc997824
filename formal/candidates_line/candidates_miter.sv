// Candidate unit against release 1.0

`define SAME(name) (dut.name == reference.name)

module candidates_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        unit_enable,
  input logic        cell_valid,
  input logic [5:0]  cell_row,
  input logic [5:0]  cell_col,
  input logic [7:0]  cell_w,
  input logic [12:0] cell_s,
  input logic        cell_flag,
  input logic [19:0] cell_flux,
  input logic        sweep_done,
  input logic [63:0] win_rd_data,
  input logic [4:0]  list_rd_index
);

  // Hold reset through the first cycle
  logic initialized = 1'b0;

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
  end

  always_comb begin
    if (!initialized) begin
      assume (!rst_n);
    end
  end

  // Keep the unit running and out of reset in the bounded run. This only narrows the search for the
  // known failure, which it then finds in under two minutes instead of about eight.
`ifdef UNIT_RUNNING
  always_comb begin
    if (initialized) begin
      assume (rst_n);
      assume (unit_enable);
    end
  end
`endif

  // Both units on the same inputs, in functional mode
  typedef struct packed {
    logic        cand_rd_en;
    logic [8:0]  cand_rd_addr;
    logic        clear_start;
    logic        cand_busy;
    logic        list_valid;
    logic [5:0]  list_count;
    logic [9:0]  list_cx;
    logic [9:0]  list_cy;
    logic [19:0] list_flux;
    logic [7:0]  maxima_kept;
    logic [15:0] maxima_over;
  } outputs_t;

  outputs_t current;
  outputs_t previous;

  tde_candidates #(
    .LANES (1)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .unit_enable   (unit_enable),
    .cell_valid    (cell_valid),
    .cell_row      (cell_row),
    .cell_col      (cell_col),
    .cell_w        (cell_w),
    .cell_s        (cell_s),
    .cell_flag     (cell_flag),
    .cell_flux     (cell_flux),
    .sweep_done    (sweep_done),
    .cand_rd_en    (current.cand_rd_en),
    .cand_rd_addr  (current.cand_rd_addr),
    .win_rd_data   (win_rd_data),
    .clear_start   (current.clear_start),
    .cand_busy     (current.cand_busy),
    .list_valid    (current.list_valid),
    .list_count    (current.list_count),
    .list_rd_index (list_rd_index),
    .list_cx       (current.list_cx),
    .list_cy       (current.list_cy),
    .list_flux     (current.list_flux),
    .maxima_kept   (current.maxima_kept),
    .maxima_over   (current.maxima_over)
  );

  tde_candidates_release #(
    .LANES (1)
  ) reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .unit_enable   (unit_enable),
    .cell_valid    (cell_valid),
    .cell_row      (cell_row),
    .cell_col      (cell_col),
    .cell_w        (cell_w),
    .cell_s        (cell_s),
    .cell_flag     (cell_flag),
    .cell_flux     (cell_flux),
    .sweep_done    (sweep_done),
    .cand_rd_en    (previous.cand_rd_en),
    .cand_rd_addr  (previous.cand_rd_addr),
    .win_rd_data   (win_rd_data),
    .clear_start   (previous.clear_start),
    .cand_busy     (previous.cand_busy),
    .list_valid    (previous.list_valid),
    .list_count    (previous.list_count),
    .list_rd_index (list_rd_index),
    .list_cx       (previous.list_cx),
    .list_cy       (previous.list_cy),
    .list_flux     (previous.list_flux),
    .maxima_kept   (previous.maxima_kept),
    .maxima_over   (previous.maxima_over)
  );

  // Compare every output in every cycle
  always_comb begin
    outputs_equal: assert (current == previous);
  end

  // Start the registers without reset that both releases clock alike from the same arbitrary state. The
  // line of open maxima, the look-ahead compares and the insert registers start apart instead, because
  // release 1.1 lets them hold stale data. The first cycle is found from the reset flag, because the
  // reader turns assumptions in initial blocks into constants.
  always_comb begin
    if (!initialized) begin
      assume (`SAME(in_row));
      assume (`SAME(in_col));
      assume (`SAME(in_w));
      assume (`SAME(in_s));
      assume (`SAME(in_flag));
      assume (`SAME(in_flux));
      assume (`SAME(g_one_lane.even_w));
      assume (`SAME(g_one_lane.even_s));
      assume (`SAME(g_one_lane.even_f));
      assume (`SAME(g_one_lane.even_flag));
      assume (`SAME(w_line));
      assume (`SAME(w_tail));
      assume (`SAME(target_row));
      assume (`SAME(target_col));
      assume (`SAME(tag_q));
      assume (`SAME(word_q));
      assume (`SAME(byte_left_q));
      assume (`SAME(byte_right_q));
      assume (`SAME(pick_left));
      assume (`SAME(pick_centre));
      assume (`SAME(pick_right));
      assume (`SAME(pick_weight));
      assume (`SAME(sum_n));
      assume (`SAME(sum_x));
      assume (`SAME(sum_y));
      assume (`SAME(partial_q));
      assume (`SAME(dividend_low_q));
      assume (`SAME(quotient_q));
      assume (`SAME(divider_n));
      assume (`SAME(divider_y));
      assume (`SAME(divider_row));
      assume (`SAME(divider_col));
      assume (`SAME(centroid_x_q));
      assume (`SAME(list_cx));
      assume (`SAME(list_cy));
      assume (`SAME(list_flux));
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_list_start
    always_comb begin
      if (!initialized) begin
        assume (`SAME(entry_key[i]));
        assume (`SAME(entry_place[i]));
        assume (`SAME(entry_flux[i]));
        assume (`SAME(rank_entry[i]));
      end
    end
  end

  // Keep every register that both releases clock alike equal
  always_comb begin
    assert (`SAME(phase_q));
    assert (`SAME(in_valid));
    assert (`SAME(in_row));
    assert (`SAME(in_col));
    assert (`SAME(in_w));
    assert (`SAME(in_s));
    assert (`SAME(in_flag));
    assert (`SAME(in_flux));
    assert (`SAME(g_one_lane.even_enable_q));
    assert (`SAME(g_one_lane.even_w));
    assert (`SAME(g_one_lane.even_s));
    assert (`SAME(g_one_lane.even_f));
    assert (`SAME(g_one_lane.even_flag));
    assert (`SAME(flush_active_q));
    assert (`SAME(flush_count_q));
    assert (`SAME(store_enable_q));
    assert (`SAME(w_line));
    assert (`SAME(w_tail));
    assert (`SAME(open_pending));
    assert (`SAME(final_q));
    assert (`SAME(insert_valid_q));
    assert (`SAME(insert_entry_q));
    assert (`SAME(entry_enable_q));
    assert (`SAME(flux_enable_q));
    assert (`SAME(result_write_q));
    assert (`SAME(count_q));
    assert (`SAME(filled_q));
    assert (`SAME(over_q));
    assert (`SAME(reader_busy_q));
    assert (`SAME(plan_q));
    assert (`SAME(read_pending_q));
    assert (`SAME(tag_valid_q));
    assert (`SAME(cand_rd_en));
    assert (`SAME(cand_rd_addr));
    assert (`SAME(target_row));
    assert (`SAME(target_col));
    assert (`SAME(tag_q));
    assert (`SAME(word_q));
    assert (`SAME(byte_left_q));
    assert (`SAME(byte_right_q));
    assert (`SAME(pick_left));
    assert (`SAME(pick_centre));
    assert (`SAME(pick_right));
    assert (`SAME(pick_weight));
    assert (`SAME(sum_n));
    assert (`SAME(sum_x));
    assert (`SAME(sum_y));
    assert (`SAME(divider_busy_q));
    assert (`SAME(divider_step_q));
    assert (`SAME(partial_q));
    assert (`SAME(dividend_low_q));
    assert (`SAME(quotient_q));
    assert (`SAME(divider_n));
    assert (`SAME(divider_y));
    assert (`SAME(divider_row));
    assert (`SAME(divider_col));
    assert (`SAME(centroid_x_q));
    assert (`SAME(started_q));
    assert (`SAME(started_all_q));
    assert (`SAME(finished_q));
    assert (`SAME(finished_all_q));
    assert (`SAME(clear_start));
    assert (`SAME(list_valid));
    assert (`SAME(cand_busy));
    assert (`SAME(centroid_enable_q));
    assert (`SAME(serve_enable_q));
    assert (`SAME(list_cx));
    assert (`SAME(list_cy));
    assert (`SAME(list_flux));
  end

  for (genvar i = 0; i < 32; i++) begin : g_list_same
    always_comb begin
      assert (`SAME(entry_key[i]));
      assert (`SAME(entry_place[i]));
      assert (`SAME(entry_flux[i]));
      assert (`SAME(rank_entry[i]));
    end
  end

  // Keep each open stage equal while its pending flag holds a maximum
  for (genvar i = 1; i <= 33; i++) begin : g_stage_same
    always_comb begin
      if (dut.open_pending[i]) begin
        stage_lane: assert (`SAME(open_lane[i]));
        stage_s: assert (`SAME(open_s[i]));
        stage_f: assert (`SAME(open_f[i]));
      end
    end
  end

  // Raise the insert flag with every list write of a new maximum
  always_comb begin
    if (dut.flux_enable_q != '0 || (dut.entry_enable_q != '0 && !dut.result_write_q)) begin
      assert (dut.insert_valid_q);
    end
  end

  // Keep the look-ahead compares and the insert registers equal where they are read. The compares are
  // read only while a maximum waits at the end of the line, and the insert registers and the rank that
  // goes with them only in the cycle after a maximum leaves it.
  always_comb begin
    if (dut.open_pending[33]) begin
      assert (`SAME(early_not_below_q));
    end
    if (dut.open_pending[33] && dut.insert_valid_q) begin
      assert (`SAME(early_final_not_below_q));
    end
    if (dut.insert_valid_q) begin
      assert (`SAME(insert_last_q));
      assert (`SAME(insert_rank_q));
      assert (`SAME(insert_key_q));
      assert (`SAME(insert_flux_q));
      assert (`SAME(insert_place_q));
    end
  end

  // Compare the look-ahead results in the cycle that registers them. The proof script checks these
  // apart from the others and gives them the register relations of the same cycle, because without
  // those the solver needs minutes to see the two copies of each comparator agree.
  always_comb begin
    if (dut.store_enable_q ? dut.open_pending[32] : dut.open_pending[33]) begin
      look_ahead_compare: assert (`SAME(early_not_below));
    end
    if (dut.final_valid) begin
      look_ahead_keep: assert (`SAME(keep_after));
      look_ahead_last: assert (`SAME(last_rank));
      look_ahead_rank: assert (`SAME(rank_after));
    end
  end

endmodule
