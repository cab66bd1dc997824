Run r09: release 1.0
====================

Release 1.0 of Pembina-TDE is commit a2c8e52. Two fresh clones of that commit,
each with an empty build folder, were run side by side at four threads:

- `make signoff`, which builds the block to GDS and the hand-off views, runs
  the whole sign-off and then the project's own checks;
- `make final handoff`, then `signoff run signoff/pembina_tde.toml
  --release`, which applies the release bars and allows nothing open.

Both gave SIGNOFF PASS, and the own checks passed. The two builds gave the
same bytes for every view, so the checksums below hold for any clean build of
this commit at four threads.

Release bars
------------

::

   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  drc          3 of 3 items passed, 1473 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 22 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pembina_tde: 32 passed; not applicable: frozen, levels

The release leaves out the DRC deck's extra rules for a block of this size.
The whole sign-off under `make signoff` runs them, and they passed there.

Whole sign-off and own checks
-----------------------------

::

   PASS  rebuilt      6 of 6 items passed
   PASS  drc          3 of 3 items passed, 3489 s
         note: density was not checked
   PASS  faults       2 of 2 items passed, 18 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pembina_tde: 32 passed; not applicable: frozen, levels
   check chain 0 shift: 4280 bits out after exactly 1405 cycles: pass
   check chain 7 shift: 5499 bits out after exactly 186 cycles: pass
   check xstate_alert_no_reset evt_ready: unknown in 0 of 701 samples: pass
   9950 of 10016 flops behind clock gates (99.34%, limit at least 85%)
   check idle ratio: 1.2417 mW, 4.2% of full load (limit 15%): pass
   check partial ratio: 1.9271 mW, 6.5% of full load (limit 35%): pass
   check GDS: nothing on TopMetal2 or TopVia2: pass
   check pin edges: west 171, east 202, north 20, south 20: pass
   check bus pin order: bit 0 at y 648.480, bit 135 at y 761.880: pass
   check slow model: 12 group checks, 0 faults: pass
   check fast model: 12 group checks, 0 faults: pass
   own checks passed

The whole sign-off ran the DRC deck with its extra rules (3,489 s). Each of
the seven own checks first ran on its bad cases and saw every one fail (18
bad cases in all), then passed on the build.

Figures
-------

Both runs measured the same figures, which equal those of runs r05 and r08
within the record check's 2%.

=========================== ===================================
Figure                      r09
=========================== ===================================
Setup slack, both modes     +0.819 ns
Hold slack, both modes      +0.061 ns
Synthesized cells           36,585 (35,180 in the size check)
Die                         2189.28 x 1368.36 um, 2,995,720 um2
Die aspect                  1.5999
Power at the workload       19.98 mW
Wire length                 3.10 m
Flops behind clock gates    99.34%
Idle and partial-load power 4.2% and 6.5% of full load
Scan chains                 8, all shift end to end
Timing models against block 0 faults at both corners
=========================== ===================================

Views
-----

The committed views in `views/` equal the headed copies of both builds byte
for byte, and the rebuilt check passed on them. The built views are not
committed.

================================ ========== ================================================================
View                             Bytes      SHA-256
================================ ========== ================================================================
`pembina_tde.gds`                62,862,316 3580145d5fbb157d7bf2f03ca57a4bd6e8dd7defab7a789f697bac926c9fbefa
`pembina_tde.v`                  6,626,034  af71a10495c0c07d4562adf0347b6f13eda7d4bdace89b0a2cc37bccd36e4b0e
`pembina_tde_slow.spef`          67,771,254 a931a4fb1266198982b35d6e4362fadc015cb4d1056e183ca87d03221778ba4e
`pembina_tde_fast.spef`          67,771,254 b54cb4e44a304bfc852cf1157beb000e86ed4c31986e181c6e4148c832b1a5e9
`views/pembina_tde.lef`          195,104    0e2dc24c2e2a245ed32fd8ebc178e1bb36b60a53a2e0d67dbaa5412b2158afce
`views/pembina_tde_slow.lib`     1,326,484  24ba878ad8a3c0783508c025504f7b199959afaee906539d4afa6dbbca5f6daf
`views/pembina_tde_fast.lib`     1,349,281  b8cbaaa2b2cbd7d7ecf779999eb50ad38deed6f92dd58835146034875b3a1d01
`views/pembina_tde_func.sdc`     196,029    ae27b31bf52b7430a0cd2acc536d45bd507f5c7875f27efe2c32b832eec19e83
`views/pembina_tde_shift.sdc`    195,883    fcc60c2522965aa298e6606019ca614b1dbc23677aa8ee35599ab22b4a6f5867
`views/pembina_tde_bus_pins.csv` 5,891      1c5591db7e4be2ea48264b49be89e24822ae0afdb9eac003c68299dd4c16fc0c
================================ ========== ================================================================

The GDS, netlist and SPEF are in `build/pembina_tde/views/` after
`make handoff`.

Not checked
-----------

Metal density, the inside of the three SRAM types in DRC and LVS, glitch
power, and the scan capture mode remain unchecked, and the rtl check rests on
random simulation for 317 of 32,242 compare points, as listed in the README.
