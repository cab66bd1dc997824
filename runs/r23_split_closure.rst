Run r23: closure of the split-bank derivative
=============================================

Each step below is a whole flow of the derivative from its RTL, floorplan to
final layout, at four threads, which takes about six minutes. The flow is the
block's, and each step changed the derivative's own scripts or settings
(`split/scripts`, `flow/config.mk`) only. The figures of a step are the
flow's own timing of its final layout, and those marked sign-off come from
`signoff run --only slack,electrical,...` on that layout.

.. list-table::
   :header-rows: 1
   :widths: 28 12 10 10 40

   * - Step
     - Setup (ns)
     - Cells
     - SRAM hold buffers
     - What failed
   * - a. Spare ties kept out of tie sharing
     - +0.119, sign-off +0.167
     - 46,022
     - 90
     - Catalog outputs up to 179 fF (64 fF)
   * - b. Catalog capture strip, wide channels
     - -0.496
     - 46,338
     -
     - A chain of 50 buffers on the sweep's load enable
   * - c. Channels at the clear width, spare height blocked
     - +0.055, sign-off +0.093
     - 46,191
     -
     - Catalog mask inputs 0.3845 ns (0.38) at the fast corner
   * - d. SRAM inputs in the routed repair, 0.15 ns aim
     - +0.173, sign-off +0.227
     - 46,210
     - 176
     - SRAM hold buffers over 100
   * - e. Hold margin 0.10 ns (commit a5d11ca)
     - +0.151
     - 46,076
     - 12
     - The abstract's east edge: alert pins above the bus
   * - f. Alert pins below the bus, corridor 210 um clear (commit 427c921)
     - +0.152
     - 46,135
     - 15
     - None; whole sign-off in run r24

Causes and fixes
----------------

The block received its spare clusters after routing, in release 1.3's change,
so its tie sharing had never met them. In the derivative the spares are
placed with the rest, and the routing stage's tie sharing stopped on their
do-not-touch ties (ODB-0370). The derivative's sharing takes the spare ties
off their nets around the block's sharing and puts them back.

In step a the matcher's capture flops of the catalog's reads stood beside
the matcher's logic, up to 600 um west of the catalog's pins. The clock tree
stage found the catalog's reads 0.246 ns short of its 0.15 ns margin and took
the 76 buffers off their output nets, which then loaded the macro's outputs
with up to 179 fF::

   fail capacitance/func/slow_1p08V_125C: 14 pins over; worst
     u_matcher.u_catalog.u_macro/A_DOUT[56] 178.8 fF (at most 64)

The floorplan now holds those 64 flops in a strip of rows 15 um tall over the
catalog's pin edge.

With the strip (step b) the placement changed, and the setup repair at the
clock tree strung about fifty buffers on the sweep's window load enable,
which drives flops across the whole north of the die, and stopped there::

   u_sweep.window_load$_DFF_PP0_/Q  ->  load_slew15881 ... rebuffer20670
   (46 buffer stages, 0.11 ns each)  ->  u_sweep.tap_center[0][2]$_DFF_P_/D
   -0.496   slack (VIOLATED)

The picture of that layout showed candidate and sweep logic in the far ends
of the 172 um channels of banks 2 and 1, reachable only from their mouths.
Step c keeps every bank channel at the clear width and blocks the column's
spare height over bank 1. The chain did not come back.

Step c left the catalog's mask inputs 4 ps over their slew limit at the fast
corner. The block's routed repair counts electrical violations only outside
the macros, because the SRAM outputs' Liberty allows no load, so it never
ran a round for them. The derivative counts the SRAM inputs as well, and its
rounds aim at 0.15 ns of setup, above the derivative's target of 0.10 ns.

Step d met timing and every electrical limit, but left 176 hold buffers on
the SRAM inputs, 170 of them on bank 3's halves. The eight halves' clock
gates do not all fit at the top of the accumulator's tree under the fanout
limit of eight, so bank 3's gates hung one buffer lower and its macros were
clocked only 0.27 ns early at the fast corner, against 0.34 to 0.41 ns for
the others. The clock tree stage delayed the launching step gate of bank 3
once, judged at placement wires with the 0.08 ns margin, and routing then
took its paths under the margin. Two trials with the same flow gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - HOLD_SLACK_MARGIN of the derivative
     - SRAM hold buffers
     - Setup (flow)
     - Cells
   * - 0.08 ns (step d)
     - 176
     - +0.173
     - 46,210
   * - 0.10 ns
     - 12
     - +0.151
     - 46,076
   * - 0.12 ns
     - 10
     - +0.127
     - 46,159

The derivative takes 0.10 ns (step e). Its final layout was rebuilt in
another folder from the same sources and came out byte for byte the same.

The abstract check of step e's views against the 120 MHz block's pins
failed on the east edge::

   check same pins as views/pembina_tde.lef: ... FAIL
     east edge: pin 0 along it is mmw_out[0], the reference has alert_valid

The block's alert pins start above the halo of the catalog in the
south-east corner, below the corridor, and step e had them above the
catalog, north of the bus. Step f starts them above the halo of the macro
in that corner, bank 0's high half, and makes the corridor band 210 um
clear, so that the bus, centred in the band with the event pins on the west
edge, clears them: alerts from 399.0 to 453.6 um, bus from 458.6 to
572.0 um. The line gap falls from 468.6 to 427.0 um (the block's is
442 um), and setup, hold and the cell count stayed where they were.

Clock tree and reads
--------------------

The clock tree stage's late-capture step follows an SRAM's outputs through
buffers to its capture flops. Behind the bank halves' read select it finds
none, and it took no action on any macro in step e. No capture flop of the
derivative is clocked late (review row R37 does not arise in it). The read
slacks of the final layout are in run r24.

Global routing
--------------

The final layout's global routing (step f) ended with 481 tracks over the
derated capacity on 300 gcell edges, and none short of tracks once every
layer is counted (step e: 353 on 177; the block's 150 MHz grade: 139 on
86). Detailed routing left no
violation. The overflowing gcells lie at the mouth of the matcher's channel,
where the catalog's capture strip meets the matcher's logic, and at the
mouth of bank 2's channel next to the aspect corrector.

Partial-load power
------------------

The power ratio check of the final layout (commit 427c921) gives 2.472 mW
at partial load against the goal of 2.409 mW, and 1.546 mW idle against
1.552 mW. Most of the partial-load power is the clock tree's::

   test=partial: standard cells 2.4715 mW (sequential 0.8178,
     combinational 0.1134, clock 1.5403), macros 0.0933 mW left out
   test=idle: standard cells 1.5461 mW (sequential 0.3470,
     combinational 0.0040, clock 1.1951)

The tree builder laid 278,600 um of clock wire in the first flow of the
derivative against 230,100 um in the 150 MHz grade, because the
accumulator's slices now stand in four channels across both macro columns.
Two trials of the same flow loosened the tree builder's bounds, which set
how many buffers and branches it adds:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 12 14

   * - Clock tree bounds
     - Partial (mW)
     - Idle (mW)
     - Setup (flow)
     - Cells
     - Sign-off
   * - Skew 0.20 ns, slew 0.15 ns (released)
     - 2.472
     - 1.546
     - +0.152
     - 46,135
     - run r24
   * - Skew 0.30 ns, slew 0.17 ns
     - 2.420
     - 1.447
     - +0.220
     - 45,991
     - not run
   * - Skew 0.40 ns, slew 0.17 ns
     - 2.388
     - 1.416
     - +0.190
     - 45,986
     - slack, clocks pass (setup +0.251 ns); electrical fails, one catalog output at 72.8 fF (64 fF)

A trial with the skew bound alone at 0.30 ns was stopped before its power
was measured. The third meets the partial-load goal, but sign-off's slack,
clocks, electrical and power checks on it found one of the catalog's
outputs loaded with 72.8 fF against its 64 fF limit::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
     u_matcher.u_catalog.u_macro/A_DOUT[52] 72.81 fF (at most 64)

The released layout keeps the block's bounds, because the record and
release runs of release 1.5 were made on it before the power check had
run, and the partial-load goal stays open (review row R64).
