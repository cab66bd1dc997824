Run r07: worst paths, unit sizes and cell growth
================================================

This record takes apart the routed layout of run r05 (commit 13dadfd), which
the current commit leaves unchanged. Its synthesized netlist, placed DEF,
final netlist and SPEF are byte-identical to the files of the r05 sign-off
build. Three make targets produce the figures:

============================ =============================================== ==========================================
Target                       Script                                          Writes, under ``build/pembina_tde/reports``
============================ =============================================== ==========================================
``make path-report``         ``flow/reports/path_report.tcl`` (open timer)   ``paths/paths.rpt``, ``paths/paths_margin.txt``
``make synth-units``         ``flow/reports/synth_units.py``                 ``synth_units.txt``
``make cell-growth``         ``flow/reports/stage_cells.tcl``,               ``growth/STAGE.tsv``, ``growth/cell_growth.txt``
                             ``flow/reports/cell_growth.py``
============================ =============================================== ==========================================

The path report times ``7_final.v`` with the corner SPEF files, the kit's
slow and fast Liberty of the cells and macros and ``flow/constraints/func.sdc``,
with the clocks propagated and reset recovery checked.

Worst paths
-----------

The setup and hold paths of both modes come from the timing reports of the
r05 sign-off. The increment step, its address compare and the clock-gating
checks are not among the paths that those reports list, so they come from the
path report, run on the sign-off's own extraction of the same layout
(``make path-report PATHS_SPEF_DIR=`` the sign-off's parasitics folder).

============================= ============ ============================================= ============================================== =======
Path                          Mode, corner Start (unit)                                  End (unit)                                     Slack
============================= ============ ============================================= ============================================== =======
Worst setup                   func, slow   ``u_registers.a_xy[3]`` (registers)           ``u_aspect.s1_xy_low[21]`` (aspect)            +0.819
Worst setup                   shift, slow  ``u_ring_node.xreq_addr[12]`` (ring node)     ``u_registers.xack_rdata[5]`` (registers)      +1.249
Worst hold                    func, fast   ``u_candidates.word_q[45]`` (candidates)      ``u_registers.terms_applied[5]/SCD``           +0.061
Worst hold                    shift, fast  ``u_candidates.word_q[45]`` (candidates)      ``u_registers.terms_applied[5]/SCD``           +0.061
Increment step                func, slow   ``u_bank_slice3.captured[24]`` (accumulator)  ``u_bank_slice3.g_lane[3].count[1]``           +3.936
Address compare, forward flag func, slow   ``u_accumulator.write_cell[1]``               ``u_bank_slice3.forward[3]``                   +2.258
Clock-gating setup            func, slow   port ``alert_ready``                          ``u_matcher.u_alert_gate`` enable (matcher)    +1.900
Clock-gating hold             func, fast   port ``mmw_in[123]``                          ``u_bus_west.g_byte[15].u_gate`` (bus west)    +0.193
============================= ============ ============================================= ============================================== =======

Slack is in ns, and ``u_bank_slice3`` is short for ``u_accumulator.u_bank_slice3``.

The worst setup path in `func` is the aspect corrector's first stage: an
aspect term from the register block through the 16 x 12 multiply and the
offset sum, 6.4 ns of logic::

   Startpoint: u_registers.a_xy[3]$_DFFE_PP0P_
   Endpoint: u_aspect.s1_xy_low[21]$_DFFE_PP_
     3   22.0092    0.1638    0.4230    2.5021 ^ u_registers.a_xy[3]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     6   57.6618    0.3710    0.4081    2.9101 ^ fanout10710/X (sg13g2_buf_1)
     2   27.9806    0.1093    0.2906    6.4038 v _43630_/X (sg13g2_a21o_2)
     1    3.3854    0.0491    0.0738    8.8685 ^ _43827_/Y (sg13g2_inv_1)
                                         9.6879   data required time
                                         0.8191   slack (MET)

In `shift` every clock runs at 40 ns, so the worst setup path is the ring
crossing, which keeps its 8.333 ns maximum delay in both modes. The worst
path of the `clk` group in `shift` has +29.05 ns (``evt_valid`` to
``u_aspect.evt_ready``)::

   Startpoint: u_ring_node.xreq_addr[12]$_DFF_P_
   Endpoint: u_registers.xack_rdata[5]$_DFF_P_
   Path Group: path delay
     2  115.6654    1.5694    1.3782    2.1016 v _28561_/Y (sg13g2_nand3_1)
     1   77.4255    1.1784    0.9771    6.4803 ^ _28852_/Y (sg13g2_o21ai_1)
                              8.3330    8.3330   max_delay
                                        1.2486   slack (MET)

The worst hold path is the same in both modes, a scan hop with no logic from
the candidate unit into the register block. The scan input is timed in
`func` too::

   Startpoint: u_candidates.word_q[45]$_DFF_P_
   Endpoint: u_registers.terms_applied[5]$_DFFE_PP0P_
     4   23.1742    0.0582    0.1607    0.9026 v u_candidates.word_q[45]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                    0.0582    0.0007    0.9033 v u_registers.terms_applied[5]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
                              0.0500    0.9542   clock uncertainty
                                        0.0612   slack (MET)

The increment step of each byte lane starts at the word captured at the bank
pins. The capture flop also drives the window read adder, so a third of the
path is its own output (1.2 ns at a slew of 1.28 ns). The select and the
saturating increment then take 2.5 ns::

   Startpoint: u_accumulator.u_bank_slice3.captured[24]$_DFF_P_
   Endpoint: u_accumulator.u_bank_slice3.g_lane[3].count[1]$_DFF_P_
     3    0.203    1.276    1.217    3.351 ^ u_accumulator.u_bank_slice3.captured[24]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2    0.006    0.251    0.441    3.792 v _42187_/Y (sg13g2_a22oi_1)
     1    0.003    0.101    0.190    5.879 ^ _42203_/X (sg13g2_xor2_1)
                                     3.936   slack (MET)

The four slices have +4.072, +4.102, +4.092 and +3.936 ns, so the distance
to the current bank does not show. The 12-bit address and bank compare,
made a cycle early, ends at the forward flags of all four slices. It reaches
them through a chain of four slew buffers (``load_slew12330`` to
``load_slew12335``) and keeps +2.258 ns.

The worst clock-gating check is the port-facing gate of the alert output
register, whose enable is decided in the same cycle from ``alert_ready``::

   Startpoint: alert_ready (input port clocked by clk)
   Endpoint: u_matcher.u_alert_gate.u_cell
                            3.800    5.803 v input external delay
     1    0.043    0.435    0.530    7.133 v _28397_/Y (sg13g2_nand2b_1)
                   0.435    0.008    7.141 v u_matcher.u_alert_gate.u_cell/GATE (sg13g2_slgcp_1)
                                     1.900   slack (MET)

Agreement with the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the sign-off's extraction the path report gives +0.819 ns setup and
+0.061 ns hold, on the same two paths as the sign-off, so the two agree to the
picosecond. On the SPEF that the final stage writes, which comes from the
router's extractor with the platform's rules, the same script gives +0.752 ns
setup on the same path (0.067 ns less) and +0.103 ns hold (0.042 ns more),
where the worst hold moves to the ring input ``ring_in_data[7]``. The
difference is therefore the extraction alone. The flow's own stage reports
(+0.751 ns and +0.105 ns in run r04) read the layout's SPEF.

Where the margin lies
~~~~~~~~~~~~~~~~~~~~~

Of 43,338 timed endpoints, 420 come within 1.5 ns of failing at the slow
corner (sign-off extraction):

=========================================== ======= ========== ==========
Start unit and kind, end unit               Worst   Below 1 ns Below 1.5 ns
=========================================== ======= ========== ==========
Registers to aspect corrector               0.819   13         22
Bank macros to accumulator capture flops    0.828   94         256
Aspect corrector, internal                  0.921   3          18
Sweep, internal                             0.926   1          48
Accumulator to sweep                        1.002   0          25
Accumulator to candidates                   1.032   0          26
Accumulator, internal                       1.158   0          3
Matcher to candidates                       1.197   0          20
Ring node to registers (crossing)           1.249   0          2
=========================================== ======= ========== ==========

The setup margin of about 0.8 ns lies in two places. One is the aspect
corrector's multiply-add stage. The other is the bank read, where the 512 x 64
macro's access time at the slow corner leaves 0.83 ns to the capture flops at
its pins, as the specification's read path predicted (about 0.9 ns). The
increment-and-forward step, named as a risk, keeps 3.9 ns. The hold margin is
thin and lies on scan hops between units (+0.061 ns at the fast corner) and on
the ring and bus inputs (+0.10 to +0.19 ns). Functional register-to-register
hold paths keep more than that, for example +0.259 ns in the increment step.

Synthesized size by unit
------------------------

``1_synth.v`` of the frozen RTL (36,592 instances, of which 36,585 are
standard cells and 7 are macros, as in run r05) is flat. Registers keep their
RTL path in the instance name (``u_sweep.lane[0].u_lane.flux[0]$_DFF_P_``),
and so do the clock gates and macros (``u_sweep.u_unit_gate.u_cell``,
``u_accumulator.u_bank2.u_macro``). Logic cells and their output nets are
numbered (``_27057_``), so ``synth_units.py`` counts a logic cell with the
unit whose registers, gates and macros its outputs reach through other logic.
A cell that reaches several units is counted with the unit that feeds it
where that is one unit. That moves 1,139 cells to the accumulator, mostly the
window read port's three-bank adder, which the accumulator's RTL holds and
which feeds the sweep and the candidate unit. Logic at the boundary of two
units that feeds only the next unit is counted with that unit.

=================================== ======== =========== ====== ====== ======
Unit                                Estimate Synthesized Flops  Gates  Logic
=================================== ======== =========== ====== ====== ======
Aspect corrector                    2,500    4,232       225    2      4,005
Accumulator with four slices        3,100    3,488       636    13     2,839
Sweep, without the lane             5,500    10,406      3,442  20     6,944
Significance lane (one)             5,000    4,476       436    6      4,034
                                    for two
Candidates                          5,000    9,456       3,917  71     5,468
Matcher                             2,000    1,572       341    7      1,224
Ring node                           1,500    401         184    4      213
Registers                           (shared) 1,826       549    17     1,260
Bus stages, west and east           900      680         272    34     374
Clock control                       none     23          10     0      13
Reset synchronizers and top level   none     16          4      0      12
Logic reaching several units                 9           0      0      9
Clock tree, hold and other buffers  2,700    none
Total                               28,200   36,585      10,016 174    26,395
=================================== ======== =========== ====== ====== ======

The ring node and the register block share one estimate. The nine cells that
reach several units are the two tie cells and seven
logic cells that neither side settles. The specification's unit table now
carries the synthesized figures next to the estimate.

Cell growth
-----------

The stage databases give the following counts. The stage reports count the
macros too, so the 46,421 cells of the final stage are 46,414 standard cells,
and the layout adds 9,829 of them to the 36,585 of synthesis.

=========== ========= ======== ======= ======= =======
Stage       Instances Standard Added   Removed Resized
=========== ========= ======== ======= ======= =======
Floorplan   36,592    36,585   0       0       0
Placement   42,642    42,635   7,455   1,405   253
Clock tree  45,912    45,905   5,034   1,764   1,530
Routing     45,913    45,906   1       0       0
ECO         46,421    46,414   508     0       20
Final       46,421    46,414   0       0       0
=========== ========= ======== ======= ======= =======

Placement adds 6,050 cells net. It first takes out the 1,403 buffers of
synthesis, then places 2,485 tie cells and repairs slew, capacitance and
fanout with 4,970 buffers (``load_slew`` 3,754, ``fanout`` 941, ``max_cap``
275). The clock tree stage adds 3,270 net: 2,156 clock buffers, 408 port
buffers (``input``, ``output``), 907 hold buffers, and the setup repair's
1,412 ``rebuffer`` cells and 151 ``remap`` gates, which replace 1,456 of the
placement buffers and 308 logic cells. Routing adds one antenna diode. The ECO
adds 505 hold buffers and 3 slew buffers.

Buffer trees
~~~~~~~~~~~~

In the final layout 4,929 repair buffers split 1,447 nets. The largest trees,
with their loads counted through the buffers, are these:

============================================= ========== ====== ======= ========
Driver                                        Cell       Loads  Buffers Forced
============================================= ========== ====== ======= ========
port ``scan_en``                              port       10,183 1,648   1,454
``_27978_`` (reset after the scan-mode mux)   mux2_1     960    168     136
``u_sweep.window_load``                       sdfrbpq_1  751    152     107
``_35710_``                                   inv_1      406    106     57
``_40823_``                                   inv_1      218    43      30
``_35081_``                                   a21o_1     148    33      20
``u_sweep.update_preload``                    sdfrbpq_2  118    24      16
``u_registers.catalog_answer``                sdfrbpq_1  70     12      9
============================================= ========== ====== ======= ========

A net of n loads needs at least ceil((n - 8) / 7) buffers under the
Liberty fanout limit of 8 (the forced column). Summed over the nets, that is 3,122 of the 4,929
buffers. The other 1,807 answer slew, capacitance and setup on long nets,
997 of them on nets of eight loads or fewer.

Hold buffers
~~~~~~~~~~~~

Each of the 1,412 hold buffers was followed through logic to the registers,
macros and ports on both sides:

=============================================== ========== ===
Kind of path                                    Clock tree ECO
=============================================== ========== ===
Into SRAM inputs                                657        44
At ports                                        219        124
Scan hops                                       29         312
Functional register to register                 2          25
=============================================== ========== ===

Into the SRAMs, 512 sit on the data inputs of the four banks (two for each
``A_DIN`` bit, from the slice's count registers), 126 on the data inputs of
the line buffers, 45 on address and mask pins and 18 on nets that reach both
an SRAM input and flops. At the ports, 136 delay
``mmw_in`` into ``u_bus_west``, 196 delay the outputs of ``u_bus_east`` and
``u_matcher``, 8 the ring inputs and 3 the scan inputs. The scan hops run mostly from the
candidate unit into the accumulator (112), the matcher (42), the register
block (18) and the sweep (14), and inside the sweep (71).

Tie cells, port and clock buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1,483 ``tiehi`` cells hold 9,223 pins, nearly all the reset pins of the
flops that have no reset (9,022), the masks of the catalog and line buffers
and ``A_DLY``. The 1,002 ``tielo`` cells hold 1,026 pins, the SRAMs' test
inputs in almost all cases. The 2,156 clock buffers drive 10,195 flops, gates
and macro clocks, and 1,644 of them are leaves, against at least 1,275 leaves
at a fanout of 8.

What an area recovery could remove
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ====== ================ =========================================
Added cells                     Final  Could be removed Reason
=============================== ====== ================ =========================================
Repair buffers                  4,929  at most 1,807    3,122 are the fanout limit's least
Tie cells                       2,485  at most 1,203    1,282 needed at a fanout of 8
Clock buffers                   2,156  none             the tree's leaves and skew
Hold buffers                    1,412  none             needed at the fast corner
Port buffers                    408    none             the sign-off wants one at every port
Remapped logic                  151    none             replaced 308 cells of synthesis
Antenna diode                   1      none
Synthesis cells taken out       -1,713                  1,403 buffers, 308 logic cells, 2 ties
Net growth                      9,829  at most 3,010
=============================== ====== ================ =========================================

An area recovery could therefore take out at most 3,010 cells, which would
leave 43,404 standard cells. The hold buffers cannot go, because the worst hold
slack is +0.061 ns with them in place.

What was not checked
--------------------

The removable figures are upper bounds: whether slew and setup still hold
without the 1,807 buffers and with shared tie cells was not tried. The
shift mode was not timed by the path report, and its figures are the
sign-off's. The logic of a unit that feeds only another unit counts with that
unit, so the unit counts are accurate to the share of such boundary logic.
Running the targets in a copy of the shared build ran floorplan, placement
and the clock tree again, because their stamps came from another checkout.
The placed DEF came out byte-identical to r05's, and routing, ECO and final
stayed up to date, so the figures are those of the r05 layout.
