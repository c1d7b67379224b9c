Three lanes and shared tie cells
================================

The first synthesis (``runs/synth-01.rst``) gave 40,844 cells at four lanes
and 32,894 at three, and the first placement at four lanes reached 50,624
placed cells, 10,843 of them tie cells: the stock repair gives each tied pin
a cell of its own, and every register without a reset has a tied reset pin
in this library. Two changes followed.

* ``LANES`` is 3, the count that comes nearest the planned 32,000 placed
  cells. The sustained runs (``runs/sustained-01.rst``) show 16 users per slot
  at 3, 4 and 5 lanes, at S = 256 and S = 2560.
* ``flow/ties.tcl`` shares each tie cell among up to eight neighbouring loads
  after the first global placement, and the stock per-pin repair is off.
  It made 1,247 tie cells. The placement repair then split some again where
  a cell held too much wire (3,331 added), which leaves 4,569.

Run::

   make place place-report place-check picture THREADS=6

.. list-table::
   :header-rows: 1

   * - Figure
     - place-01 (4 lanes)
     - place-02 (3 lanes)
   * - Synthesized cells
     - 40,844
     - 32,894
   * - Placed cells
     - 50,624
     - 42,189
   * - Tie cells
     - 10,843
     - 4,569
   * - Die (um)
     - 4,392.5 x 2,169.7
     - 4,392.5 x 2,075.2 (2.12:1)
   * - Utilization at the floorplan
     - 46.01%
     - 45.88%
   * - Worst setup slack, slow corner
     - +0.90 ns
     - +0.75 ns
   * - Worst hold slack, fast corner, ideal clocks
     - -0.60 ns
     - -0.69 ns
   * - Overflow of a trial global route (tracks)
     - 14
     - 489

Worst paths of the three kinds that the plan names, at the slow corner after
detailed placement (``place_paths.rpt``)::

   path: SRAM read              slack   0.754 ns  g_bank[3].u_bank.u_sram.u_macro/A_DOUT[5] -> g_bank[3].u_bank.rdata[5]$_DFF_P_/D
   path: lane to bank address   slack   2.538 ns  g_lane[0].u_lane.head[42]$_DFF_P_/Q -> g_bank[7].u_bank.u_sram.u_macro/A_ADDR[0]
   path: grant round trip       slack   2.865 ns  g_lane[2].u_lane.head[45]$_DFF_P_/Q -> g_lane[2].u_lane.head_drop$_DFF_PP0_/D

The SRAM read binds, as planned, and the address path and the refusal round
trip have more than 2.5 ns to spare, so no RTL change is needed for timing.

The trial global route ends with 489 tracks over the adjusted capacity on
397 gcell edges, all with free tracks left, so none short of real
capacity; the tightest spot, at (1714, 1195) um among the lanes, is at 102%
of what detailed routing can fill. This was not yet a real routing run.

Still off the plan: 42,189 placed cells at three lanes is about 30% over the
32,000 estimate, mostly because a lane synthesizes to about 5,900 cells
against the 4,500 estimated, and the tie cells of registers without a reset
were not in the estimate. Clock tree and hold repair will add more.
