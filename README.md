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
and SRAMs, so the chip can take either.

![Floorplan of the final layout](doc/images/floorplan.png)

The picture shows the 120 MHz layout of release 1.4 by unit (run r20,
drawn by `make floorplan-picture`), with the cells of the release 1.4 metal
fix ringed in red (the four spare cells that it uses, the two flops that it
gives new functions and the two gates whose inputs it moves, next to the ring
pins in the north) and the 13 spare clusters boxed in blue: the four image banks
in a column on the west with the bus corridor between `u_bank1` and
`u_bank2`, the bus stages at both ends of the corridor, the line buffers and
the sweep in the north-east, the candidate unit in the south and the matcher
beside the catalog. The 150 MHz layout (`doc/images/floorplan_150.png`) has
the same floorplan. Synthesis numbers most logic gates without a unit prefix,
so the picture gives each such gate the unit of the cells that it is wired
to.

The block is judged by the installed sign-off command, `signoff`, which the
project configures in `signoff/` and never modifies. Only its SIGNOFF PASS
counts as signed off.

## Releases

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

| Target | Specification | 150 MHz grade | 120 MHz block | Check |
|---|---|---|---|---|
| Core clock, setup | 6.667 or 8.333 ns at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.082 ns, +0.893 ns | +0.829 ns, +1.427 ns | sign-off slack |
| Hold | fast corner too, 0.05 ns uncertainty | +0.075 ns | +0.080 ns | sign-off slack |
| Ring clock | 30 MHz, asynchronous, 1 ns uncertainty | met, crossings bounded at 6.667 ns | met, crossings bounded at 8.333 ns | sign-off slack, crossings |
| Port budgets | events 3.3, alerts 3.8, bus 4.2, ring 13 ns | met from the mean clock arrival | met from the mean clock arrival | sign-off sdc, slack |
| Synthesized cells | at most 62,000 | 36,827 | 36,677 | sign-off size |
| Placed cells | about 31,000 (estimate) | 44,484 with scan, clock tree, repair and spares | 43,817 | sign-off placement |
| Die area | 2,935,000 to 3,055,000 um2 | 2,995,720 um2 (2189.28 x 1368.36 um) | the same | sign-off goals |
| Die aspect | 1.58 to 1.62, wider east-west | 1.5999 | 1.5999 | sign-off goals |
| SRAM area | 794,568 um2 | 794,568 um2 | 794,568 um2 | sign-off goals |
| Accumulator rate | at most 2.0 cycles per event | 1.998 | 1.998 | testbench workload run |
| Sweep length | at most 4096 / lanes + 100 | 4,164 cycles at one lane | 4,164 | testbench |
| Bus pin order | bit i at the same y on both edges | all 136 bits, 0.84 um pitch on Metal3 | the same | bus pin order and LEF checks |
| Flops behind clock gates | at least 85% | 99.08% | 99.08% | gated flops check |
| Static IR drop | at most 3% per rail | 0.068% (0.82 mV) | 0.039% (0.47 mV) | sign-off ir |
| Scan | full scan | 8 chains, all shift | 8 chains, all shift | scan shift check |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | held | held | sign-off routing, TopMetal2 and LEF checks |
| DRC and LVS | clean, no waiver | clean (metal density not checked by the deck) | clean | sign-off drc, lvs |
| Testbench mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 | 29 of 30 and 18 of 20 | sign-off mutants, faults |

## What is closed and what is open

`signoff/pending` is empty, and both configurations pass. Every target of
release 1.4 is met in both grades. Review row R44 is closed:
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
- The scan capture mode has no constraints of its own and was not timed.

## Hand-off

The text views that chip integration reads first (abstract LEF, Liberty at
the slow and fast corners, the SDC of each mode and the bus pin order table)
are committed in `views/` for the 120 MHz block and in `views/150/` for the
150 MHz grade, built from the fixed layouts, and the sign-off shows them
equal to a fresh build. `make handoff` (with `GRADE=150` for the faster
grade) builds every view into `build/CONFIG/views/`, GDS, netlist and SPEF
included, and checks the LEF against release 1.3's and both timing models as
a chip flow would read them. `doc/integration.rst` holds the integration
notes for both grades, with the spare cells used and left and the RTL file
list of the release.

## Building and testing

You need the IHP SG13G2 kit at `$PDK_ROOT`, the flow platform at
`$FLOW_HOME`, the installed sign-off command `signoff`, which is the
project's sign-off and which the project does not modify, the `patch`
command, and the tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs, in four lanes side by side, the reference model checks, the check
of the patched copies against both patches, the reset race bench on release
1.4 and its failing runs on releases 1.2 and 1.3, the proofs of the sweep slot
mutant and the ring crossing with their failing runs, and for each grade
`signoff run --only lock,design,bench,mutants,coverage`, synthesis and the
flow through placement with its constraint checks, the equivalence proof of
the placed netlist against release 1.2's RTL, the floorplan and scan check,
the flow through routing and release 1.3's change with its equivalence proof,
the metal fix with its layer and mask comparisons and its equivalence proof
against the release 1.4 RTL, and `signoff run --early` on the fixed layout,
and for the 120 MHz grade the comparisons of release 1.3 with release 1.2 and
of release 1.4 with release 1.3. A run from an empty build folder took
32 minutes beside two whole sign-offs, and a run on a built tree 19 minutes.

Every target takes `GRADE=120` (the default) or `GRADE=150`. `make signoff`
builds the grade to GDS, both changes included, and runs the whole sign-off and
the project's own checks (about 90 minutes, most of it in the DRC deck's
extra rules). `signoff run signoff/CONFIG.toml --release` on that build
applies the release bars. Other targets: `make bench`, `make synth`, `make
final` (release 1.2's layout), `make change-final` (release 1.3's),
`make metal-fix-final` (release 1.4's), `make handoff`, `make own-checks`,
`make eco-sources` (after an edit of a patch).

`build/` holds every result, with a folder for each grade. Make it a link to
a folder outside the checkout before you build.
