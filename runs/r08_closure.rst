Run r08: whole sign-off under the frozen outline and size ceiling
=================================================================

The locked limits gained two goals at the RTL freeze, the die area (2,935,000
to 3,055,000 um2, the outline at 53% starting utilization within 2%) and the
die aspect (`die_width_um / die_height_um`, 1.58 to 1.62), and the synthesized
count is now held to the `cells` figure itself (`size_ratio = 1.0`, at most
62,000). The pending row on the cell figure rested on the old ratio of 1.5 and
was dropped, so `signoff/pending` is empty.

The run was made in a fresh clone of commit 3cdd33e with an empty build
folder: `make final`, then `signoff run signoff/pembina_tde.toml --record`,
then `make own-checks`. The layout is the one of run r05, and the final DEF
is identical byte for byte to r05's.

::

   PASS  size         2 of 2 items passed, 14 s
         cells: 35180 cells (at most 62000), buffers and ties aside; 62000 planned
   PASS  slack        36 of 36 items passed, 221 s
   PASS  drc          3 of 3 items passed, 3585 s
         note: density was not checked
   PASS  goals        9 of 9 items passed, 0 s
         die_area_um2/min: 2.9957e+06 (at least 2.935e+06)
         die_area_um2/max: 2.9957e+06 (at most 3.055e+06)
         die_aspect/min: 1.5999 (at least 1.58)
         die_aspect/max: 1.5999 (at most 1.62)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pembina_tde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks passed

============================ ================== ==================
Figure                       r05 (13dadfd)      r08 (3cdd33e)
============================ ================== ==================
Verdict                      SIGNOFF PASS       SIGNOFF PASS
Pending rows                 1 (`limit_cells`)  none
Setup slack                  +0.819 ns          +0.819 ns
Hold slack                   +0.061 ns          +0.061 ns
Synthesized cells            36,585             36,585
Size check count             35,180             35,180
Die area                     2,995,720 um2      2,995,720 um2
Die aspect                   1.5999             1.5999
Power at the workload        19.98 mW           19.98 mW
DRC run time                 3,839 s            3,585 s
============================ ================== ==================

The size check counts cells without buffers and tie cells (35,180), while
`synth_cells` counts every cell of the synthesized netlist (36,585). Both are
well under the ceiling. The record added one figure to `runs/signoff.csv`,
`die_aspect`, and every other figure equals r05's.

The own checks (scan shift, four-state reset, gated flops, power ratios and
TopMetal2) passed on the same build with r05's figures. As in every run, the
DRC deck left metal density unchecked and read the SRAMs as black boxes, and
the rtl check rests on random simulation for 317 of 32,242 compare points.
The checks of the hand-off views, the committed views and the planted faults
were added after this commit and are not part of this run.
