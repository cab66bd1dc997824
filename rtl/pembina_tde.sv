// Pembina transient detection engine

module pembina_tde #(
  // One lane brings the first synthesis nearest the planned size (36,604 cells against 42,290 at two)
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [31:0]  evt_data,
  input  logic         evt_mark,
  output logic         alert_valid,
  input  logic         alert_ready,
  output logic [63:0]  alert_data,
  input  logic [135:0] mmw_in,
  output logic [135:0] mmw_out,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Resets, each also sampled as data by the other domain's synchronizer
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic ring_core_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  // Clock control
  logic aspect_enable;
  logic accumulator_enable;
  logic sweep_enable;
  logic candidates_enable;
  logic matcher_enable;
  logic boundary_allowed;
  logic backend_busy;
  logic status_busy;

  // Active configuration
  logic [15:0] a_xx;
  logic [15:0] a_xy;
  logic [15:0] a_yx;
  logic [15:0] a_yy;
  logic [23:0] off_x;
  logic [23:0] off_y;
  logic [9:0]  e_min;
  logic [9:0]  e_max;
  logic [15:0] k2;
  logic [9:0]  interval;

  // Event path
  logic        marker_take;
  logic        evt_in_pulse;
  logic        aspect_active;
  logic        pix_valid;
  logic        pix_ready;
  logic        pix_mark;
  logic [11:0] pix_addr;
  logic        kept_pulse;
  logic        marker_busy;
  logic        sweep_start;
  logic        clear_start;
  logic        clear_busy;
  logic        init_busy;
  logic        accumulator_active;

  // Window read port
  logic        win_rd_en;
  logic [8:0]  win_rd_addr;
  logic [63:0] win_rd_data;
  logic        sweep_rd_en;
  logic [8:0]  sweep_rd_addr;
  logic        cand_rd_en;
  logic [8:0]  cand_rd_addr;

  // Cell stream
  logic                cell_valid;
  logic [5:0]          cell_row;
  logic [5:0]          cell_col;
  logic [LANES*8-1:0]  cell_w;
  logic [LANES*13-1:0] cell_s;
  logic [LANES-1:0]    cell_flag;
  logic [LANES*20-1:0] cell_flux;
  logic                sweep_done;
  logic                sweep_busy;
  logic                sweep_active;

  // Candidate list
  logic        cand_busy;
  logic        list_valid;
  logic [5:0]  list_count;
  logic [4:0]  list_rd_index;
  logic [9:0]  list_cx;
  logic [9:0]  list_cy;
  logic [19:0] list_flux;
  logic [7:0]  maxima_kept;
  logic [15:0] maxima_over;

  // Matcher and catalog
  logic        match_busy;
  logic        match_active;
  logic        alerts_pulse;
  logic        cat_req;
  logic        cat_we;
  logic [7:0]  cat_addr;
  logic [63:0] cat_wdata;
  logic [63:0] cat_rdata;
  logic        cat_init_busy;

  // Ring crossing
  logic        xreq_toggle;
  logic        xreq_write;
  logic [15:0] xreq_addr;
  logic [63:0] xreq_wdata;
  logic        xack_toggle;
  logic [63:0] xack_rdata;
  logic        xack_refused;

  // Memory write bus
  logic [135:0] mmw_stage;

  // Synchronize the resets
  tde_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  tde_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // Register the unit enables
  tde_clock_control u_clock_control (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .event_accept       (evt_valid & evt_ready),
    .aspect_active      (aspect_active),
    .accumulator_active (accumulator_active),
    .marker_busy        (marker_busy),
    .sweep_busy         (sweep_busy),
    .sweep_active       (sweep_active),
    .cand_busy          (cand_busy),
    .match_busy         (match_busy),
    .match_active       (match_active),
    .aspect_enable      (aspect_enable),
    .accumulator_enable (accumulator_enable),
    .sweep_enable       (sweep_enable),
    .candidates_enable  (candidates_enable),
    .matcher_enable     (matcher_enable)
  );

  // Hold markers until the previous interval has left the back end
  assign backend_busy = sweep_busy | cand_busy | match_busy;
  assign boundary_allowed = ~(backend_busy | clear_busy | init_busy | marker_busy);

  // Report busy while a marker would wait
  assign status_busy = backend_busy | clear_busy | marker_busy;

  // Event path
  tde_aspect u_aspect (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .unit_enable      (aspect_enable),
    .evt_valid        (evt_valid),
    .evt_ready        (evt_ready),
    .evt_data         (evt_data),
    .evt_mark         (evt_mark),
    .a_xx             (a_xx),
    .a_xy             (a_xy),
    .a_yx             (a_yx),
    .a_yy             (a_yy),
    .off_x            (off_x),
    .off_y            (off_y),
    .e_min            (e_min),
    .e_max            (e_max),
    .boundary_allowed (boundary_allowed),
    .init_busy        (init_busy),
    .marker_take      (marker_take),
    .evt_in_pulse     (evt_in_pulse),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_mark         (pix_mark),
    .pix_addr         (pix_addr),
    .active           (aspect_active)
  );

  tde_accumulator u_accumulator (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .unit_enable (accumulator_enable),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_mark    (pix_mark),
    .pix_addr    (pix_addr),
    .kept_pulse  (kept_pulse),
    .marker_busy (marker_busy),
    .sweep_start (sweep_start),
    .win_rd_en   (win_rd_en),
    .win_rd_addr (win_rd_addr),
    .win_rd_data (win_rd_data),
    .clear_start (clear_start),
    .clear_busy  (clear_busy),
    .init_busy   (init_busy),
    .active      (accumulator_active)
  );

  // Share the window port, the sweep and the candidate pass never overlap
  assign win_rd_en = sweep_rd_en | cand_rd_en;
  assign win_rd_addr = ({9{sweep_rd_en}} & sweep_rd_addr) | ({9{cand_rd_en}} & cand_rd_addr);

  // Back end
  tde_sweep #(
    .LANES (LANES)
  ) u_sweep (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .unit_enable   (sweep_enable),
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

  tde_candidates #(
    .LANES (LANES)
  ) u_candidates (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .unit_enable   (candidates_enable),
    .cell_valid    (cell_valid),
    .cell_row      (cell_row),
    .cell_col      (cell_col),
    .cell_w        (cell_w),
    .cell_s        (cell_s),
    .cell_flag     (cell_flag),
    .cell_flux     (cell_flux),
    .sweep_done    (sweep_done),
    .cand_rd_en    (cand_rd_en),
    .cand_rd_addr  (cand_rd_addr),
    .win_rd_data   (win_rd_data),
    .clear_start   (clear_start),
    .cand_busy     (cand_busy),
    .list_valid    (list_valid),
    .list_count    (list_count),
    .list_rd_index (list_rd_index),
    .list_cx       (list_cx),
    .list_cy       (list_cy),
    .list_flux     (list_flux),
    .maxima_kept   (maxima_kept),
    .maxima_over   (maxima_over)
  );

  tde_matcher u_matcher (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .unit_enable   (matcher_enable),
    .match_active  (match_active),
    .list_valid    (list_valid),
    .list_count    (list_count),
    .list_rd_index (list_rd_index),
    .list_cx       (list_cx),
    .list_cy       (list_cy),
    .list_flux     (list_flux),
    .interval      (interval),
    .alert_valid   (alert_valid),
    .alert_ready   (alert_ready),
    .alert_data    (alert_data),
    .cat_req       (cat_req),
    .cat_we        (cat_we),
    .cat_addr      (cat_addr),
    .cat_wdata     (cat_wdata),
    .cat_rdata     (cat_rdata),
    .cat_init_busy (cat_init_busy),
    .match_busy    (match_busy),
    .alerts_pulse  (alerts_pulse)
  );

  // Register ring
  tde_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .xreq_toggle    (xreq_toggle),
    .xreq_write     (xreq_write),
    .xreq_addr      (xreq_addr),
    .xreq_wdata     (xreq_wdata),
    .xack_toggle    (xack_toggle),
    .xack_rdata     (xack_rdata),
    .xack_refused   (xack_refused)
  );

  tde_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_rst_n    (ring_core_rst_n),
    .scan_en       (scan_en),
    .xreq_toggle   (xreq_toggle),
    .xreq_write    (xreq_write),
    .xreq_addr     (xreq_addr),
    .xreq_wdata    (xreq_wdata),
    .xack_toggle   (xack_toggle),
    .xack_rdata    (xack_rdata),
    .xack_refused  (xack_refused),
    .cat_req       (cat_req),
    .cat_we        (cat_we),
    .cat_addr      (cat_addr),
    .cat_wdata     (cat_wdata),
    .cat_rdata     (cat_rdata),
    .marker_take   (marker_take),
    .evt_in_pulse  (evt_in_pulse),
    .kept_pulse    (kept_pulse),
    .sweep_start   (sweep_start),
    .sweep_done    (sweep_done),
    .list_valid    (list_valid),
    .maxima_kept   (maxima_kept),
    .maxima_over   (maxima_over),
    .alerts_pulse  (alerts_pulse),
    .init_busy     (init_busy),
    .cat_init_busy (cat_init_busy),
    .backend_busy  (status_busy),
    .a_xx          (a_xx),
    .a_xy          (a_xy),
    .a_yx          (a_yx),
    .a_yy          (a_yy),
    .off_x         (off_x),
    .off_y         (off_y),
    .e_min         (e_min),
    .e_max         (e_max),
    .k2            (k2),
    .interval      (interval)
  );

  // Pass the memory write bus through two stages
  tde_bus_stage u_bus_west (
    .clk     (clk),
    .scan_en (scan_en),
    .d       (mmw_in),
    .q       (mmw_stage)
  );

  tde_bus_stage u_bus_east (
    .clk     (clk),
    .scan_en (scan_en),
    .d       (mmw_stage),
    .q       (mmw_out)
  );

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
