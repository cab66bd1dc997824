Run r30: the scan capture mode on the released layouts
=========================================================

Release 1.7 times a third mode, `capture`, on the final layouts of all three
blocks as they were released: the 120 MHz block and the 150 MHz grade of
release 1.4 and the derivative of release 1.6. No layout changed. Each run
below was `signoff run signoff/CONFIG.toml --only timing,crossings` with the
capture mode added to the configuration, and `make capture-paths` on the same
layout with the sign-off's extracted parasitics.

First constraints
-----------------

The first capture constraints let the tester switch `scan_en` and both
resets from 0 to 8 ns after either clock's mean arrival, and bounded the
path from each reset pin into the other domain's view synchronizer by a
maximum delay of one core period, as in `func`. Slack failed on every block,
the other timing checks and the crossings passed::

   fail setup/capture/slow_1p08V_125C: -4.4669 ns (at least 0), rst_n to
        u_ring_node.u_core_up_sync.meta$_DFF_PP0_/D; 2 of 31202 endpoints miss
   fail hold/capture/slow_1p08V_125C: -0.88958 ns (at least 0), scan_en to
        u_candidates.g_open[31].s[1]$_DFF_P_/SCE; 593 of 31050 endpoints miss
   fail hold/capture/fast_1p32V_m40C: -0.40025 ns (at least 0), scan_en to
        u_candidates.g_open[31].s[6]$_DFF_P_/SCE; 752 of 31050 endpoints miss

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - 120 MHz block
     - 150 MHz grade
     - Derivative
   * - Hold from `scan_en`, slow / fast
     - -0.890 / -0.400 ns, up to 752 endpoints
     - -0.535 / -0.271 ns, up to 467
     - -0.115 / -0.130 ns, up to 52
   * - Setup from `rst_n` into the ring's view synchronizer, slow
     - -4.467 ns
     - -6.054 ns
     - -5.216 ns

Every failing hold path started at `scan_en` timed against `ring_clk` and
ended at a `clk` flop's scan enable. The ring clock reaches its registers at
0.59 ns at the slow corner of the 120 MHz block and the core clock reaches
the core's at 2.0 to 2.2 ns, behind up to three gates, so a `scan_en` that
switched right after the ring clock's edge reached the core's scan muxes
before their own edge. The paths timed against `clk` passed. The setup
misses came from the maximum delay, which counts from the pin and so took in
the 8 ns input delay ahead of a path of 4.4 to 4.7 ns.

The fix is in the test interface. The tester switches no input within 5 ns
of the edge at the clock pins, and the constraints time `scan_en` and the
resets 4 to 8 ns after each clock's mean arrival, which trails the pins by
at most 0.70 ns for `ring_clk`.
A reset is pulsed only in a capture of its own clock, so it is a tester input
timed against both clocks, as `scan_en` is, and the maximum delay on its path
into the other domain was dropped. No layout change was needed.

Final constraints
-----------------

With `flow/constraints/capture.sdc` as committed, slack, clocks, electrical,
sdc, constrained, exceptions and crossings passed on all three layouts
(commit d50abbe). The 120 MHz block and the 150 MHz grade were then recorded
with `--record --only timing`::

   PASS  slack        57 of 57 items passed, 200 s
   figures: period_ns=8.333 setup_slack_ns=0.82891 hold_slack_ns=0.079791
            timed_endpoints=75819 exceptions=21 excepted_endpoints=1756

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Capture, worst slack
     - 120 MHz block
     - 150 MHz grade
     - Derivative
   * - Setup, slow / fast
     - +1.427 / +5.855 ns
     - +0.893 / +4.586 ns
     - +1.017 / +4.607 ns
   * - Hold, slow / fast
     - +0.234 / +0.080 ns
     - +0.224 / +0.075 ns
     - +0.161 / +0.076 ns
   * - Recovery, slow / fast
     - +26.945 / +29.705 ns
     - +26.126 / +29.569 ns
     - +26.171 / +29.466 ns
   * - Removal, slow / fast
     - +2.996 / +3.591 ns
     - +3.061 / +3.557 ns
     - +2.993 / +3.611 ns
   * - Port registers, `clk`, slow
     - 0.436 ns from the mean (1.2 ns allowed)
     - 0.722 ns
     - 0.429 ns

The worst setup of every block is a ring request bundle into the core's
answer registers, under the crossing bound of one core period. The worst hold
is the same SRAM write data or lane path as in `func`, so the block's worst
hold figure did not move.

Paths that only the capture mode times
--------------------------------------

`make capture-paths` (`flow/reports/capture_paths.tcl`) reported these on
the same layouts and parasitics. `scan_en` drives 10,016 scan mux selects
and 207 gate test enables in the released grades, 10,026 and 218 in the
derivative.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path, worst slack at slow / fast
     - 120 MHz block
     - 150 MHz grade
     - Derivative
   * - `scan_en` to a scan mux select, hold
     - +3.111 / +3.601 ns
     - +3.465 / +3.729 ns
     - +3.885 / +3.871 ns
   * - `scan_en` to a gate's test enable, hold
     - +3.656 / +3.839 ns
     - +3.876 / +3.919 ns
     - +4.418 / +4.083 ns
   * - `scan_en` to `clk`, setup
     - +20.351 / +27.461 ns
     - +21.795 / +27.861 ns
     - +21.642 / +27.894 ns
   * - `rst_n` to the ring's view synchronizer, setup
     - +26.791 / +29.313 ns
     - +26.865 / +29.381 ns
     - +27.748 / +29.647 ns
   * - `rst_n` to the gates' enables, hold
     - +4.662 / +4.233 ns
     - +5.073 / +4.362 ns
     - +4.667 / +4.263 ns
   * - A reset pulse through the flops' clear arcs, setup
     - +19.727 / +21.704 ns
     - +19.703 / +21.707 ns
     - +18.986 / +21.417 ns

Each worst `scan_en` hold path is timed against `ring_clk` and ends in the
core. The last row is a path that sign-off's timing does not follow: a reset
asserted in the capture cycle changes every reset flop's output, and the
report follows that arc only because it enables it. Its worst paths end at
`evt_ready` and `ring_out_data`.

Scan capture check
------------------

`make scan-capture` traced the chains of each final netlist, mapped every
chain flop to its RTL register bit, loaded one random pattern (seed 1) and
ran six captures from it against the RTL started from the same state, with
the tester's timing at the pins. Seeds 2 and 3 passed on the derivative as
well, and on all three blocks with the bench's first timing (`scan_en` at
2 ns and the reset pulse from 3 to 6 ns, review row R83).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 120 MHz block
     - 150 MHz grade
     - Derivative
   * - Chain flops, all mapped to the RTL
     - 10,016
     - 10,016
     - 10,026
   * - Flops compared in each capture, masked for SRAM outputs
     - 9,568, 448
     - 9,568, 448
     - 9,578, 448
   * - Mismatches in every capture
     - 0
     - 0
     - 0
   * - Flops that the `clk` capture changed, gates closed in it
     - 1,841, 74 of 207
     - 416, 80 of 207
     - 697, 94 of 218
   * - Bypass of `u_rst_sync` tied to the synchronizer
     - 4,162 mismatches after a `rst_n` pulse
     - 3,615
     - 4,093
   * - The largest closed gate tied open
     - 641 mismatches, `u_candidates.u_unit_gate`
     - 1,191, `u_candidates.u_unit_gate`
     - 970, `u_sweep.u_gate_ring`

The planted bypass fault breaks the load too, because the reset synchronizer's
flops are in the chains and a bypass that takes them lets the shifted bits
reset the core. The check found 47 flops (48 in the derivative) that store a
register that resets to 1 inverted (review row R85), 16 register bits that
synthesis removed because nothing reads them, and the chain record's two old
names (row R86).

Not checked
-----------

- A capture of both clocks at one edge is not timed. The crossings have no
  hold relation, and the specification allows one clock per capture.
- The crossing bundles' hold exceptions also cut hold into the catalog SRAM
  and its gate in shift and capture, where the clocks run in phase. The
  SRAMs' contents and read data are undefined after a load, and the
  specification and the capture check treat them so.
- The paths through the clear arcs are timed by the project's report only.
- The tester timing at the pins rests on the mean clock arrivals of these
  layouts (0.26 to 0.70 ns for `ring_clk` and 0.86 to 2.14 ns for `clk`).
