Sign-off on the frozen outline
==============================

The floorplan script now keeps the core height frozen with the RTL, so the
die is 4,392.48 x 2,075.22 um again and the floorplan's utilization is
45.85% (45.95% by the script's own count, which sizes flops at their scan
size). Commit ``deaf3c3``'s design was rebuilt from a clean work tree into an
empty build folder. Run::

   make route own-checks THREADS=8
   signoff run signoff/icu.toml -j 8 --record --out build/signoff/full4

The command passed every check in 25 minutes, and wrote ``runs/signoff.csv``
again::

   PASS  gatesim      24 of 24 items passed, 184 s
   PASS  crossings    4 of 4 items passed, 358 s
   PASS  slack        39 of 39 items passed, 453 s
   PASS  rtl          7 of 7 items passed, 518 s
   PASS  ir           2 of 2 items passed, 787 s
   PASS  lvs          11 of 11 items passed, 1160 s
   PASS  drc          3 of 3 items passed, 1466 s
   SIGNOFF PASS icu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

One of the project's own checks failed before it. The layout figures measure
the mean clock arrival at the port registers of each clock, and hold the
``aclk`` ones to within 100 ps of the ``clk`` ones::

   figure: clk port registers: 138, arrival 2.544 to 2.717 ns, mean 2.651 ns, skew 172.6 ps
   figure: aclk port registers: 104, arrival 2.751 to 2.766 ns, mean 2.758 ns, skew 15.2 ps
   figure: mean arrival at the aclk port registers less that at the clk ones: 107.5 ps (bound 100 ps)
   FIGURES FAIL: slow: aclk and clk 107.5 ps apart at their port registers

At the fast corner the gap is 39.2 ps. The flow aligns ``aclk`` to ``clk``
after the tree with delay cells on the ``aclk`` root, on estimated wires. It
aligned to the mean of all ``clk`` registers outside the banks, while the
check measures the port registers, so the flow now aligns to the port
registers too. That left the layout unchanged (same DEF digest), because on
estimated wires the two means agree: the flow's log reads ``aclk`` 19 ps
before ``clk`` at the port registers after the alignment. The gap of 107.5 ps
comes from the routed, extracted wires, on which the long ``clk`` tree gains
against the short ``aclk`` one. Closing it needs the alignment to be made on
the routed layout, which the flow does not do yet. The miss stands in
``signoff/pending``. Sign-off timing, which times every path between the two
clocks with their real arrivals and 0.3 ns of port skew on top, passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-03``
     - This run
   * - Die (um)
     - 4,392.48 x 2,071.44
     - 4,392.48 x 2,075.22
   * - Setup slack, slow corner (ns)
     - +1.390
     - +1.090
   * - Hold slack, worst mode and corner (ns)
     - +0.058
     - +0.101
   * - Power, workload run, typical corner (mW)
     - 51.1
     - 52.0
   * - Static drop, VDD and VSS (%)
     - 0.087 and 0.123
     - 0.121 and 0.136
   * - Cells placed, fill aside
     - 46,771
     - 46,025
   * - ``aclk`` less ``clk`` at the port registers, slow and fast (ps)
     - not run
     - 107.5 and 39.2

The other own checks passed: scan shift through all 16 chains, the
four-state reset of the RTL and the routed netlist, and the latencies of six
runs (east latency exactly 2 x S x 28 + 7, bank update 4 cycles, readout 4).
As before, the kit's extra DRC rules and the density rules were not run, and
the drop is fed over every TopMetal1 strap.
