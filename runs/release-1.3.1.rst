Release 1.3.1
=============

Release 1.3.1 is the design of commit ``0acabc9`` with its records: the
release commit ``b0f680e`` adds the ``runs/signoff.csv`` that ``0acabc9``'s
clean build wrote, so that a plain ``make signoff`` of a clean checkout
passes sign-off's ``record`` check, with the layout picture, clock tree map
and spare map of that build. The design keeps release 1.3's ``clk`` tree,
RTL, testbench, outline, macros, pins, spare clusters and ECO patches, and
changes three steps behind the tree: hold repair to the margin before
routing, the ``clk`` chains from the latest clock to the earliest, and a
routed balance that foretells its buffers' delays from their routed shifts
(``hold-repair-01``; specification, Hold cells by cause, Scan and Routed
balance).

A first clean build of ``1e3ba1d`` (the first two changes, in the form of
trial D) was stopped after its base sign-off had failed two electrical
items (``scan_out`` ports without a buffer, and one spare flip-flop over its
capacitance limit); ``hold-repair-01`` gives the cause and the mend.

Clean build
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once from a clean
checkout of ``0acabc9`` into an empty build folder on this machine and
passed in 1 h 45 min 47 s, with the kit's extra DRC rules running beside it
on copies of the last trial's GDS::

   SIGNOFF PASS icu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_ab: 30 passed; not applicable: rebuilt, levels, faults, record
   eco bench: 0 failed
   eco sustained: 0 failures

Every own check passed on each revision, the clock targets and the hold
count among them, with the misses that ``tb/pending`` lists (the ``clk``
wire on all three; bank SRAM inputs and port register paths on ``eco_a``
and ``eco_ab``). The base's final DEF and netlist equal those of trial F3
of ``hold-repair-01`` byte for byte, and its GDS by ``strmcmp``.

Sign-off's figures (setup and hold at the worst corner and mode):

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup
     - Hold
     - Power
     - Clock slew, typical
     - ``clk`` port registers from their mean, slow
     - Disturbance
   * - base
     - +1.4009 ns
     - +0.0867 ns
     - 33.098 mW
     - 99.6 ps
     - 0.417 ns (at most 0.5)
     -
   * - ``eco_a``
     - +1.1016 ns
     - +0.0844 ns
     - 33.160 mW
     - 99.6 ps
     - 0.417 ns (at most 0.5)
     - 23
   * - ``eco_ab``
     - +1.1015 ns
     - +0.0836 ns
     - 33.168 mW
     - 99.6 ps
     - 0.417 ns (at most 0.5)
     - 0, metal only

Release runs
------------

``signoff run --release -j 8`` then ran on each configuration in that build
folder, after it had been brought to ``b0f680e`` (which changes records and
pictures only), one after another:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Time
   * - ``signoff/icu.toml``
     - SIGNOFF PASS, 30 checks (``record`` among them)
     - 28 min 49 s
   * - ``signoff/icu_eco_a.toml``
     - SIGNOFF PASS, 31 checks
     - 29 min 19 s
   * - ``signoff/icu_eco_ab.toml``
     - SIGNOFF PASS, 31 checks; frozen ``pins``, ``pin_order``,
       ``outline``, ``clock_tree``, ``placement`` and ``base_layers``: 0
       changes
     - 30 min 27 s

Each run's figures equal those of the clean build's sign-off. CI
(``.ci/run`` with an empty HOME) passed on ``b0f680e`` in 12 min 15 s, 12
steps, beside the release runs and the extra DRC runs.

``make handoff`` wrote the views of all three revisions; the corner order
check passed on each (376 clock-to-output and clock tree tables, fast <
typical < slow), the worst slow-corner setup slack of each model is
1.45 ns, and the handed-off constraints time every port as the project's
do (worst difference 0.004 ps).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless said)
     - Bound
     - Release 1.3 base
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
     - 1.902 ns
     - 1.921 ns
     - 1.922 ns
     - 1.927 ns
   * - Nominal spread, routed
     - 150 ps
     - 126.4 ps
     - 145.2 ps
     - 145.8 ps
     - 145.3 ps
   * - Clock slew at register pins, typical corner
     - 130 ps
     - 97.7 ps
     - 100.4 ps
     - 100.4 ps
     - 100.4 ps
   * - ``clk`` wire, routed
     - 200 mm
     - 284.9 mm
     - **285.5 mm**
     - **285.6 mm**
     - **285.6 mm**
   * - Clock tree group of the workload's power
     - 6.2 mW
     - 6.83 mW
     - **6.90 mW**
     - **6.91 mW**
     - **6.91 mW**
   * - ``power_mw``
     - 33.5 mW (goal 42.0)
     - 33.08 mW
     - 33.10 mW
     - 33.16 mW
     - 33.17 mW
   * - Worst setup slack
     - 1.2's figure (+1.137 ns, ``eco_a`` +0.552 ns)
     - +1.455 ns
     - +1.401 ns
     - +1.102 ns
     - +1.101 ns
   * - Worst hold slack
     - 0
     - +0.062 ns
     - +0.087 ns
     - +0.084 ns
     - +0.084 ns
   * - ``aclk`` against ``clk`` at the port registers, slow and fast
     - 100 ps
     - 27.3 and 66.8 ps
     - 15.9 and 59.9 ps
     - 16.0 and 59.9 ps
     - 22.0 and 62.7 ps
   * - Global routing overflow at the first global route (tracks)
     -
     - 232
     - 292
     -
     -

Hold cells by cause
-------------------

``make hold-causes`` on each revision, fast corner (bounds from the
specification; misses in bold):

.. list-table::
   :header-rows: 1

   * - Cause
     - Release 1.3 base
     - Base (bound)
     - ``eco_a`` and ``eco_ab`` (bound)
   * - Nominal to nominal
     - 64
     - 94 (154)
     - 96 (153, 155)
   * - Into bank registers
     - 725
     - 501 (817)
     - 532 (831)
   * - Bank SRAM inputs
     - 33
     - 62 (64)
     - **69** (67)
   * - Job SRAM inputs
     - 205
     - 195 (219)
     - 205 (220)
   * - Scan, nominal to nominal
     - 85
     - 96 (141)
     - 103 (148)
   * - Scan, nominal to bank
     - **283**
     - 0 (168)
     - 6 (174)
   * - Scan, bank to bank
     - 86
     - 6 (120)
     - 8 (125)
   * - Scan, other hops
     - **145**
     - 63 (103)
     - 64 (106)
   * - Port registers and ports
     - 221
     - 284 (345)
     - **366** (348)
   * - ``aclk`` domain
     - **29**
     - 5 (17)
     - 5 (17, 12)
   * - Other
     - 4
     - 4 (16)
     - 4 (16)
   * - Total
     - 1,880
     - 1,310
     - 1,458

Power by group
--------------

``scripts/power_groups.py`` on each sign-off's instance table of the clean
build:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.3 base
     - Base
     - ``eco_a``
     - ``eco_ab``
   * - Flip-flops
     - 7.94 mW
     - 7.97 mW
     - 8.02 mW
     - 8.02 mW
   * - Clock tree
     - 6.83 mW
     - 6.90 mW
     - 6.91 mW
     - 6.91 mW
   * - Clock gates
     - 0.28 mW
     - 0.28 mW
     - 0.28 mW
     - 0.28 mW
   * - Bank and job SRAMs
     - 13.58 mW
     - 13.58 mW
     - 13.58 mW
     - 13.58 mW
   * - Spare cells
     - 0.64 mW
     - 0.64 mW
     - 0.64 mW
     - 0.64 mW
   * - Other logic
     - 3.81 mW
     - 3.72 mW
     - 3.73 mW
     - 3.73 mW
   * - All
     - 33.08 mW
     - 33.10 mW
     - 33.16 mW
     - 33.17 mW

Placed cells by kind
--------------------

``scripts/cell_kinds.py`` on the final DEF of each revision:

.. list-table::
   :header-rows: 1

   * - Kind
     - Plan of 1.3
     - Release 1.3 base
     - Base
     - ``eco_a`` and ``eco_ab``
   * - Logic from synthesis, clock gates included
     - 30,917
     - 30,923
     - 30,931
     - 30,983
   * - Tie cells
     - 1,280
     - 1,280
     - 1,280
     - 1,280
   * - Spare clusters
     - 1,242
     - 1,242
     - 1,242
     - 1,242
   * - Clock tree, bank delays, ``aclk`` alignment, port-register,
       spare-leaf and balance buffers
     - 1,220
     - 2,137
     - 2,146
     - 2,146
   * - Hold cells
     - 2,318
     - 1,880
     - 1,310
     - 1,458
   * - Buffers of the other repairs and antenna diodes
     - 6,723
     - 6,694
     - 6,657
     - 6,660
   * - Placed cells
     - 43,700
     - 44,156
     - 43,566
     - 43,769

Not run
-------

The kit's extra DRC rules ran on their own (``drc-extra-08`` on the base,
``drc-extra-09`` on ``eco_ab``), not in the release runs. ``eco_a``'s GDS
was not run with them: its base layers are those of ``eco_ab``, which the
frozen check holds. The density rules were not run (no metal fill), nor the
drop with the chip top's supply grid.
