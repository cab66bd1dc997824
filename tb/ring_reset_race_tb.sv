// Ring and core reset race testbench

`timescale 1ns / 1ps

module ring_reset_race_tb;

  localparam real RING_PERIOD = 33.333;
  localparam real RESET_LENGTH = 4.0 * RING_PERIOD;
  localparam int RING_GAP = 5;
  // Resets fall this long after a ring_clk edge, clear of both edges of either clock's sampling.
  localparam real RESET_OFFSET = RING_PERIOD / 4.0;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] COMMIT = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] INTERVALS = 16'h0003;
  localparam logic [15:0] EVENTS_IN = 16'h0004;
  localparam logic [15:0] K2 = 16'h0017;
  localparam logic [15:0] K2_ACTIVE = 16'h001F;
  localparam logic [63:0] ID_VALUE = 64'h0000_0000_5444_4531;
  localparam logic [63:0] K2_RESET = 64'h1900;

  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] REFUSED = 8'h02;

  // reset points within a transfer
  localparam int BEFORE_ISSUE = 0;
  localparam int WAITING = 1;
  localparam int AFTER_COMPLETION = 2;

  // clocks and resets
  real clk_period = 8.333;
  real ring_phase = 5.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  longint cycle = 0;
  longint ring_edges = 0;
  longint first_edge = 0;
  real clk_rise = 0.0;
  real ring_stretch = 0.0;

  // ports
  logic evt_valid = 1'b0;
  logic evt_ready;
  logic [31:0] evt_data = 32'h0;
  logic evt_mark = 1'b0;
  logic alert_valid;
  logic alert_ready = 1'b1;
  logic [63:0] alert_data;
  logic [135:0] mmw_in = '0;
  logic [135:0] mmw_out;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  pembina_tde dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .evt_mark(evt_mark),
    .alert_valid(alert_valid),
    .alert_ready(alert_ready),
    .alert_data(alert_data),
    .mmw_in(mmw_in),
    .mmw_out(mmw_out),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Results

  string case_name = "start";
  int case_failures = 0;
  int failures = 0;
  string failed_cases[$];
  bit trace = 1'b0;

  function string access_kind(input logic write);
    string kind;
    kind = write ? "write" : "read";
    return kind;
  endfunction

  function string remark(input bit shown, input string text);
    string empty;
    empty = "";
    return shown ? text : empty;
  endfunction

  function void check(input bit ok, input string name, input string message);
    if (!ok) begin
      case_failures++;
      failures++;
      $display("CHECK FAIL [%s] %s: %s (%0.1f ns)", case_name, name, message, $realtime);
    end
  endfunction

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #(clk_period / 2.0);
    forever begin
      #(clk_period / 2.0);
      cycle++;
      clk = 1'b1;
      clk_rise = $realtime;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));
    #(ring_phase);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_edges++;
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0 + ring_stretch);
      ring_stretch = 0.0;
      ring_clk = 1'b0;
    end
  end

  // Late capture of the reset views
  // The first stage of each reset view's synchronizer is forced to its old value for a number of
  // extra edges of its own clock, as a late arrival that the first stage also resolves late would
  // do. After the release the flop keeps the forced value until its next edge.
  int ring_view_late = 0;
  int core_view_late = 0;
  logic ring_view_old;
  logic core_view_old;

  // Crossing model
  // The request, the acknowledge and their bundles each reach the other domain after a path delay,
  // which the crossing constraints bound to one clk period. The request and acknowledge first stages
  // are driven from here: each takes a changed input at the first edge of its clock after the change
  // arrives, or a set number of edges later. One edge late is a first stage that resolves late, and
  // two edges lie beyond the bound.
  real request_delay = 0.0;
  real ack_delay = 0.0;
  real request_bundle_delay = 0.0;
  real ack_bundle_delay = 0.0;
  int request_late = 0;
  int ack_late = 0;

  // Trace of one run
  bit tracing = 1'b0;
  string trace_lines[$];
  int wait_falls[$];
  int view_falls[$];

  function void note(input string text);
    string line;
    if (tracing || trace) begin
      line = $sformatf("    %0.3f ns, ring edge %0d: %s", $realtime, ring_edges - first_edge, text);
      if (tracing)
        trace_lines.push_back(line);
      if (trace)
        $display("%s", line);
    end
  endfunction

  always @(posedge ring_clk) begin
    if (ring_in_valid === 1'b1)
      note($sformatf("byte %h in", ring_in_data));
  end

  // A sign-off that rebuilds the design without its hierarchy defines RING_RESET_PORTS_ONLY, and
  // the bench then runs the cases without late capture and judges them at the ports alone.
`ifdef RING_RESET_PORTS_ONLY
  localparam bit INSIDE = 1'b0;
`else
  localparam bit INSIDE = 1'b1;

  always @(negedge ring_rst_n) begin
    if (ring_view_late > 0) begin
      ring_view_old = dut.u_registers.u_ring_up_sync.meta;
      force dut.u_registers.u_ring_up_sync.meta = ring_view_old;
      repeat (ring_view_late) @(posedge clk);
      #0.5;
      release dut.u_registers.u_ring_up_sync.meta;
      if (trace)
        $display("  %0.1f ns: ring reset view released after %0d extra clk edges", $realtime, ring_view_late);
    end
  end

  always @(negedge rst_n) begin
    if (core_view_late > 0) begin
      core_view_old = dut.u_ring_node.u_core_up_sync.meta;
      force dut.u_ring_node.u_core_up_sync.meta = core_view_old;
      repeat (core_view_late) @(posedge ring_clk);
      #0.5;
      release dut.u_ring_node.u_core_up_sync.meta;
      if (trace)
        $display("  %0.1f ns: core reset view released after %0d extra ring_clk edges", $realtime, core_view_late);
    end
  end

  // Delay the crossing wires
  logic request_arrived;
  logic ack_arrived;
  logic [80:0] request_bundle_arrived;
  logic [64:0] ack_bundle_arrived;
  logic [80:0] request_bundle;
  logic [64:0] ack_bundle;

  assign request_bundle = {dut.u_ring_node.xreq_write, dut.u_ring_node.xreq_addr, dut.u_ring_node.xreq_wdata};
  assign ack_bundle = {dut.u_registers.xack_refused, dut.u_registers.xack_rdata};

  always @(dut.u_registers.u_request_sync.d) begin
    if (request_delay > 0.0)
      request_arrived <= #(request_delay) dut.u_registers.u_request_sync.d;
    else
      request_arrived <= dut.u_registers.u_request_sync.d;
  end

  always @(dut.u_ring_node.u_ack_sync.d) begin
    if (ack_delay > 0.0)
      ack_arrived <= #(ack_delay) dut.u_ring_node.u_ack_sync.d;
    else
      ack_arrived <= dut.u_ring_node.u_ack_sync.d;
  end

  always @(request_bundle) begin
    if (request_bundle_delay > 0.0)
      request_bundle_arrived <= #(request_bundle_delay) request_bundle;
    else
      request_bundle_arrived <= request_bundle;
  end

  always @(ack_bundle) begin
    if (ack_bundle_delay > 0.0)
      ack_bundle_arrived <= #(ack_bundle_delay) ack_bundle;
    else
      ack_bundle_arrived <= ack_bundle;
  end

  // Take the power-up values, which no change announces.
  initial begin
    #0.5;
    request_arrived = dut.u_registers.u_request_sync.d;
    ack_arrived = dut.u_ring_node.u_ack_sync.d;
    request_bundle_arrived = request_bundle;
    ack_bundle_arrived = ack_bundle;
  end

  // Model the two first stages
  logic request_stage = 1'b0;
  logic ack_stage = 1'b0;
  int request_waited = 0;
  int ack_waited = 0;

  always @(posedge dut.u_registers.u_request_sync.clk or negedge dut.u_registers.u_request_sync.rst_n) begin
    if (dut.u_registers.u_request_sync.rst_n !== 1'b1) begin
      request_stage <= 1'b0;
      request_waited = 0;
    end else if (request_arrived === request_stage) begin
      request_waited = 0;
    end else if (request_waited < request_late) begin
      request_waited++;
      note($sformatf("request first stage keeps %b, %0d clk edges late", request_stage, request_waited));
    end else begin
      request_stage <= request_arrived;
      request_waited = 0;
      note($sformatf("request first stage takes %b", request_arrived));
    end
  end

  always @(posedge dut.u_ring_node.u_ack_sync.clk or negedge dut.u_ring_node.u_ack_sync.rst_n) begin
    if (dut.u_ring_node.u_ack_sync.rst_n !== 1'b1) begin
      ack_stage <= 1'b0;
      ack_waited = 0;
    end else if (ack_arrived === ack_stage) begin
      ack_waited = 0;
    end else if (ack_waited < ack_late) begin
      ack_waited++;
      note($sformatf("acknowledge first stage keeps %b, %0d ring_clk edges late", ack_stage, ack_waited));
    end else begin
      ack_stage <= ack_arrived;
      ack_waited = 0;
      note($sformatf("acknowledge first stage takes %b", ack_arrived));
    end
  end

  // Drive the first stages and the far ends of the bundles
  initial begin
    force dut.u_registers.u_request_sync.meta = request_stage;
    force dut.u_ring_node.u_ack_sync.meta = ack_stage;
    force dut.u_registers.xreq_write = request_bundle_arrived[80];
    force dut.u_registers.xreq_addr = request_bundle_arrived[79:64];
    force dut.u_registers.xreq_wdata = request_bundle_arrived[63:0];
    force dut.u_ring_node.xack_refused = ack_bundle_arrived[64];
    force dut.u_ring_node.xack_rdata = ack_bundle_arrived[63:0];
  end

  // Record the completions and the falls of the acknowledge view
  always @(negedge dut.u_ring_node.xfer_wait) begin
    if (tracing)
      wait_falls.push_back(int'(ring_edges - first_edge));
  end

  always @(negedge dut.u_ring_node.u_ack_sync.q) begin
    if (tracing)
      view_falls.push_back(int'(ring_edges - first_edge));
  end

  // Trace the handshake
  always @(dut.u_ring_node.xfer_wait)
    note($sformatf("ring node wait flag %b", dut.u_ring_node.xfer_wait));

  always @(dut.u_registers.u_request_sync.d)
    note($sformatf("request %b leaves the ring node", dut.u_registers.u_request_sync.d));

  always @(request_arrived) begin
    if (request_delay > 0.0)
      note($sformatf("request %b reaches the core", request_arrived));
  end

  always @(dut.u_registers.request_sync)
    note($sformatf("core sees request %b", dut.u_registers.request_sync));

  always @(dut.u_ring_node.u_ack_sync.d)
    note($sformatf("acknowledge %b leaves the core", dut.u_ring_node.u_ack_sync.d));

  always @(ack_arrived) begin
    if (ack_delay > 0.0)
      note($sformatf("acknowledge %b reaches the ring node", ack_arrived));
  end

  always @(dut.u_ring_node.u_ack_sync.q)
    note($sformatf("ring node sees acknowledge %b", dut.u_ring_node.u_ack_sync.q));

  always @(request_bundle_arrived[79:64])
    note($sformatf("core sees address %h", request_bundle_arrived[79:64]));

  always @(ack_bundle_arrived)
    note($sformatf("ring node sees answer %h, refused %b", ack_bundle_arrived[63:0], ack_bundle_arrived[64]));
`endif

  // Resets at the minimum length

  longint ring_resets = 0;
  longint ring_ready_edge = 0;

  task automatic pulse_ring_reset();
    $display("  %0.1f ns: ring_rst_n low for 4 ring_clk cycles", $realtime);
    ring_resets++;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
    ring_ready_edge = ring_edges + 3;
  endtask

  task automatic pulse_core_reset();
    $display("  %0.1f ns: rst_n low for 4 ring_clk cycles", $realtime);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    @(posedge ring_clk);
    #(RESET_OFFSET);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_resets++;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_ready_edge = ring_edges + 3;
  endtask

  task automatic wait_init();
    longint start;
    start = cycle;
    while (evt_ready !== 1'b1 && cycle - start < 2000)
      @(negedge clk);
    check(evt_ready === 1'b1, "init", "evt_ready still low 2000 cycles after rst_n release");
  endtask

  // Reset behaviour at the ports
  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      check(evt_ready === 1'b0, "core reset", "evt_ready is not 0 while rst_n is low");
      check(alert_valid === 1'b0, "core reset", "alert_valid is not 0 while rst_n is low");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b0)
      check(ring_out_valid === 1'b0, "ring reset", "ring_out_valid is not 0 while ring_rst_n is low");
    else
      check(!$isunknown(ring_out_valid), "ring port", "ring_out_valid unknown");
  end

  // Core access monitor
  // Every cycle with request_new high is one access that the core takes. Each access must answer
  // one that the ring requested.
  longint accepted = 0;
  longint requested = 0;
  longint surplus = 0;
  longint accepted_base = 0;
  longint requested_base = 0;
  logic [16:0] access_log[$];

`ifndef RING_RESET_PORTS_ONLY
  always @(negedge clk) begin
    if (dut.u_registers.request_new === 1'b1) begin
      accepted++;
      access_log.push_back({dut.u_registers.xreq_write, dut.u_registers.xreq_addr});
      if (trace || ring_rst_n !== 1'b1)
        $display("  %0.1f ns: core takes access %0d (%s %h)%s", $realtime, accepted,
                 access_kind(dut.u_registers.xreq_write), dut.u_registers.xreq_addr,
                 remark(ring_rst_n !== 1'b1, " while ring_rst_n is low"));
      if (accepted - surplus > requested) begin
        check(1'b0, "repeated access",
              $sformatf("the core took %0d accesses in this case where the ring requested %0d",
                        accepted - surplus - accepted_base, requested - requested_base));
        if (ring_rst_n !== 1'b1)
          check(1'b0, "unrequested access in ring reset",
                $sformatf("%s %h taken while ring_rst_n is low with no request outstanding",
                          access_kind(dut.u_registers.xreq_write), dut.u_registers.xreq_addr));
        surplus++;
      end
    end
  end

  // Every completion in a pair run must follow exactly one core access of its own request.
  longint accepted_at_request = 0;

  always @(posedge dut.u_ring_node.xfer_wait)
    accepted_at_request = accepted;

  always @(negedge dut.u_ring_node.xfer_wait) begin
    if (tracing && dut.u_ring_node.core_up === 1'b1)
      check(accepted == accepted_at_request + 1, "completion before access",
            $sformatf("the ring node completed after %0d core accesses of its request", accepted - accepted_at_request));
  end
`endif

  // Ring output monitor

  logic [7:0] out_bytes [12];
  logic [7:0] out_packet [12];
  logic [7:0] short_packet [12];
  logic [95:0] out_whole;
  logic [95:0] out_log[$];
  int out_count = 0;
  longint out_packets = 0;
  bit awaiting = 1'b0;
  int short_length = 0;
  longint short_packets = 0;

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      out_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      note($sformatf("byte %h out", ring_out_data));
      if (out_count < 12)
        out_bytes[out_count] = ring_out_data;
      out_count++;
      if (out_count == 12) begin
        check(awaiting, "ring port", "a packet left the node where none was sent");
        out_packet = out_bytes;
        for (int k = 0; k < 12; k++)
          out_whole[95 - 8*k -: 8] = out_bytes[k];
        out_log.push_back(out_whole);
        out_packets++;
      end
    end else if (out_count > 0) begin
      if (out_count != 12 && out_count == short_length) begin
        short_packet = out_bytes;
        short_packets++;
        short_length = 0;
      end else begin
        check(out_count == 12, "ring port", $sformatf("a packet of %0d bytes left the node", out_count));
      end
      out_count = 0;
    end
  end

  // Ring master

  event packet_start;
  longint last_in_edge = -100;

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [63:0] data,
                             output logic [7:0] status, output logic [63:0] read_data, output bit lost);
    logic [7:0] packet [12];
    longint resets_at_start;
    longint out_at_start;
    longint issue_edge;
    longint accepted_at_issue;
    longint timeout;
    bit issued;
    int taken;

    packet[0] = write ? 8'h80 : 8'h00;
    packet[1] = address[15:8];
    packet[2] = address[7:0];
    for (int k = 0; k < 8; k++)
      packet[3 + k] = write ? data[63 - 8*k -: 8] : 8'h00;
    packet[11] = 8'h00;

    // wait for the gap and for the ring to be handled normally
    @(posedge ring_clk);
    while (ring_rst_n !== 1'b1 || ring_edges + 1 < ring_ready_edge || ring_edges + 1 <= last_in_edge + RING_GAP)
      @(posedge ring_clk);
    #1.0;
    first_edge = ring_edges + 1;
    issue_edge = first_edge + (write ? 11 : 3);
    resets_at_start = ring_resets;
    out_at_start = out_packets;
    awaiting = 1'b1;
    issued = 1'b0;
    accepted_at_issue = accepted;
    -> packet_start;

    // Drive the bytes on consecutive cycles. A ring reset in the packet does not stop them,
    // because the node must ignore them.
    for (int k = 0; k < 12; k++) begin
      ring_in_valid = 1'b1;
      ring_in_data = packet[k];
      @(posedge ring_clk);
      if (ring_edges == issue_edge && ring_resets == resets_at_start && ring_rst_n === 1'b1) begin
        issued = 1'b1;
        requested++;
        accepted_at_issue = accepted;
      end
      #1.0;
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    last_in_edge = ring_edges;

    // wait for the packet to leave the node or for a ring reset to drop it
    timeout = ring_edges + 40;
    while (out_packets == out_at_start && ring_resets == resets_at_start && ring_edges < timeout)
      @(posedge ring_clk);
    lost = ring_resets != resets_at_start;
    if (lost) begin
      while (ring_rst_n !== 1'b1)
        @(posedge ring_clk);
      repeat (20) @(posedge ring_clk);
      check(out_packets == out_at_start, "ring port", "a packet dropped by the ring reset left the node");
      status = 8'h00;
      read_data = 64'h0;
    end else if (out_packets == out_at_start) begin
      check(1'b0, "ring port", $sformatf("access to %h never left the node", address));
      status = 8'h00;
      read_data = 64'h0;
    end else begin
      status = out_packet[11];
      for (int k = 0; k < 8; k++)
        read_data[63 - 8*k -: 8] = out_packet[3 + k];
      check(out_packet[0] === (packet[0] | 8'h40), "ring port", $sformatf("header left as %h", out_packet[0]));
      check(out_packet[1] === packet[1] && out_packet[2] === packet[2], "ring port", "address changed");
      check(status === DONE || status === REFUSED, "ring port", $sformatf("status byte %h", status));
      if (write || status !== DONE)
        check(read_data === data, "ring port", $sformatf("data left as %h, sent %h", read_data, data));

      // A completion must answer exactly one access of the core.
      taken = int'(accepted - accepted_at_issue);
      if (status === DONE && INSIDE)
        check(issued && taken == 1, "completion without access",
              $sformatf("%s %h completed with %0d core accesses behind it", access_kind(write), address, taken));
    end
    awaiting = 1'b0;
    if (trace)
      $display("  %0.1f ns: %s %h status %h data %h%s", $realtime, access_kind(write), address, status,
               read_data, remark(lost, " lost in ring reset"));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [63:0] mask, input logic [63:0] value,
                             input string name);
    logic [7:0] status;
    logic [63:0] data;
    bit lost;
    ring_access(1'b0, address, 64'h0, status, data, lost);
    check(status === DONE, name, $sformatf("read of %h has status %h", address, status));
    if (status === DONE)
      check((data & mask) === value, name,
            $sformatf("%h reads %h under mask %h, expected %h", address, data & mask, mask, value));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [63:0] value, input string name);
    logic [7:0] status;
    logic [63:0] data;
    bit lost;
    ring_access(1'b1, address, value, status, data, lost);
    check(status === DONE, name, $sformatf("write of %h has status %h", address, status));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [63:0] data, output logic [7:0] status);
    bit lost;
    ring_access(1'b0, address, 64'h0, status, data, lost);
  endtask

  // Event source
  // A transfer is counted at the falling edge before the rising edge that accepts it, and the
  // inputs change 1 ns after that rising edge.

  logic [32:0] event_queue[$];
  longint events_taken = 0;
  longint markers_taken = 0;
  int event_pace = 4;
  int event_idle = 0;

  initial begin
    bit accepted_now;
    forever begin
      @(negedge clk);
      accepted_now = evt_valid === 1'b1 && evt_ready === 1'b1 && rst_n === 1'b1;
      @(posedge clk);
      #1.0;
      if (accepted_now) begin
        if (evt_mark) begin
          markers_taken++;
          if (trace)
            $display("  %0.1f ns: marker accepted", $realtime);
        end else begin
          events_taken++;
        end
        void'(event_queue.pop_front());
        event_idle = 0;
      end
      event_idle++;
      if (rst_n !== 1'b1) begin
        event_queue.delete();
        events_taken = 0;
        markers_taken = 0;
        evt_valid = 1'b0;
      end else if (event_queue.size() > 0 && (evt_valid === 1'b1 && !accepted_now || event_idle >= event_pace
                                             || event_queue[0][32])) begin
        evt_valid = 1'b1;
        evt_mark = event_queue[0][32];
        evt_data = event_queue[0][31:0];
      end else begin
        evt_valid = 1'b0;
        evt_mark = 1'b0;
      end
    end
  end

  task automatic push_events(input int count, input int seed);
    logic [31:0] state;
    state = 32'h9E37_79B9 ^ 32'(seed);
    for (int k = 0; k < count; k++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      event_queue.push_back({1'b0, 1'b0, state[30:21], 1'b0, state[19:10], 10'd200});
    end
  endtask

  task automatic wait_events();
    longint start;
    start = cycle;
    while (event_queue.size() > 0 && cycle - start < 200000)
      @(posedge clk);
    check(event_queue.size() == 0, "event port", $sformatf("%0d transfers not accepted", event_queue.size()));
  endtask

  // A marker in the input register holds evt_ready low until it moves into the aspect corrector,
  // so evt_ready rising after its transfer marks the commit point.
  task automatic wait_marker_taken(input longint markers);
    longint start;
    start = cycle;
    while (markers_taken < markers && cycle - start < 200000)
      @(posedge clk);
    @(negedge clk);
    while (evt_ready !== 1'b1 && cycle - start < 200000)
      @(negedge clk);
    check(markers_taken >= markers && evt_ready === 1'b1, "event port", "marker not taken in 200000 cycles");
  endtask

  // Case set-up

  int case_index = 0;
  int selected = -1;

  string case_outcome = "";

  task automatic start_case(input string name, input int ring_late, input int core_late);
    case_name = name;
    case_outcome = "";
    case_failures = 0;
    accepted_base = accepted - surplus;
    requested_base = requested;
    ring_view_late = 0;
    core_view_late = 0;
    $display("case %0d: %s", case_index, name);
    pulse_both_resets();
    wait_init();
    ring_view_late = ring_late;
    core_view_late = core_late;
    expect_read(ID, 64'hFFFF_FFFF_FFFF_FFFF, ID_VALUE, "setup");
  endtask

  task automatic end_case();
    string note;
    ring_view_late = 0;
    core_view_late = 0;
    request_late = 0;
    ack_late = 0;
    note = case_outcome == "" ? "" : {" (", case_outcome, ")"};
    if (case_failures == 0) begin
      $display("case %0d passed: %s%s", case_index, case_name, note);
    end else begin
      $display("case %0d failed: %s%s, %0d checks", case_index, case_name, note, case_failures);
      failed_cases.push_back(case_name);
    end
  endtask

  // Ring reset alone
  // A COMMIT is written and a marker copies the set while the write is still in the node, so a
  // second performance of the COMMIT shows as commit_pending or a second TERMS_APPLIED step.
  task automatic ring_reset_case(input int point, input int late);
    string point_name;
    logic [63:0] k2_value;
    logic [63:0] data;
    logic [7:0] status;
    bit lost;
    int terms;
    int pending;
    point_name = point == BEFORE_ISSUE ? "before issue" : point == WAITING ? "while waiting" : "after completion";
    start_case($sformatf("ring reset %s, late capture %0d", point_name, late), late, 0);
    k2_value = 64'h3100 + 64'(case_index);
    expect_write(K2, k2_value, "setup");

    // write COMMIT with the marker and the event stream behind it
    fork
      begin
        ring_access(1'b1, COMMIT, 64'h1, status, data, lost);
      end
      begin
        @(packet_start);
        while (ring_edges < first_edge + 11)
          @(posedge ring_clk);
        // Offer the marker 50 ns after the COMMIT's last byte, when the core has taken the write
        // at either grade and well before the reset that falls while the ring waits.
        #50.0;
        event_queue.push_back({1'b1, 32'h0});
        push_events(64, case_index);
        if (point == WAITING) begin
          #(2.0 * RING_PERIOD - 50.0 + RESET_OFFSET);
          pulse_ring_reset();
        end
      end
    join
    if (point == WAITING) begin
      check(lost, "ring port", "the COMMIT left the node across the ring reset");
    end else begin
      check(!lost && status === DONE, "setup", $sformatf("COMMIT status %h", status));
      wait_marker_taken(1);
    end

    if (point == AFTER_COMPLETION) begin
      @(posedge ring_clk);
      #(RESET_OFFSET);
      pulse_ring_reset();
    end else if (point == BEFORE_ISSUE) begin
      // cut a K2 write by the ring reset before its last byte
      fork
        ring_access(1'b1, K2, 64'h4400 + 64'(case_index), status, data, lost);
        begin
          @(packet_start);
          while (ring_edges < first_edge + 8)
            @(posedge ring_clk);
          #(RESET_OFFSET);
          pulse_ring_reset();
        end
      join
      check(lost, "ring port", "the cut K2 write left the node across the ring reset");
    end

    // read back over the ring
    wait_marker_taken(1);
    read_register(STATUS, data, status);
    check(status === DONE, "STATUS", $sformatf("read after the ring reset has status %h", status));
    terms = int'(data[15:8]);
    pending = int'(data[0]);
    $display("  STATUS after the ring reset: TERMS_APPLIED %0d, commit_pending %0d", terms, pending);
    if (point == WAITING) begin
      // the COMMIT happened once, before or after the marker, or not at all
      check(terms + pending <= 1, "commit_pending",
            $sformatf("TERMS_APPLIED %0d and commit_pending %0d after one COMMIT", terms, pending));
    end else begin
      check(pending == 0, "commit_pending", "set again after the marker took the only COMMIT");
      check(terms == 1, "TERMS_APPLIED", $sformatf("%0d after one COMMIT and one marker", terms));
    end
    expect_read(K2, 64'hFFFF, k2_value, "K2 shadow kept");
    if (terms >= 1)
      expect_read(K2_ACTIVE, 64'hFFFF, k2_value, "K2 active");
    wait_events();
    repeat (20) @(posedge clk);
    expect_read(EVENTS_IN, 64'hFFFF_FFFF, 64'(events_taken), "EVENTS_IN kept");

    // a later marker must find no COMMIT left
    if (point == AFTER_COMPLETION) begin
      event_queue.push_back({1'b1, 32'h0});
      wait_marker_taken(2);
      read_register(STATUS, data, status);
      $display("  STATUS after the second marker: TERMS_APPLIED %0d, commit_pending %0d", data[15:8], data[0]);
      check(status === DONE && data[15:8] == 8'd1, "TERMS_APPLIED",
            $sformatf("%0d after the second marker, the set was committed once", data[15:8]));
    end
    end_case();
  endtask

  // Core reset alone
  // The waited read follows a read of ID, so a completion that the core did not give would show
  // ID's value as read data.
  task automatic core_reset_case(input int point, input int late);
    string point_name;
    logic [63:0] data;
    logic [7:0] status;
    bit lost;
    point_name = point == BEFORE_ISSUE ? "before issue" : point == WAITING ? "while waiting" : "after completion";
    start_case($sformatf("core reset %s, late capture %0d", point_name, late), 0, late);

    fork
      ring_access(1'b0, K2, 64'h0, status, data, lost);
      begin
        @(packet_start);
        if (point == BEFORE_ISSUE) begin
          while (ring_edges < first_edge + 1)
            @(posedge ring_clk);
          #(RESET_OFFSET);
          pulse_core_reset();
        end else if (point == WAITING) begin
          while (ring_edges < first_edge + 3)
            @(posedge ring_clk);
          #2.0;
          pulse_core_reset();
        end
      end
    join
    $display("  K2 read: status %h data %h", status, data);
    if (point == AFTER_COMPLETION) begin
      check(status === DONE && data[15:0] === K2_RESET[15:0], "K2 read",
            $sformatf("status %h data %h before the core reset", status, data));
      @(posedge ring_clk);
      #(RESET_OFFSET);
      pulse_core_reset();
    end else if (point == BEFORE_ISSUE) begin
      check(status === REFUSED, "refused in core reset", $sformatf("status %h data %h", status, data));
    end else begin
      check(status === REFUSED || status === DONE && data === K2_RESET, "refused in core reset",
            $sformatf("status %h data %h", status, data));
    end

    // refused during the init clear
    read_register(ID, data, status);
    check(status === REFUSED, "refused in init", $sformatf("ID read during init has status %h", status));
    wait_init();
    expect_read(STATUS, 64'hFFFF, 64'h0, "STATUS after core reset");
    expect_read(K2, 64'hFFFF, K2_RESET, "K2 after core reset");
    expect_read(ID, 64'hFFFF_FFFF_FFFF_FFFF, ID_VALUE, "ID after core reset");
    end_case();
  endtask

  // Two packets at the minimum gap
  // A first packet is followed after exactly four idle cycles by a whole read. Within the crossing
  // bound the read must be done with the value read, because the node refuses only while the core
  // is in reset or init. Beyond it the read may also be refused, with its data unchanged. In both
  // the core performs each requested access once, in order, and nothing else.
  localparam int CUT_AFTER_ADDRESS = 0;
  localparam int CUT_AFTER_DATA = 1;
  localparam int CUT_WRITE = 2;
  localparam int WHOLE_WRITE = 3;
  localparam int WHOLE_READ = 4;
  localparam int PAIR_GAP = 4;
  localparam int PAIR_LENGTH = 12 + PAIR_GAP + 12;
  localparam logic [15:0] CATALOG_ENTRY = 16'h0105;
  localparam logic [63:0] CATALOG_VALUE = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] FILLER = 64'hA55A_0FF0_3CC3_9669;
  localparam real PHASE_MARGIN = 1.0;

  // Releases before 1.4 perform a read as soon as its address is complete.
  bit read_on_address = 1'b0;

  logic [63:0] k2_now;
  int pair_runs = 0;
  int pair_served = 0;
  int pair_refused = 0;
  int pair_traced = 0;
  int latest_done;
  int latest_view_fall;
  string pair_results[$];

  function string pair_name(input int kind);
    string name;
    case (kind)
      CUT_AFTER_ADDRESS: name = "cut read after its address, then read";
      CUT_AFTER_DATA: name = "cut read after byte 3, then read";
      CUT_WRITE: name = "write cut after byte 10, then read";
      WHOLE_WRITE: name = "write, then read";
      default: name = "read, then read";
    endcase
    return name;
  endfunction

  // Shift the ring clock
  // One high phase of ring_clk is stretched so that the rising edge after next falls the given time
  // after a rising edge of clk. The ring is idle here.
  task automatic align_ring(input real phase);
    real offset;
    real stretch;
    @(negedge ring_clk);
    offset = $realtime + 1.5 * RING_PERIOD - clk_rise;
    offset = offset - clk_period * $floor(offset / clk_period);
    stretch = phase - offset;
    if (stretch < 0.0)
      stretch = stretch + clk_period;
    ring_stretch = stretch;
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // judge one whole packet of the pair at the ports
  task automatic judge_packet(input string which, input logic [7:0] sent [12], input logic [95:0] left,
                              input logic [63:0] value, input bit in_bound, input string setting,
                              output bit done);
    logic [7:0] status;
    logic [63:0] data;
    logic [63:0] data_sent;
    bit write;
    write = sent[0][7];
    status = left[7:0];
    data = left[71:8];
    for (int k = 0; k < 8; k++)
      data_sent[63 - 8*k -: 8] = sent[3 + k];
    check(left[95:88] === (sent[0] | 8'h40), "ring port", $sformatf("%s header left as %h", which, left[95:88]));
    check(left[87:72] === {sent[1], sent[2]}, "ring port", $sformatf("%s address left as %h", which, left[87:72]));
    done = status === DONE;
    if (in_bound)
      check(done, "served", $sformatf("%s left with status %h, %s", which, status, setting));
    if (done) begin
      check(data === (write ? data_sent : value), "read data",
            $sformatf("%s left with data %h, expected %h, %s", which, data, write ? data_sent : value, setting));
    end else begin
      check(status === REFUSED, "unsafe outcome", $sformatf("%s left with status %h, %s", which, status, setting));
      check(data === data_sent, "unsafe outcome",
            $sformatf("%s refused with data %h, sent %h, %s", which, data, data_sent, setting));
    end
  endtask

  task automatic pair_run(input int kind, input int delays, input int request_edges, input int ack_edges,
                          input real phase, input bit in_bound);
    logic [7:0] first [12];
    logic [7:0] second [12];
    logic [7:0] stream [PAIR_LENGTH];
    bit stream_valid [PAIR_LENGTH];
    logic [16:0] wanted[$];
    string labels[$];
    logic [16:0] access;
    logic [15:0] second_address;
    logic [63:0] second_value;
    logic [95:0] left;
    int first_length;
    int second_start;
    int log_start;
    int failures_before;
    int access_failures;
    int count;
    longint out_at_start;
    longint short_at_start;
    longint timeout;
    bit first_done;
    bit second_done;
    bit cut;
    bit write;
    real measured;
    string setting;
    string outcome;

    // set the crossing
    request_delay = delays[0] ? clk_period : 0.0;
    ack_delay = delays[1] ? clk_period : 0.0;
    request_bundle_delay = delays[2] ? clk_period : 0.0;
    ack_bundle_delay = delays[3] ? clk_period : 0.0;
    request_late = request_edges;
    ack_late = ack_edges;
    pair_runs++;
    failures_before = case_failures;

    // build both packets
    cut = kind == CUT_AFTER_ADDRESS || kind == CUT_AFTER_DATA || kind == CUT_WRITE;
    write = kind == CUT_WRITE || kind == WHOLE_WRITE;
    first_length = kind == CUT_AFTER_ADDRESS ? 3 : kind == CUT_AFTER_DATA ? 4 : kind == CUT_WRITE ? 11 : 12;
    second_start = first_length + PAIR_GAP;
    first[0] = write ? 8'h80 : 8'h00;
    first[1] = write ? K2[15:8] : CATALOG_ENTRY[15:8];
    first[2] = write ? K2[7:0] : CATALOG_ENTRY[7:0];
    for (int k = 0; k < 8; k++)
      first[3 + k] = write ? 8'h00 : FILLER[63 - 8*k -: 8];
    if (write) begin
      first[9] = 8'h30 + 8'(pair_runs % 32);
      first[10] = 8'(pair_runs);
    end
    first[11] = 8'h00;
    second_address = write ? K2 : ID;
    second[0] = 8'h00;
    second[1] = second_address[15:8];
    second[2] = second_address[7:0];
    for (int k = 0; k < 8; k++)
      second[3 + k] = FILLER[63 - 8*k -: 8];
    second[11] = 8'h00;
    foreach (stream[k]) begin
      stream_valid[k] = k < first_length || (k >= second_start && k < second_start + 12);
      stream[k] = k < first_length ? first[k] : stream_valid[k] ? second[k - second_start] : 8'h00;
    end

    // wait for the gap after the last packet and place the ring edges
    @(posedge ring_clk);
    while (ring_edges + 1 <= last_in_edge + RING_GAP)
      @(posedge ring_clk);
    align_ring(phase);
    measured = $realtime - clk_rise;
    setting = $sformatf("request %0.3f ns %0d late, acknowledge %0.3f ns %0d late, bundles %0.3f and %0.3f ns, phase %0.2f ns",
                        request_delay, request_late, ack_delay, ack_late, request_bundle_delay, ack_bundle_delay,
                        measured);
    #1.0;
    trace_lines.delete();
    wait_falls.delete();
    view_falls.delete();
    tracing = 1'b1;
    first_edge = ring_edges + 1;
    out_at_start = out_packets;
    short_at_start = short_packets;
    log_start = access_log.size();
    short_length = cut ? first_length : 0;
    awaiting = 1'b1;
    requested += kind == CUT_WRITE || kind == CUT_AFTER_ADDRESS && !read_on_address ? 1 : 2;

    // drive both packets
    foreach (stream[k]) begin
      ring_in_valid = stream_valid[k];
      ring_in_data = stream[k];
      @(posedge ring_clk);
      #1.0;
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    last_in_edge = ring_edges;

    // wait for the packets and for any late core access
    timeout = ring_edges + 40;
    while (out_packets < out_at_start + (cut ? 1 : 2) && ring_edges < timeout)
      @(posedge ring_clk);
    repeat (8) @(posedge ring_clk);
    awaiting = 1'b0;
    tracing = 1'b0;
    short_length = 0;

    // judge the packets at the ports
    first_done = 1'b0;
    second_done = 1'b0;
    if (cut) begin
      check(short_packets == short_at_start + 1, "ring port",
            $sformatf("the cut packet did not leave as %0d bytes, %s", first_length, setting));
      // A byte leaves seven edges after it arrives, so bytes 0 to 3 of the cut write have left
      // before the cut and keep their changes. Of these only the header changes (spent bit).
      for (int k = 0; k < first_length; k++)
        check(short_packet[k] === (k == 0 && first_length > 7 ? first[0] | 8'h40 : first[k]), "ring port",
              $sformatf("byte %0d of the cut packet left as %h, sent %h", k, short_packet[k], first[k]));
    end
    if (out_packets != out_at_start + (cut ? 1 : 2)) begin
      check(1'b0, "ring port", $sformatf("%0d of %0d whole packets left the node, %s", out_packets - out_at_start,
                                      cut ? 1 : 2, setting));
    end else begin
      if (!cut) begin
        left = out_log[out_log.size() - 2];
        judge_packet(kind == WHOLE_WRITE ? "first write" : "first read", first, left, CATALOG_VALUE, in_bound,
                     setting, first_done);
      end
      if (kind == WHOLE_WRITE && first_done) begin
        k2_now = {48'd0, first[9], first[10]};
      end
      second_value = write ? k2_now : ID_VALUE;
      left = out_log[out_log.size() - 1];
      judge_packet("second read", second, left, second_value, in_bound, setting, second_done);
    end

    // judge the core accesses
    if (INSIDE) begin
      access_failures = case_failures;
      if (kind == CUT_AFTER_DATA || kind == CUT_AFTER_ADDRESS && read_on_address) begin
        wanted.push_back({1'b0, CATALOG_ENTRY});
        labels.push_back("the cut read");
      end
      if (kind == WHOLE_READ && first_done) begin
        wanted.push_back({1'b0, CATALOG_ENTRY});
        labels.push_back("the first read");
      end
      if (kind == WHOLE_WRITE && first_done) begin
        wanted.push_back({1'b1, K2});
        labels.push_back("the first write");
      end
      if (second_done) begin
        wanted.push_back({1'b0, second_address});
        labels.push_back("the second read");
      end

      // every access must be one that was requested and answered
      for (int k = log_start; k < access_log.size(); k++) begin
        access = access_log[k];
        count = 0;
        foreach (wanted[j])
          if (wanted[j] == access)
            count++;
        if (count > 0)
          continue;
        if (cut && access[16])
          check(1'b0, "write for a cut packet", $sformatf("the core wrote %h, %s", access[15:0], setting));
        else if (kind == CUT_AFTER_ADDRESS && access == {1'b0, CATALOG_ENTRY})
          check(1'b0, "cut read", $sformatf("the read cut after its address was performed, %s", setting));
        else if (access == {1'b0, second_address})
          check(1'b0, "refused but performed", $sformatf("the second read was refused and performed, %s", setting));
        else if (!cut && access == {write, first[1], first[2]})
          check(1'b0, "refused but performed", $sformatf("the first packet was refused and performed, %s", setting));
        else
          check(1'b0, "unrequested access", $sformatf("the core performed %s %h, %s", access_kind(access[16]),
                                                      access[15:0], setting));
      end

      // every requested and answered access must be performed once, in order
      foreach (wanted[j]) begin
        count = 0;
        for (int k = log_start; k < access_log.size(); k++)
          if (access_log[k] == wanted[j])
            count++;
        if (count > 1)
          check(1'b0, "repeated access", $sformatf("the core performed %s %0d times, %s", labels[j], count, setting));
        else if (count == 0 && labels[j] == "the cut read")
          check(1'b0, "cut read", $sformatf("the read cut after byte %0d was not performed, %s", first_length - 1,
                                            setting));
        else if (count == 0)
          check(1'b0, "done without access", $sformatf("%s was done with no core access behind it, %s", labels[j],
                                                       setting));
      end
      if (case_failures == access_failures)
        foreach (wanted[j])
          check(access_log[log_start + j] == wanted[j], "access order",
                $sformatf("core access %0d of the pair is %h where %s was expected, %s", j, access_log[log_start + j],
                          labels[j], setting));
    end

    // Keep the latest completion of the first transfer and the latest fall of its acknowledge in
    // the node's view, counted in ring_clk edges from byte 0 of the second packet. The read is
    // served only if the first transfer is done by edge 1, and release 1.4 needs the view low by
    // edge 5, two edges after the read's request rises.
    if (INSIDE && kind != CUT_WRITE && (kind != CUT_AFTER_ADDRESS || read_on_address) && wait_falls.size() > 0) begin
      if (wait_falls[0] - second_start > latest_done)
        latest_done = wait_falls[0] - second_start;
      foreach (view_falls[k])
        if (view_falls[k] >= wait_falls[0]) begin
          if (view_falls[k] - second_start > latest_view_fall)
            latest_view_fall = view_falls[k] - second_start;
          break;
        end
    end

    // report the run
    outcome = second_done ? "served" : "refused";
    if (second_done)
      pair_served++;
    else
      pair_refused++;
    $display("  run %0d: %s: second read %s", pair_runs, setting, outcome);
    if (case_failures > failures_before && pair_traced < 2) begin
      pair_traced++;
      $display("  trace of run %0d from byte 0 of the first packet:", pair_runs);
      foreach (trace_lines[k])
        $display("%s", trace_lines[k]);
    end
  endtask

  task automatic pair_case(input int kind, input bit beyond);
    real phases [3];
    int sides [3][2];
    start_case({pair_name(kind), beyond ? ", capture beyond the bound" : ""}, 0, 0);
    expect_write(CATALOG_ENTRY, CATALOG_VALUE, "setup");
    k2_now = K2_RESET;
    pair_runs = 0;
    pair_served = 0;
    pair_refused = 0;
    pair_traced = 0;
    latest_done = -100;
    latest_view_fall = -100;
    phases = '{PHASE_MARGIN, clk_period / 2.0, clk_period - PHASE_MARGIN};
    sides = '{'{2, 2}, '{2, 0}, '{0, 2}};

    // Sweep the crossing. Within the bound every wire is at zero delay or at the bound, and either
    // first stage on time or one edge late. Beyond it one or both first stages are two edges late.
    foreach (phases[p]) begin
      if (!INSIDE) begin
        pair_run(kind, 0, 0, 0, phases[p], 1'b1);
      end else if (!beyond) begin
        for (int delays = 0; delays < 16; delays++)
          for (int late = 0; late < 4; late++)
            pair_run(kind, delays, late % 2, late / 2, phases[p], 1'b1);
      end else begin
        foreach (sides[s]) begin
          pair_run(kind, 0, sides[s][0], sides[s][1], phases[p], 1'b0);
          pair_run(kind, 15, sides[s][0], sides[s][1], phases[p], 1'b0);
        end
      end
    end

    // take the next read at the nominal crossing
    request_delay = 0.0;
    ack_delay = 0.0;
    request_bundle_delay = 0.0;
    ack_bundle_delay = 0.0;
    request_late = 0;
    ack_late = 0;
    expect_read(ID, 64'hFFFF_FFFF_FFFF_FFFF, ID_VALUE, "read after the pairs");
    case_outcome = $sformatf("%0d runs, second read served in %0d, refused in %0d", pair_runs, pair_served,
                             pair_refused);
    if (latest_done > -100)
      case_outcome = {case_outcome, $sformatf(", first transfer done by edge %0d, its acknowledge view low by edge %0d",
                                              latest_done, latest_view_fall)};
    pair_results.push_back($sformatf("%s%s at %0.3f ns: %s", pair_name(kind), beyond ? ", beyond the bound" : "",
                                     clk_period, case_outcome));
    end_case();
  endtask

  // Main sequence

  initial begin
    trace = $test$plusargs("trace");
    read_on_address = $test$plusargs("read_on_address");
    void'($value$plusargs("case=%d", selected));
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1.0;
    $display("ring reset race bench: clk %0.3f ns, ring_clk %0.3f ns, resets %0.1f ns", clk_period, RING_PERIOD,
             RESET_LENGTH);
    if (!INSIDE)
      $display("ports only: no late capture and no access monitor");
    for (int point = BEFORE_ISSUE; point <= AFTER_COMPLETION; point++)
      for (int late = 0; late <= (INSIDE ? 2 : 0); late++) begin
        if (selected < 0 || selected == case_index)
          ring_reset_case(point, late);
        case_index++;
      end
    for (int point = BEFORE_ISSUE; point <= AFTER_COMPLETION; point++)
      for (int late = 0; late <= (INSIDE ? 2 : 0); late++) begin
        if (selected < 0 || selected == case_index)
          core_reset_case(point, late);
        case_index++;
      end
    for (int kind = CUT_AFTER_ADDRESS; kind <= WHOLE_READ; kind++)
      for (int beyond = 0; beyond <= (INSIDE ? 1 : 0); beyond++) begin
        if (selected < 0 || selected == case_index)
          pair_case(kind, beyond);
        case_index++;
      end

    $display("%0d cases, %0d failed, %0d cycles", case_index, failed_cases.size(), cycle);
    if (INSIDE)
      $display("%0d core accesses for %0d requests", accepted, requested);
    foreach (pair_results[k])
      $display("  %s", pair_results[k]);
    foreach (failed_cases[k])
      $display("  failed: %s", failed_cases[k]);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", failures);
    end
  end

  // Watchdog
  initial begin
    #(5_000_000.0);
    $display("BENCH FAIL");
    $fatal(1, "watchdog: 5 ms of simulated time");
  end

endmodule
