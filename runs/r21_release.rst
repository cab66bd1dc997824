Run r21: release 1.4
====================

Release 1.4 of Pembina-TDE is commit 2cbe443, with the 120 MHz block
(configuration `pembina_tde`) and the 150 MHz grade (`pembina_tde_150`), each
carrying the ring service fix of run r20 as a metal-only change of release
1.3's layout. Each run below started from a fresh clone of 2cbe443 beside the
project's checkout, with an empty build folder, at four threads, all four
side by side:

- `make signoff` (with `GRADE=150` for the faster grade), which builds the
  grade to release 1.3's final layout, runs the metal fix, builds the
  hand-off views, runs the whole sign-off with the DRC deck's extra rules and
  then the project's own checks;
- `make handoff`, then `signoff run signoff/CONFIG.toml --release`, for each
  grade, which applies the release bars.

Commit 2cbe443 differs from commit 3107463, on which run r20 recorded the
figures of `runs/signoff.csv`, in the ring crossing proof, the checks of the
masks, the tool notes, the documents, the run records, and the Makefile's
prerequisites of `make handoff` and `make signoff`, none of which changes a
built layout: every build of a grade, in these clones and in the working
build of run r20, gave the same bytes for the final GDS, the netlist and every
hand-off view. Every clone rebuilt release 1.3's final layout with run r19's
checksums before the fix.

Two earlier starts of these runs, from commits f1a8754 and 9cbf68b, stopped
at once: `make signoff` and `make handoff` did not build the release 1.4
RTL's netlist that sign-off compares the layout with, and then named it by a
variable that the Makefile sets further down. Commit 2cbe443 mends both.

Release bars
------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  bench        16 of 16 items passed, 88 s
   PASS  frozen       15 of 15 items passed, 880 s
   PASS  mutants      2 of 2 items passed, 1604 s
   PASS  drc          3 of 3 items passed, 2385 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        16 of 16 items passed, 0 s
   PASS  faults       2 of 2 items passed, 50 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pembina_tde: 33 passed; not applicable: levels

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  bench        16 of 16 items passed, 63 s
   PASS  frozen       15 of 15 items passed, 690 s
   PASS  mutants      2 of 2 items passed, 1266 s
   PASS  drc          3 of 3 items passed, 2003 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        15 of 15 items passed, 0 s
   PASS  faults       2 of 2 items passed, 34 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pembina_tde_150: 33 passed; not applicable: levels

Nothing was open in either configuration, and the frozen check held both
layouts to release 1.3's with no exception. The clones lay beside the
project's checkout, so the lock check compared them with the locked files.

The 150 MHz release bars were first started beside the three other runs and
stopped by hand after the IR check, when the machine ran short of memory and
the kernel had killed the 120 MHz grade's sign-off (below). They ran again
from the start in the same clone, whose stages were all up to date, once the
120 MHz release bars had passed, and that run is the one above.

Whole sign-off and own checks
-----------------------------

`make signoff` gave SIGNOFF PASS with 33 checks passed for both grades, the
DRC deck's extra rules included, and every own check passed in both. Each own
check first ran on its bad cases and saw every one fail, then ran on the
build.

::

   120 MHz
   PASS  drc          3 of 3 items passed, 4360 s
   SIGNOFF PASS pembina_tde: 33 passed; not applicable: levels
   check chain 0 shift: 4280 bits out after exactly 1405 cycles: pass
   check chain 7 shift: 5499 bits out after exactly 186 cycles: pass
   check 11_final alert_valid: unknown in 0 of 701 samples: pass
   9950 of 10042 flops behind clock gates (99.08%, limit at least 85%)
   2 hold buffers on the inputs of 7 SRAMs (limit at most 100)
   check idle ratio: 1.1488 mW, 4.8% of full load (limit 15%): pass
   check partial ratio: 1.8291 mW, 7.6% of full load (limit 35%): pass
   check idle power: 1.1488 mW (limit 1.2417 mW): pass
   check partial power: 1.8291 mW (limit 1.9271 mW): pass
   check GDS: nothing on TopMetal2 or TopVia2: pass
   check same as eco/metal_fix/reference/pembina_tde.lef: 415 pins against pembina_tde.lef: pass
   check slow model: 12 group checks, 0 faults: pass
   check fast model: 12 group checks, 0 faults: pass
   own checks passed

::

   150 MHz
   PASS  drc          3 of 3 items passed, 5389 s
   SIGNOFF PASS pembina_tde_150: 33 passed; not applicable: levels
   check chain 0 shift: 4280 bits out after exactly 1405 cycles: pass
   check chain 7 shift: 5499 bits out after exactly 186 cycles: pass
   check 11_final alert_valid: unknown in 0 of 701 samples: pass
   9950 of 10042 flops behind clock gates (99.08%, limit at least 85%)
   24 hold buffers on the inputs of 7 SRAMs (limit at most 100)
   check idle ratio: 1.4170 mW, 4.8% of full load (limit 15%): pass
   check partial ratio: 2.2907 mW, 7.7% of full load (limit 35%): pass
   check idle power: 1.4170 mW (limit 1.5520 mW): pass
   check partial power: 2.2907 mW (limit 2.4087 mW): pass
   check GDS: nothing on TopMetal2 or TopVia2: pass
   check same as views/pembina_tde.lef: 415 pins against pembina_tde.lef: pass
   check same as eco/metal_fix/reference/150/pembina_tde.lef: 415 pins against pembina_tde.lef: pass
   check slow model: 12 group checks, 0 faults: pass
   check fast model: 12 group checks, 0 faults: pass
   own checks passed

The first `make signoff` of the 120 MHz grade, with four runs side by side,
was killed by the kernel for memory after its IR check, and the own checks
that followed were stopped by hand. It was run again in the same clone,
whose stages were all up to date, beside two runs, and that run is the one
above.

Views
-----

Sizes in bytes and SHA-256 of the hand-off copies and of the GDS and netlist
of release 1.3 (`9_final`, which the fix starts from) and of release 1.4
(`11_final`), equal in every build of each grade and, for the views, to the
committed copies::

   120 MHz
      pembina_tde.lef                  165,197  7ae7ff4df0e6ff55e128acc722fcc1707d4aa1e79e213ab7bced5d43804b82f2
      pembina_tde_slow.lib           1,320,813  a5caeb911452f7cbda68c354285fcda807c1d129912b12c4c5dbba38f8987549
      pembina_tde_fast.lib           1,329,638  c9ea22f10506770a6dc1310cfaa71dfa5521c317c586f502a4c38ff2fe46e22a
      pembina_tde_func.sdc             193,389  f61ab69e22ba54876452444fe8085bff877a9f3d3e74c9864ab00aade7f9017a
      pembina_tde_shift.sdc            193,243  830131ee6f152067a7c148785ae058ef19156264c14c342af8982623e27c2d11
      pembina_tde_bus_pins.csv           5,891  1c5591db7e4be2ea48264b49be89e24822ae0afdb9eac003c68299dd4c16fc0c
      9_final.gds                   63,287,382  b28a1d13ef69e6318682afa9b3e5f8a86031d58f3bfa00d50130476b8ce31198
      9_final.v                      6,749,877  88b96e9e11a70a4945148108c54d0a7037045b5660d40caae2cd8ab17f7316eb
      11_final.gds                  63,290,748  dbe1fe381328539aa7c5cecacc5c4b24e058c56dcd4776d0095ee51db11f3027
      11_final.v                     6,749,971  2d78227af46ecaa96eb96503fda2f8186ba9a14e5e58ce8cbb6a38ec5c3aa1fa
   150 MHz
      pembina_tde.lef                  183,186  7c3efa5a93b6e5d7e7218fe8faf5e5a80be61802738f56788ce29ce55d932812
      pembina_tde_slow.lib           1,318,574  a67f309d81e401e8fad6eac24a2c29a812e6f4e6da8a5a7b303d363fd467493a
      pembina_tde_fast.lib           1,351,478  e6ee43fb3afd14c440d2c766557125150d90092c4e6fd23bef0671c5013a827b
      pembina_tde_func.sdc             189,957  1fbcbf1add786a18a35f215a26646455accfea299b486b186e953deb76b7d1e7
      pembina_tde_shift.sdc            189,811  cb57fdd02668a157e95f84e61c02748b98f805a03064fa536ff5a03d1c93e7d3
      pembina_tde_bus_pins.csv           5,915  f845339a8602b2c8d897f71bebd684d06371c683a4763b72f21320d1dc22fbdd
      9_final.gds                   64,812,058  dd4de427e3500779cfe2d4ba926eb018cde88264ea1e934cc0adacee9a6a7ad2
      9_final.v                      6,786,531  1471c9b9ccf586782f589e2c3c0a38e4dabb7f06f7c1285933ef55252801688a
      11_final.gds                  64,816,846  d7916aab0ac79a3cd31b0162f48227bad120f6301695159af4c405419dfba28f
      11_final.v                     6,786,625  d6dd52f9730a5ee13b9cf76d9a122882113fe69c163b3d3fee8ba17c7d04f386

Both abstracts are byte for byte release 1.3's (run r19). The release 1.3
layouts carry run r19's checksums.
