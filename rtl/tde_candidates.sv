// Candidate maxima and centroids

module tde_candidates #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 unit_enable,

  input  logic                 cell_valid,
  input  logic [5:0]           cell_row,
  input  logic [5:0]           cell_col,
  input  logic [LANES*8-1:0]   cell_w,
  input  logic [LANES*13-1:0]  cell_s,
  input  logic [LANES-1:0]     cell_flag,
  input  logic [LANES*20-1:0]  cell_flux,
  input  logic                 sweep_done,

  output logic                 cand_rd_en,
  output logic [8:0]           cand_rd_addr,
  input  logic [63:0]          win_rd_data,

  output logic                 clear_start,
  output logic                 cand_busy,
  output logic                 list_valid,
  output logic [5:0]           list_count,
  input  logic [4:0]           list_rd_index,
  output logic [9:0]           list_cx,
  output logic [9:0]           list_cy,
  output logic [19:0]          list_flux,
  output logic [7:0]           maxima_kept,
  output logic [15:0]          maxima_over
);

  localparam int LIST_SIZE = 32;

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    FLUSH,
    DRAIN,
    CENTROID,
    FINISH,
    SERVE
  } phase_t;

  phase_t phase_q;
  phase_t phase_next;

  // Unit clock
  logic unit_clk;

  tde_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // Input register
  logic                in_valid;
  logic [5:0]          in_row;
  logic [5:0]          in_col;
  logic [LANES*8-1:0]  in_w;
  logic [LANES*13-1:0] in_s;
  logic [LANES-1:0]    in_flag;
  logic [LANES*20-1:0] in_flux;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cell_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    in_row <= cell_row;
    in_col <= cell_col;
    in_w <= cell_w;
    in_s <= cell_s;
    in_flag <= cell_flag;
    in_flux <= cell_flux;
  end

  // Column pairs
  logic        pair_valid;
  logic        pair_next;
  logic [7:0]  pair_w0;
  logic [7:0]  pair_w1;
  logic [12:0] pair_s0;
  logic [12:0] pair_s1;
  logic [19:0] pair_f0;
  logic [19:0] pair_f1;
  logic        pair_flag0;
  logic        pair_flag1;

  generate
    if (LANES == 2) begin : g_two_lanes
      assign pair_valid = in_valid;
      assign pair_next = cell_valid;
      assign pair_w0 = in_w[7:0];
      assign pair_w1 = in_w[15:8];
      assign pair_s0 = in_s[12:0];
      assign pair_s1 = in_s[25:13];
      assign pair_f0 = in_flux[19:0];
      assign pair_f1 = in_flux[39:20];
      assign pair_flag0 = in_flag[0];
      assign pair_flag1 = in_flag[1];
    end else begin : g_one_lane
      logic        even_enable_q;
      logic        even_clk;
      logic [7:0]  even_w;
      logic [12:0] even_s;
      logic [19:0] even_f;
      logic        even_flag;

      // Hold the even column until its odd partner arrives
      always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
          even_enable_q <= 1'b0;
        end else begin
          even_enable_q <= cell_valid & ~cell_col[0];
        end
      end

      tde_clock_gate u_even_gate (
        .clk       (unit_clk),
        .enable    (even_enable_q),
        .scan_en   (scan_en),
        .gated_clk (even_clk)
      );

      always_ff @(posedge even_clk) begin
        even_w <= in_w[7:0];
        even_s <= in_s[12:0];
        even_f <= in_flux[19:0];
        even_flag <= in_flag[0];
      end

      assign pair_valid = in_valid & in_col[0];
      assign pair_next = cell_valid & cell_col[0];
      assign pair_w0 = even_w;
      assign pair_w1 = in_w[7:0];
      assign pair_s0 = even_s;
      assign pair_s1 = in_s[12:0];
      assign pair_f0 = even_f;
      assign pair_f1 = in_flux[19:0];
      assign pair_flag0 = even_flag;
      assign pair_flag1 = in_flag[0];
    end
  endgenerate

  // Flush the last rows with 33 empty pairs
  logic       flush_active_q;
  logic [5:0] flush_count_q;
  logic       flush_next;
  logic       flush_last;

  assign flush_last = flush_active_q & (flush_count_q == 6'd32);
  assign flush_next = (sweep_done & (phase_q == COLLECT)) | (flush_active_q & ~flush_last);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active_q <= 1'b0;
      flush_count_q <= 6'd0;
    end else begin
      flush_active_q <= flush_next;
      if (flush_active_q) begin
        flush_count_q <= flush_count_q + 6'd1;
      end else begin
        flush_count_q <= 6'd0;
      end
    end
  end

  // Current pair, zero during the flush
  logic        step;
  logic [7:0]  w0;
  logic [7:0]  w1;
  logic        flag0;
  logic        flag1;
  logic        has_above;
  logic        has_left;
  logic        has_right;
  logic [11:0] pair_position;
  logic [10:0] final_position;

  assign step = pair_valid | flush_active_q;
  assign w0 = pair_w0 & {8{pair_valid}};
  assign w1 = pair_w1 & {8{pair_valid}};
  assign flag0 = pair_flag0 & pair_valid;
  assign flag1 = pair_flag1 & pair_valid;
  assign has_above = in_row != 6'd0;
  assign has_left = in_col[5:1] != 5'd0;
  assign has_right = in_col[5:1] != 5'd31;
  assign pair_position = pair_valid ? {1'b0, in_row, in_col[5:1]} : {6'b100000, flush_count_q};
  assign final_position = 11'(pair_position - 12'd33);

  // Row stores
  logic store_enable_q;
  logic store_clk;

  // Reset open, so that the reset reaches the pending flags behind this gate
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable_q <= 1'b1;
    end else begin
      store_enable_q <= pair_next | flush_next;
    end
  end

  tde_clock_gate u_store_gate (
    .clk       (unit_clk),
    .enable    (store_enable_q),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  // W of the last 32 pairs, and the odd cell of the pair before them
  logic [32:1][15:0] w_line;
  logic [7:0]        w_tail;

  always_ff @(posedge store_clk) begin
    w_line[1] <= {w1, w0};
    for (int i = 2; i <= 32; i++) begin
      w_line[i] <= w_line[i-1];
    end
    w_tail <= w_line[32][15:8];
  end

  logic [7:0] left;
  logic [7:0] above_left;
  logic [7:0] above0;
  logic [7:0] above1;
  logic [7:0] above_right;

  assign left = w_line[1][15:8];
  assign above_left = w_tail;
  assign above0 = w_line[32][7:0];
  assign above1 = w_line[32][15:8];
  assign above_right = w_line[31][7:0];

  // Compare with the earlier neighbours and the partner
  logic before0;
  logic before1;

  assign before0 = flag0
                 & (w0 != 8'd0)
                 & (w0 >= w1)
                 & (~has_left | (w0 > left))
                 & (~has_above | ((w0 > above0) & (w0 > above1) & (~has_left | (w0 > above_left))));
  assign before1 = flag1
                 & (w1 != 8'd0)
                 & (w1 > w0)
                 & (~has_above | ((w1 > above0) & (w1 > above1) & (~has_right | (w1 > above_right))));

  // Open maxima, at most one per pair, wait here until the row below has passed
  logic [33:1]       open_pending;
  logic              open_lane [1:33];
  logic [12:0]       open_s    [1:33];
  logic [19:0]       open_f    [1:33];
  logic              kill_right;
  logic              kill_31;
  logic              kill_32;
  logic              kill_33;
  logic [7:0]        level_32;

  assign level_32 = open_lane[32] ? above1 : above0;
  assign kill_right = has_left & open_lane[1] & (w0 > left);
  assign kill_31 = has_above & has_right & ~open_lane[31] & (w1 > above_right);
  assign kill_32 = has_above & ((w0 > level_32) | (w1 > level_32));
  assign kill_33 = has_above & has_left & open_lane[33] & (w0 > above_left);

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pending <= '0;
    end else begin
      open_pending[1] <= before0 | before1;
      open_pending[2] <= open_pending[1] & ~kill_right;
      for (int i = 3; i <= 31; i++) begin
        open_pending[i] <= open_pending[i-1];
      end
      open_pending[32] <= open_pending[31] & ~kill_31;
      open_pending[33] <= open_pending[32] & ~kill_32;
    end
  end

  logic        first_lane;
  logic [12:0] first_s;
  logic [19:0] first_f;

  always_ff @(posedge store_clk) begin
    first_lane <= before1;
    first_s <= before1 ? pair_s1 : pair_s0;
    first_f <= before1 ? pair_f1 : pair_f0;
  end

  assign open_lane[1] = first_lane;
  assign open_s[1] = first_s;
  assign open_f[1] = first_f;

  // Clock each later stage only when it takes a pending maximum. Every reader of a stage's lane, S and F
  // is qualified by that stage's pending flag, so a stage without one may hold stale data.
  generate
    for (genvar i = 2; i <= 33; i++) begin : g_open
      logic        open_clk;
      logic        lane;
      logic [12:0] s;
      logic [19:0] f;

      tde_clock_gate u_open_gate (
        .clk       (store_clk),
        .enable    (open_pending[i-1]),
        .scan_en   (scan_en),
        .gated_clk (open_clk)
      );

      always_ff @(posedge open_clk) begin
        lane <= open_lane[i-1];
        s <= open_s[i-1];
        f <= open_f[i-1];
      end

      assign open_lane[i] = lane;
      assign open_s[i] = s;
      assign open_f[i] = f;
    end
  endgenerate

  // Maximum leaving the line
  logic        final_valid;
  logic [12:0] final_s;

  assign final_valid = step & open_pending[33] & ~kill_33;
  assign final_s = open_s[33];

  // Kept maxima stay in fixed entries, and a separate table holds their order by S
  logic [12:0]          entry_key   [LIST_SIZE];
  logic [11:0]          entry_place [LIST_SIZE];
  logic [19:0]          entry_flux  [LIST_SIZE];
  logic [4:0]           rank_entry  [LIST_SIZE];
  logic [5:0]           count_q;
  logic [LIST_SIZE-1:0] filled_q;
  logic [15:0]          over_q;

  logic                 final_q;
  logic                 insert_valid_q;
  logic                 insert_last_q;
  logic [4:0]           insert_rank_q;
  logic [4:0]           insert_entry_q;
  logic [12:0]          insert_key_q;
  logic [19:0]          insert_flux_q;
  logic [11:0]          insert_place_q;
  logic [LIST_SIZE-1:0] entry_enable_q;
  logic [LIST_SIZE-1:0] flux_enable_q;

  // Rank against the list as it stands after this cycle's write
  logic [5:0]           count_after;
  logic [LIST_SIZE-1:0] filled_after;
  logic [LIST_SIZE-1:0] not_below;
  logic [LIST_SIZE-1:0] keep_after;
  logic                 last_rank;
  logic [5:0]           rank_after;
  logic [4:0]           last_after;
  logic [4:0]           target;
  logic                 accept;

  // Compare the list with the S that leaves the line next cycle. Doing it a cycle ahead keeps the comparators off the ranking path.
  logic [12:0]          next_s;
  logic [LIST_SIZE-1:0] early_not_below;
  logic [LIST_SIZE-1:0] early_not_below_q;
  logic                 early_final_not_below_q;

  assign next_s = store_enable_q ? open_s[32] : open_s[33];

  always_comb begin
    for (int i = 0; i < LIST_SIZE; i++) begin
      early_not_below[i] = (insert_valid_q & entry_enable_q[i]) ? (insert_key_q >= next_s) : (entry_key[i] >= next_s);
    end
  end

  always_ff @(posedge unit_clk) begin
    early_not_below_q <= early_not_below;
    early_final_not_below_q <= final_s >= next_s;
  end

  assign count_after = (final_q && count_q != 6'd32) ? count_q + 6'd1 : count_q;
  assign filled_after = final_q ? {filled_q[LIST_SIZE-2:0], 1'b1} : filled_q;

  always_comb begin
    for (int i = 0; i < LIST_SIZE; i++) begin
      not_below[i] = (insert_valid_q & entry_enable_q[i]) ? early_final_not_below_q : early_not_below_q[i];
      keep_after[i] = filled_after[i] & not_below[i];
    end
  end

  // Find a single entry below the new maximum, which puts it at the last rank of a full list
  logic [5:0][LIST_SIZE-1:0] none_below;
  logic [5:0][LIST_SIZE-1:0] one_below;

  always_comb begin
    none_below = '0;
    one_below = '0;
    none_below[0] = keep_after;
    one_below[0] = ~keep_after;
    for (int level = 1; level <= 5; level++) begin
      for (int j = 0; j < (LIST_SIZE >> level); j++) begin
        none_below[level][j] = none_below[level-1][2*j] & none_below[level-1][2*j+1];
        one_below[level][j] = (one_below[level-1][2*j] & none_below[level-1][2*j+1]) | (none_below[level-1][2*j] & one_below[level-1][2*j+1]);
      end
    end
    last_rank = one_below[5][0];
  end

  // Rank of the new maximum
  always_comb begin
    rank_after = 6'd0;
    for (int i = 0; i < LIST_SIZE; i++) begin
      rank_after = rank_after + {5'd0, keep_after[i]};
    end
  end

  // Take a free entry, or the one holding the last rank when the list is full
  always_comb begin
    if (insert_valid_q && insert_last_q) begin
      last_after = insert_entry_q;
    end else if (insert_valid_q) begin
      last_after = rank_entry[LIST_SIZE-2];
    end else begin
      last_after = rank_entry[LIST_SIZE-1];
    end
  end

  assign target = filled_after[LIST_SIZE-1] ? last_after : count_after[4:0];
  assign accept = final_valid & ~(&keep_after);

  // Centroid results go back through the same entry write path
  logic       result_next;
  logic       result_write_q;
  logic [4:0] result_entry;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_q <= 1'b0;
      insert_valid_q <= 1'b0;
      insert_last_q <= 1'b0;
      insert_rank_q <= 5'd0;
      insert_entry_q <= 5'd0;
      entry_enable_q <= '0;
      flux_enable_q <= '0;
      result_write_q <= 1'b0;
    end else begin
      final_q <= final_valid;
      insert_valid_q <= accept;
      insert_last_q <= last_rank;
      insert_rank_q <= rank_after[4:0];
      insert_entry_q <= target;
      for (int i = 0; i < LIST_SIZE; i++) begin
        entry_enable_q[i] <= (accept & (target == 5'(i))) | (result_next & (result_entry == 5'(i)));
        flux_enable_q[i] <= accept & (target == 5'(i));
      end
      result_write_q <= result_next;
    end
  end

  // Clock the insert data only while a maximum waits at the end of the line, because final_valid needs
  // open_pending[33] and is itself too late for a gate enable
  logic insert_clk;

  tde_clock_gate u_insert_gate (
    .clk       (unit_clk),
    .enable    (open_pending[33]),
    .scan_en   (scan_en),
    .gated_clk (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    if (final_valid) begin
      insert_key_q <= final_s;
      insert_flux_q <= open_f[33];
      insert_place_q <= {final_position[10:5], final_position[4:0], open_lane[33]};
    end
  end

  // Entry write data
  logic [9:0]  result_cx;
  logic [9:0]  result_cy;
  logic [12:0] write_key;
  logic [11:0] write_place;

  assign write_key = result_write_q ? {3'b000, result_cx} : insert_key_q;
  assign write_place = result_write_q ? {2'b00, result_cy} : insert_place_q;

  generate
    for (genvar i = 0; i < LIST_SIZE; i++) begin : g_entry
      logic        entry_clk;
      logic        flux_clk;
      logic [12:0] key;
      logic [11:0] place;
      logic [19:0] flux;

      tde_clock_gate u_entry_gate (
        .clk       (unit_clk),
        .enable    (entry_enable_q[i]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      tde_clock_gate u_flux_gate (
        .clk       (unit_clk),
        .enable    (flux_enable_q[i]),
        .scan_en   (scan_en),
        .gated_clk (flux_clk)
      );

      always_ff @(posedge entry_clk) begin
        key <= write_key;
        place <= write_place;
      end

      always_ff @(posedge flux_clk) begin
        flux <= insert_flux_q;
      end

      assign entry_key[i] = key;
      assign entry_place[i] = place;
      assign entry_flux[i] = flux;
    end
  endgenerate

  // Rank order, shifted down from the new rank
  logic rank_clk;

  tde_clock_gate u_rank_gate (
    .clk       (unit_clk),
    .enable    (insert_valid_q),
    .scan_en   (scan_en),
    .gated_clk (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    if (insert_rank_q == 5'd0) begin
      rank_entry[0] <= insert_entry_q;
    end
    for (int k = 1; k < LIST_SIZE; k++) begin
      if (5'(k) == insert_rank_q) begin
        rank_entry[k] <= insert_entry_q;
      end else if (5'(k) > insert_rank_q) begin
        rank_entry[k] <= rank_entry[k-1];
      end
    end
  end

  // Count kept maxima and the ones beyond them
  logic first_cell;

  assign first_cell = in_valid & (in_row == 6'd0) & (in_col == 6'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 6'd0;
      filled_q <= '0;
      over_q <= 16'd0;
    end else if (first_cell && phase_q != COLLECT) begin
      count_q <= 6'd0;
      filled_q <= '0;
      over_q <= 16'd0;
    end else if (final_q) begin
      filled_q <= filled_after;
      if (count_q == 6'd32) begin
        over_q <= over_q + 16'd1;
      end else begin
        count_q <= count_q + 6'd1;
      end
    end
  end

  // Read port, shared by the centroid pass and the matcher
  logic [4:0]  started_q;
  logic [4:0]  read_entry;
  logic [9:0]  read_cx;
  logic [11:0] read_place;
  logic [19:0] read_flux;

  assign read_entry = (phase_q == CENTROID) ? started_q : rank_entry[list_rd_index];
  assign read_cx = entry_key[read_entry][9:0];
  assign read_place = entry_place[read_entry];
  assign read_flux = entry_flux[read_entry];

  // Centroid datapath clock
  logic centroid_enable_q;
  logic centroid_clk;

  tde_clock_gate u_centroid_gate (
    .clk       (unit_clk),
    .enable    (centroid_enable_q),
    .scan_en   (scan_en),
    .gated_clk (centroid_clk)
  );

  // Reader control
  logic       reader_busy_q;
  logic       plan_q;
  logic       started_all_q;
  logic [5:0] read_pending_q;
  logic [4:0] tag_valid_q;
  logic       sums_ready;
  logic       capture;
  logic       handoff;
  logic       divider_free;

  assign sums_ready = reader_busy_q & ~plan_q & (read_pending_q == 6'd0) & (tag_valid_q == 5'd0);
  assign capture = (phase_q == CENTROID) & ~reader_busy_q & ~started_all_q;
  assign handoff = sums_ready & divider_free;

  // Reader datapath
  logic [5:0]  target_row;
  logic [5:0]  target_col;
  logic [11:0] sum_n;
  logic [12:0] sum_x;
  logic [12:0] sum_y;

  always_ff @(posedge centroid_clk) begin
    if (capture) begin
      target_row <= read_place[11:6];
      target_col <= read_place[5:0];
    end
  end

  // Plan the reads in the cycle after the capture, to keep the read port off this path
  logic [2:0] low_word;
  logic [2:0] high_word;
  logic       split;
  logic [5:0] read_plan;

  assign low_word = (target_col == 6'd0) ? 3'd0 : 3'((target_col - 6'd1) >> 3);
  assign high_word = (target_col == 6'd63) ? 3'd7 : 3'((target_col + 6'd1) >> 3);
  assign split = low_word != high_word;
  assign read_plan[0] = target_row != 6'd0;
  assign read_plan[1] = read_plan[0] & split;
  assign read_plan[2] = 1'b1;
  assign read_plan[3] = split;
  assign read_plan[4] = target_row != 6'd63;
  assign read_plan[5] = read_plan[4] & split;

  // Issue the lowest pending read
  logic [2:0] read_slot;
  logic       issue;
  logic [5:0] issue_row;
  logic [2:0] issue_word;
  logic [1:0] issue_weight;
  logic [2:0] issue_mask;
  logic [5:0] column_left;
  logic [5:0] column_right;

  always_comb begin
    read_slot = 3'd0;
    for (int k = 5; k >= 0; k--) begin
      if (read_pending_q[k]) begin
        read_slot = 3'(k);
      end
    end
  end

  assign issue = read_pending_q != 6'd0;
  assign issue_weight = read_slot[2:1];
  assign issue_row = target_row + {4'd0, issue_weight} - 6'd1;
  assign issue_word = read_slot[0] ? high_word : low_word;
  assign column_left = target_col - 6'd1;
  assign column_right = target_col + 6'd1;
  assign issue_mask[0] = (target_col != 6'd0) & (column_left[5:3] == issue_word);
  assign issue_mask[1] = target_col[5:3] == issue_word;
  assign issue_mask[2] = (target_col != 6'd63) & (column_right[5:3] == issue_word);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_busy_q <= 1'b0;
      plan_q <= 1'b0;
      read_pending_q <= 6'd0;
      tag_valid_q <= 5'd0;
      cand_rd_en <= 1'b0;
      cand_rd_addr <= 9'd0;
    end else begin
      if (capture) begin
        reader_busy_q <= 1'b1;
      end else if (handoff) begin
        reader_busy_q <= 1'b0;
      end
      plan_q <= capture;
      if (plan_q) begin
        read_pending_q <= read_plan;
      end else if (issue) begin
        read_pending_q[read_slot] <= 1'b0;
      end
      tag_valid_q <= {tag_valid_q[3:0], issue};
      cand_rd_en <= issue;
      cand_rd_addr <= issue ? {issue_row, issue_word} : 9'd0;
    end
  end

  // Read tags travel with the two-cycle window read
  logic [3:0][4:0] tag_q;

  always_ff @(posedge centroid_clk) begin
    tag_q[0] <= {issue_weight, issue_mask};
    tag_q[1] <= tag_q[0];
    tag_q[2] <= tag_q[1];
    tag_q[3] <= tag_q[2];
  end

  // Register the window word with nothing in front, since it arrives late in the cycle
  logic        word_clk;
  logic [63:0] word_q;

  tde_clock_gate u_word_gate (
    .clk       (unit_clk),
    .enable    (tag_valid_q[2]),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= win_rd_data;
  end

  // Select the three window bytes
  logic [2:0] byte_left_q;
  logic [2:0] byte_right_q;
  logic [7:0] pick_left;
  logic [7:0] pick_centre;
  logic [7:0] pick_right;
  logic [1:0] pick_weight;

  always_ff @(posedge centroid_clk) begin
    if (plan_q) begin
      byte_left_q <= column_left[2:0];
      byte_right_q <= column_right[2:0];
    end
    pick_left <= word_q[{byte_left_q, 3'b000} +: 8] & {8{tag_q[3][0]}};
    pick_centre <= word_q[{target_col[2:0], 3'b000} +: 8] & {8{tag_q[3][1]}};
    pick_right <= word_q[{byte_right_q, 3'b000} +: 8] & {8{tag_q[3][2]}};
    pick_weight <= tag_q[3][4:3];
  end

  // Sum N and the sums weighted by column and row offset plus one
  logic [9:0]  row_sum;
  logic [9:0]  column_weighted;
  logic [12:0] row_weighted;

  assign row_sum = {2'b00, pick_left} + {2'b00, pick_centre} + {2'b00, pick_right};
  assign column_weighted = {2'b00, pick_centre} + {1'b0, pick_right, 1'b0};
  assign row_weighted = (pick_weight == 2'd2) ? {2'b00, row_sum, 1'b0} : ((pick_weight == 2'd1) ? {3'b000, row_sum} : 13'd0);

  always_ff @(posedge centroid_clk) begin
    if (capture) begin
      sum_n <= 12'd0;
      sum_x <= 13'd0;
      sum_y <= 13'd0;
    end else if (tag_valid_q[4]) begin
      sum_n <= sum_n + {2'b00, row_sum};
      sum_x <= sum_x + {3'b000, column_weighted};
      sum_y <= sum_y + row_weighted;
    end
  end

  // Divider control
  logic       divider_busy_q;
  logic [3:0] divider_step_q;
  logic       divider_last;
  logic [4:0] finished_q;
  logic       finished_all_q;

  assign divider_last = divider_busy_q & (divider_step_q == 4'd13);
  assign divider_free = ~divider_busy_q | divider_last;
  assign result_next = divider_busy_q & (divider_step_q == 4'd12);
  assign result_entry = finished_q;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_busy_q <= 1'b0;
      divider_step_q <= 4'd0;
    end else begin
      if (handoff) begin
        divider_busy_q <= 1'b1;
      end else if (divider_last) begin
        divider_busy_q <= 1'b0;
      end
      if (handoff || divider_last) begin
        divider_step_q <= 4'd0;
      end else if (divider_busy_q) begin
        divider_step_q <= divider_step_q + 4'd1;
      end
    end
  end

  // Long division by 2N, one quotient bit per cycle over six bits for each axis
  logic [12:0] partial_q;
  logic [5:0]  dividend_low_q;
  logic [5:0]  quotient_q;
  logic [11:0] divider_n;
  logic [12:0] divider_y;
  logic [5:0]  divider_row;
  logic [5:0]  divider_col;
  logic [9:0]  centroid_x_q;
  logic [17:0] dividend_x;
  logic [17:0] dividend_y;
  logic [13:0] partial_shifted;
  logic [13:0] trial;
  logic        iterate;

  assign dividend_x = {sum_x, 5'b00000} + {6'd0, sum_n};
  assign dividend_y = {divider_y, 5'b00000} + {6'd0, divider_n};
  assign partial_shifted = {partial_q, dividend_low_q[5]};
  // The difference stays within 14 bits because the partial remainder is below 2N
  assign trial = partial_shifted - {1'b0, divider_n, 1'b0};
  assign iterate = divider_busy_q & (divider_step_q != 4'd6) & (divider_step_q != 4'd13);

  always_ff @(posedge centroid_clk) begin
    if (handoff) begin
      partial_q <= {1'b0, dividend_x[17:6]};
      dividend_low_q <= dividend_x[5:0];
      quotient_q <= 6'd0;
      divider_n <= sum_n;
      divider_y <= sum_y;
      divider_row <= target_row;
      divider_col <= target_col;
    end else if (divider_busy_q && divider_step_q == 4'd6) begin
      centroid_x_q <= clamp_position(divider_col, quotient_q);
      partial_q <= {1'b0, dividend_y[17:6]};
      dividend_low_q <= dividend_y[5:0];
      quotient_q <= 6'd0;
    end else if (iterate) begin
      partial_q <= trial[13] ? partial_shifted[12:0] : trial[12:0];
      dividend_low_q <= {dividend_low_q[4:0], 1'b0};
      quotient_q <= {quotient_q[4:0], ~trial[13]};
    end
  end

  assign result_cx = centroid_x_q;
  assign result_cy = clamp_position(divider_row, quotient_q);

  // Position 16 p - 8 + q in 1/16 cell, held to 0..1023
  function automatic logic [9:0] clamp_position(input logic [5:0] coordinate, input logic [5:0] quotient);
    logic [10:0] raw;
    raw = {1'b0, coordinate, 4'b0000} + {5'd0, quotient};
    if (raw < 11'd8) begin
      clamp_position = 10'd0;
    end else if (raw > 11'd1031) begin
      clamp_position = 10'd1023;
    end else begin
      clamp_position = 10'(raw - 11'd8);
    end
  endfunction

  // Phase sequence
  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      IDLE,
      SERVE: begin
        if (first_cell) begin
          phase_next = COLLECT;
        end
      end
      COLLECT: begin
        if (sweep_done) begin
          phase_next = FLUSH;
        end
      end
      FLUSH: begin
        if (flush_last) begin
          phase_next = DRAIN;
        end
      end
      DRAIN: begin
        phase_next = (count_after == 6'd0) ? FINISH : CENTROID;
      end
      CENTROID: begin
        if (finished_all_q) begin
          phase_next = FINISH;
        end
      end
      FINISH: begin
        phase_next = SERVE;
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      started_q <= 5'd0;
      started_all_q <= 1'b0;
      finished_q <= 5'd0;
      finished_all_q <= 1'b0;
      clear_start <= 1'b0;
      list_valid <= 1'b0;
      cand_busy <= 1'b0;
      centroid_enable_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      if (phase_q == DRAIN) begin
        started_q <= 5'd0;
        started_all_q <= 1'b0;
      end else if (capture) begin
        started_q <= started_q + 5'd1;
        started_all_q <= ({1'b0, started_q} + 6'd1) == count_q;
      end
      if (phase_q == DRAIN) begin
        finished_q <= 5'd0;
        finished_all_q <= 1'b0;
      end else if (divider_last) begin
        finished_q <= finished_q + 5'd1;
        finished_all_q <= ({1'b0, finished_q} + 6'd1) == count_q;
      end

      // Release the oldest bank once the last window word has been summed
      clear_start <= ((phase_q == DRAIN) & (count_after == 6'd0)) | (handoff & started_all_q);
      list_valid <= phase_q == FINISH;
      cand_busy <= ((phase_next != IDLE) & (phase_next != SERVE)) | (phase_q == FINISH);
      centroid_enable_q <= phase_next == CENTROID;
    end
  end

  // Stay busy while the list is offered, because the matcher reports busy only from the next cycle
  assert property (@(posedge clk) disable iff (!rst_n) list_valid |-> cand_busy);

  // Serve the finished list
  logic serve_enable_q;
  logic serve_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_enable_q <= 1'b0;
    end else begin
      serve_enable_q <= phase_next == SERVE;
    end
  end

  tde_clock_gate u_serve_gate (
    .clk       (unit_clk),
    .enable    (serve_enable_q),
    .scan_en   (scan_en),
    .gated_clk (serve_clk)
  );

  always_ff @(posedge serve_clk) begin
    list_cx <= read_cx;
    list_cy <= read_place[9:0];
    list_flux <= read_flux;
  end

  assign list_count = count_q;
  assign maxima_kept = {2'b00, count_q};
  assign maxima_over = over_q;

endmodule
