Clean make signoff of release 1.2
=================================

``make signoff`` ran once from a clean checkout of ``995d16f`` into an empty
build folder, with the figures recorded::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

It built the base with its 69 spare clusters to GDS, ran the own checks and
the whole sign-off, then built ``eco_a`` on the base's routed database with
all layers and ``eco_ab`` on ``eco_a``'s in metal alone, each with its own
checks and whole sign-off, and last the ECO runs at 3 and 5 lanes and the
sustained load at 3, 4 and 5 lanes of both revisions. It took 61 min 12 s on
8 threads::

   SIGNOFF PASS icu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_ab: 30 passed; not applicable: rebuilt, levels, faults, record
   eco bench: 0 failed
   eco sustained: 0 failures

Every own check passed on each revision: scan shift through all 16 chains,
the four-state reset runs on RTL and netlist, the six latency runs, the
utilization, the clock figures and the spares. The 134 spare ``clk`` flops
arrived at 3.054 to 3.227 ns at the slow corner inside the nominal band of
2.941 to 3.298 ns, and at 1.302 to 1.394 ns at the fast corner inside 1.275
to 1.414 ns. The spares check found every cluster whole, in place and free
on the base and on ``eco_a``, and on ``eco_ab`` all but the 109 spares that
ECO B uses (``eco-12``). The ``eco_ab`` checks also ran the metal-only script
on a spare pool cut to one spare of each kind, and it stopped as it must::

   eco: no free flop_clk spare within 1400 um of (2103.6, 1639.0) um for u_scheduler.late_user\[0\]$_SDFFE_PP0P_

The routed base's DEF and netlist are byte for byte those of the last base
layout built before the run, and ``eco_ab``'s those of the ``eco_ab`` built
on it.

Against release 1.1
-------------------

Release 1.1 figures are those of ``signoff-09``. Power is the ``power``
check's instance table by group (``scripts/power_groups.py``), placed cells
the routed DEF by kind (``scripts/cell_kinds.py``), overflow the last
figure of the flow's global route before detailed routing, read from each
clean build's log (``signoff-09`` gives 353 for release 1.1, a figure that
this log does not hold), and wire length sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 base
     - 1.2 base
     - 1.1 ``eco_ab``
     - 1.2 ``eco_a``
     - 1.2 ``eco_ab``
   * - Placed cells: spare cells
     - 0
     - 1,242
     - 0
     - 1,242
     - 1,242
   * - tie cells
     - 1,295
     - 1,280
     - 1,296
     - 1,280
     - 1,280
   * - clock tree
     - 2,413
     - 2,422
     - 2,413
     - 2,422
     - 2,422
   * - hold cells
     - 3,175
     - 2,852
     - 3,284
     - 2,914
     - 2,914
   * - buffers and repair
     - 6,782
     - 6,723
     - 6,786
     - 6,723
     - 6,723
   * - logic
     - 31,032
     - 30,917
     - 31,142
     - 30,968
     - 30,968
   * - all
     - 44,697
     - 45,436
     - 44,921
     - 45,549
     - 45,549
   * - Power (mW): spare cells
     - 0
     - 0.64
     - 0
     -
     - 0.64
   * - flip-flops
     - 8.02
     - 7.93
     - 8.09
     -
     - 7.97
   * - clock tree
     - 8.81
     - 7.78
     - 8.84
     -
     - 7.80
   * - SRAMs
     - 13.58
     - 13.58
     - 13.58
     -
     - 13.58
   * - other logic and clock gates
     - 4.36
     - 4.35
     - 4.37
     -
     - 4.36
   * - all (goal at most 42.0)
     - 34.77
     - 34.29
     - 34.88
     - 34.35
     - 34.36
   * - Setup, slow corner (ns)
     - +1.079
     - +1.137
     - +0.963
     - +0.552
     - +0.552
   * - Hold (ns)
     - +0.094
     - +0.090
     - +0.094
     - +0.089
     - +0.089
   * - Clock slew, worst (ps, limit 150)
     - 102
     - 141
     - 105
     - 148
     - 148
   * - Overflow at global route (tracks)
     - 389
     - 335
     -
     -
     -
   * - Wire length (m)
     - 4.555
     - 4.587
     - 4.586
     - 4.594
     - 4.636
   * - Cells added, resized, moved, removed
     -
     -
     - 78, 6, 0, 0
     - 113, 7, 0, 0
     - 0, 0, 0, 0

The spare cells themselves take 0.64 mW, their flops' clock pins, against
the estimate of 1.2 mW for them with their leaf wire and buffers
(specification, Spare cells). The whole base takes 0.49 mW less than in
release 1.1, most of it in the clock tree's group (7.78 against 8.81 mW),
which this run did not break down further. The worst clock slew rose from
102 to 141 ps at the base, at a spare flop (``spare_c04_clkflop0/CLK``, typical
corner), and to 148 ps on ``eco_a`` at ``u_xbar.refused_count[6]``, one of
ECO A's nine flops, which now go to three leaves of at most six sinks. ``eco_a``'s setup of +0.552 ns is 0.5 ns below 1.1's,
and ``eco_ab`` keeps it.

``eco_a`` moved, resized or removed 7 cells against the limit of 200, and
``eco_ab`` none: the frozen check holds ``placement`` and ``base_layers``
against ``eco_a``'s final database with 0 changes.
