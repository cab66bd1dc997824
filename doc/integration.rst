Pembina-TDE integration notes
=============================

Pembina-TDE is a hard block, `pembina_tde`, that you place once for each
camera on the data-processing ASIC. It is implemented flat on IHP SG13G2 with
seven SRAM macros inside, and it measures 2,189.28 um by 1,368.36 um. Events
enter on the west edge and alerts leave on the east edge. The chip's 136-bit
memory write bus passes straight through the block from west to east in two
register stages. The register ring enters and leaves on the north edge. What
the block does at its ports is defined in the interface specification
(Pembina-TDE interface), and how it is built in the specification
(Pembina-TDE specification).

The block comes in two speed grades, the 120 MHz block and a 150 MHz grade.
Both have the same top module, pins, pin order, outline and SRAMs, so a chip
can take either grade without a change to its floorplan or routing. Only the
timing models, the constraints and the abstract's antenna figures differ.
Release 1.5 adds a third block, the split-bank derivative of the 150 MHz
grade, with eleven SRAMs in a larger outline and its pins at other positions
(section Split-bank derivative). These notes describe the views of release
1.8, which changes the ring node of all three blocks in their routed
layouts. The whole sign-off gave SIGNOFF PASS on the final layouts of all
three (run r34, listed with the other runs in the README). Figures marked
r34 are those of release 1.8, figures marked r20 are those of release 1.4,
figures marked r18 are those of release 1.3, and figures marked r15 or r17 are
those of release 1.2, which the later changes leave within a few picoseconds
or microwatts (runs r18, r20 and r34 compare them). Figures are those of the
120 MHz block wherever the section 150 MHz grade does not give its own. The
section Split-bank derivative gives the derivative's figures and says which
parts of these notes hold for it.

The layout of the 120 MHz block was rebuilt in release 1.2. The flow now
extracts the routed wires with the cut resistances, rules and process corner
that sign-off uses, and the port buffers are held at their pins from the
clock tree stage on (run r15, steps f and g). The ports, pin order and
outline are those of releases 1.0 and 1.1, so a chip that used the views of
1.1 can take those of 1.2 in their place. The timing models change with the
new layout, as given below.

Release 1.3 changes the ring crossing in the routed layouts of release 1.2 of
both grades. A ring access now crosses as a request level and an acknowledge
level in place of two toggles, so a ring reset can no longer make the core
repeat an access (section Resets). The change moves no cell of release 1.2
but the `evt_valid` port buffer of the 120 MHz block, which a stronger one
replaces (section Timing models), and it adds spare cells for later
metal-only fixes (section Spare cells). The ports, pins, pin order and
outline are unchanged, so a chip that used the views of 1.2 can take those
of 1.3 in their place.

Release 1.4 is a metal-only change of the layouts of release 1.3 of both
grades. It makes the ring node serve every packet for it that follows an
earlier packet, whole or cut, by the interface's minimum gap of four idle
cycles while the core is out of reset and init, where release 1.3 could
refuse a read that followed a read cut after its address (review row R44).
Every cell, its place and the fill are those of release 1.3, and only wires
on Metal1 to Metal3 and their vias change. Four spare cells of the ring
node's cluster are used (section Spare cells). The abstracts are byte for
byte those of release 1.3, so a chip that used the views of 1.3 can take
those of 1.4 in their place, and a chip whose base layers are made for 1.3
needs new masks for Metal1 to Metal3 and Via1 and Via2 only.

Release 1.5 leaves both grades, their layouts and their views as release
1.4 has them. It adds the split-bank derivative for new integrations at
150 MHz, laid out from the release 1.4 RTL with a bank wrapper of two
256 x 64 SRAMs.

Release 1.8 changes the ring node of all three blocks on their routed
layouts of releases 1.4 and 1.6. A packet that is under way when
`ring_rst_n` is released is now lost as the interface specification says
(section Resets), where the node used to take one of its middle bytes as a
header and could perform an access that nobody sent (review row R88). Two
flops, five gates and a tie cell of the ring node go into gaps beside its
input register, and only the 15 nets whose pins change are routed again. No
cell of releases 1.4 and 1.6 moves. The ports, pins, pin order and outline
are unchanged, and every abstract is byte for byte that of the release
before, so a chip that used the views of 1.4 or 1.6 can take those of 1.8
in their place. The base layers change where the new cells stand.

Views
-----

The text views that you read first are committed in `views/` for the
120 MHz block, in `views/150/` for the 150 MHz grade and in
`views/150_split/` for the split-bank derivative. Each begins with a comment
line that names its generator, and the sign-off compares every one of them
with a fresh build of the same layout (`[[rebuilt]]` in
`signoff/pembina_tde.toml`, `signoff/pembina_tde_150.toml` and
`signoff/pembina_tde_150_split.toml`). The GDS, the netlist and the SPEF
files are built and not committed. You build every view with::

   make handoff
   make handoff GRADE=150
   make handoff GRADE=150split

This writes the views into `build/pembina_tde/views/`,
`build/pembina_tde_150/views/` or `build/pembina_tde_150_split/views/`, the
headed copies of the text views into the `handoff/` folder beside them, and
then runs the checks of the next section.
`make update-views`, with the same `GRADE`, copies a new build into the
committed folder.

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
   * - `pembina_tde_capture.sdc`
     - yes
     - Constraints of the scan capture mode, timed on the final layout since
       release 1.7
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

In release 1.8 the views differ from those of release 1.4, and for the
derivative from those of release 1.6, as follows:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Change in release 1.8
   * - Abstract
     - None. Each block's abstract is byte for byte that of its release
       before.
   * - Bus pin order
     - None
   * - Timing models
     - The setup and hold arcs of `ring_in_valid` change by up to 86 ps at
       the slow corner and 48 ps at the fast one, because that input now
       also feeds the ring node's framing. The `ring_clk` arcs change by up
       to 35 ps (derivative) and every other arc by 4 ps at most.
   * - Mode constraints
     - In both grades the ring ports' budgets refer to the clock pin of
       another ring node register near the mean arrival
       (`u_ring_node.xreq_wdata[60]` at 120 MHz, `u_ring_node.xreq_addr[13]`
       at 150 MHz). The derivative's are unchanged. The crossing exceptions
       are unchanged.
   * - Netlist and GDS
     - Carry the fixed ring node, with chain 7 two flops longer
   * - Parasitics
     - Extracted from the fixed layout

In release 1.4 the views differ from those of release 1.3 as follows:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Change in release 1.4
   * - Abstract
     - None. Each grade's abstract is byte for byte that of release 1.3.
   * - Bus pin order
     - None
   * - Timing models
     - Arcs change by a few ps at most
   * - Mode constraints
     - The ring ports' budgets refer to the clock pin of the acknowledge
       synchronizer's first stage (`u_ring_node.u_ack_sync.meta`) in place
       of `u_ring_node.wdata_load`, on the same clock leaf. The crossing
       exceptions are unchanged.
   * - Netlist and GDS
     - Carry the fixed ring node. The GDS differs from release 1.3's on
       Metal1, Metal2, Metal3, Via1 and Via2 only.
   * - Parasitics
     - Extracted from the fixed layout

In release 1.3 the views differed from those of release 1.2 as follows:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Change in release 1.3
   * - Abstract
     - None. Each grade's abstract is byte for byte that of release 1.2.
   * - Bus pin order
     - None
   * - Timing models
     - Arcs change by a few ps at most
   * - Mode constraints
     - The crossing exceptions name `u_ring_node.xfer_wait` as the request
       source and `u_registers.xack` as the acknowledge, in place of
       `u_ring_node.xreq_toggle` and `u_registers.xack_toggle`
   * - Netlist and GDS
     - Carry the changed crossing and the 182 spare cells
   * - Parasitics
     - Extracted from the changed layout

The abstract blocks Metal1 to TopMetal1 over the whole die, so the top reaches
the block only at its pins. It has no shape on TopMetal2. The antenna figures
of the 120 MHz abstract changed in release 1.2 with the new routing, and its
pins and obstructions did not.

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
and a missing file. Both release 1.2 abstracts pass it (run r15, step g).

`make liberty-view` times a small top that holds only the timing model, at
each corner, against the routed netlist with that corner's SPEF under the
same budgets, and compares the slack of every interface port. A model may be
at most 5 ps optimistic, a tenth of the 50 ps hold uncertainty, which is the
tightest margin at any port. It may be at most 25 ps pessimistic, under 1%
of the tightest budget, because a larger difference points to a wrong arc
even though it is safe. Its bad cases are a model with the setup arc of
`mmw_in[5]` removed, one with the `alert_valid` output arcs 10% faster, and
a missing model.

The release 1.2 models of the 120 MHz block failed this check at one port.
At the slow corner the model read the hold slack of `evt_valid` 28 ps below
that of the routed block, over the 25 ps tolerance. Release 1.3 replaces that
port's input buffer (`sg13g2_buf_1`, at the core edge between two other port
buffers) by a `sg13g2_buf_4` in the nearest gap, 9.6 um away, and both models
of both grades now pass. The worst port of each group agrees with the block
within 3 ps at 120 MHz (`make handoff`, release 1.3 layout):

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Group, worst slack in ns
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
     - Largest difference at the worst port
   * - Events
     - 2.100
     - 0.576
     - 3.786
     - 0.165
     - 1 ps
   * - Alerts
     - 1.803
     - 0.470
     - 3.355
     - 0.152
     - 1 ps
   * - Bus in
     - 2.186
     - 0.315
     - 3.232
     - 0.092
     - 0 ps
   * - Bus out
     - 2.768
     - 0.455
     - 3.479
     - 0.152
     - 3 ps
   * - Ring in
     - 16.243
     - 0.307
     - 18.160
     - 0.094
     - 1 ps
   * - Ring out
     - 18.672
     - 0.418
     - 19.074
     - 0.141
     - 1 ps

The stronger buffer takes 0.42 ns off the `evt_valid` input path at the slow
corner (setup slack 1.676 ns in release 1.2) and changes that pin's antenna
figures in the abstract (gate area 0.3146 um2 on Metal3, was 0.1807 um2).
The slack values are the block's own, from the flow's extraction, with the
budgets counted from the mean clock arrival as described below. The worst
hold port of the events group is `evt_data[12]`, where the model agrees with
the block.

Pins
----

Every signal pin is 0.2 um wide and reaches 1 um into the die from its edge.
The positions are the same in both grades. Those of the split-bank
derivative differ (section Split-bank derivative).

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 28

   * - Edge
     - Ports
     - Layer
     - Position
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

`pembina_tde_bus_pins.csv` gives the order of the final layout, and the two
grades' tables agree in every row. The check reads the pins from the final
DEF and writes the file only when every bit is level on both edges, every pin
touches its edge, all are on Metal3 and each bit lies exactly one pitch above
the one below it. Otherwise it writes nothing and `make handoff` fails.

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
     - 1.06 to 2.34 ns, 0.45 to 1.01 ns
   * - `ring_clk`
     - 33.333 ns (30 MHz)
     - 40 ns
     - 1.0 ns setup, 0.05 ns hold
     - 0.52 to 0.54 ns, 0.22 to 0.24 ns

The tree delays are the minimum and maximum clock tree paths of the release
1.2 models (run r15, step g), for a rising edge with no transition time at
the pin. The two clocks are asynchronous to each other, and the block
carries its own synchronizers between them. Every input is sampled and every
output is launched on the rising edge.

Each budget below is the delay that the top may spend outside the block in
the functional mode. It is counted from the mean clock arrival at the block's
registers, not from the `clk` pin. The top's clock tree must therefore reach
the neighbouring registers at about the block's own tree delay. At the slow
corner, for example, the models require `mmw_in[70]` to be held 1.39 ns and
`evt_valid` 0.71 ns after the edge at the `clk` pin, which a top register
clocked with no tree delay would not meet.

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
scan chains get a fifth of their clock's period in the functional mode. The
following arcs were read from the release 1.2 models of both grades (run
r15, step g), with propagated clocks, a sharp edge at the clock pin, a
`sg13g2_buf_4` on the data input and 10 fF on the output. Times count from
the edge at the clock pin. In release 1.3 the `evt_valid` arcs of the
120 MHz block change with its stronger port buffer, whose path is 0.42 ns
shorter at the slow corner, so read that port from the release 1.3 models.
The other arcs were not read again; the view check finds every port of the
release 1.3 models within 3 ps of the block at its worst port.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Arc
     - 120 MHz slow
     - 120 MHz fast
     - 150 MHz slow
     - 150 MHz fast
   * - `evt_valid` setup
     - 1.11 ns
     - 0.28 ns
     - 0.98 ns
     - 0.22 ns
   * - `evt_valid` hold
     - 0.71 ns
     - 0.39 ns
     - 0.50 ns
     - 0.30 ns
   * - `mmw_in[70]` setup
     - -0.40 ns
     - -0.22 ns
     - -0.43 ns
     - -0.22 ns
   * - `mmw_in[70]` hold
     - 1.39 ns
     - 0.60 ns
     - 1.37 ns
     - 0.59 ns
   * - `alert_data[0]` clock to output, late and early
     - 2.54 ns, 2.52 ns
     - 1.04 ns, 1.04 ns
     - 2.72 ns, 2.71 ns
     - 1.08 ns, 1.07 ns
   * - `mmw_out[70]` clock to output, late
     - 2.55 ns
     - 1.05 ns
     - 2.68 ns
     - 1.07 ns
   * - `ring_out_valid` clock to output, late
     - 1.03 ns
     - 0.43 ns
     - 1.07 ns
     - 0.45 ns

Timing models
-------------

The timing models describe the block in the functional mode only, at the
slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C, SRAMs at
-55 C). Each is written in a session that loads only its own corner, because
a session with both corners gives every model the slow corner's
clock-to-output. Load only one corner's model in each timing run of the top
as well. The models come from the flow's own extraction of the routed layout,
which since release 1.2 uses the same rules, cut resistances and process
corner as the sign-off's extraction (run r15, step f).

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
at the fast corner (run r09). The release 1.2 models of both grades were
checked with the derate only.

The port budgets count from the block's mean clock arrival at its registers.
For the 120 MHz block that is 1.899 ns for `clk` at the slow corner and
0.799 ns at the fast corner, and 0.527 ns and 0.232 ns for `ring_clk` (run
r15, step g). Release 1.1 had 1.884 and 0.782 ns, and 0.522 and 0.227 ns.
Clock the neighbouring registers at that latency and derate it as you derate
your own tree. Timed that way, with propagated clocks, a `sg13g2_buf_4` on
each data input and 10 fF on each output, the models agree with the routed
block within the check's tolerance on every interface port. In release 1.2
the 120 MHz model read the hold of `evt_valid` 28 ps pessimistic at the slow
corner, which the stronger port buffer of release 1.3 removes.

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
straps and Metal1 rails carry the supply down to the cells and SRAMs. The
supply pins are the same in both grades.

Connect your grid to every TopMetal1 strap from TopMetal2 with TopVia2.
TopMetal2 belongs to the chip and the block draws nothing on it. On IHP,
TopMetal2 lines must keep 5 um apart where one of them is wider than 5 um and
they run side by side for more than 50 um (the kit's TM2.bR). Your straps
over the block must meet that rule as well.

The specification allows a static IR drop of 3% on each supply, from the
chip's supply to the cells, and the drops of the levels add. The sign-off
measures the block's own drop at the sign-off workload's power with ideal
supplies at every TopMetal1 pin shape, so the chip's grid above those pins is
not included. For the 120 MHz block it is 0.029% (0.35 mV) on `VDD` and
0.039% (0.47 mV) on `VSS` (run r17). The block therefore uses about 1.3% of
the limit and leaves 2.96% of the supply voltage to the chip's grid and pads
down to the block's pins.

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
     - 4 `ring_clk` cycles (133.3 ns, which is 16 `clk` cycles at 120 MHz
       and 20 at 150 MHz) with both clocks running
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
  is lost. A packet whose first byte arrives before the third rising
  `ring_clk` edge after `ring_rst_n` rises is lost. Its bytes up to the
  release are dropped, its remaining bytes are forwarded unchanged, and
  nothing is performed. A packet whose first byte arrives at the third rising
  edge or later is handled normally. An edge counts only when `ring_rst_n`
  rose at least one core period before it. The core keeps running with its
  register values, and a core access requested before the reset either
  completes whole or does not happen.

  A tail forwarded this way reaches the next node on the ring without its
  header. If that node is another Pembina-TDE that was not in reset, it frames
  the tail as a packet cut short and takes the tail's first byte as a header.
  It then performs no write, since a tail is shorter than a packet, but it may
  perform a read of an address formed from the tail's bytes and change the
  bytes of the lost packet that it forwards (review row R89). A read has no
  side effect.

The interface specification (Resets) gives the exact rules, and they hold in
every case, with each crossing path within its bound of one core period. A
ring access crosses as a request level and an acknowledge level, and a reset
on either side can only lower a level, which starts nothing. The core never
performs an access twice or one that the ring did not request, whichever
domain sees a reset first (specification, Ring crossing). In release 1.2 a
ring reset could make the core perform the last ring access a second time
(review row R35), and up to release 1.7 a packet under way at the release of a
ring reset could make the ring node perform an access that nobody sent (row
R88). Both cases are closed in all three blocks.

In the functional constraints each reset pin is bounded to one core period
(8.333 ns) into its synchronizers and carries no hold requirement.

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
after global placement. Chains 0 and 1 hold 1,405 `clk` flip-flops each,
chains 2 to 6 hold 1,404 each, and chain 7 holds the 188 `ring_clk`
flip-flops, 10,018 in all. The release 1.2 layouts of both grades have these
lengths but for chain 7, which held 186 (run r15, step g). In release 1.3 the
new flop `u_ring_node.ack_last` takes the removed request toggle's place in
chain 7, and in release 1.8 the ring node's line and framed flops,
`u_ring_node.line_busy` and `u_ring_node.in_framed`, follow
`u_ring_node.in_valid` in chain 7. The chain record of the final layout is
`build/CONFIG/12_scan_chains.txt`. The scan shift check shifts every chain end
to end on the final netlist of each block (run r34). In the shift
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
     - 1, or a pulse in a capture of the reset's own clock
   * - `clk`, `ring_clk`
     - 120 or 150 MHz, 30 MHz
     - 25 MHz
     - 25 MHz, one edge of one clock in the capture cycle

`scan_en` and `scan_mode` have no arcs in the timing models, because the
functional constraints hold them constant. Use the shift and capture
constraints to time the scan ports in those modes.

Scan capture
~~~~~~~~~~~~

Since release 1.7 the capture mode has constraints of its own
(`pembina_tde_capture.sdc` in each block's views), and sign-off times it on
every block at the slow and fast corners. A pattern loads the chains, captures
once and unloads them while the next pattern loads. Write the test program's
capture cycle so:

#. After the last shift edge, lower `scan_en` 5 to 8 ns after the edge.
   `scan_mode` stays 1 for the whole test.
#. To test the reset logic or the bypass, pulse the reset of the clock that
   will capture, low from 5 to 8 ns after that edge, and keep the other reset
   at 1. Never hold a reset across the capture edge, which forces the gates
   open and every reset flop to its reset value.
#. Give one rising edge of one clock, 40 ns after the last shift edge: `clk`
   for chains 0 to 6 or `ring_clk` for chain 7. Keep the other clock low in
   that cycle. The two domains meet only at the crossings, which have no hold
   relation, so a capture of both clocks at one edge is not timed.
#. Raise `scan_en` 5 to 8 ns after the capture edge and unload.

The SRAMs are outside the chains, and their gates follow the access requests
in shift too, so their contents and read data are undefined after a load.
Flops whose next state depends on an SRAM's read data capture whatever the
macro's output holds, so mask them in the patterns or write and read the
SRAMs first.

The kit's scan flops have a clear and no set, so a register that resets to 1
is stored inverted, with an inverter on each side of its flop: 47 flops in
each release 1.4 grade and 48 in the derivative, among them the clock control
enables. Patterns made from the netlist take this into account by
themselves. A pattern written from the RTL must load and expect the
complement of these bits. The chain order of the netlist is what counts:
since release 1.3, `u_registers.xack` in chain 2 and `u_ring_node.ack_last`
in chain 7 stand where the chain record of the stitch step still names the
toggles that they replaced.

The tester's timing at the pins is the same in shift and capture:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Timing
   * - Clock pins
     - 40 ns cycle, rising edge at 0 ns, high for 20 ns, both pins in phase
   * - Inputs, `scan_en` and both resets among them
     - Switch 5 to 8 ns after the rising edge at the clock pins
   * - Outputs
     - Strobe 35 ns after the rising edge, 5 ns before the next
   * - Reset pulse
     - In a capture cycle only, low from 5 to 8 ns after the last shift edge

The constraints count these times from each clock's mean arrival at the
block's registers, which trails the pin by 0.26 to 0.70 ns for `ring_clk` and
by 0.86 to 2.14 ns for `clk`, so the pin timing above lies inside what they
time. The ring clock reaches the ring registers about 1.4 ns before the core
clock reaches the core's, so an input that switches at the ring clock's edge
races the core's capture flops. With `scan_en` and the resets timed from 4 ns
after the mean arrival, every path from them keeps at least 2.9 ns of hold
and removal slack on every block, which is also what a skew between the two
clock pins may use up. The worst slacks of the mode are in run r30.

Spare cells
-----------

The layouts of release 1.3 hold 182 spare cells in 13 clusters for later
metal-only fixes, the same in both grades. The split-bank derivative holds the
same clusters (section Split-bank derivative). Each unit has one cluster for
every 1,500 of its flops and at least one, placed among its flops. A cluster
is named `spare_<unit>_<n>`, where `<unit>` is the unit's instance name and
`<n>` counts from 0:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Unit
     - Clusters
     - Names
   * - Accumulator
     - 1
     - `spare_u_accumulator_0`
   * - Aspect corrector
     - 1
     - `spare_u_aspect_0`
   * - Bus stages
     - 2
     - `spare_u_bus_east_0`, `spare_u_bus_west_0`
   * - Candidates
     - 3
     - `spare_u_candidates_0` to `spare_u_candidates_2`
   * - Matcher
     - 1
     - `spare_u_matcher_0`
   * - Registers
     - 1
     - `spare_u_registers_0`
   * - Ring node
     - 1
     - `spare_u_ring_node_0`
   * - Sweep
     - 3
     - `spare_u_sweep_0` to `spare_u_sweep_2`

Every cluster holds the same 14 cells. A cell's name is the cluster's name
followed by the cell type without its `sg13g2_` prefix and an index, for
example `spare_u_sweep_1_nand2_1_0`, and the tie cells are named
`<cluster>_tie_<i>`.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - Count
     - Instances in cluster `<cluster>`
   * - `sg13g2_dfrbpq_1`
     - 2
     - `<cluster>_dfrbpq_1_0`, `<cluster>_dfrbpq_1_1`
   * - `sg13g2_nand2_1`
     - 2
     - `<cluster>_nand2_1_0`, `<cluster>_nand2_1_1`
   * - `sg13g2_nor2_1`
     - 2
     - `<cluster>_nor2_1_0`, `<cluster>_nor2_1_1`
   * - `sg13g2_inv_1`
     - 2
     - `<cluster>_inv_1_0`, `<cluster>_inv_1_1`
   * - `sg13g2_mux2_1`
     - 1
     - `<cluster>_mux2_1_0`
   * - `sg13g2_buf_1`
     - 1
     - `<cluster>_buf_1_0`
   * - `sg13g2_tielo`
     - 3
     - `<cluster>_tie_0` to `<cluster>_tie_2`
   * - `sg13g2_tiehi`
     - 1
     - `<cluster>_tie_3`

The 18 logic inputs of a cluster, the flops' `D` and `CLK` among them, are
tied low by the three `sg13g2_tielo`, six pins on each. The flops' `RESET_B`
are tied high by the `sg13g2_tiehi`. Each tie cell drives the net
`<cluster>_tie_<i>_out`. The outputs are left open. The spare flops are out of
the scan chains, and with `CLK` tied low they are on no clock tree. Every
spare cell is marked do-not-touch, so no repair step has sized, buffered or
moved it, and release 1.3's sign-off configurations named them (`spare_*`)
among the cells that differ from release 1.2.

A metal-only fix that uses a spare cell must re-tie what it uses. Take each
input that the fix drives off its tie net, and tie any input of that cell
that the fix leaves unused to the level its function needs, from the
cluster's own tie cells. The inputs of the cells that stay spare keep their
ties. A spare flop that a fix uses needs a clock net from the tree of its
domain in place of the tie, and full scan then needs a spare `sg13g2_mux2_1`
in front of its `D`, selected by `scan_en`, and a place in the nearest chain.

Release 1.4 uses four cells of `spare_u_ring_node_0` in both grades and no
other cluster. It also gives new functions to the ring node's third and
fourth acknowledge flops (`u_ring_node.ack_sync$_DFF_PP0_` and
`u_ring_node.ack_last$_DFF_PP0_`), which keep their names, clock, reset and
scan position, so no spare flop is used. The cell `eco_ack_rise_n` of
release 1.3 stays in place with no load.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Spare cell
     - Used for
     - Inputs
   * - `spare_u_ring_node_0_nor2_1_0`
     - `request_held`, into the `D` of `ack_last`
     - `ack_sync`, the inverse active request
   * - `spare_u_ring_node_0_nand2_1_0`
     - completion of a transfer
     - second acknowledge stage, `ack_last`
   * - `spare_u_ring_node_0_nor2_1_1`, `spare_u_ring_node_0_inv_1_0`
     - the read decision's need for `ring_in_valid`
     - the count decode, the inverse of `ring_in_valid`

The spare set left is therefore the full cluster of 14 cells in each of the
other 12 clusters and, in `spare_u_ring_node_0`, two `sg13g2_dfrbpq_1`, one
`sg13g2_nand2_1`, one `sg13g2_inv_1`, one `sg13g2_mux2_1`, one `sg13g2_buf_1`
and the four tie cells, tied as described above. The ring node's cluster has
no `sg13g2_nor2_1` left.

RTL for simulation
------------------

If you simulate the block from RTL, take the released function from the
files that the release's design description lists
(`eco/ring_release/design.json`, the same for both grades but for the core
period): every file of `rtl/` but three, which patched copies replace.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - File of `rtl/`
     - Replaced in release 1.8 by
     - Patched since
   * - `pembina_tde.sv`
     - `eco/rtl/pembina_tde.sv`
     - release 1.3
   * - `tde_registers.sv`
     - `eco/rtl/tde_registers.sv`
     - release 1.3
   * - `tde_ring_node.sv`
     - `eco/ring_release/rtl/tde_ring_node.sv`
     - release 1.3, 1.4 and 1.8

The copies are written by `make eco-sources` from the three patches,
`eco/ring_handshake.patch`, `eco/metal_fix/ring_service.patch` and
`eco/ring_release/ring_release.patch`, which apply in that order, and each
begins with a line that names them. The files
of `rtl/` alone are the function of release 1.2. The functional and scan
shift constraints of release 1.4 are `eco/metal_fix/constraints/func.sdc`
and `eco/metal_fix/constraints/shift.sdc`, and the scan capture constraints
of release 1.7, which every block shares, `flow/constraints/capture.sdc`.

Power
-----

The sign-off's power figure covers the whole block, standard cells and SRAMs,
at the typical corner (1.20 V, 25 C) with the switching activity of the
testbench's workload run (`test=workload`, one event every two cycles with a
sweep running). It is 16.30 mW for the 120 MHz block (run r18). The activity
comes from a simulation without cell delays, so glitch power is not counted.

The SRAMs count as the analysis weighs the kit's Liberty energies, which are
given for each clock edge under conditions on the macro's enables. That gives
the seven macros 0.59 mW at 120 MHz and 0.71 mW at 150 MHz (run r18). The
same energies at the workload's access rate would give about 8 mW at 120 MHz
and about 10 mW at 150 MHz, so the SRAM share is an estimate and likely low
(review row R33). Allow for that in the chip's power budget.

The power ratios use three testbench workloads with the bus quiet. Full load
is one event every two cycles with a sweep running (`test=workload`), partial
load one event every 32 cycles without a sweep (`test=partial`), and idle no
events and no sweep (`test=idle`). Each is simulated on the routed netlist
without cell delays, and its switching activity is read into the timer with
the extracted parasitics at the typical corner. The ratio is the
standard-cell power of each against full load, SRAMs left out.

Measured figures
----------------

The figures below are those of the 120 MHz block of release 1.3, from the
whole sign-off (run r18) and the project's own checks on the same layout.
Release 1.4 leaves every one of them within 3 ps, 1 uW and 0.1 um2 (run r20:
setup in shift mode +1.427 ns, power 16.298 mW, idle 1.1488 mW and partial
load 1.8291 mW). Release 1.8 adds eight cells and two ungated flops, whose
rows give run r34's figures, and leaves the others within 1 ps and 0.01 mW
(run r34: setup in shift mode +1.426 ns, power 16.301 mW, idle 1.1517 mW and
partial load 1.8320 mW).

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Figure
     - Value
     - Run
   * - Worst setup slack in the functional mode, slow corner (goal
       +0.7 ns)
     - +0.829 ns
     - r18
   * - Worst setup slack in the shift mode, slow corner
     - +1.430 ns
     - r18
   * - Worst hold slack, fast corner (goal +0.05 ns)
     - +0.080 ns
     - r18
   * - Power at the sign-off workload (goal 17.0 mW)
     - 16.30 mW
     - r18
   * - Placed cells and standard-cell area, spares included (goals 44,000
       and 965,000 um2)
     - 43,825 and 958,134 um2
     - r34
   * - Mean `clk` arrival at the slow corner, as the sign-off reads it with a
       `sg13g2_buf_4` driving `clk`
     - 2.121 ns
     - r18
   * - Port register skew against that mean (limit 0.5 ns)
     - 0.422 ns
     - r18
   * - Clock skew over all clock pins, SRAMs included
     - 0.600 ns
     - r18
   * - Worst clock slew at a register, typical corner (limit 150 ps)
     - 107.5 ps
     - r18
   * - Static IR drop of the block (limit 3% on each supply)
     - 0.029% on `VDD` and 0.039% on `VSS`, ideal supplies at the
       TopMetal1 pins
     - r18
   * - Idle power against full load (limit 15%)
     - 4.7% (1.15 of 24.18 mW of standard-cell power, bus quiet)
     - r18
   * - Partial-load power against full load (limit 35%)
     - 7.6% (1.83 of 24.18 mW)
     - r18
   * - Idle and partial-load power against release 1.0 (goal at most 1.24
       and 1.93 mW)
     - 1.15 and 1.83 mW
     - r18
   * - Flops behind clock gates (limit 85%)
     - 99.06% (9,950 of 10,044, the 26 spare flops and the ring node's line
       and framed flops ungated)
     - r34
   * - Worst setup and hold slack in the capture mode, slow and fast
       corners
     - +1.427 and +0.080 ns, with recovery +26.945 ns and removal
       +2.996 ns
     - r30
   * - Port register skew in the capture mode (limit 1.2 ns)
     - 0.436 ns
     - r30

The 150 MHz grade's capture figures are setup +0.893 ns, hold +0.075 ns,
recovery +26.126 ns and removal +3.061 ns, with 0.722 ns of port register
skew (run r30).

150 MHz grade
-------------

The 150 MHz grade is the same block closed with the core clock at 6.667 ns,
from the same RTL, scripts and floorplan. Its views are in `views/150/`, and
`make handoff GRADE=150` builds them from `build/pembina_tde_150`. The
sign-off configuration is `signoff/pembina_tde_150.toml`, with the design
file `design_150.json`. The abstract equals that of the 120 MHz block in
outline, pins and layers, and only its antenna figures differ.
`make lef-view GRADE=150` compares it with the committed 120 MHz abstract pin
by pin and passes on all 415 pins (run r15, step g). The grade has the same
eight scan chains of the same lengths, shifted at 25 MHz with 8 ns on every
port.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 22 30

   * - Clock
     - Function period
     - Shift period
     - Uncertainty
     - Tree delay in the models, slow and fast
   * - `clk`
     - 6.667 ns (150 MHz)
     - 40 ns
     - 0.25 ns setup, 0.05 ns hold
     - 0.95 to 2.64 ns, 0.39 to 1.16 ns
   * - `ring_clk`
     - 33.333 ns (30 MHz)
     - 40 ns
     - 1.0 ns setup, 0.05 ns hold
     - 0.52 to 0.54 ns, 0.22 to 0.24 ns

The mean clock arrival at the registers, from which the budgets count, is
1.908 ns for `clk` at the slow corner and 0.797 ns at the fast corner, and
0.530 ns and 0.236 ns for `ring_clk` (run r15, step g). It lies within 10 ps
of the 120 MHz block's, so the top can clock the neighbouring registers alike
for either grade. The sign-off reads 2.138 ns at the slow corner with a
`sg13g2_buf_4` driving `clk`, and the port registers lie within 0.441 ns of
it (limit 0.5 ns, run r17).

Port budgets
~~~~~~~~~~~~

Every budget in nanoseconds is that of the 120 MHz block, with three
exceptions that follow the core period:

* scan chains 0 to 6 get 1.333 ns in the functional mode, a fifth of the
  period (chain 7 keeps 6.667 ns on `ring_clk`),
* the reset pins are bounded to 6.667 ns into their synchronizers,
* the crossings between `clk` and `ring_clk` inside the block are bounded
  to one core period, 6.667 ns.

Because the neighbours' budgets are unchanged, the frame processor, the
memory controller and the top's wiring keep the time they had at 120 MHz. The
1.667 ns that the shorter period removes comes out of the block's own
register-to-port and port-to-register paths, which leaves them much less
slack at the slow corner (run r15, step g):

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Group, worst slack in ns
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
     - Largest difference at the worst port
   * - Events
     - 0.124
     - 0.543
     - 2.062
     - 0.135
     - 0.7 ps
   * - Alerts
     - 0.283
     - 0.537
     - 1.697
     - 0.152
     - 1.0 ps
   * - Bus in
     - 0.438
     - 0.354
     - 1.535
     - 0.099
     - 0.4 ps
   * - Bus out
     - 0.799
     - 0.527
     - 1.750
     - 0.152
     - 3.2 ps
   * - Ring in
     - 16.292
     - 0.316
     - 18.135
     - 0.100
     - 0.7 ps
   * - Ring out
     - 18.653
     - 0.450
     - 19.065
     - 0.152
     - 1.1 ps

A top that overruns a budget therefore has far less margin to draw on at
150 MHz (0.124 ns on the events at the slow corner) than at 120 MHz, where
the same groups keep 1.7 to 2.8 ns.

Models
~~~~~~

Use the models in `views/150/` as the 120 MHz models above, with one corner
in each session, the block's cell derated as your own cells and the budgets
counted from the mean clock arrival. The view check passes on them at both
corners. Every interface port lies within the tolerance, at most 4.8 ps
pessimistic and 1.5 ps optimistic, and the table above gives the difference
at the worst port of each group (run r15, step g). Their arcs are given with
the 120 MHz ones under Clocks and port budgets.

Power figures
~~~~~~~~~~~~~

At the sign-off workload the 150 MHz grade takes 19.77 mW (run r18), against
the grade's goal of 21.25 mW, which allows the energy per cycle of the
120 MHz block's 17.0 mW. The figure covers what the Power section above
describes, and its SRAM share (0.71 mW) is the same kind of estimate. The
power ratios, measured in the same way, stay well within their limits.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Figure
     - Value
     - Run
   * - Idle power against full load (limit 15%)
     - 4.7% (1.42 of 29.83 mW of standard-cell power, bus quiet)
     - r18
   * - Partial-load power against full load (limit 35%)
     - 7.7% (2.29 of 29.83 mW)
     - r18
   * - Idle and partial-load power against release 1.0's energy per cycle
       (goal at most 1.55 and 2.41 mW)
     - 1.42 and 2.29 mW
     - r18

Sign-off figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Figure
     - Value
     - Run
   * - Worst setup slack in the functional mode, slow corner (limit 0)
     - +0.082 ns
     - r18
   * - Worst setup slack in the shift mode, slow corner
     - +0.893 ns
     - r18
   * - Worst hold slack, fast corner (goal +0.05 ns)
     - +0.075 ns
     - r18
   * - Placed cells and standard-cell area, spares included (goals 46,414
       and 985,415 um2)
     - 44,492 and 962,864 um2
     - r34
   * - Worst clock slew at a register, typical corner (limit 150 ps)
     - 100.3 ps
     - r18
   * - Static IR drop of the block (limit 3% on each supply)
     - 0.045% (0.53 mV) on `VDD` and 0.068% (0.82 mV) on `VSS`, ideal
       supplies at the TopMetal1 pins
     - r18

The block's own drop takes about 2.3% of the IR limit, so 2.93% of the
supply voltage is left to the chip's grid and pads.

What differs from the 120 MHz block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The capture flops of the four image banks are clocked later than their
  macros, by three or four clock buffers of about 0.1 ns, so that the
  derated read fits in the shorter cycle (specification, Read path). Their
  own paths into the sweep and the candidate unit are the grade's worst
  setup paths (+0.082 ns into `u_sweep.fresh`, run r15, step g).
* The layout holds more hold buffers, 388 against 206 in the 120 MHz block
  (run r15, step g).
* The 512 x 64 SRAM must deliver its read within one cycle. By the kit's
  datasheet its data appear 6.48 ns after the clock edge at the slow corner,
  about 6.8 ns with the derate, and the next edge comes at 6.667 ns. The
  kit gives no minimum cycle time, only a 0.4 ns minimum pulse width, so
  the sign-off accepts any period. Before you use this grade, confirm with
  the macro's supplier that it works at a 6.667 ns cycle. No check in this
  project can settle it (review row R31). The split-bank derivative avoids
  the question, and it is the block to take for a new integration at
  150 MHz.
* The SRAM share of the power figure is low against the macros' energies at
  the workload's rate, as the Power section describes (review row R33).

Split-bank derivative
---------------------

The split-bank derivative, `pembina_tde_150_split`, is the 150 MHz grade
with each image bank held in two 256 x 64 SRAMs in place of one 512 x 64
SRAM. It is new in release 1.5. Its top module, function, ports, pin order
and layers are those of release 1.4, and so are its constraints, port
budgets and limits at 150 MHz. It is laid out from the RTL as a block of its
own, in a larger outline with its pins at other positions on the same edges,
so a chip floorplanned for the 120 MHz block cannot take it without a
change. Release 1.6 lowers its idle and partial-load power with the same
outline, pins, pin order and layers (section Release 1.6 of the
derivative), and release 1.8 fixes its ring node as in the grades. `make
GRADE=150split` builds it into `build/pembina_tde_150_split`, with the
sign-off configuration `signoff/pembina_tde_150_split.toml`. Its final layout
is `13_final`, the ring release fix on the flow's stage `7_final`, because it
has no change or metal-fix stage.

The sections Clocks and port budgets, Timing models, Resets, Scan and Power
hold for the derivative as they do for the 150 MHz grade, whose port budgets
it keeps. The measured figures in those sections belong to the grades. The
derivative's are given below or are read from its views.

Which block to take at 150 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take the derivative for a new integration at 150 MHz. Its SRAMs give their
read data within 5.556 ns of the clock edge at the slow corner, with the
derate and at the largest load of their Liberty tables, which is 1.111 ns
inside the period, and only the capture gate of the catalog's reads is
clocked one buffer late. The 150 MHz grade of
release 1.4 rests on a 512 x 64 macro cycle that the datasheet does not
promise (review row R31) and on capture flops clocked about 0.75 ns after
their macros (review row R37).

Keep the release 1.4 grade where the chip's floorplan is already made for
the 120 MHz block, because it takes that block's outline and pin positions
as they are. Against that grade the derivative has:

* a die 10% larger, 3.30 mm2 against 3.00 mm2,
* other pin positions on the same edges,
* eleven SRAMs in place of seven,
* 19.67 mW at the sign-off workload against 19.77 mW.

What differs from the 150 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Item
     - 150 MHz grade
     - Derivative
   * - Outline
     - 2,189.28 um by 1,368.36 um (3.00 mm2)
     - 2,298.24 um by 1,436.40 um (3.30 mm2), aspect 1.600, 52.8% starting
       utilization
   * - SRAMs
     - Seven: four 512 x 64 banks, two 64 x 64 line buffers and the
       256 x 64 catalog, 794,568 um2
     - Eleven: eight 256 x 64 bank halves, two 64 x 64 line buffers and the
       256 x 64 catalog, 939,603 um2
   * - Pins
     - Those of the 120 MHz block
     - The same ports on the same edges, in the same order along each edge
       and on the same layers, at the positions given below
   * - Obstructions
     - Metal1 to TopMetal1 over the whole die
     - The same over the derivative's die. Neither draws on TopMetal2.
   * - Supplies
     - 48 `VDD` and 48 `VSS` straps on TopMetal1, from y = 11.12 um to
       y = 1,357.24 um
     - 50 `VDD` and 51 `VSS` straps at the same width, pitch and x
       positions, from y = 11.12 um to y = 1,425.28 um
   * - Power at the sign-off workload
     - 19.77 mW (run r18)
     - 19.67 mW (run r28)
   * - Timing models
     - The bank captures are clocked late, and the models carry that
       grade's tree delays and mean clock arrival
     - From the derivative's layout, with one buffer ahead of the
       catalog's capture gate. Read its tree delays and mean clock arrival
       from its models.
   * - Scan
     - 10,018 flops in eight chains
     - 10,028 flops in eight chains, the `read_high` flops of the four bank
       wrappers and the six enable registers of its register-group gates
       added (run r28)
   * - Spare cells
     - Four cells of `spare_u_ring_node_0` used
     - All 182 unused

The SRAM share of the derivative's power is the same kind of estimate as
that of the grades (review row R33).

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pins have the shape of the block's, 0.2 um wide and 1 um deep.

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 28

   * - Edge
     - Ports
     - Layer
     - Position
   * - West
     - `evt_valid`, `evt_ready`, `evt_mark`, `evt_data[31:0]`,
       `mmw_in[135:0]`
     - Metal3
     - y from 426.72 to 572.04 um, events south of the bus
   * - East
     - `alert_valid`, `alert_ready`, `alert_data[63:0]`, `mmw_out[135:0]`
     - Metal3
     - Alerts from y 399.00 to 453.60 um, south of the bus, and the bus
       as on the west edge
   * - North
     - `ring_clk`, `ring_rst_n`, `ring_in_valid`, `ring_in_data[7:0]`,
       `ring_out_valid`, `ring_out_data[7:0]`
     - Metal4
     - x from 1,131.36 to 1,167.84 um
   * - South
     - `clk`, `rst_n`, `scan_en`, `scan_mode`, `scan_in[7:0]`,
       `scan_out[7:0]`
     - Metal4
     - x from 1,130.40 to 1,166.88 um

Bit i of `mmw_in` and bit i of `mmw_out` lie at the same y on Metal3 at the
block's pitch of 0.84 um, bit 0 at 458.64 um and bit 135 at 572.04 um.
Measured from each block's origin, the bus lies 189.84 um lower than in the
120 MHz block. The alert pins sit south of the bus, as in the block, just
above bank 0's high half in the south-east corner. The frame processor and the memory controller must place their bus
pins by the derivative's table, `views/150_split/pembina_tde_bus_pins.csv`.
Connect the supply straps as section Supplies and power grid describes.

Views and hand-off
~~~~~~~~~~~~~~~~~~

The derivative's text views are committed in `views/150_split/` under the
names of section Views: the abstract, the timing models at both corners,
the constraints of both modes and the bus pin order. Each timing model is
written in a session of its own corner. You build every view, the GDS, the
netlist and the SPEF files of both corners included, with::

   make handoff GRADE=150split

This writes them into `build/pembina_tde_150_split/views/` and runs the view
checks. `make update-views GRADE=150split` copies a new build into
`views/150_split/`. The release record of release 1.6 (run r29)
gives the size and checksum of each built view.

The abstract check cannot compare positions with the block's, so
`make lef-view GRADE=150split` holds each pin to the 120 MHz abstract by
edge, by order along its edge and by layer, and the bus pins to the
derivative's committed table. It also holds the abstract to release 1.5's,
kept in `split/reference/`, byte for byte in every statement but the pins'
antenna figures, which follow the routing behind each pin. Its other checks are those of section Checks
of the views. `make liberty-view GRADE=150split` times the models against
the routed derivative under its constraints, with the same tolerances.

RTL of the derivative
~~~~~~~~~~~~~~~~~~~~~

The derivative's design description of release 1.8,
`eco/ring_release/design_150_split.json`, lists the files of release 1.8 of
the grades with three changes: `rtl/tde_sram_512x64.sv` is replaced by
`split/rtl/tde_sram_512x64.sv`, and `rtl/tde_aspect.sv` and
`rtl/tde_accumulator.sv` by the copies in `split/rtl/` that add the
register-group gates of release 1.6. The new wrapper has the same module name,
ports, read latency and behavior. It holds `u_macro_low` (words 0 to 255)
and `u_macro_high` (words 256 to 511), each behind a separate clock gate
(`u_clock_gate_low`, `u_clock_gate_high`), and the flop `read_high` keeps
the half of the last read and has no reset. To simulate the derivative, run
`make eco-sources` for the patched copies and take these files with the
top module `pembina_tde`::

   eco/rtl/pembina_tde.sv
   split/rtl/tde_accumulator.sv
   split/rtl/tde_aspect.sv
   rtl/tde_bank_slice.sv
   rtl/tde_bus_stage.sv
   rtl/tde_candidates.sv
   rtl/tde_clock_control.sv
   rtl/tde_clock_gate.sv
   rtl/tde_lane.sv
   rtl/tde_matcher.sv
   eco/rtl/tde_registers.sv
   rtl/tde_reset_sync.sv
   eco/ring_release/rtl/tde_ring_node.sv
   rtl/tde_sram_256x64.sv
   split/rtl/tde_sram_512x64.sv
   rtl/tde_sram_64x64.sv
   rtl/tde_sweep.sv
   rtl/tde_sync.sv

The constraints are those of release 1.4, unchanged:
`eco/metal_fix/constraints/func.sdc`, `eco/metal_fix/constraints/shift.sdc`
and `eco/metal_fix/constraints/crossings.sdc`, with the scan capture
constraints of release 1.7, `flow/constraints/capture.sdc`.

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative holds the 13 clusters of the released grades, with their
names, cells, instance names and ties (section Spare cells), 182 cells in
all. All clusters are full, because the derivative's RTL already carries the
ring node of release 1.4, which used spare cells only in the grades' metal
fix. The clusters are:

* `spare_u_accumulator_0`, `spare_u_aspect_0`, `spare_u_bus_east_0` and
  `spare_u_bus_west_0`,
* `spare_u_candidates_0` to `spare_u_candidates_2`,
* `spare_u_matcher_0`, `spare_u_registers_0` and `spare_u_ring_node_0`,
* `spare_u_sweep_0` to `spare_u_sweep_2`.

Each holds two `sg13g2_dfrbpq_1`, two `sg13g2_nand2_1`, two `sg13g2_nor2_1`,
two `sg13g2_inv_1`, one `sg13g2_mux2_1`, one `sg13g2_buf_1`, three
`sg13g2_tielo` and one `sg13g2_tiehi`. The grades received their clusters in
release 1.3's change of the routed layout. The derivative's placement adds
them by the same rules, each beside the flops of its unit in the
derivative's floorplan, and they are tied, kept out of scan and repair and
used as section Spare cells describes.

Release 1.6 of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 lowers the derivative's idle and partial-load power. Its
aspect corrector and accumulator gate their pipeline and data registers by
register groups, and its clock tree stage sizes the buffers ahead of the
first gates down to their load (specification, Register-group gates of the
derivative and Clock network budget of the derivative). The power ratio
check on the final layout gives (run r28):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Load
     - Release 1.6
     - Release 1.5 (run r24)
     - Goal
   * - Idle, no events and no sweep
     - 1.442 mW, 4.9% of full load
     - 1.546 mW, 5.1%
     - 1.552 mW, 15%
   * - Partial, one event in 32 cycles
     - 2.071 mW, 7.0% of full load
     - 2.472 mW, 8.1%
     - 2.409 mW, 35%
   * - Full load, the power ratio check's workload
     - 29.59 mW
     - 30.42 mW
     -
   * - Sign-off workload
     - 19.67 mW
     - 20.23 mW
     - 21.25 mW

These are standard-cell figures at the typical corner, with the bus quiet,
and the SRAMs left out. For the chip, the changes are these:

* The outline, pins, pin order, layers and obstructions are release 1.5's.
  The abstract equals release 1.5's byte for byte but for the antenna
  figures of 365 pins. Read them again from the new abstract. On `clk` the
  wire ahead of the first gate is now mostly Metal4 (131.1 um2 against
  0.003 um2), the gate area it reaches is 0.94 um2 against 0.31 um2, and
  the pin no longer has a diode area.
* The timing models change with the layout. The clock pin `clk` loads the
  chip's clock net with 124.3 fF at the slow corner and 101.5 fF at the
  fast one, against 94.3 fF and 75.5 fF. Its clock tree paths at the
  smallest input slew run from 0.96 to 2.34 ns at the slow corner and from
  0.41 to 1.00 ns at the fast one, against 1.24 to 2.59 ns and 0.50 to
  1.11 ns. Balance the chip's clock tree to the new models.
* The port budgets are unchanged. The constraint views name other
  reference pins for the mean clock arrival.
* The RTL for simulation lists the derivative's copies of the aspect
  corrector and the accumulator (section RTL of the derivative), and the
  scan chains hold 10,026 flops.
* One capture gate is clocked late: the catalog's reads missed the tree
  stage's 0.15 ns margin by 0.041 ns, and a buffer ahead of
  `u_matcher.u_capture_gate` gives them 0.217 ns there.

Sign-off figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the derivative's whole sign-off and the project's own
checks on the same layout of release 1.6 (run r28), against the goals of
release 1.5, which release 1.6 keeps.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Figure
     - Value
     - Run
   * - Worst setup slack in the functional mode, slow corner (goal
       +0.10 ns)
     - +0.148 ns
     - r28
   * - Worst setup slack in the shift mode, slow corner (goal +0.10 ns)
     - +1.017 ns
     - r28
   * - Worst hold slack, fast corner (goal +0.05 ns)
     - +0.076 ns
     - r28
   * - Worst setup slack of the SRAM reads at the slow corner: bank
       halves, catalog and line buffers (limit 0)
     - 0.556 to 0.905 ns (banks), 0.267 ns (catalog, with one buffer
       ahead of its capture gate), 0.917 and 1.315 ns (line buffers), by
       make sram-clock
     - r28
   * - Power at the sign-off workload (goal 21.25 mW)
     - 19.67 mW
     - r28
   * - Idle power against full load (limit 15%, goal at most 1.552 mW)
     - 4.9% (1.442 mW)
     - r28
   * - Partial-load power against full load (limit 35%, goal at most
       2.409 mW)
     - 7.0% (2.071 mW)
     - r28
   * - Flops behind clock gates (limit 85%)
     - 99.06%
     - r34
   * - Placed cells and standard-cell area, spares included (goals 46,414
       and 985,415 um2)
     - 46,410 and 980,583 um2
     - r34
   * - Hold buffers on SRAM inputs (goal at most 100)
     - 28
     - r28
   * - Static IR drop of the block, worse supply (limit 3%)
     - 0.052%
     - r28
