Pembina-TDE interface
=====================

Pembina-TDE takes one camera's corrected event stream, counts it into sky
images, sweeps the images at every interval boundary and sends a 64-bit alert
for each new or brightening source. This page gives everything that you can
see at the ports and through the register ring, in enough detail to verify the
block from. The numbers here are normative. The block is `pembina_tde`.

Ports
-----

Every input is sampled and every output is launched on the rising edge of its
clock. Every output except `scan_out` comes straight from a flip-flop.

============================ ===== ========= ======================================================
Port                         Dir   Clock     Function
============================ ===== ========= ======================================================
`clk`                        in    --        Core clock, 120 or 150 MHz by grade (25 MHz in scan shift)
`rst_n`                      in    async     Core reset, active low
`ring_clk`                   in    --        Register ring clock, 30 MHz, asynchronous to `clk`
`ring_rst_n`                 in    async     Ring reset, active low
`evt_valid`                  in    `clk`     Event transfer request
`evt_ready`                  out   `clk`     Event transfer accepted when both are 1
`evt_data[31:0]`             in    `clk`     x in 31:21, y in 20:10, energy in 9:0
`evt_mark`                   in    `clk`     Interval boundary marker, carries no event
`alert_valid`                out   `clk`     Alert transfer request
`alert_ready`                in    `clk`     Alert transfer accepted when both are 1
`alert_data[63:0]`           out   `clk`     Alert word
`mmw_in[135:0]`              in    `clk`     Memory write bus from the west neighbour
`mmw_out[135:0]`             out   `clk`     Memory write bus to the east neighbour
`ring_in_valid`              in    ring_clk  Ring byte valid
`ring_in_data[7:0]`          in    ring_clk  Ring byte
`ring_out_valid`             out   ring_clk  Forwarded ring byte valid
`ring_out_data[7:0]`         out   ring_clk  Forwarded ring byte
`scan_en`                    in    static    Scan shift enable, 0 in functional mode
`scan_mode`                  in    static    Test mode, 0 in functional mode
`scan_in[7:0]`               in    --        Scan chain inputs
`scan_out[7:0]`              out   --        Scan chain outputs
============================ ===== ========= ======================================================

Scan chains 0 to 6 hold the `clk` flip-flops and chain 7 holds the `ring_clk`
flip-flops. The chains are stitched after synthesis, so in the RTL `scan_out`
is tied to 0 and `scan_in` is unread.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. Hold each reset low for at least 4 `ring_clk`
cycles (133.3 ns, which is 16 `clk` cycles at 120 MHz and 20 at 150 MHz) with
both clocks running. That is long
enough for each domain's view of the other domain's reset to assert and clear
both halves of the ring crossing.

`rst_n` alone
  Every core register returns to its reset value, `evt_ready` and
  `alert_valid` fall, and a running sweep, candidate pass, match or clear is
  abandoned. After release the block clears the four image banks and the
  catalog, which takes 512 `clk` cycles. `evt_ready` stays 0 until the clear
  is finished (init). The ring keeps running. A packet addressed to this node
  while the core is in reset or in init is forwarded with its refused flag set
  and changes nothing.

`ring_rst_n` alone
  The ring node's registers return to their reset values, `ring_out_valid`
  falls, and a packet inside the node is lost. Bytes on `ring_in` are ignored
  while `ring_rst_n` is low and until the synchronizer releases. A packet
  whose first byte arrives before the third rising `ring_clk` edge after
  `ring_rst_n` rises is lost. Its bytes up to the release are dropped, its
  remaining bytes are forwarded unchanged, and nothing is performed. A packet
  whose first byte arrives at the third rising edge or later is handled
  normally. An edge counts as the first after the release when `ring_rst_n`
  rose at least one `clk` period (8.333 ns at 120 MHz, 6.667 ns at 150 MHz)
  before it, because the pin may take that long to reach its synchronizer. A
  release closer to an edge may be taken at that edge or at the next. The core
  keeps running and keeps its register values. A core access that was
  requested before the reset either completes whole or does not happen. The
  core never performs an access twice or performs one that the ring did not
  request.

Both resets together
  Both domains restart as above.

In `scan_mode` the reset synchronizers are bypassed, so both resets act
directly from their pins. The ring node then handles a packet normally from
the first rising `ring_clk` edge after `ring_rst_n` rises in place of the
third, and `evt_ready` rises at the 513th rising edge of `clk` at which
`rst_n` is high.

Events
------

An event is transferred when `evt_valid` and `evt_ready` are both 1 at a rising
edge of `clk`. `evt_ready` never depends on `evt_valid` in the same cycle.

With `evt_mark` = 0 the transfer carries one event. Its x and y are unsigned
detector coordinates from 0 to 2047 and its energy is unsigned from 0 to 1023.
With `evt_mark` = 1 the transfer carries no event and `evt_data` is ignored. The
marker closes the current sub-interval at its place in the event order.

The block accepts one event every two cycles in a sustained stream. A marker
that arrives while the previous interval's sweep, candidate pass, match or bank
clear is still running waits in the input register, and `evt_ready` is 0
until it moves on.

When `evt_ready` is high
~~~~~~~~~~~~~~~~~~~~~~~~

`evt_ready` follows the state of the input path, which carries each transfer
from the port to the image. The path has three places, and each is empty or
holds one event or one marker:

===================== ==========================================================
Place                 Holds
===================== ==========================================================
Input register        A transfer from the edge that accepted it until it moves on
Correction stage      A transfer during its aspect correction
Accumulator input     A kept event or a marker until the accumulator takes it
===================== ==========================================================

The accumulator offers a slot in every other cycle. In a cycle in which any
place holds a transfer, the offer alternates: a cycle with an offer is followed
by one without and the reverse. After a cycle in which all three places are
empty, the next cycle may or may not have an offer, because the phase then
depends on the back end's own activity.

At each rising edge of `clk` the path moves as follows, judged on the state of
the cycle that the edge ends:

#. The accumulator input is free when it is empty or the slot is offered. It
   then takes what the correction stage holds, except an event that the
   aspect correction drops, which leaves the path there.
#. The correction stage is free when it is empty or the accumulator input is
   free. It then takes the transfer that moves out of the input register, or
   becomes empty.
#. An event in the input register moves on when the correction stage is free.
   A marker moves on when the correction stage is free, neither of the other
   places holds a marker, and the back end is idle. The back end is busy from
   the edge that takes the previous marker into the accumulator until that
   interval's sweep, candidate pass, match and bank clear have all finished,
   and during the init clear.
#. A transfer at the edge enters the input register.

`evt_ready` in the cycle after the edge is 1 exactly when the input register is
then empty, or when it then holds an event and at least one of these holds:

* the correction stage is empty after the edge,
* the accumulator input will not be busy, which means that at the edge the
  correction stage handed nothing on and the accumulator input was empty or
  its slot was offered.

An event that the correction stage hands on counts as filling the accumulator
input for this rule even when the correction drops it. In every other cycle
`evt_ready` is 0. A marker in the input register therefore holds `evt_ready`
at 0 until it moves on, and the path never holds more than three transfers.

After `rst_n` the path is empty and `evt_ready` stays 0 through the init clear.
It rises at the 515th rising edge of `clk` at which `rst_n` is sampled high.

The ports do not show three of the inputs to this rule: the slot phase after a
cycle with an empty path, whether the correction drops an event, and the edge
at which the back end becomes idle for a waiting marker. A testbench that
cannot see them must allow either outcome for each and reject a value of
`evt_ready` that no choice of them explains.

Aspect correction
~~~~~~~~~~~~~~~~~

The active aspect terms are the coefficients `A_XX`, `A_XY`, `A_YX`, `A_YY`
(signed 16 bits) and the offsets `OFF_X`, `OFF_Y` (signed 24 bits). With x and y
zero-extended to 12 bits:

::

   u  = A_XX * x + A_XY * y + OFF_X        (units of 2^-16 cell)
   v  = A_YX * x + A_YY * y + OFF_Y
   qu = floor((u + 2048) / 4096)           (units of 1/16 cell, ties rounded up)
   qv = floor((v + 2048) / 4096)

The event is kept when `E_MIN <= energy <= E_MAX` and `0 <= qu < 1024` and
`0 <= qv < 1024`. Its cell is row `qv >> 4`, column `qu >> 4`, and its 12-bit
cell address is `{row, column}`. Other events are dropped and counted only in
`EVENTS_IN`. For example, with the reset terms (`A_XX` = `A_YY` = 2048, the
rest 0), pixel (1023, 0) gives u = 2,095,104, qu = 511.5 rounded up to 512, and
column 32.

Images and banks
~~~~~~~~~~~~~~~~

There are four images (banks 0 to 3) of 64 x 64 cells with 8-bit counts. Cell
(row, column) is byte `column % 8` (bits `8k+7:8k`) of word `row * 8 +
column / 8` of its bank. A kept event adds 1 to its cell in the current bank,
saturating at 255. After `rst_n` every bank is 0 and the current bank is 0.

At a marker the current bank index `c` becomes `c + 1` modulo 4, and the
interval count increments. Every event before the marker is counted in the old
bank and every event after it in the new one, including two events on one cell
on either side of the marker. The sweep then runs over the just-completed bank
`c` and banks `c - 1` and `c - 2`. Bank `c - 2` is cleared after the candidate
pass, so that it is empty when it becomes current at the next marker.

Configuration is double-buffered. The ring writes the shadow aspect terms,
energy band and `K2`. When a marker is taken into the aspect corrector and the
commit register was written after the last shadow write, the shadow set is
copied to the active set, the commit flag clears and `TERMS_APPLIED`
increments. Events after the marker use the new set, and the sweep that the
marker starts uses the new `K2`. A marker that meets a partial update keeps
the old set whole.

Detection
---------

Window counts
~~~~~~~~~~~~~

The window count of a cell is `W(r, c) = min(255, sum of the cell's count in the
three swept banks)`. Sums around a cell use rows and columns mirrored about 0
and 63, so that every window is complete:

::

   m(i) = -i        for i < 0
   m(i) = 126 - i   for i > 63
   m(i) = i         otherwise

   S(r, c) = sum of W(m(r+i), m(c+j)) for |i| <= 2 and |j| <= 2        (25 cells)
   B(r, c) = sum for |i| <= 5 and |j| <= 5, less the sum for |i| <= 3 and |j| <= 3   (72 cells)

S is at most 6375 and B at most 18360.

Significance
~~~~~~~~~~~~

`K2` is k squared as an unsigned 16-bit number with 8 fraction bits. Cell
(r, c) is flagged when

::

   72 S > 25 B   and   (72 S - 25 B)^2 * 256 >= K2 * 1800 * B

in exact integer arithmetic. Its flux is `F = 72 S - 25 B`, which is 72 times
the source count above background and is positive for every flagged cell.

Local maxima
~~~~~~~~~~~~

A flagged cell with `W(r, c) >= 1` is a local maximum when its window count is
greater than that of each neighbour that comes before it in raster order (a
smaller row, or the same row and a smaller column) and at least that of each
neighbour that comes after it. Only the up to eight neighbours inside the map
are compared. Two neighbouring cells can never both be maxima. Each cell of a
plateau that has no earlier neighbour on it can be a maximum, so a rectangular
plateau gives at most one, at its first cell in raster order.

The block keeps the 32 maxima with the largest S. The list is ordered by S,
largest first, and maxima with equal S stay in raster order. When the list is
full a new maximum enters only if its S is greater than the smallest kept S,
and the last entry then drops out. `MAXIMA` reports how many were kept and how
many were found beyond those.

Centroids
~~~~~~~~~

For each kept maximum at (r, c), with N the sum of W over its 3 x 3 window and
Nx and Ny the sums of `j * W` and `i * W` for offsets i, j from -1 to 1 (cells
outside the map count as 0):

::

   cx = clamp(16 c + 8 + floor((32 Nx + N) / (2 N)), 0, 1023)   (1/16 cell)
   cy = clamp(16 r + 8 + floor((32 Ny + N) / (2 N)), 0, 1023)

N is at least 1 because the maximum's own W is.

Catalog and matching
~~~~~~~~~~~~~~~~~~~~

The catalog holds 256 entries of 64 bits:

======= ============ =========================================================
Bits    Field        Meaning
======= ============ =========================================================
9:0     `pos_x`      Source x in 1/16 cell
19:10   `pos_y`      Source y in 1/16 cell
27:20   `radius`     Match radius in 1/16 cell
47:28   `ref_flux`   Reference flux in the units of F
62:48   --           Stored and read back, otherwise unused
63      `valid`      Entry in use
======= ============ =========================================================

Each kept maximum, in list order, is compared with entries 0 to 255 in order.
An entry matches when it is valid and `(cx - pos_x)^2 + (cy - pos_y)^2 <=
radius^2`. The first matching entry decides:

- no entry matches: an alert of kind new, with catalog index 0,
- the entry matches and `F > ref_flux`: an alert of kind brightening, with its index,
- the entry matches and `F <= ref_flux`: no alert.

A ring access to the catalog during a match takes the catalog for one cycle
and the matcher then repeats the entry it was reading. A match that overlaps a
catalog load sees either the old or the new value of each entry.

Alerts
------

An alert is transferred when `alert_valid` and `alert_ready` are both 1 at a
rising edge of `clk`. `alert_data` holds while `alert_valid` is 1 and
`alert_ready` is 0. Alerts of one interval leave in list order, and the next
interval's sweep cannot start before the last of them has left.

======= ============ =========================================================
Bits    Field        Meaning
======= ============ =========================================================
63:62   `kind`       01 new, 10 brightening
61:54   `index`      Matching catalog entry, 0 for new
53:44   `cx`         Centroid x in 1/16 cell
43:34   `cy`         Centroid y in 1/16 cell
33:14   `flux`       F, 20 bits
13:10   --           0
9:0     `interval`   Low bits of `INTERVALS` after it counted the marker that started the sweep (1 for the first interval after `rst_n`)
======= ============ =========================================================

Register ring
-------------

Packets
~~~~~~~

The ring carries packets of 12 bytes on consecutive `ring_clk` cycles with
`ring_in_valid` high. Packets are separated by at least four cycles with
`ring_in_valid` low. The node forwards every byte through exactly 8
registers, so a byte sampled at a rising edge of `ring_clk` leaves on
`ring_out` after the seventh edge that follows, with the changes below, so the gaps are
kept.

====== =====================================================================
Byte   Content
====== =====================================================================
0      Header: bit 7 write, bit 6 spent, bit 5 reserved (0), bits 4:0 hop count
1, 2   Address, most significant byte first
3-10   Data, most significant byte first
11     Status: bit 0 done, bit 1 refused, other bits 0
====== =====================================================================

A node forwards a spent packet unchanged. It forwards a packet with a nonzero
hop count with the count less one. It takes a packet whose hop count is 0 and
sets its spent bit. It then performs the access and sets done, or, when the
core is in reset or init, sets refused, performs nothing and leaves the data
bytes unchanged. For a read the node replaces the data bytes with the value
read. Writes to read-only or unmapped addresses are done and change nothing,
and reads of unmapped addresses return 0. A packet cut short by
`ring_in_valid` falling early performs no write. Its bytes are forwarded, and
those that had left the node before the cut keep the changes made to them (hop
count, spent bit, read data). A read is performed once byte 3 arrives, so a
read cut after byte 3 is performed and one cut before it is not. Neither has a
side effect. A packet whose first byte arrives before the third rising
`ring_clk` edge after `ring_rst_n` rises is lost. Its bytes up to the release
are dropped, its remaining bytes are forwarded unchanged, and nothing is
performed.

Registers
~~~~~~~~~

Every register is 64 bits wide on the ring. Unused bits read 0 and are ignored
on a write. Catalog entry i is at address `0x0100 + i`.

======== =============== ==== ====================== =========================================================
Address  Name            Type Reset                  Function
======== =============== ==== ====================== =========================================================
0x0000   `ID`            RO   0x5444_4531            Block identifier
0x0001   `COMMIT`        W    --                     Any write marks the shadow set for copy at the next marker, reads 0
0x0002   `STATUS`        RO   0                      0 commit pending, 1 init, 2 back end busy as in rule 3 of When evt_ready is high, without the init clear (a marker would wait), 15:8 `TERMS_APPLIED`
0x0003   `INTERVALS`     RO   0                      16-bit count of markers that have moved on from the input register
0x0004   `EVENTS_IN`     RO   0                      32-bit count of events taken (markers not counted)
0x0005   `EVENTS_KEPT`   RO   0                      32-bit count of events added to an image
0x0006   `MAXIMA`        RO   0                      7:0 maxima kept, 23:8 maxima found beyond those, of the last finished candidate pass
0x0007   `ALERTS`        RO   0                      16-bit count of alerts sent
0x0008   `SWEEP_CYCLES`  RO   0                      16-bit length of the last finished sweep in `clk` cycles
0x0009   `CONFIG`        RO   LANES                  3:0 number of significance lanes
0x0010   `A_XX`          RW   0x0800                 Shadow coefficient, signed 16 bits
0x0011   `A_XY`          RW   0                      Shadow coefficient
0x0012   `A_YX`          RW   0                      Shadow coefficient
0x0013   `A_YY`          RW   0x0800                 Shadow coefficient
0x0014   `OFF_X`         RW   0                      Shadow offset, signed 24 bits
0x0015   `OFF_Y`         RW   0                      Shadow offset
0x0016   `EBAND`         RW   0x03FF_0000            Shadow band, 9:0 `E_MIN`, 25:16 `E_MAX`
0x0017   `K2`            RW   0x1900                 Shadow k squared, 8 fraction bits
0x0018   active set      RO   as 0x0010 to 0x0017    0x0018 to 0x001F read the active copies
======== =============== ==== ====================== =========================================================

`SWEEP_CYCLES` counts from the cycle after the marker is taken by the
accumulator to the cycle in which the last cell of the map is flagged or not.
A write to any shadow register clears the commit flag, so only a commit
written after the last shadow write copies the set. Counters wrap.
The catalog is cleared to 0 by `rst_n`.

Requests that meet
------------------

============================================= =====================================================================
Case                                          Outcome
============================================= =====================================================================
Ring access and matcher on one catalog entry  The ring access goes first. The matcher sees the old or new value.
Marker during sweep, candidates, match, clear The marker waits. Events ahead of it are counted, `evt_ready` falls.
Two events on one cell, same bank             Both are counted (the second takes the first one's result).
Two events on one cell across a marker        The first counts in the old bank, the second in the new one.
Ring access during `rst_n` or init            Forwarded with refused set. Nothing changes.
Shadow write after commit, before a marker    The commit clears. The marker keeps the old set.
More than 32 maxima                           The 32 with the largest S stay, ties in raster order.
Several catalog entries match                 The entry with the lowest index decides.
============================================= =====================================================================
