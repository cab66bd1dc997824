Run r29: release 1.6
====================

Release 1.6 is commit c600cfe. It lowers the split-bank derivative's idle
and partial-load power and leaves both grades of release 1.4 as they were.
Every run below used a clean checkout beside the project folder, with
`build/` a link to an empty folder and an empty HOME. The checkout was
cloned at ea2783a and later brought forward to c600cfe. The commits
between change README.md, doc/, runs/, signoff/pending and the Makefile's
recipe of the ring crossing's failing runs, none of which a layout reads
(`git diff --stat ea2783a c600cfe`).

- At ea2783a, `make update-views GRADE=120` and `GRADE=150` rebuilt both
  grades from their RTL through release 1.3's change and release 1.4's
  metal fix. Every view, and each grade's `9_final` and `11_final` GDS and
  netlist, carry run r21's checksums (20 of 20), and `git status` showed
  the committed views unchanged.
- At ea2783a, `make handoff GRADE=150split` rebuilt the derivative from its
  RTL and passed its view checks. Its GDS and netlist equal those of the
  record run r28 (below), and its views the committed copies in
  `views/150_split`.
- At c600cfe, `signoff run signoff/pembina_tde_150_split.toml --release`
  gave SIGNOFF PASS with nothing open, the record's 22 items equal to run
  r28's row::

     PASS  drc          3 of 3 items passed, 1675 s
     PASS  goals        14 of 14 items passed, 0 s
     PASS  faults       2 of 2 items passed, 46 s
     PASS  record       22 of 22 items passed, 0 s
     SIGNOFF PASS pembina_tde_150_split: 32 passed; not applicable: frozen, levels

- At c600cfe, `make signoff GRADE=150split` gave SIGNOFF PASS with the DRC
  deck's extra rules, and every own check passed, the power ratio check
  among them, so make ended with success::

     PASS  drc          3 of 3 items passed, 3787 s
     PASS  faults       2 of 2 items passed, 47 s
     PASS  record       22 of 22 items passed, 0 s
     SIGNOFF PASS pembina_tde_150_split: 32 passed; not applicable: frozen, levels
     check chain 0 shift: 4283 bits out after exactly 1406 cycles: pass
     9959 of 10052 flops behind clock gates (99.07%, limit at least 85%)
     28 hold buffers on the inputs of 11 SRAMs (limit at most 100)
     test=partial: standard cells 2.0706 mW (sequential 0.5668,
       combinational 0.1175, clock 1.3864), macros 0.0933 mW left out
     test=idle: standard cells 1.4422 mW (sequential 0.3534,
       combinational 0.0040, clock 1.0847), macros 0.0019 mW left out
     check partial power: 2.0706 mW (limit 2.4087 mW): pass
     check slow model: 12 group checks, 0 faults: pass
     check fast model: 12 group checks, 0 faults: pass
     own checks passed

The commits between 3800eb2, the layout of the record run r28, and
c600cfe change documents, run records, signoff/pending and the recipe of
the ring crossing's failing runs only (`git diff --stat 3800eb2 c600cfe`).

Views
-----

Sizes in bytes and SHA-256 of the derivative's hand-off copies and of its
GDS and netlist, equal in every build (the project folder and the clean
checkout) and, for the views, to the committed copies in
`views/150_split`::

   150 MHz split-bank derivative
      pembina_tde.lef                   169,172  860bda123d86676edb1d45afd5a0bad2be0ab48f2a65be08e6a220ca991eb10a
      pembina_tde_slow.lib            1,303,944  b8171986859527cd2db1c5c81d2a4762540c9bcd3b0486126da2f9c1300c1cbc
      pembina_tde_fast.lib            1,340,304  7f4aac94fe8d788932ff01f92e23345d75624990e0991bc2b18b7abca6758849
      pembina_tde_func.sdc              190,160  93963c60783194c6b05f78239306f1c0567795673b8180fcc96d08bef257c4a1
      pembina_tde_shift.sdc             190,014  1753bb411ab8eeb48d638de2de4a7e24b0429862815ecdd8dd03aa4ec2d299c7
      pembina_tde_bus_pins.csv            5,931  53dfecd20c5e79536136f60afcdca2fa62117e57aff74e643699ad8bb469e547
      7_final.gds                    66,993,432  b87ecab1675d4bbc5ab90daf19cf7312eb76043c228c506c0add70c6a2dc466f
      7_final.v                       6,988,634  0c97323296242e77ab0bcfa27db148ec8cc00c39bc5f933f202b6688a4c65e51

The released grades' checksums are those of run r21.

CI
--

`make ci` at c600cfe on the project folder, with its layouts built and
nothing else running, passed its 51 steps in 18.4 minutes. The longest
steps were the proof of the ring crossing (10.8 minutes), the derivative's
`signoff run --only lock,design,bench,mutants,coverage` (8.2 minutes) and the
ring crossing's failing runs (7.6 minutes).

At 3800eb2, a run from an empty build folder took 26.8 minutes beside the
whole sign-off of run r28 and two grades' flows, and passed 50 of its 51
steps. The ring crossing's failing runs failed, because the prover stopped
the planted accept that ignores the acknowledge on `completed_once` in
place of `access_requested` (review row R75). The recipe takes either since
e26b1a6, and the step then passed in the same checkout.

At c600cfe, a run from an empty build folder in a clean checkout, with
nothing else running, passed its 51 steps in 21.9 minutes.
