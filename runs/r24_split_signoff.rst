Run r24: whole sign-off of the split-bank derivative
====================================================

`signoff run signoff/pembina_tde_150_split.toml --record` on the layout of
commit 427c921 (run r23, step f), with the DRC deck's extra rules, beside
the project's own checks (`make own-checks GRADE=150split`) and the SRAM
report (`make sram-clock GRADE=150split`) on the same layout. The row is in
`runs/signoff.csv`.

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        16 of 16 items passed, 47 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  structure    6 of 6 items passed, 63 s
   PASS  grid         7 of 7 items passed, 132 s
   PASS  antenna      1 of 1 items passed, 132 s
   PASS  crossings    8 of 8 items passed, 196 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  electrical   19 of 19 items passed, 218 s
   PASS  corners      12 of 12 items passed, 222 s
   PASS  slack        36 of 36 items passed, 223 s
   PASS  macros       11 of 11 items passed, 231 s
   PASS  constrained  19 of 19 items passed, 482 s
   PASS  exceptions   3 of 3 items passed, 482 s
   PASS  clocks       16 of 16 items passed, 482 s
   PASS  sdc          23 of 23 items passed, 486 s
   PASS  gatesim      24 of 24 items passed, 492 s
   PASS  power        4 of 4 items passed, 651 s
   PASS  mutants      2 of 2 items passed, 852 s
   PASS  routing      6 of 6 items passed, 856 s
   PASS  ir           2 of 2 items passed, 943 s
   PASS  rtl          7 of 7 items passed, 1356 s
   PASS  lvs          11 of 11 items passed, 1717 s
   PASS  drc          3 of 3 items passed, 4075 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       2 of 2 items passed, 45 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pembina_tde_150_split: 31 passed; not applicable: frozen, levels, record

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Derivative (r24)
     - 150 MHz grade (r20)
     - Goal
   * - Worst setup, func, slow corner
     - +0.198 ns
     - +0.082 ns
     - at least +0.10 ns
   * - Worst setup, shift, slow corner
     - +1.028 ns
     - +0.893 ns
     - at least +0.10 ns
   * - Worst hold, fast corner
     - +0.078 ns
     - +0.075 ns
     - at least +0.05 ns
   * - Power at the sign-off workload
     - 20.23 mW
     - 19.77 mW
     - at most 21.25 mW
   * - Standard-cell area
     - 978,606 um2
     - 962,686 um2
     - at most 985,415 um2
   * - Placed cells, spares included
     - 46,124
     - 44,484
     - at most 46,414
   * - Die
     - 2298.24 x 1436.40 um, 3,301,192 um2
     - 2189.28 x 1368.36 um, 2,995,720 um2
     - 3,200,000 to 3,350,000 um2, 1.58 to 1.62
   * - SRAMs
     - 11, 939,603 um2
     - 7, 794,568 um2
     - at least 939,603 um2
   * - Static IR drop
     - 0.055% (0.66 mV)
     - 0.068%
     - at most 3%
   * - Clock skew, port skew, clock slew
     - 0.655 ns, 0.135 ns, 110.3 ps
     -
     -
   * - Hold buffers on SRAM inputs (own check)
     - 15
     - 24
     - at most 100
   * - Idle and partial load (own check)
     - 1.546 mW (5.1%), 2.472 mW (8.1%)
     - 1.417 mW (4.8%), 2.291 mW (7.7%)
     - at most 1.552 and 2.409 mW, 15% and 35%
   * - Flops behind clock gates (own check)
     - 99.08% (9,954 of 10,046)
     - 99.08%
     - at least 85%

The partial-load power misses its goal by 63 uW (review row R64, run r23
gives the trials). Every other own check passed: scan shift (eight chains,
1,405 cycles for chains 0 to 5, 186 for chain 7), reset four-state, gated
flops, SRAM hold, no TopMetal2, the abstract against the 120 MHz block's
pins by edge, order and layer, and both timing models.

Worst paths
-----------

Func, slow corner, setup: the catalog's reads into the matcher's capture
strip::

   0.1979  u_matcher.u_catalog.u_macro -> u_matcher.entry_q[52]$_DFF_P_
   0.2144  u_matcher.u_catalog.u_macro -> u_matcher.entry_q[51]$_DFF_P_
   0.2275  u_matcher.u_catalog.u_macro -> u_matcher.entry_q[48]$_DFF_P_

Shift, slow corner, setup: the ring crossing's bundled read data::

   1.0278  u_ring_node.xreq_addr[12]$_DFF_P_ -> u_registers.xack_rdata[14]$_DFF_P_
   1.1534  u_ring_node.xreq_addr[12]$_DFF_P_ -> u_registers.xack_rdata[5]$_DFF_P_

Both modes, fast corner, hold::

   0.0785  evt_data[3] (input port) -> u_aspect.in_energy[3]$_DFF_P_
   0.0801  u_candidates.list_cy[4]$_DFF_P_ -> u_matcher.cy_q[4]$_DFF_P_
   0.0802  u_accumulator.u_bank_slice3.g_lane[1].count[0]$_DFF_P_ -> u_accumulator.u_bank3.u_macro_high

SRAM reads
----------

`make sram-clock` times every read from the macro's clock at the slow
corner with the derate, on the flow's extraction of the same layout. No
capture flop is clocked late:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Macros
     - Read slack
     - Clocked early (slow)
   * - Bank halves
     - +0.607 to +0.846 ns
     - 0.56 to 0.87 ns
   * - Catalog
     - +0.201 ns
     - none, 0.31 ns late
   * - Line buffers
     - +0.843, +1.141 ns
     - 0.46, 0.81 ns

The catalog's inputs met their hold without an early clock, so the clock
tree stage left its gate where the tree builder put it. The catalog is
then clocked 0.31 ns after the flops that launch into it at the slow
corner, and its reads are the tightest. Sign-off reads the worst of them at
+0.198 ns, 3 ps tighter than the flow's extraction.
