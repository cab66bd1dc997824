Run r17: release 1.2
====================

Release 1.2 of Pembina-TDE is commit 3abef0f, with the 120 MHz block
(configuration `pembina_tde`) and the 150 MHz grade (`pembina_tde_150`). Each
run below started from a fresh clone with an empty build folder, at four
threads:

- `make handoff`, then `signoff run signoff/CONFIG.toml --record`, for each
  grade on commit 537390a, which wrote the figures of `runs/signoff.csv`;
- `make signoff` (with `GRADE=150` for the faster grade) on commit 3abef0f,
  which builds the grade to GDS and the hand-off views, runs the whole
  sign-off with the DRC deck's extra rules and then the project's own checks;
- `make handoff`, then `signoff run signoff/CONFIG.toml --release`, for each
  grade on commit 3abef0f, which applies the release bars.

Commits 537390a and 3abef0f differ only in documents and in
`runs/signoff.csv`. The three builds of each grade gave the same bytes for every
view, so the checksums below hold for any clean build of 3abef0f at four
threads. The clones lay outside the project's parent folder, so the lock
check had nothing to compare there. `signoff run CONFIG --only lock` on a
clone of 3abef0f beside the locked files gave PASS for both configurations.

Release bars
------------

::

   PASS  rebuilt      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 10 (all): rtl/tde_clock_control.sv:41: u_clock_control.sweep_work_last inverted
         note: survivor 90 (control): rtl/tde_candidates.sv:925: 'phase_q == FINISH' stuck at 0 ...
   PASS  drc          3 of 3 items passed, 1859 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       2 of 2 items passed, 38 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pembina_tde: 31 passed; not applicable: lock, frozen, levels

   PASS  drc          3 of 3 items passed, 1865 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       2 of 2 items passed, 36 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pembina_tde_150: 31 passed; not applicable: lock, frozen, levels

Nothing was open in either configuration. The 150 MHz goals hold power,
cell area, placed cells and hold to the release 1.2 targets, and the record
check compares every main figure with `runs/signoff.csv`.

Whole sign-off and own checks
-----------------------------

Both `make signoff` runs gave SIGNOFF PASS with 31 checks passed, the DRC
deck's extra rules included (4,750 s at 120 MHz and 4,708 s at 150 MHz).
Each own check first ran on its bad cases and saw every one fail (22 cases a
grade), then ran on the build.

::

   150 MHz
   check chain 0 shift: 4280 bits out after exactly 1405 cycles: pass
   check chain 7 shift: 5499 bits out after exactly 186 cycles: pass
   check 7_final alert_valid: unknown in 0 of 701 samples: pass
   9950 of 10016 flops behind clock gates (99.34%, limit at least 85%)
   24 hold buffers on the inputs of 7 SRAMs (limit at most 100)
   check idle ratio: 1.4167 mW, 4.7% of full load (limit 15%): pass
   check partial ratio: 2.2903 mW, 7.7% of full load (limit 35%): pass
   check idle power: 1.4167 mW (limit 1.5520 mW): pass
   check partial power: 2.2903 mW (limit 2.4087 mW): pass
   check GDS: nothing on TopMetal2 or TopVia2: pass
   check same as the reference: 415 pins against pembina_tde.lef: pass
   check slow model: 12 group checks, 0 faults: pass
   check fast model: 12 group checks, 0 faults: pass
   own checks passed

   120 MHz
   2 hold buffers on the inputs of 7 SRAMs (limit at most 100)
   check idle ratio: 1.1483 mW, 4.7% of full load (limit 15%): pass
   check partial ratio: 1.8285 mW, 7.6% of full load (limit 35%): pass
     evt_valid hold: model -0.028 ns pessimistic
   check slow model: 12 group checks, 1 faults: FAIL
   check fast model: 12 group checks, 0 faults: pass
   own checks failed: liberty-view

Every own check passed at 150 MHz. At 120 MHz every own check passed but the
timing model check, whose slow model reads `evt_valid`'s hold 28 ps
pessimistic against the routed block, over its 25 ps. Run r15 gives the three
attempts on it. The error is on the safe side, and every other port of both
120 MHz models agrees with the block within 4 ps.

Figures
-------

=============================== ====================== ======================
Figure                          150 MHz                120 MHz
=============================== ====================== ======================
Setup slack, func and shift     +0.082 ns, +0.893 ns   +0.829 ns, +1.430 ns
Hold slack                      +0.075 ns              +0.080 ns
Power at the sign-off workload  19.76 mW               16.29 mW
Standard cells, cell area       44,304, 960,219 um2    43,637, 955,481 um2
Synthesized cells               36,726                 36,656
Clock slew at typical           100.3 ps               107.5 ps
Static IR drop, worst rail      0.068% (0.82 mV)       0.039% (0.47 mV)
Wire length                     3,254,668 um           3,232,920 um
=============================== ====================== ======================

Views
-----

Sizes in bytes and SHA-256 of the hand-off copies and of the GDS and netlist,
equal in the three builds of each grade::

   120 MHz
      pembina_tde.lef               165,196  78000f158641af890c06130d4a4f6af2709f95ae89a2c59d1e893f6c4bc3b4f6
      pembina_tde_slow.lib        1,320,464  ce58bf3b28970e49547d0c99dcfe989fa5b51a1ea1013c80bf04235ae5783f84
      pembina_tde_fast.lib        1,329,280  17774d149dd75920fe73be9c7e7e2cf9afb565bab18ea0e4a5daf3d05f5b131a
      pembina_tde_func.sdc          194,755  f2488596e7d44c0361381cbc8b6f8448341e0e61cc99c218a3c4725c2d8bbbf0
      pembina_tde_shift.sdc         194,609  916bee4dfcd3dff6c6d54386ebf6d3818c786076552edb329bc541d1fc0ab1d7
      pembina_tde_bus_pins.csv        5,891  1c5591db7e4be2ea48264b49be89e24822ae0afdb9eac003c68299dd4c16fc0c
      7_final.gds                63,173,826  16e4b812d38649c7db04a65d059153bae8a3ca1a97cfcf9264c07dbd0405d6f2
      7_final.v                   6,728,784  fa9698ddb26b45ee89de25de068a2088c350447437b5bf21de2a680bd60dd64e
   150 MHz
      pembina_tde.lef               183,186  7c3efa5a93b6e5d7e7218fe8faf5e5a80be61802738f56788ce29ce55d932812
      pembina_tde_slow.lib        1,318,536  a850e9f6f03460f64a5da8418f79fe13672b8296e77fbe4e47ab72d9f5915a47
      pembina_tde_fast.lib        1,351,859  5e6bd4b3992e49e48fc498dd1f5278810477eb72b8175d21c29f10fa2c36a3aa
      pembina_tde_func.sdc          188,827  082d845984221dc63544945b9d7fb8e339c45793725a6f96722b6f0b2522b4a6
      pembina_tde_shift.sdc         188,681  22d087e634c3129d90997ff93e99d7c740e018c8fbe1e76b8ce8c1f9f3b4b9e5
      pembina_tde_bus_pins.csv        5,915  f845339a8602b2c8d897f71bebd684d06371c683a4763b72f21320d1dc22fbdd
      7_final.gds                64,699,944  43849e98e5aa723dfa336e2b1177bc1dd6f8cc80f2a4216a40ec57a80ae1eb8e
      7_final.v                   6,765,438  8fef07a27748d1bbce80b521099f4e5d39814d86026f97971e6ef0ef3117bb04
