Run r15: closure of the 150 MHz grade
=====================================

Release 1.2 closes the block a second time with the core clock at 6.667 ns,
from the same RTL and the same scripts as the 120 MHz block. Each step below
is a layout built with `make final GRADE=150 NUM_CORES=4` from the named
commit and judged with `signoff run signoff/pembina_tde_150.toml --only
slack,electrical,clocks,power,placement` (step c ran the whole sign-off).
The 120 MHz block was rebuilt at every step, and its layout stayed byte for
byte that of release 1.1 until step f.

What limited the period
-----------------------

Only one class of path failed once the flow repaired at 6.667 ns. At
placement 260 endpoints missed: the 256 bank reads by 0.68 ns, and two paths
of the aspect corrector's first stage and two of the sweep by at most
0.09 ns, which setup repair closed. The aspect corrector's multiply-add,
release 1.1's worst path at 8.333 ns, kept +0.016 ns after routing in step a
and more than +0.2 ns from step b on.

The reads fail by construction. A 512 x 64 macro delivers its data 6.4 ns
after its clock edge at the slow corner, about 6.85 ns with the derate and the
0.4 ns slew of its clock pin, and the capture flop needs 0.32 ns of setup. The
period less its 0.25 ns uncertainty leaves 6.42 ns, so the capture flops must
be clocked 0.75 ns after the macro. The early macro clocks of release 1.1 gave
0.42 ns, and setup repair had strung one to three buffers of about 0.1 ns on
every output net while it tried to mend the reads. Moving the macro clock
alone would only trade the reads for the setup of the macro's inputs, so the
time comes from the capture side.

::

   Startpoint: u_accumulator.u_bank0.u_macro (clk)           step a, sign-off
   Endpoint: u_accumulator.u_bank_slice0.captured[38]$_DFF_P_
      1.8140 ^ u_accumulator.u_bank0.u_macro/A_CLK
      8.6672 ^ u_accumulator.u_bank0.u_macro/A_DOUT[38]
      8.8822 ^ rebuffer17028/X (sg13g2_buf_2)
      8.8989 ^ u_accumulator.u_bank_slice0.captured[38]$_DFF_P_/CLK (+6.667)
     -0.4368   slack (VIOLATED)

Steps
-----

a. Commit feb1d92, release 1.1's flow at 6.667 ns. Setup -0.437 ns at 256
   bank-read endpoints, 71.18 ns in all. The scan-out flop of chain 0, behind
   bank 0's step gate, stood 0.544 ns after the mean clock arrival, over the
   0.5 ns that sign-off allows registers on port paths.

b. Commit 31b0d1a. The clock tree stage takes the repair buffers off the
   output nets of each macro whose reads miss 0.15 ns, keeps those nets from
   repair, and delays its capture gates a clock buffer at a time (four for
   bank 0 and bank 1, three for banks 2 and 3). Setup +0.175 ns. The port
   skew still failed, at 0.541 ns.

c. Commit de1ec3f. A launch delay that takes a port register past 0.47 ns
   is taken back. The whole sign-off passed every check but the record,
   which had no row yet, with setup +0.064 ns and hold +0.079 ns (DRC with
   the extra rules 3,734 s). Bank 0's data inputs were then left to hold
   repair, and the own check counted 107 hold buffers on SRAM inputs, over
   its bar of 100.

d. Commit 1dbe755. Such a delay moves instead to the seven leaf buffers of
   the step gate's tree that clock no port register. SRAM hold buffers 74.
   Sign-off read 160.5 ps of clock slew at the typical corner on a leaf net
   of the sweep, 0.17 pF and 41 vias for five flops, over its 150 ps.

e. Commit ce949f4. The routed repair sized that leaf's buffer up from
   sg13g2_buf_8 to sg13g2_buf_16. Sign-off then read 210.3 ps, since the net
   was routed again and its wire, not its driver, set the slew. The flow had
   read 0.16 ns at the slow corner on the same net: the platform's RC
   settings put every via at 2 ohm, a tenth of the technology LEF's figure
   that sign-off extracts with.

f. Commit 3bc39a7. The routed stages give the cuts the LEF's resistance and
   extract as sign-off does, and the routed repair moves the register clock
   pins over 0.17 ns at the slow corner behind a buffer placed among them.
   Clock slew 111 ps, setup +0.140 ns, hold +0.081 ns. The 120 MHz layout
   now changes too, because its routed repair sees hold that the old
   extraction read up to 0.02 ns too well.

g. Commit e8d6353. Setup repair had moved the `alert_ready` and `evt_valid`
   port buffers 300 and 150 um into the core, which hung up to 430 um of wire
   on the neighbour's driver and left the timing model 9 ps optimistic at
   `alert_ready`. The port buffers are held at their pins. This is the layout
   of release 1.2.

Figures
-------

Sign-off figures of each step at the 150 MHz grade, and of the 120 MHz block
in steps f and g. Cells and area are the sign-off's placed cells and
standard-cell area.

===== ========= ========= ========= ======= ======= ========= ===========
Step  Setup ns  Shift ns  Hold ns   Cells   Area    Power mW  Failing
===== ========= ========= ========= ======= ======= ========= ===========
a     -0.437    +0.565    +0.075                              slack,
                                                              clocks
b     +0.175    +0.617    +0.070    44,803  965,194 19.77     port skew
c     +0.064    +0.607    +0.079    44,328  960,786 19.77     record
d     +0.139    +0.527    +0.060    44,793  965,205 19.78     clock slew
e     +0.138    +0.530    +0.060    44,796  965,232 19.78     clock slew
f     +0.140    +0.528    +0.081    44,806  965,479 19.79     none
g     +0.082    +0.893    +0.075    44,304  960,219 19.76     none
f 120 +0.796    +1.702    +0.078    43,749  956,158 16.29     none
g 120 +0.829    +1.430    +0.080    43,637  955,481 16.29     none
===== ========= ========= ========= ======= ======= ========= ===========

In step g the worst 150 MHz paths run from bank 0's capture flops into the
sweep (`fresh`, +0.082 ns) and the candidate unit (`word_q`, +0.155 ns),
which lose the capture delay, and the bank reads keep +0.159 to +0.206 ns.
The 120 MHz block of step g has more setup and hold margin, fewer cells and
less area than release 1.1 (+0.796 ns, +0.067 ns, 43,716 cells,
955,922 um2), and 6 uW more power.

What failed or was not checked
------------------------------

The timing model of the 120 MHz block of step g reads `evt_valid`'s hold at
the slow corner 28 ps pessimistic against the routed block, over the view
check's 25 ps. Release 1.1's model read that port 21 ps pessimistic. The
150 MHz models agree with their block within the tolerance at every port.
Three attempts on that miss:

- Holding the port buffers at their pins (step g) took the `alert_ready`
  error of the 150 MHz model from 9 ps optimistic to within 2 ps, but left
  the 120 MHz `evt_valid` at 28 ps.
- Writing the step g model again with that port's buffer swapped from
  `sg13g2_buf_1` to `sg13g2_buf_4` left it 22 ps pessimistic, so the
  layout's buffer is not the only cause.
- A trial layout whose port buffers are placed as `sg13g2_buf_4` and kept
  from repair (a change not in the repository) brought every port of both
  120 MHz models within 4 ps. Its routed repair ended at +0.139 ns of setup
  in the flow, on the reset tree into the sweep, against the 120 MHz goal of
  +0.7 ns, and it was not judged by sign-off. It was not taken, because it
  came too late for the release runs.

Steps a, b and d to g ran only the timing, power and placement checks. The
release runs r17 ran the whole sign-off on the layouts of step g. A trial of
a spacing rule on the clock trunk is run r16.
