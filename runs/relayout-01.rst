Layout of the mended lane
=========================

The lane's prefetch mend (``f7684a9``, run record ``prefetch-01``) changes
one condition in each lane, so the base had to be laid out again and both
ECOs built on it anew. The flow of release 1.3.1 is deterministic: on this
machine a clean build of ``97fe555`` gave release 1.3.1's figures again
(1,310 hold cells, every cause in its bound, 145.2 ps of nominal spread).
On the mended netlist the same flow placed and built the tree differently,
and three causes of hold cells went over their bounds. This record gives
the four layouts that led to release 1.4, all at 8 threads, each judged by
the project's clock check and hold count (``make clock-targets
hold-causes`` and the ECO revisions' own checks), without sign-off.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit and change
     - Base hold cells
     - Over their bound (base; ``eco_a``, ``eco_ab``)
     - Nominal spread (base, ``eco_a``)
   * - A
     - ``6069870``, the flow of release 1.3.1 on the mended netlist
     - 1,394
     - bank SRAM inputs 176 (64), scan nominal to nominal 184 (141),
       ``aclk`` domain 31 (17); the same three on the ECOs, 187, 184 and
       31/29
     - 142.6 ps, met on both
   * - B
     - A, with no balance buffer on a branch to an SRAM clock pin
     - 1,282
     - scan nominal to nominal 199, ``aclk`` domain 31; on the ECOs 201 and
       31/29
     - 110.5 ps, **200.7 ps**
   * - C
     - B, with ECO flip-flops kept off the lifted spare leaves
       (``112f7cc``)
     - 1,282
     - as B
     - 110.5 ps, 111.6 ps
   * - D
     - C, with the nominal flip-flops of each ``clk`` chain sorted by clock
       arrival in windows of eight (``1870feb``)
     - 1,216
     - ``aclk`` domain 33 (17); on the ECOs 33 and 26 (17 and 12)
     - 130.5 ps, 130.3 ps

D is the layout of release 1.4. Its base DEF and ``eco_ab``'s DEF from the
clean build of ``6c34b05`` equal those of trial D byte for byte.

Bank SRAM inputs
----------------

In A, 105 of the 176 cells sat on bank 9's write data inputs
(``result_data`` into ``B_DIN``). The fast-corner path showed why: the write
clock ``B_CLK`` of bank 9's SRAM took two balance buffers
(``clock_pad11204`` and ``clock_pad11227``) on its way from the root, which
the routed balance had put in front of early nominal branches that also
drive that pin. A later SRAM clock takes the margin of the hold check at the
SRAM's inputs, whose hold times are 0.34 to 0.38 ns. The balance already left
out the branches of the bank registers, so B leaves out the branches to
SRAM clock pins as well (``flow/clock_balance.tcl``; specification, Routed
balance). The cause fell to 58 on every revision, and the nominal spread
from 142.6 to 110.5 ps on the base.

ECO flip-flops on a lifted leaf
-------------------------------

In B the nominal spread of ``eco_a`` came to 200.7 ps. ECO A's leaf choice
had put four of its nine flip-flops on ``clock_lifted_spare11353``, a spare
flip-flop leaf behind a buffer of the routed spare clock step, whose sinks
arrive late on purpose. The latest nominal register of ``eco_a`` then
arrived at 1.988 ns against 1.898 on the base, with a leaf slew of 115 ps at
the slow corner. C passes over the leaves behind those buffers
(``flow/eco.tcl``), as it already did over the port registers' lifted
leaves, and the four flip-flops went to ordinary leaves. Release 1.3.1's
``eco_a`` had taken no such leaf.

Scan hops between nominal flip-flops
------------------------------------

In B, 199 cells sat on 181 scan hops between nominal flip-flops, 133 of them
ending in the lanes and 44 in ``u_job_rx``; 153 came from the repair on the
global routes. The chains kept their order by place among the nominal
flip-flops, so about half of their hops ran from an earlier clock into a
later one. One such hop, from ``g_lane[0].u_lane.jm_addr[4]`` into
``job_user[1]`` behind the lane's user clock gate, saw the capture clock
0.168 ns after the launch at the fast corner. D sorts the nominal flip-flops
of each chain by clock arrival at the tree, latest first, in windows of
eight along their order by place, so that most hops go from a later clock
to an earlier one and every hop stays among neighbours
(``ICU_RESTITCH_WINDOW``; specification, Scan). The cause fell to 119 on
the base (bound 141) and 121 on the ECOs (bound 148), the other scan hops
from 74 to 61, and the hold cells from 1,282 to 1,216. The nominal spread
rose from 110.5 to 130.5 ps, still in its bound. The window of eight was
the only size tried.

``aclk`` crossings
------------------

The ``aclk`` domain stays over its bound in every layout (33 cells in D on
27 paths, bound 17). Every cell sits on a path from the ``u_regs`` request
registers on ``aclk`` into ``clk`` registers of ``u_regs``
(``slot_length``, ``core_rdata``, ``core_error``, ``counter_clear``,
``acknowledge``, ``enable``), which carry 0.35 ns of hold uncertainty
between the clocks. In release 1.3.1 the worst of them,
``request_data[6]`` into ``slot_length[6]``, had about 0.6 ns of logic; the
mended netlist gives it two gates (``a22oi`` and ``a21oi``), 0.14 ns at
the fast corner. In B its capture flop, behind ``u_regs``' length clock
gate, arrived 0.17 ns after the launching ``aclk`` register, which is
aligned to the ``clk`` port registers. In D, 20 of the cells come from the repair at
the tree, 9 from the global routes and 4 from the routed wires.

A later ``aclk`` would spare most of them, but it would take the same
margin from the ``clk`` to ``aclk`` crossings into ``s_axi_rdata`` and
``state``. In D, 36 of their endpoints have less than 0.25 ns of hold slack
at the fast corner, the worst 0.144 ns against the margin of 0.1 ns. A
shift of more than 45 ps would put the worst of them under the margin,
while the worst ``aclk`` to ``clk`` crossing lacked about 0.2 ns without its
cells in B. The alignment was not changed,
and the cause stays in ``tb/pending``. No layout was built to try it.

Power
-----

Sign-off put the base of D at 33.76 mW on the workload, and its power check
alone, run on the base of C, at 33.74 mW. Release 1.3.1 had 33.10 mW. By
group (``scripts/power_groups.py``) the clock tree rose from 6.90 to
7.35 mW, the flip-flops from 7.97 to 8.11 mW and the other logic from 3.72
to 3.79 mW. The tree is the same in all four layouts, since they differ
only after it: on the placement of the mended netlist the tree builder put
1,943 buffers where it had put 1,829 for release 1.3.1, and the routed
balance of D put 115 where 1.3.1's had put 86. The project's own target of
33.5 mW is therefore missed on every revision and stands in ``tb/pending``;
the locked goal of 42.0 mW is met.

What was not run
----------------

Sign-off ran only on D, in the release build. The layouts A to C were
judged by the project's own checks alone. No other window size, balance
setting or seed was tried.
