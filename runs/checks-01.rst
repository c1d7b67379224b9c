Own checks on the placed and the final layout
=============================================

Sign-off does not trace the scan chains, does not start a simulation from an
unknown state, and does not measure the unit's internal latencies or the
floorplan's utilization. ``make own-checks`` covers these with four targets of
``tests/checks.mk``, each of which fails on a miss. The simulations run in the
team's simulator in four states (``tools/sim.mk``), and the layout figures in
the layout tool of the flow. We ran them first on the placed layout and then,
once it was written, on the final routed layout in ``build/icu/final``. Every
target passed on both. All output is under ``build/checks``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Target
     - What it does
   * - ``scan-shift``
     - Traces the 16 chains from ``scan_in`` to ``scan_out`` through buffers,
       delay cells and inverters, and writes their lengths as an include for
       ``tests/scan/scan_tb.sv``. In shift (``test_mode`` and ``scan_en`` high,
       both clocks at 40 ns) each chain gets zeros, ones, 0011, 512 random
       bits, 0011 and zeros, and every bit must leave exactly its chain's
       length later, with the marker seen at that length too.
   * - ``reset-x``
     - ``tests/reset/reset_tb.sv`` on the RTL and on a netlist, from an
       unknown state: both resets, the buffer filled at S = 256 until east
       words flow, a core reset alone, an AXI4-Lite reset alone with a read
       waiting, and both again. The ten control outputs must be known in
       every cycle from the second edge of their clock on, and the data
       outputs under each valid.
   * - ``latency``
     - ``tests/latency/latency_tb.sv`` wraps the testbench and watches its
       runs. The east latency is taken from the ports, each west word being
       keyed by its place on the chip grid. Updates are followed from the
       lane grant at E0 to the port-B write, and each written word is checked
       against the word written before it less the contribution. Readout
       reads are followed from the port-A read edge to the east port register,
       and their data must arrive unchanged.
   * - ``layout-figures``
     - Utilization of the floorplan database, and at the slow and fast corners
       the clock arrival at every register and at the port registers, with
       the functional constraints.

Results
-------

Scan shift. All 6,507 scan flops lie on the 16 chains, 150 on ``aclk`` and
423 to 425 on each ``clk`` chain, the same on the placed and the final
netlist. Each chain shows X for its length less one edge, then every
compared bit is right::

    chain  0: traced 150 flops, unknown for 149 edges, marker out after 150 edges, 1670 bits compared, 0 wrong
    chain  9: traced 425 flops, unknown for 424 edges, marker out after 425 edges, 1395 bits compared, 0 wrong
    SCAN PASS

The final netlist has its clock tree and 1,399 delay cells, and the run took
8 s. On a trial copy of the placed netlist, four zero-delay buffers in front
of the clock of 16 bank flops, 13 of which take their scan input from a flop
on the plain clock, also shifted without a lost bit. The kit's cell models
with their timing off thus showed no race between levels of a clock tree in
this simulator.

Reset. The RTL, the placed netlist and the final netlist each passed::

    judged 14680 core and 14679 AXI cycles, 16 east words, 5 read and 2 write responses
    RESET PASS

Latencies. The testbench passed every run, and the latencies are constant:

.. list-table::
   :header-rows: 1

   * - Run
     - S
     - East words timed
     - East latency (cycles)
     - Lane updates
     - Same word 1 / 2 cycles apart
     - Update to port B
     - Read to east register
   * - workload
     - 256
     - 2,632
     - 14,343
     - 49,920
     - 90 / 430
     - 4
     - 4
   * - contention
     - 256
     - 1,100
     - 14,343
     - 20,800
     - 130 / 1,490
     - 4
     - 4
   * - s768
     - 768
     - 1,612
     - 43,015
     - 49,408
     - 0 / 0
     - 4
     - 4
   * - saturation
     - 256
     - 588
     - 14,343
     - 2,600
     - 0 / 0
     - 4
     - 4
   * - west_gaps
     - 256
     - 572
     - 14,343
     - 3,120
     - 0 / 0
     - 4
     - 4
   * - long_slot
     - 3064
     - 2,097
     - 171,591
     - 49,088
     - 26 / 6,080
     - 4
     - 4

Every east latency equals 2 x S x 28 + 7. In ``west_gaps`` and ``long_slot``
the east words of missing west words (16 and 4,099) have nothing to be timed
against. Every lane update was checked against the word before it, so none of
the close updates of one word was lost.

Layout figures, final layout with parasitics extracted from its routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Utilization of the floorplan (target 46%)
     - 45.88%
     - 45.88%
   * - ``clk`` insertion delay, 6,357 registers
     - 2.599 to 3.712 ns, mean 3.032
     - 1.118 to 1.616 ns, mean 1.313
   * - ``clk`` port registers (138)
     - 2.632 to 2.806 ns, skew 174 ps
     - 1.123 to 1.227 ns, skew 103 ps
   * - ``aclk`` insertion delay, 150 registers
     - 2.706 to 2.728 ns, mean 2.717
     - 1.164 to 1.173 ns, mean 1.169
   * - ``aclk`` port registers (104)
     - skew 22 ps
     - skew 9 ps
   * - ``aclk`` less ``clk``, mean at the port registers (bound 100 ps)
     - -3.2 ps
     - -16.8 ps

The utilization is that of logic cells and macros over the core (667,862 and
3,449,549 um2 over 8,974,362 um2), as the floorplan script sizes it. On the
placed layout the clocks have no tree and were left ideal, so all arrivals
there are zero and only the utilization was a real figure.

The extraction must see the platform's via resistances, as the flow sets
them. Without them a clock net that we compared came out 82% more resistive,
and ``aclk`` arrived 82 ps (slow) and 104 ps (fast) before ``clk`` at the
port registers, which failed the bound at the fast corner. With them the
figures equal those taken with the flow's own SPEF. Plain OpenROAD stopped
with a segmentation fault in ``get_fanin`` on the placed layout, so the
figures run in the flow's layout tool.

Failures seen
-------------

Each target was run once on a bad input under ``build/checks/bad``, and each
exited non-zero:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Bad input
     - What the target reported
   * - Placed netlist with ``SCE`` of the 200th flop of chain 9 tied low
       (``SCAN_NETLIST``)
     - ``chain  9: ... marker out after 418 edges, 1395 bits compared, 264 wrong``
   * - The same flop with ``SCD`` tied low
     - ``trace: chain 9: after 199 flops, net ... delayed_twice_data[28] reaches nothing``
   * - RTL copy without the reset of ``s_axi_bvalid`` (``RESET_RTL``)
     - ``RESET FAIL: 18 mismatches, 13 of them with the reset released``
   * - ``LATENCY_UPDATE_MAX=3``, contention
     - ``bank 0 row 0 written 4 cycles after its request``
   * - ``LATENCY_READOUT_MAX=3``, workload
     - ``read of cycle 14639 reached the east port after 4 cycles``
   * - ``LATENCY_EAST_OFFSET=8``, saturation
     - ``LATENCY FAIL: 588 mismatches``
   * - RTL copy of ``icu_bank`` that never forwards the first delayed copy
       (``LATENCY_RTL``), contention
     - ``bank 0 row 7: fd11fd12 less fc06ef02 written as 12141b14``, 1,483 mismatches in all
   * - ``FIGURES_UTILIZATION=40``
     - ``FIGURES FAIL: utilization off its target``
   * - Placed layout with propagated clocks, which have no tree
     - ``aclk and clk -27602.2 ps apart at their port registers``

Not checked
-----------

The latency monitor runs on the RTL only, and the reset run stops at 16 east
words because the core reset that follows disables the unit. The runs that
disable the unit mid-stream (``slot_length``) are left out of the latency
target, whose readout pairing assumes an unbroken east stream. The layout
figures read one extracted parasitic set for both corners, where sign-off
takes the maximum RC at the slow corner and the minimum at the fast one.
