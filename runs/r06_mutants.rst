Run r06: the four surviving mutants
===================================

Run r03 left four mutants alive, each explained there by a behaviour that the
interface specification did not define. This run gives two of those
behaviours a rule, checks the rules, and reruns the sign-off set of CI
(`signoff run signoff/pembina_tde.toml --only
lock,design,bench,mutants,coverage`). The draw is the same as in r03, so the
rows below compare like with like.

============================ ================= =================
Draw                         Before (r03)      After (r06)
============================ ================= =================
All modules                  28 of 30          29 of 30
Control logic                18 of 20          18 of 20
Line coverage                99.678 %          99.678 %
Branch coverage              98.936 %          98.936 %
Bench, twelve runs           27.6 s            29.3 s
============================ ================= =================

::

   PASS  bench        16 of 16 items passed, 29 s
   PASS  coverage     3 of 3 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 247 s
   all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   4,all,caught,"test=random,seed=1","rtl/tde_aspect.sv:107: 's1_valid & ~s2_free' inverted, ..."
   10,all,survived,,rtl/tde_clock_control.sv:41: u_clock_control.sweep_work_last inverted
   90,control,survived,,"rtl/tde_candidates.sv:883: 'phase_q == FINISH' stuck at 0 ..."
   92,control,survived,,"rtl/tde_sweep.sv:117: u_sweep.slot[8] stuck at 0 ..."

Stage-1 stall term of the aspect corrector (mutant 4)
------------------------------------------------------

The mutant inverts `s1_valid & ~s2_free` in the prediction that sets
`evt_ready`. It raises `evt_ready` into a full input path one cycle before the
accumulator's slot, and lowers it after an event enters an empty input
register while the accumulator input is about to fill. No event is lost, so only a
cycle-exact rule could see it. The interface specification now says exactly
when `evt_ready` is high (Events, When `evt_ready` is high): three places,
the accumulator's slot in alternate cycles, the marker's wait for the back
end, and the rise at the 515th edge after `rst_n`. The port checker follows
every state of the input path that the ports leave open (slot phase after an
empty cycle, dropped events, marker release) and fails when none explains the
observed `evt_ready`. It is caught now. Run on the mutated RTL, the checker
failed five of the twelve runs (detect, aspect, rotation and both random
runs), for example::

   ERROR 355732.6 ns: evt_ready is 0, the input path allows only 1 (states E-M/0)

Sweep gate held one cycle past the work (mutant 10)
---------------------------------------------------

The mutant stops the sweep's clock one cycle early and then runs it while the
sweep is idle. The sweep's registers hold in those cycles, so nothing changes
at the ports. The specification now gives the rule for every unit gate
(Clock gating, Unit gates): the enable is high exactly in the two cycles after
the unit's work. Assertions in `tde_clock_control` check all five enables in
every cycle. On the mutated RTL every run fails 233 ns after the start::

   [233000] %Error: tde_clock_control.sv:72: Assertion failed in tde_tb.dut.u_clock_control: 'assert' failed.

The sign-off's mutant check still counts it as a survivor. It does not
simulate the RTL: it reads the design with `read_slang --ignore-assertions`,
removes every formal cell (`chformal -remove`), flattens it and runs the
testbench on the Verilog that it writes back (`mutants/mutated.v`, which
holds no assertion). No assertion form placed in the RTL reaches that
simulation, and the testbench may not look inside the block, so an internal
check cannot kill this mutant in the mutant check.

The same change is planted as a sign-off fault instead
(`tests/faults/sweep_gate_held.patch`, with `fails = "bench"`). The faults
check applies it to a copy of the project and runs the bench on the RTL with
its assertions, and all twelve runs fail::

   pass sweep_gate_held: caught by bench:run/test=workload: %Error: tde_clock_control.sv:72: Assertion failed in tde_tb.dut.u_clock_control: 'assert' failed.

Candidate busy in the list hand-off cycle (mutant 90)
-----------------------------------------------------

The mutant drops `cand_busy` in the cycle in which the candidate unit offers
its list (`list_valid`). The matcher's busy flag is registered and rises one
cycle later, so the back end would look idle for that cycle. The bank clear
hides it at the ports: it starts at the end of the candidate pass and takes
512 cycles, and the hand-off follows at most 16 cycles after the clear starts
(the 14 divider steps of the last centroid and two phase steps), so
`clear_busy` holds STATUS, the marker gate and the accumulator's clock in that
cycle. The specification now says that the candidate unit is busy through the
hand-off, and an assertion in `tde_candidates` (`list_valid |-> cand_busy`)
fails all twelve runs on the mutated RTL. For the reason given under mutant
10, the sign-off's mutant check cannot see that assertion, and the mutant
survives there. No proof of equivalence was made.

The mutant is planted as the fault `tests/faults/cand_busy_early.patch`, in
which the `phase_q == FINISH` term of `cand_busy` is replaced by `1'b0`. The
faults check fails all twelve runs on it::

   pass cand_busy_early: caught by bench:run/test=workload: %Error: tde_candidates.sv:889: Assertion failed in tde_tb.dut.u_candidates: 'assert' failed.

Slot counter bit 8 in the hold branch (mutant 92)
-------------------------------------------------

In the flattened design the mutant clears bit 8 of `slot` on the hold path of
`else if (sweep_active && slot <= FINAL_SLOT)`. That path is taken only while
the sweep is idle or past slot 513, and `slot` ends each sweep at 514, so bit
8 should already be 0 there. The mutated RTL passes all twelve runs.

A first proof attempt on the whole `tde_sweep` with `abc pdr` was still open
at frame 484 after 15 minutes and proved nothing. The proof that followed
cuts the problem down to the sweep's control cone. The harness in
`formal/sweep_slot/` instantiates `tde_sweep` at one lane, replaces the clock
gate, the line buffer and the lane by cut cells whose outputs are free, and
keeps 316 cells with 24 flops. It treats the gated unit clock as the only
clock, which is sound because every register in the cone is clocked by
`unit_clk` with the asynchronous `rst_n`. A cycle counter from the accepted
start pins every control register to an exact function of the count (preload
of 43 cycles, main loop at `8 * slot + phase`, the valid delay line, the
output row and column, `cell_last` and `sweep_done`), and summary invariants
state that `slot <= 514`, that `slot` is 0 or 514 while the sweep is not
active, and that `cell_valid && cell_last` implies `slot >= 512`. All of them
are proved together with the main property by k-induction::

   make proof-sweep-slot      (SymbiYosys, smtbmc z3, prove mode, depth 4)
   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

The proof takes about 2 seconds and runs in CI. In every reachable state
either reset, a start, the preload branch or the main-loop branch overrides
the mutated mux, or `slot[8]` is 0, in which case the mutated value
`{slot[9], slot[8] & ~on, slot[7:0]}` equals `slot`. The mutant therefore has
the same next state as the design in every reachable state, and it is listed
as proved equivalent. The sign-off's own equivalence attempt for survivors
runs for about a minute from a start of zeros and did not decide it, so its
count still shows a survivor.

`make proof-sweep-slot-fail` runs the same harness with a false claim (bit 8
of `slot` is never 1) under `abc bmc3` and passes only when the claim breaks.
It breaks at frame 2093, where the schedule puts slot 256, after about two
minutes. The proof also failed, as it should, when the expected `cell_last`
time was moved by one cycle and when the property named `slot[9]` instead of
`slot[8]`. A cross-check with `abc pdr` had not finished at frame 146 after
10 minutes and claims nothing.

Checks on the assertion form
----------------------------

The assertions are concurrent properties with `disable iff` and `$past`, the
form that the RTL already used. Synthesis of the changed RTL gave
`build/pembina_tde/1_synth.v` identical byte for byte to the netlist of the
released build (SHA-256 382ce466...d5cde829 for both). The design check of the
sign-off accepted the files, both simulators passed every run
(`tools/run_bench.sh`: 13 passed, Verilator runs 30.1 s on a shared machine),
the four-state reset check passed on the RTL and on the final netlist, and
`make equiv` proved the placed netlist equal to the RTL with the assertions in
it (EQUIVALENT, exit 0).

What stays open
---------------

Mutants 10, 90 and 92 survive the sign-off's mutant check, which stays above
both bars (29 of 30 and 18 of 20 in `make ci-signoff` after the faults were
added). Mutants 10 and 90 change nothing at the ports, and the mutant check
will keep counting them as survivors because it cannot see assertions. The
faults check, which runs in the whole sign-off but not in the CI set, shows
the bench catching both. It needs no build and took 34 to 46 s alone,
including a clean bench run::

   PASS  faults       2 of 2 items passed, 34 s

You can repeat it with `signoff run signoff/pembina_tde.toml --only faults
--out build/signoff/faults`. Mutant 92 is proved equivalent by
`make proof-sweep-slot`, which CI runs, and the mutant check still counts it
as a survivor because its own proof stops after about a minute.
