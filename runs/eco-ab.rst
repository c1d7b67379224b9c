ECO B on the routed eco_a layout
================================

Revision ``eco_ab`` adds the late-cancel register to ``eco_a``, made on
``eco_a``'s routed database by ``make eco_ab`` (commit ``cc1a8c7``; figures
from the whole sign-off run of that commit's clean rebuild, ``signoff-07``,
and from ``make eco_ab-checks`` on it).

Compare points that differ
--------------------------

The equivalence run of ``eco_a``'s netlist against the patched one counted
91 differing compare points, all named by the run and all found again by the
simulation (``build/icu/eco_ab/diff/points.txt``): the data inputs of the
five new registers, and 86 of the slave and core registers
(``u_regs.state``, the response and read data registers, the request
payload's capture, ``core_rdata[4:0]``, ``core_error``).

Two of the slave's points follow from its address decode alone. A
simulation of ``eco_a``'s routed netlist finds the net that computes it
(``scripts/eco_find.py`` with ``eco/eco_b_functions.py``): ``_02601_``, an
``a221oi`` output, and two nets buffered and inverted from it. Its driver now
feeds the wider decode, which drives ``_02601_`` in its place, so every
reader of the decode follows. The core's read data and error registers take
the new index through a gate in front of their data pins::

   driver _28618_/Y of _02601_ moves to _02601__eco_base, read as access_core_base
   u_regs.core_rdata\[0\]$_SDFFE_PP0P_/D moves from net14781 to core_rdata_next[0]
   ... core_rdata[1] to [4] likewise
   u_regs.core_error$_SDFFE_PP1P_/D moves from net13195 to core_error_next
   _52197_/B moves from g_lane\[0\].u_lane.dropped behind the new buffer eco_ab_split1

Lane 0's drop pulse already drove eight pins, so a new buffer takes over its
load nearest the added cells and gives them room.

Disturbance
-----------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``frozen``)
     - Value
   * - Cells added
     - 71: 58 of the added logic (5 scan flops, 52 gates, 1 tie cell), the
       split buffer and 12 hold buffers
   * - Cells resized, moved, removed
     - 0, 0, 0
   * - ``cells_resized + cells_moved + cells_removed``
     - 0 (limit 200)
   * - Nets rerouted
     - 197
   * - Pins, pin order, outline, clock tree
     - unchanged but for the five added sinks

New flops
---------

Each flop is placed among the sinks of the nearest ungated ``clk`` leaf with
room (72 such leaves), as in ``eco_a``.

.. list-table::
   :header-rows: 1

   * - Flop
     - Leaf (from the fan-in)
     - Slow arrival (band 2.560 to 2.809 ns)
     - Ahead of, in its ``clk`` chain
   * - ``late_flag``
     - ``clknet_leaf_105_clk`` (130 um)
     - 2.643
     - ``u_regs.core_rdata[30]``
   * - ``late_user[0]``
     - ``clknet_leaf_62_clk`` (60 um)
     - 2.668
     - ``u_regs.slot_length[9]``
   * - ``late_user[1]``
     - ``clknet_leaf_106_clk`` (92 um)
     - 2.641
     - ``u_regs.core_rdata[29]``
   * - ``late_user[2]``
     - ``clknet_leaf_61_clk`` (130 um)
     - 2.665
     - ``u_regs.slot_length[4]``
   * - ``late_user[3]``
     - ``clknet_leaf_182_clk`` (136 um)
     - 2.719
     - ``u_scheduler.userslots_dropped[0]``

All five are on ``clk`` leaves and ``clk`` chains; the scan shift simulation
passed through all 16 chains, and the other own checks passed.

Timing
------

.. list-table::
   :header-rows: 1

   * - Path
     - ``eco_a``
     - ``eco_ab``
   * - Worst setup, slow corner (sign-off)
     - +0.794 ns
     - +0.794 ns, the same lane to bank path
   * - Worst hold, fast corner (sign-off)
     - +0.084 ns
     - +0.083 ns, ``s_axi_awaddr[5]`` to ``u_regs.write_addr[5]``
   * - Grant round trip, slow (flow's extraction)
     - +2.326 ns
     - +2.326 ns
