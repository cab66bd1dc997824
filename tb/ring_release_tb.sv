// Ring reset release testbench

`timescale 1ns / 1ps

module ring_release_tb;

  localparam real RING_PERIOD = 33.333;
  localparam real RESET_LENGTH = 4.0 * RING_PERIOD;
  localparam real RESET_OFFSET = RING_PERIOD / 4.0;

  // Edges are counted from the last ring_clk edge at which ring_rst_n is sampled low (edge 0). The
  // pin falls a quarter period after edge -4 and rises a quarter period after edge 0, so it is low
  // for exactly the minimum length.
  localparam int RESET_FALL_EDGE = -4;
  localparam int READY_EDGE = 3;
  localparam int FIRST_START = -6;
  localparam int LAST_START = 3;
  localparam int RING_GAP = 4;
  localparam int NODE_DELAY = 7;
  localparam int WINDOW_FIRST = -8;
  localparam int WINDOW_LAST = 48;
  localparam int WINDOW = WINDOW_LAST - WINDOW_FIRST + 1;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] A_XY = 16'h0011;
  localparam logic [63:0] ID_VALUE = 64'h0000_0000_5444_4531;
  localparam logic [7:0] DONE = 8'h01;

  // packet headers
  localparam int PASSING = 0;
  localparam int OWN_READ = 1;
  localparam int OWN_WRITE = 2;

  // Every byte after the header looks like a header with the spent bit clear, so a node that takes
  // any of them as byte 0 changes it. Each header has its own data, so that each of bytes 1 to 8 is
  // a read header (00, or 20 with the reserved bit) in at least one packet, and that read would be
  // requested inside the tail. The other bytes are passing headers and write headers to A_XY
  // (80 00 11). The data of every read that follows is replaced by a value that it does not hold.
  localparam logic [63:0] PASSING_DATA = 64'h0000_1180_0011_2001;
  localparam logic [63:0] READ_DATA = 64'h1180_0000_1100_0011;
  localparam logic [63:0] WRITE_DATA = 64'h2011_8000_1100_2001;
  localparam logic [63:0] FILLER = 64'h8000_1120_0100_1180;

  // clocks and resets
  real clk_period = 8.333;
  real ring_phase = 5.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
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
  int case_index = 0;
  int case_failures = 0;
  int failures = 0;
  int traced = 0;
  string failed_cases[$];
  bit trace = 1'b0;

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

  // Packets

  function automatic logic [95:0] packet(input logic [7:0] header, input logic [15:0] address,
                                         input logic [63:0] data);
    return {header, address, data, 8'h00};
  endfunction

  function automatic logic [7:0] byte_of(input logic [95:0] bytes, input int k);
    return bytes[95 - 8*k -: 8];
  endfunction

  function automatic bit own_header(input logic [7:0] header);
    return !header[6] && header[4:0] == 5'd0;
  endfunction

  // forward a packet that the node takes or passes, with the core up and out of init
  function automatic logic [95:0] handled(input logic [95:0] sent, input logic [63:0] read_value);
    logic [95:0] left;
    logic [7:0] header;
    left = sent;
    header = byte_of(sent, 0);
    if (own_header(header)) begin
      left[95:88] = header | 8'h40;
      if (!header[7])
        left[71:8] = read_value;
      left[7:0] = DONE;
    end else if (!header[6]) begin
      left[92:88] = header[4:0] - 5'd1;
    end
    return left;
  endfunction

  function automatic string kind_name(input int kind);
    string name;
    if (kind == PASSING)
      name = "passing header";
    else if (kind == OWN_READ)
      name = "own read";
    else
      name = "own write";
    return name;
  endfunction

  function automatic logic [95:0] tail_packet(input int kind);
    logic [95:0] bytes;
    if (kind == PASSING)
      bytes = packet(8'h03, 16'h0116, PASSING_DATA);
    else if (kind == OWN_READ)
      bytes = packet(8'h00, ID, READ_DATA);
    else
      bytes = packet(8'h80, A_XY, WRITE_DATA);
    return bytes;
  endfunction

  // Window of ring edges
  // Up to two packets are placed in a window of ring edges, each lost to the ring reset or handled
  // normally. The bench drives them, records ring_out at the falling edge after every rising edge,
  // and judges each edge against the byte that entered seven edges before.
  int slot_count = 0;
  int slot_start [2];
  logic [95:0] slot_sent [2];
  logic [95:0] slot_left [2];
  bit slot_lost [2];
  string slot_check [2];

  logic stream_valid [WINDOW];
  logic [7:0] stream_data [WINDOW];
  logic seen_valid [WINDOW];
  logic [7:0] seen_data [WINDOW];
  logic seen_request [WINDOW];
  logic seen_reset [WINDOW];
  int request_rises[$];
  longint base_edge = 0;
  bit window_open = 1'b0;
  bit window_reset = 1'b0;

  task automatic add_slot(input int start, input logic [95:0] sent, input bit lost, input logic [63:0] read_value,
                          input string name);
    slot_start[slot_count] = start;
    slot_sent[slot_count] = sent;
    slot_left[slot_count] = lost ? sent : handled(sent, read_value);
    slot_lost[slot_count] = lost;
    slot_check[slot_count] = name;
    slot_count++;
  endtask

  always @(negedge ring_clk) begin
    int r;
    r = int'(ring_edges - base_edge);
    if (window_open && r >= WINDOW_FIRST && r <= WINDOW_LAST) begin
      seen_valid[r - WINDOW_FIRST] = ring_out_valid;
      seen_data[r - WINDOW_FIRST] = ring_out_data;
      seen_reset[r - WINDOW_FIRST] = ring_rst_n;
`ifdef RING_RELEASE_PORTS_ONLY
      seen_request[r - WINDOW_FIRST] = 1'b0;
`else
      seen_request[r - WINDOW_FIRST] = dut.xreq;
`endif
    end
  end

  // A sign-off that rebuilds the design without its hierarchy defines RING_RELEASE_PORTS_ONLY, and
  // accesses are then seen only in the forwarded bytes and in the registers read back.
`ifdef RING_RELEASE_PORTS_ONLY
  localparam bit INSIDE = 1'b0;
`else
  localparam bit INSIDE = 1'b1;

  always @(posedge dut.xreq) begin
    if (window_open)
      request_rises.push_back(int'(ring_edges - base_edge));
  end
`endif

  // drive one window, with the ring reset or without it
  task automatic run_window(input bit with_reset);
    int i;
    for (int k = 0; k < WINDOW; k++) begin
      stream_valid[k] = 1'b0;
      stream_data[k] = 8'h00;
      seen_valid[k] = 1'bx;
      seen_data[k] = 8'hxx;
      seen_request[k] = 1'bx;
      seen_reset[k] = 1'bx;
    end
    for (int s = 0; s < slot_count; s++)
      for (int k = 0; k < 12; k++) begin
        i = slot_start[s] + k - WINDOW_FIRST;
        stream_valid[i] = 1'b1;
        stream_data[i] = byte_of(slot_sent[s], k);
      end
    request_rises.delete();
    window_reset = with_reset;

    // Inputs change 1 ns after the edge before the one that samples them.
    @(posedge ring_clk);
    base_edge = ring_edges + 1 - longint'(WINDOW_FIRST);
    window_open = 1'b1;
    for (int r = WINDOW_FIRST; r <= WINDOW_LAST; r++) begin
      #1.0;
      ring_in_valid = stream_valid[r - WINDOW_FIRST];
      ring_in_data = stream_data[r - WINDOW_FIRST];
      if (with_reset && (r - 1 == RESET_FALL_EDGE || r - 1 == 0)) begin
        #(RESET_OFFSET - 1.0);
        ring_rst_n = r - 1 == 0;
      end
      @(posedge ring_clk);
    end
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    #1.0;
    window_open = 1'b0;
  endtask

  function automatic string shown(input int i);
    string text;
    if (seen_valid[i] === 1'b1)
      text = $sformatf("%h", seen_data[i]);
    else if (seen_valid[i] === 1'b0)
      text = "--";
    else
      text = "xx";
    return text;
  endfunction

  function automatic string append(input string text, input string item);
    string joined;
    if (text.len() == 0)
      joined = item;
    else
      joined = {text, " ", item};
    return joined;
  endfunction

  task automatic print_trace();
    string line;
    if (window_reset)
      $display("  trace from edge %0d, edge 0 the last with ring_rst_n low (in: byte sampled at the edge, out: after it)",
               WINDOW_FIRST);
    else
      $display("  trace from edge %0d, byte 0 at edge 0 (in: byte sampled at the edge, out: after it)", WINDOW_FIRST);
    for (int r = WINDOW_FIRST; r <= WINDOW_LAST; r++) begin
      int i;
      i = r - WINDOW_FIRST;
      if (stream_valid[i] !== 1'b1 && seen_valid[i] === 1'b0 && seen_request[i] === 1'b0 && seen_reset[i] === 1'b1
          && !(window_reset && r >= RESET_FALL_EDGE && r <= READY_EDGE))
        continue;
      if (stream_valid[i])
        line = $sformatf("    edge %3d: in %h, out %s", r, stream_data[i], shown(i));
      else
        line = $sformatf("    edge %3d: in --, out %s", r, shown(i));
      if (INSIDE)
        line = {line, $sformatf(", xreq %b", seen_request[i])};
      line = {line, $sformatf(", ring_rst_n %b", seen_reset[i])};
      $display("%s", line);
    end
    if (INSIDE)
      foreach (request_rises[k])
        $display("    xreq rose at edge %0d", request_rises[k]);
  endtask

  // judge the window at ring_out and at the request
  task automatic judge_window();
    int failures_before;
    int slot;
    int k;
    int e;
    int first_judged;
    int quiet_end;
    int wanted;
    int count;
    logic [7:0] due;
    bit ok;
    bit dropped;
    string got;
    string expected;
    string extras;
    failures_before = case_failures;

    // forwarded bytes of each packet
    for (int s = 0; s < slot_count; s++) begin
      ok = 1'b1;
      got = "";
      expected = "";
      first_judged = -1;
      for (k = 0; k < 12; k++) begin
        e = slot_start[s] + k;
        if (slot_lost[s] && e < 1)
          continue;
        if (first_judged < 0)
          first_judged = k;
        due = byte_of(slot_left[s], k);
        dropped = slot_lost[s] && e < READY_EDGE;
        got = append(got, shown(e + NODE_DELAY - WINDOW_FIRST));
        expected = append(expected, dropped ? "--" : $sformatf("%h", due));
        if (dropped)
          ok &= seen_valid[e + NODE_DELAY - WINDOW_FIRST] === 1'b0;
        else
          ok &= seen_valid[e + NODE_DELAY - WINDOW_FIRST] === 1'b1 && seen_data[e + NODE_DELAY - WINDOW_FIRST] === due;
      end
      if (slot_lost[s])
        check(ok, slot_check[s],
              $sformatf("bytes %0d to 11 (edges %0d to %0d) left as %s, expected %s (-- dropped)", first_judged,
                        slot_start[s] + first_judged, slot_start[s] + 11, got, expected));
      else
        check(ok, slot_check[s], $sformatf("packet from edge %0d left as %s, expected %s", slot_start[s], got,
                                           expected));
    end

    // bytes where none was due
    extras = "";
    for (int r = WINDOW_FIRST; r <= WINDOW_LAST; r++) begin
      e = r - NODE_DELAY;
      slot = -1;
      for (int s = 0; s < slot_count; s++)
        if (e >= slot_start[s] && e < slot_start[s] + 12)
          slot = s;
      if (slot >= 0 && !(slot_lost[slot] && e < 1))
        continue;
      if (seen_valid[r - WINDOW_FIRST] !== 1'b0) begin
        if (slot >= 0)
          extras = {extras, $sformatf(" %s after edge %0d (byte %0d of the lost packet, edge %0d);",
                                      shown(r - WINDOW_FIRST), r, e - slot_start[slot], e)};
        else
          extras = {extras, $sformatf(" %s after edge %0d;", shown(r - WINDOW_FIRST), r)};
      end
    end
    check(extras == "", "extra byte", $sformatf("ring_out carried a byte where none was due:%s", extras));

    // Between the release and the first packet handled normally, the node must raise no request.
    // After it, every packet taken must raise the request once.
    if (INSIDE) begin
      quiet_end = WINDOW_LAST + 1;
      wanted = 0;
      for (int s = 0; s < slot_count; s++)
        if (!slot_lost[s]) begin
          if (slot_start[s] < quiet_end)
            quiet_end = slot_start[s];
          if (own_header(byte_of(slot_sent[s], 0)))
            wanted++;
        end
      for (int r = WINDOW_FIRST; r < quiet_end; r++)
        if (seen_request[r - WINDOW_FIRST] !== 1'b0) begin
          check(1'b0, "core request",
                $sformatf("xreq is %b after edge %0d, before the packet at edge %0d", seen_request[r - WINDOW_FIRST],
                          r, quiet_end));
          break;
        end
      count = 0;
      foreach (request_rises[j])
        if (request_rises[j] < quiet_end)
          check(1'b0, "core request", $sformatf("xreq rose at edge %0d, before the packet at edge %0d",
                                                 request_rises[j], quiet_end));
        else
          count++;
      check(count == wanted, "request count",
            $sformatf("xreq rose %0d times from edge %0d for %0d packets taken", count, quiet_end, wanted));
    end

    if (case_failures > failures_before && (trace || traced < 4)) begin
      traced++;
      print_trace();
    end else if (trace) begin
      print_trace();
    end
  endtask

  // one access with the ring running normally
  task automatic access(input logic [95:0] sent, input logic [63:0] read_value, input string name);
    slot_count = 0;
    add_slot(0, sent, 1'b0, read_value, name);
    run_window(1'b0);
    judge_window();
  endtask

  // Cases

  int selected = -1;
  logic [63:0] a_xy_value = 64'h0;

  task automatic start_case(input string name);
    case_name = name;
    case_failures = 0;
    $display("case %0d: %s", case_index, name);
  endtask

  task automatic end_case();
    if (case_failures == 0) begin
      $display("case %0d passed: %s", case_index, case_name);
    end else begin
      $display("case %0d failed: %s, %0d checks", case_index, case_name, case_failures);
      failed_cases.push_back(case_name);
    end
    case_index++;
  endtask

  task automatic wait_init();
    longint start;
    start = cycle;
    while (evt_ready !== 1'b1 && cycle - start < 2000)
      @(negedge clk);
    check(evt_ready === 1'b1, "init", "evt_ready still low 2000 cycles after rst_n release");
  endtask

  // Release the ring reset under a packet whose byte 0 arrives at the given edge. A packet that
  // starts before edge 3 is lost and its tail must pass unchanged, and a packet from edge 3 on is
  // handled normally. A read of ID follows at the minimum gap and must be served. A_XY is set
  // before and read back after, because a write taken from the tail would change it.
  task automatic release_case(input int kind, input int start);
    logic [95:0] tail;
    logic [63:0] before_value;
    string tail_check;
    string readback_check;
    bit lost;
    lost = start < READY_EDGE;
    tail_check = "tail forwarded";
    readback_check = "register kept";
    if (!lost)
      tail_check = "served at edge 3";
    if (!lost && kind == OWN_WRITE)
      readback_check = "register written";
    start_case($sformatf("%s, byte 0 at edge %0d", kind_name(kind), start));

    // set A_XY to a value of this case
    before_value = 64'h0A00 + 64'(case_index);
    access(packet(8'h80, A_XY, before_value), 64'h0, "setup");
    a_xy_value = before_value;

    // release the ring reset under the packet
    tail = tail_packet(kind);
    slot_count = 0;
    add_slot(start, tail, lost, kind == OWN_READ ? ID_VALUE : 64'h0, tail_check);
    add_slot(start + 12 + RING_GAP, packet(8'h00, ID, FILLER), 1'b0, ID_VALUE, "next read served");
    $display("  ring_rst_n low from edge %0d to edge 0, packet %h from edge %0d, ID read from edge %0d",
             RESET_FALL_EDGE + 1, tail, start, start + 12 + RING_GAP);
    run_window(1'b1);
    judge_window();
    if (!lost && kind == OWN_WRITE)
      a_xy_value = {48'h0, tail[23:8]};

    // read A_XY back
    access(packet(8'h00, A_XY, FILLER), a_xy_value, readback_check);
    end_case();
  endtask

  // Main sequence

  initial begin
    trace = $test$plusargs("trace");
    void'($value$plusargs("case=%d", selected));
    #1.0;
    $display("ring release bench: clk %0.3f ns, ring_clk %0.3f ns, ring_clk phase %0.3f ns, resets %0.1f ns",
             clk_period, RING_PERIOD, ring_phase, RESET_LENGTH);
    if (!INSIDE)
      $display("ports only: accesses judged by the forwarded bytes and the registers read back");

    // release both resets and wait for init
    #(RESET_LENGTH);
    @(posedge ring_clk);
    #(RESET_OFFSET);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    start_case("read of ID after both resets");
    wait_init();
    access(packet(8'h00, ID, FILLER), ID_VALUE, "served");
    end_case();

    for (int kind = PASSING; kind <= OWN_WRITE; kind++)
      for (int start = FIRST_START; start <= LAST_START; start++) begin
        if (selected < 0 || selected == case_index)
          release_case(kind, start);
        else
          case_index++;
      end

    $display("%0d cases, %0d failed, %0d ring edges", case_index, failed_cases.size(), ring_edges);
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
    #(3_000_000.0);
    $display("BENCH FAIL");
    $fatal(1, "watchdog: 3 ms of simulated time");
  end

endmodule
