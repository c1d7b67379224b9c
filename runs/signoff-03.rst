First sign-off pass
===================

The design of commit ``70c7ed0`` (resets sampled on both edges, logic released
a cycle after the ports, 0.3 ns port skew between the clocks, hold repair on
the routed layout) was rebuilt from a clean work tree into an empty build
folder. The layout came out identical to the one that the timing runs of
``runs/route-02.rst`` had led to (same DEF digest). Run::

   make route own-checks THREADS=8
   signoff run signoff/icu.toml -j 8 --record --out build/signoff/full3

The own checks passed first (scan shift through all 16 chains, four-state
reset of the RTL and the routed netlist, latencies, layout figures). The
command took 28 minutes and passed every check::

   PASS  gatesim      24 of 24 items passed, 184 s
   PASS  crossings    4 of 4 items passed, 396 s
   PASS  slack        39 of 39 items passed, 514 s
   PASS  rtl          7 of 7 items passed, 566 s
   PASS  ir           2 of 2 items passed, 713 s
   PASS  lvs          11 of 11 items passed, 1192 s
   PASS  drc          3 of 3 items passed, 1664 s
   SIGNOFF PASS icu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``signoff-02``)
     - This run
   * - Setup slack, slow corner (ns)
     - +1.072
     - +1.390
   * - Hold slack, worst mode and corner (ns)
     - +0.067
     - +0.058
   * - Power, workload run, typical corner (mW)
     - 50.7
     - 51.1
   * - Static drop, VDD and VSS (%)
     - 0.118 and 0.152
     - 0.087 and 0.123
   * - Cells placed, fill aside
     - 45,888
     - 46,771
   * - Branch coverage (%)
     - 98.4
     - 98.8
   * - Die (um)
     - 4,392.48 x 2,075.22
     - 4,392.48 x 2,071.44

The die is one row (3.78 um) lower than the outline stated at the RTL freeze,
because the floorplan script still sized the core from the synthesized area,
and the reset change took 300 cells off it. The outline of a block that the
chip top has placed must not move, so the script now keeps the frozen core
height and reports the utilization against it, and the next run repeats the
sign-off on that outline (``runs/signoff-04.rst``).

As before, the run left out the kit's extra DRC rules and the density rules,
and fed the drop over every TopMetal1 strap. ``rtl`` rests 16 of 24,441
compare points on random cycles (the discarded-user-slot counter), and LVS
takes the SRAMs as black boxes.
