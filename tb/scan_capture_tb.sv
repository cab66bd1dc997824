// Scan capture harness

`timescale 1ns / 1ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam int INPUT_BITS = 180;
  localparam int MAX_LINES = 65536;

  int lines = 0;
  string vector_file;
  string input_file;

  // Each line is one tester cycle: scan_in[7:0] before its edge, the clocks that rise at its start
  // ([8] clk, [9] ring_clk), scan_en after its edge ([10]) and the resets pulsed after its edge
  // ([11] rst_n, [12] ring_rst_n).
  logic [15:0] vectors [MAX_LINES];
  logic [INPUT_BITS-1:0] inputs [1];

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [INPUT_BITS-1:0] functional = '0;
  wire [CHAINS-1:0] scan_out;

  wire evt_ready;
  wire alert_valid;
  wire [63:0] alert_data;
  wire [135:0] mmw_out;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  pembina_tde dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .evt_valid(functional[0]),
    .evt_ready(evt_ready),
    .evt_data(functional[32:1]),
    .evt_mark(functional[33]),
    .alert_valid(alert_valid),
    .alert_ready(functional[34]),
    .alert_data(alert_data),
    .mmw_in(functional[170:35]),
    .mmw_out(mmw_out),
    .ring_in_valid(functional[171]),
    .ring_in_data(functional[179:172]),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Read the vectors and the functional inputs
  initial begin
    if (!$value$plusargs("lines=%d", lines) || lines < 1 || lines > MAX_LINES)
      $fatal(1, "give +lines=N, from 1 to %0d", MAX_LINES);
    if (!$value$plusargs("vectors=%s", vector_file))
      $fatal(1, "give +vectors=FILE");
    if (!$value$plusargs("inputs=%s", input_file))
      $fatal(1, "give +inputs=FILE");
    $readmemh(vector_file, vectors, 0, lines - 1);
    $readmemh(input_file, inputs, 0, 0);
    functional = inputs[0];
    $display("running %0d tester cycles of 40 ns", lines);
  end

  // Apply one line every 40 ns with the tester's timing at the pins
  // Inputs switch 5 ns after the edge, a reset pulse is low from 5 to 8 ns, and the chains are strobed
  // at 35 ns.
  initial begin
    #10;
    scan_in = vectors[0][7:0];
    #30;
    for (int line = 0; line < lines; line++) begin
      clk = vectors[line][8];
      ring_clk = vectors[line][9];
      #5;
      scan_en = vectors[line][10];
      if (line + 1 < lines)
        scan_in = vectors[line + 1][7:0];
      if (vectors[line][11])
        rst_n = 1'b0;
      if (vectors[line][12])
        ring_rst_n = 1'b0;
      #3;
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      #12;
      clk = 1'b0;
      ring_clk = 1'b0;
      #15;
      $display("out %0d %02h", line, scan_out);
      #5;
    end
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
