Routed slack of the flow against sign-off's
===========================================

The release 1.0 build of ``cc1a8c7`` was timed twice on the same endpoints,
functional mode, slow corner: once as the flow's routed repair sees it (the
stage's database and written SDC, both corners' libraries, its own
extraction with the platform's rules) and once as sign-off does (sign-off's
database, its slow-corner SPEF, the project's SDC, propagated clocks, 5%
OCV). Both views reproduce their originals: 1.241 ns worst setup on the base
where the routed repair logged 1.244, and 1.195 ns on ``eco_a`` (1.197);
sign-off's view gives 1.121 and 0.794 ns, the recorded figures.

Ten worst endpoints
-------------------

Difference is flow minus sign-off, in ns.

.. list-table:: Base
   :header-rows: 1

   * - Endpoint
     - Flow
     - Sign-off
     - Difference
   * - ``g_lane[1].u_lane.req_valid/D``
     - 1.241
     - 1.121
     - +0.120
   * - ``g_lane[2].u_lane.req_valid/D``
     - 1.266
     - 1.201
     - +0.065
   * - ``g_lane[2].u_lane.head_drop/D``
     - 1.284
     - 1.235
     - +0.049
   * - ``g_lane[1].u_lane.head_drop/D``
     - 1.375
     - 1.253
     - +0.121
   * - ``g_lane[0].u_lane.head_drop/D``
     - 1.361
     - 1.293
     - +0.068
   * - ``g_lane[0].u_lane.req_valid/D``
     - 1.379
     - 1.303
     - +0.077
   * - ``u_job_rx.capture[148]/D``
     - 1.592
     - 1.379
     - +0.213
   * - ``u_job_rx.capture[99]/D``
     - 1.527
     - 1.383
     - +0.143
   * - ``g_lane[2].u_lane.u_codes.u_dpdch_gate.u_cell/GATE``
     - 1.917
     - 1.395
     - +0.522
   * - ``g_lane[2].u_lane.stage0_valid/D``
     - 1.990
     - 1.434
     - +0.556

.. list-table:: ``eco_a``
   :header-rows: 1

   * - Endpoint
     - Flow
     - Sign-off
     - Difference
   * - ``g_bank[11]`` SRAM ``A_ADDR[1]``
     - 1.424
     - 0.794
     - +0.630
   * - ``g_bank[4]`` SRAM ``A_ADDR[4]``
     - 1.488
     - 0.884
     - +0.604
   * - ``g_bank[5]`` SRAM ``A_ADDR[0]``
     - 1.543
     - 0.904
     - +0.639
   * - ``g_bank[5]`` SRAM ``A_ADDR[1]``
     - 1.567
     - 0.914
     - +0.653
   * - ``u_xbar.refused_count[7]/D``
     - 1.387
     - 0.981
     - +0.407
   * - ``g_lane[2].u_lane.head_drop/D``
     - 1.211
     - 1.049
     - +0.162
   * - ``g_lane[2].u_lane.req_valid/D``
     - 1.195
     - 1.056
     - +0.139
   * - ``g_bank[3]`` SRAM ``A_ADDR[7]``
     - 1.651
     - 1.085
     - +0.566
   * - ``g_bank[5]`` SRAM ``A_ADDR[9]``
     - 1.764
     - 1.156
     - +0.608
   * - ``g_bank[10]`` SRAM ``A_ADDR[0]``
     - 1.703
     - 1.161
     - +0.542

The largest differences sit on the paths that ``eco_a`` lengthened, from the
lane head registers through the request mask to the far banks' address
pins, which the flow ranks eighth and ninth and sign-off first to fourth.

Cause
-----

The parasitics alone. Sign-off extracts once with the platform's rules and
writes its slow SPEF as that nominal extraction with ``*C_UNIT 1.12 PF``
(the slow and typical files differ only in that header line), while the
flow's repairs extract at nominal. With sign-off's slow SPEF read into the
flow's timer and written SDC, the two views agree within 12 ps over 664
endpoints; sign-off's timer on the flow's own extraction scaled by 1.12
comes within -0.11 to +0.07 ns of sign-off. On ``eco_a``'s worst path four
weak cells driving 50 to 180 fF give 0.36 of its 0.60 ns, and the data path
grows by 8%. The clock tree slows the same way on both sides, so latency is
no separate cause.

The derates are not lost. The stage SDCs carry ``set_timing_derate -early
0.9500`` and ``-late 1.0500``, they survive loading and writing, and
re-reading the project's constraints after the written SDC, as the ECO script
did, gave the same slack to the fourth decimal on all 56 endpoints compared.
Without derates the flow's slack would be 0.46 to 0.60 ns higher, which it
never reads. The old comment in the ECO script took the 12% capacitance,
which costs about as much, for lost derates; the comment is corrected.

Margin of the ECO's routed repair
---------------------------------

Over the 664 endpoints the largest difference was 6.2% of the flow's arrival
time, and 6.1% on the paths through ECO cells. The earlier ECO A state of
``eco-a`` (the repair at +0.59 ns, sign-off at -0.22 ns) gives 6.9% on a
path arriving near 11.7 ns; that state was not rebuilt here. At a latest
required time of 12.29 ns a path left at margin M needs M >= r R / (1 + r),
0.71 ns for r = 0.062 and 0.79 ns for r = 0.069. With 0.1 ns for the rest
(the flow's extraction up to 0.07 ns optimistic once scaled, 12 ps between
the timers, the repair's share for fill) the ECO repair now aims at 0.9 ns,
from 1.0.

The same cause left two slews and one SRAM output load over their limits at
sign-off on the first gated layout, where the routed repair judged the
library's limits with no margin. The routed repairs now judge them with the
15% margins of the other repairs (``flow/routed_limits.tcl``).

Not compared: ``eco_ab`` (its worst path and slack equal ``eco_a``'s), hold,
the fast and typical corners, the shift mode, and states inside the repair.
Resistance was not separated from capacitance in the residual of -0.15 to
+0.07 ns left after the 12% scale. No repair was run with a scaled
extraction, since the router has no setting that reproduces sign-off's.
