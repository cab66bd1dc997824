Run r27: power recovery attempts on the derivative
===================================================

Run r26 put the derivative's idle power almost all in the root of `clk`, and
the partial-load excess in the root and in registers that take every edge of
an open unit clock without work. Three kinds of attempt followed from it, each
judged at the clock tree stage and on the global routes before any detailed
routing:

* **B, size the root by its load.** The root carries seven 16x buffers, two
  of them driving a single gate. Each root buffer takes the smallest buffer
  that keeps the slew at its loads under 0.9 of the tree's aim and moves its
  output's arrival by at most 0.03 ns at either corner.
* **C, build the tree per gated domain.** The root is balanced only to the
  gates and registers that it drives (`-no_insertion_delay`), so that it
  carries no delay of its own to wait for the deepest gated branch.
* **A, gate the register groups.** Seven register-group gates in the
  derivative's aspect corrector and accumulator take 250 flops off the unit
  clocks (specification section Register-group gates of the derivative).

Each stage figure comes from the power ratio check's simulation and analysis
on that stage's power view: its netlist, its DEF and the parasitics estimated
from its placement (tree stage) or its global routes (`make power-view`,
`make power-stage`, `make clock-power`). A view is stamped with its stage's
database, and the check refuses one whose database, netlist, DEF or
parasitics changed after it was written (self-test). Release 1.5 (run r24's
RTL and scripts) was measured the same way as the baseline. The estimates
read higher than the routed extraction, so a stage is compared only with the
same stage of the baseline.

Results
-------

Power in uW at the typical corner, the root being its buffers and wires. Timing
from each stage's report at the slow corner (setup) and the fast corner
(hold), cells from the same report, overflow from global routing.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 9 9 9 9 9 9 10

   * - Attempt, stage
     - Idle
     - Partial
     - Full load
     - Root
     - Setup WNS, ns
     - Setup TNS, ns
     - Hold, ns
     - Cells
     - Overflow, tracks
   * - Release 1.5, tree
     - 1,553.8
     - 2,481.2
     - 30,841.8
     - 1,027.9
     - -0.008
     - -0.008
     - 0.101
     - 47,843
     -
   * - Release 1.5, global routes
     - 1,572.4
     - 2,497.0
     - 30,492.3
     - 1,046.1
     - -0.227
     - -1.150
     - 0.037
     - 46,087
     - 481
   * - B before the repairs, tree
     - 1,504.6
     - 2,432.5
     - 30,797.5
     - 978.7
     - -0.623
     - -1.564
     - 0.100
     - 47,907
     -
   * - B before the repairs, global routes
     - not measured
     - not measured
     - not measured
     - not measured
     - -1.087
     - -14.425
     - 0.056
     - 46,165
     - 581
   * - B after the repairs, tree
     - 1,504.6
     - 2,432.1
     - 30,792.7
     - 978.8
     - -0.018
     - -0.018
     - 0.085
     - 47,843
     -
   * - B after the repairs, global routes
     - 1,518.1
     - 2,444.5
     - 30,443.5
     - 991.9
     - -0.232
     - -1.306
     - 0.083
     - 46,087
     - 411
   * - C, tree
     - 1,296.3
     - 2,207.3
     - 30,789.0
     - 794.6
     - -0.597
     - -9.524
     - 0.101
     - 48,903
     -
   * - C, global routes
     - 1,302.2
     - 2,214.9
     - 30,431.7
     - 800.0
     - -0.678
     - -13.393
     - -0.059
     - 47,075
     - 455
   * - A, tree
     - 1,473.3
     - 2,094.3
     - 30,032.5
     - 954.2
     - -0.116
     - -0.388
     - 0.100
     - 47,998
     -
   * - A, global routes
     - 1,483.2
     - 2,114.9
     - 29,703.4
     - 963.9
     - -0.731
     - -11.845
     - 0.076
     - 46,268
     - 243
   * - A with B, tree
     - 1,439.1
     - 2,060.2
     - 29,998.3
     - 920.1
     - -0.116
     - -0.188
     - 0.082
     - 47,998
     -
   * - A with B, global routes
     - 1,451.0
     - 2,084.6
     - 29,680.9
     - 931.7
     - -0.547
     - -6.804
     - 0.076
     - 46,268
     - 293
   * - As signed off, tree
     - 1,442.6
     - 2,063.7
     - 30,001.8
     - 923.5
     - -0.116
     - -0.188
     - 0.082
     - 48,068
     -
   * - As signed off, global routes
     - 1,450.2
     - 2,082.4
     - 29,690.1
     - 930.9
     - -0.496
     - -6.935
     - 0.065
     - 46,338
     - 236

The clock segments at partial load on the tree stage, in uW, with the
tree's wire (CTS-0901), the hold buffers that the tree stage put in, the
hold buffers on SRAM inputs of the global routes' netlist (SRAM hold check)
and the worst reads at the tree stage (its read check, slow corner).
Setup in the shift mode is timed by sign-off alone, so the stages give none.

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 9 9 9 10 9 10 10

   * - Attempt
     - Root
     - Accumulator branch
     - Aspect branch
     - Their group and SRAM gates
     - Register clock pins
     - Tree wire, um
     - Hold buffers, tree
     - SRAM hold buffers, global routes
     - Worst bank and catalog read, ns
   * - Release 1.5
     - 1,027.9
     - 391.0
     - 260.5
     - 58.1
     - 645.5
     - 308,595
     - 179
     - not measured
     - not logged
   * - B before the repairs
     - 978.7
     - 391.1
     - 260.6
     - 58.2
     - 645.4
     - 308,595
     - 208
     - 3
     - 0.652, 0.235
   * - B after the repairs
     - 978.8
     - 391.0
     - 260.5
     - 58.1
     - 645.5
     - 308,595
     - 179
     - 2
     - 0.675, 0.209
   * - C
     - 794.6
     - 365.7
     - 268.8
     - 56.8
     - 647.3
     - 332,784
     - 934
     - 19
     - 0.460, 0.644
   * - A
     - 954.2
     - 283.2
     - 12.8
     - 127.0
     - 417.5
     - 278,196
     - 280
     - not measured
     - 0.609, 0.348
   * - A with B
     - 920.1
     - 283.2
     - 12.8
     - 127.0
     - 417.5
     - 278,196
     - 280
     - 2
     - 0.609, 0.348
   * - As signed off
     - 923.5
     - 283.2
     - 12.8
     - 127.0
     - 417.5
     - 278,196
     - 284
     - 2
     - 0.609, 0.217

In A and A with B the catalog's 0.348 ns came after its output buffers were
taken out. Release 1.5's tree stage predates the read check, and A's global
routes were rebuilt before their netlist was checked.

B sized four root buffers down on release 1.5's RTL (`clkbuf_leaf_1_clk` and
`clkbuf_leaf_3_clk` from 16x to 2x, two 4x to 2x) and took 49 uW off both
idle and partial load. Sized ahead of the tree stage's repairs it moved the
accumulator's gate by up to 0.03 ns, which sent bank 0's SRAM gates to
another point of the tree and left their enable path 0.62 ns short
(`u_accumulator.write_bank[1]` to `u_bank0.u_clock_gate_high`), -1.09 ns on
the global routes. Sized after the SRAM clocks and the repairs, as the stage
now does, it leaves timing as release 1.5 had it. Alone it misses the
partial-load goal by 1% at the tree stage.

C shortened the root by 233 uW and met both power goals with room, but the
tree's latency spread over 0.77 to 3.52 ns (CTS-0901), against 1.94 to
2.23 ns, and the repair put in 934 hold buffers at the tree stage against
179. On the global routes it kept 988 cells more than release 1.5 and missed
hold by 0.059 ns. Its cells alone would take the derivative over its limit
of 46,414 placed cells (46,124 in release 1.5), so it was not routed and
not taken further.

A met both power goals by itself at both stages, with 387 uW less at partial
load on the tree. The aspect corrector's unit clock then drives 5 flops in
place of 189, and the accumulator's 35 in place of 96. It also changed the
tree that the builder made: its root took 74 uW less than release 1.5's
before any sizing. It cost 280 hold buffers at the tree stage against 179,
181 more cells on the global routes, and setup on the global routes fell to
-0.731 ns, which the routed repair closed in the combination (below).
`product_enable_q` is the one new register on the root, about 5 uW in every
cycle.

A with B is the combination that was routed. B took 34 uW more off A's
root. The last two rows are the layout that was signed off, which differs
from A with B only in the catalog's read step (below).

The routed combination
----------------------

A with B was routed with one more change of the tree stage. The catalog's
reads missed the stage's 0.15 ns margin by 0.041 ns, and the block's read
step took the catalog's 65 output buffers out, which left it driving its
capture strip directly. The quick sign-off run on that layout
(placement, electrical, slack, power, clocks) failed its electrical check::

   fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst
     u_matcher.u_catalog.u_macro/A_DOUT[50] 78.68 fF (at most 64),
     u_matcher.u_catalog.u_macro/A_DOUT[51] 72.92 fF (at most 64)

The derivative's stage now keeps the buffers and delays the capture gate's
clock: one buffer ahead of `u_matcher.u_capture_gate` gives the reads
0.217 ns at the tree stage, the derivative's only late capture clock. The
layout below is the one signed off (run r28, commit 3800eb2).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.6
     - Release 1.5 (run r24)
   * - Idle power, tree stage and routed
     - 1,442.6 uW and 1,442.2 uW (4.9%)
     - 1,553.8 uW and 1,546.1 uW (5.1%)
   * - Partial-load power, tree stage and routed
     - 2,063.7 uW and 2,070.6 uW (7.0%)
     - 2,481.2 uW and 2,471.5 uW (8.1%)
   * - Full load, routed (power ratio check)
     - 29,589.6 uW
     - 30,421.7 uW
   * - Root of clk, buffers and wires, routed
     - 923.4 uW, 46 buffers (four 16x)
     - 1,020.3 uW, 57 buffers (seven 16x)
   * - Clock wire of the tree (CTS-0901)
     - 278,196 um
     - 308,595 um
   * - Setup, func and shift, slow corner
     - +0.148 ns, +1.017 ns
     - +0.198 ns, +1.028 ns
   * - Hold, fast corner
     - +0.076 ns
     - +0.078 ns
   * - Placed cells, spares included (at most 46,414)
     - 46,402
     - 46,124
   * - Standard-cell area (at most 985,415 um2)
     - 980,406 um2
     - 978,606 um2
   * - Hold buffers on SRAM inputs (at most 100)
     - 28
     - 12
   * - Worst read setup, slow corner with OCV
     - banks 0.556 ns, catalog 0.267 ns, line buffers 0.917 and 1.315 ns
     - banks 0.607 ns, catalog 0.201 ns, line buffers 0.843 and 1.141 ns
   * - Global-route overflow
     - 236 tracks on 156 gcell edges
     - 481 tracks on 300 gcell edges
   * - Flops behind clock gates
     - 99.07% (9,959 of 10,052)
     - 99.08% (9,954 of 10,046)

The power ratio check on the final layout::

   check idle ratio: 1.4422 mW, 4.9% of full load (limit 15%): pass
   check partial ratio: 2.0706 mW, 7.0% of full load (limit 35%): pass
   check idle power: 1.4422 mW (limit 1.5520 mW): pass
   check partial power: 2.0706 mW (limit 2.4087 mW): pass

The gates and the sized root cost 278 placed cells against release 1.5,
which leaves 12 under the limit: the new gates and enable registers, 284
hold buffers at the tree stage against 179, and the catalog's output
buffers. The functional setup slack fell by 0.050 ns and keeps 0.048 ns over
its target. Power at the sign-off workload fell from 20.23 to 19.67 mW.

What was not done
-----------------

The floorplan was not changed. Run r26 puts 66 uW of the partial-load
excess in the accumulator's branch across both macro columns, while A and B
remove far more at no cost to the floorplan that the chip has built around.
B before the repairs was not measured on its global routes, because its
timing there ruled it out. C was not tried with padding at the shallow
branches, which would have given back part of its gain as always-running
delay buffers.
