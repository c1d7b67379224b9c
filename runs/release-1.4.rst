Release 1.4
===========

Release 1.4 is the design of commit ``f5a0a57`` with its records: the
release commit adds the ``runs/signoff.csv`` that ``f5a0a57``'s clean build
wrote, with the layout picture, clock tree map and spare map of that
layout. The design mends the lane's late DPDCH prefetch (``prefetch-01``)
and lays the block out again from the mended RTL, with four changes in the
flow (``relayout-01``; specification, Routed balance, Scan, the ECO leaf
rule under ``aclk``, spare flip-flops and ECO flip-flops, and Metal-only
change of ``eco_ab``). The static IR-drop bound of the limits is now 1% per
rail, the block's share of the 2%.

A first clean build of ``6c34b05`` (the flow before the spare delay cells
of the metal-only change) signed off the base and ``eco_a`` and failed
``eco_ab``'s slack check by 7 ps of hold at the fast corner, on
``u_regs.request`` (``aclk``) into ``u_regs.core_error`` through ECO B's
spares, which the flow's own extraction had at +0.179 ns::

   fail hold/func/fast_1p32V_m40C: -0.006961 ns (at least 0), u_regs.request$_SDFFE_PP0P_/Q to u_regs.core_error$_SDFFE_PP1P_/D; 1 of 14185 endpoints miss, by 0.006961 ns in all

Sign-off's fast corner puts the capture clock of that path at 1.075 ns and
the flow's extraction at 0.935 ns: the path crosses from ``aclk`` to
``clk``, so no clock cell is shared between launch and capture, and the
spread of sign-off's wire corners falls on the whole of both clock paths.
``f5a0a57`` puts a free spare delay cell in front of each endpoint that
ECO B's gates reach from the other clock with less than 0.3 ns of hold slack
on estimated wires. A trial from the same ``eco_a`` took three
(``core_error``, ``core_rdata[2]`` and the D input of ``spare_c59_clkflop1``)
and passed sign-off's slack, electrical, equivalence, antenna and frozen
checks, with hold +0.041 ns and setup +1.097 ns.

Clean build
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once from a clean
checkout of ``f5a0a57`` into an empty build folder and passed in
51 min 6 s::

   SIGNOFF PASS icu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_ab: 30 passed; not applicable: rebuilt, levels, faults, record
   eco bench: 0 failed
   eco sustained: 0 failures

Every own check passed on each revision, the clock targets and the hold
count among them, with the misses that ``tb/pending`` lists (the ``clk``
wire and the ``aclk`` crossings on all three). The base's final DEF equals
that of trial D of ``relayout-01`` byte for byte, and its GDS by
``strmcmp``. ``make sustained`` on the same RTL showed 16 users per slot and
no latency error at 3, 4 and 5 lanes, with the lanes 88.9% busy at three.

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
     - +1.3440 ns
     - +0.0289 ns
     - 33.757 mW
     - 0.129% (1.543 mV)
     - 88.9 ps
     - 0.470 ns (at most 0.5)
     -
   * - ``eco_a``
     - +1.1008 ns
     - +0.0292 ns
     - 33.821 mW
     - 0.129% (1.543 mV)
     - 92.6 ps
     - 0.470 ns
     - 59
   * - ``eco_ab``
     - +1.0970 ns
     - +0.0410 ns
     - 33.829 mW
     - 0.129% (1.546 mV)
     - 94.1 ps
     - 0.470 ns
     - 0, metal only

The IR-drop check judged these against the new bound of 1%. Power by group
(``scripts/power_groups.py`` on each sign-off's instance table):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.3.1 base
     - Base
     - ``eco_a``
     - ``eco_ab``
   * - Clock tree
     - 6.90 mW
     - 7.35 mW
     - 7.35 mW
     - 7.36 mW
   * - Flip-flops
     - 7.97 mW
     - 8.11 mW
     - 8.16 mW
     - 8.16 mW
   * - Other logic
     - 3.72 mW
     - 3.79 mW
     - 3.80 mW
     - 3.80 mW
   * - SRAMs, clock gates and spares
     - 14.50 mW
     - 14.50 mW
     - 14.50 mW
     - 14.50 mW
   * - All
     - 33.10 mW
     - 33.76 mW
     - 33.82 mW
     - 33.83 mW

Release runs
------------

The release commit is ``f3cdc21``. ``signoff run --release -j 8`` then ran
on each configuration in the clean build's folder, after it had been brought
to ``f3cdc21`` (which changes records, the pending list and the spare map
only), one after another:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Time
   * - ``signoff/icu.toml``
     - SIGNOFF PASS, 30 checks (``record`` among them, 17 of 17)
     - 13 min 53 s
   * - ``signoff/icu_eco_a.toml``
     - SIGNOFF PASS, 31 checks
     - 15 min 8 s
   * - ``signoff/icu_eco_ab.toml``
     - SIGNOFF PASS, 31 checks; frozen ``pins``, ``pin_order``,
       ``outline``, ``clock_tree``, ``placement`` and ``base_layers``: 0
       changes
     - 14 min 21 s

Each run's figures equal those of the clean build's sign-off, but for
coverage and mutants, which a release counts on the design's own bench
alone: 100% of lines, 94.5% of branches, 93.3% of the mutants and 95% of
those in control logic on the base, and 99.8%, 94.1% and 94.2%, 93.3% and
90% on the ECO revisions. CI (``.ci/run`` with an empty HOME) passed on
``f3cdc21`` in 7 min 48 s, 12 steps, beside the release runs.

A plain ``make signoff THREADS=8`` of a second clean checkout, of
``f3cdc21``, then passed in 49 min 59 s::

   SIGNOFF PASS icu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS icu_eco_a: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS icu_eco_ab: 31 passed; not applicable: rebuilt, levels, faults
   eco bench: 0 failed
   eco sustained: 0 failures

Its base and ``eco_ab`` DEFs equal those of the build of ``f5a0a57`` byte
for byte.

The kit's extra DRC rules ran once on their own on copies of the base's
and ``eco_ab``'s GDS, equal to the clean builds' by ``strmcmp``, and found
no marker on either (``drc-extra-10``, ``drc-extra-11``).

``make handoff`` then wrote the views of all three revisions in the folder
of the first build. The corner order check passed on each (376 clock-to-output and
clock tree tables, fast < typical < slow), the worst slow-corner setup slack
of each model is 1.39 ns, the handed-off constraints time every port as the
project's do (worst difference 0.004 ps), and each DEF keeps the pin order
(282 pins).

Targets
-------

Own targets, slow corner unless said (``make clock-targets hold-causes``
in the clean build):

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.3.1 base
     - Base
     - ``eco_a``
     - ``eco_ab``
   * - Cells from ``clk`` to a register clock pin
     - 16
     - 16
     - 16
     - 16
     - 16
   * - Mean nominal arrival
     - 2.4 ns
     - 1.921 ns
     - 1.835 ns
     - 1.835 ns
     - 1.837 ns
   * - Nominal spread, routed
     - 150 ps
     - 145.2 ps
     - 130.5 ps
     - 130.3 ps
     - 130.4 ps
   * - Clock slew at register pins, typical corner
     - 130 ps
     - 100.4 ps
     - 90.8 ps
     - 93.9 ps
     - 95.3 ps
   * - ``clk`` wire, routed
     - 200 mm
     - 285.5 mm
     - **288.0 mm**
     - **288.0 mm**
     - **288.0 mm**
   * - Clock tree group
     - 6.2 mW
     - 6.90 mW
     - **7.35 mW**
     - **7.35 mW**
     - **7.36 mW**
   * - Workload power
     - 33.5 mW
     - 33.10 mW
     - **33.76 mW**
     - **33.82 mW**
     - **33.83 mW**
   * - Hold cells
     -
     - 1,310
     - 1,216
     - 1,332
     - 1,332
   * - Hold cells, ``aclk`` domain
     - 17 (12 on ``eco_ab``)
     - 5
     - **33**
     - **33**
     - **25**
   * - Hold cells, scan nominal to nominal
     - 141 (148 on the ECOs)
     - 96
     - 119
     - 121
     - 121
   * - Hold cells, bank SRAM inputs
     - 64 (67 on the ECOs)
     - 62
     - 62
     - 65
     - 65
   * - Placed cells
     - plan 43,700
     - 43,566
     - 43,922
     - 44,092
     - 44,092

The misses in bold stand in ``tb/pending`` with their causes.
