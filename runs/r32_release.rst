Run r32: release 1.7
====================

Release 1.7 is commit 8d91ddc. It times the scan capture mode on all three
blocks and leaves every layout as released. Every run below used a clean
checkout beside the project folder, with `build/` a link to an empty folder
and an empty HOME. The checkout was cloned at 1e30a59 and later brought
forward to 8d91ddc. The commits between add the scan capture check, its make
include and CI lane, documents and run records, and the derivative's rows of
`runs/signoff.csv` (run r31); the release 1.4 grades' sign-off reads none of
them.

- At 1e30a59, `make handoff GRADE=120` and `GRADE=150` rebuilt both grades
  from their RTL through release 1.3's change and release 1.4's metal fix.
  Every view that release 1.4 hands off, and each grade's `9_final` and
  `11_final` GDS and netlist, carry run r21's checksums (20 of 20), and the
  new capture constraints equal the committed copies.
- At 1e30a59, `signoff run signoff/pembina_tde.toml --release` gave SIGNOFF
  PASS with nothing open, the `[frozen]` check against release 1.3's layout
  and the record's 22 items among the passes.
- At 8d91ddc, `signoff run signoff/pembina_tde_150.toml --release` gave
  SIGNOFF PASS in the same way, and `make handoff GRADE=150split` rebuilt the
  derivative from its RTL with run r29's checksums (8 of 8) and passed its
  view checks. `signoff run signoff/pembina_tde_150_split.toml --release`
  then gave SIGNOFF PASS with nothing open. The last lines of the three
  runs::

     PASS  drc          3 of 3 items passed, 1841 s
     PASS  record       22 of 22 items passed, 0 s
     SIGNOFF PASS pembina_tde: 33 passed; not applicable: levels

     PASS  faults       2 of 2 items passed, 43 s
     PASS  record       22 of 22 items passed, 0 s
     SIGNOFF PASS pembina_tde_150: 33 passed; not applicable: levels

     PASS  drc          3 of 3 items passed, 1264 s
     PASS  record       22 of 22 items passed, 0 s
     SIGNOFF PASS pembina_tde_150_split: 32 passed; not applicable: frozen, levels

- At 8d91ddc, `make own-checks` passed for each configuration, the scan
  capture check among them (idle and partial-load power 1.1488 and 1.8291 mW at 120 MHz, 1.4170 and
  2.2907 mW at 150 MHz and 1.4422 and 2.0706 mW for the derivative, every
  chain shifting end to end, and 9,568, 9,568 and 9,578 flops equal to the
  RTL in every capture, 448 of each masked).

A release of over 10,000 cells leaves out the DRC deck's extra rules. They
ran on the same GDS of each block: for the release 1.4 grades in run r21 and
for the derivative in run r31, with no violation. The three release runs ran
two at a time beside the record run r31 and a CI run.

Views and layouts
-----------------

Sizes in bytes and SHA-256 of the hand-off copies and of the GDS and
netlists, from the clean checkout. Every file that release 1.6 has carries
the checksum of run r21 (release 1.4 grades) or run r29 (derivative). The
capture constraints are new.

.. list-table::
   :header-rows: 1
   :widths: 26 44 12 18

   * - Block
     - File
     - Bytes
     - SHA-256, first 16
   * - 120 MHz
     - `pembina_tde_capture.sdc`
     - 195,052
     - 590a29b840c6f0c5
   * - 150 MHz
     - `pembina_tde_capture.sdc`
     - 191,542
     - e8a57289c82ad63b
   * - Derivative
     - `pembina_tde_capture.sdc`
     - 191,781
     - 850b76033d725677
   * - 120 MHz
     - `11_final.gds`, `11_final.v`
     - 63,290,748, 6,749,971
     - dbe1fe381328539a, 2d78227af46ecaa9 (r21)
   * - 150 MHz
     - `11_final.gds`, `11_final.v`
     - 64,816,846, 6,786,625
     - d7916aab0ac79a3c, d6dd52f9730a5ee1 (r21)
   * - Derivative
     - `7_final.gds`, `7_final.v`
     - 66,993,432, 6,988,634
     - b87ecab1675d4bbc, 0c97323296242e77 (r29)

The LEF, both Liberty models, the functional and shift constraints and the
bus pin table of each block, and each release 1.4 grade's `9_final` GDS and
netlist, carry the full checksums that runs r21 and r29 list.

CI
--

`make ci` at 309b85e, from an empty build folder in a clean checkout beside
the record run r31 and the release run of the 120 MHz block, passed its 61
steps in 25.3 minutes. Its longest lane is the 150 MHz grade's capture
check, which waits for that grade's final netlist (3.3 and 6.0 minutes for
the check and its planted faults after it).

On the project's built tree with nothing else running, a run at 8d91ddc
took 17.6 minutes and failed 1 of 61 steps::

   === layers changed by the metal-only change, 120 MHz: fail in 0.7 min
   self-test: moved Metal4 wire: NOT as expected

`make ci` exported the folder of own checks of its own grade, each step's
make kept it, and the 150 MHz grade's layer comparison wrote the same
moved-wire case while the 120 MHz grade's read it (review row R87). CI now
drops the variable from each step's environment (230dacb), and the run on
the built tree then passed its 61 steps in 17.4 minutes.
