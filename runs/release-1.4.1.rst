Release 1.4.1
=============

Release 1.4.1 is the design of commit ``7687fae`` with its records: the
release commit adds the ``runs/signoff.csv`` that ``7687fae``'s clean build
wrote, with the layout picture, clock tree map and spare map of that layout.
It keeps release 1.4's RTL, netlist, placement, pins, outline, macros, spare
clusters and ECO patches, and builds the ``clk`` tree and the steps behind it
again (``relayout-02``; specification, Clock distribution, Tree, ``aclk``
and Hold cells by cause): the leaves aim at 140 ps of slew at the slow
corner, the ``aclk`` registers that launch into ``clk`` take a delay cell in
front of their clock, the routed repairs pad only the ends under their hold
margin, and the base's routed repair aims setup at 1.8 ns. The own checks
gain the power targets (``make power-targets``), and a listed miss holds only
up to the figure that its row in ``tb/pending`` gives.

Two clean builds stopped before this one. The build of ``e20dbdf`` failed
the floorplan check: the new tree's arrivals had sorted the first stage of
``u_core_reset``'s synchronizer to the end of chain 7. ``9314c95`` kept each
first stage just ahead of its second stage, and its build failed the hold
count: the cause "other" came to 17 against 16, on 17 paths from the job port
registers into ``u_job_rx.write_data``, one ``sg13g2_buf_1`` each from the
repair on the global routes. ``7687fae`` swaps a first stage that the sort
put last with the flop before it instead, which gave the same layout, and
lists the cause "other" at 17 cells in ``tb/pending``.

Clean build
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once from a clean
checkout of ``7687fae`` into an empty build folder and passed in
97 min 48 s, most of it in the ``rtl`` checks (16 to 17 min each)::

   SIGNOFF PASS icu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_ab: 30 passed; not applicable: rebuilt, levels, faults, record
   eco bench: 0 failed
   eco sustained: 0 failures

Every own check passed on each revision, the power targets, clock targets
and hold count among them, with the misses that ``tb/pending`` lists: the
``clk`` wire, the clock tree group, the ``aclk`` crossings and the cause
"other". A development build of the same flow in another folder gave the
same base DEF byte for byte, and so did the builds of ``9314c95``'s flow at
6 and at 8 threads.

Sign-off's figures (setup and hold at the worst corner and mode):

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup
     - Hold
     - Power
     - Static IR drop
     - Clock slew, worst
     - ``clk`` port registers from their mean, slow
     - Disturbance
   * - base
     - +1.3794 ns
     - +0.0786 ns
     - 33.055 mW
     - 0.091% (1.097 mV)
     - 110.1 ps
     - 0.332 ns (at most 0.5)
     -
   * - ``eco_a``
     - +1.1307 ns
     - +0.0568 ns
     - 33.117 mW
     - 0.092% (1.103 mV)
     - 110.1 ps
     - 0.332 ns
     - 7
   * - ``eco_ab``
     - +1.1327 ns
     - +0.0568 ns
     - 33.124 mW
     - 0.092% (1.103 mV)
     - 110.1 ps
     - 0.333 ns
     - 0, metal only

The project's own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - base
     - ``eco_a``
     - ``eco_ab``
     - Release 1.4 base
   * - Workload power (``make power-targets``)
     - 33.5 mW
     - 33.06 mW
     - 33.12 mW
     - 33.12 mW
     - 33.76 mW
   * - Clock tree group
     - 6.2 mW (listed at 6.90)
     - 6.71 mW
     - 6.72 mW
     - 6.73 mW
     - 7.35 mW
   * - ``clk`` wire
     - 200 mm (listed at 285.5)
     - 273.1 mm
     - 273.2 mm
     - 273.2 mm
     - 288.0 mm
   * - Mean arrival, spread of the nominal registers
     - 2.4 ns, 150 ps
     - 1.979 ns, 132.3 ps
     - 1.980 ns, 132.2 ps
     - 1.981 ns, 131.9 ps
     - 1.835 ns, 130.5 ps
   * - Clock slew, typical corner
     - 130 ps
     - 112.7 ps
     - 112.7 ps
     - 112.7 ps
     - 90.8 ps
   * - Hold cells; ``aclk`` domain; other
     - 17 (12 on ``eco_ab``); 16
     - 856; 18; 17
     - 869; 18; 17
     - 869; 18; 17
     - 1,216; 33; 0
   * - Placed cells, fill and SRAMs aside
     - plan 43,700
     - 43,477
     - 43,542
     - 43,542
     - 43,922
   * - ``aclk`` beside ``clk`` at the port registers, slow and fast
     - 100 ps
     - 33.2, 43.7 ps
     - 33.2, 43.7 ps
     - 45.8, 39.0 ps
     - 29.4, 67.2 ps

The metal-only change of ``eco_ab`` put spare delay cells in front of two
endpoints (``core_rdata[2]`` and ``core_error``), which its added gates reach
from ``aclk`` with under 0.3 ns of estimated hold slack.

Not run
-------

``signoff run --release`` was not run on this build; the clean build's runs
are whole sign-offs without ``--release``. The kit's extra DRC rules (about
1 h 20 min a revision) did not run on this release's GDS; they last ran on
release 1.4 (``drc-extra-10``, ``drc-extra-11``). ``make handoff`` was not
run. CI (``.ci/run`` with an empty HOME) passed on ``7687fae`` in 11 min 9 s, 13 steps, 0 failed.
