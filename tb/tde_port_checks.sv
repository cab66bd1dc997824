// Pembina-TDE port protocol checks

`timescale 1ns / 1ps

module tde_port_checks (
  input logic clk,
  input logic ring_clk,
  input logic rst_n,
  input logic ring_rst_n,
  input logic evt_valid,
  input logic evt_ready,
  input logic alert_valid,
  input logic alert_ready,
  input logic [63:0] alert_data,
  input logic [135:0] mmw_in,
  input logic [135:0] mmw_out,
  input logic ring_out_valid,
  input logic [7:0] ring_out_data,
  output int errors
);

  localparam int INIT_CYCLES = 512;
  localparam int ERROR_LIMIT = 20;

  initial errors = 0;

  function void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("%0d port errors, stopping", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Outputs are launched on the rising edge and the bench drives just after it, so the
  // falling edge sees what the next rising edge will sample.

  // Core reset, init and alert handshake
  int since_release = 0;
  bit held = 1'b0;
  logic [63:0] held_data;
  bit core_was_reset = 1'b0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      assert (evt_ready === 1'b0)
      else fail("evt_ready is not 0 while rst_n is asserted");
      assert (alert_valid === 1'b0)
      else fail("alert_valid is not 0 while rst_n is asserted");
      since_release = 0;
      held = 1'b0;
      core_was_reset = 1'b1;
    end else if (core_was_reset) begin
      since_release++;
      if (since_release <= INIT_CYCLES)
        assert (evt_ready === 1'b0)
        else fail($sformatf("evt_ready rose %0d cycles after rst_n release, during the %0d-cycle init",
                            since_release, INIT_CYCLES));
      assert (!$isunknown(evt_ready))
      else fail("evt_ready unknown");
      assert (!$isunknown(alert_valid))
      else fail("alert_valid unknown");
      if (alert_valid === 1'b1)
        assert (!$isunknown(alert_data))
        else fail($sformatf("alert_data %h has unknown bits while alert_valid", alert_data));
      if (held)
        assert (alert_valid === 1'b1 && alert_data === held_data)
        else fail($sformatf("alert changed while it waited for alert_ready: valid %b data %h, held %h",
                            alert_valid, alert_data, held_data));
      held = alert_valid === 1'b1 && alert_ready === 1'b0;
      held_data = alert_data;
    end
  end

  // Ring reset
  bit ring_was_reset = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      assert (ring_out_valid === 1'b0)
      else fail("ring_out_valid is not 0 while ring_rst_n is asserted");
      ring_was_reset = 1'b1;
    end else if (ring_was_reset) begin
      assert (!$isunknown(ring_out_valid))
      else fail("ring_out_valid unknown");
      if (ring_out_valid === 1'b1)
        assert (!$isunknown(ring_out_data))
        else fail($sformatf("ring_out_data %h has unknown bits while ring_out_valid", ring_out_data));
    end
  end

  // Outputs come from flip-flops, so they hold while the bench changes its inputs just after
  // the edge. The bench calls the sample functions after the edge and before it drives, so a
  // change seen by the falling edge is a combinational path from an input (evt_ready from
  // evt_valid, for example).
  logic [201:0] core_early;
  logic core_reset_early;
  logic [8:0] ring_early;
  logic ring_reset_early;

  function void sample_core();
    core_early = {evt_ready, alert_valid, alert_data, mmw_out};
    core_reset_early = rst_n;
  endfunction

  always @(negedge clk) begin
    if (core_was_reset && rst_n === 1'b1 && core_reset_early === 1'b1)
      assert ({evt_ready, alert_valid, alert_data, mmw_out} === core_early)
      else fail($sformatf("a clk output changed within the cycle: evt_ready %b>%b alert_valid %b>%b",
                          core_early[201], evt_ready, core_early[200], alert_valid));
  end

  function void sample_ring();
    ring_early = {ring_out_valid, ring_out_data};
    ring_reset_early = ring_rst_n;
  endfunction

  always @(negedge ring_clk) begin
    if (ring_was_reset && ring_rst_n === 1'b1 && ring_reset_early === 1'b1)
      assert ({ring_out_valid, ring_out_data} === ring_early)
      else fail("a ring_clk output changed within the cycle");
  end

  // Memory write bus, exactly two stages
  logic [135:0] bus_one;
  logic [135:0] bus_two;
  int bus_known = 0;

  always @(negedge clk) begin
    if (bus_known >= 2)
      assert (mmw_out === bus_two)
      else fail($sformatf("mmw_out %h, expected %h from two cycles before", mmw_out, bus_two));
    bus_two = bus_one;
    bus_one = mmw_in;
    if (!$isunknown(mmw_in))
      bus_known++;
    else
      bus_known = 0;
  end

endmodule
