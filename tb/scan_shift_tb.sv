// Scan shift harness

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam int MAX_CYCLES = 65536;

  real period_ns = 40.0;
  real ring_offset_ns = 13.0;
  int cycles = 0;
  string stimulus_file;
  bit loaded = 1'b0;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire evt_ready;
  wire alert_valid;
  wire [63:0] alert_data;
  wire [135:0] mmw_out;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  pembina_tde dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .evt_valid(1'b0),
    .evt_ready(evt_ready),
    .evt_data(32'h0),
    .evt_mark(1'b0),
    .alert_valid(alert_valid),
    .alert_ready(1'b0),
    .alert_data(alert_data),
    .mmw_in(136'h0),
    .mmw_out(mmw_out),
    .ring_in_valid(1'b0),
    .ring_in_data(8'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Read the settings and the stimulus
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_offset_ns=%f", ring_offset_ns));
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "give +cycles=N, from 1 to %0d", MAX_CYCLES);
    if (!$value$plusargs("stimulus=%s", stimulus_file))
      $fatal(1, "give +stimulus=FILE");
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    loaded = 1'b1;
    $display("shifting %0d cycles at %0.1f ns, ring clock %0.1f ns behind", cycles, period_ns, ring_offset_ns);
  end

  // Run both clocks at the shift period
  initial begin
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #(period_ns / 2.0 + ring_offset_ns);
    forever begin
      ring_clk = 1'b1;
      #(period_ns / 2.0);
      ring_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Drive and sample the core chains at the falling edge
  initial begin
    wait (loaded);
    scan_in[CORE_CHAINS-1:0] = stimulus[0][CORE_CHAINS-1:0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      $display("core %0d %02h", cycle, scan_out[CORE_CHAINS-1:0]);
      if (cycle < cycles)
        scan_in[CORE_CHAINS-1:0] = stimulus[cycle][CORE_CHAINS-1:0];
    end
  end

  initial begin
    wait (loaded);
    scan_in[CHAINS-1:CORE_CHAINS] = stimulus[0][CHAINS-1:CORE_CHAINS];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge ring_clk);
      $display("ring %0d %01h", cycle, scan_out[CHAINS-1:CORE_CHAINS]);
      if (cycle < cycles)
        scan_in[CHAINS-1:CORE_CHAINS] = stimulus[cycle][CHAINS-1:CORE_CHAINS];
    end
    @(negedge clk);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
