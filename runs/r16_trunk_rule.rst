Run r16: a spacing rule on the clock trunk at 150 MHz
=====================================================

Release 1.1 built the clock trees without their non-default rule, because the
flow then extracted the ruled nets at half the resistance that sign-off reads
(review row R29). At 150 MHz the trunk's coupling to its neighbours matters
more, so this run measured it in the extraction that sign-off reads and tried
the rule on the trunk alone.

The base is the 150 MHz layout of commit 31b0d1a. The trial is the same code
with `cts_trunk_spacing_rule` set to 1 (commit 04c5f27 adds the setting),
which gives the 52 nets between the clock ports and the first clock gates a
rule of double spacing at the default width. Both were built with
`make final GRADE=150 NUM_CORES=4` and judged with `signoff run
signoff/pembina_tde_150.toml --only slack,electrical,clocks`. The coupling
figures come from `make clock-coupling` on sign-off's slow-corner SPEF of
each run.

====================================================== ============= =============
Figure                                                 Base          Trial
====================================================== ============= =============
Trunk coupling to switching nets (of its wire cap)     57.3 fF, 3.2% 1.4 fF, 0.1%
Coupling share between the gates and the leaves        3.2%          2.9%
Coupling share on the leaves                           3.9%          3.6%
Mean clock arrival, slow and fast corner               2.129, 0.862  2.107, 0.857
Clock skew and port skew (ns)                          0.807, 0.541  0.814, 0.555
Worst clock slew, typical corner                       136.2 ps      127.6 ps
Setup in func and in shift, slow corner                +0.175 ns,    -0.152 ns,
                                                       +0.617 ns     +0.646 ns
Hold at the fast corner                                +0.070 ns     +0.077 ns
Global route overflow (tracks on edges)                174 on 92     178 on 97
Wire length after detailed routing                     3,301,214 um  3,292,605 um
Router violations                                      0             0
====================================================== ============= =============

The trial's setup miss lies on the paths from `u_accumulator.u_bank_slice1`'s
capture flops to `u_sweep.fresh` and `u_candidates.word_q`, whose routes came
out longer and which the routed repair did not close. One layout each way
cannot separate the rule's effect from the repair's variation there, but the
rule gave no gain that the design needs: the trunk's coupling was no larger
than that of the lower levels, and hold and slew were already met. The
setting stays 0 for both grades (review row R40).

The run also showed that the flow's own SPEF put 29 to 37% of the clock wire
capacitance on coupling where sign-off's puts 3 to 4%, with totals within
about 6%, so coupling is judged on sign-off's extraction alone. Both runs
failed the port skew, which run r15 step d mended. The script was seen to
fail on three damaged copies of sign-off's SPEF: one cut in mid-line, one cut
inside a net, and one with the last 2,038 clock nets missing.
