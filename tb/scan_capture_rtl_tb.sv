// Scan capture reference on the RTL

`timescale 1ns / 1ps

module scan_capture_rtl_tb;

  localparam int INPUT_BITS = 180;
  localparam int MAX_TARGETS = 16384;
  localparam int TARGET_BITS = 1024;
  localparam int MAX_CAPTURES = 16;

  int captures = 0;
  string load_file;
  string input_file;
  string schedule_file;
  string output_name;
  int out;

  // One line a target of the register list, in its order
  logic [TARGET_BITS-1:0] load [MAX_TARGETS];
  logic [INPUT_BITS-1:0] inputs [1];

  // Each capture: [0] clk edge, [1] ring_clk edge, [2] rst_n pulse, [3] ring_rst_n pulse
  logic [3:0] schedule [MAX_CAPTURES];

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [INPUT_BITS-1:0] functional = '0;

  wire evt_ready;
  wire alert_valid;
  wire [63:0] alert_data;
  wire [135:0] mmw_out;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [7:0] scan_out;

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
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Register list of the design, written by the check
  `include "scan_capture_registers.svh"

  initial begin
    // Turn off the design's assertions, since they state functional invariants that a random
    // load breaks.
    $assertoff(0, dut);
    if (!$value$plusargs("out=%s", output_name))
      $fatal(1, "give +out=FILE");
    out = $fopen(output_name, "w");
    if (out == 0)
      $fatal(1, "cannot write %s", output_name);

    // Report the shape of every target and stop
    if ($test$plusargs("probe")) begin
      probe_registers();
      $fdisplay(out, "done");
      $fclose(out);
      $finish;
    end

    if (TARGET_COUNT > MAX_TARGETS)
      $fatal(1, "%0d targets, at most %0d", TARGET_COUNT, MAX_TARGETS);
    if (!$value$plusargs("load=%s", load_file) || !$value$plusargs("inputs=%s", input_file)
        || !$value$plusargs("schedule=%s", schedule_file))
      $fatal(1, "give +load=FILE, +inputs=FILE and +schedule=FILE");
    if (!$value$plusargs("captures=%d", captures) || captures < 1 || captures > MAX_CAPTURES)
      $fatal(1, "give +captures=N, from 1 to %0d", MAX_CAPTURES);
    $readmemh(load_file, load, 0, TARGET_COUNT - 1);
    $readmemh(input_file, inputs, 0, 0);
    $readmemh(schedule_file, schedule, 0, captures - 1);
    functional = inputs[0];
    $display("running %0d captures on %0d targets", captures, TARGET_COUNT);

    // Load, pulse one clock and read back, every capture from the same state
    // Each register is deposited by a procedural assignment with both clocks low, 10 ns before the
    // time of the last shift edge on the tester. A force does not reach a register that is also an
    // output port in Verilator, and a deposit holds until the next edge as a released force does.
    for (int capture = 0; capture < captures; capture++) begin
      scan_en = 1'b1;
      #10;
      deposit_registers();
      #5;
      $fdisplay(out, "load %0d", capture);
      dump_registers();
      #7;
      scan_en = 1'b0;
      #1;
      if (schedule[capture][2])
        rst_n = 1'b0;
      if (schedule[capture][3])
        ring_rst_n = 1'b0;
      #3;
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      #32;
      $fdisplay(out, "gates %0d", capture);
      dump_gates();
      #2;
      clk = schedule[capture][0];
      ring_clk = schedule[capture][1];
      #2;
      scan_en = 1'b1;
      #18;
      clk = 1'b0;
      ring_clk = 1'b0;
      #10;
      $fdisplay(out, "capture %0d", capture);
      dump_registers();
      #10;
    end
    $fdisplay(out, "done");
    $fclose(out);
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
