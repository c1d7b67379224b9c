First clean make signoff of release 1.2
=======================================

``make signoff`` ran from a clean checkout of ``c14f166`` into an empty
build folder, with the figures recorded::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

The checkout stood outside the project's parent folder, so the ``lock``
check had no lock to compare and read N/A. The run stopped after 42 min
12 s, in ``eco_a``'s sign-off::

   SIGNOFF PASS icu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL icu_eco_a (not signed off): 28 passed; failed: clocks; not applicable: lock, rebuilt, levels, faults, record
   FAIL  clocks       14 of 16 items passed, 351 s
           fail slew/func/typ_1p20V_25C: 151.23 ps (at most 150), u_xbar.refused_count[8]$_DFF_PN0_/CLK; 6 of 6668 pins over

The base passed with setup +1.137 ns, hold +0.090 ns and 34.29 mW, and
placed 45,436 cells.

The ECO A script hangs each new flip-flop on the nearest ungated ``clk`` leaf
with room under the fanout limit of 8. On the base of release 1.2 five of the
nine new ``refused_count`` flops took one leaf, ``clknet_leaf_200_clk``,
which then drove eight sinks spread over the crossbar, and its clock slew at
the typical corner came to 151.2 ps against the limit of 150. The flow's
partial runs had judged ``eco_ab`` alone, so this was the first full
sign-off of ``eco_a`` on the new base.

Fix: a leaf takes new flip-flops only up to six sinks (``flow/eco.tcl``).
The nine flops then went to three leaves (three, four and two), and
``--only clocks,slack,electrical,frozen`` passed on ``eco_a``, and with
``equiv`` and ``antenna`` on ``eco_ab``, before the next clean run
(``signoff-11``).
