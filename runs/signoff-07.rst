Clean make signoff of the three revisions
=========================================

``make signoff`` ran once from a clean checkout of ``cc1a8c7`` into an empty
build folder, with the figures recorded::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

It built the base to GDS, ran the own checks and the whole sign-off, then
built ``eco_a`` on the base's routed database and ``eco_ab`` on ``eco_a``'s,
each with its own checks and whole sign-off, and last the ECO runs at 3 and
5 lanes (``make eco-bench``) and the sustained load at 3, 4 and 5 lanes of
both revisions (``make eco-sustained``). It took 56 min on 8 threads::

   SIGNOFF PASS icu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_ab: 30 passed; not applicable: rebuilt, levels, faults, record
   eco bench: 0 failed
   eco sustained: 0 failures

Every own check passed on each revision: scan shift through all 16 chains,
the four-state reset runs on RTL and netlist, the six latency runs, the
utilization and the clock figures, with each added flop inside the nominal
band of the ``clk`` registers. In ``eco_a`` and ``eco_ab``, ``equiv`` proved
the final netlist equal to the resynthesized patched RTL and ``rtl`` to the
patched RTL, and ``frozen`` found pins, pin order, outline and clock tree
unchanged but for the added sinks.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - ``eco_a``
     - ``eco_ab``
   * - Setup slack, slow corner (ns)
     - +1.121
     - +0.794
     - +0.794
   * - Hold slack, worst (ns)
     - +0.084
     - +0.084
     - +0.083
   * - Clock slew (ps)
     - 63
     - 63
     - 63
   * - Synthesized cells, placed cells (fill and macros aside)
     - 32,595, 46,114
     - 32,719, 46,264
     - 32,842, 46,335
   * - Cells added, resized, moved, removed
     -
     - 150, 18, 5, 0
     - 71, 0, 0, 0
   * - ``cells_resized + cells_moved + cells_removed`` (at most 200)
     -
     - 23
     - 0
   * - Nets rerouted
     -
     - 548
     - 197
   * - Power (mW)
     - 52.0
     - 52.1
     - 52.1
   * - IR drop VDD, VSS
     - 0.104%, 0.168%
     - 0.104%, 0.170%
     - 0.104%, 0.170%
   * - DRC (590 main rules), LVS
     - 0 markers, pass
     - 0 markers, pass
     - 0 markers, pass
   * - Mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 95.0%
     - 96.7%, 95.0%
   * - Lines and branches covered
     - 100%, 98.8%
     - 100%, 98.8%
     - 100%, 98.8%

The mutants and coverage of the revisions count the ECO runs as extra
benches; by the design's own twelve runs alone, which is what binds at a
release, they are 96.7% and 95.0% caught and 99.8% of lines and 98.2% of
branches covered. The one new survivor is the lost reset of the refusal
counts (``tb/README.rst``). The kit's extra DRC rules were left out, as in
every whole run; they ran once on the base (``drc-extra-01``).
