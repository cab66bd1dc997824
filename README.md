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

![Placed layout](doc/images/placement.png)

The picture shows the placement of commit 58446c9: the bank column on the
west with its two channels and the bus corridor, the line buffers and the
catalog in the east region, and the bus stages (marked) at both ends of the
corridor.

## Targets and results

The block is **not signed off**. It has been synthesized and placed; the clock
tree, routing, GDS and the full sign-off run are the next work. Figures come
from the runs named in `runs/runs.csv`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 120 MHz at slow, 1.08 V, 125 C, 5% OCV | placed WNS +0.32 ns, TNS 0 (ideal clocks) | r02, 58446c9 |
| Ring clock | 30 MHz, asynchronous | placed, no failing path | r02, 58446c9 |
| Cells | about 31,000 placed | 36,592 synthesized at one lane, 42,642 placed with scan and repair | r01, r02 |
| SRAM area | 794,568 um2 | 794,568 um2 (seven kit macros) | r02 |
| Accumulator rate | at most 2.0 cycles per event | 1.998 | sign-off bench, workload run |
| Sweep length | at most 4096 / lanes + 100 | 4,164 cycles at one lane (limit 4,196) | sign-off bench |
| Lanes | 1 to 4 | 1 | r01 |
| Outline | 53% starting utilization, 1.6:1 | 52.9%, 2189.28 x 1368.36 um, 1.5999 | r02 floorplan report |
| Bus pin order | bit i at the same y on both edges | held on all 136 bits, 0.84 um pitch on Metal3 | floorplan check, r02 |
| Bus stages | first within 300 um of the west edge, second of the east | 215 and 226 um | floorplan check, r02 |
| Flops behind clock gates | at least 85% | about 99% by the unit synthesis reports (not yet measured on the layout) | open |
| Scan | full scan, chains balanced within 10% | 8 chains, 10,016 flops, core chains 1,404 to 1,405 | floorplan check, r02 |
| Static IR drop | at most 3% per rail | not measured on this layout | open |
| Idle and partial power ratios | at most 15% and 35% of full load | not measured | open |
| Setup and hold at every corner and mode | no violation | not run (no clock tree yet) | open |
| DRC and LVS | clean | not run (no GDS yet) | open |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`),
the review table (`doc/design_review.rst`), the reference model and its
checks, the whole RTL at full size, the self-checking testbench (all twelve
runs pass in both simulators and in sign-off's bench check), coverage, the
constraints for both modes, synthesis, the floorplan, pins, power grid, scan
and placement, equivalence of the placed netlist with the RTL, and the early
sign-off on the placed layout.

Open, each listed in `signoff/pending` where sign-off reports it:

- the mutant check catches 24 of 30 mutants over all modules (85% is needed);
- clock tree, routing, the routed repair stage, GDS and hand-off views;
- the full sign-off run, IR drop, power ratios and the scan shift and
  four-state reset simulations on the final netlist;
- the locked cell figure (see `signoff/pending`).

## Building and testing

You need the IHP SG13G2 kit at `$PDK_ROOT`, the flow platform at
`$FLOW_HOME`, the installed sign-off command `signoff`, which is the
project's sign-off and which the project does not modify, and the tools
listed in [tools/README.rst](tools/README.rst), which also says which tool
runs each step.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model checks, `signoff run --only
lock,design,bench,mutants`, synthesis and the flow through placement with
its constraint checks, the equivalence proof of the placed netlist against
the RTL, `signoff run --early` on the placed layout, and the floorplan and
scan check. Other targets: `make bench` (every testbench run in both
simulators), `make synth`, `make place`, `make picture`, `make signoff`.

`build/` holds every result. Make it a link to a folder outside the
checkout before you build.
