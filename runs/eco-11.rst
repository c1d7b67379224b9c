The two ECOs on the gated base
==============================

Revisions ``eco_a`` and ``eco_ab`` were built again on the gated base of
release 1.1 with the same patches (``eco/eco_b.patch`` rebased by hunk
offsets only) and the same scripts (``make eco_a``, ``make eco_ab``). The
figures come from the whole sign-off of each in the clean ``make signoff``
(``signoff-09``), from ``make eco_a-checks`` and ``make eco_ab-checks`` and
from the ECO logs.

Compare points and re-driven pins
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco_a``
     - ``eco_ab``
   * - Compare points that differ (named by the equivalence run)
     - 315 (222)
     - 92 (89)
   * - Registers added
     - 9 (``u_xbar.refused_count``)
     - 5 (``u_scheduler.late_flag``, ``late_user``)
   * - Cells of the added logic
     - 51
     - 58
   * - Existing pins re-driven
     - 9: the loads of the three lanes' request registers (four, four and
       one) move to the masked requests
     - 7: the data pins of ``core_rdata[4:0]`` and ``core_error``, which sit
       behind the answer gate and now take the new index, and two loads
       behind new buffers
   * - Ungated ``clk`` leaves with room, port registers' leaves left out
     - 19
     - 15

``equiv`` proved each final netlist equal to its resynthesized patched RTL,
and ``rtl`` equal to the patched RTL.

New flops
---------

Each new flop is a scan flop on an ungated ``clk`` leaf that traces to the
``clk`` port through buffers and inverters alone, never behind a gate, a
bank's delayed root or, since this release, the buffer of the port
registers' leaves (review row R11-2). It is placed among the leaf's sinks and
joins the nearest ``clk`` chain. The arrivals are those of the own clock
check at the slow corner on the routed layout, against the nominal band of
the other ``clk`` registers (3.043 to 3.279 ns for ``eco_a``, 3.043 to
3.293 ns for ``eco_ab``, below a gap of about 0.5 ns to the banks).

.. list-table::
   :header-rows: 1

   * - Flop
     - Leaf
     - From its fan-in
     - Arrival (ns)
   * - ``refused_count[0]``
     - ``clknet_leaf_99_clk``
     - 236 um
     - 3.134
   * - ``refused_count[1]``
     - ``clknet_leaf_97_clk``
     - 262 um
     - 3.115
   * - ``refused_count[2]`` to ``[6]``
     - ``clknet_leaf_100_clk``
     - 309 to 336 um
     - 3.179
   * - ``refused_count[7]``, ``[8]``
     - ``clknet_leaf_96_clk``, ``clknet_leaf_54_clk``
     - 426, 423 um
     - 3.121, 3.117
   * - ``late_user[0]``, ``[1]``
     - ``clknet_leaf_72_clk``
     - 227, 225 um
     - 3.109, 3.109
   * - ``late_user[2]``, ``[3]``
     - ``clknet_leaf_71_clk``
     - 296, 293 um
     - 3.110, 3.110
   * - ``late_flag``
     - ``clknet_leaf_119_clk``
     - 301 um
     - 3.127

On the first build of ``eco_a`` on this base, two flops took the leaf of a
port register and arrived at 3.284 ns, at the end of the band (3.043 to
3.284 ns), and the own check failed. The port registers sit 0.1 ns behind a
buffer of their own since this release, so the leaf choice now leaves their
leaves out.

Disturbance and timing
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco_a``
     - ``eco_ab``
   * - Cells added, resized, moved, removed
     - 146, 11, 4, 0
     - 78, 6, 0, 0
   * - ``cells_resized + cells_moved + cells_removed`` (at most 200)
     - 15
     - 6
   * - Nets rerouted
     - 639
     - 297
   * - Setup slack, flow's routed repair (aim 0.9 ns)
     - +1.257 ns
     - +1.109 ns
   * - Setup slack, sign-off
     - +1.065 ns
     - +0.963 ns
   * - Difference, flow less sign-off
     - 0.192 ns
     - 0.146 ns
   * - Hold slack, sign-off
     - +0.094 ns
     - +0.094 ns
   * - Power on the workload
     - 34.84 mW
     - 34.88 mW

The flow's routed repair found setup above its 0.9 ns aim on both
revisions, so it repaired hold and limits only. Sign-off read 0.15 to 0.19 ns
less, within the 0.71 to 0.79 ns that the margin allows for. The ECO runs at
3 and 5 lanes (``make eco-bench``) and the sustained load at 3, 4 and 5 lanes
(``make eco-sustained``) passed on both revisions, with 16 users per slot
and no latency error at each lane count.
