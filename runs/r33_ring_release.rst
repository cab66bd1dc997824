Run r33: the ring release fix on all three blocks
=================================================

Release 1.8 mends review row R88 on the 120 MHz block, the 150 MHz grade and
the split-bank derivative, which all build the same ring node. Each block
keeps its released layout, and a stage of its own adds the fix to it: release
1.4's `11_final` for both grades and the derivative's `7_final` of release
1.6, each rebuilt with its released checksums before the stage ran.

Cause
-----

`tde_ring_node` counted bytes from the first edge after its reset
synchronizer let go. A packet that was running across the release had its
next byte decoded as a header there, so the node could decrement it, mark it
spent and ask the core for a read or write that nobody sent. The reset held
every flop that could have seen the input busy at the release edge. The
ring release bench shows it on release 1.4's RTL of both grades and on the
derivative's release 1.6 RTL, 15 of its 31 cases failing::

   CHECK FAIL [passing header, byte 0 at edge 2] tail forwarded: bytes 0 to 11
     (edges 2 to 13) left as -- 00 16 00 00 11 80 00 11 20 01 00, expected
     -- 01 16 00 00 11 80 00 11 20 01 00 (-- dropped)
   CHECK FAIL [own read, byte 0 at edge 2] core request: xreq is 1 after
     edge 6, before the packet at edge 18

The ring crossing proof finds the same on release 1.4's node (the run
`reset_tail_release_1_4` fails `tail_no_request`, with the request at edge
6 after the release).

Layout or change
----------------

A new layout of each block from RTL with the fix in it was run first, at
four threads, and not kept. For the grades it placed the spare clusters
with the cells, as the derivative's flow does. The small RTL change moved synthesis as a
whole, and its flow figures fell short where the released layouts met
their targets: the 150 MHz grade ended at -0.318 ns of setup on the aspect
corrector's multiplier, the derivative's clock tree stage stopped on a
catalog read 0.088 ns inside its 0.15 ns margin, and the 120 MHz block
came out at 44,060 cells by the flow's count, over its goal of 44,000
placed cells, with +0.651 ns of setup. A change on the released layouts
keeps every one of their figures, so the fix was made that way, and the
stages of releases 1.3 and 1.4 stay in the build.

Fix
---

The RTL change is a third patch of the ring node
(`eco/ring_release/ring_release.patch`). A line flop without reset samples
`ring_in_valid` at every edge, and a framed flop, which the ring reset
clears, is set once the input has been idle for an edge. Until then the take
flop is held clear and every byte that enters stage 2 is marked as cut.

`make ring-release` makes the same change on each routed layout: the two
flops beside the input register, on its `ring_clk` leaf and scan enable and
after it in chain 7, five gates (`sg13g2_nand2_1`, two `sg13g2_or2_1`,
`sg13g2_and2_1`, `sg13g2_nor2b_1`) and a tie cell for the line flop's reset.
Each new pin takes a net of the same signal's tree with room under the
fanout limit. The first run stopped on two fanout violations, because the
input register's data and reset nets were at the limit, and the next on the
scan enable tree, whose leaves are all at 8 and which has inverters in it.
The search now climbs through buffers and inverters and keeps the polarity,
and a clock's net must be a leaf. The cells go into the nearest gaps, and
only the nets whose pins change are routed again.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 120 MHz block
     - 150 MHz grade
     - Derivative
   * - Cells added, fill cells taken out, nets routed again
     - 8, 21, 15
     - 8, 20, 15
     - 8, 19, 15
   * - Flow's worst setup, before and after (slow corner)
     - +0.748, +0.748 ns
     - +0.048, +0.048 ns
     - +0.124, +0.124 ns
   * - Flow's worst hold, before and after (fast corner)
     - +0.080, +0.080 ns
     - +0.081, +0.081 ns
     - +0.081, +0.081 ns
   * - Paths through the new flops, hold and setup
     - +0.183, +31.236 ns
     - +0.182, +31.246 ns
     - +0.179, +31.193 ns
   * - Router and electrical violations after the fix
     - 0, 0
     - 0, 0
     - 0, 0
   * - Chain 7, flops
     - 186 to 188
     - 186 to 188
     - 186 to 188

Checks of the fix
-----------------

- `make bench-ring-release` passes its 31 cases on the fixed RTL of all
  three blocks at two ring clock phases, and `make bench-ring-release-fail`
  sees its six named checks fail on the older RTL. The bench's ports-only
  build passes in the sign-off's bench on all three.
- `make proof-ring-crossing` proves its six runs on the fixed node, the new
  `reset_tail` among them (5.8 minutes at four jobs), and `make
  proof-ring-crossing-fail` sees its ten runs fail on their own properties
  (1.6 minutes).
- `make bench-ring-reset` and `make bench-ring-reset-split` pass on the fixed
  RTL.
- Sign-off's `frozen` check passes on every block against its start layout:
  no start cell moved or removed, ports, pins, pin order and outline equal,
  and the clock tree equal but for the two new flops. Its `equiv` check
  proves each final netlist equal to the fixed RTL's netlist.
- The derivative's own checks pass on the fixed layout: 9,580 flops equal to
  the RTL in every capture, 448 masked; chain 7 of 188 flops shifting end to
  end; 9,959 of 10,054 flops behind clock gates; idle power 1.4453 mW (4.9%)
  and partial load 2.0736 mW (7.0%).

A review of the fix against the interface specification found R89 to R94.
R89, of medium severity, stays open: the forwarded tail reaches the next
node without its header, and a second block that is out of reset takes it
as a packet cut short and may perform a read. R90 and R91 were settled in
the interface specification and the integration notes, R92 in the
integration notes, R93 in the bench, and R94 in the X-state reset check,
whose RTL half now runs the released RTL.

Not checked here: a chain of two blocks on one ring in the project's own
benches, releases closer than one core period to a ring edge, and the ring
reset in `scan_mode`, which the sign-off's capture timing covers only as a
tester's pulse.
