// Candidate unit against release 1.0

module candidates_miter (
  input logic        formal_clk,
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

  // Toggle the core clock at every step of the solver. The proof script moves this one register onto the
  // solver's step, so formal_clk itself is never used.
  logic clk = 1'b0;

  always_ff @(posedge formal_clk) begin
    clk <= !clk;
  end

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

  // Compare every output at every step
  always_comb begin
    assert (current == previous);
  end

endmodule
