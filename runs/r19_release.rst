Run r19: release 1.3
====================

Release 1.3 of Pembina-TDE is commit 538af82, with the 120 MHz block
(configuration `pembina_tde`) and the 150 MHz grade (`pembina_tde_150`), each
carrying the ring handshake change of run r18 on release 1.2's layout. Each
run below started from a fresh clone of 538af82 with an empty build folder,
at four threads, all four side by side:

- `make signoff` (with `GRADE=150` for the faster grade), which builds the
  grade to release 1.2's final layout, runs the change stages, builds the
  hand-off views, runs the whole sign-off with the DRC deck's extra rules and
  then the project's own checks;
- `make handoff`, then `signoff run signoff/CONFIG.toml --release`, for each
  grade, which applies the release bars.

Commit 538af82 differs from commit 105401b, on which run r18 recorded the
figures of `runs/signoff.csv`, in documents, run records, the race bench's
cut read case, the picture target and the change stage's closing guard, none
of which changes a built layout: every build of a grade, in these clones and
in the working build of run r18, gave the same bytes for the final GDS, the
netlist and every hand-off view. The clones lay outside the project's parent
folder, so the lock check had nothing to compare there. `signoff run
CONFIG --only lock` on a clone beside the locked files gave PASS for both
configurations.

Release bars
------------

::

   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  frozen       7 of 7 items passed, 801 s
           note: placement: frozen.except allows 9 changes
           note: clock_tree: frozen.except allows 30 changes
   PASS  mutants      2 of 2 items passed, 1567 s
   PASS  drc          3 of 3 items passed, 2278 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       2 of 2 items passed, 35 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pembina_tde: 32 passed; not applicable: lock, levels

   PASS  frozen       7 of 7 items passed, 936 s
   PASS  drc          3 of 3 items passed, 2297 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pembina_tde_150: 32 passed; not applicable: lock, levels

Nothing was open in either configuration, and the frozen check held both
layouts to release 1.2's.

Whole sign-off and own checks
-----------------------------

`make signoff` gave SIGNOFF PASS with 32 checks passed for both grades, the
DRC deck's extra rules included (4,384 s at 120 MHz and 3,228 s at 150 MHz),
and every own check passed in both.
Each own check first ran on its bad cases and saw every one fail, then ran
on the build.

::

   120 MHz
   PASS  drc          3 of 3 items passed, 4384 s
   SIGNOFF PASS pembina_tde: 32 passed; not applicable: lock, levels
   check chain 0 shift: 4280 bits out after exactly 1405 cycles: pass
   check chain 7 shift: 5499 bits out after exactly 186 cycles: pass
   check 9_final alert_valid: unknown in 0 of 701 samples: pass
   9950 of 10042 flops behind clock gates (99.08%, limit at least 85%)
   2 hold buffers on the inputs of 7 SRAMs (limit at most 100)
   check idle ratio: 1.1487 mW, 4.7% of full load (limit 15%): pass
   check partial ratio: 1.8290 mW, 7.6% of full load (limit 35%): pass
   check idle power: 1.1487 mW (limit 1.2417 mW): pass
   check partial power: 1.8290 mW (limit 1.9271 mW): pass
   check GDS: nothing on TopMetal2 or TopVia2: pass
   check same as eco/reference/pembina_tde.lef: 415 pins against pembina_tde.lef: pass
   check slow model: 12 group checks, 0 faults: pass
   check fast model: 12 group checks, 0 faults: pass
   own checks passed

::

   150 MHz
   PASS  drc          3 of 3 items passed, 3228 s
   SIGNOFF PASS pembina_tde_150: 32 passed; not applicable: lock, levels
   check chain 0 shift: 4280 bits out after exactly 1405 cycles: pass
   check chain 7 shift: 5499 bits out after exactly 186 cycles: pass
   check 9_final alert_valid: unknown in 0 of 701 samples: pass
   9950 of 10042 flops behind clock gates (99.08%, limit at least 85%)
   24 hold buffers on the inputs of 7 SRAMs (limit at most 100)
   check idle ratio: 1.4170 mW, 4.7% of full load (limit 15%): pass
   check partial ratio: 2.2906 mW, 7.7% of full load (limit 35%): pass
   check idle power: 1.4170 mW (limit 1.5520 mW): pass
   check partial power: 2.2906 mW (limit 2.4087 mW): pass
   check GDS: nothing on TopMetal2 or TopVia2: pass
   check same as views/pembina_tde.lef: 415 pins against pembina_tde.lef: pass
   check same as eco/reference/150/pembina_tde.lef: 415 pins against pembina_tde.lef: pass
   check slow model: 12 group checks, 0 faults: pass
   check fast model: 12 group checks, 0 faults: pass
   own checks passed

The first `make signoff` of the 150 MHz grade, with four runs side by side,
was killed by the kernel for memory after its IR check, and the own checks
that followed passed. It was run again alone in the same clone, whose stages
were all up to date, and that run is the one above.

Views
-----

Sizes in bytes and SHA-256 of the hand-off copies and of the GDS and netlist,
equal in every build of each grade and to the committed views::

   120 MHz
      pembina_tde.lef                 165,197  7ae7ff4df0e6ff55e128acc722fcc1707d4aa1e79e213ab7bced5d43804b82f2
      pembina_tde_slow.lib          1,320,849  ac3859d8382491b7bb432fff735c400fbc7d9b7881bd3379a26ff280c001ba81
      pembina_tde_fast.lib          1,329,617  6f9aef30aafa17e85329c618b8571d172883577bc9ea40608f20f5338d4fe199
      pembina_tde_func.sdc            193,189  edec23dabe6258187a3b9189dc91c27d945191f019ecd83b59109ddee4743d1a
      pembina_tde_shift.sdc           193,043  d8c403fd043283295a893313ec4d3abc32e1e3d3464ebad94d569683a677862a
      pembina_tde_bus_pins.csv          5,891  1c5591db7e4be2ea48264b49be89e24822ae0afdb9eac003c68299dd4c16fc0c
      9_final.gds                  63,287,382  b28a1d13ef69e6318682afa9b3e5f8a86031d58f3bfa00d50130476b8ce31198
      9_final.v                     6,749,877  88b96e9e11a70a4945148108c54d0a7037045b5660d40caae2cd8ab17f7316eb
   150 MHz
      pembina_tde.lef                 183,186  7c3efa5a93b6e5d7e7218fe8faf5e5a80be61802738f56788ce29ce55d932812
      pembina_tde_slow.lib          1,318,583  2e5cbc2ae68bffd4c448b364b1c05a3362914836d0669a376994ffafa3fe6ed0
      pembina_tde_fast.lib          1,351,669  893d8529635c315583b98666bbd75123384c8ba6fd2756386110be04013a64fa
      pembina_tde_func.sdc            190,357  7c183ad343d0a8e0c60b08fe7b55473042b9568fd8cc19c604a792ff996c92cd
      pembina_tde_shift.sdc           190,211  4db68353bd12e39ca355c0bbb14006a6959cf076539c8055c80fcd340fd37eb6
      pembina_tde_bus_pins.csv          5,915  f845339a8602b2c8d897f71bebd684d06371c683a4763b72f21320d1dc22fbdd
      9_final.gds                  64,812,058  dd4de427e3500779cfe2d4ba926eb018cde88264ea1e934cc0adacee9a6a7ad2
      9_final.v                     6,786,531  1471c9b9ccf586782f589e2c3c0a38e4dabb7f06f7c1285933ef55252801688a

The 150 MHz abstract is byte for byte release 1.2's (run r17). The 120 MHz
abstract differs from release 1.2's only in the antenna figures of
`evt_valid`.
