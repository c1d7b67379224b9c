Clock distribution of release 1.3
=================================

This record covers the trials that led to the ``clk`` tree of release 1.3
and the tree that came out of them. Every trial ran on release 1.2's
placement. The figures of the chosen tree come from the development build
of ``a89a474`` (the base) and of ``42fb2d3`` with ``a89a474``'s base (the
ECO revisions), measured by the project's clock targets check
(``scripts/clock_targets.tcl``) and hold count (``scripts/hold_causes.tcl``)
on the routed, extracted layout, and by sign-off's ``slack`` and ``power``
checks run alone. The clean build of the release repeats them
(``runs/release-1.3.rst``).

Trials
------

**Designed top levels.** A script of our own (``clock_top.tcl``, not kept)
built a root at the pin, a tree of matched branches with a
``sg13g2_buf_16`` at every second level, and 16 taps cut by load from the
placed sinks (280 to 665 register pins each), and handed the tap nets, the
bank root nets, the gated nets and ``aclk`` to the tree builder with
``-clk_nets``. The tree builder then builds each listed net on its own and
balances none against another: on estimated wires the tap trees took 150 to
1,000 ps, gated trees of 60 to 130 flip-flops 5 or 6 levels, and the nominal
registers spread from 1.55 to 2.88 ns. Building the nets bottom up in three
calls broke the gated trees (leaves left with 32 loads), and the order of
the list changed nothing. The top node first fell in a channel of the job
SRAM stack, so the trunk went round it (0.85 ns of slew at the top buffer);
treating the stack as one block moved it to the stack's north edge and the
tap inputs from 1.25 to 1.43 ns down to 0.75 to 0.97 ns. Balancing the
branches afterwards with delay cells took 1,110 cells when aimed at the
latest register, and 522 at best (97th percentile, 60 ps, a cell kind
passed over when it would overshoot), which still left 229 ps between the
1st and 99th percentile, 370 ps in all, and paths of 17 to 20 cells. Outer
taps for the far sinks, gates moved to their flip-flops and 32 taps did not
do better. The delay cells also sat on 130 spare flip-flops' clock paths,
which the spare traces reject (review row R13-6). The approach was dropped.

**The tree builder's own tree without the buffer distance.** Release 1.2's
tree came from the same tree builder with a buffer on every 300 um of wire.
With that limit off, on the same placement, the tree was 11 to 14 cells deep
and reached the nominal registers at 1.83 to 1.97 ns on estimated wires
(1,775 buffers, 272 mm), against 25 to 33 cells and 3.10 to 3.42 ns. Routed,
the nominal registers spread over 263 ps, and the worst typical clock slew
was 102 ps. Giving the tree builder buffers alone (no inverters) made it
slower (2.48 to 2.60 ns). Barring every cell weaker than ``sg13g2_buf_2``
from the whole tree kept the depth and arrival but, routed, raised the hold
cells from 2,039 to 2,467 and the bank offset difference from 87 to 178 ps.
Barring them at the leaves alone (``-sink_clustering_buffer``) gave a skew
of 98 ps on estimated wires, 266.7 mm, and no leaf driver weaker than
``sg13g2_buf_2`` or ``sg13g2_inv_2`` among the 1,208 ungated leaves of the
routed layout. That is the release's setting.

**Routed balance.** ``flow/clock_balance.tcl`` pads early nominal branches
with buffers on the extracted layout and routes them again at once:

.. list-table::
   :header-rows: 1

   * - Trial
     - Nominal spread, routed
     - Buffers
     - Lesson
   * - aim at the 97th percentile, 40 ps, two rounds
     - 263 to 200 ps
     - 62
     - the aim rose with every round as the buffers loaded their parents
   * - aim fixed at the latest register before the first round, 50 ps
     - 168 ps
     - 86
     - a buffer's routed delay exceeded its delay on estimated wires
   * - the same, measured at the branch's latest register, placed among
       its loads
     - 185 to 205 ps
     - 91 to 109
     - worse: the late registers were pushed further
   * - four rounds, a buffer out again where its whole branch is late,
       ``buf_2``, ``buf_4``, ``buf_8`` by measured delay
     - 155.5 ps
     - 91
     - with every tree cell allowed
   * - the same on the tree with strong leaves
     - 126.4 ps
     - 78
     - the release's setting

Putting the SRAM clock pins into the balance brought them from 1.58 to 1.79
ns up to the nominal registers, but the bank SRAM inputs then took 260 hold
cells against 41 and the workload 33.53 mW, so they stay out.

**Scan order.** Stitching each chain's bank flip-flops last cut the hold
cells on scan hops from nominal into bank flip-flops from 283 to 7. It also
moved the placement: the tree came out two cells deeper (18 against the
bound of 16), and the bank SRAM input and nominal scan causes rose to 194
and 274 cells. It was not kept, and that cause stays open.

**Leaf clusters.** Clusters of at most 40 or 80 um kept the wire at 281 and
269 mm on estimated wires with 3,728 and 2,235 buffers.

**ECO A's setup.** In release 1.1 ``eco_a`` had +1.065 ns and in 1.2
+0.552 ns; on the new tree it first read +0.522 ns. The path runs from
``g_lane[0].u_lane.head[45]`` through ECO A's aging logic (an ``xor2_1``, a
``nor4_1`` at 0.73 ns of slew, an ``a22oi_1``, an ``a21o_1``) into the bank
select and ends at bank 9's ``A_ADDR[8]``. Its last four cells, an
``o21ai_1``, an ``a22oi_1``, a ``buf_1`` and an ``inv_1``, drive 71 to 111 fF
at up to 1.14 ns of slew and take 3.6 ns of the 11.0 ns arrival. The flow's
own extraction read 1.255 ns on it, and the ECO's routed repair, aimed at
0.9 ns, left it alone; sign-off's 12% more wire capacitance costs this path
about 0.73 ns. In release 1.2 the same path and margin gave 0.552 ns; the
loss to 0.522 ns on the new tree comes from the launching lane flip-flop
(behind its gate, balanced up to 2.20 ns) against bank 9's SRAM clock at
1.89 ns. The repair now aims at 1.4 ns (``tools/eco_route.tcl``), release
1.2's 0.552 ns plus that 0.79 ns, and it brought the path to 1.468 ns on the
flow's extraction and +1.247 ns at sign-off.

The tree
--------

The tree builder's levels on the routed base (``make clock-map``, from the
final DEF; cells named by master without ``sg13g2_``):

.. list-table::
   :header-rows: 1

   * - Levels
     - Nets
     - Registers and SRAM pins reached
     - Cells driving the next level
     - Routed wire
   * - 0 to 3
     - 1 each
     - 0
     - ``inv_8``, ``inv_8``, ``buf_16``, two ``inv_16``: a chain of single
       nets from the pin towards the middle of the spine
     - 2.9 mm
   * - 4 to 7
     - 2, 4, 5, 15
     - 0
     - mostly ``inv_16``, ``buf_16`` and ``buf_8``; level 7 also holds 12
       bank delay cells and 5 gates
     - 18.0 mm
   * - 8 to 10
     - 46, 103, 117
     - 0
     - 108 of the 126 gates, ``buf_8`` and ``buf_2``, the other bank delay
       cells
     - 39.6 mm
   * - 11 to 16
     - 237, 392, 519, 625, 128, 27
     - 6,504 registers and 27 SRAM pins
     - ``inv_8``, ``inv_4``, ``buf_2`` at the leaves
     - 221.4 mm

60 nets of levels 0 to 9 carry the tree builder's non-default rule
(``CTS_NDR_0``, double spacing at the default width); its layers are the
router's choice. Release 1.2's tree had 36 levels, the first 17 with the rule,
and reached its registers at levels 25 to 35. ``doc/clock_tree.png`` draws
levels 0 to 8 over the outline.

The designed top levels' tap table, from the placement of release 1.2, is
kept for comparison with the tree builder's own clustering: the 16 taps
held 8 to 140 sinks and 280 to 665 register pins each, the west and east end
taps spanning up to 1,500 by 1,100 um; their arrival was not measured per
tap beyond the range above.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless said)
     - Bound
     - Release 1.2 base
     - 1.3 base
     - 1.3 ``eco_a``
   * - Cells from ``clk`` to a register clock pin
     - 16
     - 35
     - 16
     - 16
   * - Mean nominal arrival
     - 2.4 ns
     - 3.092 ns
     - 1.902 ns
     - 1.903 ns
   * - Nominal spread, routed (fast corner)
     - 150 ps
     - 283.0 ps
     - 126.4 ps (82.1 ps)
     - 126.3 ps
   * - Worst clock slew, typical corner
     - 130 ps
     - 139.4 ps
     - 97.7 ps
     - 97.7 ps
   * - ``clk`` wire, routed
     - 200 mm
     - 300.4 mm
     - 284.9 mm
     - 285.0 mm
   * - Clock tree group of the workload's power
     - 6.2 mW
     - 7.98 mW
     - 6.83 mW
     - 
   * - ``power_mw``
     - 33.5 mW
     - 34.29 mW
     - 33.08 mW
     - 33.15 mW
   * - Worst setup slack
     - 1.2's figure
     - +1.137 ns
     - +1.455 ns
     - +1.247 ns
   * - Hold cells
     - by cause
     - 2,852
     - 1,880
     - 2,104

Release 1.2's clock tree group reads 7.98 mW here against 7.78 mW in its own
records, because the power groups now count the port-register buffers, the
capture delay pairs and the balance buffers in the clock tree. The bank
offsets lie between 0.642 and 0.813 ns at the slow corner (0.256 to 0.339 ns
fast), 171 ps apart, against 0.584 to 0.871 ns in release 1.2. ``aclk``'s 155
registers lie within 13 ps of each other.

Not done
--------

The ``clk`` wire and the tree power stay over their bounds (``tb/pending``),
and so do the hold cells on scan hops into bank flip-flops, on the other
scan hops, in the ``aclk`` domain, and on ``eco_a``'s scan hops between bank
flip-flops. The double width and the layer range of the plan's top nets were
not tried on the built tree. The trials' own scripts were not kept in the
repository.
