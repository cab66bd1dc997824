Run r28: sign-off of the derivative's release 1.6 layout
==========================================================

The layout of commit 3800eb2 holds the register-group gates and the sized
clock root of run r27, with the catalog's output buffers kept and its capture
gate's clock delayed. `signoff run signoff/pembina_tde_150_split.toml
--record` gave SIGNOFF PASS on it, with the DRC deck's extra rules, and wrote
its row to `runs/signoff.csv`::

   PASS  electrical   19 of 19 items passed, 209 s
   PASS  slack        36 of 36 items passed, 225 s
   PASS  power        4 of 4 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 784 s
   PASS  ir           2 of 2 items passed, 1196 s
   PASS  rtl          7 of 7 items passed, 1371 s
   PASS  lvs          11 of 11 items passed, 1668 s
   PASS  drc          3 of 3 items passed, 4085 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       2 of 2 items passed, 47 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pembina_tde_150_split: 31 passed; not applicable: frozen, levels, record

Its figures: setup +0.148 ns (functional mode, slow corner) and +1.017 ns
(scan shift), hold +0.076 ns, 19.67 mW at the sign-off workload, static
IR drop 0.62 mV (0.052%), 980,406 um2 of standard cells and 46,402 placed
cells, spares included, in a die of 3,301,192 um2 (2298.24 x 1436.40 um),
no DRC violation, LVS clean. The DRC and LVS checks hold the SRAMs as the
kit's black boxes, and the DRC deck does not check density.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - Check
     - Slack
     - Start
     - End
   * - Setup, functional mode, slow corner
     - +0.148 ns
     - `u_accumulator.u_bank_slice0.captured[26]`
     - `u_candidates.word_q[28]`
   * - Hold, functional mode, fast corner
     - +0.076 ns
     - `u_accumulator.u_bank_slice3.g_lane[6].count[2]`
     - `u_accumulator.u_bank3.u_macro_high` (write data)
   * - Setup, scan shift, slow corner
     - +1.017 ns
     - `u_ring_node.xreq_addr[12]`
     - `u_registers.xack_rdata[2]`
   * - Hold, scan shift, fast corner
     - +0.076 ns
     - `u_accumulator.u_bank_slice3.g_lane[6].count[2]`
     - `u_accumulator.u_bank3.u_macro_high` (write data)

In release 1.5 the worst functional setup path was the catalog's read
(+0.198 ns). In release 1.6 it is a captured bank word that the window sum
takes across the die to the candidate unit, and the catalog's read keeps
+0.267 ns with its delayed capture gate. The worst hold ends at the
write data of bank 3's high half, which carries 26 of the 28 hold buffers
on SRAM inputs.

Global routing left 236 tracks of overflow on 156 gcell edges, against 481
on 300 in release 1.5, none short of tracks on all layers, most of it at the
mouth of bank 2's channel and at the east end of `u_line1` (red in the
picture of the README). Detailed routing left no violation.

Two runs before it failed and were fixed:

- The quick run (placement, electrical, slack, power, clocks) on the first
  routed layout of the gates with the sized root (commit 4a63de0) failed
  its electrical check on two of the catalog's outputs, 78.7 fF and 72.9 fF
  at the slow corner against 64 fF (review row R67). The tree stage had
  taken their repair buffers out for a read 0.041 ns short of its margin.
  It now keeps them and delays the capture gate's clock.
- The first record run on commit 75dc664 failed the design check, because
  the bank slice capture checks were listed among the design file's bench
  files and reach inside the design (review row R68)::

     FAIL  design       13 of 14 items passed, 5 s
             fail bench/inside: 1 places where the bench reaches inside
             the design: tb/tde_bank_slice_checks.sv:67 bind tde_bank_slice

  It was stopped, the checks were moved to the derivative's own benches,
  and the run was made again on commit 3800eb2. The layout did not change.

Own checks
----------

The own checks ran on the same layout, each by its make target and with
its self-test:

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Check
     - Result
     - Verdict
   * - Scan shift
     - 8 chains shift, core chains of 1,405 and 1,406 flops, ring chain 186
     - pass
   * - Reset to known states
     - no control output unknown after reset in four-state simulation
     - pass
   * - Gated flops
     - 9,959 of 10,052 (99.07%), the 26 spare flops ungated
     - pass
   * - SRAM hold buffers
     - 28 (26 on `u_bank3.u_macro_high`, 2 on the catalog)
     - pass
   * - Power ratio
     - idle 1.4422 mW (4.9%), partial 2.0706 mW (7.0%), full load
       29.5896 mW
     - pass
   * - TopMetal2
     - nothing on TopMetal2 in the GDS or the DEF
     - pass
   * - Abstract
     - 7 of 7: edges, layers, bus order, supplies, TopMetal2, the 120 MHz
       block's pins, and release 1.5's abstract byte for byte but the
       antenna figures of 365 pins
     - pass
   * - Timing models
     - both corners, 12 group checks each, no fault
     - pass

`make floorplan-check GRADE=150split` passed its 45 checks on the placed
layout, `make sram-clock` gives the reads' slack in the specification's
table, and `make cts-read-check-fail` stopped the tree stage with the read
margin raised to 1.0 ns, naming the eight halves and `u_line0`.

The views were refreshed with `make update-views GRADE=150split` (commit
75dc664), and the record run's rebuilt check found them equal to the build.
The GDS that `make handoff GRADE=150split` wrote::

   pembina_tde.gds (views)         66,993,432  b87ecab1675d4bbc5ab90daf19cf7312eb76043c228c506c0add70c6a2dc466f
   7_final.gds                     66,993,432  b87ecab1675d4bbc5ab90daf19cf7312eb76043c228c506c0add70c6a2dc466f
   7_final.v                        6,988,634  0c97323296242e77ab0bcfa27db148ec8cc00c39bc5f933f202b6688a4c65e51
