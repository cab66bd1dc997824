Run r34: sign-off of the fixed layouts
======================================

`signoff run signoff/CONFIG.toml --record` on the final layout of each block
after the ring release fix (run r33), at commit e4c3313, with the committed
views rebuilt from the same layouts. Each run wrote its block's rows of
`runs/signoff.csv`. The 120 MHz and 150 MHz runs ran side by side, and the
derivative's after them. Earlier runs of the 120 MHz and derivative layouts
without `--record`, started before the views were committed, failed only
`rebuilt`.

Results
-------

Every block gave SIGNOFF PASS with the DRC deck's extra rules, 32 checks
passed, `levels` not applicable and `record` written rather than compared.
The last lines::

   PASS  drc          3 of 3 items passed, 2096 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pembina_tde: 32 passed; not applicable: levels, record

   PASS  drc          3 of 3 items passed, 2081 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pembina_tde_150: 32 passed; not applicable: levels, record

   PASS  drc          3 of 3 items passed, 2151 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pembina_tde_150_split: 32 passed; not applicable: levels, record

The `[frozen]` check held each layout to its start, release 1.4's
`11_final` for the grades and release 1.6's `7_final` for the derivative::

   PASS  frozen       7 of 7 items passed
        note: clock_tree: frozen.except allows 2 changes

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 120 MHz block
     - 150 MHz grade
     - Derivative
   * - Cells added, removed, resized, moved
     - 8, 0, 0, 0
     - 8, 0, 0, 0
     - 8, 0, 0, 0
   * - Nets routed again (the fix's 15 and their neighbours)
     - 19
     - 19
     - 17
   * - Worst setup, func and shift, slow corner
     - +0.829, +1.426 ns
     - +0.082, +0.893 ns
     - +0.148, +1.017 ns
   * - Worst hold, fast corner
     - +0.080 ns
     - +0.075 ns
     - +0.076 ns
   * - Capture setup and hold, slow and fast
     - +1.426 / +5.855 ns, +0.234 / +0.080 ns
     - +0.893 / +4.586 ns, +0.224 / +0.075 ns
     - +1.017 / +4.607 ns, +0.161 / +0.076 ns
   * - Power at the sign-off workload
     - 16.301 mW
     - 19.769 mW
     - 19.670 mW
   * - Standard-cell area, placed cells
     - 958,134 um2, 43,825
     - 962,864 um2, 44,492
     - 980,583 um2, 46,410
   * - Static IR drop, worse supply
     - 0.039%
     - 0.068%
     - 0.052%
   * - Synthesized cells of the fixed RTL
     - 36,686
     - 36,735
     - 37,603
   * - Mutants caught, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%
     - 96.7%, 85.0%

Against the release before, setup and hold moved by less than 1 ps, power
by at most 0.003 mW, and area and cells by the eight new cells. The
synthesized cell counts are those of the fixed RTL's netlist, which sign-off
compares the layout with.

The own checks ran on the same layouts with `make own-checks` and passed for
all three: idle and partial-load power 1.1517 and 1.8320 mW at 120 MHz,
1.4200 and 2.2936 mW at 150 MHz and 1.4453 and 2.0736 mW for the
derivative; 99.06% of flops behind clock gates on each; 2, 24 and 28 hold
buffers on SRAM inputs; every chain shifting end to end, chain 7 with 188
flops; and 9,570, 9,570 and 9,580 flops equal to the RTL in every capture,
448 of each masked. The abstract and Liberty checks passed in `make
handoff`.
