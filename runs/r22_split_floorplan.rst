Run r22: floorplan and placement of the split-bank derivative
=============================================================

The derivative holds each image bank in two 256 x 64 SRAMs, so eleven
macros of 784.48 um width share an outline of 2298.24 x 1436.40 um
(53% starting utilization from the synthesized 759,524 um2 of cells and
939,603 um2 of macros). Two macros fit side by side in that width, and each
bank's halves face each other across a channel of their own, so a pair is
357.6 um tall and four pairs with the corridor need 1,700 um. Three pairs
and the corridor stand in the west column, and the fourth bank in the east
column. Both arrangements below were judged at placement, each from a
synthesis of the derivative's RTL (commit 5850f2e and its working tree
before it), with the block's placement stage and the spare clusters added.

First arrangement
-----------------

Banks 3 and 2 south of the corridor and bank 1 north of it in the west
column, bank 0 and the catalog south of the corridor and the line buffers
north of it in the east column. That puts the corridor band at 775.2 to
946.3 um and leaves a line gap of 329 um, against 442 um in the block.

The sweep's column sums did not fit between the line buffers. The placer
spread them into the east end of the corridor band and west over the north,
and the worst placed path ran from a tap register in the line gap down into
the corridor band and back::

   Startpoint: u_sweep.tap_middle[10][2]$_DFF_P_    (1986, 1108 um)
   Endpoint:   u_sweep.lane[0].columns_part[1][11]$_DFF_P_    (1190, 1213 um)
      0.161 pF   0.876 ns   tap_middle[10][2]/Q
      0.130 pF   0.996 ns   _34899_ nand2_1        (2002, 892 um, corridor band)
      0.148 pF   1.094 ns   _34921_ a21oi_1        (1988, 900 um)
      0.075 pF   1.684 ns   _34935_ o21ai_1        (1950, 1047 um)
                 -4.457   slack (VIOLATED)

Second arrangement
------------------

Bank 3 south of the corridor and banks 2 and 1 north of it in the west
column, bank 0 alone south of the corridor in the east column, and north of
it the catalog, facing north across the matcher's channel to the back of
`u_line1`, and the line buffer pair. The corridor band lies at 393.4 to
564.6 um and the line gap is 468.6 um. The west column's spare height went
to the channels of banks 2 and 1 (172.3 um each).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placed figure
     - First arrangement
     - Second arrangement
   * - Worst setup slack (placement estimate)
     - -4.457 ns
     - -1.117 ns
   * - Total negative slack
     - -178.4 ns
     - -166.0 ns
   * - Global-route estimate, edges over the derated capacity
     - 281 edges, 406 tracks
     - 142 edges, 271 tracks
   * - Line gap
     - 329 um
     - 468.6 um

The block's 150 MHz grade placed at -1.048 ns with the same stage. The
second arrangement was taken, and its worst placed paths are the block's
kind: the candidate unit's high-fanout input valid into its entry enables
(-1.12 ns) and the swept-bank select into the candidate and sweep word
registers (-1.10 ns), which the clock tree stage's repair closes.

The placement picture of the second arrangement showed sweep logic in the
west end of bank 2's wide channel and candidate logic in bank 1's. The
closure runs (r23) later kept every channel at the clear width and blocked
the spare height. Everything else of this floorplan is the final one.

Spare clusters
--------------

The 13 spare clusters of release 1.3's rules (one for every 1,500 flops of
a unit, at the mean place of equal shares of its flops along x, named
`spare_u_UNIT_N`) are added after placement and legalized with the rest,
14 cells each, 182 cells in all::

   spare cluster spare_u_accumulator_0: 14 cells at (740.4, 549.5)
   spare cluster spare_u_sweep_2: 14 cells at (2018.8, 997.1)
   spare cells: 13 clusters, 182 cells

(first arrangement's log; the final ones stand in the picture of run r23)

Not judged here
---------------

Placement timing uses ideal clocks and placement wire estimates, so the
SRAM reads and hold into the SRAMs were judged only from the clock tree
stage on (run r23).
