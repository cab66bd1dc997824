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
`pembina_tde`, implemented flat on IHP SG13G2 with seven SRAM macros at a core
clock of 120 MHz.

![Floorplan of the final layout](doc/images/floorplan.png)

The picture shows the final layout by unit (run r05 layout, drawn by
`make floorplan-picture`): the four image banks in a column on the west with
the bus corridor between `u_bank1` and `u_bank2`, the bus stages at both ends
of the corridor, the line buffers and the sweep in the north-east, the
candidate unit in the south and the matcher beside the catalog. Synthesis
numbers most logic gates without a unit prefix, so the picture gives each
such gate the unit of the cells that it is wired to.

The block is judged by the installed sign-off command, `signoff`, which the
project configures in `signoff/` and never modifies. Only its SIGNOFF PASS
counts as signed off.

## Targets and results

Release 1.0 is commit a2c8e52. From clean checkouts of that commit,
`make signoff` gave SIGNOFF PASS with every own check passing, and
`signoff run signoff/pembina_tde.toml --release` gave SIGNOFF PASS with
nothing open (run r09, `runs/r09_release.rst`, with the checksums of the
views). `signoff/pending` is empty. The whole sign-off was also recorded
under the specification's limits as locked at the RTL freeze (run r08,
commit 3cdd33e), and runs r05, r08 and r09 built the same layout byte for
byte with the same figures.

| Target | Specification | Measured | Check | Run, commit |
|---|---|---|---|---|
| Core clock, setup | 120 MHz at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.819 ns worst slack, both modes | sign-off slack | r09, a2c8e52 |
| Hold | fast corner too, 0.05 ns uncertainty | +0.061 ns worst slack | sign-off slack | r09, a2c8e52 |
| Ring clock | 30 MHz, asynchronous, 1 ns uncertainty | met, crossings bounded at 8.333 ns | sign-off slack, crossings | r09, a2c8e52 |
| Port budgets | events 3.3, alerts 3.8, bus 4.2, ring 13 ns | met from the mean clock arrival | sign-off sdc, slack | r09, a2c8e52 |
| Synthesized cells | at most 62,000 (twice the estimate of about 31,000) | 36,585 | sign-off size | r09, a2c8e52 |
| Placed cells | about 31,000 (estimate) | 46,421 with scan, clock tree and repair | flow | r05, 13dadfd; r07 |
| Die area | 2,935,000 to 3,055,000 um2 | 2,995,720 um2 (2189.28 x 1368.36 um) | sign-off goals | r09, a2c8e52 |
| Die aspect | 1.58 to 1.62, wider east-west | 1.5999 | sign-off goals | r09, a2c8e52 |
| Starting utilization | 53% | 52.9% | floorplan check | r02; CI |
| SRAM area | 794,568 um2 | 794,568 um2 | sign-off goals | r09, a2c8e52 |
| Accumulator rate | at most 2.0 cycles per event | 1.998 | testbench workload run | r09, a2c8e52 |
| Sweep length | at most 4096 / lanes + 100 | 4,164 cycles at one lane | testbench | r09, a2c8e52 |
| Lanes | 1 to 4 | 1 | r01 | r01, 42322df |
| Bus pin order | bit i at the same y on both edges | all 136 bits, 0.84 um pitch on Metal3 | bus pin order check, LEF check | r09, a2c8e52 |
| Flops behind clock gates | at least 85% | 99.34% (9,950 of 10,016) | gated flops check | r09, a2c8e52 |
| Idle power | at most 15% of full load, standard cells, bus quiet | 4.2% (1.24 of 29.49 mW) | power ratio check | r09, a2c8e52 |
| Partial-load power | at most 35% of full load | 6.5% (1.93 of 29.49 mW) | power ratio check | r09, a2c8e52 |
| Static IR drop | at most 3% per rail | 0.04% on VDD and VSS | sign-off ir | r09, a2c8e52 |
| Scan | full scan | 8 chains, core chains 1,404 to 1,405 flops, all shift | scan shift check | r09, a2c8e52 |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | held | sign-off routing, TopMetal2 and LEF checks | r09, a2c8e52 |
| DRC and LVS | clean, no waiver | clean (metal density not checked by the deck) | sign-off drc, lvs | r09, a2c8e52 |
| Timing models | agree with the block | within 2.3 ps on all 391 interface ports, both corners | Liberty check | r09, a2c8e52 |
| Testbench mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 | sign-off mutants, faults, slot proof | r09, a2c8e52; r06 |

The IR figure is taken at the sign-off workload's power (19.98 mW) with ideal
supplies at every TopMetal1 pin shape of the block, so the chip's grid above
those pins is not included. The power ratios come from simulation without
cell delays, so glitch power is left out. The worst paths behind the slack
figures, the synthesized size of each unit and the cells that each layout
stage adds are in `runs/r07_paths_and_size.rst`. Setup margin lies in the
aspect corrector's multiply-add stage (+0.819 ns) and the bank read paths
(+0.83 ns). The accumulator's increment-and-forward step keeps 3.9 ns, and
the thinnest hold margin is +0.061 ns on scan hops at the fast corner.

## What is closed and what is open

The RTL was frozen at commit aebbfe7. Since then only assertions have been
added to it, and the synthesized netlist is identical byte for byte
(`runs/r06_mutants.rst`). `signoff/pending` is empty.

What is not checked, or checked only in part:

- The DRC deck leaves metal density unchecked, and the three SRAM types are
  black boxes in DRC and LVS. Fill and density belong to the chip level.
- The IR drop is taken with ideal supplies at the block's TopMetal1 pins.
- The rtl check proves all but 317 of 32,242 compare points. Those rest on
  20,000 random cycles, as the sign-off notes. The equivalence proof of the
  placed netlist in CI is complete.
- The mutant check counts three survivors (29 of 30 and 18 of 20 caught,
  above both bars). Mutants 10 and 90 change only internal signals that RTL
  assertions check, and the mutant check simulates the design without its
  assertions. The same changes are planted as sign-off faults, and the
  faults check sees the testbench fail on each. Mutant 92 is proved
  equivalent to the design by `make proof-sweep-slot` (k-induction, in CI),
  which the mutant check's own short proof does not reach.
- The power ratios come from simulation without cell delays, so glitch
  power is not counted.
- The timing models come from the flow's extraction, which reads the worst
  setup 0.07 ns worse and the worst hold 0.04 ns better than the sign-off's.
- The scan capture mode has no constraints of its own and was not timed.
- The synthesized count is 18% above the estimate of about 31,000 cells
  (`runs/r01_lanes.rst`, `runs/r07_paths_and_size.rst`).

## Hand-off

The text views that chip integration reads first (abstract LEF, Liberty at
the slow and fast corners, the SDC of each mode and the bus pin order table)
are committed in `views/`, and the sign-off shows them equal to a fresh
build. `make handoff` builds every view into `build/pembina_tde/views/`,
GDS, netlist and SPEF included, and checks the LEF and both timing models as
a chip flow would read them. `doc/integration.rst` holds the integration
notes: pins, bus pin order, clocks and budgets, timing models, supplies and
IR share, resets, scan and the two measured power ratios.

## Building and testing

You need the IHP SG13G2 kit at `$PDK_ROOT`, the flow platform at
`$FLOW_HOME`, the installed sign-off command `signoff`, which is the
project's sign-off and which the project does not modify, and the tools
listed in [tools/README.rst](tools/README.rst), which also says which tool
runs each step.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model checks, `signoff run --only
lock,design,bench,mutants,coverage`, the proof of the sweep slot mutant,
synthesis and the flow through placement
with its constraint checks, the equivalence proof of the placed netlist
against the RTL, `signoff run --early` on the placed layout, and the floorplan
and scan check. `make signoff` builds the block to GDS and runs the whole
sign-off and the project's own checks (about 90 minutes, most of it in the
DRC deck's extra rules). `signoff run signoff/pembina_tde.toml --release` on
that build applies the release bars, which leave nothing open. Other targets:
`make bench` (every testbench run in both simulators), `make synth`,
`make place`, `make final`, `make handoff`, `make own-checks`.

`build/` holds every result. Make it a link to a folder outside the checkout
before you build.
