Run r18: the ring handshake change on both layouts
==================================================

Release 1.3 closes review row R35, in which a ring reset in mid-traffic could
let the core perform the last ring access a second time, by a change of the
ring crossing carried into the routed layouts of release 1.2 of both grades.
The request and acknowledge toggles become levels. The request is the ring
node's wait flag, the core accepts a high request while its acknowledge is
low, raises the acknowledge with the answer and lowers it once the request
has fallen, and the node completes a transfer only on a rising acknowledge.
A reset can only lower a level, and a falling level starts nothing.

The RTL and the crossing constraints change by the patch in `eco/`, whose
patched copies are `eco/rtl` and `eco/constraints`. `rtl/` and the flow up to
the fill stay as in release 1.2, so the base is release 1.2's final layout,
rebuilt from this checkout. A clean clone built it with the checksums of run
r17 (`7_final.gds` 16e4b812... at 120 MHz and 43849e98... at 150 MHz, and
the netlists fa9698dd... and 8fef07a2...), and the changed layouts came out
byte for byte the same in that clone and in the working build.

The change stage
----------------

`make change` reads the base's `7_final.odb` and finds every cell it edits by
its connections, not by its name. It makes these edits, the same in both
grades but for the gate names:

- The request toggle `u_ring_node.xreq_toggle` is removed with its two update
  gates, and the request synchronizer's first stage reads `xfer_wait`.
- The new flop `u_ring_node.ack_last` takes the toggle's place, its clock
  leaf (`clknet_leaf_1_ring_clk` at 120 MHz), its reset and scan enable nets
  and its place in scan chain 7, so the chain keeps 186 flops.
- The ring node's compare of the synchronized acknowledge with the toggle, an
  `sg13g2_xor2_1`, becomes an edge detect (`sg13g2_nand2b_1` on `ack_sync`
  and `ack_last`).
- The core's compare of the synchronized request with the acknowledge, an
  `sg13g2_xor2_1`, becomes request and not acknowledge (`sg13g2_nor2b_1`).
- The acknowledge's update (an `sg13g2_o21ai_1` and an `sg13g2_a21oi_1`)
  becomes an `sg13g2_o21ai_1` and an inverter, and the flop is renamed from
  `u_registers.xack_toggle$_DFFE_PP0P_` to the new RTL's
  `u_registers.xack$_DFFE_PP0P_`.
- At 120 MHz only, the `evt_valid` port buffer `input15269`, an
  `sg13g2_buf_1` between two other port buffers at the core edge, becomes an
  `sg13g2_buf_4` in the nearest gap, 9.6 um away (see below).

Each new cell goes into the gap of the cell it replaces, and no other cell
moves. The spare clusters follow, then the touched nets lose their wires and
are routed again incrementally, the gaps are filled again, and the layout is
extracted as sign-off extracts it. The stage repairs nothing and ends with an
error if the change leaves negative slack or an electrical violation. That
guard passed on both grades and was seen to fail on the 120 MHz layout timed
at a 6 ns period (setup -1.585 ns). `make change-final` then checks the
placement, grid, wiring, antennas and router rules and writes the final
database, DEF, netlist, GDS and parasitics as `9_final`.

::

   removed _28376_ sg13g2_xor2_1
   removed u_ring_node.xreq_toggle$_DFFE_PP0P_ sg13g2_sdfrbpq_1
   removed _53098_ sg13g2_a21oi_1
   removed _44543_ sg13g2_o21ai_1
   removed _27128_ sg13g2_xor2_1
   removed _53131_ sg13g2_a21oi_1
   removed _52944_ sg13g2_o21ai_1
   added u_ring_node.ack_last$_DFF_PP0_ sg13g2_sdfrbpq_1
   added eco_ack_rise_n sg13g2_nand2b_1
   added eco_request_new sg13g2_nor2b_1
   added eco_ack_hold sg13g2_o21ai_1
   added eco_ack_next sg13g2_inv_1
   renamed u_registers.xack_toggle$_DFFE_PP0P_ u_registers.xack$_DFFE_PP0P_
   placed u_ring_node.ack_last$_DFF_PP0_ at (1077.60, 1247.40)
   cells added 6, removed 8, renamed 1, spare 182, fill removed 325, nets rerouted 71
   the change needs no repair: setup 0.748 ns, hold 0.080 ns, 0 electrical violations

(120 MHz, `build/pembina_tde/reports/8_change.txt` and the stage log. The
150 MHz change removes `_28521_`, `_27198_`, `_53238_`, `_53237_`, `_53266_`
and `_47088_` and reroutes 73 nets.)

Spare cells
-----------

Thirteen clusters of 14 cells follow the units' flops, one for every 1,500
flops of a unit and at least one for each unit (three each in the candidate
unit and the sweep). A cluster holds two `sg13g2_dfrbpq_1`, two each of
`sg13g2_nand2_1`, `sg13g2_nor2_1` and `sg13g2_inv_1`, one `sg13g2_mux2_1` and
one `sg13g2_buf_1`, with every input tied low by three `sg13g2_tielo` of at
most six pins and the flops' resets tied high by an `sg13g2_tiehi`. The
outputs are open, the cells are do-not-touch, out of scan and on no clock
tree. That is 182 cells and about 2,450 um2 in each grade, within the cell
and area goals below.

Timing model of the 120 MHz block
---------------------------------

Release 1.2's slow model read `evt_valid`'s hold 28 ps pessimistic against
the block, over the view check's 25 ps (run r15). In place the buffer could
not grow, since its neighbours at the core edge leave no room and the change
moves no other cell. A trial of the stronger buffer in the nearest gap gave
every port of both models within 3 ps of the block at its worst port, with
the flow's setup and hold unchanged (+0.748 ns, +0.080 ns), so the change
takes it. The `evt_valid` input path is 0.42 ns shorter at the slow corner,
and the abstract's antenna figures of that pin change. Its outline, pins, pin
order and layers equal release 1.2's.

Figures
-------

Both configurations were signed off whole with `--record` on the working
build of commit 105401b (`signoff run signoff/CONFIG.toml --record`, four
threads, the DRC deck's extra rules included, 3,530 s and 3,479 s of it):

::

   120 MHz
   PASS  frozen       7 of 7 items passed, 507 s
           note: placement: frozen.except allows 9 changes
           note: clock_tree: frozen.except allows 30 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed, 1298 s
   PASS  drc          3 of 3 items passed, 3530 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF PASS pembina_tde: 32 passed; not applicable: levels, record

   150 MHz
   PASS  frozen       7 of 7 items passed, 462 s
   PASS  drc          3 of 3 items passed, 3479 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS pembina_tde_150: 32 passed; not applicable: levels, record

Sign-off's figures of release 1.2 (run r17) and of the changed layouts (this
run). The own checks ran with `make own-checks` on the same builds.

================================ ===================== ===================== ===================== =====================
Figure                           120 MHz, 1.2          120 MHz, 1.3          150 MHz, 1.2          150 MHz, 1.3
================================ ===================== ===================== ===================== =====================
Setup slack, func and shift      +0.829, +1.430 ns     +0.829, +1.430 ns     +0.082, +0.893 ns     +0.082, +0.893 ns
Hold slack                       +0.0798 ns            +0.0798 ns            +0.0749 ns            +0.0748 ns
Power at the sign-off workload   16.29 mW              16.30 mW              19.76 mW              19.77 mW
Placed cells                     43,637                43,817                44,304                44,484
Standard-cell area               955,481 um2           957,956 um2           960,219 um2           962,686 um2
Synthesized cells                36,656                36,622                36,726                36,760
Wire length                      3,232,920 um          3,235,061 um          3,254,668 um          3,256,770 um
Static IR drop, worst rail       0.039%                0.039%                0.068%                0.068%
Clock slew at typical            107.5 ps              107.5 ps              100.3 ps              100.3 ps
Idle and partial power           1.15, 1.83 mW         1.15, 1.83 mW         1.42, 2.29 mW         1.42, 2.29 mW
Flops behind clock gates         99.34%                99.08%                99.34%                99.08%
Hold buffers on SRAM inputs      2                     2                     24                    24
Mutants caught, all and control  29 of 30, 19 of 20    29 of 30, 18 of 20    29 of 30, 19 of 20    29 of 30, 18 of 20
================================ ===================== ===================== ===================== =====================

The change gives back nothing of either grade's worst setup or hold in
either mode: the worst paths are those of release 1.2, and the change's own
paths are short. The synthesized cell count is that of the patched RTL. The
spare flops are not behind clock gates, which takes the gated share from
99.34% to 99.08%.

Sign-off's `[frozen]` figures:

=================== ======= =======
Figure              120 MHz 150 MHz
=================== ======= =======
cells_added         188     188
cells_removed       8       8
cells_resized       1       0
cells_moved         1       0
nets_rerouted       120     114
=================== ======= =======

Sign-off counts the renamed acknowledge flop as removed and added, and the
182 spare cells among the added. The resized and moved cell at 120 MHz is
the `evt_valid` port buffer. Its nets rerouted include the spares' tie nets,
where the change record counts the nets whose wires were taken up (71 and
73).

The mutant check drew a new set, because three RTL files changed, and one
more control mutant survives: bit 8 of the sweep's slot counter stuck at 0,
which `make proof-sweep-slot` proves changes no output (review row R19). The
other two survivors are those of release 1.2, planted as sign-off faults.

Checks beside sign-off
----------------------

- `make proof-ring-crossing` proves the crossing on release 1.3 in about a
  minute and a half, and `make proof-ring-crossing-fail` finds release 1.2
  performing the last access again at step 66 and sees both properties fail
  on planted faults of 1.3.
- `make bench-ring-reset` passes at both periods on release 1.3, and
  `make bench-ring-reset-fail` sees release 1.2 repeat the COMMIT.
- `make compare-release-1-2` finds exactly the registers and macro inputs of
  `eco/changed_registers.txt` changed and every output equal.
- `make eco-equiv` proves each changed netlist equal to the patched RTL, and
  sign-off's equiv and rtl checks pass on both.
- `make own-checks` passes in both grades: all eight chains shift, no
  control output is unknown after reset, both abstracts equal release 1.2's,
  and both timing models of both grades agree with the block.
- CI (`make ci`) passed from a clean clone with an empty home folder, 24
  steps in 24.6 minutes.

What failed or was not checked
------------------------------

No check failed on the layouts signed off here. The 120 MHz port buffer was
taken after one trial, because its first run met every target. The spare
cells were not used in any fix. The race bench inside sign-off runs at the
ports only, so the late captures run only in make. Review rows R43 and R44
give the two limits that the testbench and the review found.

.. image:: ../doc/images/floorplan_150.png

The 150 MHz layout of release 1.3, with the changed cells ringed and the
spare clusters boxed. The 120 MHz layout is the README's picture.
