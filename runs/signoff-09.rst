Clean make signoff of release 1.1
=================================

``make signoff`` ran once from a clean checkout of ``38ba42c`` into an empty
build folder, with the figures recorded::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

It built the gated base to GDS, ran the own checks and the whole sign-off,
then built ``eco_a`` on the base's routed database and ``eco_ab`` on
``eco_a``'s, each with its own checks and whole sign-off, and last the ECO
runs at 3 and 5 lanes and the sustained load at 3, 4 and 5 lanes of both
revisions. It took 56 min 44 s on 8 threads::

   SIGNOFF PASS icu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_ab: 30 passed; not applicable: rebuilt, levels, faults, record
   eco bench: 0 failed
   eco sustained: 0 failures

Every own check passed on each revision: scan shift through all 16 chains,
the four-state reset runs on RTL and netlist, the six latency runs, the
utilization, and the clock figures with each added flop inside the nominal
band. The locked goal of at most 42.0 mW held on all three. The base's
routed DEF and netlist are byte for byte those of the last base layout before
it (``signoff-08``, layout 7). ``make sustained`` on the same RTL gave 16
users per slot and no latency error at 3, 4 and 5 lanes.

Against release 1.0
-------------------

Release 1.0 figures are those of ``signoff-07``. Power is the ``power``
check's instance table by group (``scripts/power_groups.py``), placed cells
are the routed DEF by kind (``scripts/cell_kinds.py``), overflow is the
flow's global route (before detailed routing) and wire length sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 base
     - 1.1 base
     - 1.1 ``eco_a``
     - 1.1 ``eco_ab``
   * - Power (mW): flip-flops
     - 21.32
     - 8.02
     - 8.06
     - 8.09
   * - clock tree
     - 12.79
     - 8.81
     - 8.83
     - 8.84
   * - 2P and 1P SRAMs
     - 13.28, 0.45
     - 13.13, 0.45
     - 13.13, 0.45
     - 13.13, 0.45
   * - other logic, clock gates
     - 4.06, 0.11
     - 4.07, 0.29
     - 4.08, 0.29
     - 4.08, 0.29
   * - all (goal at most 42.0)
     - 52.00
     - 34.77
     - 34.84
     - 34.88
   * - Clock pin of a bank flip-flop, transitions per clk transition
     - 100%
     - 17.7%
     - 17.7%
     - 17.7%
   * - Placed cells: logic
     - 30,691
     - 31,032
     - 31,083
     - 31,142
   * - tie
     - 4,566
     - 1,295
     - 1,295
     - 1,296
   * - clock tree
     - 2,035
     - 2,413
     - 2,413
     - 2,413
   * - hold
     - 2,532
     - 3,175
     - 3,268
     - 3,284
   * - buffers and repair
     - 6,290
     - 6,782
     - 6,784
     - 6,786
   * - all (plan at most 43,500 for the base)
     - 46,114
     - 44,697
     - 44,843
     - 44,921
   * - Setup slack, slow corner (ns)
     - +1.121
     - +1.079
     - +1.065
     - +0.963
   * - Hold slack, worst (ns)
     - +0.084
     - +0.094
     - +0.094
     - +0.094
   * - Overflow, placement global route (tracks)
     - 949
     - 99
     -
     -
   * - Overflow, global route before detailed routing (tracks)
     - 1,568
     - 353
     -
     -
   * - Wire length (m)
     - 4.51
     - 4.55
     - 4.57
     - 4.59
   * - Clock slew (ps), port skew (ns)
     - 63, 0.44
     - 102, 0.41
     - 102, 0.41
     - 105, 0.41
   * - IR drop VDD, VSS
     - 0.104%, 0.168%
     - 0.075%, 0.089%
     - 0.075%, 0.089%
     - 0.075%, 0.089%
   * - Cells resized, moved, removed (at most 200)
     -
     -
     - 11, 4, 0
     - 6, 0, 0

Where the added cells went
--------------------------

The base places 1,417 cells fewer than release 1.0, but 1,197 more than the
plan of 43,500, which counted the tie saving alone. By the first endpoint
that each hold cell's chain reaches in the routed DEF, release 1.1 has 955
hold cells on scan inputs (811 in 1.0: the chain inputs are now repaired for
0.5 ns more hold, and the gated flops' scan paths see the gates' skew), 580
on data inputs of other flops (403), 485 on bank flops (438), 381 on SRAM
inputs (281) and 228 on port registers (155, which sit 0.1 ns later behind
their own buffer). The rest feed logic. No further attempt was made to bring
the count to the plan.

Bank offset and skew
--------------------

The tree step's log (on estimated wires) gives each bank's flops, gated and
ungated, 0.79 to 0.86 ns after its SRAM's clock pins at the slow corner and
0.33 to 0.38 ns at the fast corner, with 43 to 100 ps of skew inside a bank
at the slow corner. Release 1.0's offset was 0.83 ns at the slow corner.

Mutants and coverage
--------------------

Each mutant check passed. On the base, with its two extra runs, the only
survivor is ``e2_write`` without its reset, as before; each ECO revision
also keeps ``refused_count`` without its reset, which ``tb/README.rst``
explains for both. The base's own bench alone catches 93.3% of all drawn
mutants and 95.0% of those in control logic. By that bench alone, which is what binds at a
release, lines are covered 100.0% and branches 94.5% on the base, and 99.8%
and 94.1% (``eco_a``) and 94.2% (``eco_ab``) on the revisions.

Not run here: the kit's extra DRC rules (``drc-extra-02``, ``drc-extra-03``),
the density rules (no metal fill) and the drop with the chip top's grid.
