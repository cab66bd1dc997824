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
      #(RING_PERIOD / 2.0);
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
  int request_late = 0;
  int ack_late = 0;
  int request_hold;
  int ack_hold;
  logic request_old;
  logic ack_old;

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

  // Late capture of the crossing
  // A case arms the next change of the request and the next change of the acknowledge. Each is
  // held off its first stage in the same way, and the arm clears so that later changes are taken
  // on time.
  always @(dut.u_registers.u_request_sync.d) begin
    if (request_late > 0) begin
      request_hold = request_late;
      request_late = 0;
      request_old = dut.u_registers.u_request_sync.meta;
      force dut.u_registers.u_request_sync.meta = request_old;
      repeat (request_hold) @(posedge clk);
      #0.5;
      release dut.u_registers.u_request_sync.meta;
      $display("  %0.1f ns: request taken %0d clk edges late", $realtime, request_hold);
    end
  end

  always @(dut.u_ring_node.u_ack_sync.d) begin
    if (ack_late > 0) begin
      ack_hold = ack_late;
      ack_late = 0;
      ack_old = dut.u_ring_node.u_ack_sync.meta;
      force dut.u_ring_node.u_ack_sync.meta = ack_old;
      repeat (ack_hold) @(posedge ring_clk);
      #0.5;
      release dut.u_ring_node.u_ack_sync.meta;
      $display("  %0.1f ns: acknowledge taken %0d ring_clk edges late", $realtime, ack_hold);
    end
  end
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
`endif

  // Ring output monitor

  logic [7:0] out_bytes [12];
  logic [7:0] out_packet [12];
  int out_count = 0;
  longint out_packets = 0;
  bit awaiting = 1'b0;
  int short_length = 0;
  longint short_packets = 0;

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      out_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (out_count < 12)
        out_bytes[out_count] = ring_out_data;
      out_count++;
      if (out_count == 12) begin
        check(awaiting, "ring port", "a packet left the node where none was sent");
        out_packet = out_bytes;
        out_packets++;
      end
    end else if (out_count > 0) begin
      if (out_count != 12 && out_count == short_length) begin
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
  longint first_edge = 0;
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

  // Cut read, then a read at the minimum gap
  // A catalog read cut after its address is followed, four idle cycles later, by a whole read of
  // ID. With the first request and its acknowledge both taken late, the acknowledge can come too
  // late for the second address load, and the node then refuses the second read while the core
  // runs. That refusal is accepted. A second read that is done with other data than ID's, leaves
  // with its data changed, or makes the core perform anything but the two reads fails.
  // Note that an extra ring_clk edge at the acknowledge stands for up to a whole ring_clk cycle of
  // delay. At 150 MHz that is more than the crossing bound of one clk period allows, so a refusal
  // there shows the safe answer but not a case that the layout can reach.
  localparam logic [15:0] CUT_ADDRESS = 16'h0105;
  localparam logic [63:0] SECOND_DATA = 64'hA55A_0FF0_3CC3_9669;
  localparam int CUT_LENGTH = 3;
  localparam int CUT_IDLE = 4;

  string pair_outcomes[$];

  task automatic cut_read_case(input int late);
    logic [7:0] stream [CUT_LENGTH + CUT_IDLE + 12];
    bit stream_valid [CUT_LENGTH + CUT_IDLE + 12];
    int second_start;
    int log_start;
    longint out_at_start;
    longint short_at_start;
    longint timeout;
    logic [7:0] status;
    logic [63:0] data;
    logic [16:0] access;
    string outcome;
    int reads;
    int writes;
    start_case($sformatf("cut read then read, late capture %0d", late), 0, 0);

    // build the byte stream of both packets
    second_start = CUT_LENGTH + CUT_IDLE;
    foreach (stream[k]) begin
      stream[k] = 8'h00;
      stream_valid[k] = k < CUT_LENGTH || k >= second_start;
    end
    stream[1] = CUT_ADDRESS[15:8];
    stream[2] = CUT_ADDRESS[7:0];
    stream[second_start + 1] = ID[15:8];
    stream[second_start + 2] = ID[7:0];
    for (int k = 0; k < 8; k++)
      stream[second_start + 3 + k] = SECOND_DATA[63 - 8*k -: 8];

    // wait for the gap after the setup read
    @(posedge ring_clk);
    while (ring_edges + 1 <= last_in_edge + RING_GAP)
      @(posedge ring_clk);
    #1.0;
    first_edge = ring_edges + 1;
    out_at_start = out_packets;
    short_at_start = short_packets;
    log_start = access_log.size();
    short_length = CUT_LENGTH;
    awaiting = 1'b1;
    request_late = late;
    ack_late = late;

    // Drive both packets. Each read is requested at the edge after its byte 2.
    foreach (stream[k]) begin
      ring_in_valid = stream_valid[k];
      ring_in_data = stream[k];
      @(posedge ring_clk);
      if (ring_edges == first_edge + 3 || ring_edges == first_edge + second_start + 3)
        requested++;
      #1.0;
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    last_in_edge = ring_edges;

    // wait for the second packet and for any late core access
    timeout = ring_edges + 40;
    while (out_packets == out_at_start && ring_edges < timeout)
      @(posedge ring_clk);
    repeat (8) @(posedge ring_clk);
    awaiting = 1'b0;
    check(short_packets == short_at_start + 1, "ring port",
          $sformatf("the cut read did not leave as %0d bytes", CUT_LENGTH));
    check(out_packets == out_at_start + 1, "ring port", "the second read never left the node");

    // judge the second read at the ports
    status = out_packet[11];
    for (int k = 0; k < 8; k++)
      data[63 - 8*k -: 8] = out_packet[3 + k];
    check(out_packet[0] === 8'h40, "ring port", $sformatf("header left as %h", out_packet[0]));
    check(out_packet[1] === ID[15:8] && out_packet[2] === ID[7:0], "ring port", "address changed");
    if (status === DONE && data === ID_VALUE) begin
      outcome = "served";
    end else if (status === REFUSED && data === SECOND_DATA) begin
      outcome = "refused";
    end else begin
      outcome = "unsafe";
      check(1'b0, "unsafe outcome", $sformatf("second read left with status %h and data %h", status, data));
    end

    // judge the core accesses
    if (INSIDE) begin
      reads = 0;
      writes = 0;
      for (int k = log_start; k < access_log.size(); k++) begin
        access = access_log[k];
        if (access[16]) begin
          writes++;
        end else begin
          reads++;
          if (reads == 1)
            check(access[15:0] == CUT_ADDRESS, "cut read", $sformatf("the first core read is of %h", access[15:0]));
          else
            check(access[15:0] == ID, "repeated access", $sformatf("core read %0d of the pair is of %h", reads,
                                                                   access[15:0]));
        end
      end
      check(writes == 0, "unsafe outcome", $sformatf("the core performed %0d writes for two reads", writes));
      check(reads >= 1, "cut read", "not performed");
      check(reads <= 2, "repeated access", $sformatf("the core performed %0d reads for two", reads));
      if (outcome == "served")
        check(reads == 2, "unsafe outcome", "the second read was done with no core read behind it");
      else if (outcome == "refused")
        check(reads == 1, "unsafe outcome", "the second read was refused but performed");
    end
    $display("  second read %s at %0.3f ns, late capture %0d: status %h data %h", outcome, clk_period, late,
             status, data);
    case_outcome = {"second read ", outcome};
    pair_outcomes.push_back($sformatf("late capture %0d: %s", late, outcome));

    // show that the node and the core take the next read
    expect_read(ID, 64'hFFFF_FFFF_FFFF_FFFF, ID_VALUE, "read after the pair");
    end_case();
  endtask

  // Main sequence

  initial begin
    trace = $test$plusargs("trace");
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
    for (int late = 0; late <= (INSIDE ? 2 : 0); late++) begin
      if (selected < 0 || selected == case_index)
        cut_read_case(late);
      case_index++;
    end

    $display("%0d cases, %0d failed, %0d cycles", case_index, failed_cases.size(), cycle);
    if (INSIDE)
      $display("%0d core accesses for %0d requests", accepted, requested);
    foreach (pair_outcomes[k])
      $display("  cut read then read at %0.3f ns, %s", clk_period, pair_outcomes[k]);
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
