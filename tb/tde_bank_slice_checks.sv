// Bank slice capture checks

`timescale 1ns / 1ps

module tde_bank_slice_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        mem_req,
  input logic        mem_we,
  input logic [63:0] mem_rdata,
  input logic [63:0] captured,
  input logic        capture_clk
);

  longint captures = 0;
  longint captures_counted = 0;
  logic        read_last = 1'b0;
  logic        read_before_last = 1'b0;
  logic [63:0] rdata_last;
  longint      resets = 0;
  longint      resets_counted = 0;
  int          quiet_edges = 0;
  bit          announced = 1'b0;

  // Count the capture clock's edges
  // The count is read at the next clk edge, so the order of the two edges in one time step does not
  // matter.
  always @(posedge capture_clk) begin
    captures <= captures + 1;
  end

  always @(negedge rst_n) begin
    resets <= resets + 1;
  end

  // Check the capture of the last edge against the read of the edge before it
  // A read is sampled at edge k-2, the slice captures at edge k-1, and the count shows it at edge k.
  // Edges in reset or in scan shift, and the two after them, are not checked.
  always @(posedge clk) begin
    automatic longint new_captures = captures - captures_counted;
    automatic logic quiet = rst_n === 1'b1 && scan_en === 1'b0 && resets == resets_counted;

    if (quiet && quiet_edges >= 2) begin
      capture_only_after_read: assert (new_captures == 0 || (read_before_last && new_captures == 1))
        else $error("%m: %0d captures in a cycle that did not follow a read", new_captures);
      capture_after_every_read: assert (!read_before_last || new_captures == 1)
        else $error("%m: no capture in the cycle after a read");
      capture_takes_read_data: assert (new_captures == 0 || captured === rdata_last)
        else $error("%m: captured %h, the bank gave %h", captured, rdata_last);
      if (new_captures != 0 && !announced) begin
        $display("%m: checking every capture from %0t ns", $realtime);
        announced = 1'b1;
      end
    end

    quiet_edges = quiet ? (quiet_edges < 2 ? quiet_edges + 1 : 2) : 0;
    resets_counted = resets;
    captures_counted = captures;
    read_before_last = read_last;
    read_last = mem_req === 1'b1 && mem_we === 1'b0;
    rdata_last = mem_rdata;
  end

endmodule

bind tde_bank_slice tde_bank_slice_checks bank_slice_checks (.*);
