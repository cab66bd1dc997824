Run r04: first whole sign-off of the routed block
=================================================

The block was built from synthesis to GDS with `make final` (clock tree,
routing, routed repair and the final stage added to the flow) and the whole
sign-off command was run on it. A first run failed four checks, and the
causes were in the configuration, not the layout:

========================= ============================================= ===================================
Check                     Report line                                   Fix
========================= ============================================= ===================================
drc, lvs                  the configuration has no files.gds            name the merged GDS under [files]
crossings                 other/rst_n matches no crossing that an       drop the shift-mode reset entry,
                          earlier entry has not taken                   since shift holds both resets
record                    runs/signoff.csv has no row for pembina_tde   run with --record and commit it
========================= ============================================= ===================================

Before that, the routing stage had shown recovery failures at 994 reset
pins in shift, by up to 6.8 ns, because the shift constraints gave the reset
pins an 8 ns budget and the one-period crossing bound at once. The tester
holds both resets high while the chains shift, so the shift constraints now
set them constant, and the bound applies in the functional mode only.

The second run, on the layout of commit 28e0539, ended:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3656 s
           note: density was not checked
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 317 of 32242 compare points rest on 20000 random cycles
   SIGNOFF PASS pembina_tde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================ ==========
Figure                           Value
================================ ==========
Worst setup slack (both modes)   +0.819 ns
Worst hold slack (both modes)    +0.061 ns
Synthesized cells                36,585
Placed cells                     46,421
Standard-cell area               985,415 um2
Wire length                      3.10 m
Power at the workload            19.98 mW
Static IR drop, VDD and VSS      0.04%
================================ ==========

Not covered by this run: metal density (the DRC deck's note above), the
inside of the three SRAM macros, which both decks treat as black boxes, and
the chip's grid above the block's TopMetal1 pins, which the IR check takes
as ideal supplies.
