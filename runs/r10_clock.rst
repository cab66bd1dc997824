Run r10: SRAM clock arrival and clock tree
==========================================

Release 1.0 spent 1,412 hold buffers and 2,156 clock buffers, and its clock
buffers took 5.5 of its 19.98 mW. This run changes the clock tree stage
alone, on the RTL, floorplan and placement of release 1.0: the placed DEF of
this run is identical to release 1.0's. The layout was built with
`make final NUM_CORES=4` at commit 1862b2e, whose final DEF and netlist are
identical to those of the first build at 909644a, and timed with
`signoff run signoff/pembina_tde.toml --only timing,power`. The SRAM figures
come from `make sram-clock`, which times the final netlist in the open timer
on the flow's own extraction.

SRAM hold
---------

Every SRAM is clocked through its own gate (`u_clock_gate` in each wrapper).
The tree builder treats that gate as one more sink of its unit's tree and
balances it with the flops, so in release 1.0 each macro was clocked up to
0.17 ns after the flops that launch into it at the fast corner. The macro
pins need up to 0.4 ns of hold there (about 1 ns at the slow corner), while a
flop and one gate reach them in about 0.22 ns. Hold repair therefore padded
nearly every data, mask and address pin, with 701 buffers in the cones of the
SRAM inputs. Some cones share buffers, so the figures for each macro below
add up to more:

================ ======== ======== ========= ============ ========
Macro (1.0)      Launch   A_CLK    Hold time Slack, fast  Hold
                 (ns)     (ns)     (ns)      (ns)         buffers
================ ======== ======== ========= ============ ========
`u_bank0`        0.706    0.759    0.324     +0.105       143
`u_bank1`        0.707    0.760    0.172     +0.109       140
`u_bank2`        0.694    0.790    0.358     +0.134       130
`u_bank3`        0.694    0.790    0.373     +0.148       131
`u_catalog`      0.709    0.751    0.138     +0.145       10
`u_line0`        0.721    0.795    0.394     +0.132       81
`u_line1`        0.708    0.797    0.317     +0.121       104
================ ======== ======== ========= ============ ========

Launch and A_CLK are the clock arrivals at the fast corner on the worst hold
path into each macro, at the launching flop and at the macro.

The clock tree stage now moves each SRAM gate up its own unit's tree, never
past the unit gate, to the lowest point whose arrival covers the hold that the
macro's inputs miss before repair, with room under the fanout limit of 8. The
gate and its buffer are placed beside the new driver, the buffer becomes a
`sg13g2_buf_8` for the long wire to the macro, and the cells are legalized.
The four banks and `u_line1` end at the unit gate itself, `u_line0` at the
root buffer of the sweep's tree and `u_catalog`, which has no unit gate above
it, on an inner buffer of the root tree.

At the top of the accumulator's tree the bank data inputs still missed the
margin by a few tens of ps at the fast corner. They come straight from the
count registers of each slice, so the stage then finds the gates of the flops
that launch the short hold paths into an SRAM and puts a clock buffer ahead of
each (`clkbuf_delay`), up to three, never on a gate above the SRAM's own gate.
Each slice's step gate took three, 12 cells in all.

::

   u_accumulator.u_bank0.u_macro: gate u_accumulator.u_bank0.u_clock_gate.u_cell at 0.688 ns fast,
     1.779 ns slow; inputs miss 0.332 ns fast, 0.686 ns slow
   u_accumulator.u_bank0.u_macro: gate hung on _00651_ (u_accumulator.u_unit_gate.u_cell),
     0.250 ns fast and 0.641 ns slow earlier
   round 1: u_accumulator.u_bank_slice0.u_step_gate.u_cell launches 64 short hold paths into
     an SRAM, delayed by clkbuf_delay15643

After the change no SRAM input carries a hold buffer:

================ ======== ======== ============ ============ ============ ============
Macro (r10)      Launch   A_CLK    Hold slack   Hold slack   Setup into   Read slack,
                 fast     fast     fast (ns)    slow (ns)    inputs (ns)  slow (ns)
================ ======== ======== ============ ============ ============ ============
`u_bank0`        0.845    0.686    +0.076       +0.235       +3.486       +1.401
`u_bank1`        0.855    0.689    +0.101       +0.259       +4.212       +1.361
`u_bank2`        0.989    0.681    +0.106       +0.247       +2.745       +1.400
`u_bank3`        0.987    0.709    +0.067       +0.152       +1.737       +1.304
`u_catalog`      0.760    0.638    +0.094       +0.354       +3.285       +2.396
`u_line0`        0.797    0.593    +0.118       +0.373       +5.146       +2.515
`u_line1`        0.823    0.507    +0.143       +0.404       +4.802       +2.838
================ ======== ======== ============ ============ ============ ============

In release 1.0 the same report gave setup into the inputs of +3.682, +4.061,
+1.784, +1.180, +3.868, +5.642 and +5.813 ns and read slack of +0.959, +0.948,
+0.793, +0.843, +1.931, +2.064 and +2.014 ns, in the order of the table. The
early clock takes setup from the paths into the macros, but the banks' worst
paths gained, because their hold buffers are gone and the setup repair rebuilt
`u_bank3`'s address path from `u_accumulator.init_busy` (+1.180 to +1.737
ns). Sign-off gives
the same picture: the worst hold into an SRAM input is +0.074 ns at the fast
corner (`u_catalog` A_ADDR[3]) and +0.159 ns at the slow corner, the worst bank
read +1.319 ns (+0.828 ns in release 1.0), and the worst setup into an SRAM
input +1.707 ns (+1.158 ns).

Clock tree
----------

The builder aimed its leaves at a slew of 93.6 ps at the slow corner, the
libraries' default, and split clusters to meet it. That left 1,644 leaves, 913
of them with five or six sinks, and 806 `sg13g2_buf_4` and 444 `sg13g2_buf_8`
leaves and inner buffers. The flops' clock-pin internal power is flat up to a
slew of 0.17 ns in the Liberty, and sign-off's limit is 150 ps at the typical
corner, so the stage now passes `-max_slew 0.15`. The largest slew at a
register is then 0.151 ns at the slow corner and 0.082 ns at the fast corner,
and sign-off's clock check passes.

Counted by gate, the 10,197 sinks of the trees need at least 1,339 leaves at a
fanout of 8, because each gate's sinks form their own clusters. The tree now
has 1,437, of which 709 drive eight sinks. Restricting the leaves to
`sg13g2_buf_2` and `sg13g2_buf_4` gave 1,729 leaves and 296 more buffers for
about 0.3 mW less at the tree stage, so it was not kept.

Hold margin
-----------

In a run with `HOLD_SLACK_MARGIN` at 0.05 ns, before the step gate delays, the
routed flow read +0.041 ns at the fast
corner and sign-off +0.0275 ns, on scan hops into the accumulator, whose tree
comes up to 0.09 ns later now that its unit gate also drives the four bank
gates.
The repair stage after routing only acts on negative slack, so nothing closed
that gap. At 0.08 ns the flow reads +0.060 ns after routing and sign-off
+0.0597 ns, so the margin was set to 0.08 ns.

Results
-------

=============================== ================ ================
Figure                          Release 1.0      r10
=============================== ================ ================
Hold buffers on SRAM inputs     701              0
Hold buffers                    1,412            274
Clock buffers                   2,156            1,909
Leaves (`clkbuf_leaf_`)         1,644            1,437
Inner (`clkbuf_`)               505              453
Step gate delays                none             12
SRAM gate buffers               7                7
Other repair buffers            4,929            5,334
Tie cells                       2,485            2,485
Standard cells                  46,414           45,474
Standard cell area              985,415 um2      970,089 um2
Power, whole block              19.983 mW        19.284 mW
Power, clock buffers            5.535 mW         4.881 mW
Power, flops                    11.687 mW        11.617 mW
Idle power, standard cells      1.24 mW          1.161 mW
Partial-load power              1.93 mW          1.844 mW
Setup, `func`                   +0.819 ns        +0.921 ns
Setup, `shift`                  +1.249 ns        +1.612 ns
Hold                            +0.061 ns        +0.0597 ns
Worst bank read, slow           +0.828 ns        +1.319 ns
=============================== ================ ================

Cell counts are by instance name in `7_final.v`, and the SRAM hold buffers
come from the new own check (`make sram-hold`). The other repair buffers are
`load_slew` (2,625 and 2,679), `fanout` (681 and 643), `max_cap` (211 and 223)
and `rebuffer` (1,412 and 1,789). Power, setup, hold and the bank read are
sign-off's. The r10 cell area is the final stage's design area less the
macros. Sign-off passed parasitics, electrical, corners, slack, power,
constrained, clocks, exceptions and sdc, and reads a clock slew of 102.7 ps at
the typical corner (137.2 ps in release 1.0). The idle and partial-load figures
come from the power ratio check, which also passed (4.1% and 6.5% of 28.53 mW
at full load).

What was not checked
--------------------

Only the timing and power groups of sign-off were run, so placement, routing,
DRC, LVS, IR drop, equivalence and the gate-level testbench runs are
unchecked on this layout. The setup repair of the clock tree stage now adds
about 300 more buffers than in release 1.0 (`rebuffer`), which this run did
not take back. `-skip_buffering` changed nothing, and `-sequence {size swap}`
left setup at +0.36 ns and four slew misses on the new SRAM clock wires at the
tree stage, so neither was kept. The mean clock arrival at the slow corner
rose from 1.908 to 2.210 ns and sign-off's clock skew figure from 0.277 to
0.638 ns, since the early macros and the delayed step gates count in it. Port
skew rose from 0.083 to 0.120 ns and passes. The latencies and port budgets
in the integration notes and the timing views come from release 1.0's tree
and were not rebuilt. The step was run on release 1.0's RTL only, not with
the candidate unit's new clock gates. The SRAM step picks its points on the placed
estimate, so a placement that moves the banks or the unit gates can leave a
few SRAM inputs with hold buffers again.
