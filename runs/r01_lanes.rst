Run r01: lane count from the first synthesis
============================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) against the
functional constraints, once with two significance lanes and once with one,
from the same sources (the sweep and lanes as pipelined in the commit before
this record). Registers were kept as written, so the counts include every
register that scan and the equivalence check pair by name.

=========== ======= ========= ==================== ================
LANES       Cells   Registers Std-cell area (um2)  Worst slack (ns)
=========== ======= ========= ==================== ================
2           42,290  10,674    827,948              -1.33
1           36,604  10,016    748,098              -1.23
=========== ======= ========= ==================== ================

The specification plans about 31,000 cells, so one lane is the nearer count
and `LANES` is set to 1. Four lanes would move further away, and the line
buffers cannot feed more than 2.67 cells per cycle in any case. At one lane the
sweep takes 4,165 cycles from its start, against the limit of 4096 + 100.

The worst slack is read from synthesis with ideal clocks and fan-out wire
loads, including the 5% derate. The worst path runs through the aspect
corrector's partial products (`u_aspect.in_y` to `u_aspect.s1_yy_high`),
which synthesis built as ripple carries because its own layout estimate,
which leaves the derate out, showed the clock met with 0.04 ns to spare.
The next synthesis run therefore targets a shorter period for its estimate.
Both counts are above the plan's 31,000 by 18% and 36%. The candidate unit
(about 9,300 cells against 5,000 planned) and the pipelined sweep (about
14,900 at one lane against 10,500) account for most of it.
