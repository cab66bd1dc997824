Run r03: mutant check of the testbench
======================================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 caught. The first run, on the bench as
first written, caught 24 and 17.

========================= ================= =================
Draw                      Before            After
========================= ================= =================
All modules               24 of 30          28 of 30
Control logic             17 of 20          18 of 20
========================= ================= =================

The survivors of the first run showed what the bench did not look at. It
printed `SWEEP_CYCLES` but never checked it, it never sent maxima into an
empty or a full candidate list in the last row, it did not place the lowest
S at chosen list entries, and it had no sources at the exact significance
threshold, so one inverted bit of the lane's product tree went unseen. The
bench now checks `SWEEP_CYCLES` against 4096 / LANES to 4096 / LANES + 100
after every sweep, and the crowded run has phases for each of the other
cases, with `MAXIMA` compared with the model after each sweep.

Four mutants survive. Each was run with the ports recorded in every cycle of
all twelve runs, with and without the mutant.

- `tde_aspect`, stage-1 stall term inverted: only the cycles in which
  `evt_ready` is high change. No event is lost or doubled and the sustained
  rate stays at one event every two cycles, which is all the interface
  specifies. A test would need a cycle-exact rule for `evt_ready`.
- `tde_clock_control`, the sweep's last-work term inverted: the sweep clock
  stops one cycle early and then runs while idle. Nothing in the sweep
  changes in that cycle, and the port traces are identical.
- `tde_candidates`, the finish term of `cand_busy` stuck at 0: `cand_busy`
  falls a cycle early, but the bank clear is always running then, so
  STATUS, the marker gate and the clock enables do not change.
- `tde_sweep`, bit 8 of the slot counter stuck at 0 in its hold branch: the
  branch only runs when that bit is already 0.
