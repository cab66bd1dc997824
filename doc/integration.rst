Pembina-TDE integration notes
=============================

Pembina-TDE is a hard block, `pembina_tde`, that you place once for each
camera on the data-processing ASIC. It is implemented flat on IHP SG13G2 with
seven SRAM macros inside, and it measures 2,189.28 um by 1,368.36 um in the
current layout. Events enter on the west edge and alerts leave on the east
edge. The chip's 136-bit memory write bus passes straight through the block
from west to east in two register stages. The register ring enters and leaves
on the north edge. What the block does at its ports is defined in the
interface specification (Pembina-TDE interface), and how it is built in the
specification (Pembina-TDE specification).

The views below are those of release 1.1, commit 5bb9c73, which passed the
whole sign-off in run r13 and its release bars in run r14. Its layout is the
one of run r12 (commit e1bb0d8), and runs r12, r13 and r14 built it alike.
Release 1.1 has the ports, pin order, outline and function of release 1.0
(commit a2c8e52) and spends less power, so a chip that used the views of
1.0 can take those of 1.1 in their place. The timing models change with the
new clock tree, as given below.

Views
-----

The text views that you read first are committed in `views/`. Each begins
with a comment line that names its generator, and the sign-off compares every
one of them with a fresh build of the same layout (`[[rebuilt]]` in
`signoff/pembina_tde.toml`). The GDS, the netlist and the SPEF files are
built and not committed. You build every view with::

   make handoff

This writes the views into `build/pembina_tde/views/`, the headed copies of
the text views into `build/pembina_tde/handoff/`, and then runs the checks
of the next section. `make update-views` copies a new build into `views/`.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - File
     - Committed
     - Contents
   * - `pembina_tde.lef`
     - yes
     - Abstract with the pins on their layers, antenna data and obstructions
   * - `pembina_tde_slow.lib`
     - yes
     - Timing model at 1.08 V and 125 C
   * - `pembina_tde_fast.lib`
     - yes
     - Timing model at 1.32 V and -40 C (the SRAMs' fast view is at -55 C)
   * - `pembina_tde_func.sdc`, `pembina_tde_shift.sdc`
     - yes
     - Constraints of the functional and scan shift modes, as the block was
       closed against them
   * - `pembina_tde_bus_pins.csv`
     - yes
     - Bus pin order, one row for each bit
   * - `pembina_tde.gds`
     - no
     - Layout of the block with the cells and SRAMs merged in
   * - `pembina_tde.v`
     - no
     - Final netlist without supply pins and fill cells
   * - `pembina_tde_slow.spef`, `pembina_tde_fast.spef`
     - no
     - Extracted parasitics of the final layout at each corner

The release record in `runs/` gives the size and checksum of each built view.

The abstract blocks Metal1 to TopMetal1 over the whole die, so the top reaches
the block only at its pins. It has no shape on TopMetal2.

The written mode constraints have the port budgets resolved against this
layout, so they name the clock pin of a register near the mean clock arrival
as the reference pin. They are meant for flat timing of the block in the top
and for reference, not for another implementation run.

Checks of the views
~~~~~~~~~~~~~~~~~~~

Two checks read the views alone, as a chip flow would. Both run in
`make handoff` and among the project's own checks in `make signoff`, and each
first runs on bad copies of the views and must see them fail.

`make lef-view` reads only the abstract and the committed bus pin table. It
checks that every pin is on the edge given below (171 west, 202 east, 20
north, 20 south), that every signal pin is on Metal1 to Metal5 and both
supplies are on TopMetal1 only, that bit i of `mmw_in` and `mmw_out` lie at
the same y on Metal3 in the order of the table, and that nothing is drawn on
TopMetal2 or TopVia2. Its bad cases are two bus pins swapped on one edge, the
same swap on both edges, a ring pin moved south, a TopMetal2 strap on `VDD`
and a missing file.

`make liberty-view` times a small top that holds only the timing model, at
each corner, against the routed netlist with that corner's SPEF under the
same budgets, and compares the slack of every interface port. A model may be
at most 5 ps optimistic, a tenth of the 50 ps hold uncertainty, which is the
tightest margin at any port. It may be at most 25 ps pessimistic, under 1%
of the tightest budget, because a larger difference points to a wrong arc
even though it is safe. Its bad cases are a model with the setup arc of
`mmw_in[5]` removed, one with the `alert_valid` output arcs 10% faster, and
a missing model. On the release views every interface port lies within that
tolerance at both corners, and the worst port of each group agrees with the
block within 2 ps (run r14):

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Group, worst slack in ns
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
     - Difference at the worst port
   * - Events
     - 1.949
     - 0.564
     - 3.736
     - 0.160
     - under 1 ps
   * - Alerts
     - 1.816
     - 0.444
     - 3.361
     - 0.146
     - under 1 ps
   * - Bus in
     - 2.241
     - 0.318
     - 3.258
     - 0.087
     - 1 ps
   * - Bus out
     - 2.616
     - 0.456
     - 3.431
     - 0.155
     - 2 ps
   * - Ring in
     - 16.334
     - 0.308
     - 18.176
     - 0.095
     - 1 ps
   * - Ring out
     - 18.669
     - 0.424
     - 19.072
     - 0.142
     - 1 ps

The slack values are the block's own, from the flow's extraction, with the
budgets counted from the mean clock arrival as described below.

Pins
----

Every signal pin is 0.2 um wide and reaches 1 um into the die from its edge.

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 28

   * - Edge
     - Ports
     - Layer
     - Position in the current layout
   * - West
     - `evt_valid`, `evt_ready`, `evt_mark`, `evt_data[31:0]`,
       `mmw_in[135:0]`
     - Metal3
     - y from 616.56 to 761.88 um, events south of the bus
   * - East
     - `alert_valid`, `alert_ready`, `alert_data[63:0]`, `mmw_out[135:0]`
     - Metal3
     - Alerts from y 157.08 to 211.68 um, bus as on the west edge
   * - North
     - `ring_clk`, `ring_rst_n`, `ring_in_valid`, `ring_in_data[7:0]`,
       `ring_out_valid`, `ring_out_data[7:0]`
     - Metal4
     - x from 1,076.64 to 1,113.12 um
   * - South
     - `clk`, `rst_n`, `scan_en`, `scan_mode`, `scan_in[7:0]`,
       `scan_out[7:0]`
     - Metal4
     - x from 1,075.68 to 1,112.16 um

The abstract holds the exact shapes. Every output except `scan_out` comes
straight from a flip-flop.

Bus pin order
~~~~~~~~~~~~~

Bit i of `mmw_in` on the west edge and bit i of `mmw_out` on the east edge are
placed at the same y, with bit 135 to the north. The pins are on Metal3 at a
pitch of 0.84 um, two tracks of Metal3. The frame processor on the west and
the memory controller on the east must place their bus pins in the same order
to line up with the block.

`pembina_tde_bus_pins.csv` gives the order of the final layout. The check
reads the pins from the final DEF and writes the file only when every bit is
level on both edges, every pin touches its edge, all are on Metal3 and each
bit lies exactly one pitch above the one below it. Otherwise it writes
nothing and `make handoff` fails.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Column
     - Meaning
   * - `bit`
     - Bit index, 0 to 135
   * - `west_x_um`, `west_y_um`
     - Centre of the `mmw_in` pin in um from the block's origin
   * - `east_x_um`, `east_y_um`
     - Centre of the `mmw_out` pin in um from the block's origin
   * - `layer`
     - Pin layer

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 22 30

   * - Clock
     - Function period
     - Shift period
     - Uncertainty
     - Tree delay in the models, slow and fast
   * - `clk`
     - 8.333 ns (120 MHz)
     - 40 ns
     - 0.25 ns setup, 0.05 ns hold
     - 1.59 to 1.82 ns, 0.66 to 0.78 ns
   * - `ring_clk`
     - 33.333 ns (30 MHz)
     - 40 ns
     - 1.0 ns setup, 0.05 ns hold
     - 0.49 to 0.52 ns, 0.21 to 0.23 ns

The two clocks are asynchronous to each other, and the block carries its own
synchronizers between them. Every input is sampled and every output is
launched on the rising edge.

Each budget below is the delay that the top may spend outside the block in
the functional mode. It is counted from the mean clock arrival at the block's
registers, not from the `clk` pin. The top's clock tree must therefore reach
the neighbouring registers at about the block's own tree delay. The models
show why: at the slow corner `mmw_in` must be held 1.12 ns and `evt_valid`
0.39 ns after the edge at the `clk` pin, which a top register clocked with no
tree delay would not meet.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Interface
     - Into the block
     - Out of the block
     - Clock
   * - Events (`evt_valid`, `evt_data`, `evt_mark`, `evt_ready`)
     - 3.3 ns
     - 3.3 ns
     - `clk`
   * - Alerts (`alert_valid`, `alert_data`, `alert_ready`)
     - 3.8 ns
     - 3.8 ns
     - `clk`
   * - Memory write bus (`mmw_in`, `mmw_out`)
     - 4.2 ns
     - 4.2 ns
     - `clk`
   * - Register ring (`ring_in_*`, `ring_out_*`)
     - 13 ns
     - 13 ns
     - `ring_clk`
   * - Scan chains 0 to 6 in the functional mode
     - 1.667 ns
     - 1.667 ns
     - `clk`
   * - Scan chain 7 in the functional mode
     - 6.667 ns
     - 6.667 ns
     - `ring_clk`
   * - Every port in the shift mode
     - 8 ns
     - 8 ns
     - Its own clock

The minimum budget is 0 ns on every port in the table, in both modes. The
following arcs were read back from the models of the run r05 layout, with
propagated clocks and times counted from the edge at the clock pin:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Arc
     - Slow
     - Fast
   * - `evt_valid` setup
     - 0.97 ns
     - 0.25 ns
   * - `evt_valid` hold
     - 0.39 ns
     - 0.26 ns
   * - `mmw_in[70]` setup
     - -0.31 ns
     - -0.15 ns
   * - `mmw_in[70]` hold
     - 1.12 ns
     - 0.45 ns
   * - `alert_data[0]` clock to output, late and early
     - 2.57 ns, 2.53 ns
     - 1.01 ns, 1.00 ns
   * - `mmw_out[70]` clock to output, late
     - 2.31 ns
     - 0.95 ns
   * - `ring_out_valid` clock to output, late
     - 0.97 ns
     - 0.41 ns

Timing models
-------------

The timing models describe the block in the functional mode only, at the
slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C, SRAMs at
-55 C). Each is written in a session that loads only its own corner, because
a session with both corners gives every model the slow corner's
clock-to-output. Load only one corner's model in each timing run of the top
as well. The models come from the flow's own extraction of the routed layout,
not from the sign-off's extraction, which reads the worst path 0.07 ns better
at the slow corner and 0.04 ns worse at the fast one (run r07).

For every signal pin a model holds the setup and hold arcs of the inputs and
the clock-to-output arcs of the outputs against the pin's clock, with the
block's clock tree folded in. The tree's insertion delay is given as minimum
and maximum clock tree paths (the table above). The setup and hold arcs
already contain the block's 5% on-chip variation, but the clock-to-output
arcs are nominal. Derate the block's cell as you derate your own cells, for
example at the slow corner (`pembina_tde_fast` at the fast one)::

   set_timing_derate -early 0.95 -cell_delay [get_lib_cells pembina_tde_slow/pembina_tde]
   set_timing_derate -late 1.05 -cell_delay [get_lib_cells pembina_tde_slow/pembina_tde]

A cell-delay derate leaves the setup and hold arcs unchanged. Without it an
output of the release 1.0 models read up to 0.15 ns too much slack at the
slow corner (`evt_ready`, and 0.14 ns on the bus outputs) and about 0.055 ns
at the fast corner (run r09). The release 1.1 models were checked with the
derate only.

The port budgets count from the block's mean clock arrival at its registers:
`clk` 1.884 ns at slow and 0.782 ns at fast, `ring_clk` 0.522 ns and
0.227 ns (release 1.0: 1.663 and 0.696 ns, 0.514 and 0.223 ns). Clock the
neighbouring registers at that latency and derate it as you derate your own
tree. Timed that way, with propagated clocks, a
`sg13g2_buf_4` on each data input and 10 fF on each output, the models agree
with the routed block within the check's tolerance on every interface port.

The models leave out the exceptions between `clk` and `ring_clk`, which name
registers inside the block and no port, so no crossing is timed through a
model. They have no arcs for `scan_en` and `scan_mode`, which the functional
constraints hold at 0. The reset pins carry only a setup arc against their
own clock, from the one-period bound in the functional constraints, and no
hold arc. Time the shift mode, and any path that needs the sign-off's
extraction, flat with the netlist, the corner's SPEF and the mode's SDC.

Supplies and power grid
-----------------------

The block has two supply pins, `VDD` and `VSS`, both on TopMetal1. They are
vertical straps of 1.64 um, each net every 45 um, with the `VSS` straps
22.5 um west of the `VDD` straps. The first `VSS` strap is at x = 31.76 um and
the first `VDD` strap at x = 54.26 um, measured to the strap's west side. They
run from y = 11.12 um to y = 1,357.24 um. Inside the block, horizontal Metal5
straps and Metal1 rails carry the supply down to the cells and SRAMs.

Connect your grid to every TopMetal1 strap from TopMetal2 with TopVia2.
TopMetal2 belongs to the chip and the block draws nothing on it. On IHP,
TopMetal2 lines must keep 5 um apart where one of them is wider than 5 um and
they run side by side for more than 50 um (the kit's TM2.bR). Your straps
over the block must meet that rule as well.

The specification allows a static IR drop of 3% on each supply, from the
chip's supply to the cells, and the drops of the levels add. Measured at the
sign-off workload (16.29 mW) with ideal supplies at every TopMetal1 pin
shape, the block's own drop is 0.04% (0.50 mV) on `VDD` and on `VSS` (run
r13). The block therefore uses about 1.4% of the limit and leaves 2.96% of the supply
voltage (32 mV of 1.08 V) to the chip's grid and pads down to the
block's pins.

Resets
------

Both resets are active low. They are asserted asynchronously and released
through two-stage synchronizers inside the block, so you can drive them from
any clock or none.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Domain
     - Minimum length
   * - `rst_n`
     - `clk`
     - 4 `ring_clk` cycles (133.3 ns, 16 `clk` cycles) with both clocks
       running
   * - `ring_rst_n`
     - `ring_clk`
     - 4 `ring_clk` cycles (133.3 ns) with both clocks running

Either reset can be applied alone, and no port accepts a transfer while the
logic behind it is in reset.

`rst_n` alone
  The core stops whatever it was doing, `evt_ready` and `alert_valid` fall,
  and after release the block clears its image banks and catalog for 512
  `clk` cycles. `evt_ready` stays 0 until that is done and rises at the
  515th rising `clk` edge at which `rst_n` is high. The ring keeps running,
  and a packet for this node during the reset or the clear is forwarded with
  its refused flag set and changes nothing.

`ring_rst_n` alone
  The ring node restarts, `ring_out_valid` falls and a packet inside the node
  is lost. A packet whose first byte arrives at the third rising `ring_clk`
  edge after release, or later, is handled normally. The core keeps running
  with its register values, and a core access requested before the reset
  either completes whole or does not happen.

The interface specification (Resets) gives the exact rules. In the functional constraints each reset pin is bounded to 8.333 ns
into its synchronizers and carries no hold requirement. The interface
specification describes what each reset does at the ports.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - `scan_en`
     - Shift enable. Hold it at 0 in the functional mode.
   * - `scan_mode`
     - Test mode. Hold it at 0 in the functional mode. At 1 it bypasses the
       reset synchronizers, so both resets act directly from their pins.
   * - `scan_in[7:0]`
     - Chain inputs
   * - `scan_out[7:0]`
     - Chain outputs

The block has eight chains of full scan, stitched by clock gate and location
after global placement. Chains 0 to 6 hold the `clk` flip-flops (1,404 or 1,405 each) and
chain 7 holds the 186 `ring_clk` flip-flops, 10,016 in all. Every chain is
shifted end to end in the scan shift check of run r14. In the shift
mode the tester drives both clocks at 25 MHz (40 ns) and has 8 ns on every
port.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Pin
     - Functional
     - Shift
     - Capture
   * - `scan_mode`
     - 0
     - 1
     - 1
   * - `scan_en`
     - 0
     - 1
     - 0
   * - `rst_n`, `ring_rst_n`
     - As needed
     - 1
     - Tester's choice
   * - `clk`, `ring_clk`
     - 120 MHz, 30 MHz
     - 25 MHz
     - 25 MHz

`scan_en` and `scan_mode` have no arcs in the timing models, because the
functional constraints hold them constant. Use the shift constraints to time
the scan ports in that mode. The capture mode has no constraints of its own
and was not timed.

Measured figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Figure
     - Value
     - Run
   * - Idle power against full load (limit 15%)
     - 4.8% (1.16 of 24.17 mW of standard-cell power, bus quiet)
     - r14
   * - Partial-load power against full load (limit 35%)
     - 7.6% (1.84 of 24.17 mW)
     - r14
   * - Idle and partial-load power against release 1.0 (at most 1.24 and
       1.93 mW)
     - 1.16 and 1.84 mW
     - r14
   * - Static IR drop of the block (limit 3% on each supply)
     - 0.04% on `VDD` and `VSS`, ideal supplies at the TopMetal1 pins
     - r13
   * - Worst setup and hold slack over both modes and corners
     - +0.796 ns and +0.067 ns
     - r13
   * - Flops behind clock gates (limit 85%)
     - 99.34% (9,950 of 10,016)
     - r14

The power ratios use three testbench workloads with the bus quiet: full load
is one event every two cycles with a sweep running (`test=workload`), partial
load one event every 32 cycles without a sweep (`test=partial`), and idle no
events and no sweep (`test=idle`). Each is simulated on the routed netlist
without cell delays, and its switching activity is read into the timer with
the extracted parasitics at the typical corner. The ratio is the
standard-cell power of each against full load, SRAMs left out, so glitch
power is not counted.

Release 1.1 lowered the full load of this measure from 29.49 to 24.17 mW and
the idle and partial loads from 1.24 and 1.93 mW to 1.16 and 1.84 mW, so both
ratios rose a little (from 4.2% and 6.5%) while the power fell. The sign-off
workload of the whole block, SRAMs included, fell from 19.98 to 16.29 mW.
