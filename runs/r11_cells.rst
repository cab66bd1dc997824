Run r11: tie cells and repair buffers
=====================================

The routed layout of release 1.0 (run r09, commit a2c8e52) holds 46,414
standard cells in 985,415 um2 against 36,585 cells from synthesis. Of the
cells that the layout adds, tie cells and repair buffers are the two kinds that
no limit of the design needs in full. This run shares the tie cells between
nearby loads and takes out the repair buffers that no limit needs, on commits
c721aec to 17556b3. The layout was signed off at e5cbc16, and 17556b3 gives
byte-identical placed and final DEF files and final netlist. The RTL, the clock
tree stage and the hold margin are unchanged.

Tie cells
---------

Placement gives each of the 10,257 tie loads its own cell
(``repair_tie_fanout``). Repair then merges only the 7,764 ties that stand
side by side with another, which leaves 2,603. The clock tree stage splits the ties of macro pins once more, so
``tielo`` goes from 141 back to 1,002 (one per SRAM test pin) and ``tiehi``
rises by 174. At the fanout limit of 8 the loads need 1,282 ties.

``share_ties`` (``flow/scripts/tie_share.tcl``) now regroups the loads after
placement and again before global routing. Loads are taken along the rows, and
each group takes up to eight free loads within 60 um of its first load, on one
tie at the group's middle. A tie that drives a port keeps its own net::

   sg13g2_tiehi: 9223 loads on 1204 shared tie cells
   sg13g2_tielo: 1026 loads on 141 shared tie cells
   tie cells: 2378 replaced by 1345

A reach of 20 um gave 3,086 ties, 40 um gave 1,462, 60 um 1,343 and 80 um
1,320, with the same slack and electrical figures at placement.

Repair buffers
--------------

To find why buffers were added, the repair of placement was run again on the
release's placed netlist and each buffer tree was followed from its driver. It
inserts 4,976 buffers on 1,258 nets (4,970 on 1,256 in the flow's own run). The fanout limit forces 2,975 of them
(``ceil((n - 8) / 7)`` for a net of n loads), and 940 of the other 2,001 sit
on nets of eight loads or fewer. Before repair, 461 of the buffered nets (533
buffers) broke no slew, capacitance or fanout limit at all. Of these, 414 have
seven or eight loads, their median half-perimeter is 221 um, and half of them
have more than 2 ns of setup slack. The following were tried on the same
placement, and none explains the count:

================================================= =======
Repair setting                                    Buffers
================================================= =======
As in the flow                                    4,976
Wires estimated with sign-off's extraction rules  4,789
Explicit zero slew and capacitance margins        4,976
A design-wide fanout limit of 8 for repair        4,886
Longest wire 2,000 um                             4,910
================================================= =======

The tree stage's setup repair then rebuilds the buffering, although it finds
no setup violation. In the release it took out 1,865 buffers and
put in 1,725 ``rebuffer`` cells, and in this run 1,534 and 1,856, because
before detailed routing it sizes all cells together for slack and area.

``prune_repair_buffers`` (``flow/scripts/buffer_prune.tcl``) runs behind the
tree, where the clocks are propagated, before global routing. A
``load_slew``, ``fanout``, ``max_cap`` or ``rebuffer`` cell goes where its
driver can take the joined net within the fanout limit of 8 and within half
of the slew and capacitance limits, where the net feeds no macro, and where the
driver keeps 1 ns of slack beyond three times the delay that the added load
costs it. It took out 453 buffers::

   buffer pruning pass 1: 437 buffers
   buffer pruning pass 2: 14 buffers
   buffer pruning pass 3: 2 buffers

Results
-------

Cells in the final netlist, by the prefix of their instance names (ties and
flops by cell):

==================== ============== ============== ============= =============
Kind                 Cells, r09     Cells, r11     Area, r09     Area, r11
==================== ============== ============== ============= =============
Flops                10,016         10,016         636,132       636,136
Logic of synthesis   24,682         24,692         237,331       237,215
Clock buffers        2,156          1,874          32,679        30,085
Clock gates          174            174            5,367         5,367
``load_slew``        2,625          2,540          19,991        19,363
``rebuffer``         1,412          1,681          8,716         10,257
``fanout``           681            440            4,988         3,233
``max_cap``          211            195            1,548         1,444
Tie cells            2,485          1,345          18,035        9,761
Hold buffers         1,412          1,144          16,065        13,811
Port buffers         408            408            2,984         2,986
``remap``            151            180            1,573         1,950
Antenna diodes       1              1              5             5
Total                46,414         44,690         985,415       971,615
==================== ============== ============== ============= =============

Areas are in um2. The repair buffers fall from 4,929 to 4,856 and the tie
cells from 2,485 to 1,345. The clock and hold buffers are built by the clock
tree stage, which this run does not change. Their counts move because the
placement that the tree starts from has other ties.

``signoff run signoff/pembina_tde.toml --only timing,layout --out
build/signoff/cells`` passed all 15 checks that it ran on this layout
(commit e5cbc16)::

   PASS  electrical   19 of 19 items passed, 173 s
   PASS  slack        36 of 36 items passed, 174 s
   PASS  power        4 of 4 items passed, 239 s
   PASS  clocks       16 of 16 items passed, 330 s
   PASS  ir           2 of 2 items passed, 340 s
   PASS  routing      6 of 6 items passed, 553 s
   figures: ... cell_area_um2=9.7161e+05 ... power_mw=19.435 period_ns=8.333 setup_slack_ns=0.82075 hold_slack_ns=0.091013

================================ ========= =========
Figure                           r09       r11
================================ ========= =========
Setup slack, func, slow (ns)     +0.819    +0.821
Setup slack, shift, slow (ns)    +1.249    +1.864
Hold slack, fast (ns)            +0.061    +0.091
Cell area (um2)                  985,415   971,615
Placed cells                     46,414    44,690
Power (mW)                       19.98     19.435
Electrical                       PASS      PASS
================================ ========= =========

What failed
-----------

Pruning at placement took out 1,010 buffers, but placement times ideal clocks,
and several buffers taken out along one path added up. The worst path moved
into the sweep (``u_sweep.slot[3]`` to ``u_sweep.line_addr[0][3]``) and
sign-off read +0.678 ns, under the goal of +0.7 ns. A slack margin of 2 ns at
placement gave +0.574 ns in the flow's own figures. The tree stage had also
put back most of those buffers. Pruning on the extracted wires of the routed
design found only 82 buffers, and raising the routed repair's setup margin to
0.78 ns left +0.623 ns, below the +0.685 ns that the plain margin gave. These
settings were dropped.

The cell area goal of 965,000 um2 and the placed cell goal of 44,000 are still
missed by 6,615 um2 and 690 cells. Most of what is left among the repair
buffers comes from the tree stage's setup repair, which adds ``rebuffer``
cells on paths that meet, and from the ``scan_en`` tree (1,542 buffers, of
which the fanout limit forces 1,454).

What was not checked
--------------------

Ties into SRAM pins are shared now, where the tree stage had given each macro
pin its own. No check of the project measures noise on tie nets. The checks
of the function and the logic (gatesim, equiv, rtl, structure, crossings),
DRC, LVS, the goals and the project's own checks were not run on this layout,
and the hold buffers on SRAM inputs were not counted.

Scan hops and the routed hold repair
====================================

The combined layout of release 1.1 (commit bec73cc, with the candidate line's
clock gates, the early SRAM clocks and the shared ties) still missed the
placed cell goal (44,687 against 44,000), the cell area goal (966,150 against
965,000 um2) and the hold goal (+0.0137 against +0.05 ns). By instance name,
955 of its cells were hold buffers. Of these, 435 sat on scan paths (Q to
SCD), and 625 were put in by the routed repair.

Scan hops between clock gates
-----------------------------

The chains ran in one snake over the flops of each strip, so 4,745 of the
9,894 hops joined two flops under different clock gates. Such a hop sees the
skew between two branches of the tree, and every scan path that held a hold
buffer was one of them. Sign-off's five worst hold paths were such hops, for
example::

   Startpoint: u_candidates.centroid_x_q[9]$_DFFE_PP_
   Endpoint: u_matcher.entry_q[6]$_DFF_P_
     ... u_candidates.u_centroid_gate.u_cell/GCLK (sg13g2_slgcp_1)
     ... u_matcher.u_capture_gate.u_cell/GCLK (sg13g2_slgcp_1)
                                        0.0137   slack (MET)

The stitch (``flow/scripts/scan_stitch.tcl``) now keeps the flops of each
clock gate together. The gates are taken in a snake by the middle of their
flops, and the flops of each gate in a snake of their own. The strips and the
chain lengths are as before (1,404 or 1,405 flops, 186 on ``ring_clk``). On
commit 36b8338, 394 hops join two gates, the scan paths hold 27 hold cells,
and the tree stage's hold repair puts in 171 buffers in place of 330.
``make scan-shift`` passed on that layout (17 passed, 0 failed).

Routed hold repair
------------------

The routed repair enters a round when anything violates, and on this layout
that was two slew violations (four on the combined one). The router's hold
repair then pads ends that already meet the margin::

   round 1: repairing setup 0.854 ns, hold 0.063 ns, 2 electrical violations
   [INFO RSZ-0032] Inserted 449 hold buffers.
   round 1: setup 0.888 ns, hold 0.089 ns, 0 electrical violations, nothing to repair

The round now repairs hold only at the ends under the margin
(``repair_hold_misses`` in ``tools/router_hooks.tcl``), and it is also entered
when hold is under the margin. The margin is 0.08 ns, to cover the 0.016 ns
by which sign-off read the worst scan hop of commit 36b8338 below the flow.
On commit 21937bc it put in 54 hold buffers and left the flow's hold at
+0.081 ns. Sign-off read +0.0312 ns, on scan hops into the flops of the bank
slices::

   0.0312 u_sweep.lane[0].u_lane.product_carry[6]$_DFF_P_ -> u_accumulator.u_bank_slice0.captured[63]$_DFF_P_/SCD
   0.0350 u_candidates.g_open[2].f[14]$_DFF_P_ -> u_accumulator.u_bank_slice2.g_lane[0].count[0]$_DFF_P_/SCD

The capture clock of these hops passes ``clkbuf_leaf_0_clk`` and the
accumulator's unit gate, where the SRAM gates of the four banks hang, and
arrives 0.20 ns after the launch clock. The flow read them about 0.05 ns
better than sign-off, where the padding of the earlier repair had hidden that.
In a trial without rerouting, a margin of 0.10 ns put in 184 buffers (44,127
cells). Until the flow reads these clock paths as sign-off does, no margin
both meets the hold goal and keeps the cell count.

Results
-------

``signoff run signoff/pembina_tde.toml --only placement,power,slack,electrical,goals``
on each layout. Placement, power, slack and electrical passed on all three.

================================ ========= ========= =========
Figure                           bec73cc   36b8338   21937bc
================================ ========= ========= =========
Placed cells                     44,687    44,392    43,997
Cell area (um2)                  966,150   961,287   958,375
Power (mW)                       16.34     16.284    16.281
Setup slack, func, slow (ns)     +0.827    +0.894    +0.892
Setup slack, shift, slow (ns)              +1.644    +1.637
Hold slack, fast (ns)            +0.0137   +0.0730   +0.0312
SRAM hold buffers                120                 4
================================ ========= ========= =========

Cells in the final netlist by the prefix of their instance names (ties, flops
and clock gates by cell):

==================== ============== ==============
Kind                 Cells, bec73cc Cells, 21937bc
==================== ============== ==============
Flops                10,016         10,016
Logic of synthesis   24,835         24,806
Clock buffers        2,036          2,005
Clock gates          207            207
``load_slew``        2,725          2,767
``rebuffer``         1,585          1,679
``fanout``           406            422
``max_cap``          180            119
Tie cells            1,333          1,342
Hold buffers         955            225
Port buffers         408            408
Antenna diodes       1              1
Total                44,687         43,997
==================== ============== ==============

The logic of synthesis includes the 154 ``remap`` cells of bec73cc. The SRAM
hold buffers come from ``make sram-hold``, which was not run on 36b8338.

What else was measured
----------------------

The tree stage splits about 1,030 shared tie cells again, and the routing
stage shares them once more, so the final netlist holds 1,342 ties against
1,282 at the fanout limit of 8. The ties therefore cost nothing in the final
count.

The tree stage's setup repair finds no violation and still rebuilds the
buffering. On 36b8338 it took out 1,458 buffers and put in 1,911. With
``-skip_buffering`` the tree stage ended at 45,247 cells against 45,541, with
+1.286 ns of setup against +1.397 ns. With the router's option that keeps
setup repair to a few cells at a time it ended at 45,086 cells and +0.340 ns.
Taken to the end with ``-skip_buffering`` on top of 21937bc, the layout held
43,815 cells in 957,870 um2 at 16.277 mW, and sign-off read +1.119 ns of
setup and +0.0164 ns of hold, again on a scan hop into the accumulator
(``u_candidates.g_one_lane.even_f[1]$_DFF_P_`` to
``u_accumulator.marker_taken$_DFF_PP0_``). The tree stage itself was not
changed in this run.

Area recovery with ``repair_timing -recover_power`` before global routing
rebuffered in place of sizing down and added 1,167 cells. Pruning the repair
buffers within 0.8 of the limits in place of 0.5 took out 18 more. Neither
was kept.

What was not checked
--------------------

Only the sign-off groups above were run. The placed netlist with the new
chains passed the placement checks of both modes and the equivalence proof
(``make place-checks``, ``make equiv``). The gate-level testbench runs, DRC,
LVS, IR drop and routing were not run on these layouts. The scan shift check
ran on the chains of 36b8338, which 21937bc does not change. The placed cell count of 21937bc is only 3 under
the goal, and the hold goal is missed.
