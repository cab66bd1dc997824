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

The views below come from the routed layout that passed the whole sign-off
run r04 (see the project README for its figures).

Views
-----

You build the views with::

   make handoff

This runs the hand-off views stage on the final layout and then checks the
bus pin order and writes it as a table. Every file is placed in
`build/pembina_tde/views/`.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - `pembina_tde.gds`
     - Layout of the block with the cells and SRAMs merged in
   * - `pembina_tde.lef`
     - Abstract with the pins on their layers, antenna data and obstructions
   * - `pembina_tde_slow.lib`
     - Timing model at 1.08 V and 125 C
   * - `pembina_tde_fast.lib`
     - Timing model at 1.32 V and -40 C (the SRAMs' fast view is at -55 C)
   * - `pembina_tde.v`
     - Final netlist without supply pins and fill cells
   * - `pembina_tde_slow.spef`, `pembina_tde_fast.spef`
     - Extracted parasitics of the final layout at each corner
   * - `pembina_tde_func.sdc`, `pembina_tde_shift.sdc`
     - Constraints of the functional and scan shift modes, as the block was
       closed against them
   * - `pembina_tde_bus_pins.csv`
     - Bus pin order, one row for each bit

The abstract blocks Metal1 to TopMetal1 over the whole die, so the top reaches
the block only at its pins. It has no shape on TopMetal2.

Each timing model is written in a session that loads only its own corner,
because a session with both corners gives every model the slow corner's
clock-to-output. Time each corner of the top with only that corner's model
loaded as well. When both models were read into one session, the fast corner
took the slow corner's clock tree delay (1.59 ns instead of 0.66 ns).

The models are written from the functional constraints without the driving
cell on the inputs, because a model counts the clock port's driver into every
arc. They already contain the 5% on-chip variation of the block's own paths.
To avoid counting it twice, set the derate of the block's cell to 1.0 in the
top, for example at the slow corner (`pembina_tde_fast` at the fast one)::

   set_timing_derate -early 1.0 -cell_delay [get_lib_cells pembina_tde_slow/pembina_tde]
   set_timing_derate -late 1.0 -cell_delay [get_lib_cells pembina_tde_slow/pembina_tde]

The written mode constraints have the port budgets resolved against this
layout, so they name the clock pin of a register near the mean clock arrival
as the reference pin. They are meant for flat timing of the block in the top
and for reference, not for another implementation run.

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

The minimum budget is 0 ns on every port in the table, in both modes. The following arcs
were read back from the models, with propagated clocks and times counted from
the edge at the clock pin:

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

The specification allows the block a static IR drop of 3% on each supply.
Measured at the sign-off workload (about 20 mW) with ideal supplies at every
TopMetal1 pin shape, the block's own drop is 0.04% on VDD and on VSS. The
drop in your grid adds to it.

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

Either reset can be applied alone. After `rst_n` the block clears its image
banks and catalog for 512 `clk` cycles and keeps `evt_ready` at 0 until that
is done. In the functional constraints each reset pin is bounded to 8.333 ns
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

Chains 0 to 6 hold the `clk` flip-flops (1,404 or 1,405 each in the current
layout) and chain 7 holds the 186 `ring_clk` flip-flops. In the shift mode the
tester drives both clocks at 25 MHz, holds `scan_en`, `scan_mode`, `rst_n` and
`ring_rst_n` at 1, and has 8 ns on every port. `scan_en` and `scan_mode` have
no arcs in the timing models, because the functional constraints hold them
constant. Use the shift constraints to time the scan ports in that mode.

Measured figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Idle power against full load (limit 15%)
     - 4.2% (1.24 of 29.49 mW of standard-cell power, bus quiet)
   * - Partial-load power against full load (limit 35%)
     - 6.5% (1.93 of 29.49 mW)
   * - Static IR drop of the block (limit 3% on each supply)
     - 0.04% on VDD and VSS, ideal supplies at the TopMetal1 pins
   * - Worst setup and hold slack over both modes and corners
     - +0.819 ns and +0.061 ns

The power ratios come from the testbench's full, partial and idle workloads
simulated on the routed netlist without cell delays, at the typical corner
with extracted parasitics, so glitch power is left out.
