// Block whose alert_valid register has no reset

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

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      evt_ready <= 1'b0;
    else
      evt_ready <= 1'b1;

  always_ff @(posedge clk)
    if (alert_valid && alert_ready)
      alert_valid <= 1'b0;

  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= ring_in_valid;

  assign alert_data = '0;
  assign mmw_out = mmw_in;
  assign ring_out_data = ring_in_data;
  assign scan_out = '0;

endmodule
