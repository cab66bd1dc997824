// Output port recorder

`timescale 1ns / 1ps

module tde_output_recorder (
  input logic         clk,
  input logic         ring_clk,
  input logic         evt_ready,
  input logic         alert_valid,
  input logic [63:0]  alert_data,
  input logic [135:0] mmw_out,
  input logic         ring_out_valid,
  input logic [7:0]   ring_out_data,
  input logic [7:0]   scan_out,
  input logic [3:0]   bank_req,
  input logic [3:0]   bank_we,
  input logic [255:0] bank_rdata
);

  int trace = 0;
  string path;
  longint core_edges = 0;
  longint ring_edges = 0;
  logic [3:0] bank_read = '0;

  // open the trace and name its columns
  initial begin
    if (!$value$plusargs("output_trace=%s", path)) begin
      $error("no +output_trace=PATH given, no trace written");
    end else begin
      trace = $fopen(path, "w");
      if (trace == 0) begin
        $error("cannot open %s", path);
      end else begin
        $fdisplay(trace, "ports evt_ready:%0d alert_valid:%0d alert_data:%0d mmw_out:%0d ring_out_valid:%0d ring_out_data:%0d scan_out:%0d",
                  $bits(evt_ready), $bits(alert_valid), $bits(alert_data), $bits(mmw_out),
                  $bits(ring_out_valid), $bits(ring_out_data), $bits(scan_out));
        $fdisplay(trace, "banks u_bank0:64 u_bank1:64 u_bank2:64 u_bank3:64");
      end
    end
  end

  // Sample in the edge's own time step, ahead of the updates that it triggers, so that each line
  // holds what a register clocked by that edge would take.
  function automatic void sample(input string clock, input longint edge_index, input string banks);
    if (trace != 0)
      $fdisplay(trace, "%s %0d %0.3f %h %h %h %h %h %h %h%s", clock, edge_index, $realtime,
                evt_ready, alert_valid, alert_data, mmw_out, ring_out_valid, ring_out_data, scan_out, banks);
  endfunction

  // Add each bank's read data after the outputs, in the cycle after a read of that bank and as "-" in
  // other cycles. The bank's word at this edge is the one that its slice captures.
  function automatic string bank_words();
    string words = " |";
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_read[bank])
        words = {words, $sformatf(" %h", bank_rdata[64*bank +: 64])};
      else
        words = {words, " -"};
    end
    return words;
  endfunction

  always @(posedge clk) begin
    core_edges++;
    sample("clk", core_edges, bank_words());
    for (int bank = 0; bank < 4; bank++)
      bank_read[bank] = bank_req[bank] === 1'b1 && bank_we[bank] === 1'b0;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    sample("ring_clk", ring_edges, "");
  end

  // close with the edge counts
  final begin
    if (trace != 0) begin
      $fdisplay(trace, "end clk %0d ring_clk %0d", core_edges, ring_edges);
      $fclose(trace);
    end
  end

endmodule

// Reach the banks by the wrapper ports, which both RTLs have
bind pembina_tde tde_output_recorder output_recorder (
  .*,
  .bank_req   ({u_accumulator.u_bank3.req, u_accumulator.u_bank2.req, u_accumulator.u_bank1.req,
                u_accumulator.u_bank0.req}),
  .bank_we    ({u_accumulator.u_bank3.we, u_accumulator.u_bank2.we, u_accumulator.u_bank1.we,
                u_accumulator.u_bank0.we}),
  .bank_rdata ({u_accumulator.u_bank3.rdata, u_accumulator.u_bank2.rdata, u_accumulator.u_bank1.rdata,
                u_accumulator.u_bank0.rdata})
);
