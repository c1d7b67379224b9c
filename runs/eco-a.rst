ECO A on the routed base
========================

Revision ``eco_a`` is the base with request aging, made on the base's routed
database by ``make eco_a`` (commit ``cc1a8c7``). The figures below come from
the whole sign-off run of that commit's clean rebuild (``signoff-07``), from
``make eco_a-checks`` on it, and, where marked, from the flow's own
extraction (the path report of ``flow/report_paths.tcl``).

Compare points that differ
--------------------------

The patched RTL was synthesized as the base is (32,734 cells against
32,595), and an equivalence run of the base netlist against it, with a
stand-in for each of the nine new registers, counted 315 compare points that
differ. The run names only 223 of them, so the full list comes from a
simulation of both netlists on the same random register values, which must
find exactly as many and every one the run named
(``build/icu/eco_a/diff/points.txt``):

.. list-table::
   :header-rows: 1

   * - Compare points
     - Count
   * - SRAM row select, ``A_ADDR`` of all twelve banks
     - 120
   * - Row registers at E1 of every bank (``e1_row``)
     - 120
   * - Held grants (``u_xbar.lane_grant_held``)
     - 36
   * - Lane output buffers (``count``, ``full``, ``head_drop``, ``req_valid``)
     - 15
   * - Clock-gate enables of the lanes' head and send registers
     - 6
   * - Data and clear inputs of the new count registers
     - 18

All of them lie in the fan-out of the three lanes' request registers. The
patched crossbar differs from the base only in that the arbiters and the
grant round trip read the masked request instead, so re-driving the loads of
those registers with the mask re-drives every point. The layout change
therefore moved four existing input pins, and nothing was copied or swept::

   _27030_/A moves from g_lane\[0\].u_lane.req_valid to lane_valid[0]
   _28262_/B moves from g_lane\[0\].u_lane.req_valid to lane_valid[0]
   rebuffer7036/A moves from g_lane\[1\].u_lane.req_valid to lane_valid[1]
   rebuffer3453/A moves from g_lane\[2\].u_lane.req_valid to lane_valid[2]

The scan path from each request register (a hold buffer into the next
flop's scan input) stays on the register. ``equiv`` proves the final netlist
equal to the resynthesized one, and ``rtl`` equal to the patched RTL.

Disturbance
-----------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``frozen``)
     - Value
   * - Cells added
     - 150: 51 of the added logic (9 scan flops, 42 gates), 96 hold buffers and
       3 more of the routed repair
   * - Cells resized, moved, removed
     - 18, 5, 0 (by the routed repair and the legalization of the added cells)
   * - ``cells_resized + cells_moved + cells_removed``
     - 23 (limit 200)
   * - Nets rerouted
     - 548
   * - Pins, pin order, outline, clock tree
     - unchanged but for the nine added sinks

New flops
---------

Each new flop is a scan flop on an ungated ``clk`` leaf whose buffer traces
to the ``clk`` port through buffers and inverters alone, with room under the
fanout limit of 8 (77 such leaves). The leaves with room lie 150 to 450 um
from the crossbar, so each flop is placed among the sinks of the nearest one
and its data wires take the distance. Arrivals are from the own layout
figures (mean of early and late); the nominal band is that of the 3,838
``clk`` registers below the banks' delayed leaves.

.. list-table::
   :header-rows: 1

   * - Flop
     - Leaf (from the fan-in)
     - Slow arrival (band 2.560 to 2.809 ns)
     - Ahead of, in its ``clk`` chain
   * - ``refused_count[0]``
     - ``clknet_leaf_150_clk`` (156 um)
     - 2.686
     - ``u_input.io_read_bank[1]``
   * - ``refused_count[1]``, ``[3]``, ``[4]``, ``[8]``
     - ``clknet_leaf_51_clk`` (400 to 445 um)
     - 2.717
     - ``g_bank[3].u_bank.result_data[9]`` (1, 3), ``result_data[24]`` (4, 8)
   * - ``refused_count[2]``, ``[5]``
     - ``clknet_leaf_239_clk`` (406, 414 um)
     - 2.734
     - ``u_job_rx.capture[131]``
   * - ``refused_count[6]``
     - ``clknet_leaf_194_clk`` (435 um)
     - 2.732
     - ``u_job_rx.capture[146]``
   * - ``refused_count[7]``
     - ``clknet_leaf_240_clk`` (434 um)
     - 2.733
     - ``u_job_rx.capture[81]``

Two earlier choices failed the own checks or sign-off and are kept here. By
distance alone, with the flops beside their fan-in, four flops went to a
size-1 and a size-2 leaf 440 and 600 um away and arrived 0.1 to 0.2 ns after
the band. Ranking the leaves by arrival and drive fixed that, but put four
flops 1.3 mm from a size-16 leaf, and the clean rebuild's sign-off then read
294 ps of clock slew at their clock pins against the limit of 150 ps. With
the flops among their leaves' sinks the worst clock slew is 63 ps, as in the
base. The scan shift simulation passed through all 16 chains, and the other
own checks passed.

Timing
------

The mask sits in front of every bank arbiter, so it lengthens every lane to
bank path. With the start database's written SDC the repair saw +0.59 ns
where sign-off, with its own extraction at the slow corner, read -0.22 ns on
the lane 2 head to bank 5 row select; and a scan hop between two new flops
missed hold by 17 ps. The ECO now reads the project's SDC and its repair aims
at a setup margin of 1 ns (``tools/eco_route.tcl``).

.. list-table::
   :header-rows: 1

   * - Path
     - Base (``signoff-06``)
     - ``eco_a``
   * - Worst setup, slow corner (sign-off)
     - +1.121 ns, ``u_input.io_write_bank[2]`` to ``g_lane[1].u_lane.req_valid``
     - +0.794 ns, ``g_lane[2].u_lane.head[43]`` to bank 11 ``A_ADDR[1]``
   * - Worst hold, fast corner (sign-off)
     - +0.084 ns, ``s_axi_awaddr[5]`` to ``u_regs.write_addr[5]``
     - +0.084 ns, the same path
   * - Lane to bank address, slow (flow's extraction)
     - +2.190 ns
     - +1.460 ns
   * - Grant round trip to the lanes' clock gates, slow (flow's extraction)
     - +2.463 ns, ``u_input.io_write_bank[2]`` to lane 1's head gate
     - +2.326 ns, the same path
   * - SRAM input pins under the 0.1 ns hold margin, both corners
     - 0 of 1,488
     - 0 of 1,488
