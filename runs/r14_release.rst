Run r14: release 1.1
====================

Release 1.1 of Pembina-TDE is commit 5bb9c73. Two fresh clones of that commit,
each with an empty build folder, were run side by side at four threads, next
to the whole sign-off with `--record` of run r13 in a third clone:

- `make signoff`, which builds the block to GDS and the hand-off views, runs
  the whole sign-off and then the project's own checks;
- `make handoff`, then `signoff run signoff/pembina_tde.toml --release`, which
  applies the release bars and allows nothing open.

Both gave SIGNOFF PASS, and the own checks passed. The three builds gave the same bytes for every view, so the
checksums below hold for any clean build of this commit at four threads.

Release bars
------------

::

   PASS  rebuilt      6 of 6 items passed
   PASS  mutants      2 of 2 items passed, 1192 s
         note: survivor 10 (all): rtl/tde_clock_control.sv:41: u_clock_control.sweep_work_last inverted
         note: survivor 90 (control): rtl/tde_candidates.sv:925: 'phase_q == FINISH' stuck at 0 ...
   PASS  ir           2 of 2 items passed, 1294 s
   PASS  drc          3 of 3 items passed, 1820 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       2 of 2 items passed, 23 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pembina_tde: 32 passed; not applicable: frozen, levels

The goals now include the five targets of release 1.1 (power, cell area,
placed cells, setup and hold), and the record check compares with the
figures of `runs/signoff.csv`. The release leaves out the DRC deck's extra
rules for a block of this size. The whole sign-off under `make signoff` runs
them.

Whole sign-off and own checks
-----------------------------

::

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  drc          3 of 3 items passed, 4325 s
         note: density was not checked
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       2 of 2 items passed, 29 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pembina_tde: 32 passed; not applicable: frozen, levels
   check chain 0 shift: 4280 bits out after exactly 1405 cycles: pass
   check chain 7 shift: 5499 bits out after exactly 186 cycles: pass
   check xstate_alert_no_reset evt_ready: unknown in 0 of 701 samples: pass
   9950 of 10016 flops behind clock gates (99.34%, limit at least 85%)
   38 hold buffers on the inputs of 7 SRAMs (limit at most 100)
   check idle ratio: 1.1596 mW, 4.8% of full load (limit 15%): pass
   check partial ratio: 1.8408 mW, 7.6% of full load (limit 35%): pass
   check idle power: 1.1596 mW (limit 1.2417 mW): pass
   check partial power: 1.8408 mW (limit 1.9271 mW): pass
   check GDS: nothing on TopMetal2 or TopVia2: pass
   check pin edges: west 171, east 202, north 20, south 20: pass
   check bus pin order: bit 0 at y 648.480, bit 135 at y 761.880: pass
   check slow model: 12 group checks, 0 faults: pass
   check fast model: 12 group checks, 0 faults: pass
   own checks passed

The whole sign-off ran the DRC deck with its extra rules (4,325 s). Each of
the eight own checks first ran on its bad cases and saw every one fail (20
bad cases in all), then passed on the build. The SRAM hold check and the
limits on idle and partial power against release 1.0 are new in this
release.

Figures
-------

=============================== =================================== ===================
Figure                          r14                                 Release 1.0 (r09)
=============================== =================================== ===================
Setup slack                     +0.796 ns (scan shift +1.702 ns)    +0.819 ns
Hold slack                      +0.067 ns                           +0.061 ns
Synthesized cells               36,656 (35,142 in the size check)   36,585
Placed standard cells           43,716                              46,414
Standard-cell area              955,922 um2                         985,415 um2
Die                             2189.28 x 1368.36 um, 2,995,720 um2 the same
Power at the workload           16.29 mW                            19.98 mW
Static IR drop                  0.04% (0.50 mV)                     0.04%
Wire length                     3.23 m                              3.10 m
Mutants caught                  29 of 30 and 19 of 20               29 of 30 and 18 of 20
Flops behind clock gates        99.34%                              99.34%
Idle and partial-load power     1.16 and 1.84 mW                    1.24 and 1.93 mW
Hold buffers on SRAM inputs     38                                  701
Scan chains                     8, all shift end to end             the same
=============================== =================================== ===================

Views
-----

The committed views in `views/` equal the headed copies of all three builds
byte for byte, and the rebuilt check passed on them. The built views are not
committed.

================================ ========== ================================================================
View                             Bytes      SHA-256
================================ ========== ================================================================
`pembina_tde.gds`                63,236,322 a11e1b9e9334154915d27ac678be74ff252b726d189bbcbdfd3c3afa2595f51f
`pembina_tde.v`                  6,735,001  6eba3b7511bd381bcc380ca6e0243eac89f75009709099f821741e0b41db3979
`pembina_tde_slow.spef`          74,249,114 7dc23f6d0203f34a29c9210fcd4198bbcdaab9e44eb972ecb38e857655028046
`pembina_tde_fast.spef`          74,249,114 e80f07c643d70d863ea8e2274692e7cc600e53c95fe5ebf405e0c7959f7bc2a2
`views/pembina_tde.lef`          161,020    5fe1620a5126084edfca71972708acd33d73cd434c19b56ab122635909421cac
`views/pembina_tde_slow.lib`     1,326,064  4d51f980e5bc23d14ffe2d1df49a71bc31cb75573c77868eda93ca86fecec854
`views/pembina_tde_fast.lib`     1,334,549  7fec356fbf3476842c26e29a465a23392ef568e237f4f5174446e8eb9ca5a42c
`views/pembina_tde_func.sdc`     193,287    fb0b62dbf8b4f8a3885a5626a86608c4cb069611b87ae771d4f75462a634f47d
`views/pembina_tde_shift.sdc`    193,141    9fd3fd531ae85d816cd6b7c71d23996cd9a59edbb6cda26d01979b4a1503fcae
`views/pembina_tde_bus_pins.csv` 5,891      1c5591db7e4be2ea48264b49be89e24822ae0afdb9eac003c68299dd4c16fc0c
================================ ========== ================================================================

The GDS, netlist and SPEF are in `build/pembina_tde/views/` after
`make handoff`. The bus pin table is unchanged from release 1.0.

Not checked
-----------

Metal density, the inside of the three SRAM types in DRC and LVS, glitch
power and the scan capture mode remain unchecked, the rtl check rests on
random simulation for 321 of 32,242 compare points, and the proof of the
candidate unit against release 1.0 is bounded at 38 cycles, as listed in the
README.
