Run r02: first placement of the whole block
===========================================

The netlist of run r01 at one lane (36,592 cells after the scan-free
synthesis of the committed RTL) was floorplanned at 53% starting utilization
and 1.6:1, scan-swapped, power-gridded, placed, stitched into eight chains
and placed again, with `repair_design` and no timing repair. Timing is at the
slow corner with 5% derates and the locked uncertainty, clocks ideal.

Earlier trial placements of a pre-release netlist had shown the worst setup
paths inside the sweep's column sums, about 25 logic levels from the row
update into the column-sum ring (-2.4 ns), and global-route overflow where the
event wires, the bus stage compare logic and the window adder spilled into
the 20 um margin west of the bank column. The RTL was pipelined at that path
(see the sweep commit) and the floorplan got a corridor blockage beside the
column, regions for the aspect corrector and the ring node that take the
logic feeding their flops, and the window-sum logic at the column's east end.

==================== ============== =================
Figure               Trial netlist  This run
==================== ============== =================
Worst setup slack    -2.39 ns       +0.315 ns
Total negative slack -43.6 ns       0
Overflow (edges)     240            34, all with free tracks
Placed cells         45,844         42,642
Utilization          59.3%          59.5%
==================== ============== =================

The floorplan check passes all 31 items: die 2189.28 x 1368.36 um (1.5999),
starting utilization 52.9%, channels of 190.4 and 198.0 um, corridor of
171.5 um, bus bit i at the same height on both edges, the bus stages within
215 and 226 um of their edges, and eight chains with the core chains at 1,404
to 1,405 flops.

Open after this run: 448 capacitance limit violations on the SRAM read data
pins, whose Liberty gives a limit that no load meets, and two slew
violations. The `scan_en` and reset nets still have fan-outs of 1,676 and
1,921 before the clock tree stage buffers them. No hold analysis was run.
