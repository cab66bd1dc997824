Run r31: sign-off of the derivative in three modes
====================================================

The derivative's layout is release 1.6's, byte for byte: the tree stage's
new checks (review rows R70 and R71) and the read gate's new assertion (row
R72) leave its synthesized netlist and every stage database as they were.
`signoff run signoff/pembina_tde_150_split.toml --record` on commit d50abbe,
with the capture mode as a third mode, gave SIGNOFF PASS with the DRC
deck's extra rules and renewed its row in `runs/signoff.csv`::

   PASS  slack        57 of 57 items passed, 326 s
   PASS  crossings    11 of 11 items passed, 229 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lvs          11 of 11 items passed, 1300 s
   PASS  drc          3 of 3 items passed, 4255 s
   PASS  goals        14 of 14 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pembina_tde_150_split: 31 passed; not applicable: frozen, levels, record

The commits after d50abbe that the run's inputs saw change comments of the
capture constraints and the configurations only. Its figures are run r28's
but for the timing counts, which now take in the
capture mode: 77,597 timed endpoints (44,576), 21 exceptions (20) and 1,756
excepted endpoints (1,176). Setup stays +0.148 ns in the functional mode and
hold +0.076 ns, power 19.67 mW and the standard-cell area 980,406 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Capture mode
     - Slow corner
     - Fast corner
   * - Setup (a ring request bundle into `u_registers.xack_rdata`)
     - +1.017 ns
     - +4.607 ns
   * - Hold (bank 3's write data)
     - +0.161 ns
     - +0.076 ns
   * - Recovery and removal through the bypass
     - +26.171 and +2.993 ns
     - +29.466 and +3.611 ns
   * - Port registers of `clk` from the mean arrival (limit 1.2 ns)
     - 0.429 ns
     - 0.190 ns

The run took 71 minutes beside other work, most of it in the DRC deck's
extra rules. The scan capture check and the other own checks ran on the same
layout in the release runs (run r32).
