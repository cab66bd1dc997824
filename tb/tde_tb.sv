// Pembina-TDE testbench

`timescale 1ns / 1ps

module tde_tb;

  localparam int SCRIPT_WORDS = 65536;
  localparam int MAX_PACKETS = 16384;
  // A forwarded byte is launched this many ring_clk edges after the edge that samples it.
  // Edges from sampling a ring byte to launching it: eight registers in the node
  parameter int RING_LATENCY = 7;
  localparam real RING_PERIOD = 33.333;
  localparam int ERROR_LIMIT = 30;

  // script operations, as written by tests/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_PHASE = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_ONEOF = 8'h04;
  localparam logic [7:0] OP_PACKET = 8'h05;
  localparam logic [7:0] OP_EVENTS = 8'h06;
  localparam logic [7:0] OP_RANDOM = 8'h07;
  localparam logic [7:0] OP_ALERTS = 8'h08;
  localparam logic [7:0] OP_DRAIN = 8'h09;
  localparam logic [7:0] OP_WAIT = 8'h0A;
  localparam logic [7:0] OP_READY = 8'h0B;
  localparam logic [7:0] OP_ASSERT = 8'h0C;
  localparam logic [7:0] OP_RELEASE = 8'h0D;
  localparam logic [7:0] OP_INIT = 8'h0E;
  localparam logic [7:0] OP_SYNC = 8'h0F;
  localparam logic [7:0] OP_WINDOW = 8'h10;
  localparam logic [7:0] OP_FIGURES = 8'h11;
  localparam logic [7:0] OP_BUS = 8'h12;
  localparam logic [7:0] OP_DELAY = 8'h13;
  localparam logic [7:0] OP_GAP = 8'h14;
  localparam logic [7:0] OP_ALERT_WAIT = 8'h15;
  localparam logic [7:0] OP_FILL = 8'h16;

  // packet outcomes
  localparam int DONE = 0;
  localparam int REFUSED = 1;
  localparam int EITHER = 2;
  localparam int ANY = 3;

  // packet states
  localparam int QUEUED = 0;
  localparam int SENDING = 1;
  localparam int FLYING = 2;
  localparam int CHECKED = 3;
  localparam int LOST = 4;

  // alert sink modes
  localparam int READY_RANDOM = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_LOW = 2;

  // clocks and resets
  real clk_period = 8.333;
  real ring_phase = 5.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  event clk_drive;
  event ring_drive_edge;
  longint cycle = 0;
  longint redge = 0;
  real ring_edge_time = 0.0;

  // ports
  logic evt_valid;
  logic evt_ready;
  logic [31:0] evt_data;
  logic evt_mark;
  logic alert_valid;
  logic alert_ready;
  logic [63:0] alert_data;
  logic [135:0] mmw_in;
  logic [135:0] mmw_out;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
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

  int port_errors;

  tde_port_checks checks (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_mark(evt_mark),
    .alert_valid(alert_valid),
    .alert_ready(alert_ready),
    .alert_data(alert_data),
    .mmw_in(mmw_in),
    .mmw_out(mmw_out),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .errors(port_errors)
  );

  // Run control

  string test_name = "detect";
  int seed = 1;
  int errors = 0;
  int lanes = 0;
  logic [31:0] rng_state = 32'h2545_F491;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function logic [31:0] rand32();
    rng_state = xorshift(rng_state);
    return rng_state;
  endfunction

  function void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("%0d errors, stopping", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Clock generators

  // Inputs change 1 ns after the rising edge and are sampled at the falling edge, where they
  // hold what the next rising edge will see. Sampling and driving in the same time steps as
  // the edges keeps the number of simulator time steps per cycle at three.
  initial begin
    real half;
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.3f ns", clk_period);
    half = clk_period / 2.0;
    #(half);
    forever begin
      #(half);
      cycle++;
      clk = 1'b1;
      #1.0;
      checks.sample_core();
      -> clk_drive;
      #(half - 1.0);
      clk = 1'b0;
    end
  end

  // place the ring clock at a phase taken from the seed
  initial begin
    int ring_seed;
    ring_seed = 1;
    void'($value$plusargs("seed=%d", ring_seed));
    ring_phase = 1.0 + real'(xorshift(32'h6A09_E667 ^ 32'(ring_seed)) % 31000) / 1000.0;
    #(ring_phase);
    forever begin
      #(RING_PERIOD / 2.0);
      redge++;
      ring_edge_time = $realtime;
      ring_clk = 1'b1;
      #1.0;
      checks.sample_ring();
      -> ring_drive_edge;
      #(RING_PERIOD / 2.0 - 1.0);
      ring_clk = 1'b0;
    end
  end

  // Event source

  typedef struct packed {
    logic [31:0] serial;
    logic [15:0] pace;
    logic mark;
    logic [31:0] data;
  } item_t;

  item_t evq[$];
  logic [31:0] item_serial = 0;
  logic [31:0] offered_serial = 32'hFFFF_FFFF;
  logic [31:0] done_serial = 0;
  logic [31:0] flushed_serial = 0;
  longint last_offer = 0;
  int random_gap = 0;
  longint transfers = 0;
  longint markers_sent = 0;
  bit window_open = 1'b0;
  longint window_count = 0;
  longint window_first = -1;
  longint window_last = -1;

  function void push_item(input logic mark, input logic [31:0] data, input logic [15:0] pace);
    item_t item;
    item_serial++;
    item.serial = item_serial;
    item.pace = pace;
    item.mark = mark;
    item.data = data;
    evq.push_back(item);
  endfunction

  initial begin
    bit accepted;
    bit offer;
    evt_valid = 1'b0;
    evt_mark = 1'b0;
    evt_data = 32'h0;
    forever begin
      @(negedge clk);
      accepted = 1'b0;
      if (evt_valid === 1'b1 && evt_ready === 1'b1 && rst_n === 1'b1) begin
        accepted = 1'b1;
        transfers++;
        if (evt_mark)
          markers_sent++;
        if (window_open) begin
          window_count++;
          if (window_first < 0)
            window_first = cycle + 1;
          window_last = cycle + 1;
        end
        if (evq.size() > 0 && evq[0].serial == offered_serial) begin
          done_serial = offered_serial;
          void'(evq.pop_front());
        end
      end
      @(clk_drive);
      if (evq.size() == 0) begin
        evt_valid = 1'b0;
      end else if (evt_valid && !accepted && evq[0].serial == offered_serial) begin
        evt_valid = 1'b1;
      end else begin
        if (evq[0].pace == 16'h0)
          offer = 1'b1;
        else if (evq[0].pace == 16'hFFFF)
          offer = cycle >= last_offer + random_gap;
        else
          offer = cycle >= last_offer + evq[0].pace;
        if (offer) begin
          evt_valid = 1'b1;
          evt_mark = evq[0].mark;
          evt_data = evq[0].data;
          offered_serial = evq[0].serial;
          last_offer = cycle;
          random_gap = int'(rand32() % 6);
        end else begin
          evt_valid = 1'b0;
        end
      end
    end
  end

  // Alert sink

  logic [63:0] expq[$];
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  longint alerts_received = 0;

  function string alert_text(input logic [63:0] word);
    return $sformatf("kind %0d index %0d cx %0d cy %0d flux %0d interval %0d",
                     word[63:62], word[61:54], word[53:44], word[43:34], word[33:14], word[9:0]);
  endfunction

  initial begin
    logic [63:0] expected;
    alert_ready = 1'b0;
    forever begin
      @(negedge clk);
      if (alert_valid === 1'b1 && alert_ready === 1'b1 && rst_n === 1'b1) begin
        alerts_received++;
        if (expq.size() == 0) begin
          fail($sformatf("unexpected alert %h (%s)", alert_data, alert_text(alert_data)));
        end else begin
          expected = expq.pop_front();
          if (alert_data !== expected)
            fail($sformatf("alert %0d is %h (%s), expected %h (%s)", alerts_received, alert_data,
                           alert_text(alert_data), expected, alert_text(expected)));
        end
      end
      @(clk_drive);
      case (ready_mode)
        READY_HIGH: alert_ready = 1'b1;
        READY_LOW: alert_ready = 1'b0;
        default: alert_ready = (rand32() % 100) < ready_percent;
      endcase
    end
  end

  // Memory write bus

  bit bus_quiet = 1'b1;

  initial begin
    mmw_in = {17{8'hA5}};
    forever begin
      wait (!bus_quiet);
      @(clk_drive);
      if (!bus_quiet) begin
        for (int k = 0; k < 17; k++)
          if (rand32() % 4 == 0)
            mmw_in[8*k +: 8] = rand32() % 256;
      end
    end
  end

  // Register ring master and monitor

  logic [7:0] pk_in [MAX_PACKETS][12];
  logic [7:0] pk_out [MAX_PACKETS][12];
  int pk_len [MAX_PACKETS];
  int pk_expect [MAX_PACKETS];
  int pk_state [MAX_PACKETS];
  logic [63:0] pk_mask [MAX_PACKETS];
  logic [63:0] pk_value [MAX_PACKETS][4];
  int pk_values [MAX_PACKETS];
  logic [63:0] pk_read [MAX_PACKETS];
  logic [7:0] pk_status [MAX_PACKETS];
  bit pk_in_reset [MAX_PACKETS];
  bit pk_force [MAX_PACKETS];
  int packets = 0;
  int send_q[$];
  int exp_slot [longint];
  int current = -1;
  int current_byte = 0;
  longint last_byte_edge = -100;
  longint ring_ok_edge = 1 << 30;
  int ring_gap = 6;
  int flying = 0;
  longint refused_count = 0;
  bit trace = 1'b0;

  function void finish_packet(input int id, input int state);
    if (pk_state[id] == FLYING || pk_state[id] == SENDING)
      flying--;
    pk_state[id] = state;
  endfunction

  function string packet_text(input int id);
    return $sformatf("packet %0d (header %h address %h%h)", id, pk_in[id][0], pk_in[id][1], pk_in[id][2]);
  endfunction

  function void check_packet(input int id);
    logic [7:0] header;
    logic [63:0] data;
    logic [63:0] sent;
    bit taken;
    bit matched;
    header = pk_in[id][0];
    taken = header[4:0] == 5'd0 && !header[6] && pk_len[id] == 12;
    for (int k = 0; k < 8; k++) begin
      data[63 - 8*k -: 8] = pk_out[id][3 + k];
      sent[63 - 8*k -: 8] = pk_in[id][3 + k];
    end
    pk_read[id] = data;
    if (trace)
      $display("  %0.1f ns cycle %0d: %s returned data %h status %h", $realtime, cycle, packet_text(id), data, pk_out[id][11]);
    if (header[6]) begin
      for (int k = 0; k < pk_len[id]; k++)
        if (pk_out[id][k] !== pk_in[id][k])
          fail($sformatf("%s spent, byte %0d forwarded as %h, sent %h", packet_text(id), k, pk_out[id][k], pk_in[id][k]));
    end else if (header[4:0] != 5'd0) begin
      if (pk_out[id][0] !== header - 8'd1)
        fail($sformatf("%s for another node, header forwarded as %h", packet_text(id), pk_out[id][0]));
      for (int k = 1; k < pk_len[id]; k++)
        if (pk_out[id][k] !== pk_in[id][k])
          fail($sformatf("%s for another node, byte %0d forwarded as %h, sent %h", packet_text(id), k, pk_out[id][k], pk_in[id][k]));
    end else if (!taken) begin
      for (int k = 0; k < pk_len[id]; k++)
        if ((pk_len[id] <= 7 || k == 1 || k == 2) && pk_out[id][k] !== pk_in[id][k])
          fail($sformatf("%s cut to %0d bytes, byte %0d forwarded as %h, sent %h", packet_text(id), pk_len[id], k, pk_out[id][k], pk_in[id][k]));
    end else begin
      pk_status[id] = pk_out[id][11];
      if (pk_out[id][0] !== (header | 8'h40))
        fail($sformatf("%s header forwarded as %h, expected %h", packet_text(id), pk_out[id][0], header | 8'h40));
      if (pk_out[id][1] !== pk_in[id][1] || pk_out[id][2] !== pk_in[id][2])
        fail($sformatf("%s address forwarded as %h%h", packet_text(id), pk_out[id][1], pk_out[id][2]));
      if (pk_out[id][11] !== 8'h01 && pk_out[id][11] !== 8'h02)
        fail($sformatf("%s status byte %h, neither done nor refused", packet_text(id), pk_out[id][11]));
      else if (pk_expect[id] == DONE && pk_out[id][11] !== 8'h01)
        fail($sformatf("%s status %h, expected done", packet_text(id), pk_out[id][11]));
      else if (pk_expect[id] == REFUSED && pk_out[id][11] !== 8'h02)
        fail($sformatf("%s status %h, expected refused", packet_text(id), pk_out[id][11]));
      if (pk_out[id][11] === 8'h02)
        refused_count++;
      if (header[7]) begin
        if (data !== sent)
          fail($sformatf("%s write data forwarded as %h, sent %h", packet_text(id), data, sent));
      end else if (pk_out[id][11] === 8'h01 && pk_values[id] > 0) begin
        matched = 1'b0;
        for (int k = 0; k < pk_values[id]; k++)
          if ((data & pk_mask[id]) === pk_value[id][k])
            matched = 1'b1;
        if (!matched) begin
          if (pk_values[id] == 1)
            fail($sformatf("%s read %h, expected %h under mask %h", packet_text(id), data, pk_value[id][0], pk_mask[id]));
          else
            fail($sformatf("%s read %h under mask %h, none of the %0d allowed values (first %h, second %h)",
                           packet_text(id), data & pk_mask[id], pk_mask[id], pk_values[id], pk_value[id][0], pk_value[id][1]));
        end
      end
    end
    finish_packet(id, CHECKED);
  endfunction

  function void ring_monitor(input longint slot);
    int id;
    int index;
    if (ring_rst_n !== 1'b1) begin
      // the port checks cover the reset itself
    end else if (ring_out_valid === 1'b1) begin
      if (!exp_slot.exists(slot)) begin
        fail($sformatf("ring byte %h forwarded where none was due", ring_out_data));
      end else begin
        id = exp_slot[slot] >> 4;
        index = exp_slot[slot] & 15;
        exp_slot.delete(slot);
        pk_out[id][index] = ring_out_data;
        if (index == pk_len[id] - 1)
          check_packet(id);
      end
    end else if (ring_out_valid === 1'b0) begin
      if (exp_slot.exists(slot)) begin
        id = exp_slot[slot] >> 4;
        index = exp_slot[slot] & 15;
        exp_slot.delete(slot);
        fail($sformatf("%s byte %0d not launched %0d ring_clk edges after it was sampled", packet_text(id), index, RING_LATENCY));
        if (index == pk_len[id] - 1)
          finish_packet(id, LOST);
      end
    end else begin
      fail("ring_out_valid unknown");
    end
  endfunction

  function void ring_drive();
    longint arrival;
    arrival = redge + 1;
    if (current < 0 && send_q.size() > 0 && (arrival >= ring_ok_edge || pk_force[send_q[0]])
        && arrival > last_byte_edge + ring_gap) begin
      current = send_q.pop_front();
      current_byte = 0;
      pk_state[current] = SENDING;
      pk_in_reset[current] = ring_rst_n !== 1'b1;
      flying++;
    end
    if (current >= 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = pk_in[current][current_byte];
      if (ring_rst_n === 1'b1 && arrival >= ring_ok_edge)
        exp_slot[arrival + RING_LATENCY + 1] = current * 16 + current_byte;
      else
        pk_in_reset[current] = 1'b1;
      last_byte_edge = arrival;
      current_byte++;
      if (current_byte == pk_len[current]) begin
        if (pk_in_reset[current])
          finish_packet(current, LOST);
        else
          pk_state[current] = FLYING;
        current = -1;
      end
    end else begin
      ring_in_valid = 1'b0;
    end
  endfunction

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    forever begin
      @(negedge ring_clk);
      ring_monitor(redge + 1);
      @(ring_drive_edge);
      ring_drive();
    end
  end

  function int new_packet(input logic [7:0] header, input logic [15:0] addr, input logic [63:0] data,
                          input logic [7:0] status, input int length, input int outcome);
    int id;
    id = packets;
    packets++;
    if (packets >= MAX_PACKETS) begin
      fail("packet table full");
      packets = 0;
    end
    pk_in[id][0] = header;
    pk_in[id][1] = addr[15:8];
    pk_in[id][2] = addr[7:0];
    for (int k = 0; k < 8; k++)
      pk_in[id][3 + k] = data[63 - 8*k -: 8];
    pk_in[id][11] = status;
    pk_len[id] = length;
    pk_expect[id] = outcome;
    pk_state[id] = QUEUED;
    pk_values[id] = 0;
    pk_mask[id] = 64'h0;
    pk_in_reset[id] = 1'b0;
    pk_force[id] = 1'b0;
    pk_read[id] = 64'h0;
    pk_status[id] = 8'h00;
    return id;
  endfunction

  task automatic wait_packet(input int id);
    while (pk_state[id] != CHECKED && pk_state[id] != LOST)
      @(posedge ring_clk);
  endtask

  task automatic ring_read(input logic [15:0] addr, output logic [63:0] data, output logic [7:0] status);
    int id;
    id = new_packet(8'h00, addr, 64'h0, 8'h00, 12, EITHER);
    send_q.push_back(id);
    wait_packet(id);
    data = pk_read[id];
    status = pk_status[id];
  endtask

  task automatic ring_sync();
    while (send_q.size() > 0 || current >= 0 || flying > 0 || redge + 1 < ring_ok_edge)
      @(posedge ring_clk);
  endtask

  // Resets

  longint core_release_cycle = 0;

  task automatic assert_resets(input logic [7:0] which);
    if (which[0]) begin
      rst_n = 1'b0;
      flushed_serial = item_serial;
      evq.delete();
      if (expq.size() > 0)
        $display("  core reset drops %0d expected alerts", expq.size());
      expq.delete();
    end
    if (which[1]) begin
      ring_rst_n = 1'b0;
      ring_ok_edge = 1 << 30;
      foreach (exp_slot[slot])
        if (pk_state[exp_slot[slot] >> 4] == FLYING || pk_state[exp_slot[slot] >> 4] == SENDING)
          finish_packet(exp_slot[slot] >> 4, LOST);
      exp_slot.delete();
      last_byte_edge = -100;
      if (current >= 0 && !pk_in_reset[current]) begin
        finish_packet(current, LOST);
        current = -1;
        ring_in_valid = 1'b0;
      end
    end
  endtask

  task automatic release_resets(input logic [7:0] which);
    // keep the release clear of a ring_clk edge, so that the third edge after it is well defined
    if (which[1]) begin
      while ($realtime - ring_edge_time < 0.5 || ring_edge_time + RING_PERIOD - $realtime < 0.5)
        #0.25;
    end
    if (which[0]) begin
      rst_n = 1'b1;
      core_release_cycle = cycle;
    end
    if (which[1]) begin
      ring_rst_n = 1'b1;
      ring_ok_edge = redge + 3;
    end
  endtask

  task automatic wait_init();
    longint start;
    start = cycle;
    while (evt_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > 4000) begin
        fail("evt_ready still low 4000 cycles after rst_n release");
        return;
      end
    end
    $display("  init took %0d cycles after rst_n release", cycle - core_release_cycle);
    if (cycle - core_release_cycle > 530)
      fail($sformatf("init took %0d cycles, the bank clear is 512", cycle - core_release_cycle));
  endtask

  // Script

  logic [63:0] script [SCRIPT_WORDS];
  int pc = 0;

  function logic [63:0] next_word();
    logic [63:0] word;
    word = script[pc];
    pc++;
    return word;
  endfunction

  task automatic drain(input logic [63:0] status, input logic [63:0] mask, input logic [31:0] intervals,
                       input bit settle);
    longint start;
    logic [63:0] data;
    logic [63:0] count;
    logic [7:0] outcome;
    int polls;
    int unanswered;
    start = cycle;
    while (evq.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 400000) begin
        fail($sformatf("%0d transfers still waiting after 400000 cycles", evq.size()));
        evq.delete();
      end
    end
    while (expq.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 400000) begin
        fail($sformatf("%0d alerts never arrived, next expected %h (%s)", expq.size(), expq[0], alert_text(expq[0])));
        expq.delete();
      end
    end

    // A marker can still wait behind the last bank clear, so poll until it has been taken
    // and the back end is idle. STATUS bit 2 falls before that clear ends.
    polls = 0;
    unanswered = 0;
    forever begin
      ring_read(16'h0002, data, outcome);
      if (outcome !== 8'h01) begin
        unanswered++;
        if (unanswered >= 3) begin
          fail("STATUS polls not answered, giving up the drain");
          break;
        end
        continue;
      end
      if (data[2] == 1'b0 && ((data & mask & ~64'h4) === (status & ~64'h4))) begin
        if (intervals == 32'hFFFF_FFFF)
          break;
        ring_read(16'h0003, count, outcome);
        if (count[15:0] === intervals[15:0])
          break;
      end
      polls++;
      if (polls > 2000) begin
        fail($sformatf("back end not idle after 2000 polls: STATUS %h (expected %h under mask %h), INTERVALS %0d (expected %0d)",
                       data, status, mask, count[15:0], intervals[15:0]));
        break;
      end
      repeat (100) @(posedge clk);
    end
    if (settle)
      repeat (600) @(posedge clk);
  endtask

  task automatic show_figures(input logic [15:0] which);
    logic [63:0] data;
    logic [7:0] status;
    int low;
    int high;
    if (which[0]) begin
      ring_read(16'h0009, data, status);
      lanes = int'(data[3:0]);
      $display("FIGURE lanes %0d", lanes);
    end
    if (which[1] || which[2]) begin
      ring_read(16'h0008, data, status);
      low = lanes > 0 ? 4096 / lanes : 0;
      high = low + 100;
      if (which[1]) begin
        $display("FIGURE sweep_cycles %0d", data[15:0]);
        $display("  sweep took %0d cycles against %0d for %0d lanes", data[15:0], high, lanes);
      end
      if (status !== 8'h01)
        fail($sformatf("SWEEP_CYCLES read status %h", status));
      else if (int'(data[15:0]) < low || int'(data[15:0]) > high || data[63:16] !== 48'h0)
        fail($sformatf("SWEEP_CYCLES reads %0d, outside %0d to %0d for %0d lanes", data, low, high, lanes));
    end
  endtask

  task automatic run_script();
    logic [63:0] word;
    logic [63:0] arg;
    logic [63:0] arg2;
    logic [7:0] op;
    logic [7:0] flags;
    logic [15:0] a16;
    logic [31:0] b32;
    logic [31:0] state;
    logic [31:0] last;
    int id;
    int count;
    longint start;
    real cpe;
    forever begin
      word = next_word();
      op = word[63:56];
      flags = word[55:48];
      a16 = word[47:32];
      b32 = word[31:0];
      case (op)
        OP_END: return;

        OP_PHASE: begin
          arg = next_word();
          $display("phase %0d %s at %0.1f ns: %0d transfers, %0d alerts, %0d packets so far",
                   b32, arg, $realtime, transfers, alerts_received, packets);
        end

        OP_WRITE, OP_READ, OP_ONEOF: begin
          id = new_packet(op == OP_WRITE ? 8'h80 : 8'h00, a16, 64'h0, 8'h00, 12,
                          op == OP_ONEOF ? DONE : int'(flags[3:2]));
          if (op == OP_WRITE) begin
            arg = next_word();
            for (int k = 0; k < 8; k++)
              pk_in[id][3 + k] = arg[63 - 8*k -: 8];
          end else if (op == OP_READ) begin
            pk_value[id][0] = next_word();
            pk_mask[id] = next_word();
            pk_values[id] = 1;
          end else begin
            pk_mask[id] = next_word();
            pk_values[id] = int'(b32);
            for (int k = 0; k < int'(b32); k++)
              pk_value[id][k] = next_word();
          end
          pk_force[id] = flags[1];
          send_q.push_back(id);
          if (!flags[0])
            wait_packet(id);
        end

        OP_PACKET: begin
          arg = next_word();
          id = new_packet(b32[23:16], a16, arg, b32[15:8], int'(b32[3:0]), ANY);
          send_q.push_back(id);
          if (!flags[0])
            wait_packet(id);
        end

        OP_EVENTS: begin
          for (int k = 0; k < int'(b32); k++) begin
            arg = next_word();
            push_item(arg[32], arg[31:0], a16);
          end
          last = item_serial;
          if (!flags[0])
            while (done_serial < last && flushed_serial < last)
              @(posedge clk);
        end

        OP_RANDOM: begin
          state = next_word();
          arg = next_word();
          arg2 = next_word();
          for (int k = 0; k < int'(b32); k++) begin
            logic [10:0] x;
            logic [10:0] y;
            logic [9:0] energy;
            state = xorshift(state);
            x = 11'(arg[63:48] + state % arg[47:32]);
            state = xorshift(state);
            y = 11'(arg[31:16] + state % arg[15:0]);
            state = xorshift(state);
            energy = 10'(arg2[63:48] + state % arg2[47:32]);
            push_item(1'b0, {x, y, energy}, a16);
          end
          last = item_serial;
          if (!flags[0])
            while (done_serial < last && flushed_serial < last)
              @(posedge clk);
        end

        OP_FILL: begin
          arg = next_word();
          arg2 = next_word();
          state = arg[63:32];
          for (int row = int'(arg2[63:56]); row <= int'(arg2[55:48]); row++)
            for (int col = int'(arg2[47:40]); col <= int'(arg2[39:32]); col++)
              for (int k = 0; k < int'(b32); k++) begin
                logic [10:0] x;
                logic [10:0] y;
                state = xorshift(state);
                x = 11'(32 * col + state % 30);
                state = xorshift(state);
                y = 11'(32 * row + state % 30);
                push_item(1'b0, {x, y, arg[9:0]}, a16);
              end
          last = item_serial;
          if (!flags[0])
            while (done_serial < last && flushed_serial < last)
              @(posedge clk);
        end

        OP_ALERTS: begin
          for (int k = 0; k < int'(b32); k++)
            expq.push_back(next_word());
        end

        OP_DRAIN: begin
          arg = next_word();
          arg2 = next_word();
          drain(arg, arg2, b32, flags[0]);
        end

        OP_WAIT: repeat (int'(b32)) @(posedge clk);

        OP_DELAY: #(real'(b32) / 1000.0);

        OP_READY: begin
          ready_mode = int'(a16);
          ready_percent = int'(b32);
        end

        OP_ASSERT: assert_resets(flags);

        OP_RELEASE: release_resets(flags);

        OP_INIT: wait_init();

        OP_SYNC: ring_sync();

        OP_GAP: ring_gap = int'(b32) < 4 ? 4 : int'(b32);

        OP_BUS: bus_quiet = a16[0];

        OP_ALERT_WAIT: begin
          start = cycle;
          while (alert_valid !== 1'b1 && cycle - start < 200000)
            @(posedge clk);
          if (alert_valid !== 1'b1)
            fail("no alert offered within 200000 cycles");
        end

        OP_WINDOW: begin
          window_count = 0;
          window_first = -1;
          window_last = -1;
          window_open = 1'b1;
          $display("FIGURE window_start_ns %0.1f", $realtime);
          repeat (int'(b32)) @(posedge clk);
          window_open = 1'b0;
          $display("FIGURE window_end_ns %0.1f", $realtime);
          $display("  window of %0d cycles took %0d transfers", b32, window_count);
          if (a16[0]) begin
            if (window_count < 2) begin
              fail("no sustained event stream in the window");
            end else begin
              cpe = real'(window_last - window_first) / real'(window_count - 1);
              $display("FIGURE cycles_per_event %0.3f", cpe);
            end
          end
        end

        OP_FIGURES: show_figures(a16);

        default: begin
          fail($sformatf("unknown script word %h at %0d", word, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // Main sequence

  initial begin
    string path;
    logic [63:0] data;
    logic [7:0] status;
    longint limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng_state = xorshift(32'h2545_F491 ^ 32'(seed) * 32'h9E37_79B9);
    #0;
    $display("test %s seed %0d, ring_clk phase %0.3f ns", test_name, seed, ring_phase);
    for (int k = 0; k < SCRIPT_WORDS; k++)
      script[k] = 64'h0;

    // start in reset with both clocks running
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200;
    release_resets(8'h03);
    wait_init();
    ring_sync();

    ring_read(16'h0000, data, status);
    if (data !== 64'h5444_4531 || status !== 8'h01)
      fail($sformatf("ID read %h status %h after reset", data, status));
    ring_read(16'h0009, data, status);
    lanes = int'(data[3:0]);
    $display("CONFIG reports %0d lanes", lanes);
    if (lanes < 1 || lanes > 4 || data[63:4] !== 60'h0)
      fail($sformatf("CONFIG reads %h", data));

    if (test_name == "workload")
      path = $sformatf("tests/cases/workload_l%0d.hex", lanes);
    else if (test_name == "random")
      path = $sformatf("tests/cases/random_%0d.hex", seed);
    else
      path = $sformatf("tests/cases/%s.hex", test_name);
    $display("script %s", path);
    $readmemh(path, script);
    if (script[0] === 64'h0)
      fail($sformatf("script %s is empty or missing", path));

    run_script();

    // let stray alerts show, then settle
    repeat (2000) @(posedge clk);
    ring_sync();
    if (expq.size() > 0)
      fail($sformatf("%0d alerts never arrived, next expected %h", expq.size(), expq[0]));
    if (evq.size() > 0)
      fail($sformatf("%0d transfers never accepted", evq.size()));
    errors += port_errors;
    $display("%0d transfers (%0d markers), %0d alerts, %0d packets (%0d refused), %0d cycles",
             transfers, markers_sent, alerts_received, packets, refused_count, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(30_000_000.0);
    fail("watchdog: 30 ms of simulated time");
    errors += port_errors;
    $display("BENCH FAIL");
    $finish;
  end

endmodule
