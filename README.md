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

The picture shows the 120 MHz layout of release 1.2 by unit (run r15 step g,
commit e8d6353, drawn by `make floorplan-picture`): the four image banks in a
column on the west with the bus corridor between `u_bank1` and `u_bank2`, the
bus stages at both ends of the corridor, the line buffers and the sweep in the
north-east, the candidate unit in the south and the matcher beside the
catalog. The 150 MHz layout has the same floorplan. Synthesis numbers most
logic gates without a unit prefix, so the picture gives each such gate the
unit of the cells that it is wired to.

The block is judged by the installed sign-off command, `signoff`, which the
project configures in `signoff/` and never modifies. Only its SIGNOFF PASS
counts as signed off.

## Releases

Release 1.2 is commit 3abef0f. It adds the 150 MHz grade (configuration
`pembina_tde_150`) beside the 120 MHz block (configuration `pembina_tde`).
From clean checkouts of 3abef0f, `signoff run signoff/CONFIG.toml --release`
gave SIGNOFF PASS with nothing open for both configurations, and `make
signoff` gave SIGNOFF PASS for both, with every own check passing at
150 MHz and all but the timing model check at 120 MHz (run r17,
`runs/r17_release.rst`, with the checksums of the views). The whole sign-off
with `--record` on commit 537390a gave SIGNOFF PASS for both and the figures
of `runs/signoff.csv`. The layouts are those of commit e8d6353 (run r15 step
g), which every later build gave again byte for byte. The commits after
3abef0f change documents, run records, and the candidate unit's proof with
its make targets, and no script, constraint or setting that a build or a
sign-off run reads.

`runs/r15_grade_150.rst` gives what limited the period and what each fix gained, and `runs/r16_trunk_rule.rst` the trial
of a spacing rule on the clock trunk. The 120 MHz block was rebuilt in 1.2,
because the routed stages now extract as sign-off does and hold the port
buffers at their pins. Its function, ports, pin order and outline are those
of releases 1.0 and 1.1. Release 1.2 changes no file of the RTL or the
testbench, so every proof and test of release 1.1's RTL holds for both
grades.

Release 1.1 is commit 5bb9c73 (runs r12 to r14), and release 1.0 is commit
a2c8e52 (run r09). Nothing in either commit has changed, so each builds from
its own checkout as it did then.

## Release 1.2 targets

| Target | 150 MHz grade | 120 MHz block | Check |
|---|---|---|---|
| Sign-off | SIGNOFF PASS with nothing open at the release bars (r17) | SIGNOFF PASS with nothing open at the release bars (r17) | sign-off |
| Power at the sign-off workload | 19.76 mW (at most 21.25) | 16.29 mW (at most 17.0) | sign-off power, goals |
| Standard-cell area | 960,219 um2 (at most 985,415) | 955,481 um2 (at most 965,000) | sign-off placement, goals |
| Standard cells in the layout | 44,304 (at most 46,414) | 43,637 (at most 44,000) | sign-off placement, goals |
| Worst setup, func and shift | +0.082 ns, +0.893 ns | +0.829 ns, +1.430 ns (at least +0.7) | sign-off slack, goals |
| Worst hold | +0.075 ns (at least +0.05) | +0.080 ns (at least +0.05) | sign-off slack, goals |
| Hold buffers on SRAM inputs | 24 | 2 (at most 100) | SRAM hold check |
| Idle power and ratio | 1.42 mW, 4.7% of full load (release 1.1: 1.16 mW at 120 MHz) | 1.15 mW, 4.7% (at most 1.24 mW) | power ratio check |
| Partial-load power and ratio | 2.29 mW, 7.7% of full load (release 1.1: 1.84 mW at 120 MHz) | 1.83 mW, 7.6% (at most 1.93 mW) | power ratio check |
| Abstract equal to the 120 MHz one | outline, all 415 pins and layers equal | | LEF check |
| Timing models against the block | every port within tolerance | missed: `evt_valid` hold 28 ps pessimistic at slow, over 25 ps | Liberty check |

The sign-off figures are those of the whole sign-off with `--record` (run r17, commit 537390a), which built the layouts of run r15 step g again byte for byte. The SRAM hold buffers and the power ratios come from the project's own checks on the same layouts. The 150 MHz idle and partial power stay below release 1.0's energy per cycle (1.55 and 2.41 mW at 150 MHz).

## Targets and results

| Target | Specification | 150 MHz grade | 120 MHz block | Check |
|---|---|---|---|---|
| Core clock, setup | 6.667 or 8.333 ns at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.082 ns (shift +0.893 ns) | +0.829 ns (shift +1.430 ns) | sign-off slack |
| Hold | fast corner too, 0.05 ns uncertainty | +0.075 ns | +0.080 ns | sign-off slack |
| Ring clock | 30 MHz, asynchronous, 1 ns uncertainty | met, crossings bounded at 6.667 ns | met, crossings bounded at 8.333 ns | sign-off slack, crossings |
| Port budgets | events 3.3, alerts 3.8, bus 4.2, ring 13 ns | met from the mean clock arrival | met from the mean clock arrival | sign-off sdc, slack |
| Synthesized cells | at most 62,000 | 36,726 | 36,656 | sign-off size |
| Placed cells | about 31,000 (estimate) | 44,304 with scan, clock tree and repair | 43,637 | sign-off placement |
| Die area | 2,935,000 to 3,055,000 um2 | 2,995,720 um2 (2189.28 x 1368.36 um) | the same | sign-off goals |
| Die aspect | 1.58 to 1.62, wider east-west | 1.5999 | 1.5999 | sign-off goals |
| SRAM area | 794,568 um2 | 794,568 um2 | 794,568 um2 | sign-off goals |
| Accumulator rate | at most 2.0 cycles per event | 1.998 | 1.998 | testbench workload run |
| Sweep length | at most 4096 / lanes + 100 | 4,164 cycles at one lane | 4,164 | testbench |
| Bus pin order | bit i at the same y on both edges | all 136 bits, 0.84 um pitch on Metal3 | the same | bus pin order and LEF checks |
| Flops behind clock gates | at least 85% | 99.34% | 99.34% | gated flops check |
| Static IR drop | at most 3% per rail | 0.068% (0.82 mV) | 0.039% (0.47 mV) | sign-off ir |
| Scan | full scan | 8 chains, all shift | 8 chains, all shift | scan shift check |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | held | held | sign-off routing, TopMetal2 and LEF checks |
| DRC and LVS | clean, no waiver | clean (metal density not checked by the deck) | clean | sign-off drc, lvs |
| Testbench mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 | sign-off mutants, faults |

## What is closed and what is open

`signoff/pending` is empty, and both configurations pass the release bars.
One target of release 1.2 is missed: the 120 MHz block's timing model fails
the project's own Liberty check at one port (below), after three attempts
that run r15 records.

What is not checked, or checked only in part:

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
- A ring reset in mid-traffic can, in a narrow case, let the core repeat the
  last ring access in both grades: the reset view into the core takes
  1.13 ns and the request toggle 0.46 ns in the 150 MHz layout, and each is
  bounded only to one core period (R35). No fix is in this release.
  `make bench-ring-reset-fail` makes the case happen in simulation by holding
  the first stage of the reset view two `clk` edges late. The core then
  performs the last COMMIT a second time, or writes the address of a packet
  that the reset cut with the data of the write before it. The same hold on
  the core reset view in the ring domain lets the ring report a read as done,
  with the previous answer's data, although the core never performed it.
  Release 1.3's level handshake passes the same bench at both periods
  (`make bench-ring-reset`).
- The 120 MHz timing model reads `evt_valid`'s hold at the slow corner 28 ps
  pessimistic against the routed block, over the Liberty check's 25 ps, so
  that check fails for the 120 MHz block. The error is safe in direction and
  was 21 ps in release 1.1. A model with a stronger port buffer read 22 ps,
  so it does not come from the layout alone.
- `make proof-candidates-line` proves by induction that the candidate
  unit's outputs equal release 1.0's in every cycle, for runs of any length,
  any input rate and any reset. Registers without reset start arbitrary,
  shared between the copies except in the line of open maxima, the
  look-ahead compares and the insert registers, which start independent. The
  proof reads the clock gates as ideal enables, ties scan off and covers only
  the one-lane configuration, so the gate latches' timing is left to timing
  analysis and the netlist to the equivalence check. `make
  proof-candidates-line-fail` shows it failing on a copy whose stage 33 is
  never clocked and on one whose look-ahead compare reads the wrong stage.
- The `w_line` delay stages of the candidate unit are still clocked in every
  pair step. The 150 MHz power goal does not need them gated (review row
  R27).
- The DRC deck leaves metal density unchecked, and the three SRAM types are
  black boxes in DRC and LVS. Fill and density belong to the chip level.
- The IR drop is taken with ideal supplies at the block's TopMetal1 pins.
- The rtl check proves all but about 320 of 32,242 compare points. Those rest
  on 20,000 random cycles. The equivalence proof of the placed netlist in CI
  is complete.
- The mutant check counts two survivors. Mutants 10 and 90 change only
  internal signals that RTL assertions check, and the same changes are
  planted as sign-off faults, which the testbench catches.
- The power figures come from simulation without cell delays, so glitch
  power is not counted.
- The scan capture mode has no constraints of its own and was not timed.

## Hand-off

The text views that chip integration reads first (abstract LEF, Liberty at
the slow and fast corners, the SDC of each mode and the bus pin order table)
are committed in `views/` for the 120 MHz block and in `views/150/` for the
150 MHz grade, and the sign-off shows them equal to a fresh build. `make
handoff` (with `GRADE=150` for the faster grade) builds every view into
`build/CONFIG/views/`, GDS, netlist and SPEF included, and checks the LEF and
both timing models as a chip flow would read them. `doc/integration.rst`
holds the integration notes for both grades.

## Building and testing

You need the IHP SG13G2 kit at `$PDK_ROOT`, the flow platform at
`$FLOW_HOME`, the installed sign-off command `signoff`, which is the
project's sign-off and which the project does not modify, and the tools
listed in [tools/README.rst](tools/README.rst), which also says which tool
runs each step.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model checks, the proof of the sweep slot mutant, the
comparison of release 1.3 with release 1.2, and for each grade `signoff run --only lock,design,bench,mutants,coverage`,
synthesis and the flow through placement with its constraint checks, the
equivalence proof of the placed netlist against the RTL, `signoff run
--early` on the placed layout, and the floorplan and scan check.

`make compare-release-1-2` compares the synthesized netlists of release 1.3
and release 1.2 register by register, with registers paired by name, after
proving each equal to its own RTL. It fails unless the registers, clock gates
and macro inputs that differ are exactly those of `eco/changed_registers.txt`,
and every output is equal. The RTL is the same for both grades, so it runs on
the 120 MHz build.

Every target takes `GRADE=120` (the default) or `GRADE=150`. `make signoff`
builds the grade to GDS and runs the whole sign-off and the project's own
checks (about 90 minutes, most of it in the DRC deck's extra rules). `signoff
run signoff/CONFIG.toml --release` on that build applies the release bars.
Other targets: `make bench`, `make synth`, `make place`, `make final`,
`make handoff`, `make own-checks`.

`build/` holds every result, with a folder for each grade. Make it a link to
a folder outside the checkout before you build.
