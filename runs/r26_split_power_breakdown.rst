Run r26: clock and register power of the derivative by segment
================================================================

Release 1.5 left the derivative's partial-load power at 2.472 mW against
2.409 mW (review row R64), and its idle power at 1.546 mW, 6 uW under its
1.552 mW. This run breaks both down on run r24's layout (commit 427c921,
rebuilt byte for byte by every later build of release 1.5), with the same
gate-level simulation, typical corner and extracted parasitics as the power
ratio check, and compares them with the 150 MHz grade's release 1.4 layout
(run r20, `build/pembina_tde_150/11_final`).

Method
------

`make clock-power` (`flow/power/clock_power.py`) walks each clock from its
port through buffers and gates and puts every clock cell in a segment: the
root, which is everything ahead of the first gates, and the branch behind
each gate up to the next gates, registers and macros. The power analysis
books clock buffers, gates and their nets as clock power and every register,
its clock pin included, as sequential power. A second session of the same
layout with every data pin still and the clocks at their full rate gives each
register's clock-pin power at the full rate, and the share of the full rate
at which its clock driver switches in the test scales it. The rest of each
register's figure is its data power. The segments must add up to the power
report's clock group, the registers to its sequential group, and the other
cells to the combinational and macro groups, within 1e-5 of each. A cell on
a clock net that is not a buffer, an inverter, a gate, a register clock pin
or a macro stops the script, and so does a clocked register that the walk
does not reach. The self-test's bad tables (an AND gate on a clock net,
segments 2.5 uW short of the report) fail.

The full-rate session alone gives the part that runs in every cycle (the
root's buffers and wires and the clock pins of the registers on the root), so
`clock_power.py --always-running` screens a clock tree without simulating it.

Where the power goes
--------------------

Release 1.5 (run r24's layout), in uW. A branch holds the buffers and wires
behind a gate and the clock pins of the registers that they reach. The data
power is the rest of the registers' figure.

=============================================== ========== ========== ===========
Segment                                         Idle       Partial    Full load
=============================================== ========== ========== ===========
Root of clk, buffers and wires                  1,020.3    1,020.3    1,020.3
Root of clk, clock pins of its 50 registers     256.3      256.3      256.3
Root of ring_clk, all                           56.8       56.8       56.8
Gates on the root of clk (60), own cells        134.0      141.5      188.1
Branches of the root's register-group gates     0.1        20.7       414.4
Accumulator's unit branch                       0.0        385.9      1,231.8
Aspect corrector's unit branch                  0.0        256.4      1,364.6
Other unit branches                             0.1        0.1        3,318.6
Gates behind the unit gates, with branches      0.6        49.1       12,434.9
Data power of the registers                     74.0       171.0      5,781.0
Combinational                                   4.0        113.4      4,354.8
Standard cells                                  1,546.1    2,471.5    30,421.7
=============================================== ========== ========== ===========

At idle nothing works, and 83% of the power is the root of `clk`: its 57
buffers with their wires, and the 50 registers on it (the unit enables in
`u_clock_control`, the handshake registers of the aspect corrector and the
matcher, and the flags and synchronizers of `u_registers`), whose clock pins
take 5.1 uW each. The gates on the root take about 2.2 uW each at their
clock pins. At partial load the aspect corrector's gate is open in about 19%
of the cycles and the accumulator's in about 31%. Behind them, the aspect
corrector's eight product registers and `pix_addr` (185 flops) and the
accumulator's four stage registers with their bank fields and `clear_word`
(65 flops) load in about 1 of 32 cycles but take every edge of their unit's
clock: 177 uW and 104 uW of clock pins, about 84% and 90% of it without work.

Against the 150 MHz grade
-------------------------

Both layouts have the same RTL, gates and registers on the root. In uW, the
derivative less the 150 MHz grade (2,290.7 uW at partial load and 1,417.0 uW
idle by the power ratio check):

=============================================== ========== ==========
Segment                                         Idle       Partial
=============================================== ========== ==========
Root of clk, buffers and wires                  +113.6     +113.6
Root of ring_clk, all                           +15.5      +15.5
Accumulator's unit branch                       0.0        +66.4
Combinational                                   +0.2       -12.0
Data power of the registers                     -0.2       -3.6
Everything else                                 -0.1       +0.9
Standard cells                                  +129.0     +180.8
=============================================== ========== ==========

The root of `clk` explains the idle difference. It holds seven 16x buffers
against two in the 150 MHz grade, and their internal power alone is 57 uW
more, because the tree builder put 16x buffers on short nets that lead to a
single gate (`clkbuf_leaf_1_clk` and `clkbuf_leaf_3_clk`, 21.4 uW each with
1 to 2 uW of load). The rest is wire, since the root reaches the bus stages at
both edges of a die 5% wider and taller and the registers' gates in the
middle. The tree reports a latency of 1.94 to 2.23 ns at the slow corner
(CTS-0901) and reaches the first gates 1.82 ns before its last register
(CTS-0927), so the root carries the delay that balances its own registers
and the bus stages' shallow branches against the deepest gated branches.
At partial load the accumulator's branch adds 66 uW, mostly wire and buffers,
because its slices stand in four channels across both macro columns.

Not measured
------------

The breakdown uses the typical corner with the check's parasitics and
activity, and books no glitch power. The ring clock's root was not studied
further: its 16 uW are below the idle margin's reach by layout alone.
