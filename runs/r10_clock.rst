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

Release 1.1: hold on the combined design
----------------------------------------

The layout of main at bec73cc (candidate line gates, the r10 tree and the
r11 tie sharing together) read hold at +0.0137 ns at sign-off, against
+0.1157 ns in the flow on the same path
(`u_candidates.centroid_x_q[9]` to `u_matcher.entry_q[6]/SCD`, fast
corner). It also had 120 hold buffers on SRAM inputs and 44,687 cells. The
runs below were built with `make final NUM_CORES=4` from that placement,
which does not change, and timed with
`signoff run signoff/pembina_tde.toml --only placement,power,slack,electrical,clocks,goals`.

Clock wires at sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The tree builder gave its upper nets the non-default rule `CTS_NDR_0`.
The router's extraction read `clknet_leaf_2_clk` at 1,115 ohm, and the
extraction from the DEF that sign-off runs read it at 2,290 ohm, so the
capture side of the path above arrived 0.1 ns later at sign-off than in the
flow. The rule keeps the default width and only widens the spacing, so
nothing is lost without it: the tree is now built with `-apply_ndr none`.
On the first layout without the rule, the same path reads +0.126 ns on the
flow's extraction and +0.085 ns on sign-off's, and the capture clock arrives
0.057 ns later at sign-off (0.774 and 0.831 ns).

A gap remains on every net. Summed over its resistors,
`clknet_0_clk` has 651 ohm in the router's extraction and 1,051 ohm in
sign-off's, and `clknet_leaf_6_clk` 971 and 1,750 ohm. The router's
`extract_parasitics -lef_res` gives 958 and 1,429 ohm. Timed on the same
netlist, 1 endpoint is under +0.05 ns and 11 under +0.065 ns with the
router's extraction, and 19 and 76 with sign-off's. Most of them are scan
hops between units (`u_candidates` into `u_accumulator` and `u_sweep`) and
the west bus inputs (`mmw_in` into `u_bus_west`), whose capture trees hang
off the long upper nets. The repair stage after routing acts only on negative
slack, so it left these paths alone in every run.

SRAM clocks
~~~~~~~~~~~

The setup repair of the tree stage ran after the SRAM gates had been moved
and the step gates delayed. Though no path failed, it sized down 2,147 cells
across the design, which shortened the bank paths again, and the delay
rounds looked at the fast corner only. Setup is now repaired before the SRAM
steps, and the rounds collect short paths at both corners. Banks 1 and 2
then need no hold buffer, and only `u_line0` keeps three, on address paths
from flops under the sweep's unit gate, which the stage never delays.

Moving an SRAM gate next to its unit gate also leaves the gate far from the
logic that drives its enable, and that net also drives the macro's `A_MEN`.
Once routed, `A_MEN` of the four banks had a slew of 1.2 to 2.2 ns at the
slow corner against a limit of 0.595 ns, though the placed estimate met it:

::

   fail slew/func/slow_1p08V_125C: 4 pins over; worst
     u_accumulator.u_bank1.u_macro/A_MEN 2.182 ns (at most 0.5952)

A `sg13g2_buf_4` (`sram_enable`) beside the enable's driver now takes the
wire to the gate. A trial that hung the gates for 0.20 ns of hold, to move
`u_line0` up to its unit gate, also lifted `u_catalog` two levels. It made
the gating check from `u_accumulator.init_busy` to the catalog gate the
worst setup path (+0.741 ns) and gained no hold, so the gates are hung for
the repair's margin as before.

Setup repair of the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the repair the worst setup slack is +0.103 ns on the placed estimate
(`u_candidates.first_f[17]`). The router finds no violation and still
resizes and rebuffers the whole design. Figures after the tree stage, on the
same placement:

====================================== ======= ============ ==============
Setup repair                           Cells   Area (um2)   Setup (ns)
====================================== ======= ============ ==============
`repair_timing -setup`                 45,559  971,571      +0.858
none                                   45,248  976,924      +0.103
`-setup_margin 1.1 -few_cells`         45,248  976,924      +0.103
`-skip_buffering`                      45,601  971,856      +0.857
====================================== ======= ============ ==============

`-few_cells` changed no cell and ended with "Unable to repair all setup
violations", and `-skip_buffering` still inserted 1,660 buffers. The plain
repair costs about 300 cells, but it takes 5,350 um2 of area out and is
what holds setup above +0.7 ns, so it stays.

Extraction after routing
~~~~~~~~~~~~~~~~~~~~~~~~

The routed stages now extract with `-lef_res`, which takes wire resistance
from the technology LEF, and read the constraints again on the extracted
wires. The second change matters for the port paths, whose budgets count
from the mean clock arrival: read before extraction, the west bus inputs
(`mmw_in[115]` into `u_bus_west.g_byte[14].held[3]`) read +0.076 ns in the
flow and +0.036 ns at sign-off. With both changes the flow reads +0.046 ns
on that path. Timed on one layout, 11 endpoints were under +0.065 ns with
the old extraction and 76 with sign-off's. On the trial layout below they
are 5 with the new extraction and 15 with sign-off's.

The repair stage after routing still acts only on negative slack, so these
changes alone leave the layout as it was. In a trial on the same routed
database, that stage repaired hold wherever the flow read under 0.075 ns,
with the router's option that pads only the ends that miss. It found 72
endpoints and put in 37 hold buffers. The same trial without reading the
constraints again put in 83 and still left `mmw_in[115]` at +0.036 ns at
sign-off.

Hold margin
~~~~~~~~~~~

A tree-stage margin of 0.10 ns put in 417 hold buffers instead of 326 and
still read +0.044 ns after routing. A margin of 0.05 ns with the repair
after routing at 0.09 ns needed 211 and 364 buffers, against 294 and 166
with 0.08 ns. `HOLD_SLACK_MARGIN` therefore stays at 0.08 ns, and the
misses that only the routed wires show are left to the stage after routing.

Results
~~~~~~~

The first column is the layout of main at bec73cc and the second is built
by the scripts at 201fd79. The scripts at 91ecfc0 change only what the
routed stages read, and on this layout their repair stage finds no negative
slack (hold +0.021 ns), so it is left as it is. The third column is the
trial above on the routed database of 201fd79, with the extraction of
91ecfc0 and a repair stage change that is not in the repository.

=============================== ============ ============ ============
Figure                          bec73cc      201fd79      Trial
=============================== ============ ============ ============
Placed cells                    44,687       44,112       44,149
Standard cell area (um2)        966,153      961,126      961,465
Power (mW)                      16.340       16.325       16.329
Setup, `func` (ns)              +0.827       +0.900       +0.900
Setup, `shift` (ns)             +1.551       +1.560       +1.560
Hold, fast (ns)                 +0.0137      +0.0140      +0.0618
Hold buffers                    955          326          363
Hold buffers on SRAM inputs     120          3            8
=============================== ============ ============ ============

Cells and hold buffers are counted by instance name in `7_final.v`, and the
SRAM figure comes from `make sram-hold`. The rest is sign-off's. The clock
buffers did not change (1,597 leaves, 425 inner buffers), and the seven
enable buffers are new. On 201fd79, `make sram-clock` gives the banks a hold
slack of +0.086 to +0.127 ns at the fast corner, setup into their inputs of
+1.502 to +4.251 ns and a read slack of +1.491 to +1.563 ns at the slow
corner. In the trial the worst hold is
`u_candidates.g_open[5].f[12]` into `u_accumulator.u_bank_slice2` (+0.0618
ns), and the next are west bus inputs at +0.066 ns. Sign-off passed
placement, electrical, slack, power and clocks on both layouts, with a clock
slew of 117.7 ps at the typical corner. Of its goals, only the placed cell
count fails on both, and hold on 201fd79.

What was not checked
~~~~~~~~~~~~~~~~~~~~

Only the sign-off groups named above were run, so routing, DRC, LVS, IR
drop, equivalence, the gate-level testbench, scan shift and the power ratios
are unchecked on these layouts. The clock slew at the typical corner read
150.39 ps (one pin over) on one earlier layout of this round and 117.7 ps on
the later ones, with the same tree, so the leaves have little room for
routing detours. The latencies and port budgets in the integration notes and
the timing views were not rebuilt.
