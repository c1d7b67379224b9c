Release 1.3
===========

Release 1.3 is the design of commit ``a89a474`` with its records: the
release commit is the one that adds this record and a ``runs/signoff.csv``
holding the figures of ``a89a474``'s first clean build, so that a plain
``make signoff`` of a clean checkout passes sign-off's ``record`` check (the
README names it). It rebuilds the ``clk`` tree (specification, Clock
distribution; the trials are in ``cts-02``) and changes ECO A's routed
repair (``42fb2d3``, part of ``a89a474``). The RTL, the testbench, the
outline, macros, pins, spare clusters and ECO patches are those of release
1.2.

Clean builds
------------

**First machine, ``a89a474``.** ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran once from a clean checkout of ``a89a474`` into
an empty build folder and passed in 64 min 36 s::

   SIGNOFF PASS icu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_ab: 30 passed; not applicable: rebuilt, levels, faults, record
   eco bench: 0 failed
   eco sustained: 0 failures

Every own check passed on each revision, the clock targets and the hold
count among them, with the misses that ``tb/pending`` lists. The base's and
``eco_a``'s final DEF and netlist are byte for byte those of the development
build that ``cts-02`` measured. ``signoff run --release`` then passed on
``eco_a`` (SIGNOFF PASS, 31 checks, 656.7 s); the machine was replaced
before the release runs of the base and of ``eco_ab`` had ended, and its
build folder went with it. The figures in this record come from that build
unless a line says otherwise.

**Second machine, ``a89a474`` without ``--record``.** A plain ``make
signoff THREADS=8`` of a clean checkout of ``a89a474`` built the base with
the same figures (setup +1.4553 ns, hold +0.0618 ns, 33.079 mW, the same
clock targets and the same hold cells by cause), and its sign-off passed 29
checks and failed ``record``::

   power_mw         fail  33.079, recorded as 34.287 (within 0.686)
   setup_slack_ns   fail  1.4553, recorded as 1.1371 (within 0.186)
   SIGNOFF FAIL icu (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``a89a474`` still carries release 1.2's ``runs/signoff.csv``, so only a
run with ``--record`` passes it. The release commit carries 1.3's figures.

**This machine, the release commit ``5a42fb2``.** A plain ``make signoff
THREADS=8`` of a clean checkout of ``5a42fb2`` into an empty build folder
passed in 1 h 43 min 55 s, with the kit's extra DRC rules running beside it
(``drc-extra-06``, ``drc-extra-07``)::

   SIGNOFF PASS icu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS icu_eco_a: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS icu_eco_ab: 31 passed; not applicable: rebuilt, levels, faults
   eco bench: 0 failed
   eco sustained: 0 failures

``record`` now passes on each revision, since the release commit's
``runs/signoff.csv`` holds these figures. Every own check passed, and every
figure of the three sign-offs equals the first build's (setup +1.4553,
+1.2465 and +1.2462 ns; hold +0.0618, +0.0880 and +0.0880 ns; 33.079,
33.145 and 33.155 mW; disturbance 55 and 0). The base's DEF and netlist
equal those of the clean build of ``a89a474`` on this machine byte for
byte, and its GDS by ``strmcmp``.

``signoff run --release -j 8`` then ran on each configuration in that build
folder, one after another:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Time
   * - ``signoff/icu.toml``
     - SIGNOFF PASS, 30 checks
     - 28 min 7 s
   * - ``signoff/icu_eco_a.toml``
     - SIGNOFF PASS, 31 checks
     - 29 min 28 s
   * - ``signoff/icu_eco_ab.toml``
     - SIGNOFF PASS, 31 checks; frozen ``pins``, ``pin_order``,
       ``outline``, ``clock_tree``, ``placement`` and ``base_layers``: 0
       changes
     - 28 min 53 s

``make handoff`` then wrote the views of all three revisions; the corner
order check passed on each (376 clock-to-output and clock tree tables,
fast < typical < slow), and the worst slow-corner setup slack of the models
is 1.47, 1.47 and 1.46 ns.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless said)
     - Bound
     - Release 1.2 base
     - Base
     - ``eco_a``
     - ``eco_ab``
   * - Cells from ``clk`` to a register clock pin
     - 16
     - 35
     - 16
     - 16
     - 16
   * - Mean nominal arrival
     - 2.4 ns
     - 3.092 ns
     - 1.902 ns
     - 1.903 ns
     - 1.913 ns
   * - Nominal spread, routed
     - 150 ps
     - 283.0 ps
     - 126.4 ps
     - 126.4 ps
     - 125.3 ps
   * - Clock slew at register pins, typical corner (own extraction;
       sign-off's worst clock slew)
     - 130 ps
     - 139.4 ps (141 ps)
     - 97.7 ps (97 ps)
     - 97.7 ps (97 ps)
     - 97.7 ps (97 ps)
   * - ``clk`` wire, routed
     - 200 mm
     - 300.4 mm
     - 284.9 mm
     - 285.0 mm
     - 285.0 mm
   * - Clock tree group of the workload's power
     - 6.2 mW
     - 7.98 mW
     - 6.83 mW
     - 6.84 mW
     - 6.85 mW
   * - ``power_mw``
     - 33.5 mW (goal 42.0)
     - 34.29 mW
     - 33.08 mW
     - 33.14 mW
     - 33.15 mW
   * - Worst setup slack
     - 1.2's figure
     - +1.137 ns (``eco_a`` +0.552)
     - +1.455 ns
     - +1.247 ns
     - +1.246 ns
   * - Worst hold slack
     - 0
     - +0.090 ns
     - +0.062 ns
     - +0.088 ns
     - +0.088 ns
   * - ``aclk`` against ``clk`` at the port registers, slow and fast
     - 100 ps
     - 35.4 and 13.5 ps
     - 27.3 and 66.8 ps
     - 28.1 and 67.4 ps
     - 39.1 and 72.8 ps
   * - Global routing overflow (tracks)
     -
     - 335
     - 232
     -
     -

Power by group
--------------

``scripts/power_groups.py`` on each sign-off's instance table; the clock
tree group now counts the port-register buffers, the capture delay pairs and
the balance buffers, so release 1.2 reads 7.98 mW here against 7.78 mW in
its own records.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2 base
     - Base
     - ``eco_a``
     - ``eco_ab``
   * - Flip-flops
     - 7.93 mW
     - 7.94 mW
     - 7.98 mW
     - 7.98 mW
   * - Clock tree
     - 7.98 mW
     - 6.83 mW
     - 6.84 mW
     - 6.85 mW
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
     - 3.88 mW
     - 3.81 mW
     - 3.82 mW
     - 3.82 mW
   * - All
     - 34.29 mW
     - 33.08 mW
     - 33.14 mW
     - 33.15 mW

Placed cells by kind
--------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.2 base
     - Plan of 1.3
     - Base
     - ``eco_a`` and ``eco_ab``
   * - Logic from synthesis, clock gates included
     - 30,917
     - 30,917
     - 30,923
     - 30,975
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
     - 2,422
     - 1,220
     - 2,137
     - 2,137
   * - Hold cells
     - 2,852
     - 2,318
     - 1,880
     - 2,104
   * - Buffers of the other repairs and antenna diodes
     - 6,723
     - 6,723
     - 6,694
     - 6,695
   * - Placed cells
     - 45,436
     - 43,700
     - 44,156
     - 44,433

Hold cells by cause
-------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - 1.2 base
     - Base (bound)
     - ``eco_a`` (bound)
     - ``eco_ab`` (bound)
   * - Nominal to nominal
     - 308
     - 64 (154)
     - 68 (153)
     - 68 (155)
   * - Into bank registers
     - 817
     - 725 (817)
     - 750 (831)
     - 750 (831)
   * - Bank SRAM inputs
     - 64
     - 33 (64)
     - 50 (67)
     - 50 (67)
   * - Job SRAM inputs
     - 219
     - 205 (219)
     - 220 (220)
     - 220 (220)
   * - Scan, nominal to nominal
     - 283
     - 85 (141)
     - 88 (148)
     - 89 (148)
   * - Scan, nominal to bank
     - 336
     - **283** (168)
     - **292** (174)
     - **292** (174)
   * - Scan, bank to bank
     - 241
     - 86 (120)
     - **128** (125)
     - **128** (125)
   * - Scan, other hops
     - 206
     - **145** (103)
     - **155** (106)
     - **156** (106)
   * - Port registers and ports
     - 345
     - 221 (345)
     - 320 (348)
     - 319 (348)
   * - ``aclk`` domain
     - 17
     - **29** (17)
     - **29** (17)
     - **28** (12)
   * - Other
     - 16
     - 4 (16)
     - 4 (16)
     - 4 (16)
   * - Total
     - 2,852
     - 1,880
     - 2,104
     - 2,104

The causes in bold stand in ``tb/pending`` with their causes.

``eco_a``
---------

ECO A's routed repair now aims at 1.4 ns of setup slack on the flow's
extraction (``cts-02``). It disturbed 55 cells of the base, against 7 in
release 1.2, within the bound of 200, and brought the worst setup slack to
+1.247 ns. ``eco_ab`` is still a metal-only change of ``eco_a``: its frozen
check passed with ``pins``, ``pin_order``, ``outline``, ``clock_tree``,
``placement`` and ``base_layers`` held, and 110 spares are in use
(``doc/spares.png``).

Not run
-------

The kit's extra DRC rules, which a release leaves out, ran on the GDS of the
base and of ``eco_ab`` on their own: 0 markers on the base in 3 h 5 min
(``drc-extra-06``) and on ``eco_ab`` in 3 h 0 min (``drc-extra-07``). The density rules (no metal
fill) and the drop with the chip top's supply grid were not run. The
double width and layer range of the plan's top nets were not tried on the
built tree.
