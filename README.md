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

The picture shows the final layout of release 1.1 by unit (run r12 layout,
commit e1bb0d8, drawn by `make floorplan-picture`): the four image banks in a
column on the west with the bus corridor between `u_bank1` and `u_bank2`, the
bus stages at both ends of the corridor, the line buffers and the sweep in the
north-east, the candidate unit in the south and the matcher beside the
catalog. Synthesis numbers most logic gates without a unit prefix, so the
picture gives each such gate the unit of the cells that it is wired to.

The block is judged by the installed sign-off command, `signoff`, which the
project configures in `signoff/` and never modifies. Only its SIGNOFF PASS
counts as signed off.

## Releases

Release 1.1 is commit 5bb9c73. It has the function, ports, outline and pin
order of release 1.0 and spends less power and area: the candidate unit's
line of open maxima is clocked only when it holds one, the SRAMs are clocked
ahead of the flops that launch into them, tie cells are shared and the scan
chains follow the clock gates. `runs/r12_recovery.rst` gives what each change
removed, by cause. From clean checkouts of 5bb9c73, `make signoff` gave
SIGNOFF PASS with every own check passing, `signoff run
signoff/pembina_tde.toml --release` gave SIGNOFF PASS with nothing open
(run r14, `runs/r14_release.rst`, with the checksums of the views), and the
whole sign-off with `--record` gave SIGNOFF PASS and the figures of
`runs/signoff.csv` (run r13).

Release 1.0 is commit a2c8e52, signed off with nothing open in run r09
(`runs/r09_release.rst`). Nothing in that commit has changed, so it builds
from its own checkout as it did there.

The release 1.1 column below comes from run r12 at commit e1bb0d8, whose
layout runs r13 and r14 at 5bb9c73 built again byte for byte.

## Release 1.1 targets

| Target | Release 1.0 (r09, a2c8e52) | Release 1.1 (r12, e1bb0d8) | Check |
|---|---|---|---|
| Power at the sign-off workload, at most 17.0 mW | 19.98 mW | 16.29 mW | sign-off power, goals |
| Standard-cell area, at most 965,000 um2 | 985,415 um2 | 955,922 um2 | sign-off placement, goals |
| Standard cells in the layout, at most 44,000 | 46,414 | 43,716 | sign-off placement, goals |
| Hold buffers on SRAM inputs, at most 100 | 701 | 38 | SRAM hold check |
| Worst bank read setup, kept or widened | +0.828 ns | +1.375 ns | `make sram-clock` |
| Worst setup, at least +0.7 ns in both modes | +0.819 ns, shift +1.249 ns | +0.796 ns, shift +1.702 ns | sign-off slack, goals |
| Worst hold, at least +0.05 ns | +0.061 ns | +0.067 ns | sign-off slack, goals |
| Idle power, at most 1.0's | 1.24 mW | 1.16 mW | power ratio check |
| Partial-load power, at most 1.0's | 1.93 mW | 1.84 mW | power ratio check |

## Targets and results

The figures are those of release 1.1. The whole sign-off with `--record`
ran on the release layout as run r13, and runs r12, r13 and r14 built the same
layout.

| Target | Specification | Measured | Check | Run, commit |
|---|---|---|---|---|
| Core clock, setup | 120 MHz at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.796 ns worst slack (scan shift +1.702 ns) | sign-off slack | r13, 5bb9c73 |
| Hold | fast corner too, 0.05 ns uncertainty | +0.067 ns worst slack | sign-off slack | r13, 5bb9c73 |
| Ring clock | 30 MHz, asynchronous, 1 ns uncertainty | met, crossings bounded at 8.333 ns | sign-off slack, crossings | r13, 5bb9c73 |
| Port budgets | events 3.3, alerts 3.8, bus 4.2, ring 13 ns | met from the mean clock arrival | sign-off sdc, slack | r13, 5bb9c73 |
| Synthesized cells | at most 62,000 (twice the estimate of about 31,000) | 36,656 | sign-off size | r13, 5bb9c73 |
| Placed cells | about 31,000 (estimate) | 43,716 with scan, clock tree and repair | sign-off placement | r13, 5bb9c73 |
| Die area | 2,935,000 to 3,055,000 um2 | 2,995,720 um2 (2189.28 x 1368.36 um) | sign-off goals | r13, 5bb9c73 |
| Die aspect | 1.58 to 1.62, wider east-west | 1.5999 | sign-off goals | r13, 5bb9c73 |
| Starting utilization | 53% | 52.9% | floorplan check | r02; CI |
| SRAM area | 794,568 um2 | 794,568 um2 | sign-off goals | r13, 5bb9c73 |
| Accumulator rate | at most 2.0 cycles per event | 1.998 | testbench workload run | r13, 5bb9c73 |
| Sweep length | at most 4096 / lanes + 100 | 4,164 cycles at one lane | testbench | r13, 5bb9c73 |
| Lanes | 1 to 4 | 1 | r01 | r01, 42322df |
| Bus pin order | bit i at the same y on both edges | all 136 bits, 0.84 um pitch on Metal3 | bus pin order check, LEF check | r14, 5bb9c73 |
| Flops behind clock gates | at least 85% | 99.34% (9,950 of 10,016) | gated flops check | r14, 5bb9c73 |
| Idle power | at most 15% of full load, standard cells, bus quiet | 4.8% (1.16 of 24.17 mW) | power ratio check | r14, 5bb9c73 |
| Partial-load power | at most 35% of full load | 7.6% (1.84 of 24.17 mW) | power ratio check | r14, 5bb9c73 |
| Static IR drop | at most 3% per rail | 0.04% on VDD and VSS (0.50 mV) | sign-off ir | r13, 5bb9c73 |
| Scan | full scan | 8 chains, core chains 1,404 to 1,405 flops, all shift | scan shift check | r14, 5bb9c73 |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | held | sign-off routing, TopMetal2 and LEF checks | r13, r14, 5bb9c73 |
| DRC and LVS | clean, no waiver | clean (metal density not checked by the deck) | sign-off drc, lvs | r13, 5bb9c73 |
| Timing models | agree with the block | every interface port within the check's tolerance, group worst slacks within 2 ps | Liberty check | r14, 5bb9c73 |
| Testbench mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 | sign-off mutants, faults, slot proof | r13, 5bb9c73 |

The IR figure is taken at the sign-off workload's power with ideal supplies
at every TopMetal1 pin shape of the block, so the chip's grid above those
pins is not included. The power figures come from simulation without cell
delays, so glitch power is left out. Setup margin lies in the aspect
corrector's multiply-add stage (+0.796 ns), and the bank reads keep +1.375 ns
now that the SRAMs are clocked early. The thinnest hold margin is +0.067 ns
on a functional path into the register file at the fast corner.

## What is closed and what is open

`signoff/pending` is empty. Release 1.1 changes the RTL only in the candidate
unit, where clock gates were added on the line of open maxima and the insert
registers. The locked testbench passes on it unchanged, with the figures of
release 1.0, and `make proof-candidates-line` compares the unit's outputs with
release 1.0's for the first 38 cycles after reset.

What is not checked, or checked only in part:

- The proof of the candidate unit against release 1.0 is bounded at 38
  cycles, one full line at a pair step in every cycle. It does not reach the
  70 cycles that a line takes at the workload's rate, and registers without
  reset start at zero in both copies.
- The `w_line` delay stages of the candidate unit are still clocked in every
  pair step (0.84 mW). A gated ring in their place was tried in synthesis and
  left out for its 516 cells and 8,950 um2 (review row R27).
- The DRC deck leaves metal density unchecked, and the three SRAM types are
  black boxes in DRC and LVS. Fill and density belong to the chip level.
- The IR drop is taken with ideal supplies at the block's TopMetal1 pins.
- The rtl check proves all but 321 of 32,242 compare points. Those rest on
  20,000 random cycles, as the sign-off notes (run r13). The equivalence
  proof of the placed netlist in CI is complete.
- The mutant check counts two survivors (29 of 30 and 19 of 20 caught, above
  both bars). Mutants 10 and 90 change only internal signals that RTL
  assertions check, and the mutant check simulates the design without its
  assertions. The same changes are planted as sign-off faults, and the
  faults check sees the testbench fail on each. Mutant 92, a survivor of
  release 1.0, is now found equivalent by the mutant check itself, and
  `make proof-sweep-slot` (k-induction, in CI) still proves it.
- The power figures come from simulation without cell delays, so glitch
  power is not counted.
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
