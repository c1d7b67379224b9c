Sign-off of the base revision
=============================

``runs/signoff-04.rst`` passed the sign-off command but missed one of the
project's own figures: the ``aclk`` port registers were clocked 107.5 ps after
the ``clk`` ones at the slow corner, over the bound of 100 ps. The flow aligns
the two trees after the tree is built, on estimated wires, where it had left
``aclk`` 19 ps ahead. The routed, extracted layout moved the ``clk`` port
registers 0.126 ns earlier against the ``aclk`` ones, since the long ``clk``
tree gains more from the real wires than the short ``aclk`` one. The
alignment now leaves ``aclk`` 0.11 ns ahead on estimated wires
(``ICU_ALIGN_LEAD``), so that the routed gap lands near zero. The flow's log
after the tree reads ``aclk 0.112 ns before clk at the port registers``.

Commit ``b76a0f2`` was rebuilt from a clean work tree into an empty build
folder, identical to the layout on which the change was tried (same DEF
digest). Run::

   make route own-checks THREADS=8
   signoff run signoff/icu.toml -j 8 --record --out build/signoff/full5

Every own check passed::

   SCAN PASS
   RESET PASS          (RTL and routed netlist)
   latency: 6 runs, 0 failed
   FIGURES PASS: utilization
   figure: mean arrival at the aclk port registers less that at the clk ones: -27.7 ps (bound 100 ps)
   FIGURES PASS: clocks at the slow corner
   figure: mean arrival at the aclk port registers less that at the clk ones: -11.2 ps (bound 100 ps)
   FIGURES PASS: clocks at the fast corner

and then the command, in 28 minutes::

   PASS  gatesim      24 of 24 items passed, 190 s
   PASS  slack        39 of 39 items passed, 566 s
   PASS  rtl          7 of 7 items passed, 614 s
   PASS  ir           2 of 2 items passed, 774 s
   PASS  lvs          11 of 11 items passed, 1315 s
   PASS  drc          3 of 3 items passed, 1706 s
   SIGNOFF PASS icu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-04``
     - This run
   * - ``aclk`` less ``clk`` at the port registers, slow and fast (ps)
     - +107.5 and +39.2
     - -27.7 and -11.2
   * - Setup slack, slow corner (ns)
     - +1.090
     - +1.121
   * - Hold slack, worst mode and corner (ns)
     - +0.101
     - +0.084
   * - Power, workload run, typical corner (mW)
     - 52.0
     - 52.0
   * - Static drop, VDD and VSS (%)
     - 0.121 and 0.136
     - 0.104 and 0.168
   * - Cells placed, fill aside
     - 46,025
     - 46,114
   * - Clock slew at the registers, typical (ps)
     - 64
     - 63

With the command's SIGNOFF PASS and the own checks passing on the same
layout, the base revision is signed off. Not run: the kit's extra DRC rules
(left out, as a release of this size does; they ran for over five hours
without ending in ``runs/signoff-01.rst``) and the density rules, since the
block carries no fill. The drop is fed over every TopMetal1 strap, ``rtl``
rests 16 of 24,441 compare points on random cycles (the discarded-user-slot
counter), and LVS takes the SRAMs as the kit's black boxes. The run wrote
``runs/signoff.csv``.
