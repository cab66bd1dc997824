# Pembina-TDE

Pembina-TDE is the transient detection engine of an X-ray telescope camera
ASIC. It corrects each event of the camera's stream for spacecraft aspect,
counts it into one of four sky images of 64 x 64 cells, and at every interval
boundary sums the three completed images, flags cells whose 5 x 5 source
count stands significantly above the surrounding annulus, centroids up to 32
local maxima and matches them against a 256-source catalog. Each new or
brightening source leaves as a 64-bit alert. Configuration arrives on a
register ring with its own 30 MHz clock, and the chip's 136-bit memory write
bus passes through the block in two register stages. The block is one level,
`pembina_tde`, implemented flat on IHP SG13G2 with seven SRAM macros, in two
speed grades: the block at a core clock of 120 MHz and a 150 MHz grade. Both
come from the same RTL and scripts and have the same pins, pin order, outline
and SRAMs, so the chip can take either. A third block, the split-bank
derivative `pembina_tde_150_split`, runs at 150 MHz with each image bank in
two 256 x 64 SRAMs (eleven in all), so that every SRAM read fits the cycle by
its datasheet. It has the same ports, pin order and layers, in an outline and
floorplan of its own, and it is the block to take at 150 MHz for a new chip
floorplan.

![Floorplan of the final layout](doc/images/floorplan.png)

The picture shows the 120 MHz layout of release 1.8 by unit (run r34,
drawn by `make floorplan-picture`), with the cells of the release 1.8 ring
release fix ringed in red (two flops, five gates and a tie cell next to the
ring pins in the north) and the 13 spare clusters boxed in blue: the four image banks
in a column on the west with the bus corridor between `u_bank1` and
`u_bank2`, the bus stages at both ends of the corridor, the line buffers and
the sweep in the north-east, the candidate unit in the south and the matcher
beside the catalog. The 150 MHz layout (`doc/images/floorplan_150.png`) has
the same floorplan. Synthesis numbers most logic gates without a unit prefix,
so the picture gives each such gate the unit of the cells that it is wired
to.

![Floorplan of the split-bank derivative](doc/images/floorplan_150split.png)

The derivative's final layout of release 1.8 (run r34, drawn by `make
floorplan-picture-doc GRADE=150split`) with the gcells that global routing
left over their derated capacity in red: banks 3, 2 and 1 as facing pairs of
halves on channels of their own in the west column, with the corridor
between banks 3 and 2, bank 0 at the south-east corner, the catalog north of
the corridor facing the matcher, and the line buffers as the block's pair.
The 13 spare clusters are boxed in blue, and the cells of the ring release
fix are ringed in red next to the ring pins in the north.

The block is judged by the installed sign-off command, `signoff`, which the
project configures in `signoff/` and never modifies. Only its SIGNOFF PASS
counts as signed off.

## Releases

Release 1.8 is commit 990ace4. It mends the ring node of all three blocks
(review row R88): a packet under way when `ring_rst_n` was released was
decoded from a middle byte, so the node could change the bytes that it
forwarded and ask the core for an access that nobody sent. The node now has
a line flop without reset that samples `ring_in_valid` at every edge and a
framed flop that the ring reset clears, and it takes no byte and changes
none until its input has been idle once (interface specification, Resets
and Packets). The RTL change is a third patch of the ring node in
`eco/ring_release/`, and a stage of its own (`make ring-release`, `make
ring-release-final`) carries it into each block's released layout: two
flops, five gates and a tie cell in gaps beside the ring node's input
register, 15 nets routed again and no cell moved, with no repair needed.
Every block now hands off `13_final`. Its abstract is byte for byte as
before, and its timing models and mode constraints are rebuilt. `make
bench-ring-release` releases the ring reset under packets with byte 0 at
every edge from -6 to 3 and fails on the older RTL, and the ring crossing
proof gains an unbounded run of the same rule. The earlier stages stay in
the build, since the fix starts from their layouts. The whole sign-off with
`--record` on the fixed layouts gave SIGNOFF PASS for all three blocks, 32
passed, with the DRC deck's extra rules and the `[frozen]` check against the
release before (run r34, commit e4c3313). From one clean checkout, cloned at
e4c3313 and brought forward to 990ace4, `signoff run signoff/CONFIG.toml
--release` gave SIGNOFF PASS with nothing open for all three (33 passed),
`make own-checks` passed for each, and every start layout was rebuilt with
its released checksums (run r35). The commits after 990ace4 change
documents and run records only.

Release 1.7 is commit 8d91ddc. It times the scan capture mode on all three
blocks and hands off its constraints, and it closes four review rows of the
derivative's own checks, with every layout, pin and view of release 1.6 as
it was. `flow/constraints/capture.sdc` holds `scan_mode` high and leaves
`scan_en` and both resets to the tester, timed against both clocks, so that
`scan_en` is timed at every scan mux and gate test enable and each reset for
recovery and removal through the bypass (specification, section Scan
capture). Its first version, with the tester switching at the clock edge,
missed hold from `scan_en` at up to 752 core scan muxes, because the ring
clock reaches its registers about 1.4 ns before the core clock reaches the
core's (run r30). The test interface now keeps every input 5 ns from the
edge at the clock pins, and no layout changed. `make scan-capture` loads
each final netlist's chains, captures once on each clock with the resets
inactive and after a reset pulse, and holds every flop to the RTL from the
same state; it passes on all three and fails on two planted faults. For the
derivative, the memory model of the wrapper proof is proved to contain the
kit's models of both macro sizes (row R61), the tree stage bounds the root
sizing over the whole tree (R70) and judges every SRAM read by its final
slack (R71), and the read gate's assertion can now fail (R72), each with a
planted fault and with the synthesized netlist and layout unchanged byte for
byte. From one clean checkout, cloned at 1e30a59 and brought forward to
8d91ddc over commits that the release 1.4 grades' sign-off does not read,
`signoff run signoff/CONFIG.toml --release` gave SIGNOFF PASS with nothing open for all three configurations,
`make own-checks` passed for each, the scan capture check among them, and
every layout and view of release 1.6 was rebuilt with the checksums of runs
r21 and r29 (run r32). The derivative's whole sign-off with `--record` gave
SIGNOFF PASS with the DRC deck's extra rules (run r31), and the release 1.4
grades' timing was recorded with `--only timing` (run r30). The commits
after 8d91ddc change documents and run records only.

Release 1.6 is commit c600cfe. It lowers the split-bank derivative's idle
and partial-load power, which release 1.5 left at 1.546 mW and 2.472 mW
against 1.552 mW and 2.409 mW (review row R64), and keeps every other
target of release 1.5 with the same outline, pins, pin order and layers.
A breakdown of the clock and register power by clock segment (`make
clock-power`, run r26) put most of both in the root of the clock ahead of
the gates and in data registers that take every edge of an open unit
clock. Of three kinds of attempt, each judged at the clock tree stage and
on the global routes (run r27), two were taken: register-group gates in the
derivative's aspect corrector and accumulator (`split/rtl/`, proved equal
to release 1.5's RTL in every cycle by `make proof-split-gates`), and a
step of the clock tree stage that sizes the root's buffers down to their
load. The power ratio check on the final layout gives 1.442 mW idle (4.9%
of full load) and 2.071 mW at partial load (7.0%). The whole sign-off with
`--record` on commit 3800eb2 gave SIGNOFF PASS, 31 passed, with the DRC
deck's extra rules (run r28, `runs/signoff.csv`). From a clean checkout of
c600cfe, `signoff run signoff/pembina_tde_150_split.toml --release` gave
SIGNOFF PASS with nothing open (32 passed), `make signoff GRADE=150split`
gave SIGNOFF PASS (32 passed, DRC extra rules) with every own check
passing, the power ratio check among them, and the same checkout rebuilt
both grades' release 1.4 layouts and views with run r21's checksums (run
r29, `runs/r29_release.rst`, with the checksums of the derivative's views
and GDS). The commits after c600cfe change documents and run records, and
the names by which two of the derivative's fault benches pick the bench
runner's four-state run and read its log, which no layout, sign-off or
check result depends on (both benches pass as before).
The 120 MHz block and the 150 MHz grade stay as release 1.4 has them.

Release 1.5 is commit 40f64d0. It adds the split-bank derivative
`pembina_tde_150_split`, which closes review row R31 for a 150 MHz block: each image bank is two 256 x 64
SRAMs behind a wrapper with the 512 x 64 wrapper's ports, latency and
behavior, and every SRAM's datasheet read, with the 5% derate, ends at least
1.11 ns inside the 6.667 ns period. The derivative is the release 1.4 RTL
with that wrapper (`split/design.json`), laid out from RTL by the block's
flow with its own floorplan, placement settings and scripts (`split/scripts`,
`make ... GRADE=150split`). The whole sign-off with `--record` on commit
427c921 gave SIGNOFF PASS, 31 passed, with the DRC deck's extra rules (run
r24, `runs/signoff.csv`). Its partial-load power missed its goal by 2.6%,
which release 1.6 closes. From a clean checkout of 40f64d0, `signoff run
signoff/pembina_tde_150_split.toml --release` gave SIGNOFF PASS with
nothing open (32 passed), `make signoff GRADE=150split` gave SIGNOFF PASS (32 passed, DRC extra
rules) with every own check passing but the partial-load power,
and the same checkout rebuilt both grades' release 1.4 layouts and views
with run r21's checksums (run r25, `runs/r25_release.rst`, with the
checksums of the derivative's views). The commits after 40f64d0 change
documents and run records only. The 120 MHz block and the
150 MHz grade stay as release 1.4 has them.

Release 1.4 is commit 2cbe443. It makes the ring node of both grades serve
every packet for it that follows an earlier packet, whole or cut, by the
interface's minimum gap while the core is out of reset and init (review row
R44), and complete every transfer within eight `ring_clk` cycles (row R46),
as a metal-only change of release 1.3's routed layouts. Every cell, its place
and the fill stay as release 1.3 has them, and only wires on Metal1 to
Metal3 and their vias change. The node takes the acknowledge from its
synchronizer's second stage, completes on the acknowledge level once its
request has stood for two edges, and sends a read only when byte 3 arrives.
`rtl/` and the flow up to release 1.3's final layout stay as they were, so
make rebuilds release 1.3's layout byte for byte (the checksums of run r19),
and the change is a second patch in `eco/metal_fix/`, applied after release
1.3's, with a stage of its own (`make metal-fix`, `make metal-fix-final`) that
uses four spare cells and reroutes 14 nets in each grade. The whole sign-off
with `--record` on commit 3107463 gave SIGNOFF PASS for both configurations
(run r20, `runs/r20_metal_fix.rst`), with the `[frozen]` check against
release 1.3's layouts among the passes, holding base layers, placement and
every layer from Metal4 up. From clean checkouts of 2cbe443, `signoff run
signoff/CONFIG.toml --release` gave SIGNOFF PASS with nothing open for both
configurations, and `make signoff` gave SIGNOFF PASS for both, with the DRC
deck's extra rules and every own check passing (run r21,
`runs/r21_release.rst`, with the checksums of the views). Every build of a
grade gave the same bytes, and each rebuilt release 1.3's layout with run
r19's checksums. The commits after 2cbe443 change documents and run records
only.

Release 1.3 is commit 538af82. It changes the ring crossing of both grades
so that a ring reset in mid-traffic can no longer make the core repeat the
last ring access (review row R35), as a functional ECO on the routed layouts
of release 1.2. The request and acknowledge between the ring node and the
core are levels in place of toggles. `rtl/` and the flow up to the fill stay
as in release 1.2, so make rebuilds release 1.2's final layout byte for byte
(the checksums of run r17), and the change is a patch in `eco/` with its
patched copies and a stage of its own (`make change`, `make change-final`),
which edits that layout. No cell of release 1.2 moves but the 120 MHz
`evt_valid` port buffer, which a stronger one replaces, and 182 spare cells
are added in each grade for later metal-only fixes. The whole sign-off with
`--record` on commit 105401b gave SIGNOFF PASS for both configurations
(run r18, `runs/r18_change.rst`), with the `[frozen]` check against release
1.2's layouts among the passes. From clean checkouts of 538af82, `signoff
run signoff/CONFIG.toml --release` gave SIGNOFF PASS with nothing open for
both configurations, and `make signoff` gave SIGNOFF PASS for both, with the
DRC deck's extra rules and every own check passing (run r19,
`runs/r19_release.rst`, with the checksums of the views). Every build of a
grade gave the same bytes.

Release 1.2 is commit 3abef0f (runs r15 to r17), release 1.1 is commit
5bb9c73 (runs r12 to r14), and release 1.0 is commit a2c8e52 (run r09).
Nothing in these commits or in 538af82 has changed, so each builds from its
own checkout as it did then, with its own sign-off configuration.

## Release 1.8 targets

The figures of the whole sign-off with `--record` of each block's final
layout (run r34) beside those of the release before, release 1.4 for both
grades (run r20) and release 1.6 for the derivative (run r28). The power
ratios, gated flops, SRAM hold buffers and scan figures come from the
project's own checks on the same layouts.

| Target | 120 MHz block | 150 MHz grade | Derivative | Check |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, 32 passed, frozen included | SIGNOFF PASS, 32 passed, frozen included | SIGNOFF PASS, 32 passed, frozen included | sign-off |
| Layout held to the release before | ports, placement, pins, pin order, outline and clock tree, the two new flops excepted | the same | the same | sign-off frozen |
| Cells added, removed, resized, moved; nets routed again | 8, 0, 0, 0; 19 | 8, 0, 0, 0; 19 | 8, 0, 0, 0; 17 | sign-off frozen figures |
| Worst setup, func and shift (slow) | +0.829 ns, +1.426 ns (release 1.4: +0.829, +1.427) | +0.082 ns, +0.893 ns (+0.082, +0.893) | +0.148 ns, +1.017 ns (release 1.6: +0.148, +1.017) | sign-off slack, goals |
| Worst hold | +0.080 ns (+0.080) | +0.075 ns (+0.075) | +0.076 ns (+0.076) | sign-off slack, goals |
| Slack given back (at most 20 ps) | under 1 ps of shift setup | none | none | sign-off goals |
| Power at the sign-off workload | 16.30 mW (16.30, at most 17.0) | 19.77 mW (19.77, at most 21.25) | 19.67 mW (19.67, at most 21.25) | sign-off power, goals |
| Standard-cell area | 958,134 um2 (957,956, at most 965,000) | 962,864 um2 (962,686, at most 985,415) | 980,583 um2 (980,406, at most 985,415) | sign-off placement, goals |
| Placed cells, spares included | 43,825 (43,817, at most 44,000) | 44,492 (44,484, at most 46,414) | 46,410 (46,402, at most 46,414) | sign-off placement, goals |
| Idle and partial-load power | 1.152 mW, 4.8%; 1.832 mW, 7.6% | 1.420 mW, 4.8%; 2.294 mW, 7.7% | 1.445 mW, 4.9%; 2.074 mW, 7.0% | power ratio check |
| Flops behind clock gates | 99.06% (9,950 of 10,044) | 99.06% | 99.06% (9,959 of 10,054) | gated flops check |
| Hold buffers on SRAM inputs (at most 100) | 2 | 24 | 28 | SRAM hold check |
| Scan | 8 chains, 10,018 flops, all shift; 9,570 flops equal to the RTL in 6 captures | the same | 10,028 flops; 9,580 equal | scan shift and capture checks |
| Abstract | byte for byte release 1.4's | byte for byte release 1.4's | byte for byte release 1.6's | LEF check, sign-off rebuilt |
| Ring reset released under packets | 31 cases pass; the older RTL fails | the same | the same | `make bench-ring-release`, `-fail` |
| Ring release rule, unbounded | proved on the fixed node; release 1.4's node fails it | the same node | the same node | `make proof-ring-crossing`, `-fail` |

## Release 1.7 targets

The capture mode's figures come from the whole sign-off of the derivative
(run r31) and from `signoff run --only timing --record` on the two release
1.4 grades (run r30); the paths that only the capture mode times from `make
capture-paths` on the same layouts. Setup and hold of the other two modes,
and every figure of the tables below, are as released.

| Target | 120 MHz block | 150 MHz grade | Derivative | Check |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, 33 passed (release bars, r32) | SIGNOFF PASS, 33 passed (release bars, r32) | SIGNOFF PASS, 31 passed (r31), 32 at the release bars (r32) | sign-off |
| Capture setup, slow / fast | +1.427 / +5.855 ns | +0.893 / +4.586 ns | +1.017 / +4.607 ns | sign-off slack |
| Capture hold, slow / fast (at least +0.05 ns) | +0.234 / +0.080 ns | +0.224 / +0.075 ns | +0.161 / +0.076 ns | sign-off slack |
| Capture recovery and removal through the bypass | +26.945 and +2.996 ns | +26.126 and +3.061 ns | +26.171 and +2.993 ns | sign-off slack |
| `scan_en` at the scan muxes and gate test enables, hold | +3.111 ns | +3.465 ns | +3.871 ns | `make capture-paths` |
| A reset pulse through the clear arcs, setup | +19.727 ns | +19.703 ns | +18.986 ns | `make capture-paths` |
| Capture electrical, clocks, sdc, constrained, exceptions, crossings | pass | pass | pass | sign-off |
| Scan capture of the final netlist | 9,568 flops equal to the RTL in 6 captures, 448 masked | the same | 9,578 equal, 448 masked | `make scan-capture` |
| Planted capture faults (reset bypass, open gate) | both fail the check | both fail | both fail | `make scan-capture-fail` |
| Capture constraints in the views | `views/pembina_tde_capture.sdc` | `views/150/` | `views/150_split/` | sign-off rebuilt |
| Layout and views against the release | run r21's checksums | run r21's checksums | run r29's checksums | run r32 |

## Release 1.6 targets

The derivative's figures of release 1.6 beside those of release 1.5. The
sign-off figures are those of run r28 (commit 3800eb2), the SRAM read
slacks come from `make sram-clock` on the same layout, and the power ratios,
hold buffers and gated flops from the project's own checks.

| Target | Derivative, release 1.6 (r28) | Derivative, release 1.5 (r24) | Check |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed | sign-off |
| Idle power (at most 1.552 mW and 15% of full load) | 1.442 mW, 4.9% | 1.546 mW, 5.1% | power ratio check |
| Partial-load power (at most 2.409 mW and 35% of full load) | 2.071 mW, 7.0% | 2.472 mW, 8.1%, over its goal | power ratio check |
| Power at the sign-off workload (at most 21.25 mW) | 19.67 mW | 20.23 mW | sign-off power, goals |
| Worst setup, func and shift (at least +0.10 ns) | +0.148 ns, +1.017 ns | +0.198 ns, +1.028 ns | sign-off slack, goals |
| Worst hold (at least +0.05 ns) | +0.076 ns | +0.078 ns | sign-off slack, goals |
| Standard-cell area (at most 985,415 um2) | 980,406 um2 | 978,606 um2 | sign-off placement, goals |
| Placed cells, spares included (at most 46,414) | 46,402 | 46,124 | sign-off placement, goals |
| Hold buffers on SRAM inputs (at most 100) | 28 | 12 | SRAM hold check |
| Flops behind clock gates (at least 85%) | 99.07% (9,959 of 10,052, the 26 spare flops ungated) | 99.08% | gated flops check |
| Static IR drop (at most 3%) | 0.052% | 0.055% | sign-off ir |
| Worst SRAM read setup, slow corner with OCV (R31) | banks +0.556 ns, catalog +0.267 ns with one buffer ahead of its capture gate, line buffers +0.917 and +1.315 ns | banks +0.607 ns, catalog +0.201 ns, no late capture clock | `make sram-clock` |
| Spare clusters | 13, full, by release 1.3's rules and names | the same | sign-off placement, floorplan check |
| Abstract against release 1.5's | every statement byte for byte but the antenna figures of 365 pins; all 413 signal pins placed from it | - | LEF check |
| Pins against the 120 MHz block's abstract | same edges, order and layers; bus bit i at one height on both edges; nothing on TopMetal2 | the same | LEF, bus pin order and TopMetal2 checks |
| Timing models | both pass the Liberty check | the same | Liberty check |
| Gated RTL against release 1.5's RTL | every release 1.5 register and output equal in every cycle, proved without bound; planted enable faults fail | - | `make proof-split-gates`, `-fail` |
| Locked testbench and own benches at 6.667 ns | pass, with the gate assertions and the slice capture assertions; planted faults fail them | pass | sign-off bench, `make bench-split`, `bench-split-gates-fail`, `bench-split-capture-fault` |
| Outputs and bank reads against release 1.4's RTL | equal in every cycle of all 12 runs; planted faults seen | the same | `make compare-split-outputs` |
| Die, SRAMs, layers | 3,301,192 um2 (2298.24 x 1436.40 um), eleven SRAMs, signals on Metal1 to Metal5 | the same | sign-off goals, routing |

## Release 1.5 targets

The derivative's figures beside the release 1.4 150 MHz grade's (run r20).
The sign-off figures are those of run r24 (commit 427c921), the SRAM read
slacks come from `make sram-clock` on the same layout, and the hold buffers,
power ratios and gated flops from the project's own checks.

| Target | Derivative (r24) | 150 MHz grade (r20) | Check |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 31 passed | SIGNOFF PASS | sign-off |
| SRAM datasheet read with 5% derate, inside 6.667 ns (at least 1.0 ns) | 1.11 ns (256 x 64 and 64 x 64, 5.29 ns at the largest Liberty load) | -0.22 ns (512 x 64, 6.56 ns) | review row R31 |
| Worst SRAM read setup, slow corner with OCV | +0.201 ns (catalog), banks +0.607 ns or more, no late capture clock | met with late capture clocks (R37) | `make sram-clock` |
| Worst setup, func and shift (at least +0.10 ns) | +0.198 ns, +1.028 ns | +0.082 ns, +0.893 ns | sign-off slack, goals |
| Worst hold (at least +0.05 ns) | +0.078 ns | +0.075 ns | sign-off slack, goals |
| Power at the sign-off workload (at most 21.25 mW) | 20.23 mW | 19.77 mW | sign-off power, goals |
| Idle and partial load (at most 15%, 35%, 1.552 mW, 2.409 mW) | 1.546 mW (5.1%), 2.472 mW (8.1%): the partial-load power misses its 2.409 mW by 2.6% | 1.42 mW (4.8%), 2.29 mW (7.7%) | power ratio check |
| Flops behind clock gates (at least 85%) | 99.08% (9,954 of 10,046, the 26 spare flops ungated) | 99.08% | gated flops check |
| Static IR drop (at most 3%) | 0.055% | 0.068% | sign-off ir |
| Standard-cell area (at most 985,415 um2) | 978,606 um2 | 962,686 um2 | sign-off placement, goals |
| Placed cells, spares included (at most 46,414) | 46,124 | 44,484 | sign-off placement, goals |
| Hold buffers on SRAM inputs (at most 100) | 12 | 24 | SRAM hold check |
| Die area and aspect (3,200,000 to 3,350,000 um2, 1.58 to 1.62) | 3,301,192 um2 (2298.24 x 1436.40 um), 1.6000, 52.8% starting utilization | 2,995,720 um2, 1.5999 | sign-off goals |
| SRAM area (at least 939,603 um2) | 939,603 um2, eleven macros | 794,568 um2, seven | sign-off goals |
| Pins against the 120 MHz block's abstract | all 415 pins, same edges, order and layers; bus bit i at one height on both edges | same positions | LEF and bus pin order checks |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | the same | sign-off routing, TopMetal2 and LEF checks |
| Wrapper against the 512 x 64 wrapper | proved without bound, seven planted faults fail | - | `make proof-split-wrapper`, `-fail` |
| RTL against release 1.4 with the bank wrappers as black boxes | every register, output and 1,398 wrapper input pins equal; planted address fault found | - | `make compare-split-rtl` |
| Locked testbench and own benches at 6.667 ns | pass, with the slice capture assertions; planted capture fault fails them | pass | sign-off bench, `make bench-split`, `bench-ring-reset-split`, `bench-split-capture-fault` |
| Outputs and bank reads of both RTLs on the testbench workloads | equal in every cycle of all 12 runs; planted faults seen, one in the bank reads alone | - | `make compare-split-outputs` |

## Release 1.4 targets

| Target | 150 MHz grade | 120 MHz block | Check |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 32 passed, frozen included (r20) | SIGNOFF PASS, 32 passed, frozen included (r20) | sign-off |
| Layout held to release 1.3 | base layers, placement, ports, pins, pin order, outline, clock tree, and Metal4 to TopMetal2 with their vias, no exception | the same | sign-off frozen |
| Cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0; 14 nets | 0, 0, 0, 0; 14 nets | sign-off frozen figures, run r20 |
| Masks that change against release 1.3's GDS | Metal1, Via1, Metal2, Via2, Metal3 | the same | `make mask-changes`, `make layer-changes` |
| Spare cells used | 4 of `spare_u_ring_node_0` (2 nor2, 1 nand2, 1 inv) | the same | fix record |
| Power at the sign-off workload | 19.77 mW (at most 21.25) | 16.30 mW (at most 17.0) | sign-off power, goals |
| Standard-cell area | 962,686 um2 (at most 985,415) | 957,956 um2 (at most 965,000) | sign-off placement, goals |
| Standard cells, spares included | 44,484 (at most 46,414) | 43,817 (at most 44,000) | sign-off placement, goals |
| Worst setup, func and shift | +0.082 ns, +0.893 ns (release 1.3: +0.082, +0.893 ns) | +0.829 ns, +1.427 ns (at least +0.7; release 1.3: +0.829, +1.430 ns) | sign-off slack, goals |
| Worst hold | +0.075 ns (at least +0.05; release 1.3: +0.075 ns) | +0.080 ns (at least +0.05; release 1.3: +0.080 ns) | sign-off slack, goals |
| Slack given back | none | 3 ps of shift setup (at most 20 ps) | sign-off goals |
| Hold buffers on SRAM inputs | 24 (at most 100) | 2 (at most 100) | SRAM hold check |
| Idle power and ratio | 1.42 mW, 4.8% of full load (at most 15% and 1.552 mW) | 1.15 mW, 4.8% (at most 1.24 mW) | power ratio check |
| Partial-load power and ratio | 2.29 mW, 7.7% of full load (at most 35% and 2.409 mW) | 1.83 mW, 7.6% (at most 1.93 mW) | power ratio check |
| Flops behind clock gates | 99.08% (9,950 of 10,042, the 26 spare flops ungated) | 99.08% | gated flops check |
| Abstract against release 1.3 and the 120 MHz one | byte for byte release 1.3's, and equal to the 120 MHz abstract in outline, all 415 pins, pin order and layers | byte for byte release 1.3's | LEF check |
| Timing models against the block | every port within tolerance | every port within tolerance | Liberty check |
| Ring service and handshake (R44, R46) | proved, fails on release 1.3 with the R44 trace | the same RTL | `make proof-ring-crossing`, `-fail` |
| Read after a cut read at the minimum gap | served in every run within the bound | the same | `make bench-ring-reset`, `bench-ring-reset-served-fail` |

The sign-off figures are those of the whole sign-off with `--record` (run
r20, commit 3107463). The SRAM hold buffers, the power ratios and the gated
flops come from the project's own checks on the same layouts.

## Targets and results

The figures of both grades' final layouts of release 1.8 (run r34).

| Target | Specification | 150 MHz grade | 120 MHz block | Check |
|---|---|---|---|---|
| Core clock, setup | 6.667 or 8.333 ns at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.082 ns, +0.893 ns | +0.829 ns, +1.426 ns | sign-off slack |
| Hold | fast corner too, 0.05 ns uncertainty | +0.075 ns | +0.080 ns | sign-off slack |
| Ring clock | 30 MHz, asynchronous, 1 ns uncertainty | met, crossings bounded at 6.667 ns | met, crossings bounded at 8.333 ns | sign-off slack, crossings |
| Port budgets | events 3.3, alerts 3.8, bus 4.2, ring 13 ns | met from the mean clock arrival | met from the mean clock arrival | sign-off sdc, slack |
| Synthesized cells | at most 62,000 | 36,735 (the fixed RTL) | 36,686 | sign-off size |
| Placed cells | about 31,000 (estimate) | 44,492 with scan, clock tree, repair and spares | 43,825 | sign-off placement |
| Die area | 2,935,000 to 3,055,000 um2 | 2,995,720 um2 (2189.28 x 1368.36 um) | the same | sign-off goals |
| Die aspect | 1.58 to 1.62, wider east-west | 1.5999 | 1.5999 | sign-off goals |
| SRAM area | 794,568 um2 | 794,568 um2 | 794,568 um2 | sign-off goals |
| Accumulator rate | at most 2.0 cycles per event | 1.998 | 1.998 | testbench workload run |
| Sweep length | at most 4096 / lanes + 100 | 4,164 cycles at one lane | 4,164 | testbench |
| Bus pin order | bit i at the same y on both edges | all 136 bits, 0.84 um pitch on Metal3 | the same | bus pin order and LEF checks |
| Flops behind clock gates | at least 85% | 99.06% | 99.06% | gated flops check |
| Static IR drop | at most 3% per rail | 0.068% (0.82 mV) | 0.039% (0.47 mV) | sign-off ir |
| Scan | full scan | 8 chains, all shift | 8 chains, all shift | scan shift check |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | held | held | sign-off routing, TopMetal2 and LEF checks |
| DRC and LVS | clean, no waiver | clean (metal density not checked by the deck) | clean | sign-off drc, lvs |
| Testbench mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 | sign-off mutants, faults |

## What is closed and what is open

Release 1.8: review row R88 is closed on all three blocks, with the fix in
each released layout, a bench and an unbounded proof that fail on the older
RTL, and sign-off passing on every block with its `[frozen]` check against
the release before. A review of the fix against the interface specification
found R89 to R94. R90 to R94 are settled in the interface specification,
the integration notes, the bench and the X-state reset check, and R95, an
equivalence proof that CI found reading the wrong layout, is fixed. Open or
weak from release 1.8:

- R89 (medium): the tail of a packet that a ring reset cut is forwarded
  unchanged, as the interface's rule asks, and so reaches the next node on
  the ring without its header. A second Pembina-TDE that is out of reset
  frames it as a packet cut short and may perform a read of an address
  formed from the tail's bytes, which has no side effect, and no write.
  Dropping the tail at the node that was reset would need one more gate and
  another rule. No bench of the project runs two blocks on one ring.
- The derivative's placed cells stand 4 under their limit of 46,414
  (46,410), since the fix adds eight cells. Any later change that adds
  cells has almost no room.
- The bench releases the ring reset at one offset and length, and its
  ports-only run in sign-off sees a read that leaves the tail unchanged only
  through the bytes. The proof's service runs judge packets from 16 ring
  edges after reset and init on (row R93).
- The X-state reset check keeps the ring input low (row R94).

Release 1.7: all three blocks are signed off in three modes, with the
capture mode timed at both corners: SIGNOFF PASS at the release bars for
all three in run r32, and for the derivative with the DRC deck's extra rules
in run r31. Review rows R61 and R70 to R72 are closed with tests that fail
on planted faults, and `signoff/pending` is empty. CI found R87, a folder
that two grades' steps shared, which is fixed. The review of the capture mode found R79 to R84, each settled in
the specification, the constraints, the report or the check; the capture
check found R85 (47 or 48 flops store a register that resets to 1 inverted,
which a pattern written from the RTL must allow for) and R86 (the chain
record's two old names). What release 1.7 leaves weak is listed below with
the older items.

Release 1.6: the derivative meets every target at run r28 (SIGNOFF PASS,
31 passed), and its own checks pass, the power ratio check among them, so
review row R64 is closed and `signoff/pending` is empty. Review row R55 is
closed too: the derivative's clock tree stage times every SRAM read through
the macro's output pins and stops on one below its margin that its
late-capture step left alone (`make cts-read-check-fail`). R31 stays open
for the release 1.4 150 MHz grade, whose remedy is the derivative. What is
not checked, checked only in part, or weak, for the derivative:

- The abstract's antenna figures changed on 365 pins, because they follow
  the routing behind each pin, so the abstract equals release 1.5's byte for
  byte in every other statement only (row R69). On `clk` the timing models
  give 124.3 fF against 94.3 fF at the slow corner, and the clock tree paths
  changed; the integration notes give both.
- The group gates' hold assertions can fail only where their open checks
  fail too, the read stage's cannot fail at all, and the open checks name
  the enable registers rather than the gates' pins (row R76). The gate
  proof and the testbench's outputs cover the enables.
- The tree stage's bound on the root sizing counts ports as unshifted and
  leaves out the change of the common-path credit, and its hold goal of
  0.05 ns is a constant of the script (row R70).
- `product_enable_q` sits on the clock root and spends 5.2 uW in every
  cycle (row R73).
- The tree built per gated domain, one of the three attempts, was not taken:
  it took 282 uW off the partial load but added 988 cells and missed hold on
  its global routes (row R66). The floorplan was not changed.
- The kit still gives the 256 x 64 and 64 x 64 macros no minimum cycle time,
  only a minimum pulse width, and no metastability or aging data (R31).
- The memory model of the wrapper proof is proved to contain the kit's
  models, not to equal them, and both proofs are two-valued, so an unknown
  control pin is not covered (row R61). Their planted faults fail on real
  traces, and each recipe fails on any other outcome.
- The comparison with release 1.4's RTL holds the wrappers as black boxes,
  and compares release 1.5's derivative RTL, which the gate proof then
  joins to release 1.6's. Joining it with the wrapper proof rests on the
  slices capturing read data only in the cycle after a read, which
  assertions bound to the slices check in every run of the derivative's own
  benches (row R62). They are RTL checks, do not bind to a flat netlist, and
  stay out of sign-off's bench, which must reach the design at its ports
  alone (row R68).
- The cycle-for-cycle comparison of both RTLs covers the outputs and the
  bank wrappers' read data in every cycle after a read (row R60). It runs
  only the testbench's workloads, and the wrapper proof covers the rest.
- The power figures are those of the typical corner, without glitch power,
  and the stage figures of run r27 rest on estimated parasitics.
- The items below for the released grades (density, SRAM black boxes in DRC
  and LVS, ideal supplies for IR, the SRAM power estimate, scan capture
  untimed, random points of the rtl check) hold for the derivative as well.

For the released grades, both configurations pass, and every target of
release 1.4 is met in both. Review row R44 is closed:
`make proof-ring-crossing` proves, with no bound on the run, each crossing
path within its bound of one core period and each first stage on time or one
edge late, that every whole packet for the node that follows an earlier
packet, whole or cut, by the minimum gap is served while the core is out of
reset and init, that every request is acknowledged and both levels are low
again within eight `ring_clk` cycles, that every transfer completes on its
own acknowledge, and release 1.3's three properties (no access twice, none
unrequested, a completed access performed once). `make
proof-ring-crossing-fail` shows release 1.3 refusing the read after a cut
read (the R44 trace) and leaving a request unanswered (row R46), three
planted faults failing their properties, and an acknowledge two ring cycles
late, beyond the crossing bound, completing a transfer that is not its own. `make bench-ring-reset` serves the
second packet of five pairs at the minimum gap in every run within the bound
at both periods, and release 1.3 refuses it (`make
bench-ring-reset-served-fail`). `make compare-release-1-3` shows every
register and output but those of `eco/metal_fix/changed_registers.txt`
equal to release 1.3's.

What is not checked, or checked only in part:

- Release 1.4 completes a transfer on the acknowledge level once its request
  has stood for two edges, which is safe only while the request and
  acknowledge paths together stay under 25 ns at 120 MHz and 33.3 ns at
  150 MHz. The constraints bound them to 16.7 ns and 13.3 ns, which sign-off
  holds, but release 1.3 tolerated an acknowledge two ring cycles late with
  whole packets and release 1.4 does not (review rows R47 and R51). A hold of
  three edges would restore that, and needs more spare cells than the ring
  node's cluster has left.
- The ring node's acknowledge synchronizer has two stages in place of three.
  The kit gives no metastability data for its flops, so the failure rate of
  this and every other synchronizer of the block is not known (R48).
- The fix leaves the ring node's spare cluster with no `sg13g2_nor2_1`, and
  `eco_ack_rise_n` of release 1.3 stays in place unloaded.
- The sign-off's bench and mutant runs take the race bench in its ports-only
  mode, without the late captures, because sign-off builds the design flat.
  The late captures and the access monitor run in `make bench-ring-reset`.
- The kit gives the SRAMs no minimum cycle time. The datasheet of the
  512 x 64 macro calls it a one-cycle access with data 6.48 ns after the clock
  edge at 1.08 V and 125 C. That fits the 150 MHz period by 0.19 ns, but not
  with the 5% derate, and sign-off accepts any period (review row R31).
- The sign-off's power weighs each SRAM clock edge's Liberty energy by the
  probability of its enable condition, so the seven macros read about
  0.7 mW. The same energies at the workload's access rate give about 10 mW
  at 150 MHz and about 8 mW at 120 MHz. The power goals are judged on the
  sign-off's figure, as in release 1.1, and the SRAM share is an estimate
  (R33).
- `make proof-candidates-line` proves by induction that the candidate
  unit's outputs equal release 1.0's in every cycle, for runs of any length,
  any input rate and any reset, in the one-lane configuration with ideal
  clock gates and scan off (review row R25).
- The `w_line` delay stages of the candidate unit are still clocked in every
  pair step. The power goals do not need them gated (review row R27).
- The DRC deck leaves metal density unchecked, and the three SRAM types are
  black boxes in DRC and LVS. Fill and density belong to the chip level.
- The IR drop is taken with ideal supplies at the block's TopMetal1 pins.
- The rtl check proves all but about 320 of 32,242 compare points. Those rest
  on 20,000 random cycles. The equivalence proofs in CI are complete.
- The mutant check counts survivors only where the RTL's assertions catch
  the change, and the same changes are planted as sign-off faults, which the
  testbench catches.
- The power figures come from simulation without cell delays, so glitch
  power is not counted.
- Since release 1.7 sign-off times the scan capture mode at both corners on
  every block (run r30), and `make scan-capture` simulates one capture of
  each clock from a random load of each final netlist, with and without a
  reset pulse. The simulation has no delays, takes one load a run and masks
  the 448 flops fed by SRAM outputs. A capture of both clocks at one edge is
  not timed, and the paths that a reset pulse starts through the flops'
  clear arcs are timed by `make capture-paths` alone (rows R79, R80).

## Hand-off

The text views that chip integration reads first (abstract LEF, Liberty at
the slow and fast corners, the SDC of each mode and the bus pin order table)
are committed in `views/` for the 120 MHz block, in `views/150/` for the
150 MHz grade and in `views/150_split/` for the derivative, built from the
final layouts, and the sign-off shows them equal to a fresh build. `make handoff` (with `GRADE=150` for the faster
grade) builds every view into `build/CONFIG/views/`, GDS, netlist and SPEF
included, and checks the LEF against release 1.3's and both timing models as
a chip flow would read them (with `GRADE=150split`, the derivative's LEF
against the 120 MHz block's pins by edge, order and layer, and against
release 1.5's abstract byte for byte but the pins' antenna figures).
`doc/integration.rst` holds the integration notes for all three blocks, with
the spare cells used and left and the RTL file list of each, and says which
block to take at 150 MHz.

## Building and testing

You need the IHP SG13G2 kit at `$PDK_ROOT`, the flow platform at
`$FLOW_HOME`, the installed sign-off command `signoff`, which is the
project's sign-off and which the project does not modify, the `patch`
command, and the tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs, in seven lanes side by side, the reference model checks, the scan
capture check's own failing case, the check of the patched copies against
all three patches, the reset race bench on the released RTL and its failing
runs on releases 1.2 and 1.3, the ring release bench on the released RTL of
all three blocks and its failing run on the RTL of releases 1.4 and 1.6, the
proofs of the sweep slot mutant and the ring crossing with their failing
runs, and for each grade `signoff run --only
lock,design,bench,mutants,coverage`, synthesis and the flow through
placement with its constraint checks, the equivalence proof of the placed
netlist against release 1.2's RTL, the floorplan and scan check, the flow
through routing and release 1.3's change with its equivalence proof, the
metal fix with its layer and mask comparisons and its equivalence proof
against the release 1.4 RTL, the ring release fix with the equivalence proof
of its netlist against the fixed RTL, the capture constraints on the final
layout, and `signoff run --early` on it, which holds all three modes to the
limits, for the 150 MHz grade the scan capture check of its final netlist
and its two planted faults, in a lane of their own, and for the 120 MHz
grade the comparisons of release 1.3 with release 1.2 and of release 1.4
with release 1.3. For the derivative it runs the same `signoff run --only`
groups, synthesis and the flow through placement with its constraint checks,
the equivalence proof of the placed netlist against its RTL, its floorplan
and scan check with the capture constraints, `signoff run --early` on the
placed DEF, its clock tree stage on the placed layout three times, with the
read margin raised, with the margin between the catalog's final read and the
step's own and with a root buffer sized further down (each must stop), the
comparison of its release 1.5 RTL with release 1.4's, the flow through
routing and the ring release fix with the equivalence proof of its netlist
against the fixed RTL, the wrapper proof and the memory model proof with
their failing runs, the register-group gate proof and its failing runs, the
testbench's gate checks, read gate check and slice capture checks on planted
faults, its reset race bench, the output comparison of both RTLs, and the
self-tests of the clock power breakdown, of the power ratio check with its
stage views, and of the abstract check. The power ratio check, the clock
power breakdown and the other own checks of a routed layout run in `make
signoff`, and the stage power views (`make power-view`, `power-stage`,
`clock-power`) by hand.
At 990ace4 a run from an empty build folder in a clean checkout, with
nothing else running, passed its 69 steps in 18.6 minutes (run r35). The
first run on the fixed layouts, at e4c3313, failed 2 of 69 steps, because
the equivalence proof of release 1.4's metal fix read the fixed layout
(review row R95), which d5fb7a4 fixes. The lane of the 150 MHz grade's
capture check waits for that grade's final netlist, so from an empty folder
it ends last.

Every target takes `GRADE=120` (the default), `GRADE=150` or
`GRADE=150split` (the derivative). `make signoff` builds the grade to GDS,
every change included, and runs the whole sign-off
and the project's own checks (about 90 minutes, most of it in the DRC deck's
extra rules). `signoff run signoff/CONFIG.toml --release` on that build
applies the release bars. Other targets: `make bench`, `make synth`, `make
final` (release 1.2's layout), `make change-final` (release 1.3's),
`make metal-fix-final` (release 1.4's), `make final GRADE=150split` (the
derivative's of release 1.6), `make ring-release-final` (release 1.8's, for
any block), `make ring-release-equiv`, `make bench-ring-release` and
`bench-ring-release-fail`, `make handoff`, `make own-checks`, `make proof-split-wrapper`,
`make proof-split-gates`, `make bench-split-gates-fail`,
`make compare-split-rtl`, `make compare-split-outputs`, `make grt
GRADE=150split` (the derivative's global routes), `make clock-power`,
`make power-view` and `make power-stage` (with `POWER_VIEW_STAGE=4_cts` or
`5_1_grt`),
`make eco-sources` (after an edit of a patch), and since release 1.7 `make
capture-paths` (the capture mode's worst paths by kind), `make
capture-checks` (the capture constraints on a final layout), `make
scan-capture` and `scan-capture-fail`, `make proof-split-model` and
`-fail`, `make bench-split-read-gate-fail`, `make cts-read-final-fail` and
`make cts-root-shift-fail`. `make own-checks` and `make signoff` include
the scan capture check.

`build/` holds every result, with a folder for each grade. Make it a link to
a folder outside the checkout before you build.
