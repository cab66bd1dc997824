// Pembina-TDE port protocol checks

`timescale 1ns / 1ps

module tde_port_checks (
  input logic clk,
  input logic ring_clk,
  input logic rst_n,
  input logic ring_rst_n,
  input logic evt_valid,
  input logic evt_ready,
  input logic evt_mark,
  input logic alert_valid,
  input logic alert_ready,
  input logic [63:0] alert_data,
  input logic [135:0] mmw_in,
  input logic [135:0] mmw_out,
  input logic ring_out_valid,
  input logic [7:0] ring_out_data,
  output int errors
);

  // evt_ready first rises at this rising edge of clk that samples rst_n high, after the init clear
  localparam int INIT_EDGES = 515;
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

  // Core reset and alert handshake
  bit held = 1'b0;
  logic [63:0] held_data;
  bit core_was_reset = 1'b0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      assert (evt_ready === 1'b0)
      else fail("evt_ready is not 0 while rst_n is asserted");
      assert (alert_valid === 1'b0)
      else fail("alert_valid is not 0 while rst_n is asserted");
      held = 1'b0;
      core_was_reset = 1'b1;
    end else if (core_was_reset) begin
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

  // Event input path
  // Each possible state of the path is one bit of path_states, indexed by the value of
  // evt_ready that it gives, the contents of the input register, the correction stage and the
  // accumulator input, and whether the accumulator offers its slot.
  localparam int EMPTY = 0;
  localparam int EVENT = 1;
  localparam int MARKER = 2;
  localparam int PATH_STATES = 108;

  bit [PATH_STATES-1:0] path_states;
  bit path_known = 1'b0;
  int path_cycle = 0;

  function automatic int path_index(input bit ready, input int held, input int correcting,
                                    input int waiting, input bit slot);
    return (((int'(ready) * 3 + held) * 3 + correcting) * 3 + waiting) * 2 + int'(slot);
  endfunction

  function automatic string place_text(input int item);
    return item == EMPTY ? "-" : (item == EVENT ? "E" : "M");
  endfunction

  function automatic string path_text(input bit [PATH_STATES-1:0] states);
    string text;
    text = "";
    for (int index = 0; index < PATH_STATES; index++)
      if (states[index])
        text = {text, $sformatf(" %s%s%s/%0d", place_text((index / 18) % 3), place_text((index / 6) % 3),
                                place_text((index / 2) % 3), index % 2)};
    return text;
  endfunction

  // Step every possible state over one edge, given the transfer at that edge
  function automatic bit [PATH_STATES-1:0] path_step(input bit [PATH_STATES-1:0] states,
                                                    input bit transfer, input bit mark);
    bit [PATH_STATES-1:0] next_states;
    next_states = '0;
    for (int index = 0; index < PATH_STATES; index++) begin
      int held;
      int correcting;
      int waiting;
      bit slot;
      bit waiting_free;
      bit correcting_free;
      bit correcting_moves;
      bit marker_ahead;
      bit can_move;
      bit waiting_busy;
      if (!states[index])
        continue;
      held = (index / 18) % 3;
      correcting = (index / 6) % 3;
      waiting = (index / 2) % 3;
      slot = index % 2 == 1;
      waiting_free = waiting == EMPTY || slot;
      correcting_free = correcting == EMPTY || waiting_free;
      correcting_moves = correcting != EMPTY && waiting_free;
      marker_ahead = correcting == MARKER || waiting == MARKER;
      can_move = held != EMPTY && correcting_free && !(held == MARKER && marker_ahead);
      waiting_busy = correcting_moves || (waiting != EMPTY && !slot);

      // A marker may wait for the back end, an event moves whenever it can
      for (int moves = 0; moves < 2; moves++) begin
        int next_held;
        int next_correcting;
        bit next_ready;
        if (moves == 1 && !can_move)
          continue;
        if (moves == 0 && can_move && held == EVENT)
          continue;
        next_held = transfer ? (mark ? MARKER : EVENT) : (moves == 1 ? EMPTY : held);
        next_correcting = correcting_free ? (moves == 1 ? held : EMPTY) : correcting;
        next_ready = next_held == EMPTY || (next_held == EVENT && (next_correcting == EMPTY || !waiting_busy));

        // An event may be dropped by the correction, and the slot phase is free while the path is empty
        for (int kept = 0; kept < 2; kept++) begin
          int next_waiting;
          if (kept == 0 && !(waiting_free && correcting == EVENT))
            continue;
          next_waiting = waiting_free ? (kept == 0 ? EMPTY : correcting) : waiting;
          if (held == EMPTY && correcting == EMPTY && waiting == EMPTY) begin
            next_states[path_index(next_ready, next_held, next_correcting, next_waiting, 1'b0)] = 1'b1;
            next_states[path_index(next_ready, next_held, next_correcting, next_waiting, 1'b1)] = 1'b1;
          end else begin
            next_states[path_index(next_ready, next_held, next_correcting, next_waiting, !slot)] = 1'b1;
          end
        end
      end
    end
    return next_states;
  endfunction

  int release_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1)
      release_edges++;
    else
      release_edges = 0;
  end

  always @(negedge clk) begin
    bit [PATH_STATES-1:0] matching;
    if (rst_n !== 1'b1) begin
      path_known = 1'b0;
    end else if (core_was_reset && !path_known) begin
      if (release_edges < INIT_EDGES) begin
        assert (evt_ready === 1'b0)
        else fail($sformatf("evt_ready rose at edge %0d after rst_n release, during the init clear", release_edges));
      end else begin
        assert (evt_ready === 1'b1)
        else fail($sformatf("evt_ready did not rise at edge %0d after rst_n release", INIT_EDGES));

        // Start from an empty path, with the slot phase free
        path_known = 1'b1;
        path_states = '0;
        path_states[path_index(1'b1, EMPTY, EMPTY, EMPTY, 1'b0)] = 1'b1;
        path_states[path_index(1'b1, EMPTY, EMPTY, EMPTY, 1'b1)] = 1'b1;
      end
    end
    if (path_known && rst_n === 1'b1) begin
      matching = evt_ready === 1'b1 ? path_states & {54'('1), 54'(0)} : path_states & {54'(0), 54'('1)};
      if (matching == '0) begin
        fail($sformatf("evt_ready is %b, the input path allows only %b (states%s)", evt_ready,
                       !evt_ready, path_text(path_states)));
        matching = evt_ready === 1'b1 ? {54'('1), 54'(0)} : {54'(0), 54'('1)};
      end
      path_states = path_step(matching, evt_valid === 1'b1 && evt_ready === 1'b1, evt_mark === 1'b1);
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
