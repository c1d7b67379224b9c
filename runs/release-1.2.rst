Release 1.2
===========

Release 1.2 is commit ``995d16f`` with the figures that its clean ``make
signoff`` recorded (``signoff-11``). In the same clean build folder, from a
checkout of that commit beside the project's lock, the release bars were run
on every configuration, one at a time::

   signoff run signoff/icu.toml --release -j 8
   signoff run signoff/icu_eco_a.toml --release -j 8
   signoff run signoff/icu_eco_ab.toml --release -j 8

They wrote to the configurations' own folders (``build/signoff/NAME``),
which held the whole runs of ``signoff-11`` before; those runs' figures are
in ``runs/signoff.csv`` and in ``signoff-11``. They ended::

   SIGNOFF PASS icu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS icu_eco_a: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS icu_eco_ab: 31 passed; not applicable: rebuilt, levels, faults

in 16 min 5 s, 19 min 2 s and 18 min 18 s. The ``lock`` check passed in
each, so did ``record``, so every main figure lies within 2% of those
recorded by ``signoff-11``, and so did ``goals``, the power goal of at most
42.0 mW and the ECO disturbance included.

.. list-table::
   :header-rows: 1

   * - Figure (release run)
     - base
     - ``eco_a``
     - ``eco_ab``
   * - Setup, hold slack (ns)
     - +1.137, +0.090
     - +0.552, +0.089
     - +0.552, +0.089
   * - Power on the workload (mW, goal at most 42.0)
     - 34.29
     - 34.35
     - 34.36
   * - Placed cells (spares included)
     - 45,436
     - 45,549
     - 45,549
   * - Disturbance (at most 200)
     -
     - 7
     - 0 (metal only; ``placement`` and ``base_layers`` frozen)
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
runs of ``signoff-11`` caught 96.7% of all drawn mutants on each revision.

``make handoff`` then wrote the views of the base, ``eco_a`` and ``eco_ab``
in the same build (66 s): each Liberty corner in a session of its own, the
stand-alone SDC of each mode matching the project's constraints port by port
within 0.004 ps (and failing, as it must, on one input delay moved by 2 ps),
and the pin order equal to ``constraints/icu_pin_order.csv`` (282 pins).

Not in the release runs: the kit's extra DRC rules, which a release of over
10,000 cells leaves out (``drc-extra-04`` and ``drc-extra-05`` ran them on
the GDS of the base and of ``eco_ab``, with no marker); the density rules,
since the block has no metal fill; the drop with the chip top's supply grid.
