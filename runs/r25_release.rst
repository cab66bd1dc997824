Run r25: release 1.5
====================

Release 1.5 is commit 40f64d0. It adds the split-bank derivative and
leaves both grades of release 1.4 as they were. Every run below used a clean
checkout beside the project folder, with `build/` a link to an empty folder
and an empty HOME.

- In a checkout of 40f64d0, `make handoff GRADE=150split` rebuilt the
  derivative from its RTL and passed its view checks, and
  `signoff run signoff/pembina_tde_150_split.toml --release` then gave
  SIGNOFF PASS with nothing open, the record's 22 items equal to run r24's
  row::

     PASS  drc          3 of 3 items passed, 1424 s
     PASS  goals        14 of 14 items passed, 0 s
     PASS  faults       2 of 2 items passed, 46 s
     PASS  record       22 of 22 items passed, 0 s
     SIGNOFF PASS pembina_tde_150_split: 32 passed; not applicable: frozen, levels

- In the same checkout, `make signoff GRADE=150split` gave
  SIGNOFF PASS with the DRC deck's extra rules, and every own check
  passing but the power ratio check's partial-load power (2.4715 mW
  against 2.4087 mW, review row R64), so make ends with an error::

     PASS  drc          3 of 3 items passed, 3974 s
     PASS  faults       2 of 2 items passed, 50 s
     PASS  record       22 of 22 items passed, 0 s
     SIGNOFF PASS pembina_tde_150_split: 32 passed; not applicable: frozen, levels
     check chain 0 shift: 4280 bits out after exactly 1405 cycles: pass
     9954 of 10046 flops behind clock gates (99.08%, limit at least 85%)
     15 hold buffers on the inputs of 11 SRAMs (limit at most 100)
     test=partial: standard cells 2.4715 mW (sequential 0.8178,
       combinational 0.1134, clock 1.5403), macros 0.0933 mW left out
     check partial power: 2.4715 mW (limit 2.4087 mW): FAIL
     check slow model: 12 group checks, 0 faults: pass
     check fast model: 12 group checks, 0 faults: pass
     own checks failed: power-ratio
- In the same checkout, `make update-views GRADE=120` and `GRADE=150`
  rebuilt both grades from their RTL through release 1.3's change and
  release 1.4's metal fix. Every view, and each grade's `9_final` and
  `11_final` GDS and netlist, carry run r21's checksums (20 of 20), and
  `git status` showed the committed views unchanged. A checkout of 427c921
  gave the same.
- `make ci` on the project folder at 40f64d0, with its layouts built, passed
  45 steps in 23.8 minutes beside two whole sign-offs and two grades'
  flows. The derivative's steps took 0.1 to 8.6 minutes each, the longest
  being its `signoff run --only lock,design,bench,mutants,coverage`. A run
  from an empty build folder was not made in this release.

The commits between 427c921, the layout of the record run r24, and 40f64d0
change documents and run records only (`git diff --stat 427c921 40f64d0`:
README.md, doc/, runs/).

A first `--release` run, on commit 427c921 before the record row was
committed, failed on the record check alone::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pembina_tde_150_split:
           run once with --record, and commit it
   SIGNOFF FAIL pembina_tde_150_split (not signed off): 31 passed; failed: record

A first `make signoff GRADE=150split`, in a checkout of 427c921, passed
every sign-off check through the goals and was then stopped by a signal
before its faults and record checks and its own checks ran (make's exit
code 2). It was run again in the checkout of 40f64d0 above.

Views
-----

Sizes in bytes and SHA-256 of the derivative's hand-off copies and of its
GDS and netlist, equal in every build (the project folder and the clean
checkouts of 427c921 and of 40f64d0) and, for the views, to the committed
copies in `views/150_split`::

   150 MHz split-bank derivative
      pembina_tde.lef                   164,002  dee117bb9c9553813c76a6d619c514045f0a8be4a21a88b880935239421f3798
      pembina_tde_slow.lib            1,307,861  0870b217ab144013d01f2d7d663c7e2196c69cfdacb52c2dd7184d3ecf6a6bdc
      pembina_tde_fast.lib            1,325,823  7c3f885edceaa8b7ba9bedb0d3009066975328cf060fa0d69c9613e0507920ed
      pembina_tde_func.sdc              191,668  d3f29562eae578afa41f697a6415503d767d2aa6836a3e438d01e7c30972347c
      pembina_tde_shift.sdc             191,522  9716a68e029c1efd3c14dba3ac25bf976372738607a1ac877e3879de1d54998b
      pembina_tde_bus_pins.csv            5,931  53dfecd20c5e79536136f60afcdca2fa62117e57aff74e643699ad8bb469e547
      7_final.gds                    68,143,586  3b53f09eb1f6fb4f101843dc71499a5ff0be32a3c0a673a96de2b1b77d58052b
      7_final.v                       6,971,094  c387aa0ed2aeba2b5234e5816e6ed709efddbd56750e38d4d131009f2d0ae2e0

The released grades' checksums are those of run r21.
