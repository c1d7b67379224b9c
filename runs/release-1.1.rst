Release 1.1
===========

Release 1.1 is commit ``38ba42c`` with the figures that its clean ``make
signoff`` recorded (``signoff-09``). In the same clean build folder, after
that run, the release bars were run on every configuration, one at a time::

   signoff run signoff/icu.toml --release -j 8
   signoff run signoff/icu_eco_a.toml --release -j 8
   signoff run signoff/icu_eco_ab.toml --release -j 8

They wrote to the configurations' own folders (``build/signoff/NAME``),
which held the whole runs of ``signoff-09`` before; those runs' figures are
in ``runs/signoff.csv`` and in ``signoff-09``. They ended::

   SIGNOFF PASS icu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS icu_eco_a: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS icu_eco_ab: 31 passed; not applicable: rebuilt, levels, faults

in 16 min 11 s, 15 min 32 s and 16 min 0 s. The ``record`` check passed in
each, so every main figure lies within 2% of those recorded by ``signoff-09``,
and ``goals`` passed in each, the power goal of at most 42.0 mW included.

.. list-table::
   :header-rows: 1

   * - Figure (release run)
     - base
     - ``eco_a``
     - ``eco_ab``
   * - Setup, hold slack (ns)
     - +1.079, +0.094
     - +1.065, +0.094
     - +0.963, +0.094
   * - Power on the workload (mW, goal at most 42.0)
     - 34.77
     - 34.84
     - 34.88
   * - Placed cells
     - 44,697
     - 44,843
     - 44,921
   * - Disturbance (at most 200)
     -
     - 15
     - 6
   * - Mutants caught by the design's own bench, all and control
     - 93.3%, 95.0%
     - 93.3%, 90.0%
     - 93.3%, 90.0%
   * - Lines and branches covered by the design's own bench
     - 100%, 94.5%
     - 99.8%, 94.1%
     - 99.8%, 94.2%

A release counts the design's own bench alone, so the mutant figures above
leave out the extra runs that the whole runs counted (``second_copy`` and
``length_hold`` on every revision, the ECO runs on the revisions). The whole
runs of ``signoff-09`` caught 96.7% of all drawn mutants on each revision.

``make handoff`` then wrote the views of the base and of ``eco_ab`` in the same
build (46 s): each Liberty corner in a session of its own, the stand-alone
SDC of each mode matching the project's constraints port by port within
0.004 ps (and failing, as it must, on one input delay moved by 2 ps), and the
pin order equal to ``constraints/icu_pin_order.csv`` (282 pins).

Not in the release runs: the kit's extra DRC rules, which a release of over
10,000 cells leaves out (``drc-extra-02`` and ``drc-extra-03`` ran them on
the handed-off GDS of the base and of ``eco_ab``); the density rules, since
the block has no metal fill; the drop with the chip top's supply grid.
