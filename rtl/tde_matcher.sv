// Catalog cross-matcher

module tde_matcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        unit_enable,
  output logic        match_active,

  input  logic        list_valid,
  input  logic [5:0]  list_count,
  output logic [4:0]  list_rd_index,
  input  logic [9:0]  list_cx,
  input  logic [9:0]  list_cy,
  input  logic [19:0] list_flux,
  input  logic [9:0]  interval,

  output logic        alert_valid,
  input  logic        alert_ready,
  output logic [63:0] alert_data,

  input  logic        cat_req,
  input  logic        cat_we,
  input  logic [7:0]  cat_addr,
  input  logic [63:0] cat_wdata,
  output logic [63:0] cat_rdata,
  output logic        cat_init_busy,

  output logic        match_busy,
  output logic        alerts_pulse
);

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    FETCH,
    LOAD,
    SCAN,
    OFFER,
    NEXT,
    DONE
  } state_t;

  localparam logic [1:0] KIND_NONE = 2'b00;
  localparam logic [1:0] KIND_NEW = 2'b01;
  localparam logic [1:0] KIND_BRIGHTER = 2'b10;

  state_t state_q;
  state_t state_next;

  // Unit clock
  logic unit_clk;

  tde_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // Wake-up and status flags on the root clock, so that a list is not missed while the unit clock is off
  logic list_pending_q;
  logic take_list;
  logic alert_transfer;

  assign take_list = (state_q == IDLE) & list_pending_q;
  assign alert_transfer = alert_valid & alert_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_pending_q <= 1'b0;
      match_busy <= 1'b0;
      match_active <= 1'b1;
      alerts_pulse <= 1'b0;
    end else begin
      list_pending_q <= list_valid | (list_pending_q & ~(take_list & unit_enable));
      match_busy <= list_valid | list_pending_q | ((state_q != IDLE) & (state_q != INIT));
      match_active <= list_valid | list_pending_q | (state_q != IDLE);
      alerts_pulse <= alert_transfer;
    end
  end

  // Match pipeline valids, which also enable the stage gates
  logic       read_valid_q;
  logic [7:0] read_index_q;
  logic       operand_enable_q;
  logic       square_enable_q;
  logic       test_valid_q;
  logic       hit;
  logic       pipe_empty;

  assign pipe_empty = ~read_valid_q & ~operand_enable_q & ~square_enable_q & ~test_valid_q;

  // Catalog port, the ring first
  logic        read_now;
  logic        init_write;
  logic        sram_req;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic [7:0]  address_q;
  logic        issue_open_q;

  // Access only in cycles where the unit clock runs, so that every access advances the address
  assign read_now = (state_q == SCAN) & issue_open_q & ~cat_req & unit_enable;
  assign init_write = (state_q == INIT) & ~cat_req & unit_enable;
  assign sram_req = cat_req | read_now | init_write;
  assign sram_we = cat_req ? cat_we : init_write;
  assign sram_addr = cat_req ? cat_addr : address_q;
  assign sram_wdata = cat_wdata & {64{cat_req}};

  tde_sram_256x64 u_catalog (
    .clk   (clk),
    .req   (sram_req),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .wmask ({64{1'b1}}),
    .rdata (sram_rdata)
  );

  // Capture every read at the macro pins
  logic        capture_enable_q;
  logic        capture_clk;
  logic [63:0] entry_q;
  logic [7:0]  held_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable_q <= 1'b0;
    end else begin
      capture_enable_q <= read_now | (cat_req & ~cat_we);
    end
  end

  tde_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    entry_q <= sram_rdata;
    held_index_q <= read_index_q;
  end

  assign cat_rdata = entry_q;

  // Candidate operands, loaded once per list entry
  logic        load_enable_q;
  logic        load_clk;
  logic [9:0]  cx_q;
  logic [9:0]  cy_q;
  logic [19:0] flux_q;
  logic [9:0]  interval_q;

  tde_clock_gate u_load_gate (
    .clk       (unit_clk),
    .enable    (load_enable_q),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    cx_q <= list_cx;
    cy_q <= list_cy;
    flux_q <= list_flux;
  end

  // Distance operands, which load only from a valid entry so that the squarers stay still otherwise
  logic        operand_clk;
  logic [10:0] delta_x;
  logic [10:0] delta_y;
  logic [9:0]  distance_x_q;
  logic [9:0]  distance_y_q;
  logic [7:0]  radius_q;
  logic [7:0]  operand_index_q;
  logic        operand_brighter_q;

  assign delta_x = {1'b0, cx_q} - {1'b0, entry_q[9:0]};
  assign delta_y = {1'b0, cy_q} - {1'b0, entry_q[19:10]};

  tde_clock_gate u_operand_gate (
    .clk       (unit_clk),
    .enable    (operand_enable_q),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (entry_q[63]) begin
      distance_x_q <= delta_x[10] ? 10'(-delta_x) : delta_x[9:0];
      distance_y_q <= delta_y[10] ? 10'(-delta_y) : delta_y[9:0];
      radius_q <= entry_q[27:20];
      operand_index_q <= held_index_q;
      operand_brighter_q <= flux_q > entry_q[47:28];
    end
  end

  // Squares
  logic        square_clk;
  logic [19:0] square_x_q;
  logic [19:0] square_y_q;
  logic [15:0] square_r_q;
  logic [7:0]  square_index_q;
  logic        square_brighter_q;

  tde_clock_gate u_square_gate (
    .clk       (unit_clk),
    .enable    (square_enable_q),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_x_q <= distance_x_q * distance_x_q;
    square_y_q <= distance_y_q * distance_y_q;
    square_r_q <= radius_q * radius_q;
    square_index_q <= operand_index_q;
    square_brighter_q <= operand_brighter_q;
  end

  // Radius test
  logic [20:0] square_sum;

  assign square_sum = {1'b0, square_x_q} + {1'b0, square_y_q};
  assign hit = test_valid_q & (square_sum <= {5'd0, square_r_q});

  // Scan control
  logic [4:0] candidate_q;
  logic [5:0] list_total_q;
  logic [1:0] kind_q;
  logic [7:0] alert_index_q;
  logic       scan_end;
  logic       alert_take;

  assign scan_end = hit | (~issue_open_q & pipe_empty);
  assign alert_take = (state_q == OFFER) & (~alert_valid | alert_ready);

  always_comb begin
    state_next = state_q;
    case (state_q)
      INIT: begin
        if (init_write && address_q == 8'd255) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (take_list) begin
          state_next = (list_count == 6'd0) ? DONE : FETCH;
        end
      end
      FETCH: begin
        state_next = LOAD;
      end
      LOAD: begin
        state_next = SCAN;
      end
      SCAN: begin
        if (hit) begin
          state_next = square_brighter_q ? OFFER : NEXT;
        end else if (scan_end) begin
          state_next = OFFER;
        end
      end
      OFFER: begin
        if (alert_take) begin
          state_next = NEXT;
        end
      end
      NEXT: begin
        state_next = ({1'b0, candidate_q} == list_total_q - 6'd1) ? DONE : FETCH;
      end
      DONE: begin
        if (!alert_valid) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= INIT;
      address_q <= 8'd0;
      issue_open_q <= 1'b0;
      candidate_q <= 5'd0;
      list_total_q <= 6'd0;
      kind_q <= KIND_NONE;
      alert_index_q <= 8'd0;
      interval_q <= 10'd0;
      cat_init_busy <= 1'b1;
      load_enable_q <= 1'b0;
      read_valid_q <= 1'b0;
      read_index_q <= 8'd0;
      operand_enable_q <= 1'b0;
      square_enable_q <= 1'b0;
      test_valid_q <= 1'b0;
    end else begin
      state_q <= state_next;

      // Step through the catalog, repeating an entry that the ring took
      if (state_q == LOAD) begin
        address_q <= 8'd0;
      end else if (read_now || init_write) begin
        address_q <= address_q + 8'd1;
      end
      if (state_q == LOAD) begin
        issue_open_q <= 1'b1;
      end else if (hit || (read_now && address_q == 8'd255)) begin
        issue_open_q <= 1'b0;
      end

      if (init_write && address_q == 8'd255) begin
        cat_init_busy <= 1'b0;
      end

      if (take_list) begin
        list_total_q <= list_count;
        interval_q <= interval;
      end
      if (take_list || state_q == DONE) begin
        candidate_q <= 5'd0;
      end else if (state_q == NEXT) begin
        candidate_q <= candidate_q + 5'd1;
      end

      if (state_q == SCAN && hit) begin
        kind_q <= KIND_BRIGHTER;
        alert_index_q <= square_index_q;
      end else if (state_q == SCAN && scan_end) begin
        kind_q <= KIND_NEW;
        alert_index_q <= 8'd0;
      end

      load_enable_q <= state_next == LOAD;

      // Drop reads behind a hit, since the first match decides
      read_valid_q <= read_now & ~hit;
      read_index_q <= address_q;
      operand_enable_q <= read_valid_q & ~hit;
      square_enable_q <= operand_enable_q & entry_q[63] & ~hit;
      test_valid_q <= square_enable_q & ~hit;
    end
  end

  assign list_rd_index = candidate_q;

  // Alert output register on its own gate from the root, enabled in the cycle of the transfer
  logic        alert_enable;
  logic        alert_clk;
  logic        alert_offer;

  assign alert_offer = state_q == OFFER;
  assign alert_enable = (alert_valid & alert_ready) | (~alert_valid & alert_offer);

  tde_clock_gate u_alert_gate (
    .clk       (clk),
    .enable    (alert_enable),
    .scan_en   (scan_en),
    .gated_clk (alert_clk)
  );

  // Keep the valid flag on the root clock, so that the reset reaches it while the gate is closed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alert_valid <= 1'b0;
    end else if (alert_enable) begin
      alert_valid <= alert_offer;
    end
  end

  always_ff @(posedge alert_clk) begin
    alert_data <= {kind_q, alert_index_q, cx_q, cy_q, flux_q, 4'b0000, interval_q};
  end

endmodule
