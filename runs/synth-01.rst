First synthesis of the ICU
==========================

The whole top was synthesized flat at ``LANES`` = 4, at the slow corner
(1.08 V, 125 C) under the functional constraints, with register names and
polarity kept. The same RTL was also built at 3 and 5 lanes, and once with the
hierarchy kept to count cells by unit. Each run took 7 to 18 s on 4 threads,
with the machine shared, and the equivalence check took 11 to 17 s.

Size
----

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Buffers
     - Ties
     - Flip-flops
     - Area (um2)
     - Run time
   * - 3
     - 32,894
     - 1,594
     - 2
     - 6,507
     - 4,022,759
     - 7.1 s
   * - 4
     - 40,844
     - 1,932
     - 2
     - 7,422
     - 4,132,834
     - 7.8 s
   * - 5
     - 45,614
     - 2,099
     - 2
     - 8,337
     - 4,218,897
     - 11.2 s

Cells include the 15 SRAMs and the 64 clock gates (16 for each lane). The area
is mostly the SRAMs (3,449,549 um2).

The run that kept the hierarchy (41,203 cells, a little more than flat, since
logic is not optimized across module borders there) shows where the cells go:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
   * - Lane (``icu_lane`` with its filter, code generators and clock gates)
     - 4
     - 23,800
   * - ``icu_bank`` with its SRAM wrapper
     - 12
     - 7,539
   * - ``icu_xbar`` with its arbiters
     - 1
     - 3,602
   * - ``icu_scheduler``
     - 1
     - 1,647
   * - ``icu_job_rx`` with its SRAM wrappers
     - 1
     - 1,602
   * - ``icu_input``
     - 1
     - 1,150
   * - ``icu_regs``
     - 1
     - 908
   * - ``icu_readout``
     - 1
     - 519
   * - Top level and reset synchronizers
     - 1
     - 436

One lane is about 5,950 cells, of which the filter takes 4,448. The flat
counts rise by 4,800 to 8,000 cells a lane, since the crossbar and the
scheduler grow with it too.

What this means for LANES
-------------------------

The plan is 32,000 placed cells, and scan, the clock tree and repair add 15
to 20% to the synthesized count. That gives about 37,800 to 39,500 placed
cells at 3 lanes, 47,000 to 49,000 at 4 and 52,500 to 54,700 at 5. Three
lanes come nearest the plan, and are still some 20% over it. Four lanes stay
under the ceiling of 64,000 cells. To meet the plan, the synthesized count
would have to fall to between 26,700 and 27,800 cells, which is 5,100 to
6,200 fewer at three lanes and 13,000 to 14,200 fewer at four. The trial
placement below grew by more than that, so these figures are on the low side.

Timing
------

The synthesizer's own estimate of the layout, which counts the buffers that
the layout will add, meets the 9.30 ns clock with 0.07 ns to spare.

The timing of the netlist as written, with ideal clocks and before any
repair, is worse: the worst slack is -1.948 ns, and 184 of the 1,000 worst
endpoints fail. From the summary report::

   cells 40844
   registers 7422
   area 4132834.277
   worst slack -1.9484
   total negative slack -193.5868

The five worst groups go back to the RTL:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Endpoints
     - From
     - To
   * - -1.948
     - 32
     - ``u_scheduler.dropped_words[0]``
     - ``u_scheduler.dropped_words[*]`` (a 32-bit saturating count built as a ripple chain)
   * - -1.842
     - 29
     - ``u_scheduler.pending[1]``
     - ``u_scheduler.lane_base_chip``, ``lane_base_row`` and ``lane_base_bank``
   * - -1.633
     - 16
     - ``u_input.slot_tick``
     - ``u_scheduler.userslots_discarded[*]``
   * - -1.286
     - 20
     - ``g_lane[3].u_lane.window_signs[13]``
     - ``g_lane[*].u_lane.u_filter.sum_*[1][10]``
   * - -1.272
     - 57
     - ``g_lane[2].u_lane.delay[0]``
     - ``g_lane[*].u_lane.u_filter.sum_*[1][10]``

The next group, ``u_input.io_valid`` to ``g_lane[*].u_lane.req_valid``, misses
by 0.505 ns. Hold is not timed in synthesis.

Trial placement
---------------

The netlist was also taken through the layout flow up to detailed placement,
with the scan flops swapped in and the chains stitched. The placed design
holds 50,614 cells, 24% more than synthesis before any clock tree or timing
repair. Of these, 5,167 are buffers and 4,853 are tie cells, most of them on
the reset pins of flops that have no reset in the RTL. So the 15 to 20% of
the plan is already spent at placement, and the tie cells are the first place
to look for cells to save.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Buffers
     - Ties
   * - Synthesis
     - 40,844
     - 1,932
     - 2
   * - Detailed placement
     - 50,614
     - 5,167
     - 4,853

Checks
------

The early sign-off run passed the constraint checks of both modes (``sdc``,
``constrained`` and ``exceptions``), on the synthesized netlist and on the
stitched placement. Its first run on the stitched placement failed ``sdc``,
because the functional constraints gave the scan ports a delay against
``clk`` for which the limits have no functional budget::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns

In the functional mode the scan ports are now bounded to one core period by
``set_max_delay``, with their hold check cut. These bounds are set only when
the chains are stitched, since before that they would match no path.

Both the synthesized netlist and the stitched placement were proved equal to
the RTL register by register, with ``scan_en`` held at 0. A copy of the
synthesized netlist with one NAND gate turned into a NOR failed the same
check, which named the changed gate.
