// Image accumulator

module tde_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        unit_enable,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic        pix_mark,
  input  logic [11:0] pix_addr,
  output logic        kept_pulse,
  output logic        marker_busy,
  output logic        sweep_start,
  input  logic        win_rd_en,
  input  logic [8:0]  win_rd_addr,
  output logic [63:0] win_rd_data,
  input  logic        clear_start,
  output logic        clear_busy,
  output logic        init_busy,
  output logic        active
);

  logic        unit_clk;
  logic        accept_event;
  logic        accept_marker;
  logic [1:0]  current_bank;
  logic [3:0]  swept;
  logic [1:0]  clear_bank;
  logic [8:0]  clear_word;

  logic        read_valid;
  logic [11:0] read_cell;
  logic [1:0]  read_bank;
  logic        capture_valid;
  logic [11:0] capture_cell;
  logic [1:0]  capture_bank;
  logic        step_valid;
  logic [11:0] step_cell;
  logic [1:0]  step_bank;
  logic        write_valid;
  logic [11:0] write_cell;
  logic [1:0]  write_bank;
  logic        write_live;
  logic        forward_next;
  logic        read_clk;
  logic        capture_enable_q;
  logic        capture_clk;
  logic        step_enable_q;
  logic        step_clk;
  logic        write_enable_q;
  logic        write_clk;
  logic        clear_last;
  logic        clear_enable_q;
  logic        clear_clk;

  logic        marker_taken;
  logic        marker_wait;
  logic        marker_tail;

  logic [3:0]  event_read;
  logic [3:0]  event_write;
  logic [3:0]  clear_write;
  logic [3:0]  window_read;
  logic [3:0]  step_next;
  logic [3:0]  mem_req;
  logic [3:0]  mem_we;
  logic [8:0]  mem_word [4];
  logic [63:0] mem_wdata [4];
  logic [63:0] mem_wmask [4];
  logic [63:0] mem_rdata [4];
  logic [63:0] captured [4];

  // Run the unit on its own clock
  tde_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  assign accept_event = pix_valid & pix_ready & ~pix_mark;
  assign accept_marker = pix_valid & pix_ready & pix_mark;

  // Offer a slot every other cycle so that reads and writes alternate
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ~pix_ready & ~init_busy;
    end
  end

  // Event pipeline: read, capture, step, write
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      step_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= accept_event;
      capture_valid <= read_valid;
      step_valid <= capture_valid;
      write_valid <= step_valid;
    end
  end

  // Register the stage enables next to their gates
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable_q <= 1'b0;
      step_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      capture_enable_q <= accept_event;
      step_enable_q <= read_valid;
      write_enable_q <= capture_valid;
    end
  end

  // Open the read stage while a pixel is offered
  // pix_valid is the aspect's output register, set a cycle ahead from its own stage, so it serves as
  // the enable register of this gate.
  tde_clock_gate u_read_gate (
    .clk       (unit_clk),
    .enable    (pix_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  tde_clock_gate u_capture_gate (
    .clk       (unit_clk),
    .enable    (capture_enable_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  tde_clock_gate u_step_gate (
    .clk       (unit_clk),
    .enable    (step_enable_q),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  tde_clock_gate u_write_gate (
    .clk       (unit_clk),
    .enable    (write_enable_q),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge read_clk) begin
    if (accept_event) begin
      read_cell <= pix_addr;
      read_bank <= current_bank;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (read_valid) begin
      capture_cell <= read_cell;
      capture_bank <= read_bank;
    end
  end

  always_ff @(posedge step_clk) begin
    if (capture_valid) begin
      step_cell <= capture_cell;
      step_bank <= capture_bank;
    end
  end

  always_ff @(posedge write_clk) begin
    if (step_valid) begin
      write_cell <= step_cell;
      write_bank <= step_bank;
    end
  end

  // Compare with the pending write one cycle ahead of the step
  assign forward_next = capture_valid
                      & write_live
                      & (capture_cell == write_cell)
                      & (capture_bank == write_bank);

  // Forget the last result once its bank is cleared
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_live <= 1'b0;
    end else if (step_valid) begin
      write_live <= 1'b1;
    end else if (clear_start && write_bank == current_bank + 2'd1) begin
      write_live <= 1'b0;
    end
  end

  // Rotate the banks at a marker and start the sweep after the last write
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      swept <= 4'b1110;
      marker_taken <= 1'b0;
      marker_wait <= 1'b0;
      sweep_start <= 1'b0;
      marker_tail <= 1'b0;
      kept_pulse <= 1'b0;
    end else begin
      if (accept_marker) begin
        swept <= {swept[2:0], swept[3]};
      end
      marker_taken <= accept_marker;
      marker_wait <= marker_taken;
      sweep_start <= marker_wait;
      marker_tail <= sweep_start;
      kept_pulse <= accept_event;
    end
  end

  // Number the bank that is not swept
  assign current_bank = {~(swept[2] & swept[3]), ~(swept[1] & swept[3])};

  assign marker_busy = marker_taken | marker_wait | sweep_start | marker_tail;

  // Clear all banks after reset and the oldest swept bank on request
  assign clear_last = clear_word == 9'd511;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      clear_busy <= 1'b0;
      clear_bank <= 2'd0;
      clear_enable_q <= 1'b1;
    end else begin
      clear_enable_q <= clear_start | (~clear_last & (init_busy | clear_busy));
      if (clear_last) begin
        init_busy <= 1'b0;
        clear_busy <= 1'b0;
      end
      if (clear_start) begin
        clear_busy <= 1'b1;
        clear_bank <= current_bank + 2'd1;
      end
    end
  end

  // Count the cleared words behind a gate that is open while a clear runs
  tde_clock_gate u_clear_gate (
    .clk       (unit_clk),
    .enable    (clear_enable_q),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_word <= 9'd0;
    end else if (init_busy || clear_busy) begin
      clear_word <= clear_word + 9'd1;
    end
  end

  assign active = read_valid
                | capture_valid
                | step_valid
                | write_valid
                | marker_busy
                | init_busy
                | clear_busy;

  // Decode the access of each bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_control
    assign event_read[bank] = read_valid & (read_bank == bank);
    assign event_write[bank] = write_valid & (write_bank == bank);
    assign clear_write[bank] = init_busy | (clear_busy & (clear_bank == bank));
    assign window_read[bank] = win_rd_en & swept[bank];
    assign step_next[bank] = capture_valid & (capture_bank == bank);

    // Check that one access at most reaches a bank
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge unit_clk) disable iff (!rst_n)
      3'(event_read[bank]) + 3'(event_write[bank]) + 3'(clear_write[bank]) + 3'(window_read[bank]) <= 3'd1);
    /* verilator lint_on SYNCASYNCNET */
  end

  // Check that each group gate is open for every load and that its registers hold while it is closed
  /* verilator lint_off SYNCASYNCNET */
  // Check the read gate at its own enable pin. pix_valid drives that pin but is also a term of
  // accept_event, so a check on pix_valid itself could never fail.
  read_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
    scan_en || (unit_enable && u_read_gate.enable) || !accept_event);
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(!scan_en && !(unit_enable && pix_valid))
    || {read_cell, read_bank} === $past({read_cell, read_bank}));
  assert property (@(posedge clk) disable iff (!rst_n) capture_enable_q || !read_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(!scan_en && !(unit_enable && capture_enable_q))
    || {capture_cell, capture_bank} === $past({capture_cell, capture_bank}));
  assert property (@(posedge clk) disable iff (!rst_n) step_enable_q || !capture_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(!scan_en && !(unit_enable && step_enable_q))
    || {step_cell, step_bank} === $past({step_cell, step_bank}));
  assert property (@(posedge clk) disable iff (!rst_n) write_enable_q || !step_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(!scan_en && !(unit_enable && write_enable_q))
    || {write_cell, write_bank} === $past({write_cell, write_bank}));
  assert property (@(posedge clk) disable iff (!rst_n) clear_enable_q || !(init_busy || clear_busy));
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(!scan_en && !(unit_enable && clear_enable_q))
    || clear_word === $past(clear_word));
  /* verilator lint_on SYNCASYNCNET */

  // Check that no request meets a stopped unit clock
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) unit_enable || !(pix_valid && pix_ready));
  assert property (@(posedge clk) disable iff (!rst_n) unit_enable || !win_rd_en);
  assert property (@(posedge clk) disable iff (!rst_n) unit_enable || !clear_start);
  /* verilator lint_on SYNCASYNCNET */

  // Place each step next to its own bank
  tde_bank_slice u_bank_slice0 (
    .clk              (unit_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .event_read       (event_read[0]),
    .event_write      (event_write[0]),
    .clear_write      (clear_write[0]),
    .window_read      (window_read[0]),
    .event_read_word  (read_cell[11:3]),
    .event_write_word (write_cell[11:3]),
    .event_write_lane (write_cell[2:0]),
    .window_word      (win_rd_addr),
    .clear_word       (clear_word),
    .step_next        (step_next[0]),
    .forward_next     (forward_next),
    .mem_req          (mem_req[0]),
    .mem_we           (mem_we[0]),
    .mem_word         (mem_word[0]),
    .mem_wdata        (mem_wdata[0]),
    .mem_wmask        (mem_wmask[0]),
    .mem_rdata        (mem_rdata[0]),
    .captured         (captured[0])
  );

  tde_sram_512x64 u_bank0 (
    .clk   (unit_clk),
    .req   (mem_req[0]),
    .we    (mem_we[0]),
    .addr  (mem_word[0]),
    .wdata (mem_wdata[0]),
    .wmask (mem_wmask[0]),
    .rdata (mem_rdata[0])
  );

  tde_bank_slice u_bank_slice1 (
    .clk              (unit_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .event_read       (event_read[1]),
    .event_write      (event_write[1]),
    .clear_write      (clear_write[1]),
    .window_read      (window_read[1]),
    .event_read_word  (read_cell[11:3]),
    .event_write_word (write_cell[11:3]),
    .event_write_lane (write_cell[2:0]),
    .window_word      (win_rd_addr),
    .clear_word       (clear_word),
    .step_next        (step_next[1]),
    .forward_next     (forward_next),
    .mem_req          (mem_req[1]),
    .mem_we           (mem_we[1]),
    .mem_word         (mem_word[1]),
    .mem_wdata        (mem_wdata[1]),
    .mem_wmask        (mem_wmask[1]),
    .mem_rdata        (mem_rdata[1]),
    .captured         (captured[1])
  );

  tde_sram_512x64 u_bank1 (
    .clk   (unit_clk),
    .req   (mem_req[1]),
    .we    (mem_we[1]),
    .addr  (mem_word[1]),
    .wdata (mem_wdata[1]),
    .wmask (mem_wmask[1]),
    .rdata (mem_rdata[1])
  );

  tde_bank_slice u_bank_slice2 (
    .clk              (unit_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .event_read       (event_read[2]),
    .event_write      (event_write[2]),
    .clear_write      (clear_write[2]),
    .window_read      (window_read[2]),
    .event_read_word  (read_cell[11:3]),
    .event_write_word (write_cell[11:3]),
    .event_write_lane (write_cell[2:0]),
    .window_word      (win_rd_addr),
    .clear_word       (clear_word),
    .step_next        (step_next[2]),
    .forward_next     (forward_next),
    .mem_req          (mem_req[2]),
    .mem_we           (mem_we[2]),
    .mem_word         (mem_word[2]),
    .mem_wdata        (mem_wdata[2]),
    .mem_wmask        (mem_wmask[2]),
    .mem_rdata        (mem_rdata[2]),
    .captured         (captured[2])
  );

  tde_sram_512x64 u_bank2 (
    .clk   (unit_clk),
    .req   (mem_req[2]),
    .we    (mem_we[2]),
    .addr  (mem_word[2]),
    .wdata (mem_wdata[2]),
    .wmask (mem_wmask[2]),
    .rdata (mem_rdata[2])
  );

  tde_bank_slice u_bank_slice3 (
    .clk              (unit_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .event_read       (event_read[3]),
    .event_write      (event_write[3]),
    .clear_write      (clear_write[3]),
    .window_read      (window_read[3]),
    .event_read_word  (read_cell[11:3]),
    .event_write_word (write_cell[11:3]),
    .event_write_lane (write_cell[2:0]),
    .window_word      (win_rd_addr),
    .clear_word       (clear_word),
    .step_next        (step_next[3]),
    .forward_next     (forward_next),
    .mem_req          (mem_req[3]),
    .mem_we           (mem_we[3]),
    .mem_word         (mem_word[3]),
    .mem_wdata        (mem_wdata[3]),
    .mem_wmask        (mem_wmask[3]),
    .mem_rdata        (mem_rdata[3]),
    .captured         (captured[3])
  );

  tde_sram_512x64 u_bank3 (
    .clk   (unit_clk),
    .req   (mem_req[3]),
    .we    (mem_we[3]),
    .addr  (mem_word[3]),
    .wdata (mem_wdata[3]),
    .wmask (mem_wmask[3]),
    .rdata (mem_rdata[3])
  );

  // Sum the three swept banks per cell and saturate
  for (genvar lane = 0; lane < 8; lane++) begin : g_window
    logic [9:0] sum;

    assign sum = ({10{swept[0]}} & {2'b00, captured[0][8*lane +: 8]})
               + ({10{swept[1]}} & {2'b00, captured[1][8*lane +: 8]})
               + ({10{swept[2]}} & {2'b00, captured[2][8*lane +: 8]})
               + ({10{swept[3]}} & {2'b00, captured[3][8*lane +: 8]});
    assign win_rd_data[8*lane +: 8] = (sum > 10'd255) ? 8'hff : sum[7:0];
  end

endmodule
