// Ring crossing harness

module ring_crossing_harness (
  input logic       global_clk,
  input logic       clk_tick,
  input logic       ring_tick,
  input logic       rst_n_next,
  input logic       ring_rst_n_next,
  input logic [1:0] request_lag,
  input logic [1:0] ack_lag,
  input logic [1:0] core_reset_lag,
  input logic [1:0] ring_reset_lag,
  input logic       init_busy,
  input logic       cat_init_busy,
  input logic       ring_in_valid,
  input logic [7:0] ring_in_data
);

  // Derive both clocks from the step clock
  // Every step of the proof is a moment at which either clock, both or neither may rise. The gates
  // become clock enables in the proof script.
  logic clk;
  logic ring_clk;

  tde_clock_gate u_clk_gate (
    .clk       (global_clk),
    .enable    (clk_tick),
    .scan_en   (1'b0),
    .gated_clk (clk)
  );

  tde_clock_gate u_ring_clk_gate (
    .clk       (global_clk),
    .enable    (ring_tick),
    .scan_en   (1'b0),
    .gated_clk (ring_clk)
  );

  // Space the ring clock edges
  // A ring clock period is at least four core periods, so at least four core edges must fall after one
  // ring edge, up to and including the next.
  logic [2:0] core_edges = 3'd4;
  logic [2:0] core_edges_now;

  assign core_edges_now = core_edges + 3'(clk_tick);

  always_comb begin
    if (ring_tick) begin
      assume (core_edges_now >= 3'd4);
    end
  end

  always_ff @(posedge global_clk) begin
    if (ring_tick) begin
      core_edges <= 3'd0;
    end else if (core_edges_now <= 3'd4) begin
      core_edges <= core_edges_now;
    end
  end

  // Drive the reset pins
  // Both start low. Each may rise once its low phase has held over four ring clock edges, and may fall
  // at any step.
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic [2:0] core_low_edges = 3'd0;
  logic [2:0] ring_low_edges = 3'd0;
  logic [2:0] core_low_edges_now;
  logic [2:0] ring_low_edges_now;

  assign core_low_edges_now = core_low_edges + 3'(ring_tick && !rst_n);
  assign ring_low_edges_now = ring_low_edges + 3'(ring_tick && !ring_rst_n);

  always_comb begin
    if (!rst_n && core_low_edges_now < 3'd4) begin
      assume (!rst_n_next);
    end
    if (!ring_rst_n && ring_low_edges_now < 3'd4) begin
      assume (!ring_rst_n_next);
    end
  end

  always_ff @(posedge global_clk) begin
    rst_n      <= rst_n_next;
    ring_rst_n <= ring_rst_n_next;
    if (rst_n) begin
      core_low_edges <= 3'd0;
    end else if (core_low_edges_now <= 3'd4) begin
      core_low_edges <= core_low_edges_now;
    end
    if (ring_rst_n) begin
      ring_low_edges <= 3'd0;
    end else if (ring_low_edges_now <= 3'd4) begin
      ring_low_edges <= ring_low_edges_now;
    end
  end

  // Keep the ring input to the packet rules
  // With PACKET_RULES every run of valid bytes is 12 long and every gap at least 4, whatever the
  // resets do, and the first run may already be under way at power-up. CUT_PACKETS also allows runs
  // of 1 to 11 bytes, the packets cut short.
`ifdef PACKET_RULES
  logic       started = 1'b0;
  logic [3:0] run_bytes;
  logic [2:0] gap_bytes;

  always_comb begin
    if (!started) begin
      assume (run_bytes <= 4'd12);
      assume (gap_bytes <= 3'd4);
      assume (run_bytes == 4'd0 || gap_bytes == 3'd0);
    end
    if (ring_tick && ring_in_valid && run_bytes == 4'd0) begin
      assume (gap_bytes == 3'd4);
    end
    if (ring_tick && run_bytes == 4'd12) begin
      assume (!ring_in_valid);
    end
`ifndef CUT_PACKETS
    if (ring_tick && !ring_in_valid) begin
      assume (run_bytes == 4'd0 || run_bytes == 4'd12);
    end
`endif
  end

  always_ff @(posedge global_clk) begin
    started <= 1'b1;
    if (ring_tick && ring_in_valid) begin
      run_bytes <= run_bytes + 4'd1;
      gap_bytes <= 3'd0;
    end else if (ring_tick) begin
      run_bytes <= 4'd0;
      gap_bytes <= gap_bytes == 3'd4 ? 3'd4 : gap_bytes + 3'd1;
    end
  end
`endif

  // Synchronize the resets
  logic core_rst_n;
  logic ring_core_rst_n;

  tde_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  tde_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (ring_core_rst_n)
  );

  // Hold init after the core reset
  // The block clears its images and catalog for 512 cycles after the core reset. Any init of at least
  // 32 cycles is allowed here, and init may rise and fall freely after that.
  logic [5:0] init_cycles = 6'd0;

  always_comb begin
    if (core_rst_n && init_cycles < 6'd32) begin
      assume (init_busy || cat_init_busy);
    end
  end

  always_ff @(posedge global_clk) begin
    if (!core_rst_n) begin
      init_cycles <= 6'd0;
    end else if (clk_tick && init_cycles < 6'd32) begin
      init_cycles <= init_cycles + 6'd1;
    end
  end

  // Delay the four crossing wires
  // The wires into the core lag by core cycles. The wires into the ring node lag by ring cycles, or
  // with LAG_IN_CORE_CYCLES by core cycles, in which case the ring node samples each wire as it stood
  // at the ring edge or at one of the two core edges before it.
  logic ring_lag_tick;

`ifdef LAG_IN_CORE_CYCLES
  assign ring_lag_tick = clk_tick;
`else
  assign ring_lag_tick = ring_tick;
`endif

  logic        request;
  logic        request_late;
  logic        ack;
  logic        ack_late;
  logic        core_rst_n_late;
  logic        ring_core_rst_n_late;
  logic        xreq_write;
  logic [15:0] xreq_addr;
  logic [63:0] xreq_wdata;
  logic [63:0] xack_rdata;
  logic        xack_refused;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  crossing_lag u_request_lag (
    .global_clk (global_clk),
    .tick       (clk_tick),
    .lag        (request_lag),
    .d          (request),
    .q          (request_late)
  );

  // With LATE_FIRST_STAGE each wire into the ring node first lags by up to one core cycle, the
  // crossing bound, and the node's first stage then takes it at the ring edge after it arrives or
  // one edge later.
`ifdef LATE_FIRST_STAGE
  logic ack_arrived;
  logic core_rst_n_arrived;

  crossing_lag u_ack_path (
    .global_clk (global_clk),
    .tick       (clk_tick),
    .lag        ({1'b0, ack_lag[0]}),
    .d          (ack),
    .q          (ack_arrived)
  );

  crossing_lag u_ack_lag (
    .global_clk (global_clk),
    .tick       (ring_tick),
    .lag        ({1'b0, ack_lag[1]}),
    .d          (ack_arrived),
    .q          (ack_late)
  );

  crossing_lag u_core_reset_path (
    .global_clk (global_clk),
    .tick       (clk_tick),
    .lag        ({1'b0, core_reset_lag[0]}),
    .d          (core_rst_n),
    .q          (core_rst_n_arrived)
  );

  crossing_lag u_core_reset_lag (
    .global_clk (global_clk),
    .tick       (ring_tick),
    .lag        ({1'b0, core_reset_lag[1]}),
    .d          (core_rst_n_arrived),
    .q          (core_rst_n_late)
  );
`else
  crossing_lag u_ack_lag (
    .global_clk (global_clk),
    .tick       (ring_lag_tick),
    .lag        (ack_lag),
    .d          (ack),
    .q          (ack_late)
  );

  crossing_lag u_core_reset_lag (
    .global_clk (global_clk),
    .tick       (ring_lag_tick),
    .lag        (core_reset_lag),
    .d          (core_rst_n),
    .q          (core_rst_n_late)
  );
`endif

  crossing_lag u_ring_reset_lag (
    .global_clk (global_clk),
    .tick       (clk_tick),
    .lag        (ring_reset_lag),
    .d          (ring_core_rst_n),
    .q          (ring_core_rst_n_late)
  );

  // Connect the ring node and the registers
  // Release 1.2 names the two handshake wires as toggles. The bundles are connected directly, and the
  // inputs of the registers left open here are free in every step.
  tde_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .core_rst_n     (core_rst_n_late),
    .scan_en        (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
`ifdef RELEASE_1_2
    .xreq_toggle    (request),
    .xack_toggle    (ack_late),
`else
    .xreq           (request),
    .xack           (ack_late),
`endif
    .xreq_write     (xreq_write),
    .xreq_addr      (xreq_addr),
    .xreq_wdata     (xreq_wdata),
    .xack_rdata     (xack_rdata),
    .xack_refused   (xack_refused)
  );

  tde_registers #(
    .LANES (2)
  ) u_registers (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_rst_n    (ring_core_rst_n_late),
    .scan_en       (1'b0),
`ifdef RELEASE_1_2
    .xreq_toggle   (request_late),
    .xack_toggle   (ack),
`else
    .xreq          (request_late),
    .xack          (ack),
`endif
    .xreq_write    (xreq_write),
    .xreq_addr     (xreq_addr),
    .xreq_wdata    (xreq_wdata),
    .xack_rdata    (xack_rdata),
    .xack_refused  (xack_refused),
    .cat_req       (),
    .cat_we        (),
    .cat_addr      (),
    .cat_wdata     (),
    .cat_rdata     (),
    .marker_take   (),
    .evt_in_pulse  (),
    .kept_pulse    (),
    .sweep_start   (),
    .sweep_done    (),
    .list_valid    (),
    .maxima_kept   (),
    .maxima_over   (),
    .alerts_pulse  (),
    .init_busy     (init_busy),
    .cat_init_busy (cat_init_busy),
    .backend_busy  (),
    .a_xx          (),
    .a_xy          (),
    .a_yx          (),
    .a_yy          (),
    .off_x         (),
    .off_y         (),
    .e_min         (),
    .e_max         (),
    .k2            (),
    .interval      ()
  );

  // Narrow the search to a ring reset after a completed access
  // With RESET_AFTER_COMPLETION the ring reset may fall only while the ring node holds a completed
  // transfer. The failing run of release 1.2 uses this to find the case of a repeated access in about
  // a minute.
`ifdef RESET_AFTER_COMPLETION
  always_comb begin
    if (ring_rst_n && !ring_rst_n_next) begin
      assume (u_ring_node.xfer_done);
    end
  end
`endif

  // Mark the events at each step
  logic ring_request;
  logic ring_completed;
  logic core_performed;

  assign ring_request   = ring_tick && ring_core_rst_n && u_ring_node.decide && u_ring_node.issue;
  assign ring_completed = ring_tick && ring_core_rst_n && u_ring_node.ack_seen && !xack_refused;
  assign core_performed = clk_tick && core_rst_n && u_registers.request_new && !u_registers.init;

  // Follow the ring's last request
  // An access closes the request, so a second access of it fails access_requested as an access that
  // was never requested does.
  logic       request_open = 1'b0;
  logic [1:0] performed_count = 2'd0;

  always_ff @(posedge global_clk) begin
    if (ring_request) begin
      request_open    <= 1'b1;
      performed_count <= 2'd0;
    end else if (core_performed) begin
      request_open    <= 1'b0;
      performed_count <= performed_count == 2'd2 ? 2'd2 : performed_count + 2'd1;
    end
  end

  // Check every access against the requests
  always_comb begin
    if (core_performed) begin
      access_requested: assert (request_open);
    end
    if (ring_completed) begin
      completed_once: assert (performed_count == 2'd1);
    end
  end

`ifdef CHECK_OWN_ACK
  // Tag each request and its acknowledge
  // The tag flips with each request that the ring node issues, the core takes the current one when it
  // performs an access, and the tag travels to the ring node beside the acknowledge, through the same
  // lags and two stages. A transfer must complete on an acknowledge that carries its own tag, which an
  // acknowledge left from the last transfer does not.
  logic request_tag = 1'b0;
  logic performed_tag = 1'b0;
  logic tag_late;
  logic tag_first = 1'b0;
  logic tag_view = 1'b0;

  always_ff @(posedge global_clk) begin
    if (ring_request) begin
      request_tag <= !request_tag;
    end
    if (core_performed) begin
      performed_tag <= request_tag;
    end
    if (ring_tick) begin
      tag_first <= tag_late;
      tag_view  <= tag_first;
    end
  end

`ifdef LATE_FIRST_STAGE
  logic tag_arrived;

  crossing_lag u_tag_path (
    .global_clk (global_clk),
    .tick       (clk_tick),
    .lag        ({1'b0, ack_lag[0]}),
    .d          (performed_tag),
    .q          (tag_arrived)
  );

  crossing_lag u_tag_lag (
    .global_clk (global_clk),
    .tick       (ring_tick),
    .lag        ({1'b0, ack_lag[1]}),
    .d          (tag_arrived),
    .q          (tag_late)
  );
`else
  crossing_lag u_tag_lag (
    .global_clk (global_clk),
    .tick       (ring_lag_tick),
    .lag        (ack_lag),
    .d          (performed_tag),
    .q          (tag_late)
  );
`endif

  always_comb begin
    if (ring_completed) begin
      completed_own: assert (tag_view == request_tag);
    end
  end
`endif

`ifdef CHECK_RESET_TAIL
  // Follow a run under way at the ring reset release
  // A run whose first byte came while the node was held in reset, at edge 2 of the release or before,
  // is lost. Each byte of it that the node takes from edge 3 on must leave ring_out unchanged after
  // exactly 8 ring edges, and neither a request nor an access may come of it. A request raised at an
  // edge that takes a lost byte, or at the edge after it, belongs to that run, since the next run
  // can't reach its fourth byte by then.
  logic            early_run = 1'b1;
  logic            tail_byte;
  logic [8:1]      tail_valid = '0;
  logic [8:1][7:0] tail_data;
  logic            tail_request = 1'b0;

  assign tail_byte = ring_tick && ring_core_rst_n && ring_in_valid && early_run;

  always_ff @(posedge global_clk) begin
    if (ring_tick) begin
      early_run <= ring_in_valid && (!ring_core_rst_n || early_run);
    end
    if (!ring_core_rst_n) begin
      tail_valid <= '0;
    end else if (ring_tick) begin
      tail_valid <= {tail_valid[7:1], tail_byte};
      tail_data  <= {tail_data[7:1], ring_in_data};
    end
    if (ring_request) begin
      tail_request <= tail_byte || tail_valid[1];
    end
  end

  // Check the lost run
  always_comb begin
    if (ring_core_rst_n && tail_valid[8]) begin
      tail_forwarded: assert (ring_out_valid && ring_out_data == tail_data[8]);
    end
    if (ring_core_rst_n && tail_valid[2:1] != 2'b00) begin
      tail_no_request: assert (!request);
    end
    if (core_performed) begin
      tail_no_access: assert (!(request_open && tail_request));
    end
  end
`endif

`ifdef R44_CASE
  // Narrow the search to the case of row R44
  // The ring input carries two packets for this node, both reads: the first cut after its address,
  // the second whole and exactly four idle cycles later. Neither reset falls once both have risen.
  logic       both_up = 1'b0;
  logic [2:0] gap_count = 3'd0;
  logic [1:0] packets_seen = 2'd0;

  always_ff @(posedge global_clk) begin
    if (rst_n && ring_rst_n) begin
      both_up <= 1'b1;
    end
    if (ring_tick && ring_in_valid) begin
      gap_count <= 3'd0;
    end else if (ring_tick && gap_count != 3'd7) begin
      gap_count <= gap_count + 3'd1;
    end
    if (ring_tick && ring_in_valid && run_bytes == 4'd0 && packets_seen != 2'd3) begin
      packets_seen <= packets_seen + 2'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (run_bytes == 4'd0);
    end
    if (both_up) begin
      assume (rst_n_next && ring_rst_n_next);
    end
    if (ring_tick && ring_in_valid && run_bytes == 4'd0) begin
      assume (ring_in_data == 8'h00 && packets_seen < 2'd2);
    end
    if (ring_tick && ring_in_valid && run_bytes == 4'd0 && packets_seen == 2'd1) begin
      assume (gap_count == 3'd4);
    end
    if (ring_tick && !ring_in_valid && run_bytes != 4'd0) begin
      assume (packets_seen == 2'd1 ? run_bytes == 4'd3 : run_bytes == 4'd12);
    end
  end
`endif

`ifdef SERVICE_CHECKS
  // Count the ring edges since the block last left reset or init
  logic       normal;
  logic [5:0] normal_edges = 6'd0;

  assign normal = rst_n && ring_rst_n && core_rst_n && ring_core_rst_n && core_rst_n_late
                  && ring_core_rst_n_late && !init_busy && !cat_init_busy;

  always_ff @(posedge global_clk) begin
    if (!normal) begin
      normal_edges <= 6'd0;
    end else if (ring_tick && normal_edges != 6'd63) begin
      normal_edges <= normal_edges + 6'd1;
    end
  end

  // Check the answer of every whole packet for this node
  // A packet whose header arrived at least 16 ring edges after the block left reset and init reaches
  // its data bytes and its status byte in the node's last stage at least 34 edges after it. A read's
  // data bytes carry the answer only while the node holds the read as done. A packet under way at a
  // ring reset release is lost, and it has left the node long before a packet is judged.
  logic answer_byte;

  assign answer_byte = ring_tick && normal_edges >= 6'd34 && u_ring_node.valid[7] && u_ring_node.out_take
                       && !u_ring_node.keep;

  always_comb begin
`ifdef CHECK_SERVED_STATUS
    if (answer_byte && u_ring_node.out_count == 4'd11) begin
      served_status: assert (u_ring_node.read_ok && !u_ring_node.refused);
    end
`endif
`ifdef CHECK_SERVED_DATA
    if (answer_byte && !u_ring_node.out_write && u_ring_node.out_count >= 4'd3 && u_ring_node.out_count <= 4'd10) begin
      served_data: assert (u_ring_node.read_ok);
    end
`endif
  end

  // Bound the handshake
  // Each request must fall and the acknowledge with it within HANDSHAKE_EDGES ring edges of its rise,
  // and both levels must have been low together before the next request rises.
  logic [4:0] request_edges = 5'd0;
  logic       request_last = 1'b0;
  logic       request_rise;
  logic       settled = 1'b1;

  assign request_rise = request && !request_last;

  always_ff @(posedge global_clk) begin
    request_last <= request;
    if (request_rise) begin
      request_edges <= 5'd0;
      settled       <= 1'b0;
    end else begin
      if (ring_tick && request_edges != 5'd31) begin
        request_edges <= request_edges + 5'd1;
      end
      if (!request && !ack) begin
        settled <= 1'b1;
      end
    end
  end

`ifdef CHECK_HANDSHAKE
  always_comb begin
    if (request_rise && normal_edges >= 6'd24) begin
      settled_before_next: assert (settled);
    end
    if (!request_rise && request_edges == 5'(`HANDSHAKE_EDGES) && normal_edges >= 6'(`HANDSHAKE_EDGES) + 6'd24) begin
      handshake_bounded: assert (settled || (!request && !ack));
    end
  end
`endif
`endif

endmodule
