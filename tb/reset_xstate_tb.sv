// Four-state reset harness

`timescale 1ns / 1ps

module reset_xstate_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real RING_PERIOD = 33.333;
  localparam int RESET_RING_CYCLES = 4;
  localparam int WATCH_CYCLES = 700;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic watching = 1'b0;

  wire evt_ready;
  wire alert_valid;
  wire [63:0] alert_data;
  wire [135:0] mmw_out;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [7:0] scan_out;

  int unknown_evt_ready = 0;
  int unknown_alert_valid = 0;
  int unknown_ring_out_valid = 0;
  int samples = 0;

  pembina_tde dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .evt_valid(1'b0),
    .evt_ready(evt_ready),
    .evt_data(32'h0),
    .evt_mark(1'b0),
    .alert_valid(alert_valid),
    .alert_ready(1'b1),
    .alert_data(alert_data),
    .mmw_in(136'h0),
    .mmw_out(mmw_out),
    .ring_in_valid(1'b0),
    .ring_in_data(8'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PERIOD / 4.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Count unknown control outputs at every falling core clock edge
  always @(negedge clk) begin
    if (watching) begin
      samples++;
      if ($isunknown(evt_ready)) begin
        if (unknown_evt_ready == 0)
          $display("UNKNOWN evt_ready at %0.1f ns", $realtime);
        unknown_evt_ready++;
      end
      if ($isunknown(alert_valid)) begin
        if (unknown_alert_valid == 0)
          $display("UNKNOWN alert_valid at %0.1f ns", $realtime);
        unknown_alert_valid++;
      end
      if ($isunknown(ring_out_valid)) begin
        if (unknown_ring_out_valid == 0)
          $display("UNKNOWN ring_out_valid at %0.1f ns", $realtime);
        unknown_ring_out_valid++;
      end
    end
  end

  // Hold both resets for the minimum length, release them and watch
  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    watching = 1'b1;
    $display("resets held for %0d ring_clk cycles, watching from %0.1f ns", RESET_RING_CYCLES, $realtime);
    #(RING_PERIOD / 3.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("resets released at %0.1f ns", $realtime);
    repeat (WATCH_CYCLES) @(posedge clk);
    $display("evt_ready %b, alert_valid %b, ring_out_valid %b at %0.1f ns", evt_ready, alert_valid, ring_out_valid,
             $realtime);
    $display("RESULT samples %0d", samples);
    $display("RESULT evt_ready %0d", unknown_evt_ready);
    $display("RESULT alert_valid %0d", unknown_alert_valid);
    $display("RESULT ring_out_valid %0d", unknown_ring_out_valid);
    $display("XSTATE DONE");
    $finish;
  end

endmodule
