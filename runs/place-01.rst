First placement of the ICU
==========================

The netlist of the first synthesis (40,844 cells at ``LANES`` = 4, 7,422
registers) was taken through the floorplan, the power grid, scan insertion
and placement with the stock flow, at the slow and the fast corner, with 4
threads::

   make place place-report place-check picture THREADS=4

The flow through detailed placement took 57 s of wall time, with an early
sign-off run beside it. Setup is met everywhere after placement, with 0.90 ns
to spare on the SRAM read, and global routing of the placed design leaves 14
tracks of overflow.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 4,392.5 x 2,169.7 um (2.02:1)
   * - Core
     - 4,372.3 x 2,147.0 um, 10.08 um in from the die sideways and 11.34 um at top and bottom
   * - Spine between the bank rows
     - 1,376.1 um
   * - Utilization at the floorplan
     - 46.01% (869,920 um2 of cells and 3,449,549 um2 of macros)
   * - Gaps between banks
     - 39.8 um, and 99.8 um between banks 2 and 3
   * - Job SRAM stack
     - 142 um below the north row, channels of 123 um, all R0
   * - Halo
     - 10 um around every macro, no rows and a soft blockage
   * - Pins
     - 36 west, 35 east, 211 north over the centre gap, none south

The height comes out 70 to 170 um above the plan's 2,000 to 2,100 um, because
the cell area at the floorplan is larger than the synthesis alone suggests.
Every flop is counted at its scan twin's size (7,422 flops, about 14.5 um2
more each), and the flow gives each tie load its own tie cell. The two tie
cells of the netlist become 10,843 (79,000 um2), mostly on the reset pins of
the registers without a reset. ``flow/floorplan.py`` counts both, so its
outline gives 46.01% on the floorplan database. Counting the flops alone had
given 46.87%.

Power grid
----------

The grid is a first estimate, to be set by the IR analysis later. We take
200 mW at 1.2 V (167 mA) and allow 24 mV (2%) on each net.

* The Metal1 rails (0.44 um) are fed every 200 um by TopMetal1 straps of the
  same net. With the whole current in the logic of the spine (6.0 mm2) and a
  local density four times the mean, a rail carries 0.84 uA/um, and the drop
  midway between feeds is i r L^2 / 8 = 1.3 mV (r = 0.31 ohm/um).
* Each feed is a via stack of 10 cuts on Via1 to Via4 and 4 on TopVia1, about
  9 ohm. It carries 0.17 mA and drops 1.5 mV.
* The TopMetal1 straps are the block's supply pins. If the chip top feeds a
  strap only at its two ends, a strap of width w and same-net pitch P drops
  I (P / 4,372 um) (0.021 ohm x 2,150 um / w) / 8. Half the budget (12 mV)
  needs P / w below 56, and 4 um at 200 um gives 50 and 10.7 mV.
* Over the SRAMs, Metal5 straps of 4 um cross the Metal4 pins. A bank has
  three of each net (120 um pitch, starting 60 um up, so all cross VDDARRAY!
  in R0 and in MX), a job SRAM two of each net (40 um pitch). At 8 mA a bank
  the strap drop between TopMetal1 crossings is under 1 mV, and the straps
  take 6% of the Metal5 tracks over a bank.

That adds up to about 14 mV (1.1%). Current density stays below the LEF's
limits, with 0.08 mA in a rail against 0.44 mA and 7.6 mA in a TopMetal1
strap against 60 mA.

Scan
----

All 7,422 flops were swapped for their scan twins after the floorplan and
stitched after a first global placement into 16 chains, one of 150 ``aclk``
flops and 15 of 484 or 485 ``clk`` flops. Both reset synchronizers have their
first stage directly ahead of the second on a chain, and no chain ends on a
first stage. ``scan_en`` reaches its 7,574 pins through a buffer tree with a
fanout of 8 at most. The 64 clock gates are unchanged.

The functional SDC bounds the scan ports with ``set_max_delay`` only once the
chains exist, so the flow reads it again after stitching and places with that
copy. The 16 scan inputs that only this bound reaches are listed by
``check_setup`` as unconstrained, and the flow's check accepts them for that
reason.

Timing
------

Setup at the slow corner, with ideal clocks and estimated wires:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst slack (ns)
     - TNS (ns)
   * - Floorplan (no wires)
     - +1.04
     - 0
   * - Global placement
     - -0.97
     - -1.87
   * - Repair of slew, load and fanout
     - +0.90
     - 0
   * - Detailed placement
     - +0.90
     - 0

The flow repairs setup once more after detailed placement where it fails,
which was not needed here. Hold is -0.60 ns at the fast corner, into the
``A_DIN`` pins of the job SRAMs, before any clock tree or hold repair.

The paths named in the plan, all at the slow corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - From
     - To
   * - SRAM read
     - +0.90
     - ``g_bank[11].u_bank.u_sram.u_macro/A_DOUT[18]``
     - ``g_bank[11].u_bank.rdata[18]``
   * - Lane to SRAM address
     - +2.84
     - ``g_lane[3].u_lane.head[44]``
     - ``g_bank[5].u_bank.u_sram.u_macro/A_ADDR[1]``
   * - Grant round trip
     - +2.41
     - ``g_lane[1].u_lane.head[45]``
     - ``g_lane[1].u_lane.req_valid``

The SRAM read is the tight one, since the macro's clock-to-output takes most
of the period::

   0.00    0.00 ^ g_bank[11].u_bank.u_sram.u_macro/A_CLK (RM_IHPSG13_2P_1024x32_c2_bm_bist)
   7.79    7.79 ^ g_bank[11].u_bank.u_sram.u_macro/A_DOUT[18] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
   0.00    7.79 ^ g_bank[11].u_bank.rdata[18]$_DFF_P_/D (sg13g2_sdfrbpq_1)
           8.69   data required time
           0.90   slack (MET)

Any skew of the tree against the SRAM clock pins comes off this margin.

Congestion and two changes to the plan
--------------------------------------

A global route of the placed design with the flow's layer adjustments (0.65
on Metal2, 0.5 on Metal3, 0.15 above) used 11.7% of the resources and left 14
tracks of overflow on 14 gcell edges. The tightest gcell is at 95% of what
detailed routing can fill.

The first runs put the job SRAMs closer under the north row and closer
together, and the overflow sat in the channel under the top one, where its
data pins meet the logic of banks 2 and 3. Moving the stack down and opening
its channels brought it down:

.. list-table::
   :header-rows: 1

   * - Band under the north row
     - Job channels
     - Placement density
     - Overflow (tracks / edges)
     - Worst slack (ns)
   * - 80 um
     - 90 um
     - 0.60
     - 518 / 374
     - +0.78
   * - 140 um
     - 100 um
     - 0.60
     - 252 / 147
     - +0.60
   * - 140 um
     - 120 um
     - 0.60
     - 29 / 27
     - +0.24
   * - 140 um
     - 100 um
     - 0.50
     - 57 / 54
     - +0.90
   * - 140 um
     - 120 um
     - 0.50
     - 62 / 51
     - +0.80

These runs still had a soft blockage over the north centre gap, like the
other channels. Global placement then left about 200 cells over the macros,
the port buffers of the north pins among them, and legalization moved some
of them by up to 270 um. With the current SDC the worst slack after detailed
placement was -0.59 ns that way, against +0.90 ns with the gap open, which
the flow now leaves open for the cells at the north pins.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - Netlist to database
     - 0.2
   * - Floorplan, pins and scan swap
     - 1.9
   * - Macros
     - 1.4
   * - Rows
     - 0.1
   * - Power grid and checks
     - 0.7
   * - First global placement and stitching
     - 2.6
   * - Global placement
     - 12.2
   * - Repair
     - 4.5
   * - Detailed placement and checks
     - 5.5

The rest of the 57 s goes to starting the tools, reading the constraints
again and writing a DEF and a netlist after each step.

Checks and open items
---------------------

The flow's own checks passed: macros legal, every supply pin on its net and
both grids connected, no unconstrained endpoint and no SDC name that matches
nothing. ``scripts/check_floorplan.py`` found no fault on the floorplan and
scan targets, and failed as it should on the same DEF with bank 0 turned
over (``orientation FS, not N (R0) in the north row``). The early sign-off
run on the placed DEF passed its ``lock``, ``constrained``, ``sdc`` and
``exceptions`` checks (SIGNOFF PARTIAL).

The placed netlist, with the chains stitched and the repair buffers in, was
proved equal to the RTL register by register with ``scan_en`` held at 0, in
12 s.

Not checked yet: the hold of the shift paths (the functional SDC holds
``scan_en`` at 0, so the flow repairs no shift path), the flush of the chains
in simulation, and the IR drop of the grid.
