Sign-off of the refilled base
=============================

The base layout was rebuilt from a clean checkout of ``e31cc04`` (the locked
limits with the outline goal, and fill with the widest cells first) into an
empty build folder, the own checks were run on it, and then the whole
sign-off::

   make route THREADS=8
   make own-checks THREADS=8
   signoff run signoff/icu.toml --record -j 8

Layout, own checks and sign-off together took 17 min 46 s. The run ended::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 886 s
   PASS  lvs          11 of 11 items passed, 929 s
   SIGNOFF PASS icu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals include the frozen outline: ``die_area_um2`` 9,115,362 um2,
within 9,100,000 to 9,130,000. Every own check passed: scan shift through
all 16 chains, the four-state reset runs on RTL and netlist, the six latency
runs, and the layout figures (utilization 45.85% at the floorplan, ``aclk``
-27.7 ps beside ``clk`` at the port registers at the slow corner and -11.2 ps
at the fast one).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-05`` (``b76a0f2``)
     - ``signoff-06`` (``e31cc04``)
   * - Setup slack, slow corner (ns)
     - +1.121
     - +1.121
   * - Hold slack, worst (ns)
     - +0.084
     - +0.084
   * - Power (mW)
     - 52.0
     - 52.0
   * - IR drop VDD, VSS
     - 0.104%, 0.168%
     - 0.104%, 0.168%
   * - Placed cells, fill and macros aside
     - 46,114
     - 46,114
   * - DRC main rules, LVS
     - 0 markers, 11 of 11
     - 0 markers, 11 of 11

The figures recorded in ``runs/signoff.csv`` did not change. The kit's extra
DRC rules were left out, as in every whole run of this block; they run on
their own (``drc-extra-01``).
