Run r20: the ring service fix as a metal-only change
====================================================

Release 1.4 closes review row R44, in which a read that followed a read cut
after its address by the interface's minimum gap of four idle cycles could be
refused while the core ran. The ring node loads a new address only while no
transfer waits, and the cut read's transfer was still waiting. The crossing
proof with the bound's model (each path up to one core period, each first
stage on time or one edge late) also found that release 1.3 can miss the
short low phase of the acknowledge between two transfers and leave a request
waiting until the next packet refuses it (row R46). The fix, after the
others weighed in the review's table Fixes weighed for R44:

- the node takes the acknowledge from its synchronizer's second stage,
- it completes a transfer on the acknowledge level once its request has
  stood for two ring edges, by when the last transfer's acknowledge has
  left its view,
- it sends a read only when byte 3 arrives, so a read cut before its data
  leaves nothing waiting.

The RTL and constraint change is the patch `eco/metal_fix/ring_service.patch`,
applied after release 1.3's, with its copies in `eco/metal_fix/rtl` and
`eco/metal_fix/constraints`. `make compare-release-1-3` shows exactly the six
ring node registers of `eco/metal_fix/changed_registers.txt` changed and every
other register and output equal to release 1.3's, and it first sees its two
planted faults fail. `make proof-ring-crossing` proves the service and
handshake properties and release 1.3's three properties on the release 1.4
RTL without a bound on the run, and `make proof-ring-crossing-fail` sees
release 1.3 fail with the R44 trace:

::

   step  129 (core edge 128, ring edge  28)  ring node issues a request
   step  129 (core edge 128, ring edge  28)  the packet ends after 3 bytes (cut)
   step  135 (core edge 134, ring edge  29)  core performs an access
   step  145 (core edge 144, ring edge  32)  a packet starts
   step  153 (core edge 152, ring edge  34)  ring node sees the access completed
   step  157 (core edge 156, ring edge  35)  ring node decides on a packet and refuses it
   trace: the packet that starts at step 145, after a cut packet and the minimum gap, is not served (step 157)

The fix stage
-------------

`make metal-fix` reads release 1.3's `9_final.odb`, which this checkout
rebuilds from release 1.3's sources with run r19's checksums (`9_final.gds`
b28a1d13... and dd4de427..., `9_final.v` 88b96e9e... and 1471c9b9...), and
changes connections only. It finds every cell by its connections, makes the
edits below in both grades, and stops if a cell was added, removed, resized,
moved or renamed, or if the change would need timing repair:

::

   moved u_ring_node.ack_sync$_DFF_PP0_/D u_ring_node.u_ack_sync.q _01950_
   moved spare_u_ring_node_0_nor2_1_0/A spare_u_ring_node_0_tie_1_out u_ring_node.ack_sync
   moved spare_u_ring_node_0_nor2_1_0/B spare_u_ring_node_0_tie_1_out _01950_
   moved spare_u_ring_node_0_nor2_1_0/Y open eco_request_held
   moved u_ring_node.ack_last$_DFF_PP0_/D u_ring_node.ack_sync eco_request_held
   moved spare_u_ring_node_0_nand2_1_0/A spare_u_ring_node_0_tie_0_out u_ring_node.u_ack_sync.q
   moved spare_u_ring_node_0_nand2_1_0/B spare_u_ring_node_0_tie_0_out u_ring_node.ack_last
   moved spare_u_ring_node_0_nand2_1_0/Y open eco_ack_stood_n
   moved _28377_/B _01951_ eco_ack_stood_n
   moved spare_u_ring_node_0_nor2_1_1/A spare_u_ring_node_0_tie_1_out _18112_
   moved spare_u_ring_node_0_nor2_1_1/B spare_u_ring_node_0_tie_1_out _01532_
   moved spare_u_ring_node_0_nor2_1_1/Y open eco_count_valid
   moved spare_u_ring_node_0_inv_1_0/A spare_u_ring_node_0_tie_2_out eco_count_valid
   moved spare_u_ring_node_0_inv_1_0/Y open eco_count_valid_n
   moved _44538_/C _18112_ eco_count_valid_n
   unloaded eco_ack_rise_n sg13g2_nand2b_1 _01951_

(120 MHz, `build/pembina_tde/reports/10_metal_fix.txt`. At 150 MHz the same
cells are `_28520_`, `_28522_`, `_53229_` and the nets `_02025_`, `_02026_`,
`_24200_` and `_01597_`.)

`_01950_` is the inverse of the node's active request. The third and fourth
acknowledge flops, freed by the fix, take the request's age: `ack_sync` now
holds `request_off_last` and `ack_last` holds `request_held`, with their
clock leaf, reset and scan position unchanged, so no spare flop, clock net or
scan chain changes. The spare `sg13g2_nand2_1` replaces the rising-edge
detect `eco_ack_rise_n` of release 1.3, which stays in place unloaded, the
only logic that the fix leaves dead. The spare `sg13g2_nor2_1` and
`sg13g2_inv_1` add `ring_in_valid` to the read decision. Four spare cells of
`spare_u_ring_node_0` are used in each grade, and ten of its 14 cells stay
spare and tied.

The 14 nets whose pins changed were routed again in a session of their own,
which reads the patched DEF with every other net made special, so that no
other wire moves, and routes the changed nets on Metal2 and Metal3. Their old
and new wires lie on Metal1 to Metal3 and Via1 and Via2. The new nets are 27
to 100 um long, because the cluster lies 50 to 80 um from the ring node's
logic. `make layer-changes` compares the final DEF with release 1.3's, and
`make mask-changes` the final GDS with release 1.3's, mask by mask, each
after seeing a copy with one Metal4 shape moved fail:

::

   120 MHz
     11 placements of via VIA_Via1_XY differ
     14 placements of via VIA_Via1_YY differ
     70 placements of via VIA_Via2_YX differ
     changed Metal2     10/0: 235594 shapes in the top cell, then 235598
     changed Metal3     30/0: 128610 shapes in the top cell, then 128641
   instances that differ: 0
   masks that change: Metal1 Via1 Metal2 Via2 Metal3

The masks that change against release 1.3's GDS are Metal1, Via1, Metal2,
Via2 and Metal3 in both grades. Metal1 changes only through the via cells'
landing pads.

Figures
-------

Both configurations were signed off whole with `--record` on the working
build of commit 3107463 (`signoff run signoff/CONFIG.toml --record`, the two
side by side, each in a clone of that commit that shared the build, the DRC
deck's extra rules included, 5,234 s and 5,208 s of it):

::

   120 MHz
   PASS  frozen       15 of 15 items passed, 1689 s
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed, 2294 s
   PASS  drc          3 of 3 items passed, 5234 s
   PASS  goals        16 of 16 items passed, 0 s
   SIGNOFF PASS pembina_tde: 32 passed; not applicable: levels, record

   150 MHz
   PASS  drc          3 of 3 items passed, 5208 s
   PASS  goals        15 of 15 items passed, 0 s
   SIGNOFF PASS pembina_tde_150: 32 passed; not applicable: levels, record

The frozen check held ports, placement, base layers, pins, pin order,
outline, clock tree and the layers Metal4, Metal5, TopMetal1, TopMetal2,
Via3, Via4, TopVia1 and TopVia2 to release 1.3's layout, with no exception,
in both grades. Sign-off's figures of release 1.3 (run r18) and of the fixed
layouts (this run):

================================ ============ ============ ============ ============
Figure                           120, 1.3     120, 1.4     150, 1.3     150, 1.4
================================ ============ ============ ============ ============
Setup, func (ns)                 +0.829       +0.829       +0.082       +0.082
Setup, shift (ns)                +1.430       +1.427       +0.893       +0.893
Hold (ns)                        +0.080       +0.080       +0.075       +0.075
Power (mW)                       16.298       16.298       19.765       19.766
Standard-cell area (um2)         957,956      957,956      962,686      962,686
Placed cells                     43,817       43,817       44,484       44,484
Wire length (um)                 3,235,060    3,235,717    3,256,770    3,257,537
Cells added, removed             188, 8       0, 0         188, 7       0, 0
Cells resized, moved             1, 1         0, 0         0, 0         0, 0
Nets routed again                120          14           114          14
================================ ============ ============ ============ ============

The shift setup of the 120 MHz grade is 3 ps less, on a path from
`u_ring_node.xreq_addr` to `u_registers.xack_rdata` that none of the fix's nets
joins. Release 1.4's goals allow at most 20 ps of setup or hold slack to be
given back, and every figure is within them. The synthesized cell count
(36,677 and 36,827) is that of the release 1.4 RTL, which only the
equivalence checks read.

Own checks
----------

`make own-checks` ran on the same builds for both grades. Each check first
ran on its bad cases and saw every one fail, then passed on the build:

::

   120 MHz
   check chain 0 shift: 4280 bits out after exactly 1405 cycles: pass
   check chain 7 shift: 5499 bits out after exactly 186 cycles: pass
   check 11_final alert_valid: unknown in 0 of 701 samples: pass
   9950 of 10042 flops behind clock gates (99.08%, limit at least 85%)
   2 hold buffers on the inputs of 7 SRAMs (limit at most 100)
   check idle ratio: 1.1488 mW, 4.8% of full load (limit 15%): pass
   check partial ratio: 1.8291 mW, 7.6% of full load (limit 35%): pass
   check idle power: 1.1488 mW (limit 1.2417 mW): pass
   check partial power: 1.8291 mW (limit 1.9271 mW): pass
   check GDS: nothing on TopMetal2 or TopVia2: pass
   check same as eco/metal_fix/reference/pembina_tde.lef: 415 pins against pembina_tde.lef: pass
   check slow model: 12 group checks, 0 faults: pass
   check fast model: 12 group checks, 0 faults: pass

   150 MHz
   24 hold buffers on the inputs of 7 SRAMs (limit at most 100)
   check idle ratio: 1.4170 mW, 4.8% of full load (limit 15%): pass
   check partial ratio: 2.2907 mW, 7.7% of full load (limit 35%): pass
   check idle power: 1.4170 mW (limit 1.5520 mW): pass
   check partial power: 2.2907 mW (limit 2.4087 mW): pass
   check same as views/pembina_tde.lef: 415 pins against pembina_tde.lef: pass
   check same as eco/metal_fix/reference/150/pembina_tde.lef: 415 pins against pembina_tde.lef: pass

The scan chains are release 1.3's, and every chain shifts through in both
grades. Both abstracts are byte for byte release 1.3's. The power ratios move
by under 0.1% against release 1.3's (run r19: 1.1487 and 1.8290 mW at
120 MHz).

What was not checked
--------------------

The proofs and the bench hold the ring node and the registers alone, with the
crossing wires delayed by the model of the bound. Sign-off's copy of the race
bench runs at the ports only. The fix's spare gates sit 50 to 80 um from the
ring node's logic, and their paths have more than 17 ns of setup slack. No
spare flop or scan change was needed, so the scan definitions are those of
release 1.3.
