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

![Routed layout](doc/images/layout.png)

The picture shows the routed block: the bank column on the west with its two
channels and the bus corridor between `u_bank1` and `u_bank2`, the line
buffers north of the corridor and the catalog in the south-east.

## Targets and results

The block is signed off. `make signoff` from a clean checkout of commit
13dadfd (run r05) rebuilt it to GDS and gave SIGNOFF PASS, and the project's
own checks (scan shift, four-state reset, gated flops, power ratios and
TopMetal2) passed in the same run. The floorplan and bus pin order checks pass
on the same layout in `make ci` and `make handoff`.

The figures come from that run and those checks, unless a row names another
run (see `runs/runs.csv` and the records in `runs/`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 120 MHz at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.819 ns worst slack, both modes | sign-off slack |
| Hold | fast corner too, 0.05 ns uncertainty | +0.061 ns worst slack | sign-off slack |
| Ring clock | 30 MHz, asynchronous, 1 ns uncertainty | met, crossings bounded at 8.333 ns | sign-off slack, crossings |
| Port budgets | events 3.3, alerts 3.8, bus 4.2, ring 13 ns | met from the mean clock arrival | sign-off sdc, slack |
| Cells | about 31,000 placed | 36,585 synthesized, 46,421 placed with scan, clock tree and repair | sign-off size, r04 |
| SRAM area | 794,568 um2 | 794,568 um2 | sign-off goals |
| Accumulator rate | at most 2.0 cycles per event | 1.998 | testbench workload run |
| Sweep length | at most 4096 / lanes + 100 | 4,164 cycles at one lane | testbench |
| Lanes | 1 to 4 | 1 | r01 |
| Outline | 53% starting utilization, 1.6:1 | 52.9%, 2189.28 x 1368.36 um, 1.5999 | floorplan check |
| Bus pin order | bit i at the same y on both edges | all 136 bits, 0.84 um pitch on Metal3 | bus pin order check |
| Bus stages | within 300 um of the west and east edges | 215 and 226 um | floorplan check |
| Flops behind clock gates | at least 85% | 99.34% (9,950 of 10,016) | gated flops check |
| Idle power | at most 15% of full load, standard cells, bus quiet | 4.2% (1.24 of 29.49 mW) | power ratio check |
| Partial-load power | at most 35% of full load | 6.5% (1.93 of 29.49 mW) | power ratio check |
| Static IR drop | at most 3% per rail | 0.04% on VDD and VSS | sign-off ir |
| Scan | full scan, chains balanced within 10% | 8 chains, core chains 1,404 to 1,405 flops, all shift | scan shift check |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | held | sign-off routing, TopMetal2 check |
| DRC and LVS | clean, no waiver | clean (metal density not checked by the deck) | sign-off drc, lvs |

The IR figure is taken at the sign-off workload's power (about 20 mW) with
ideal supplies at every TopMetal1 pin shape of the block. The chip's grid
above those pins is not included, and the share of the drop that the chip
level may take is for chip integration to allot. The power ratios come from
two-state simulation without cell delays, so glitch power is left out.

## What is closed and what is open

The RTL was frozen at commit aebbfe7, and no RTL file has changed since. A
later change needs a reason from a report, a review or a failing test. The
specification (`doc/specification.rst`), the interface specification
(`doc/interface.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`) describe the frozen design.

What remains open or unchecked:

- Metal density is not checked by the sign-off DRC run, and the three SRAMs
  are black boxes in DRC and LVS. Fill and density belong to the chip level.
- The IR drop is taken with ideal supplies at the block's TopMetal1 pins.
- Four mutants survive the testbench (28 of 30 and 18 of 20 caught, above
  the bars). `runs/r03_mutants.rst` shows that none changes a behaviour that
  the interface specification defines.
- The RTL comparison rests on 20,000 random cycles for 317 of 32,242 compare
  points, as the sign-off note says.
- The synthesized count is 18% above the planned 31,000 at one lane, mostly
  in the candidate unit and the pipelined sweep (`runs/r01_lanes.rst`).

## Hand-off

`make handoff` writes the views into `build/pembina_tde/views/`: the GDS, the
abstract LEF, Liberty timing models at the slow and fast corners, the final
netlist, SPEF for each corner, the SDC of each mode, and the bus pin order
table `pembina_tde_bus_pins.csv`. The two power ratios are in the table above.

## Building and testing

You need the IHP SG13G2 kit at `$PDK_ROOT`, the flow platform at
`$FLOW_HOME`, the installed sign-off command `signoff`, which is the
project's sign-off and which the project does not modify, and the tools
listed in [tools/README.rst](tools/README.rst), which also says which tool
runs each step.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model checks, `signoff run --only
lock,design,bench,mutants,coverage`, synthesis and the flow through placement
with its constraint checks, the equivalence proof of the placed netlist
against the RTL, `signoff run --early` on the placed layout, and the floorplan
and scan check. `make signoff` builds the block to GDS and runs the whole
sign-off and the project's own checks (about 45 minutes). Other targets:
`make bench` (every testbench run in both simulators), `make synth`,
`make place`, `make final`, `make handoff`, `make own-checks`.

`build/` holds every result. Make it a link to a folder outside the checkout
before you build.
