Release 1.0
===========

Release 1.0 is commit ``cc1a8c7`` with the figures that its clean ``make
signoff`` recorded (``signoff-07``, committed in ``5b87263``). In the same
clean build folder, after that run, the release bars were run on every
configuration, one at a time::

   signoff run signoff/icu.toml --release -j 8 --out build/signoff/release-icu
   signoff run signoff/icu_eco_a.toml --release -j 8 --out build/signoff/release-icu_eco_a
   signoff run signoff/icu_eco_ab.toml --release -j 8 --out build/signoff/release-icu_eco_ab

They ended::

   SIGNOFF PASS icu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS icu_eco_a: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS icu_eco_ab: 31 passed; not applicable: rebuilt, levels, faults

in 15 min 33 s, 17 min 50 s and 18 min 24 s. The ``record`` check passed in
each, so every main figure lies within 2% of those recorded by ``signoff-07``.

.. list-table::
   :header-rows: 1

   * - Figure (release run)
     - base
     - ``eco_a``
     - ``eco_ab``
   * - Setup, hold slack (ns)
     - +1.121, +0.084
     - +0.794, +0.084
     - +0.794, +0.083
   * - Placed cells
     - 46,114
     - 46,264
     - 46,335
   * - Disturbance (at most 200)
     -
     - 23
     - 0
   * - Mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 95.0%
     - 96.7%, 95.0%
   * - Lines and branches covered
     - 100%, 98.8%
     - 99.8%, 98.2%
     - 99.8%, 98.2%

A release leaves out what the whole runs of ``signoff-07`` included beyond it.
The kit's extra DRC rules are not run in a release of over 10,000 cells; they
ran once, on the base, with no marker (``drc-extra-01``), and not on the ECO
layouts. The ECO runs are extra benches, which a release leaves out, so the
revisions' coverage and mutants above come from the twelve base runs alone;
the ECO runs at 3 and 5 lanes and the sustained load of both revisions
passed in ``signoff-07`` (``make eco-bench``, ``make eco-sustained``).

The views of both revisions were written from the same build folder by
``make handoff`` (``build/icu/handoff/base`` and ``build/icu/handoff/eco_ab``):
every port of each stand-alone SDC kept the slack of the project's
constraints within 0.004 ps, and both pin orders equal
``constraints/icu_pin_order.csv``.
