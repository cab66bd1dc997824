Run r12: power and area recovery of release 1.1
===============================================

Release 1.0 signed off at 19.98 mW, 46,414 standard cells and 985,415 um2 of
cell area. Release 1.1 keeps its function, ports, outline and pin order and
lowers all three. This run is the layout of the three changes together, built
with `make final NUM_CORES=4` from a checkout of commit e1bb0d8 and judged with
`signoff run signoff/pembina_tde.toml --only
placement,power,slack,electrical,clocks,goals`. The commits after e1bb0d8
change no input of the flow, so the release builds this layout again. Runs
r10 and r11 hold the rounds on each part alone.

Every figure in the tables below comes from the sign-off power check's
instance table (sign-off workload, typical corner, routed parasitics) of
release 1.0 (run r09) and of this run, summed by `flow/reports/recovery.py`.

Causes and fixes
----------------

The candidate unit's line clocked 1,122 flops of open maxima (lane, S and F of
stages 1 to 33) in every pair step of a sweep, although no maximum was
pending in any of the workload's 2,429 store steps. Stages 2 to 33 now sit
behind clock gates enabled by the pending flag of the stage before, and the
45 insert registers behind one enabled by the last pending flag (review rows
R25 and R26). The `w_line` delay stages stay clocked, because a gated ring in
their place cost 516 cells and 8,950 um2 for about 0.6 mW (R27).

The SRAMs were clocked with or after the flops that launch into them, so
their inputs' hold took 701 buffers. Each SRAM's gate now hangs higher in its
unit's tree and a few step gates are delayed (R28, run r10). The tree's leaves
aim at 150 ps of slew in place of the library default of 94 ps, which gives
fuller clusters, and the tree is built without its non-default rule, whose
nets the flow extracted at half the resistance that sign-off reads (R29).

Every tie load had its own tie cell. Ties are now shared by up to eight loads
within 60 um, and repair buffers that no limit needs are taken out behind the
tree (run r11). The scan chains keep each clock gate's flops together, which
took the hold cells off the scan hops between gates (R30). The routed repair
pads only the ends under its 0.08 ns hold margin.

Power
-----

======================== ========= ========= =========
Cell class (mW)          Release   This run  Change
                         1.0 (r09) (r12)
======================== ========= ========= =========
Flip-flops               11.687    9.339     -2.348
Clock buffers            5.535     4.269     -1.266
Clock gates              0.299     0.324     +0.024
Logic                    1.130     1.111     -0.020
Data buffers             0.704     0.655     -0.050
Hold buffers             0.038     0.001     -0.037
SRAMs                    0.589     0.589     0.000
All                      19.983    16.287    -3.696
======================== ========= ========= =========

The candidate line's open stages and insert registers fell from 2.384 to
0.086 mW (1,122 flops, 2.249 mW, to 0.086 mW for the first stage and the 32
gated stages, and 0.135 mW to nothing for the insert data). The clock buffers
fell with the gated branches and the fuller leaves. The largest flop groups
left are the sweep's lane registers (532 flops, 1.853 mW), the taps (540,
1.740 mW) and `w_line` (512, 0.838 mW), which change in nearly every cycle
of a sweep.

Cells and area
--------------

================ ======= ======= =========== ===========
Kind             Cells   Cells   Area (um2)  Area (um2)
                 r09     r12     r09         r12
================ ======= ======= =========== ===========
Flip-flops       10,016  10,016  636,132     636,190
Synthesis gates  24,856  24,915  242,698     243,803
Clock buffers    2,156   2,005   32,679      26,038
Slew buffers     2,625   2,794   19,991      21,203
Tie cells        2,485   1,343   18,035      9,747
Hold buffers     1,412   195     16,065      2,457
Rebuffer cells   1,412   1,359   8,716       8,070
Fanout buffers   681     421     4,988       3,110
Port buffers     408     408     2,984       2,988
Other repair     362     259     3,121       2,310
All              46,413  43,715  985,410     955,917
================ ======= ======= =========== ===========

"Other repair" is the `remap`, `max_cap` and new `sram_enable` cells. Sign-off
counts 43,716 placed cells and 955,922 um2, one cell more than the instance
table holds. The synthesis gates grew by 59 with the 33 new clock gates of
the candidate unit.

Timing and the SRAMs
--------------------

================================== ============ ============ ==========
Figure                             Release 1.0  This run     Target
================================== ============ ============ ==========
Worst setup, functional            +0.819 ns    +0.796 ns    +0.7 ns
Worst setup, scan shift            +1.249 ns    +1.702 ns    +0.7 ns
Worst hold                         +0.061 ns    +0.067 ns    +0.05 ns
Hold buffers on SRAM inputs        701          38           100
Worst bank read (slow corner)      +0.828 ns    +1.375 ns    kept
Worst setup into an SRAM input     +1.158 ns    +1.621 ns
Mean clock arrival, `clk`, slow    1.908 ns     2.095 ns
================================== ============ ============ ==========

The worst setup path is still the aspect corrector's multiply-add
(`u_aspect.in_x[8]` to `u_aspect.s1_xx_high[20]`). The worst hold path is a
functional path at the fast corner from `u_candidates.word_q[3]` to
`u_registers.xack_rdata[28]`. The SRAM figures come from `make sram-clock`
on the flow's extraction; 35 of the 38 hold buffers sit on `u_bank2`, whose
gate already hangs on the accumulator's unit gate.

From the report::

   PASS  placement    3 of 3 items passed, 16 s
   PASS  electrical   19 of 19 items passed, 105 s
   PASS  slack        36 of 36 items passed, 106 s
   PASS  power        4 of 4 items passed, 157 s
   PASS  clocks       16 of 16 items passed, 242 s
   figures: ... cell_area_um2=9.5592e+05 power_mw=16.287 ... setup_slack_ns=0.79586
            hold_slack_ns=0.067338 die_aspect=1.5999

The goals check of this partial run listed the figures that only the
testbench gives as not measured. The whole sign-off on this layout is run
r13.

What was not checked here
-------------------------

This run left out the function, logic, routing, decks and project checks,
which the whole sign-off of run r13 runs. The sign-off power check reads
activity from a simulation without cell delays, so glitch power is not
counted, as in release 1.0.
