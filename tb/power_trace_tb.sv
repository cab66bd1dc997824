// Activity trace over a window of a testbench run

`timescale 1ns / 1ps

module power_trace_tb;

  tde_tb bench ();

  real start_ns = 0.0;
  real end_ns = 0.0;
  string dump_file;

  // Dump the design between the two times, then stop the run
  initial begin
    if ($value$plusargs("trace_from_ns=%f", start_ns) && $value$plusargs("trace_to_ns=%f", end_ns)) begin
      if (!$value$plusargs("trace_file=%s", dump_file))
        $fatal(1, "give +trace_file=FILE");
      #(start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("TRACE ON %0.1f", $realtime);
      #(end_ns - start_ns);
      $dumpflush;
      $display("TRACE OFF %0.1f", $realtime);
      $finish;
    end
  end

endmodule
