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

The picture shows the 120 MHz layout of release 1.3 by unit (run r18,
drawn by `make floorplan-picture`), with the cells of the release 1.3 change
ringed in red and the 13 spare clusters boxed in blue: the four image banks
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
grade gave the same bytes. The commits after 538af82 change documents and
run records only.

Release 1.2 is commit 3abef0f (runs r15 to r17), release 1.1 is commit
5bb9c73 (runs r12 to r14), and release 1.0 is commit a2c8e52 (run r09).
Nothing in these commits has changed, so each builds from its own checkout as
it did then, with its own sign-off configuration.

## Release 1.3 targets

| Target | 150 MHz grade | 120 MHz block | Check |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 32 passed, frozen included (r18) | SIGNOFF PASS, 32 passed, frozen included (r18) | sign-off |
| Layout held to release 1.2 | ports, placement, pins, pin order, outline and clock tree, every exception named | the same | sign-off frozen |
| Cells added, removed, resized, moved; nets rerouted | 188 (182 spares), 8, 0, 0; 114 nets | 188 (182 spares), 8, 1, 1 (the `evt_valid` port buffer); 120 nets | sign-off frozen figures, run r18 |
| Power at the sign-off workload | 19.77 mW (at most 21.25) | 16.30 mW (at most 17.0) | sign-off power, goals |
| Standard-cell area | 962,686 um2 (at most 985,415) | 957,956 um2 (at most 965,000) | sign-off placement, goals |
| Standard cells, spares included | 44,484 (at most 46,414) | 43,817 (at most 44,000) | sign-off placement, goals |
| Worst setup, func and shift | +0.082 ns, +0.893 ns (release 1.2: +0.082, +0.893 ns) | +0.829 ns, +1.430 ns (at least +0.7; release 1.2: +0.829, +1.430 ns) | sign-off slack, goals |
| Worst hold | +0.075 ns (at least +0.05; release 1.2: +0.075 ns) | +0.080 ns (at least +0.05; release 1.2: +0.080 ns) | sign-off slack, goals |
| Hold buffers on SRAM inputs | 24 (at most 100) | 2 (at most 100) | SRAM hold check |
| Idle power and ratio | 1.42 mW, 4.7% of full load (at most 15% and 1.552 mW) | 1.15 mW, 4.7% (at most 1.24 mW) | power ratio check |
| Partial-load power and ratio | 2.29 mW, 7.7% of full load (at most 35% and 2.409 mW) | 1.83 mW, 7.6% (at most 1.93 mW) | power ratio check |
| Flops behind clock gates | 99.08% (9,950 of 10,042, the 26 spare flops ungated) | 99.08% | gated flops check |
| Abstract against release 1.2 and the 120 MHz one | outline, all 415 pins, pin order and layers equal to both | equal to release 1.2's, byte for byte but the antenna figures of `evt_valid` | LEF check |
| Timing models against the block | every port within tolerance | every port within tolerance (release 1.2 missed `evt_valid` by 3 ps) | Liberty check |
| Ring crossing | proof passes, fails on release 1.2 with the R35 trace | the same RTL | `make proof-ring-crossing`, `-fail` |

The sign-off figures are those of the whole sign-off with `--record` (run
r18, commit 105401b). The SRAM hold buffers, the power ratios and the
gated flops come from the project's own checks on the same layouts.

## Targets and results

| Target | Specification | 150 MHz grade | 120 MHz block | Check |
|---|---|---|---|---|
| Core clock, setup | 6.667 or 8.333 ns at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.082 ns, +0.893 ns | +0.829 ns, +1.430 ns | sign-off slack |
| Hold | fast corner too, 0.05 ns uncertainty | +0.075 ns | +0.080 ns | sign-off slack |
| Ring clock | 30 MHz, asynchronous, 1 ns uncertainty | met, crossings bounded at 6.667 ns | met, crossings bounded at 8.333 ns | sign-off slack, crossings |
| Port budgets | events 3.3, alerts 3.8, bus 4.2, ring 13 ns | met from the mean clock arrival | met from the mean clock arrival | sign-off sdc, slack |
| Synthesized cells | at most 62,000 | 36,760 | 36,622 | sign-off size |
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
release 1.3 is met in both grades, and so is the 120 MHz timing model check
that release 1.2 missed. Review row R35 is closed: `make proof-ring-crossing`
proves, with no bound on the run, both resets free and every crossing up to
its bound late, that the core never performs an access twice or one that the
ring did not request, and that an access that the ring saw completed took
place once, and `make proof-ring-crossing-fail` shows release 1.2 performing
the last access again. `make bench-ring-reset` makes the race happen in
simulation by late captures of the reset views, and release 1.2 fails it
(`make bench-ring-reset-fail`). `make compare-release-1-2` shows every
register and output but those of `eco/changed_registers.txt` equal to
release 1.2's.

What is not checked, or checked only in part:

- At 120 MHz a read that follows a read cut short after its address, after
  exactly four idle cycles, can be refused when both crossing paths are at
  their bound, as in release 1.2. The refusal is visible in the status byte
  and nothing is written (review row R44). The bench reports it and fails
  only on an unsafe outcome.
- The ring node raises a new request without waiting for the last
  acknowledge to fall. That is safe because the crossing rules bound the
  acknowledge into the node to one core period. The proof with a lag of two
  `ring_clk` cycles into the node passes only with the interface
  specification's packet rules (review row R43).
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
- The spare cells are placed and tied but were never used in a fix, and no
  metal-only fix was tried.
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
150 MHz grade, built from the changed layouts, and the sign-off shows them
equal to a fresh build. `make handoff` (with `GRADE=150` for the faster
grade) builds every view into `build/CONFIG/views/`, GDS, netlist and SPEF
included, and checks the LEF against release 1.2's and both timing models as
a chip flow would read them. `doc/integration.rst` holds the integration
notes for both grades, the spare cells among them.

## Building and testing

You need the IHP SG13G2 kit at `$PDK_ROOT`, the flow platform at
`$FLOW_HOME`, the installed sign-off command `signoff`, which is the
project's sign-off and which the project does not modify, the `patch`
command, and the tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model checks, the proofs of the sweep slot mutant and
the ring crossing with their failing runs, the check of the patched copies
against the patch, the comparison of release 1.3 with release 1.2, the reset
race bench on both releases, and for each grade `signoff run --only
lock,design,bench,mutants,coverage`, synthesis and the flow through placement
with its constraint checks, the equivalence proof of the placed netlist
against release 1.2's RTL, the floorplan and scan check, the flow through
routing and the change, the equivalence proof of the changed netlist against
the patched RTL, and `signoff run --early` on the changed layout (about
20 minutes).

Every target takes `GRADE=120` (the default) or `GRADE=150`. `make signoff`
builds the grade to GDS, the change included, and runs the whole sign-off and
the project's own checks (about 90 minutes, most of it in the DRC deck's
extra rules). `signoff run signoff/CONFIG.toml --release` on that build
applies the release bars. Other targets: `make bench`, `make synth`, `make
final` (release 1.2's layout), `make change-final` (release 1.3's),
`make handoff`, `make own-checks`, `make eco-sources` (after an edit of the
patch).

`build/` holds every result, with a folder for each grade. Make it a link to
a folder outside the checkout before you build.
