Hold cells on the aclk crossings and of the cause "other", release 1.4.2
========================================================================

Release 1.4.1 left two hold causes over their bounds on every revision: the
``aclk`` crossings at 18 cells (bound 17, and 12 on ``eco_ab``) and the
cause "other" at 17 (bound 16). This record gives the layouts that led to
release 1.4.2. Each starts from release 1.4.1's netlist and placement
(layout F3 of ``runs/relayout-02.rst``), which no change here touches, was
built at 8 threads, and was judged by the project's clock check and hold
count (``make clock-targets hold-causes``); H1 and H3 also by sign-off's
``slack`` and ``power`` checks run alone (``signoff run ... --only
slack,power``), and H3's ECO revisions the same way after ``make eco``,
``make eco_a-checks eco_ab-checks`` and, on the base, ``make own-checks``.
The changes went in as environment settings of the build and a fixed value
in the global-route hook; the commit after them holds the same values as
settings of ``flow/config.mk``, and the release's clean build repeats H3
from it (``runs/release-1.4.2.rst``).

The cause "other"
-----------------

Its 17 cells were ``sg13g2_buf_1`` cells on the direct paths from the job
port registers ``job_data_q`` into ``u_job_rx.write_data``, all put in by
the hold repair on the global routes (names ``hold10931`` and on). On F3's
tree, timed on the global routes before that repair, 16 of the 17 paths
had +0.070 to +0.098 ns of hold slack at the fast corner, under the repair's
margin of 0.1 ns, and the 17th (bit 15) +0.103 ns. On the routed layout bit
45's path, +0.082 ns before the repair, read +0.196 ns with its cell
(0.043 ns), so +0.153 ns without it:

.. list-table::
   :header-rows: 1

   * - ``job_data_q[45]`` to ``write_data[45]``, fast corner
     - Launch clock
     - Capture clock
     - Slack
   * - On the global routes, before the repair
     - 0.973 ns
     - 1.128 ns
     - +0.082 ns
   * - Routed, after the balance, with the hold cell
     - 0.905 ns
     - 0.973 ns
     - +0.196 ns

The launch moved later against the capture because the routed balance
(``flow/clock_balance.tcl``) put two buffers (``clock_pad11056`` and
``clock_pad11057``, 0.10 ns) on the launching branch, which also carries
nominal registers that arrived early; the estimate of the global routes also
reads the leaf stages of the capture branch slower than the extraction does
(``clkbuf_leaf_19_clk`` 0.196 ns against 0.098 ns). The repair on the global
routes cannot see the balance that comes after routing.

The ``aclk`` crossings
----------------------

Of F3's 18 cells, 12 sat on the crossings from the request registers into
``slot_length[0]`` to ``slot_length[11]``, one each. On the routed layout
these paths kept +0.051 to +0.190 ns of hold slack without their cells at
the fast corner, under the 0.35 ns of inter-clock uncertainty, and sign-off
reads such crossings about 0.17 ns shorter than the flow's extraction
(``runs/relayout-02.rst``). The ``slot_length`` registers sit behind u_regs'
length gate. They capture from the request registers and from themselves,
and launch into ``clk`` registers alone: the lanes, ``core_rdata`` (+0.340
ns at the fast corner, routed) and their scan neighbours (+0.18 ns and more
in shift). Their setup slack was +6.18 ns out and +6.65 ns in. An earlier
clock on the length gate moves hold margin from paths under 0.05 ns of
uncertainty to the crossings under 0.35 ns, which the request delay cell of
release 1.4.1 could not do further: the paths that load the request
registers kept only +0.136 ns.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change against F3
     - Hold cells (``aclk``; other)
     - Balance buffers
     - Power, tree group
     - Sign-off setup, hold
     - Outcome
   * - H1
     - the repair on the global routes pads hold to 0.05 ns, the routed
       repair's margin, in place of 0.1 ns
     - 725 (18; 0)
     - 213
     - 32.77, 6.45 mW
     - +1.365, +0.037 ns
     - the repair on the global routes padded 19 ends with 18 cells where it
       had padded 210 with 160; the worst hold, +0.037 ns, is on
       ``u_input.io_read_row[9]`` into bank 1's SRAM
   * - H2
     - H1, and the length gate's clock input moved up the tree to the first
       net of the same sense at least 0.15 ns ahead at the fast corner
     - 746 (11; 19)
     - 293
     -
     -
     - the walk passed ``clknet_leaf_6_clk`` at 0.149 ns and took
       ``clknet_leaf_1_clk``, 0.256 ns ahead but 0.56 mm from the gate;
       the new wire took that net from 0.247 to 0.373 pF and
       ``clkbuf_leaf_6_clk`` from 0.123 to 0.222 ns, so the latest nominal
       registers (``g_lane[2].u_lane.beta_d``) came 0.11 ns later before
       the balance (2.086 against 1.977 ns), which padded 80 more branches;
       5 new cells on ``core_rdata`` crossings and 19 of "other"; not kept
   * - H3
     - H2 with a lead of 0.12 ns, and the net taken only with a pin within
       150 um of the gate
     - 714 (8; 0)
     - 163
     - 32.60, 6.27 mW
     - +1.392, +0.046 ns
     - the gate went to ``clknet_leaf_6_clk``, 70 um off, 0.141 ns ahead on
       estimated wires; the ``slot_length`` crossings kept +0.24 to +0.37 ns
       routed without a cell and 2 of them took one; kept

H3 in more detail (slow corner unless said):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ``eco_a``
     - ``eco_ab``
     - F3 base
   * - Hold cells; ``aclk``; other
     - 714; 8; 0
     - 731; 8; 0
     - 731; 8; 0
     - 856; 18; 17
   * - Placed cells, fill and SRAMs aside
     - 43,266
     - 43,336
     - 43,336
     - 43,477
   * - Workload power; clock tree group
     - 32.60; 6.27 mW
     - 32.66; 6.28 mW
     - 32.67; 6.29 mW
     - 33.06; 6.71 mW
   * - Sign-off setup; hold
     - +1.392; +0.046 ns
     - +1.069; +0.046 ns
     - +0.694; +0.046 ns
     - +1.379; +0.079 ns
   * - ``clk`` wire
     - 272.4 mm
     - 272.5 mm
     - 272.5 mm
     - 273.1 mm
   * - Nominal registers: mean, spread
     - 1.962 ns, 137.1 ps
     - 1.962 ns, 136.5 ps
     - 1.965 ns, 139.1 ps
     - 1.979 ns, 132.3 ps

The length gate's 12 registers arrive at 1.541 to 1.545 ns at the slow
corner on the routed base, 0.42 ns before the nominal mean: the gate left
its leaf two stages up, and the routed balance, which pads the nominal
branches up to the latest, pads none of theirs. The other six ``aclk``
cells are those of F3 on ``core_error``, ``core_rdata[0]``,
``counter_clear``, ``enable`` and two on ``acknowledge``. The first two
registers launch into ``aclk`` again, and the last three are not behind a
gate; none of them was moved.

Sign-off's worst hold moved from +0.079 ns to +0.046 ns: the repair on the
global routes now leaves the SRAM inputs to the routed repair's margin of
0.05 ns, and sign-off reads ``u_input.io_read_row[9]`` into bank 1's SRAM
0.004 ns under that. Next come two paths that the length gate now launches
early, ``slot_length[9]`` into ``u_input.slot_errors[11]`` (+0.061 ns) and
``slot_length[10]`` into ``u_scheduler.userslots_dropped[2]`` (+0.063 ns).
``eco_ab``'s worst setup fell from +1.133 ns to +0.694 ns: its metal-only
step put a spare delay cell (``spare_c64_dly0``, 0.77 ns at the slow corner)
in front of ``core_rdata[3]``, whose path through ECO B's gates from
``aclk`` had 0.235 ns of estimated hold slack, under that step's 0.3 ns;
without the cell that path would keep about +1.46 ns. The step put four
delay cells where it had put two on F3. Both stay within their bounds
(hold slack at least 0; setup no worse than release 1.2's +0.552 ns on the
ECO revisions).

What was not run
----------------

No seed or other settings were drawn, and no other lead than 0.15 and
0.12 ns was tried. H2 was judged by the hold count and the balance log
alone; sign-off ran on H1 and H3. H1's placed cells were not counted before
its layout was overwritten. The ECO revisions were built on H3 alone.
