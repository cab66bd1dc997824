Run r05: make signoff from a clean checkout
===========================================

`make signoff` was run in a fresh clone of commit 13dadfd with an empty build
folder. It built the block from synthesis to GDS, ran the whole sign-off
command and then the project's own checks.

A first attempt, from commit 371fbda, gave SIGNOFF PASS but failed the scan
shift check: the check built its simulation under the relative build folder
and then started it from inside that folder, so the relative path to the
binary did not resolve ("No such file or directory"). Earlier runs of the
check had used an absolute build folder. Commit 13dadfd passes absolute paths,
and the whole run was repeated from a new clone.

::

   PASS  drc          3 of 3 items passed, 3839 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS pembina_tde: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check chain 0 shift: 4280 bits out after exactly 1405 cycles: pass
   check chain 7 shift: 5499 bits out after exactly 186 cycles: pass
   check idle ratio: 1.2417 mW, 4.2% of full load (limit 15%): pass
   check partial ratio: 1.9271 mW, 6.5% of full load (limit 35%): pass
   check GDS: nothing on TopMetal2 or TopVia2: pass
   own checks passed

Every figure equals run r04's (setup +0.819 ns, hold +0.061 ns, 36,585
synthesized cells, 19.98 mW at the workload), so the flow repeats exactly at
four threads. Each own check first ran on its bad case and saw it fail.

Commits after 13dadfd change documents, the run table and the stage count of
the acknowledge synchronizer's crossing entry; the crossings check passed on
that entry with the same layout.
