// Configuration and status registers

module tde_registers #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic        xreq_toggle,
  input  logic        xreq_write,
  input  logic [15:0] xreq_addr,
  input  logic [63:0] xreq_wdata,
  output logic        xack_toggle,
  output logic [63:0] xack_rdata,
  output logic        xack_refused,

  output logic        cat_req,
  output logic        cat_we,
  output logic [7:0]  cat_addr,
  output logic [63:0] cat_wdata,
  input  logic [63:0] cat_rdata,

  input  logic        marker_take,
  input  logic        evt_in_pulse,
  input  logic        kept_pulse,
  input  logic        sweep_start,
  input  logic        sweep_done,
  input  logic        list_valid,
  input  logic [7:0]  maxima_kept,
  input  logic [15:0] maxima_over,
  input  logic        alerts_pulse,
  input  logic        init_busy,
  input  logic        cat_init_busy,
  input  logic        backend_busy,

  output logic [15:0] a_xx,
  output logic [15:0] a_xy,
  output logic [15:0] a_yx,
  output logic [15:0] a_yy,
  output logic [23:0] off_x,
  output logic [23:0] off_y,
  output logic [9:0]  e_min,
  output logic [9:0]  e_max,
  output logic [15:0] k2,
  output logic [9:0]  interval
);

  localparam logic [63:0] BLOCK_ID  = 64'h0000_0000_5444_4531;
  localparam logic [15:0] A_RESET   = 16'h0800;
  localparam logic [9:0]  E_MAX_TOP = 10'h3FF;
  localparam logic [15:0] K2_RESET  = 16'h1900;

  // synchronize ring reset and request
  // The ring reset takes two stages and the request three, so the core is
  // blocked no later than it can see a request cleared by that reset.
  logic ring_up;
  logic request_stage2;
  logic request_sync;

  tde_sync u_ring_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_up)
  );

  tde_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xreq_toggle),
    .q     (request_stage2)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_sync <= 1'b0;
    end else begin
      request_sync <= request_stage2;
    end
  end

  // accept a request
  logic request_new;
  logic init;
  logic catalog_access;
  logic shadow_access;
  logic commit_access;

  logic access_busy;
  logic register_answer;
  logic catalog_step;
  logic catalog_answer;
  logic refused_next;
  logic [7:0] shadow_write;

  assign init           = init_busy || cat_init_busy;
  assign request_new    = ring_up && !access_busy && (request_sync != xack_toggle);
  assign catalog_access = xreq_addr[15:8] == 8'h01;
  assign shadow_access  = xreq_addr[15:3] == 13'h0002;
  assign commit_access  = xreq_addr == 16'h0001;

  // The catalog port is driven from the held request in the acceptance
  // cycle, so a catalog read is answered three cycles after the synchronized
  // request.
  assign cat_req   = request_new && catalog_access && !init;
  assign cat_we    = xreq_write;
  assign cat_addr  = xreq_addr[7:0];
  assign cat_wdata = xreq_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy     <= 1'b0;
      register_answer <= 1'b0;
      catalog_step    <= 1'b0;
      catalog_answer  <= 1'b0;
      refused_next    <= 1'b0;
      shadow_write    <= 8'd0;
    end else begin
      register_answer <= request_new && !(catalog_access && !init);
      catalog_step    <= cat_req;
      catalog_answer  <= catalog_step;
      if (request_new) begin
        access_busy  <= 1'b1;
        refused_next <= init;
      end else if (register_answer || catalog_answer) begin
        access_busy <= 1'b0;
      end
      for (int i = 0; i < 8; i++) begin
        shadow_write[i] <= request_new && !init && xreq_write && shadow_access && xreq_addr[2:0] == 3'(i);
      end
    end
  end

  // toggle the acknowledge
  // It is held at 0 while the ring is in reset, to match the cleared request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xack_toggle <= 1'b0;
    end else if (!ring_up) begin
      xack_toggle <= 1'b0;
    end else if (register_answer || catalog_answer) begin
      xack_toggle <= !xack_toggle;
    end
  end

  // load the shadow set
  logic [15:0] shadow_a_xx;
  logic [15:0] shadow_a_xy;
  logic [15:0] shadow_a_yx;
  logic [15:0] shadow_a_yy;
  logic [23:0] shadow_off_x;
  logic [23:0] shadow_off_y;
  logic [9:0]  shadow_e_min;
  logic [9:0]  shadow_e_max;
  logic [15:0] shadow_k2;
  logic [7:0]  shadow_clk;

  // Every gate over flops with a reset is open while the reset is asserted.
  // A simulator that starts with the reset low sees no falling edge, and the
  // flops then reset only on a clock edge.
  for (genvar i = 0; i < 8; i++) begin : g_shadow_gate
    tde_clock_gate u_gate (
      .clk       (clk),
      .enable    (shadow_write[i] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk[i])
    );
  end

  always_ff @(posedge shadow_clk[0] or negedge rst_n) begin
    if (!rst_n)
      shadow_a_xx <= A_RESET;
    else
      shadow_a_xx <= xreq_wdata[15:0];
  end

  always_ff @(posedge shadow_clk[1] or negedge rst_n) begin
    if (!rst_n)
      shadow_a_xy <= 16'd0;
    else
      shadow_a_xy <= xreq_wdata[15:0];
  end

  always_ff @(posedge shadow_clk[2] or negedge rst_n) begin
    if (!rst_n)
      shadow_a_yx <= 16'd0;
    else
      shadow_a_yx <= xreq_wdata[15:0];
  end

  always_ff @(posedge shadow_clk[3] or negedge rst_n) begin
    if (!rst_n)
      shadow_a_yy <= A_RESET;
    else
      shadow_a_yy <= xreq_wdata[15:0];
  end

  always_ff @(posedge shadow_clk[4] or negedge rst_n) begin
    if (!rst_n)
      shadow_off_x <= 24'd0;
    else
      shadow_off_x <= xreq_wdata[23:0];
  end

  always_ff @(posedge shadow_clk[5] or negedge rst_n) begin
    if (!rst_n)
      shadow_off_y <= 24'd0;
    else
      shadow_off_y <= xreq_wdata[23:0];
  end

  always_ff @(posedge shadow_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_e_min <= 10'd0;
      shadow_e_max <= E_MAX_TOP;
    end else begin
      shadow_e_min <= xreq_wdata[9:0];
      shadow_e_max <= xreq_wdata[25:16];
    end
  end

  always_ff @(posedge shadow_clk[7] or negedge rst_n) begin
    if (!rst_n)
      shadow_k2 <= K2_RESET;
    else
      shadow_k2 <= xreq_wdata[15:0];
  end

  // track the commit
  // A write in the same cycle as a marker counts as the later of the two.
  logic commit_pending;
  logic copy;
  logic active_clk;
  logic [7:0] terms_applied;

  assign copy = marker_take && commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (request_new && !init && xreq_write && commit_access) begin
      commit_pending <= 1'b1;
    end else if (copy || (request_new && !init && xreq_write && shadow_access)) begin
      commit_pending <= 1'b0;
    end
  end

  // copy shadow to active at a marker
  // The active set is clocked only while a commit waits for its marker.
  tde_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (commit_pending || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_xx          <= A_RESET;
      a_xy          <= 16'd0;
      a_yx          <= 16'd0;
      a_yy          <= A_RESET;
      off_x         <= 24'd0;
      off_y         <= 24'd0;
      e_min         <= 10'd0;
      e_max         <= E_MAX_TOP;
      k2            <= K2_RESET;
      terms_applied <= 8'd0;
    end else if (marker_take) begin
      a_xx          <= shadow_a_xx;
      a_xy          <= shadow_a_xy;
      a_yx          <= shadow_a_yx;
      a_yy          <= shadow_a_yy;
      off_x         <= shadow_off_x;
      off_y         <= shadow_off_y;
      e_min         <= shadow_e_min;
      e_max         <= shadow_e_max;
      k2            <= shadow_k2;
      terms_applied <= terms_applied + 8'd1;
    end
  end

  // register the unit pulses
  logic marker_seen;
  logic event_seen;
  logic kept_seen;
  logic alert_seen;
  logic list_seen;
  logic sweep_first;
  logic sweep_running;
  logic sweep_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_seen   <= 1'b0;
      event_seen    <= 1'b0;
      kept_seen     <= 1'b0;
      alert_seen    <= 1'b0;
      list_seen     <= 1'b0;
      sweep_first   <= 1'b0;
      sweep_end     <= 1'b0;
      sweep_running <= 1'b0;
    end else begin
      marker_seen <= marker_take;
      event_seen  <= evt_in_pulse;
      kept_seen   <= kept_pulse;
      alert_seen  <= alerts_pulse;
      list_seen   <= list_valid;
      sweep_first <= sweep_start;
      sweep_end   <= sweep_done;
      if (sweep_start) begin
        sweep_running <= 1'b1;
      end else if (sweep_done) begin
        sweep_running <= 1'b0;
      end
    end
  end

  // count events and markers
  logic        intervals_clk;
  logic        events_in_clk;
  logic        events_kept_clk;
  logic        alerts_clk;
  logic        maxima_clk;
  logic        sweep_count_clk;
  logic        sweep_cycles_clk;
  logic [15:0] intervals;
  logic [31:0] events_in;
  logic [31:0] events_kept;
  logic [15:0] alerts;
  logic [23:0] maxima;
  logic [15:0] sweep_count;
  logic [15:0] sweep_cycles;

  tde_clock_gate u_intervals_gate (
    .clk       (clk),
    .enable    (marker_seen || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (intervals_clk)
  );

  tde_clock_gate u_events_in_gate (
    .clk       (clk),
    .enable    (event_seen || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (events_in_clk)
  );

  tde_clock_gate u_events_kept_gate (
    .clk       (clk),
    .enable    (kept_seen || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (events_kept_clk)
  );

  tde_clock_gate u_alerts_gate (
    .clk       (clk),
    .enable    (alert_seen || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (alerts_clk)
  );

  tde_clock_gate u_maxima_gate (
    .clk       (clk),
    .enable    (list_seen || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (maxima_clk)
  );

  tde_clock_gate u_sweep_count_gate (
    .clk       (clk),
    .enable    (sweep_running || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sweep_count_clk)
  );

  tde_clock_gate u_sweep_cycles_gate (
    .clk       (clk),
    .enable    (sweep_end || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sweep_cycles_clk)
  );

  always_ff @(posedge intervals_clk or negedge rst_n) begin
    if (!rst_n)
      intervals <= 16'd0;
    else
      intervals <= intervals + 16'd1;
  end

  always_ff @(posedge events_in_clk or negedge rst_n) begin
    if (!rst_n)
      events_in <= 32'd0;
    else
      events_in <= events_in + 32'd1;
  end

  always_ff @(posedge events_kept_clk or negedge rst_n) begin
    if (!rst_n)
      events_kept <= 32'd0;
    else
      events_kept <= events_kept + 32'd1;
  end

  always_ff @(posedge alerts_clk or negedge rst_n) begin
    if (!rst_n)
      alerts <= 16'd0;
    else
      alerts <= alerts + 16'd1;
  end

  always_ff @(posedge maxima_clk or negedge rst_n) begin
    if (!rst_n)
      maxima <= 24'd0;
    else
      maxima <= {maxima_over, maxima_kept};
  end

  // time the sweep
  // The count covers the cycle after sweep_start up to the cycle before
  // sweep_done, which is the cycle of the last cell.
  always_ff @(posedge sweep_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= 16'd0;
    end else if (sweep_first) begin
      sweep_count <= {15'd0, !sweep_done};
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 16'd1;
    end
  end

  always_ff @(posedge sweep_cycles_clk or negedge rst_n) begin
    if (!rst_n)
      sweep_cycles <= 16'd0;
    else
      sweep_cycles <= sweep_count;
  end

  assign interval = intervals[9:0];

  // select read data
  logic [63:0] read_value;

  always_comb begin
    read_value = 64'd0;
    case (xreq_addr)
      16'h0000: read_value = BLOCK_ID;
      16'h0002: read_value = {48'd0, terms_applied, 5'd0, backend_busy, init, commit_pending};
      16'h0003: read_value = {48'd0, intervals};
      16'h0004: read_value = {32'd0, events_in};
      16'h0005: read_value = {32'd0, events_kept};
      16'h0006: read_value = {40'd0, maxima};
      16'h0007: read_value = {48'd0, alerts};
      16'h0008: read_value = {48'd0, sweep_cycles};
      16'h0009: read_value = {60'd0, 4'(LANES)};
      16'h0010: read_value = {48'd0, shadow_a_xx};
      16'h0011: read_value = {48'd0, shadow_a_xy};
      16'h0012: read_value = {48'd0, shadow_a_yx};
      16'h0013: read_value = {48'd0, shadow_a_yy};
      16'h0014: read_value = {40'd0, shadow_off_x};
      16'h0015: read_value = {40'd0, shadow_off_y};
      16'h0016: read_value = {38'd0, shadow_e_max, 6'd0, shadow_e_min};
      16'h0017: read_value = {48'd0, shadow_k2};
      16'h0018: read_value = {48'd0, a_xx};
      16'h0019: read_value = {48'd0, a_xy};
      16'h001A: read_value = {48'd0, a_yx};
      16'h001B: read_value = {48'd0, a_yy};
      16'h001C: read_value = {40'd0, off_x};
      16'h001D: read_value = {40'd0, off_y};
      16'h001E: read_value = {38'd0, e_max, 6'd0, e_min};
      16'h001F: read_value = {48'd0, k2};
      default:  read_value = 64'd0;
    endcase
  end

  // answer the request
  // Register accesses answer two cycles after acceptance and catalog
  // accesses three, after the catalog data returns.
  logic answer_clk;

  tde_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (register_answer || catalog_answer),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (catalog_answer) begin
      xack_rdata   <= cat_rdata;
      xack_refused <= 1'b0;
    end else begin
      xack_rdata   <= read_value;
      xack_refused <= refused_next;
    end
  end

endmodule
