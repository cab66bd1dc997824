Pembina-TDE specification
=========================

Pembina-TDE finds transient X-ray sources in the event stream of one camera.
The aspect corrector maps each event to a cell of a 64 x 64 sky map, and the
accumulator counts it into the current one of four image banks. At every
interval boundary the sweep sums the three completed banks into window counts,
the significance lanes flag the cells whose 5 x 5 source sum stands above the
surrounding annulus, the candidate unit keeps and centroids up to 32 local
maxima, and the matcher compares them with a 256-entry catalog and sends the
alerts. Configuration and status travel on a register ring with its own clock.
The 136-bit memory write bus of the chip passes through the block in two
register stages.

The block is one level, `pembina_tde`, implemented flat on IHP SG13G2 with
seven SRAM macros, and its split-bank derivative with eleven. What you see at the ports and through the registers is
defined in the interface specification, which is normative. This page says how
the block implements it and derives the sizes, margins and budgets that the
implementation has to meet.

Speed grades
------------

The block is built in two speed grades from the same RTL, scripts and
floorplan, the 120 MHz block and a 150 MHz grade. Both have the same top
module, pins, pin order, outline and SRAMs, so that the chip can take either
without a change. `make GRADE=150` builds the faster grade into
`build/pembina_tde_150`, with the sign-off configuration
`signoff/pembina_tde_150.toml` and the design file `design_150.json`. Only the
core period differs between the grades. The constraints read it from the
grade's design file, and synthesis and every repair step work to it. The
layouts then differ only where timing makes them differ, chiefly in the clock
tree stage's capture delays that the read path below describes.

The split-bank derivative (`make GRADE=150split`, build folder
`build/pembina_tde_150_split`, sign-off configuration
`signoff/pembina_tde_150_split.toml`) runs at the 150 MHz grade's period with
each image bank in two 256 x 64 SRAMs. It has the same ports, pin order and
layers, but an outline, floorplan and pin positions of its own, which the
section Split-bank derivative at the end of this page derives.

Units and pipeline
------------------

Every unit runs on `clk` except the ring node, which runs on `ring_clk`. The
number of significance lanes is the top-level parameter `LANES`.

.. list-table::
   :header-rows: 1
   :widths: 16 28 22 12 10 12

   * - Unit
     - Module and instance
     - Rate
     - Memory
     - Estimate
     - Synthesized
   * - Aspect corrector
     - `tde_aspect`, `u_aspect`
     - One event per cycle peak
     - none
     - 2,500
     - 4,232
   * - Accumulator
     - `tde_accumulator`, `u_accumulator`, with four `tde_bank_slice`
     - One event per two cycles
     - `u_bank0` to `u_bank3`
     - 3,100
     - 3,488
   * - Sweep
     - `tde_sweep`, `u_sweep`
     - `LANES` cells per cycle
     - `u_line0`, `u_line1`
     - 5,500
     - 10,406
   * - Significance lanes
     - `tde_lane`, `u_sweep.lane[0].u_lane` and up
     - One cell per lane per cycle
     - none
     - 5,000 for two
     - 4,476 for one
   * - Candidates
     - `tde_candidates`, `u_candidates`
     - One decision per cycle, then the centroid pass
     - none
     - 5,000
     - 9,433
   * - Matcher
     - `tde_matcher`, `u_matcher`
     - One catalog entry per cycle
     - `u_catalog`
     - 2,000
     - 1,572
   * - Ring node and registers
     - `tde_ring_node`, `u_ring_node` (ring domain), `tde_registers`,
       `u_registers`
     - One byte per `ring_clk` cycle
     - none
     - 1,500
     - 2,227
   * - Bus stages
     - `tde_bus_stage`, `u_bus_west` and `u_bus_east`
     - 136 bits per cycle
     - none
     - 900
     - 680
   * - Clock control, reset synchronizers, top level
     - `tde_clock_control`, `u_clock_control`, `u_rst_sync`,
       `u_ring_rst_sync`
     - none
     - none
     - none
     - 48
   * - Clock tree, hold, scan-enable and reset buffers
     - none
     - none
     - none
     - 2,700
     - none

The estimate totaled 28,200 cells. Synthesis of the frozen RTL gives 36,585
standard cells at one lane (run r05, commit 13dadfd), 30% more. The sweep and
the candidate unit take most of the difference: with their pipeline, column
sums and row stores they hold 3,442 and 3,917 flops. The synthesized netlist
is flat. Registers, clock gates and macros keep the
hierarchical path of their unit in the instance name (for example
`u_sweep.lane[0].u_lane.flux[0]`), and each logic cell is counted with the
unit whose registers and macros its outputs reach, or with the unit that feeds
it where it reaches several. Every unit's count includes its own clock gates.
The layout adds the buffers of the last row and the tie cells. In release
1.0 these were 9,829 cells and the routed block held 46,414 standard cells.
Release 1.1 shares the tie cells, clocks the SRAMs early and orders the scan
chains by clock gate, so its layout adds 7,060 cells and holds 43,716
standard cells and the seven macros (run r12).
The candidate unit's figure is that of release 1.1, whose 33 added gates on
the open line and the insert registers leave the unit 23 cells smaller in
synthesis. The whole block then synthesizes to 36,656 cells, because the
other units, whose RTL is unchanged, come out 94 cells larger in that run.
The record of run r07 (worst paths, unit sizes and cell growth) gives the
count of each unit and of each kind of added cell.

SRAMs, clock gates and synchronizers are always used through their
wrappers: `tde_sram_512x64`, `tde_sram_64x64`, `tde_sram_256x64`,
`tde_clock_gate`, `tde_sync` and `tde_reset_sync`.

Aspect corrector
~~~~~~~~~~~~~~~~

The corrector takes one event per cycle at its peak and forms the four
products of the interface specification's aspect correction as 16 x 12 signed
multiplications. The coordinates are zero-extended to 12 bits, so x and y from
1024 to 2047 stay positive. The sums with the 24-bit offsets are rounded to
1/16 cell with ties up, and the energy band and map window tests drop the
events that fall outside. Kept events leave as a 12-bit cell address on the
internal pixel stream, and markers leave in their place in the order.

A marker waits at the corrector's input stage while the back end, a bank
clear or the init clear is still busy. When the marker moves on, the shadow
set is copied to the active set at the same edge if a commit is pending, so
the event right behind the marker already uses the new terms.

Accumulator and bank slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank is a 512 x 64 SRAM that holds one image, eight 8-bit cells to a
word. Every bank has its own slice, placed at the bank's pins, which holds the
read capture flops, the byte selects and incrementers and the write register.
The current bank is read on even cycles and written on odd ones. One event
takes these steps:

#. Event n is read at edge t.
#. Its word is captured at edge t+1 into flops at the bank's output pins.
#. During the next cycle the step selects the byte, increments it with
   saturation at 255 and loads the write register at edge t+2.
#. The byte is written with a one-byte mask at edge t+3.

Event n+1 is read at edge t+2, before event n is written. When both events hit
the same cell of the same bank, the step takes event n's write register
instead of the captured byte. The compare covers the 2-bit bank index as well
as the 12-bit cell address, so the first event in a new bank always takes the
captured byte. It is made a cycle early and registered, so the one-cycle step
is a 2:1 select, an 8-bit saturating increment and the write register. Every
byte lane has its own select and incrementer next to its own pins, and no step
crosses the macro's width or reaches another bank.

At a marker the accumulator waits for the write of the last event before it,
then makes the next bank current and starts the sweep. Because the sweep's
first read follows that write, the swept images are complete. The sweep and
the centroid pass read the three swept banks through one window read port
that returns, two cycles after the request, the bytewise sum of the three
banks saturated at 255. After the candidate pass the oldest swept bank is
cleared in 512 cycles, so it is empty when it becomes current at the next
marker. After `rst_n` all four banks are cleared at once in the same 512
cycles (init).

Sweep and line buffers
~~~~~~~~~~~~~~~~~~~~~~

The sweep produces the window count W, the source sum S and the annulus sum B
of every cell in raster order, `LANES` cells per cycle. It keeps running
column sums over 5, 7 and 11 rows in flops for all 64 columns, and it forms S
and B from them as row sums over 5, 7 and 11 columns. The output of a word
lags its column update by one word, because the row sums of a cell reach five
columns into the next word.

The two 64 x 64 line buffers hold eight rows each, even rows in `u_line0` and
odd rows in `u_line1`, and together they hold the twelve rows r-6 to r+5
around output row r. For each eight-cell word of row r the sweep reads row
r+5 from the banks and writes it into a line buffer, and it reads rows r+3,
r+2, r-3, r-4 and r-6 from the line buffers to update the column sums. Split
by the parity of the rows, that is three accesses to each buffer per word, so the buffers feed at most 8/3
cells per cycle and `LANES` is 1 or 2. A word takes four cycles at two lanes
and eight at one.

Borders are mirrored. The sweep addresses the banks, the line buffers and the
column sums by the mirrored row and column of the interface specification, so
a row or column outside the map is read from the one that it mirrors and
every window is complete. Before row 0 the sweep preloads rows 0 to 4 at one
word per cycle and builds the column sums for row 0 from them, counting rows
1 to 4 twice for the mirrored rows above the map. Row 5, read first in the
main schedule, completes the 11-row sums and is counted twice as well.

The sweep length at two lanes follows from this schedule:

* 64 rows x 8 words x 4 cycles = 2,048 cycles for the map,
* 5 rows x 8 words = 40 cycles for the preload.

That is 2,088 cycles against the limit of 4096 / `LANES` + 100 = 2,148. The
remaining 60 cycles must hold the wait for the last write before the marker,
the two-cycle window read, the one-word lag and the lane pipeline. At one lane
the map takes 4,096 cycles and the margin is the same 60 cycles. `LANES` was
planned at 2 and is set to 1, because the first synthesis gave 36,604 cells at
one lane and 42,290 at two, and one lane is nearer the planned 31,000. The
built sweep takes 4,164 cycles at one lane.

Significance lanes
~~~~~~~~~~~~~~~~~~

Each lane takes one cell per cycle, computes the flux F = 72S - 25B and
flags the cell with the exact integer test of the interface specification.
The widths follow from the largest sums:

* S is at most 25 x 255 = 6,375, which is 13 bits.
* B is at most 72 x 255 = 18,360, which is 15 bits.
* 72S and 25B are at most 459,000, so F of a flagged cell is a positive 19-bit
  number and is carried in 20 bits.
* The square of F times 256 is below 5.4 x 10^13, under 2^46.
* K2 x 1800 x B is below 2.2 x 10^12, under 2^41.

The lane therefore has a 19 x 19 squarer, a 15-bit x 1800 x 16-bit threshold
product and a 46-bit compare. It is fully pipelined, and its multiplier inputs
are registers that load only with a valid cell.

Candidates
~~~~~~~~~~

The candidate unit decides each cell one row late, when the row below it has
arrived. It keeps the window counts of the two rows above the incoming row
(1,024 flops) and the flag, S and F of the row that waits for its decision
(2,176 flops). A flagged cell with a nonzero window count is a maximum when it
beats its neighbours by the rule of the interface specification. At two lanes
the two cells given in one cycle are neighbours, so at most one of them is a
maximum and the list takes at most one entry per cycle.

The window counts pass through a line of 32 pair registers (`w_line`), and
the maxima through an open line of 33 stages (`open_pending`, `open_lane`,
`open_s`, `open_f`). Both lines move on the store clock, which runs in every
pair step of a sweep and in the flush. A maximum enters stage 1 in the pair
step that finds it and leaves stage 33 one row later, unless a neighbour
removes it on the way. The lane, S and F of a stage are read only while the
pending flag of that stage is set, so stages 2 to 33 are clocked only when
they take a pending maximum and otherwise keep stale data. The clock gating
section lists the gates.

The list holds 32 entries of row, column, S and F, ordered by S with ties in
raster order. A new maximum is inserted in one cycle by comparing its S with
every entry. The candidate unit does not stall the sweep, whatever the number of
maxima, and it counts the maxima that it could not keep.

Centroid pass
~~~~~~~~~~~~~

When the sweep has finished, the candidate unit centroids the kept maxima by
reading their 3 x 3 window counts back from the banks through the window read
port. The three swept banks are still intact at that time. A window spans at
most two words in each of three rows, so a maximum needs at most six reads and
the 32 need about 200 cycles. A shared sequential divider then forms cx and cy.
Each quotient of the centroid formula lies between -16 and 16, so every
division takes only a few steps. The pass lies outside the sweep length. At
its end the candidate unit starts the clear of the oldest bank and hands the
list to the matcher.

Matcher
~~~~~~~

The matcher compares each kept maximum, in list order, with catalog entries 0
to 255 at one entry per cycle and stops at the first match. Each maximum also
takes seven cycles to load, drain the compare pipeline and offer its alert. A
list of 32 maxima with no match takes 263 cycles per maximum, 32 x 263 =
8,416 cycles, plus the cycles in which `alert_ready` holds an alert back. The
distance and radius squares have operand-isolated inputs. The bank clear runs during the match.

The catalog has one port, which the matcher shares with the ring. A ring
access takes the port for one cycle, ahead of the matcher, and the matcher then
repeats the entry that it was reading. A catalog read returns its data two
cycles after the request. After `rst_n` the matcher clears the 256 entries
within the init clear.

The back end is busy from the start of the sweep until the last alert of the
list has left. At their longest, the sweep, the centroid pass and the match
take about 13,100 cycles at one lane (109 us at 120 MHz, 87 us at 150 MHz)
and 11,040 at two, so intervals shorter than that hold the next marker.

Register ring node and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node runs on `ring_clk`. It decodes each packet as it passes,
forwards every byte after a fixed eight cycles and takes the packets that are
addressed to it. Accesses to core registers and catalog entries cross to the
core as a request level and an acknowledge level with bundled address and
data, described under the ring crossing below. A read is requested when both
address bytes are in and byte 3 arrives, so that its data can replace the
data bytes before the first of them leaves the node. A write is requested when its last data
byte is in, and its outcome goes into the status byte. After a ring reset the
node frames its input once the input has been idle at one edge, the last edge
in reset included. A line flop without reset samples `ring_in_valid` at every
edge, so at the first edge out of reset the node knows whether a run was
already under way. Until the input has been idle, every byte is marked like a
cut packet's, so none is taken and each leaves unchanged. The core registers
(`tde_registers`) implement the register map, the shadow and active sets with
their commit, the counters and the catalog access through the matcher's port.
They answer a request within 3 `clk` cycles after their synchronizer has seen
it.

Bus stages
~~~~~~~~~~

The bus is opaque. `u_bus_west` registers `mmw_in`, `u_bus_east` registers the
output of `u_bus_west`, and `mmw_out` comes from `u_bus_east`. Both stages are
scan flops without reset. The west stage is placed in the corridor within
300 um of the west edge and the east stage within 300 um of the east edge, so
the paths to the pins are short. The only long path is the one cycle between
the stages, 1.6 to 2.2 mm, which takes 1 to 1.5 ns with repeaters. Each stage
is clock gated per byte, as described under clock gating.

Memories
--------

Each wrapper instantiates its macro as `u_macro`. The macro's clock is gated
by the wrapper's access request. Read data is valid after the clock edge that
took the read and is captured in a flop at the next edge. `A_DLY` is tied high
as the macro datasheet asks, and the BIST inputs are tied inactive.

.. list-table::
   :header-rows: 1
   :widths: 22 18 36 14 12

   * - Instances
     - Words x bits
     - Macro
     - Size (um)
     - Area (um2)
   * - `u_bank0` to `u_bank3`
     - 512 x 64
     - `RM_IHPSG13_1P_512x64_c2_bm_bist`
     - 784.48 x 191.34
     - 4 x 150,102
   * - `u_line0`, `u_line1`
     - 64 x 64
     - `RM_IHPSG13_1P_64x64_c2_bm_bist`
     - 784.48 x 64.36
     - 2 x 50,489
   * - `u_catalog`
     - 256 x 64
     - `RM_IHPSG13_1P_256x64_c2_bm_bist`
     - 784.48 x 118.78
     - 93,181

The seven macros cover 794,568 um2.

Read path
~~~~~~~~~

At the slow corner a 512 x 64 macro delivers read data about 6.5 ns after its
clock edge, or about 6.8 ns with the 5% late derate. Of the 8.08 ns left in a
cycle after the setup uncertainty, the capture flop's setup and a short wire
take about 0.4 ns, so about 0.9 ns of slack remains. That is too little to
cross the macro or to add anything, so every bank read is captured in flops
at the macro's pins and used in the next cycle. The 64 x 64 and 256 x 64
macros deliver their data about 1.2 ns earlier and are captured in the same
way. These figures come from the kit's slow-corner Liberty model of the macros
and are estimates until the routed design is timed.

The SRAM inputs need about 1 ns of hold time on data and mask at the slow
corner and 0.4 ns at the fast corner, more than a flop and a gate take to
reach them. The macros are therefore clocked early rather than their inputs
delayed. The clock tree stage hangs each wrapper's clock gate at the top of
its unit's tree, right behind the unit gate, so that the macro is clocked 0.1
to 0.3 ns before the flops that launch into it at the fast corner and 0.3 to
0.7 ns before them at the slow corner. The bank data inputs come straight
from the count registers of the slice, so a slice's step gate can also get
up to three clock buffers ahead of it (seven in all in run r12). Only 38 hold
buffers then remain in the cones of the SRAM inputs, against 701 before, and
every read gains the same time: the bank reads keep about 1.4 ns of slack in
place of the 0.9 ns above (run r12).

The 150 MHz grade has 6.667 ns and so 6.417 ns after the setup uncertainty.
The read alone (6.8 ns with the derate) takes more than that, so the capture
flops of a bank must be clocked later than its macro by the read, their setup
time and a short wire, less the period: about 0.65 ns in all. The early macro
clock gives 0.4 to 0.5 ns of it. The clock tree stage finds every macro whose
reads miss 0.15 ns of slack and then clocks its capture gate later, one
clock buffer of about 0.1 ns at a time (three or four for each bank in run
r15). It also takes the repair buffers off the macro's output nets first,
because each costs about 0.1 ns there and setup repair had strung up to
three on each, and keeps those nets from later repair. The capture flops'
own paths, into the window sum and the candidate unit, then lose the same
time, and setup repair closes them. The 120 MHz reads keep more than 0.8 ns
before this step, so it leaves that grade's tree as it was.

A delay ahead of a gate moves every flop under it. Sign-off holds the
registers on port paths within 0.5 ns of the mean clock arrival, and the
scan-out flop of chain 0 sits behind bank 0's step gate. A delay that takes
such a register past 0.47 ns is taken back, and the hold of that gate's SRAM
inputs is left to hold repair.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 32

   * - Clock
     - Function period
     - Shift period
     - Uncertainty
     - Drives
   * - `clk`
     - 8.333 ns (120 MHz) or 6.667 ns (150 MHz)
     - 40 ns
     - 0.25 ns setup, 0.05 ns hold
     - The core units and the bus stages, scan chains 0 to 6
   * - `ring_clk`
     - 33.333 ns (30 MHz)
     - 40 ns
     - 1.0 ns setup, 0.05 ns hold
     - The ring node, scan chain 7

The two clocks are asynchronous. The uncertainties are the same in both modes
and both grades, and so are the ring clock and the port budgets in
nanoseconds, because the neighbors' wires and logic do not get faster with
the core clock. The crossings are bounded to one core period of the grade.
The modes are `func`, `shift` and `capture`. In `shift` the tester drives
both clock ports, `scan_en` and `scan_mode` are 1, and only shift paths are
timed. In `capture` the tester pulses one clock for one edge with `scan_en`
low, as section Scan describes. The port budgets in `func` are given with the
pins under the floorplan.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a two-stage reset
synchronizer in each domain that it acts on. `u_rst_sync` and
`u_ring_rst_sync` release the resets in their own domains, and two more
synchronizers carry the view of each reset into the other domain.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Reset
     - Own domain
     - View in the other domain
     - Alone
   * - `rst_n`
     - `clk`, through `u_rst_sync`
     - In `ring_clk`, the node refuses packets and holds its request low.
     - The core restarts and runs the init clear. The ring keeps running.
   * - `ring_rst_n`
     - `ring_clk`, through `u_ring_rst_sync`
     - In `clk`, the core takes no request. Its acknowledge falls once it
       sees the request low.
     - The node restarts. The core keeps running and keeps its registers.

What each reset does at the ports is given in the interface specification,
and so is the minimum length of 4 `ring_clk` cycles, with both clocks
running. The length is set by the slower clock. Even a view asserted through
its synchronizer rather than at once would take at most two edges of its
clock and one cycle of phase, which is three `ring_clk` cycles in the ring
domain. Four cycles therefore clear every synchronizer with a cycle to spare.
A ring reset lowers the request at once, and the core lowers its acknowledge
within six `clk` cycles, since its first stage may take the falling request
one edge late. A core reset lowers the acknowledge at once, and the node
lowers its request within one `clk` period and four `ring_clk` edges, for the
same reason. A core reset of exactly four cycles can therefore end while the
request is still high (review row R50). The core then accepts the request in
its init and answers it refused, and the node, which has seen the core in
reset, drops the transfer and completes nothing, so nothing is performed and
no port sees the answer. The testbench and the proof apply each reset at
this minimum length.

In `scan_mode` both reset synchronizers (`u_rst_sync` and `u_ring_rst_sync`)
are bypassed, so both resets act directly from their pins and are
controllable during test. The two views of the other domain's reset are plain
two-stage synchronizers and have no bypass.

Ring crossing
~~~~~~~~~~~~~

A ring access crosses as a pair of levels, a request from the node and an
acknowledge from the core, each with a bundle beside it. The request is the
node's wait flag (`xfer_wait`). The node raises it after setting the bundled
write flag, address and data, and lowers it when the access completes, when
it refuses the access, or when it sees the core in reset. The core accepts a
request when its synchronized request is high and its acknowledge (`xack`) is
low. It raises the acknowledge together with the bundled read data and
refused flag, and lowers it once the synchronized request is low. Both levels
therefore return to low between two accesses.

The node completes a transfer on the synchronized acknowledge level once its
request has stood for two `ring_clk` edges (`request_held`). Between two
transfers the request is low for only two `ring_clk` cycles, and the core's
acknowledge is then low for about as long. A first stage that takes a change
one edge late can miss a low phase that short, so the node cannot wait for a
rising acknowledge, which release 1.3 did and which could leave a request
waiting until the next packet refused it. After two edges the previous
transfer's acknowledge has left the node's view, because the core lowers it
within six `clk` periods of the request's fall and the node's two stages
take it within two more `ring_clk` edges. A high view is then this
transfer's acknowledge.

The request passes three `clk` stages and the acknowledge two `ring_clk`
stages, and each domain sees the other domain's reset through a plain
two-stage synchronizer. The acknowledge's first stage has a full `ring_clk`
period, 33.3 ns less the first stage's clock-to-output delay and the second
stage's setup time, to settle, as the request's first stage has one `clk`
period. The kit's Liberty gives no metastability figures for its flops (no
settling time constant or capture window), so the failure rate of either
synchronizer is not known. The bundles hold still from
the rising level until the next access and have no reset. Every crossing
path has a maximum delay of one `clk` period and no hold check. A receiver
uses a bundle only after the level has passed its synchronizer, at least one
full period of the receiving clock later, so a skew of one `clk` period
between a bundle and its level is safe.

The node issues a read when byte 3 arrives and a write when byte 11 arrives.
A packet cut before that byte is never sent to the core, so the next packet
never waits for the answer to a packet whose data cannot be used.

Round trip
~~~~~~~~~~

Counted from the `ring_clk` edge that raises the request, the request reaches
the core's first stage within one path delay, which the first stage may take
one edge late, and leaves the third stage within four `clk` periods of its
arrival. The core raises the acknowledge two periods later for a register
and three for a catalog entry. With both path delays at their bound the
acknowledge reaches the node within nine `clk` periods, 75 ns at 120 MHz and
60 ns at 150 MHz, which is less than three `ring_clk` cycles. The node's
first stage takes it at the next edge or one edge later, and the second
stage one edge after that, so the node completes the transfer at the sixth
`ring_clk` edge after the request at the latest. Both levels are low again
within eight `ring_clk` cycles of the request's rise.

The closest two requests are a write, or a read cut after byte 3, followed by
a read in the next packet at the minimum gap of four idle cycles. Counting
edges from the one that samples byte 0 of the write packet:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 11
     - Byte 11 of the write is sampled and the write request rises.
   * - 16
     - Byte 0 of the read packet is sampled, at the earliest.
   * - 17
     - Byte 1 is sampled. The node loads the read address only if no transfer
       waits in the next cycle, so the write must complete at this edge at
       the latest. It completes by the sixth edge after its request, which is
       this edge, with both paths at their bound and both first stages late
       at 120 MHz.
   * - 19
     - Byte 3 is sampled and the read request rises.
   * - 25
     - The node must see the read's acknowledge here at the latest, so that
       the data replaces byte 3 as it passes the last stage. It completes the
       read by this edge, the sixth after the request.
   * - 26
     - Byte 3 leaves the node with the read data.

A read cut after its address is no longer sent, which removes the case of
review row R44, in which the next read's address arrived one edge before the
cut read's acknowledge could be seen. `make proof-ring-crossing` proves,
without a bound on the length of the run, that every whole packet for the
node after any packet, whole or cut, at the minimum gap is served while the
core is out of reset and init, and that the handshake bound of eight cycles
holds.

Resets on the crossing
~~~~~~~~~~~~~~~~~~~~~~

A reset on either side can only lower a level. A ring reset clears the wait
flag, and a core reset clears the acknowledge. The core accepts only a high
request while its own acknowledge is low, and after an answer its
acknowledge stays high until it has seen the request low, so a request is
never accepted twice, however late the core sees a ring reset. A core reset
lowers the acknowledge, so it completes nothing, and the node refuses a
waiting transfer once it sees the core in reset. An acknowledge that the
core raised before a reset, or for a request that the node has dropped, has
left the node's view before a later request has stood for two edges, so it
completes nothing either. The order and the cycle in which the two domains
see a reset therefore do not matter, within the crossing bound. The core
never performs an access twice or one that the ring did not request.

Release 1.2 crossed the access as a request toggle and an acknowledge toggle.
A ring reset cleared the toggle and the ring's reset state together, and
because each crossing path is bounded only to one core period, the core could
see the toggle change before the reset view and perform the last access a
second time (review row R35).

The view of the other domain's reset is taken through a synchronizer rather
than asserted asynchronously, because an asynchronous view would reach the
acceptance logic at an arbitrary point around a live clock edge. Gates that
clock registers with a reset are held open while that reset is asserted, so
that the registers reset even when the simulation or the chip starts in
reset.

Clock gating
------------

Gating has two levels, after the clock control module of the reference design
(Low Power Implementation of Integrated Cryptographic Engine for Smart Cards,
section III.5). There, the clock of each unit that has no work is stopped by
a gate whose enable is held in a register, the unit starts only once its
clock runs, and register groups inside the running units are gated as well.

* A unit gate closes a whole unit when it has no work. Its enable is
  registered in a small clock control block.
* Register-group gates inside each unit close the pipeline and data registers
  that hold. A group enable is computed one cycle early from the valid of the
  stage before and registered next to its gate, because an enable decoded in
  the same cycle arrives too late for the gate's latch.

Every enable register is clocked on the open side of the gates that it
drives. Every gate is a `tde_clock_gate`, and no clock is gated by plain logic.
The SRAM clocks are gated by their own access requests.

Unit gates
~~~~~~~~~~

`u_clock_control` holds one enable for each unit gate. The enable of a unit is
high in cycle n exactly when the unit had work in cycle n-1 or n-2, and in
every other cycle the unit's clock must be stopped. The extra cycle lets the
last result of the work settle in the unit's registers. The enables and the
registers that remember the work reset to 1, so every unit clock runs in reset
and in the first two cycles after it.

================== ===================== ==================================================
Unit               Enable                Work
================== ===================== ==================================================
Aspect corrector   `aspect_enable`       An event transfer at the port, or a transfer in the
                                         input register, the correction stage or the
                                         accumulator input
Accumulator        `accumulator_enable`  Aspect work, an event in the accumulator's
                                         pipeline, a marker in its four marker cycles, a
                                         bank clear or the init clear, a busy sweep or a
                                         busy candidate unit
Sweep              `sweep_enable`        A marker in the accumulator's four marker cycles, or
                                         a busy or active sweep
Candidates         `candidates_enable`   Sweep work, a busy candidate unit, or a busy matcher
Matcher            `matcher_enable`      A list waiting for the matcher, or a matcher that is
                                         not idle, including the catalog clear
================== ===================== ==================================================

The candidate unit counts as busy up to and including the cycle in which it
offers the finished list to the matcher, because the matcher's busy flag is
registered and rises only in the next cycle. The back end is then busy without
a gap from the sweep to the last alert.

Assertions in `tde_clock_control` check the enable of every unit gate in every
cycle of every testbench run, so a clock that runs while its unit is idle, or
stops while it has work, fails the run. An assertion in `tde_candidates` checks
that the candidate unit is busy while it offers its list.

Candidate unit gates
~~~~~~~~~~~~~~~~~~~~

The candidate unit has a register-group gate for each store of its own. The
open line has one gate per stage, behind the store gate, so a maximum clocks
only the stage that it enters. In the workload window of the testbench no
maximum is open, and the 1,088 flops of stages 2 to 33 and the 45 insert
flops take no clock edge there.

.. list-table::
   :header-rows: 1
   :widths: 26 12 28 34

   * - Gate
     - Clock
     - Enable
     - Registers
   * - `u_store_gate`
     - unit clock
     - `store_enable_q`, a pair or flush step in the next cycle
     - `w_line`, `w_tail`, `open_pending`, stage 1 of the open line
   * - `g_open[i].u_open_gate`, i from 2 to 33
     - store clock
     - `open_pending[i-1]`
     - Lane, S and F of stage i
   * - `u_insert_gate`
     - unit clock
     - `open_pending[33]`
     - `insert_key_q`, `insert_flux_q`, `insert_place_q`
   * - `g_entry[i].u_entry_gate`, `g_entry[i].u_flux_gate`
     - unit clock
     - `entry_enable_q[i]`, `flux_enable_q[i]`
     - Key and place, and flux, of list entry i
   * - `u_rank_gate`
     - unit clock
     - `insert_valid_q`
     - `rank_entry`
   * - `u_centroid_gate`
     - unit clock
     - `centroid_enable_q`
     - Reader and divider datapath
   * - `u_word_gate`
     - unit clock
     - `tag_valid_q[2]`
     - `word_q`
   * - `u_serve_gate`
     - unit clock
     - `serve_enable_q`
     - `list_cx`, `list_cy`, `list_flux`

The insert registers load only with `final_valid`, which needs
`open_pending[33]`. `final_valid` itself depends on the neighbour compares of
the current pair and is too late for a gate, so the registered flag opens the
gate and `final_valid` still selects the load. The remaining unit-clock
registers of the list (`filled_q`, `entry_enable_q`, `flux_enable_q`,
`early_not_below_q`, `over_q` and the insert rank) are clocked in every unit
cycle, because a gate for them would need an enable register or decode of its
own.

Port-facing registers
~~~~~~~~~~~~~~~~~~~~~

A registered enable cannot serve a register that faces a port, because the
transfer is decided in the same cycle. The event input register, the ring
input register and the alert output register therefore sit on their own gates,
taken from the clock root and not behind a unit gate, with same-cycle enables:

* the event input register loads when `evt_valid` and `evt_ready` are both 1,
* the ring input register loads when `ring_in_valid` is 1,
* the alert output register loads when an alert leaves (`alert_valid` and
  `alert_ready` both 1) or when the matcher offers an alert and `alert_valid`
  is 0.

Each unit wakes from the registered valid of its port-facing stage.

The enable budget is the period less the setup uncertainty and the input
delay of the late signal. For the events that is 8.333 - 0.25 - 3.3 = 4.78 ns
at 120 MHz and 6.667 - 0.25 - 3.3 = 3.12 ns at 150 MHz. That time holds the
pin buffer, the wire along the corridor and the AND gate, and the gate's setup
and the derates are taken from it. For the alerts the budget is 4.28 ns, or
2.62 ns at 150 MHz, and for the ring 19.3 ns in both grades.

Bus stages
~~~~~~~~~~

Each bus stage has 17 byte gates. The gate of byte k opens when byte k of the
stage's input differs from the byte that the stage holds, so a quiet bus
stops the clock of all 272 flops and the bus keeps its two stages. The enable
of the west stage follows `mmw_in`, which arrives 4.2 ns into the cycle, so
the byte compare and the gate's setup must fit in the remaining 3.88 ns, or
2.22 ns at 150 MHz.

Test enable and coverage
~~~~~~~~~~~~~~~~~~~~~~~~

The test enable of every gate is `scan_en`, except the SRAM wrappers' gates.
Every gate is open while the chains shift, and in capture cycles the gates
follow their functional enables, so the enable logic is tested like the rest.
The SRAMs are outside the chains, so their gates have no test enable and
follow the access requests in every mode. An SRAM can therefore be read or
written while the chains shift, and its contents and read data are undefined
after a load. The only flops outside the gates
are the synchronizers and the clock control registers. At least 85% of the
flops must be behind a gate, and the estimate is about 96%.

Operand isolation
~~~~~~~~~~~~~~~~~

The multipliers in the aspect corrector, the lanes and the matcher take their
inputs from registers that load only with a valid operand, so their inputs do
not toggle between operations.

Scan
----

Scan is full scan with muxed-D scan flops and eight chains. Chains 0 to 6
hold the `clk` flops and chain 7 holds the `ring_clk` flops, so no chain
crosses a clock domain. The chains are stitched after synthesis and ordered by
clock gate and placement, so that the flops of one gate follow each other, and
chains 0 to 6 are balanced within 10% of each other. The
length of chain 7 is set by the ring domain. The SRAMs are outside the
chains.

`scan_en` selects shift. `scan_mode` bypasses the reset synchronizers and
makes both resets controllable from their pins. It does not touch the clock
gates.

Scan capture
~~~~~~~~~~~~

A test pattern loads the chains in shift, captures once and unloads them in
shift while the next pattern loads. `scan_mode` stays 1 for the whole test. In
the capture cycle `scan_en` is 0, so every flop takes its functional input,
every gate follows its functional enable and both resets act from their pins
through the bypass. The two view synchronizers of the other domain's reset
have no bypass and take the reset pin as data.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 18 18 20

   * - Mode
     - `clk`, `ring_clk`
     - `scan_mode`
     - `scan_en`
     - `rst_n`, `ring_rst_n`
     - Timed
   * - `func`
     - Core period of the grade and 33.333 ns, asynchronous
     - 0
     - 0
     - Through the synchronizers, bounded to one core period
     - Functional paths and port budgets, crossings bounded
   * - `shift`
     - 40 ns each
     - 1
     - 1
     - Held at 1
     - Shift paths
   * - `capture`
     - 40 ns each, one of them pulsed in a capture cycle
     - 1
     - Switched by the tester, timed against both clocks
     - Through the bypass, timed against both clocks
     - Functional paths, `scan_en` at every scan mux and gate test enable,
       recovery and removal of both resets, crossings bounded

A capture cycle runs as follows, counted from the last shift edge:

#. The tester lowers `scan_en` 5 to 8 ns after the edge.
#. It may pulse the reset of the clock that will capture, low at 5 ns and
   high again at 8 ns. The other reset stays high.
#. One rising edge of one clock captures, 40 ns after the last shift edge.
   It is `clk` in a core capture (chains 0 to 6) or `ring_clk` in a ring
   capture (chain 7), and the other clock stays low for the cycle.
#. The tester raises `scan_en` 5 to 8 ns after the capture edge, and the
   unload starts at the next edge.

The flops whose next state depends on an SRAM's read data capture whatever
the macro's output holds, so a pattern masks them, or writes and reads the
SRAM first.

Only one clock captures, because the domains meet only at the crossings,
which have no hold relation. The flops of the other domain keep their loaded
values, so the source of every crossing is still in the cycle that captures
it, and the crossings keep the bound of one core period of the grade that
`func` gives them, within the limits' longest maximum delay. A reset is
pulsed only in a capture of its own clock, so the other domain's view
synchronizer, which takes the reset pin as data, never captures it as it
changes. A reset held across the capture edge would force the gates open and
every reset flop to its reset value, so a pattern that tests the reset logic
or the bypass releases it before the edge.

`scan_en` reaches the scan muxes and the gates' test enables of both domains,
and the resets reach both domains through the bypass, so each of them is timed
against both clocks, which the tester drives in phase. The ring clock reaches
its registers about 1.4 ns before the core clock reaches the core's at
120 MHz, so a `scan_en` that switched at the ring clock's edge would race the
core's capture flops (run r30). The tester therefore switches no input within
5 ns of the edge at the clock pins.

The tester's timing at the pins is the same in `shift` and `capture`:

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
     - Strobed 35 ns after the rising edge, 5 ns before the next
   * - Reset pulse
     - In a capture cycle only, low from 5 to 8 ns after the last shift edge

The constraints count from each clock's mean arrival at the registers, which
trails the pin by 0.26 to 0.70 ns for `ring_clk` and by 0.86 to 2.14 ns for
`clk` over the three blocks and both corners. They time `scan_en` and the
resets 4 to 8 ns after that arrival, the other inputs 0 to 8 ns after it, and
the outputs as valid 8 ns before the next arrival, so the timing at the pins
above lies inside what they time, and the `shift` constraints, with 0 to 8 ns
on every input, inside it too.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle, 1.6 times wider than it is high, at 53% starting
utilization. With A the area of the standard cells and the macros::

   core area  = A / 0.53
   width      = sqrt(1.6 x core area)
   height     = sqrt(core area / 1.6)

With the estimated 0.8 mm2 of standard cells and the macros, the core is
about 3.0 mm2, about 2,200 um by 1,380 um. The floorplan computes the final
figures from the synthesized area of the frozen RTL (0.748 mm2 of standard
cells), which gives a die of 2189.28 um by 1368.36 um at 52.9%.

Bank column
~~~~~~~~~~~

The four banks form a column on the west side. From north to south:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Row of the column
     - Height (um)
     - Contents
   * - Edge margin
     - 30
     - At least 20 um to the die edge and the 10 um halo
   * - `u_bank0`, R0, pins down
     - 191.34
     -
   * - Channel A
     - 100
     - Slices of `u_bank0` and `u_bank1`, halos included
   * - `u_bank1`, MX, pins up
     - 191.34
     -
   * - Corridor
     - 170 + 2 x 10
     - Bus on Metal3 and Metal5, event inputs, `u_bus_west`, halos
   * - `u_bank2`, R0, pins down
     - 191.34
     -
   * - Channel B
     - 100
     - Slices of `u_bank2` and `u_bank3`, halos included
   * - `u_bank3`, MX, pins up
     - 191.34
     -
   * - Edge margin
     - 30
     -

The column needs 1,215 um, of which the banks take 765 um. The outline gives
that height while the standard-cell area is at least 0.53 x 1.6 x 1,215^2 um2
less the macro area, about 0.46 mm2. The estimate is well above that, and the
spare height goes to the channels and the corridor.

The banks block Metal1 to Metal4, and Metal5 runs east-west, so no signal
crosses the column north-south. The channels and the corridor connect only
around the east end of the column. The aspect corrector is placed at the east
end of the corridor, next to the ends of both channels, and the event inputs
reach it along the corridor.

East region
~~~~~~~~~~~

The corridor continues straight to the east edge, and no macro is placed in
its band. Next to the ends of the channels lies the sweep front end, with the
three-bank adder of the window read port, followed to the east by the lanes
and the candidate unit. The line buffers are a facing pair north of the
corridor, with the column sums between them. The catalog is in the south-east,
south of the corridor, with its pins facing the matcher, and the alert pins
are on the east edge next to it. The ring node sits under the ring pins on the
north edge. Every macro has a halo of at least 10 um.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 38

   * - Edge
     - Ports
     - Pins
     - Budget in `func`
   * - West
     - `mmw_in[135:0]`, `evt_valid`, `evt_ready`, `evt_data[31:0]`,
       `evt_mark`
     - 171
     - Bus 4.2 ns, events 3.3 ns in and out, on `clk`
   * - East
     - `mmw_out[135:0]`, `alert_valid`, `alert_ready`, `alert_data[63:0]`
     - 202
     - Bus 4.2 ns, alerts 3.8 ns in and out, on `clk`
   * - North
     - `ring_in_valid`, `ring_in_data[7:0]`, `ring_out_valid`,
       `ring_out_data[7:0]`, `ring_clk`, `ring_rst_n`
     - 20
     - Ring 13 ns in and out, on `ring_clk`
   * - South
     - `clk`, `rst_n`, `scan_en`, `scan_mode`, `scan_in[7:0]`,
       `scan_out[7:0]`
     - 20
     - Set in the `shift` and `capture` constraints

The budgets are matched by the port prefixes, so no other port may begin with
`evt_`, `alert_`, `mmw_`, `ring_in_` or `ring_out_`.

Bit i of `mmw_in` and bit i of `mmw_out` are placed at the same y on the west
and east edges, with bit 135 to the north. The bus pins are on Metal3 at two
tracks of its 0.42 um pitch, 0.84 um, so the bus spans 136 x 0.84 = 114.24 um.
The event pins are on the west edge beside the bus pins, which makes 171 pins
in 143.6 um of the corridor.

Every port that switches has a buffer of its own beside its pin. The clock
tree stage places them and then holds them there, because setup repair at
150 MHz had moved two of them up to 300 um into the core, which loads the
neighbour's driver with the wire and spoils the timing model at that port.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

Signals use Metal1 to Metal5. The grid uses Metal1 follow-pins, horizontal
Metal5 straps and vertical TopMetal1 straps. Metal5 straps over the SRAMs
reach their Metal4 supply pins. No Metal5 strap runs in the corridor band, so
the bus keeps its tracks there. TopMetal2 belongs to the chip and is not
drawn in the block.

Sign-off targets
----------------

The sign-off limits of the 120 MHz block are locked in
`signoff/pembina_tde.limits.toml`, and those of the 150 MHz grade in
`signoff/pembina_tde_150.limits.toml`, which differs only in the core period
and the crossing bound. Timing is checked at the slow corner (1.08 V, 125 C)
and the fast corner (1.32 V), both with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 42 28 30

   * - Target
     - Limit
     - Measured by
   * - Setup and hold in `func`, `shift` and `capture`, both corners,
       recovery and removal in `capture`
     - No violation, clocks as above
     - Sign-off command
   * - Port budgets
     - As in the pin table
     - Sign-off command
   * - Clock-domain crossings
     - Named crossings only, one `clk` period
     - Sign-off command
   * - Synthesized cells
     - At most 62,000, twice the estimate of about 31,000 placed cells
     - Sign-off command
   * - Die area
     - 2,935,000 to 3,055,000 um2, the outline at 53% starting utilization
     - Sign-off command
   * - Die aspect (width over height)
     - 1.58 to 1.62
     - Sign-off command
   * - SRAM area
     - All seven macros at full size
     - Sign-off command
   * - Static IR drop
     - At most 3% on each supply net
     - Sign-off command
   * - DRC and LVS
     - No error and no waiver
     - Sign-off command
   * - Event rate (`cycles_per_event`)
     - At most 2.0
     - Testbench, `test=workload`
   * - Sweep length (`sweep_cycles`)
     - At most 4096 / `lanes` + 100
     - Testbench
   * - Significance lanes (`lanes`)
     - 1 to 4
     - Testbench
   * - Utilization and aspect ratio
     - 53% and 1.6:1 at the start
     - Own script on the placed design
   * - Pin edges, bus pin order on both edges
     - As under the floorplan
     - Own script on the routed design
   * - Routing layers, no TopMetal2 shape
     - As under the floorplan
     - Own script on the routed design
   * - Flops behind clock gates
     - At least 85%
     - Own script on the netlist
   * - Idle power against full load, bus quiet
     - At most 15%
     - Own script, `test=idle` against `test=workload`
   * - Partial-load power against full load, bus quiet
     - At most 35%
     - Own script, `test=partial` against `test=workload`
   * - Scan shift through every chain
     - Every chain shifts
     - Own simulation
   * - Scan capture of the final netlist
     - Every flop holds what the RTL loads in one cycle from the same state,
       with the resets inactive and with a reset pulse through the bypass
     - Own simulation
   * - Four-state reset
     - No control output unknown after reset
     - Own simulation

Full load is one event per two cycles with a sweep running, partial load one
event per 32 cycles without a sweep, and idle neither.

Each grade's sign-off configuration adds goals on the sign-off's own figures,
so that a layout cannot pass with more cells, area or power than its release
allows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Goal
     - 120 MHz
     - 150 MHz
   * - Power at the sign-off workload
     - At most 17.0 mW
     - At most 21.25 mW
   * - Standard-cell area
     - At most 965,000 um2
     - At most 985,415 um2
   * - Standard cells in the final layout
     - At most 44,000
     - At most 46,414
   * - Worst setup slack, both modes
     - At least +0.7 ns
     - At least 0 (the limits)
   * - Worst hold slack, both corners
     - At least +0.05 ns
     - At least +0.05 ns
   * - Hold buffers on SRAM inputs (own script)
     - At most 100
     - At most 100
   * - Idle and partial-load power (own script)
     - Not above release 1.0's
     - Not above release 1.0's energy per cycle

The 150 MHz power goal allows the same energy per cycle as the 120 MHz one.
The power figure is the sign-off's. It covers the whole block, standard cells
and SRAMs, at the typical corner with the activity of the testbench's
workload window. The SRAMs count as that analysis weighs the kit's Liberty
energies, which are given per clock edge under conditions on the enables. It
reads about 0.7 mW for all seven macros, while the same energies at the
workload's access rate would give several milliwatts, so the figure is an
estimate for the SRAMs. The idle and partial-load ratios count the standard
cells alone.

Settled by the specification
----------------------------

A second review of the design found five rules open. The interface
specification now settles them:

* Local maxima are taken on window counts, only for cells with a nonzero
  window count, and S is used only to rank them. A maximum of S alone could
  fall on a plateau and miss a compact source.
* Windows at the border use mirrored rows and columns, so a uniform sky gives
  no flag at the edges.
* Every candidate carries its flux F = 72S - 25B. A matched source whose F is
  not above its reference flux gives no alert, and when several entries match
  the lowest index decides.
* A reset of the ring domain alone is synchronized into `clk`, where it blocks
  acceptance, and `rst_n` acts on the ring node in the same way. Since release
  1.3 the crossing is a pair of levels, so the order in which the two domains
  see a reset does not matter.
* The clock gates take their test enable from `scan_en`, not from
  `scan_mode`, so capture cycles use the functional enables.

The review table in the design review page lists each case with its fix and
the test that covers it.

RTL freeze
----------

The RTL was frozen at commit aebbfe7, after the first full pass to GDS and
sign-off had run on it. A later change to any file in `rtl/` needs a reason
from a report, a review or a failing test, and its commit states that reason.

Release 1.3 change
------------------

Release 1.3 brings the level handshake of the ring crossing into the routed
layouts of release 1.2 (commit 3abef0f) of both grades as an ECO. `rtl/` and
`flow/constraints/` stay as in release 1.2, so the flow still rebuilds the
routed database of release 1.2 byte for byte. The patch in `eco/` makes the
patched copies in `eco/rtl/` and `eco/constraints/`, which the synthesis,
equivalence and timing of release 1.3 read.

Change stage
~~~~~~~~~~~~

The change stage (`make change`, then `make change-final`) edits the final
database of release 1.2 and writes the stages `8_change` and `9_final`. It
finds the crossing registers and their compare gates by connection and then:

* removes the request toggle flop and its update gates,
* replaces the node's compare of the synchronized acknowledge with the toggle
  by a rising-edge detect, and the core's compare of the synchronized request
  with the acknowledge by request and not acknowledge,
* gives the acknowledge a new update (an `sg13g2_o21ai_1` and an
  `sg13g2_inv_1`) in place of its old one and renames its flop to the new
  RTL's name,
* puts the new `ack_last` flop in the toggle's place, on its clock leaf and
  in its position in scan chain 7,
* at 120 MHz only, replaces the `evt_valid` port buffer (`sg13g2_buf_1`) by
  an `sg13g2_buf_4` in the nearest gap, so that the slow timing model agrees
  with the block at that port.

Every new cell is placed in the gap of a removed cell or, for the port
buffer, in the nearest gap, 9.6 um away, and no other cell moves. Only the nets that the change touches are routed again. The stage then
fills the rows again and extracts the wires as sign-off does. Each grade's
sign-off configuration holds the ports, placement, pins, pin order, outline
and clock tree to the layout of release 1.2 and names every cell that may
differ. The change record of each grade gives these counts:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - 120 MHz
     - 150 MHz
   * - Cells removed (toggle flop, two compare gates, four update gates,
       and at 120 MHz the `evt_valid` port buffer)
     - 8
     - 7
   * - Cells added (`ack_last`, two compare gates, two update gates, and at
       120 MHz the `evt_valid` port buffer)
     - 6
     - 5
   * - Flops renamed (`u_registers.xack_toggle` to `u_registers.xack`)
     - 1
     - 1
   * - Spare cells added
     - 182
     - 182
   * - Fill cells removed
     - 325
     - 326
   * - Nets routed again
     - 71
     - 73

Spare cells
~~~~~~~~~~~

The change stage also adds spare cells for later metal-only fixes. Each unit
gets one cluster for every 1,500 of its flops and at least one, 13 clusters
in all. A unit with several clusters has its flops split into equal shares
along x, and each cluster is placed at the mean place of its share. The
clock control and the reset synchronizers hold fewer than 20 flops each and
get none.

================== ========
Unit               Clusters
================== ========
Accumulator        1
Aspect corrector   1
Bus stage, east    1
Bus stage, west    1
Candidates         3
Matcher            1
Registers          1
Ring node          1
Sweep              3
================== ========

A cluster holds two `sg13g2_dfrbpq_1` flops, two `sg13g2_nand2_1`, two
`sg13g2_nor2_1`, two `sg13g2_inv_1`, one `sg13g2_mux2_1` and one
`sg13g2_buf_1`. Three `sg13g2_tielo` tie every input low, at most six pins
each, and one `sg13g2_tiehi` ties the flops' `RESET_B` high. The outputs are
open. The spare cells are kept out of scan and out of every repair, and their
flops are on no clock tree. The integration notes, section Spare cells, say
how to find and use them.

Release 1.4 metal fix
---------------------

Release 1.4 closes review row R44 in the routed layouts of release 1.3 of
both grades as a metal-only change. Every cell, its place and the fill stay
as release 1.3 has them, and only wires on Metal1 to Metal3 and their vias
change. `rtl/`, `flow/constraints/` and the flow up to `9_final` stay as
they were, so the flow still rebuilds the final database of release 1.3 byte
for byte. A second patch, `eco/metal_fix/ring_service.patch`, applies after
release 1.3's and makes the copies in `eco/metal_fix/rtl/` and
`eco/metal_fix/constraints/`, which the synthesis, equivalence and timing of
release 1.4 read. It changes the ring node alone, as section Ring crossing
describes.

Fix stage
~~~~~~~~~

The fix stage (`make metal-fix`, then `make metal-fix-final`) edits the final
database of release 1.3 and writes the stages `10_metal_fix` and `11_final`.
It finds each cell by its connections and then:

* takes the third acknowledge stage (`u_ring_node.ack_sync`) off the
  second stage's output and gives it the inverse of the active request, so
  that it holds `request_off_last`,
* feeds the fourth stage (`u_ring_node.ack_last`) from a spare
  `sg13g2_nor2_1` of that flop and the inverse request, so that it holds
  `request_held`,
* completes a transfer through a spare `sg13g2_nand2_1` of the second
  acknowledge stage and `request_held`, in place of the rising-edge detect
  `eco_ack_rise_n` of release 1.3, which stays in place unloaded,
* widens the read decision with a spare `sg13g2_nor2_1` and `sg13g2_inv_1`,
  so that it also needs `ring_in_valid`.

The two flops keep their names, clock leaf, reset and scan position, so the
scan chains and the clock trees are those of release 1.3. No cell is added,
removed, resized or moved, and no repair is made. The stage checks these
itself and stops where the change would need timing repair. The nets whose
pins change, 14 in each grade, are routed again on Metal2 and Metal3 in a
session of their own that holds every other net's wires as they are. The
stage then extracts the wires as sign-off does, and `make layer-changes`
compares the final DEF with release 1.3's layer by layer. Each grade's
sign-off configuration holds the base layers, placement, ports, pins, pin
order, outline, clock tree and every layer from Metal4 up to release 1.3's
layout.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - 120 MHz
     - 150 MHz
   * - Cells added, removed, resized or moved
     - 0
     - 0
   * - Spare cells used, all in `spare_u_ring_node_0`
     - 4
     - 4
   * - Flops given a new function
     - 2
     - 2
   * - Cells left unloaded (`eco_ack_rise_n`)
     - 1
     - 1
   * - Nets routed again
     - 14
     - 14
   * - Layers that change
     - Metal1 to Metal3, Via1, Via2
     - Metal1 to Metal3, Via1, Via2

Release 1.8 ring release fix
----------------------------

Release 1.8 closes review row R88 in the routed layouts of all three
blocks: release 1.4's `11_final` of both grades and release 1.6's `7_final`
of the derivative, which the flow still rebuilds byte for byte. A third
patch, `eco/ring_release/ring_release.patch`, applies after release 1.4's
and writes the ring node into `eco/ring_release/rtl/`, and each block's
design file in `eco/ring_release/` lists it. The node frames its input after
a ring reset as section Register ring node and registers describes.

The fix stage (`make ring-release`, then `make ring-release-final`) edits
the start layout and writes the stages `12_ring_release` and `13_final`. It
adds the line flop `u_ring_node.line_busy` (its reset tied high) and the
framed flop `u_ring_node.in_framed` beside the input register
`u_ring_node.in_valid`, on the same `ring_clk` leaf and scan enable and after
it in chain 7, and five gates: a NAND and an OR that set the framed flop, an
AND that holds the take flop `u_ring_node.in_take` clear until then, and a
NOR with an inverted input and an OR that mark the byte that enters stage 2
as cut. Each new pin takes a net of the same signal's buffer tree with room
under the fanout limit. The cells go into the nearest gaps in the fill, only
the nets whose pins change are routed again, and the gaps are filled. The
stage writes the chain record `12_scan_chains.txt` and stops where the fix
would need timing repair. Each block's sign-off configuration holds the
ports, placement, pins, pin order, outline and clock tree to the start
layout, the two new flops excepted.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - 120 MHz
     - 150 MHz
     - Derivative
   * - Cells added (2 flops, 5 gates, 1 tie)
     - 8
     - 8
     - 8
   * - Cells removed, resized or moved
     - 0
     - 0
     - 0
   * - Nets whose pins change, routed again
     - 15
     - 15
     - 15
   * - Nets routed again by sign-off's count
     - 19
     - 19
     - 17
   * - Flops in chain 7
     - 188
     - 188
     - 188

Split-bank derivative
---------------------

The split-bank derivative (`pembina_tde_150_split`) is the 150 MHz grade
with each image bank held in two 256 x 64 SRAMs in place of one 512 x 64
SRAM. Its function, pins, pin order and layers are release 1.4's, and it is
laid out from the release 1.4 RTL as a block of its own, in an outline of its
own. Its aspect corrector and accumulator carry register-group gates of their
own (section Register-group gates of the derivative). At the slow corner
the 512 x 64 macro gives its data 6.48 ns after its clock edge (about 6.8 ns
with the 5% derate), more than the 6.667 ns period.
The 256 x 64 and 64 x 64 macros give theirs after 5.22 ns by the datasheet
and after at most 5.29 ns at the largest load of their Liberty tables, which
is 5.556 ns with the derate and 1.111 ns inside the period. That margin must
still hold the setup uncertainty, the bank wrapper's read select and the
capture flop's setup, so the whole read budget is derived in section Clock
tree and read path of the derivative.

Bank wrapper
~~~~~~~~~~~~

The derivative's `tde_sram_512x64` has the ports, read latency and behavior
of the block's. It holds `u_macro_low` (words 0 to 255) and `u_macro_high`
(words 256 to 511), each behind a clock gate of its own. Address bit 8
selects the half, and only that half is enabled and clocked. Write data, the
write mask and the low eight address bits go to both halves. A macro's output
changes only on a read, so the flop `read_high` loads address bit 8 on every
read and holds through writes and idle cycles, and `rdata` comes from the
half that it names. Like the block's wrapper, this one has no reset, and its
output is unknown until the first read. The BIST pins are tied inactive and
`A_DLY` high, as in the block.

.. list-table::
   :header-rows: 1
   :widths: 30 18 34 18

   * - Instances
     - Words x bits
     - Macro
     - Size (um)
   * - `u_bank0` to `u_bank3`, two halves each
     - 256 x 64
     - `RM_IHPSG13_1P_256x64_c2_bm_bist`
     - 784.48 x 118.78
   * - `u_line0`, `u_line1`
     - 64 x 64
     - `RM_IHPSG13_1P_64x64_c2_bm_bist`
     - 784.48 x 64.36
   * - `u_catalog`
     - 256 x 64
     - `RM_IHPSG13_1P_256x64_c2_bm_bist`
     - 784.48 x 118.78

The eleven macros cover 939,603 um2.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the block's formula at 53% starting utilization and
1.6:1. The synthesized derivative has 759,524 um2 of standard cells, so the
core is (759,524 + 939,603) / 0.53 = 3.206 mm2 and the die 1,433 um tall. On
rows and sites the die is 2298.24 um by 1436.40 um (3.301 mm2, 52.8%).

Macro columns
~~~~~~~~~~~~~

A 256 x 64 macro is 784.48 um wide, so two macros stand side by side in the
2,298 um width and a third does not. The macros therefore form a west and an
east column with the logic between them, as in the block. The pins of each
macro lie on one long edge, and every macro needs a channel on that edge.

The block's rules keep their values: channels of at least 100 um clear
between facing macros, 10 um halos, a line buffer gap of at least 300 um and
20 um to the die edge. The corridor band is 210 um clear in place of 170 um,
because on the east edge it also holds the alert pins below the bus, as the
block's east edge has them. Each bank's two
halves face each other across a channel of their own, so that the bank's
slice in that channel reaches the pins of both. Such a pair is
2 x 118.78 + 100 + 2 x 10 = 357.6 um tall. Eight halves in one column need
four pairs and the corridor, 4 x 357.6 + 2 x 20 + 230 + 2 x 20 = 1,740 um,
against the 1,436 um die. Three pairs and the corridor need 1,385 um (west
column below). The fourth bank goes to the east column.

.. list-table:: West column, from south to north
   :header-rows: 1
   :widths: 34 18 48

   * - Row of the column
     - Height (um)
     - Contents
   * - Edge margin
     - 22.7
     -
   * - `u_bank3` low half, MX, pins up
     - 118.78
     -
   * - Channel of bank 3
     - 123.1
     - Slice of `u_bank3`, halos included
   * - `u_bank3` high half, R0, pins down
     - 118.78
     -
   * - Corridor
     - 212.8 + 2 x 10
     - Bus on Metal3 and Metal5, event inputs, `u_bus_west`, halos
   * - `u_bank2`, as `u_bank3`
     - 360.7
     - Slice of `u_bank2`
   * - Two halos
     - 21.1
     - Backs of banks 2 and 1
   * - `u_bank1`, as `u_bank3`
     - 360.7
     - Slice of `u_bank1`
   * - Spare height and edge margin
     - 77.8
     - The halo, then about 53 um of rows under a placement blockage

.. list-table:: East column, from south to north
   :header-rows: 1
   :widths: 34 18 48

   * - Row of the column
     - Height (um)
     - Contents
   * - Edge margin
     - 22.7
     -
   * - `u_bank0`, as `u_bank3`
     - 360.7
     - Slice of `u_bank0` in its channel
   * - Corridor band
     - 212.8 + 2 x 10
     - Bus, `u_bus_east`, alert pins below the bus
   * - `u_catalog`, MX, pins up
     - 118.78
     -
   * - Matcher channel
     - 123.1
     - Matcher, halos included
   * - `u_line1`, MX, pins up
     - 64.36
     - Its back to the matcher channel
   * - Line gap
     - 427.0
     - Column sums of the sweep
   * - `u_line0`, R0, pins down
     - 64.36
     -
   * - Edge margin
     - 22.6
     -

The west column's spare height, above the halo of bank 1, is kept free of
cells. Given to the channels of banks 2 and 1, it drew candidate and
sweep logic into their far ends (run r23). The corridor band lies between
393.4 um and 606.1 um in both columns, so the bus runs straight from the
west edge to the east edge, bit i at the same height on both (458.6 um to
572.0 um), on Metal3 and Metal5 as in the block. The alert pins stand below
it on the east edge (399.0 um to 453.6 um), just above the halo of bank 0's
high half, as the block's stand above the catalog in the same corner. The
columns need 1,314 um (east) and 1,385 um (west) of the die's 1,436 um, with
a row for the snap of each macro. The logic between the
columns is 689 um wide between the macros and 669 um between their halos.

A first placement had bank 2 south of the corridor as well, with the corridor
at 775 um, bank 0 and the catalog below it in the east and a line gap of
329 um. The sweep's column sums then spilled into the corridor band, and the
placed slack was -4.46 ns on the sweep's adders, against -1.12 ns with the
arrangement above (run r22).

The flops that capture the catalog's reads are held in a strip of rows
15 um tall over its pin edge. Placed beside the matcher's logic, up to
600 um west of their pins, they left the catalog's outputs driving up to
179 fF against their 64 fF limit (run r22).

The window sum adds bytes captured in all four banks' channels. Its cells
(those fed from the capture flops of two banks or more, 847 in the
synthesized netlist) are kept with the aspect corrector at the east end of
the corridor, between the mouths of the west channels, next to that of
bank 3 and across from that of bank 0. A bank's slice, with its select,
incrementer and write register per byte lane, stays in its own channel next
to the pins of both halves, so the accumulator's one-cycle step and the
sweep's reads reach whichever half holds the cell without leaving the
channel. The ring node sits under the ring pins between bank 1 and
`u_line0`, and the matcher in its channel north of the catalog.

Clock tree and read path of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank read leaves its half through the wrapper's read select, which
synthesis merges into the gates in front of each capture flop (an
`sg13g2_nor2b_1` and an `sg13g2_a21o_1` on bit 5 of bank 0). At the slow
corner the setup uncertainty takes 0.25 ns of the 6.667 ns period and the
derated read 5.556 ns, which leaves 0.861 ns. The select takes about 0.3 to
0.45 ns of that with the derate, and a short wire and the capture flop's
setup about 0.4 ns, as in the block (section Read path). A bank read
therefore keeps only about 0 to 0.16 ns before the clock tree moves any
clock.

The rest comes from the early macro clocks. The clock tree stage hangs the
gate of each half at the top of the accumulator's tree, behind the unit
gate, or on the first buffer below it where the top has no room, as it does
for the block's SRAMs to meet their input hold. In run r28 that moved the
halves' clocks 0.66 to 0.97 ns earlier at the slow corner, and the reads
gain the same time. The final layout's reads keep this setup slack at the
slow corner with OCV, timed by `make sram-clock` on the flow's extraction
(run r28):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Reads
     - Worst setup slack
   * - Bank halves, through the read select
     - at least 0.556 ns
   * - Catalog, with one buffer ahead of its capture gate
     - 0.267 ns
   * - Line buffers
     - 0.917 and 1.315 ns

The derivative's clock tree stage is its own script. Its late-capture step
follows a macro's outputs through buffers to the capture flops, as the
block's does, so it finds no capture flop behind a bank's read select. After
that step, and again after hold repair and the root sizing, the stage
therefore times every SRAM read through the macro's output pins. It stops on
any read below the 0.15 ns margin, whether or not the step delayed its
capture clock (review rows R55 and R71, `make cts-read-check-fail` and
`make cts-read-final-fail`). Where the step
finds a read short of the margin, the derivative keeps the read's output
buffers and delays the capture gate's clock a buffer at a time. The block
takes those buffers out first, and in the derivative that left the catalog
driving its capture strip directly, with two outputs over their 64 fF limit
after routing.

In release 1.6 the catalog's reads missed the margin by 0.041 ns at the
tree stage, and one buffer ahead of `u_matcher.u_capture_gate` (its
`clkbuf_read` buffer) brought them to 0.217 ns. That is the derivative's
only late capture clock. The bank halves and the line buffers need none.

The eight halves do not all fit at the top of the accumulator's tree. With
the block's hold margin of 0.08 ns the stage delayed the launches into the
lower halves too little, and 176 hold buffers stood on SRAM inputs after
routing. The derivative's margin is 0.10 ns, which left 12 in run r23 and
12 in the final layout of release 1.5 (own check, run r24), and 28 in that
of release 1.6 (run r28, 26 of them on bank 3's high half), against a limit
of 100.

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative carries the 13 spare clusters of release 1.3, with the rules,
names and 14 cells of each that section Spare cells under Release 1.3 change
gives, 182 cells in all. None is used. The block received its clusters in a
change of its routed layout, but the derivative has no change stage, so its
placement adds them at the points that those rules give, after the block's
placement steps, and legalizes them with the other cells. The tie sharing of the later stages
leaves the clusters' tie cells on their nets, because the block received
its spares only after its tie sharing had run.

Register-group gates of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's aspect corrector and accumulator gate their pipeline and
data registers by register groups, as the candidate unit does (section
Candidate unit gates). The block clocks these registers in every cycle that
their unit gate is open, although each loads about once per event. In run
r24's final layout they took 336 uW of clock-pin power at partial load, at
the typical corner: 182 uW under the aspect corrector's unit gate, which is
open in about 19% of cycles, and 154 uW under the accumulator's, open in
about 31%.

.. list-table::
   :header-rows: 1
   :widths: 22 12 34 24 8

   * - Gate
     - Clock
     - Enable
     - Registers
     - Flops
   * - `u_aspect.u_product_gate`
     - unit clock
     - `product_enable_q`, an event in the input register
     - The eight `s1_*_low` and `s1_*_high` products, `s1_energy_ok`
     - 173
   * - `u_aspect.u_address_gate`
     - unit clock
     - `address_enable_q`, an event in the product stage
     - `pix_addr`
     - 12
   * - `u_accumulator.u_read_gate`
     - unit clock
     - `pix_valid`
     - `read_cell`, `read_bank`
     - 14
   * - `u_accumulator.u_capture_gate`
     - unit clock
     - `capture_enable_q`, equal to `read_valid`
     - `capture_cell`, `capture_bank`
     - 14
   * - `u_accumulator.u_step_gate`
     - unit clock
     - `step_enable_q`, equal to `capture_valid`
     - `step_cell`, `step_bank`
     - 14
   * - `u_accumulator.u_write_gate`
     - unit clock
     - `write_enable_q`, equal to `step_valid`
     - `write_cell`, `write_bank`
     - 14
   * - `u_accumulator.u_clear_gate`
     - unit clock
     - `clear_enable_q`, a bank clear or the init clear, reset to 1
     - `clear_word`
     - 9

Every register keeps its own load condition behind its gate. A gate can
therefore open in a cycle without a load, but it is never closed in a cycle
with one, and every register holds exactly release 1.5's value in every
cycle. The single-bit control flops stay on the unit clocks, because a gate's
clock pin is clocked in every unit cycle as a flop's is. The aspect
corrector's unit clock then drives 5 flops in place of 189, and the
accumulator's 35 in place of 96, the five enable registers on the unit
clocks among them.

Each enable register is clocked with the flag that it follows, so it equals
that flag in every cycle, whatever the unit gate does. `product_enable_q`
follows `in_valid` on the clock root: the aspect corrector's unit gate opens
only in the cycle after an event transfer (section Unit gates), and an enable
register behind it would miss the first event after an idle period. The read
gate takes `pix_valid` itself, which the aspect corrector registers a cycle
ahead from its product stage, because the accumulator holds no earlier sign
of a pixel.

Assertions in both modules check, in every testbench run, that each gate is
open for every load of its group and that the group holds while the gate is
closed. The read gate's check reads the enable at the gate's own pin,
because `pix_valid` is also a term of the read stage's load condition, and a
check on `pix_valid` itself could never fail (review row R72). `make proof-split-gates` proves by induction that every release 1.5
register and every output of both units, and every bank wrapper pin of the
accumulator, are equal to release 1.5's in every cycle from reset, with the
gate cells read as clock enables.

At partial load the group gates open in about one cycle per event, against
about 6 aspect and 10 accumulator cycles while the unit gates are open. At
the clock tree stage they took 387 uW off the partial-load power of release
1.5's RTL (run r27). On the final layout the aspect corrector's unit branch
takes 9.9 uW at partial load against 256.4 uW in release 1.5, and its two
group gates with their branches 53.8 uW (run r28).

Clock network budget of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The idle and partial-load goals are release 1.0's energy per cycle at
150 MHz, 1.552 mW and 2.409 mW of standard-cell power. They are shared out
by segment of the clock network as below, and `make clock-power GRADE=150split`
measures each segment with the power ratio check's simulation and
extraction. The root is everything ahead of the first gates, which toggles
in every cycle, and a branch is the buffers and wires behind a gate with the
clock pins of the registers that they reach. A change of the layout or the
RTL must keep every segment within its budget. The measured figures are
those of the final layout of release 1.6 (run r28), in uW.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Segment
     - Idle budget
     - Idle
     - Partial budget
     - Partial
   * - Root of `clk`, buffers and wires
     - 990
     - 923.4
     - 990
     - 923.4
   * - Clock pins of the 51 registers on the root
     - 270
     - 261.5
     - 270
     - 261.5
   * - Root of `ring_clk`, all
     - 60
     - 43.5
     - 60
     - 43.5
   * - Cells of the 60 gates on the root of `clk`
     - 140
     - 133.9
     - 145
     - 141.1
   * - Branches of the root's register-group gates
     - 2
     - 0.1
     - 25
     - 20.8
   * - Accumulator's unit branch
     - 2
     - 0.0
     - 320
     - 286.7
   * - Aspect corrector's unit branch
     - 2
     - 0.0
     - 20
     - 9.9
   * - Gates behind the unit gates, with their branches
     - 2
     - 0.5
     - 150
     - 117.6
   * - Data power of the registers
     - 80
     - 75.2
     - 180
     - 148.6
   * - Combinational cells
     - 4
     - 4.0
     - 130
     - 117.5
   * - Reserve
     - 0
     - 
     - 119
     - 
   * - Standard cells
     - 1,552
     - 1,442.2
     - 2,409
     - 2,070.6

The root of `clk` holds the largest share, and its buffers are the part
that the builder spends to balance the shallow branches on the root (the
bus stages and the registers on the root) against the deepest gated
branches. After the repairs, the tree stage sizes each root buffer down to
the smallest one that keeps the slew at its loads under 0.9 of the tree's
aim, as long as its output's arrival moves by at most 0.03 ns at either
corner (`cts_root_arrival_limit`). Sizing a buffer upstream afterwards can
move a branch by a little more, so the sizing is also bounded as a whole. A
hold check takes the launch clock early and the capture clock late, so the
sizing lowers a path's hold slack by its capture's late shift less its
launch's early shift. The stage reads both arrivals at every clock sink at
both corners before and after the sizing. A path that keeps the 0.10 ns hold
margin afterwards also keeps the sign-off goal of 0.05 ns, and every other
path may lose no more than the difference, 0.05 ns, with ports counted as
unshifted. The spread over all sinks would be too coarse, because it pairs
sinks that no near-critical path joins (0.055 ns at the slow corner in
release 1.6). In release 1.6 three buffers were sized down, two of them from
16x, no sink moved by more than 0.031 ns, and the largest path shift was
0.017 ns at the fast corner, where hold went from 0.100 to 0.082 ns (review
row R70, `make cts-root-shift-fail`).

Rules that the derivative changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r22 placed the first arrangement and the re-planned one, run r23 routed
the derivative with the changes of release 1.5 below, and run r24 is its
sign-off. Runs r27 and r28 hold the changes of release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 26 28 32 14

   * - Block rule
     - Derivative
     - Reason
     - Run that shows it routes
   * - The four banks form a column on the west side, with the corridor
       between banks 1 and 2
     - Banks 1 to 3 in the west column with the corridor between banks 3
       and 2, bank 0 in the east column south of the corridor
     - Four pairs and the corridor need 1,740 um of column
     - r23, r24
   * - The corridor band is 170 um clear, and the alert pins stand above
       the catalog in the south-east corner
     - The band is 210 um clear, and the alert pins stand in it below the
       bus, above the halo of bank 0's high half in that corner
     - The abstract keeps the block's pin order along the east edge
       (alerts south of the bus)
     - r23 step f, r24
   * - A channel holds the slices of two banks
     - A channel holds one bank's two halves and its slice
     - Each half's pins face the slice that serves it
     - r23, r24
   * - The catalog sits at the south-east corner, the line buffers north of
       the corridor
     - The catalog stands north of the corridor, facing the matcher across
       a channel to the back of `u_line1`
     - Bank 0 takes the corner
     - r23, r24
   * - The window sum's adder lies next to the ends of both channels, which
       hold all four banks' slices
     - The window sum's cells, those fed from the captures of two banks or
       more, are kept with the aspect corrector at the east end of the
       corridor, between the mouths of the west channels and across from
       bank 0's
     - The four banks' channels open in two columns, so no place is next
       to all of them
     - r23, r24
   * - The alert pins sit on the east edge next to the catalog
     - The alert pins sit on the east edge at the matcher channel, north of
       the catalog
     - The matcher that drives them stands in that channel
     - r23, r24
   * - The clock tree stage clocks a macro's capture gates late where its
       reads miss 0.15 ns (row R37), after taking the repair buffers off
       its outputs
     - The stage keeps the output buffers, delays the capture gate's
       clock, times every read through the macro's output pins and stops
       on a read below the margin that the step left alone (row R55)
     - With the buffers out the catalog's outputs stood at up to 70.7 fF
       against 64 fF. The step sees no bank half behind the read select
     - r28
   * - The line buffers face each other across a gap of 442 um (at least
       300 um)
     - The gap is 427.0 um
     - At 329 um the sweep's column sums spilled into the corridor band, and
       the placed slack was -4.46 ns on its adders (run r22)
     - r23, r24
   * - The spare height of the column goes to the channels and the corridor
     - The channels have the clear width of 100 um, and the west column's
       spare height above bank 1 is a placement blockage
     - Wider channels drew sweep and candidate logic into their far ends,
       and the sweep's load enable ended in a chain of fifty buffers
       (-0.496 ns)
     - r23, r24
   * - The placer puts the flops that capture the catalog's reads
     - They stand in a strip of rows 15 um tall over the catalog's pin edge
     - Beside the matcher, up to 600 um from their pins, they left the
       catalog's outputs at up to 179 fF against their 64 fF limit (run
       r22)
     - r23, r24
   * - The routed repair counts no violation on a macro pin and aims at
       0.05 ns of setup slack
     - It counts the SRAM input pins and aims at 0.15 ns
     - The catalog's mask inputs were 4 ps over their slew limit at the
       fast corner, and sign-off's setup target is +0.10 ns
     - r23, r24
   * - The clock tree stage and hold repair work to a hold margin of
       0.08 ns
     - It is 0.10 ns
     - At 0.08 ns, 176 hold buffers stood on SRAM inputs after routing,
       against 12 at 0.10 ns
     - r23, r24
   * - The tree keeps the buffers that the builder chose
     - The stage sizes each root buffer down to its load at its end
       (section Clock network budget of the derivative)
     - The root toggles in every cycle, and the builder left 16x buffers
       on nets to a single gate
     - r27, r28
   * - The pin stage places the pins from the macros' positions
     - Every signal pin is placed from release 1.5's abstract in
       `split/reference`
     - The chip is floorplanned around that abstract
     - r28
   * - Routing is one stage
     - Global routing is a stage of its own (`5_1_grt`), ahead of detailed
       routing
     - A layout is judged on its global routes before detailed routing
       (section Clock network budget of the derivative)
     - r27, r28
