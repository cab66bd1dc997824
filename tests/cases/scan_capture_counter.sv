// Counter block for the scan capture self-test

module pembina_tde (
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
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic core_rst_n;
  logic ring_core_rst_n;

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

  // Count events behind a gate
  logic       count_clk;
  logic [1:0] count;

  tde_clock_gate u_gate (
    .clk       (clk),
    .enable    (evt_valid),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'd1;
    end
  end

  // Hold two bus bits
  logic [1:0] held;

  always_ff @(posedge clk) begin
    held <= mmw_in[1:0] ^ count;
  end

  // View the ring reset
  logic ring_up;

  tde_sync u_ring_up_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ring_core_rst_n),
    .q     (ring_up)
  );

  // Fold the ring input
  logic [1:0] ring_byte;

  always_ff @(posedge ring_clk or negedge ring_core_rst_n) begin
    if (!ring_core_rst_n) begin
      ring_byte <= 2'd0;
    end else begin
      ring_byte <= ring_in_data[1:0] ^ ring_byte;
    end
  end

  assign evt_ready = ring_up;
  assign alert_valid = held[0];
  assign alert_data = {62'd0, count};
  assign mmw_out = {134'd0, held};
  assign ring_out_valid = ring_byte[0];
  assign ring_out_data = {6'd0, ring_byte};
  assign scan_out = 8'd0;

endmodule
