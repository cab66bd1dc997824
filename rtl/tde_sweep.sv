// Detection sweep

module tde_sweep #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 unit_enable,
  input  logic                 sweep_start,
  input  logic [15:0]          k2,
  output logic                 sweep_rd_en,
  output logic [8:0]           sweep_rd_addr,
  input  logic [63:0]          win_rd_data,
  output logic                 cell_valid,
  output logic [5:0]           cell_row,
  output logic [5:0]           cell_col,
  output logic [LANES*8-1:0]   cell_w,
  output logic [LANES*13-1:0]  cell_s,
  output logic [LANES-1:0]     cell_flag,
  output logic [LANES*20-1:0]  cell_flux,
  output logic                 sweep_done,
  output logic                 sweep_busy,
  output logic                 sweep_active
);

  // Cycles per eight-cell word
  localparam int SLOT = 8 / LANES;

  // Rows 0 to 4 are preloaded at one word per cycle, and the last preload
  // write lands three cycles after its bank read.
  localparam int PRELOAD_WORDS = 40;
  localparam int PRELOAD_LAST = PRELOAD_WORDS + 2;

  // Window sums to lane result, in cycles
  localparam int LANE_LATENCY = 6;
  localparam int WINDOW_LATENCY = LANE_LATENCY + 2;

  // The row read for cell_w must land exactly when its word reaches the
  // output, so the free line buffer phase follows from the window latency.
  // ROW_OFFSET must not be 3 modulo 4.
  localparam int ROW_OFFSET = WINDOW_LATENCY + 4;
  localparam int LAST_PHASE = 3;
  localparam int FREE_PHASE = ROW_OFFSET % 4;
  localparam int PAIR1_PHASE = (FREE_PHASE == 0) ? 1 : 0;
  localparam int PAIR2_PHASE = (FREE_PHASE == 2) ? 1 : 2;
  localparam int ROW_PHASE = ROW_OFFSET % SLOT;
  localparam int ROW_LAG = (SLOT + ROW_OFFSET) / SLOT;
  localparam int FINAL_SLOT = 511 + ROW_LAG;

  // Mirror a row about 0 and 63
  function automatic logic [5:0] mirror(input logic [7:0] row);
    if (row[7]) begin
      mirror = 6'(8'd0 - row);
    end else if (row > 8'd63) begin
      mirror = 6'(8'd126 - row);
    end else begin
      mirror = row[5:0];
    end
  endfunction

  // Line buffer address of a row and word. Bit 0 of the row chooses the
  // buffer and bits 5:4 wrap, so they are dropped here.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [5:0] line_address(input logic [5:0] row, input logic [2:0] word);
    line_address = {row[3:1], word};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Unit clock
  logic unit_clk;

  tde_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // Schedule

  logic       preload;
  logic [5:0] preload_count;
  logic [9:0] slot;
  logic [2:0] phase;
  logic       cell_last;

  // Step through preload and main loop
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_busy <= 1'b0;
      preload <= 1'b0;
      preload_count <= '0;
      slot <= '0;
      phase <= '0;
    end else if (sweep_start && !sweep_busy) begin
      sweep_active <= 1'b1;
      sweep_busy <= 1'b1;
      preload <= 1'b1;
      preload_count <= '0;
      slot <= '0;
      phase <= '0;
    end else begin
      if (cell_valid && cell_last) begin
        sweep_active <= 1'b0;
      end
      if (sweep_done) begin
        sweep_busy <= 1'b0;
      end
      if (sweep_active && preload) begin
        preload_count <= preload_count + 6'd1;
        if (preload_count == 6'(PRELOAD_LAST)) begin
          preload <= 1'b0;
        end
      end else if (sweep_active && slot <= 10'(FINAL_SLOT)) begin
        if (phase == 3'(SLOT - 1)) begin
          phase <= '0;
          slot <= slot + 10'd1;
        end else begin
          phase <= phase + 3'd1;
        end
      end
    end
  end

  // Decode the preload position
  logic       preload_read;
  logic       preload_write;
  logic [5:0] preload_word;
  logic [2:0] preload_row;

  assign preload_read = sweep_active && preload && (preload_count < 6'(PRELOAD_WORDS));
  assign preload_write = sweep_active && preload && (preload_count >= 6'd3);
  assign preload_word = preload_count - 6'd3;
  assign preload_row = preload_word[5:3];

  // Decode the main loop position
  logic       main_loop;
  logic       word_slot;
  logic [5:0] row;
  logic [2:0] word;
  logic       parity;
  logic       bank_phase;
  logic       pair1_phase;
  logic       pair2_phase;
  logic       last_phase;
  logic       update_phase;
  logic       row_phase;
  logic [8:0] row_word;

  assign main_loop = sweep_active && !preload;
  assign word_slot = main_loop && !slot[9];
  assign row = slot[8:3];
  assign word = slot[2:0];
  assign parity = slot[3];
  assign bank_phase = word_slot && (phase == 3'd0);
  assign pair1_phase = word_slot && (phase == 3'(PAIR1_PHASE));
  assign pair2_phase = word_slot && (phase == 3'(PAIR2_PHASE));
  assign last_phase = word_slot && (phase == 3'(LAST_PHASE));
  assign update_phase = main_loop && (slot <= 10'd512) && (phase == 3'(LAST_PHASE));
  assign row_phase = main_loop && (phase == 3'(ROW_PHASE)) && (slot >= 10'(ROW_LAG)) && (slot <= 10'(FINAL_SLOT));
  assign row_word = 9'(slot - 10'(ROW_LAG));

  // Choose the rows for both line buffers
  logic [5:0] same_row;
  logic [5:0] other_row;
  logic       same_read;
  logic       other_read;
  logic       other_write;

  always_comb begin
    same_row = mirror({2'd0, row} + 8'd2);
    other_row = mirror({2'd0, row} - 8'd3);
    if (pair2_phase) begin
      same_row = mirror({2'd0, row} - 8'd4);
      other_row = mirror({2'd0, row} + 8'd3);
    end else if (last_phase) begin
      same_row = mirror({2'd0, row} - 8'd6);
      other_row = row + 6'd5;
    end
    same_read = pair1_phase || pair2_phase || (last_phase && row != '0);
    other_read = pair1_phase || pair2_phase;
    other_write = last_phase && (row <= 6'd58);
  end

  // Check one access per buffer and cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(preload_write && (same_read || other_read || other_write || row_phase)));
  assert property (@(posedge clk) disable iff (!rst_n) !(row_phase && (same_read || other_read || other_write)));

  // Map accesses onto the physical buffers
  logic [1:0] next_line_req;
  logic [1:0] next_line_we;
  logic [5:0] next_line_addr [2];

  always_comb begin
    next_line_req = '0;
    next_line_we = '0;
    next_line_addr[0] = '0;
    next_line_addr[1] = '0;
    if (preload_write) begin
      next_line_req[preload_row[0]] = 1'b1;
      next_line_we[preload_row[0]] = 1'b1;
      next_line_addr[preload_row[0]] = {1'b0, preload_row[2:1], preload_word[2:0]};
    end
    if (same_read) begin
      next_line_req[parity] = 1'b1;
      next_line_addr[parity] = line_address(same_row, word);
    end
    if (other_read || other_write) begin
      next_line_req[!parity] = 1'b1;
      next_line_we[!parity] = other_write;
      next_line_addr[!parity] = line_address(other_row, word);
    end
    if (row_phase) begin
      next_line_req[row_word[3]] = 1'b1;
      next_line_addr[row_word[3]] = line_address(row_word[8:3], row_word[2:0]);
    end
  end

  // Choose the bank read
  logic       next_bank_read;
  logic [8:0] next_bank_addr;

  always_comb begin
    next_bank_read = preload_read || bank_phase;
    next_bank_addr = '0;
    if (preload_read) begin
      next_bank_addr = {3'd0, preload_count};
    end else if (bank_phase) begin
      next_bank_addr = {mirror({2'd0, row} + 8'd5), word};
    end
  end

  // Register the accesses and their follow-up tokens
  logic [1:0] line_req;
  logic [1:0] line_we;
  logic [5:0] line_addr [2];
  logic       bank_token;
  logic       fresh_load;
  logic [1:0] line_load;
  logic [2:0] pair1_token;
  logic [2:0] pair2_token;
  logic [2:0] pair1_side;
  logic [2:0] pair2_side;
  logic       update_token;
  logic       update_stage;
  logic       update_first;
  logic       update_window;
  logic       update_parity;
  logic [2:0] row_token;
  logic [2:0] row_line;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_req <= '0;
      line_we <= '0;
      line_addr[0] <= '0;
      line_addr[1] <= '0;
      sweep_rd_en <= 1'b0;
      sweep_rd_addr <= '0;
      bank_token <= 1'b0;
      fresh_load <= 1'b0;
      line_load <= '0;
      pair1_token <= '0;
      pair2_token <= '0;
      pair1_side <= '0;
      pair2_side <= '0;
      update_token <= 1'b0;
      update_stage <= 1'b0;
      update_first <= 1'b0;
      update_window <= 1'b0;
      update_parity <= 1'b0;
      row_token <= '0;
      row_line <= '0;
    end else begin
      line_req <= next_line_req;
      line_we <= next_line_we;
      line_addr[0] <= next_line_addr[0];
      line_addr[1] <= next_line_addr[1];
      sweep_rd_en <= next_bank_read;
      sweep_rd_addr <= next_bank_addr;
      bank_token <= sweep_rd_en;
      fresh_load <= bank_token;
      line_load <= line_req & ~line_we;
      pair1_token <= {pair1_token[1:0], pair1_phase};
      pair2_token <= {pair2_token[1:0], pair2_phase};
      pair1_side <= {pair1_side[1:0], parity};
      pair2_side <= {pair2_side[1:0], parity};
      if (last_phase) begin
        update_first <= (row == '0);
      end
      update_token <= update_phase;
      update_stage <= update_token;
      if (update_phase) begin
        update_window <= (slot != '0);
        update_parity <= parity;
      end
      row_token <= {row_token[1:0], row_phase};
      row_line <= {row_line[1:0], row_word[3]};
    end
  end

  // Line buffers

  logic [63:0] fresh;
  logic [63:0] line_rdata [2];

  tde_sram_64x64 u_line0 (
    .clk   (unit_clk),
    .req   (line_req[0]),
    .we    (line_we[0]),
    .addr  (line_addr[0]),
    .wdata (fresh),
    .wmask ('1),
    .rdata (line_rdata[0])
  );

  tde_sram_64x64 u_line1 (
    .clk   (unit_clk),
    .req   (line_req[1]),
    .we    (line_we[1]),
    .addr  (line_addr[1]),
    .wdata (fresh),
    .wmask ('1),
    .rdata (line_rdata[1])
  );

  // Read capture

  // The macro output arrives late in the cycle and may carry no extra load,
  // so each buffer's read lands in one register with nothing in front.
  logic [63:0] line_data [2];

  for (genvar line = 0; line < 2; line++) begin : capture
    logic        line_clk;
    logic [63:0] data;

    tde_clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (line_load[line]),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      data <= line_rdata[line];
    end

    assign line_data[line] = data;
  end

  // Copy each read out of its capture register one cycle after it lands
  logic pair1_load;
  logic pair2_load;
  logic row_load;

  assign pair1_load = pair1_token[2];
  assign pair2_load = pair2_token[2];
  assign row_load = row_token[2];

  logic fresh_clk;
  logic pair1_clk;
  logic pair2_clk;
  logic row_clk;

  tde_clock_gate u_gate_fresh (
    .clk       (unit_clk),
    .enable    (fresh_load),
    .scan_en   (scan_en),
    .gated_clk (fresh_clk)
  );

  tde_clock_gate u_gate_pair1 (
    .clk       (unit_clk),
    .enable    (pair1_load),
    .scan_en   (scan_en),
    .gated_clk (pair1_clk)
  );

  tde_clock_gate u_gate_pair2 (
    .clk       (unit_clk),
    .enable    (pair2_load),
    .scan_en   (scan_en),
    .gated_clk (pair2_clk)
  );

  tde_clock_gate u_gate_row (
    .clk       (unit_clk),
    .enable    (row_load),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  logic [63:0] row_data;

  always_ff @(posedge fresh_clk) begin
    fresh <= win_rd_data;
  end

  // Keep each pair read as the same-parity row less the other-parity row
  logic signed [8:0] pair1_difference [8];
  logic signed [8:0] pair2_difference [8];

  always_ff @(posedge pair1_clk) begin
    for (int i = 0; i < 8; i++) begin
      pair1_difference[i] <= signed'(9'(line_data[pair1_side[2]][8*i +: 8]) - 9'(line_data[!pair1_side[2]][8*i +: 8]));
    end
  end

  always_ff @(posedge pair2_clk) begin
    for (int i = 0; i < 8; i++) begin
      pair2_difference[i] <= signed'(9'(line_data[pair2_side[2]][8*i +: 8]) - 9'(line_data[!pair2_side[2]][8*i +: 8]));
    end
  end

  always_ff @(posedge row_clk) begin
    row_data <= line_data[row_line[2]];
  end

  // Column sums

  // Each column keeps its 5-row sum (center), the two rows at distance 3
  // (middle) and the four rows at distance 4 and 5 (outer). Together they
  // give the 7-row and 11-row sums in fewer bits than storing those.
  logic [10:0] ring_center [8][8];
  logic [8:0]  ring_middle [8][8];
  logic [9:0]  ring_outer  [8][8];

  logic       delta_load;
  logic       update_preload;
  logic [2:0] update_row;

  // Enable the column updates one cycle ahead
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_load <= 1'b0;
      update_preload <= 1'b0;
      update_row <= '0;
    end else begin
      delta_load <= preload_write || update_stage;
      update_preload <= preload_write;
      update_row <= preload_row;
    end
  end

  // Preload weights of rows 0 to 4 leave the sums of row -1
  logic [1:0] weight_center;
  logic [1:0] weight_middle;
  logic [1:0] weight_outer;

  always_comb begin
    weight_center = 2'd1;
    weight_middle = 2'd0;
    weight_outer = 2'd0;
    case (update_row)
      3'd1: weight_center = 2'd2;
      3'd2: weight_middle = 2'd1;
      3'd3: weight_outer = 2'd1;
      3'd4: begin
        weight_center = 2'd0;
        weight_middle = 2'd1;
        weight_outer = 2'd1;
      end
      default: ;
    endcase
  end

  // Form the change of each column sum of the word
  logic signed [9:0]  next_delta_center [8];
  logic signed [9:0]  next_delta_middle [8];
  logic signed [10:0] next_delta_outer  [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [7:0] value;
      logic [7:0] oldest;

      value = fresh[8*i +: 8];
      oldest = line_data[update_parity][8*i +: 8];

      if (update_preload) begin
        next_delta_center[i] = signed'(10'(value) * 10'(weight_center));
        next_delta_middle[i] = signed'(10'(value) * 10'(weight_middle));
        next_delta_outer[i] = signed'(11'(value) * 11'(weight_outer));
      end else begin
        // Row r+2 enters and r-3 leaves the center
        next_delta_center[i] = 10'(pair1_difference[i]);
        // Rows r+3 and r-3 enter the middle, r-4 and r+2 leave
        next_delta_middle[i] = -(10'(pair1_difference[i]) + 10'(pair2_difference[i]));
        // Rows r+5 and r-4 enter the outer rows, r-6 and r+3 leave
        if (update_first) begin
          // Row -6 mirrors to row 6, which is not yet buffered, so row 5
          // is counted twice in its place.
          next_delta_outer[i] = signed'({2'b0, value, 1'b0}) + 11'(pair2_difference[i]);
        end else begin
          next_delta_outer[i] = signed'(11'(value) - 11'(oldest)) + 11'(pair2_difference[i]);
        end
      end
    end
  end

  logic delta_clk;

  tde_clock_gate u_gate_delta (
    .clk       (unit_clk),
    .enable    (delta_load),
    .scan_en   (scan_en),
    .gated_clk (delta_clk)
  );

  logic signed [9:0]  delta_center [8];
  logic signed [9:0]  delta_middle [8];
  logic signed [10:0] delta_outer  [8];

  always_ff @(posedge delta_clk) begin
    delta_center <= next_delta_center;
    delta_middle <= next_delta_middle;
    delta_outer <= next_delta_outer;
  end

  logic ring_shift;
  logic ring_clear;
  logic shift_preload;
  logic shift_window;

  // Follow the changes into the ring one cycle later
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_shift <= 1'b0;
      ring_clear <= 1'b0;
      shift_preload <= 1'b0;
      shift_window <= 1'b0;
    end else begin
      ring_shift <= delta_load;
      ring_clear <= update_preload && (update_row == 3'd0);
      shift_preload <= update_preload;
      shift_window <= update_window;
    end
  end

  // Add the changes to the oldest word of the ring. The sums stay within
  // their widths, so the changes are added modulo the width.
  logic [10:0] next_center [8];
  logic [8:0]  next_middle [8];
  logic [9:0]  next_outer  [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      next_center[i] = (ring_clear ? 11'd0 : ring_center[0][i]) + 11'(delta_center[i]);
      next_middle[i] = (ring_clear ? 9'd0 : ring_middle[0][i]) + 9'(delta_middle[i]);
      next_outer[i] = (ring_clear ? 10'd0 : ring_outer[0][i]) + 10'(delta_outer[i]);
    end
  end

  logic ring_clk;

  tde_clock_gate u_gate_ring (
    .clk       (unit_clk),
    .enable    (ring_shift),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  // Rotate the ring by one word
  always_ff @(posedge ring_clk) begin
    for (int k = 0; k < 7; k++) begin
      ring_center[k] <= ring_center[k + 1];
      ring_middle[k] <= ring_middle[k + 1];
      ring_outer[k] <= ring_outer[k + 1];
    end
    ring_center[7] <= next_center;
    ring_middle[7] <= next_middle;
    ring_outer[7] <= next_outer;
  end

  // Window sums

  logic [WINDOW_LATENCY:1] valid_delay;
  logic       window_load;
  logic       window_active;
  logic [2:0] window_phase;
  logic [2:0] window_word;
  logic       tap_enable;

  // Load the taps after each ring update, then run one word of window sums
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_load <= 1'b0;
      window_active <= 1'b0;
      window_phase <= '0;
      window_word <= '0;
      tap_enable <= 1'b0;
    end else begin
      window_load <= ring_shift && !shift_preload && shift_window;
      tap_enable <= (ring_shift && !shift_preload && shift_window) || window_load
            || (window_active && window_phase < 3'(SLOT - 2));
      if (sweep_start && !sweep_busy) begin
        window_word <= 3'd7;
      end else if (ring_shift && !shift_preload && shift_window) begin
        window_word <= window_word + 3'd1;
      end
      if (sweep_start && !sweep_busy) begin
        window_active <= 1'b0;
        window_phase <= '0;
      end else if (window_load) begin
        window_active <= 1'b1;
        window_phase <= '0;
      end else if (window_active) begin
        if (window_phase == 3'(SLOT - 1)) begin
          window_active <= 1'b0;
        end
        window_phase <= window_phase + 3'd1;
      end
    end
  end

  // Gather columns -5 to 12 of the word, mirrored at the map edges
  logic [10:0] word_center [18];
  logic [8:0]  word_middle [18];
  logic [9:0]  word_outer  [18];

  always_comb begin
    for (int k = 0; k < 18; k++) begin
      if (k < 5) begin
        if (window_word == 3'd0) begin
          word_center[k] = ring_center[6][5 - k];
          word_middle[k] = ring_middle[6][5 - k];
          word_outer[k] = ring_outer[6][5 - k];
        end else begin
          word_center[k] = ring_center[5][k + 3];
          word_middle[k] = ring_middle[5][k + 3];
          word_outer[k] = ring_outer[5][k + 3];
        end
      end else if (k < 13) begin
        word_center[k] = ring_center[6][k - 5];
        word_middle[k] = ring_middle[6][k - 5];
        word_outer[k] = ring_outer[6][k - 5];
      end else begin
        if (window_word == 3'd7) begin
          word_center[k] = ring_center[6][19 - k];
          word_middle[k] = ring_middle[6][19 - k];
          word_outer[k] = ring_outer[6][19 - k];
        end else begin
          word_center[k] = ring_center[7][k - 13];
          word_middle[k] = ring_middle[7][k - 13];
          word_outer[k] = ring_outer[7][k - 13];
        end
      end
    end
  end

  logic tap_clk;

  tde_clock_gate u_gate_tap (
    .clk       (unit_clk),
    .enable    (tap_enable),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  // Shift the taps by one cycle of lanes, so that each lane reads fixed taps
  logic [10:0] tap_center [18];
  logic [8:0]  tap_middle [18];
  logic [9:0]  tap_outer  [18];

  always_ff @(posedge tap_clk) begin
    for (int k = 0; k < 18; k++) begin
      if (window_load) begin
        tap_center[k] <= word_center[k];
        tap_middle[k] <= word_middle[k];
        tap_outer[k] <= word_outer[k];
      end else if (k < 18 - LANES) begin
        tap_center[k] <= tap_center[k + LANES];
        tap_middle[k] <= tap_middle[k + LANES];
        tap_outer[k] <= tap_outer[k + LANES];
      end
    end
  end

  logic window_clk;
  logic sum_clk;

  tde_clock_gate u_gate_window (
    .clk       (unit_clk),
    .enable    (window_active),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  tde_clock_gate u_gate_sum (
    .clk       (unit_clk),
    .enable    (valid_delay[1]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  logic [12:0] window_source     [LANES];
  logic [13:0] window_background [LANES][2];

  for (genvar i = 0; i < LANES; i++) begin : lane
    logic [11:0] source_part  [2];
    logic [11:0] rows_part    [4];
    logic [11:0] columns_part [2];
    logic [14:0] background;

    // Sum S and the two bands of B in parts. B is the outer rows over all
    // eleven columns plus the center and middle rows of the four outer columns.
    always_ff @(posedge window_clk) begin
      source_part[0] <= 12'(tap_center[i + 3]) + 12'(tap_center[i + 4]) + 12'(tap_center[i + 5]);
      source_part[1] <= 12'(tap_center[i + 6]) + 12'(tap_center[i + 7]);
      rows_part[0] <= 12'(tap_outer[i]) + 12'(tap_outer[i + 1]) + 12'(tap_outer[i + 2]);
      rows_part[1] <= 12'(tap_outer[i + 3]) + 12'(tap_outer[i + 4]) + 12'(tap_outer[i + 5]);
      rows_part[2] <= 12'(tap_outer[i + 6]) + 12'(tap_outer[i + 7]) + 12'(tap_outer[i + 8]);
      rows_part[3] <= 12'(tap_outer[i + 9]) + 12'(tap_outer[i + 10]);
      columns_part[0] <= 12'(tap_center[i]) + 12'(tap_middle[i])
            + 12'(tap_center[i + 1]) + 12'(tap_middle[i + 1]);
      columns_part[1] <= 12'(tap_center[i + 9]) + 12'(tap_middle[i + 9])
            + 12'(tap_center[i + 10]) + 12'(tap_middle[i + 10]);
    end

    // Join the parts into S and two halves of B
    always_ff @(posedge sum_clk) begin
      window_source[i] <= 13'(source_part[0]) + 13'(source_part[1]);
      window_background[i][0] <= 14'(rows_part[0]) + 14'(rows_part[1]) + 14'(columns_part[0]);
      window_background[i][1] <= 14'(rows_part[2]) + 14'(rows_part[3]) + 14'(columns_part[1]);
    end

    assign background = 15'(window_background[i][0]) + 15'(window_background[i][1]);

    tde_lane u_lane (
      .clk        (unit_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .next_valid (valid_delay[1]),
      .s          (window_source[i]),
      .b          (background),
      .k2         (k2),
      .flag       (cell_flag[i]),
      .flux       (cell_flux[20*i +: 20])
    );
  end

  // Cell stream

  // Follow each lane cycle to the output
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[WINDOW_LATENCY - 1:1], window_active};
    end
  end

  assign cell_valid = valid_delay[WINDOW_LATENCY];

  // Hold S beside the lane pipeline
  for (genvar j = 0; j < LANE_LATENCY - 1; j++) begin : source_stage
    logic                stage_clk;
    logic [LANES*13-1:0] data;

    tde_clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (valid_delay[j + 2]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    if (j == 0) begin : first
      always_ff @(posedge stage_clk) begin
        for (int i = 0; i < LANES; i++) begin
          data[13*i +: 13] <= window_source[i];
        end
      end
    end else begin : later
      always_ff @(posedge stage_clk) begin
        data <= source_stage[j - 1].data;
      end
    end
  end

  logic [5:0] next_row;
  logic [5:0] next_col;

  // Count output positions
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row <= '0;
      next_col <= '0;
      cell_last <= 1'b0;
      sweep_done <= 1'b0;
    end else begin
      if (sweep_start && !sweep_busy) begin
        next_row <= '0;
        next_col <= '0;
      end else if (valid_delay[WINDOW_LATENCY - 1]) begin
        next_col <= next_col + 6'(LANES);
        if (next_col == 6'(64 - LANES)) begin
          next_row <= next_row + 6'd1;
        end
      end
      cell_last <= valid_delay[WINDOW_LATENCY - 1] && (next_row == 6'd63) && (next_col == 6'(64 - LANES));
      sweep_done <= cell_valid && cell_last;
    end
  end

  logic output_clk;

  tde_clock_gate u_gate_output (
    .clk       (unit_clk),
    .enable    (valid_delay[WINDOW_LATENCY - 1]),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // Register the cell position, W and S
  always_ff @(posedge output_clk) begin
    cell_row <= next_row;
    cell_col <= next_col;
    cell_s <= source_stage[LANE_LATENCY - 2].data;
    for (int i = 0; i < LANES; i++) begin
      cell_w[8*i +: 8] <= row_data[8*(next_col[2:0] + 3'(i)) +: 8];
    end
  end

endmodule
