Run r13: whole sign-off of release 1.1 with the record
======================================================

This run is the whole sign-off with `--record` on the layout of release 1.1.
A fresh clone of commit 5bb9c73 with an empty build folder ran
`make handoff NUM_CORES=4` and then
`signoff run signoff/pembina_tde.toml --record`, beside the two release runs
of r14.

The run gave SIGNOFF PASS, with the DRC deck's extra rules (4,227 s). Its
record wrote the 20 figures of `runs/signoff.csv`, and they equal byte for
byte those that commit 5bb9c73 already holds. Those were written by a sign-off
run with `--record` on the checks that give the figures, on the layout of run
r12, so runs r12 and r13 measured the same figures.

::

   PASS  rebuilt      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 10 (all): rtl/tde_clock_control.sv:41: u_clock_control.sweep_work_last inverted
         note: survivor 90 (control): rtl/tde_candidates.sv:925: 'phase_q == FINISH' stuck at 0 ...
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 48 pin shapes on TopMetal1; VSS over its 48 pin shapes on TopMetal1
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 321 of 32242 compare points rest on 20000 random cycles ...
   PASS  drc          3 of 3 items passed, 4227 s
         note: density was not checked
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       2 of 2 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pembina_tde: 31 passed; not applicable: frozen, levels, record
   figures: ... synth_cells=36656 ... cell_area_um2=9.5592e+05 wire_length_um=3.2251e+06
            power_mw=16.287 period_ns=8.333 setup_slack_ns=0.79586 hold_slack_ns=0.067338
            timed_endpoints=43404 exceptions=20 ... die_aspect=1.5999

The two mutant survivors are those of release 1.0, which RTL assertions and
the two planted faults cover. Mutant 92, the third survivor of release 1.0,
is now found equivalent by the mutant check itself. The goals check passed
on all 14 of its items, the five targets of release 1.1 among them. The IR drop is 0.042% (0.503 mV) on each rail at
the sign-off workload of 16.29 mW.

The run left out nothing but the frozen and levels checks, which have nothing
to judge in this block, and the record comparison, which a recording run
does not make. The record check compared these figures in both runs of r14
and passed.
