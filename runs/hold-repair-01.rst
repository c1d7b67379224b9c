Hold repair to the margin, on the tree of release 1.3
=====================================================

Trials on release 1.3's base that aimed at the hold cells of the ``aclk``
domain, and with them at every hold cell that the repairs before routing
left in surplus. The trials ran from the placed and clock-tree databases of
a clean build of release 1.3 (``5a42fb2``), with the flow's settings given
in the environment, and were measured with the project's hold count (``make
hold-causes``) and clock targets (``make clock-targets``) on the routed,
extracted layout. Sign-off was not run on them, except its electrical and slack checks on
trial F; the flow of trial F3 went into release 1.3.1
(``runs/release-1.3.1.rst``).

Cause
-----

Release 1.3's base has 29 hold cells in the ``aclk`` domain (bound 17), all
on direct ``u_regs`` crossings from ``aclk`` registers (``request_index``,
``request_data``, ``request_strobe``, ``request``, ``axi_up``) into ``clk``
registers (``core_rdata``, ``slot_length``, ``acknowledge``,
``counter_clear``), which carry the constraints' 0.35 ns hold uncertainty
between the clocks. Timed at the fast corner on the routed layout, these
paths keep 0.23 to 0.41 ns of hold slack against the flow's margin of
0.1 ns: ``request_index[3]`` to ``core_rdata[0]`` passes five
``sg13g2_buf_1`` cells and keeps 0.342 ns, of which the cells give about
0.20 ns. Two of its cells came from the repair after the tree (slack
0.161 ns there), three from the repair on the global routes, after which
the path already kept 0.252 ns.

That repair is the stock global route step's ``repair_timing`` with the
flow's margins. Its log counts 367 ends under the hold margin of 0.1 ns and
758 hold cells inserted. The same step repeated on the same database:

.. list-table::
   :header-rows: 1

   * - Options added to the step's repair
     - Ends under the margin
     - Hold cells inserted
     - Worst hold slack after
   * - none (release 1.3)
     - 367
     - 758
     - 0.100 ns
   * - ``-hold_beyond 0``
     - 367
     - 758
     - 0.100 ns
   * - ``-hold_missed_only``
     - 367
     - 249
     - 0.100 ns
   * - ``-hold_missed_only``, ``sg13g2_buf_1`` not used
     - 367
     - 214
     - 0.100 ns
   * - ``-hold_missed_only``, ``sg13g2_buf_1`` and ``_2`` not used
     - 367
     - 215
     - 0.100 ns

Without ``-hold_missed_only`` the repair also pads ends that meet the margin
narrowly, and those cells stay through routing. The last two rows were not
carried further: they cut 35 cells at this step.

Trials
------

Each trial routed the base from the database named and ran the hold count
and the clock targets on it. Trial D also ran the ECO revisions, whose
checks stopped only on the hold bounds below.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - From
   * - release
     - none (release 1.3's clean build)
     -
   * - A
     - ``-hold_missed_only`` in the global route step's repair
       (``flow/grt_repair.tcl``, a hook before the step)
     - the tree (``4_cts``)
   * - B
     - as A, and in the repairs after the tree and in shift
       (``flow/post_cts.tcl``, ``flow/shift_hold.tcl``)
     - the placement
   * - D
     - as B, and the ``clk`` chains ordered from the latest clock to the
       earliest on the built tree: scan order trial D
       (``runs/scan-order-01.rst``), now ``flow/scan_restitch.tcl``
     - the placement

Hold cells by cause on the base, fast corner (bounds from the
specification; misses in bold):

.. list-table::
   :header-rows: 1

   * - Cause
     - Bound
     - Release
     - A
     - B
     - D
   * - Nominal to nominal
     - 154
     - 64
     - 61
     - 67
     - 123
   * - Into bank registers
     - 817
     - 725
     - 572
     - 563
     - 540
   * - Bank SRAM inputs
     - 64
     - 33
     - **74**
     - 47
     - **65**
   * - Job SRAM inputs
     - 219
     - 205
     - 198
     - 176
     - 210
   * - Scan, nominal to nominal
     - 141
     - 85
     - 104
     - 67
     - 128
   * - Scan, nominal to bank
     - 168
     - **283**
     - **280**
     - **294**
     - 0
   * - Scan, bank to bank
     - 120
     - 86
     - **126**
     - 114
     - 7
   * - Scan, other hops
     - 103
     - **145**
     - **151**
     - **154**
     - 68
   * - Port registers and ports
     - 345
     - 221
     - 287
     - 273
     - 319
   * - ``aclk`` domain
     - 17
     - **29**
     - 9
     - 6
     - 7
   * - Other
     - 16
     - 4
     - 4
     - 0
     - 1
   * - Total
     -
     - 1,880
     - 1,866
     - 1,761
     - 1,468

Hold cells by the step that added them on the base (cumulative count in
each step's database):

.. list-table::
   :header-rows: 1

   * - Step
     - Release
     - A
     - B
     - D
   * - After the tree
     - 965
     - 965
     - 941
     - 941
   * - Shift (D: after the chains were reordered, which removed the old
       hops' cells)
     - 1,122
     - 1,122
     - 1,040
     - 802
   * - Global routes
     - 1,880
     - 1,371
     - 1,275
     - 1,139
   * - Routed
     - 1,880
     - 1,866
     - 1,761
     - 1,468

Routed nominal spread at the slow corner (bound 150 ps): release 126.4,
A **170.5**, B 148.3, D 132.0 ps. Placed cells, fill and SRAMs aside
(``scripts/cell_kinds.py``): release 44,156, B 44,025, D 43,685 (plan
43,700).

What the counts show
--------------------

- The ``aclk`` domain falls to 6 to 9 cells in every trial: its cells were
  the repair's padding of ends that met the margin.
- Much of what the repairs before routing no longer pad comes back in the
  routed repair, which inserted none in the release and 495, 486 and 329
  cells in A, B and D. In D it mended 235 ends: 161 with one cell, 56 with
  two, 16 with three and 2 with four, mostly single ``sg13g2_buf_1`` cells
  on ends that routing had taken a little under its margin of 0.05 ns
  (into bank registers 137 cells, port registers 90, job SRAM inputs 52,
  bank SRAM inputs 29). Where the repair on global routes had padded such
  ends, it had often resized a cell into a delay cell rather than add one.
  Port register paths therefore rise from 221 to 273 to 319 cells.
- The bank SRAM inputs are hops from ``g_bank[*].u_bank.result_data`` into
  the write data pins ``B_DIN`` of banks 7 to 10, clocked behind the bank
  offset under the result gate. At the fast corner, without cells, their
  slack lies within about 0.05 ns of the 0.1 ns margin against the SRAM's
  hold time of 0.34 to 0.38 ns, so their count follows small moves of the
  routed clock: 33 to 74 over these builds, with bank 10 alone 0 to 23.
- The routed balance's spread again moved with the wiring (126 to 171 ps).
  In B the latest nominal registers after the first round (1.981 ns against
  an aim of 1.929 ns) were early branches that a balance buffer had lifted
  by 0.133 ns where 0.081 ns was needed: the buffer's delay measured as it
  went in, on estimated wires for its new nets, read about half its routed
  delay. That overshoot, not the load of the new buffers on their parents,
  sets the top of the range (the 754 registers above 1.88 ns moved by
  -1 ps on average). It was not changed here.
- With the chains ordered by clock (D) all four scan causes are met, and
  the hold cells total 1,468.

Trial D's ECO revisions (``eco_a``, ``eco_ab``): 1,570 hold cells each
(release 1.3: 2,104); over their bounds, job SRAM inputs 226 (220) and port
registers and ports 376 (348), where the ECO's routed repair adds 16 and 57
cells to the base's counts; the ``aclk`` domain 7 and 6, scan causes 6, 7
and 68 (bounds 174, 125 and 106); routed nominal spread 146.8 and 146.7 ps.

Further trials
--------------

Trial D was not signed off before its flow went into a first clean build
(``1e3ba1d``). That build's sign-off of the base failed two electrical
items: the reordering had joined each chain's last flip-flop to its
``scan_out`` port and swept the port's output buffer (14 ports without a
buffer), and one spare flip-flop then drove the wire to its port (319 fF,
limit 300 fF). The build was stopped there. ``flow/scan_restitch.tcl`` now
moves the output buffer's input to the new last flip-flop instead.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - From
   * - E
     - as D, with the margin of the repairs before routing at 0.15 ns
       (``HOLD_SLACK_MARGIN``) against the routed repair's 0.05 ns, to leave
       room for what routing takes
     - the placement of ``1e3ba1d``
   * - F
     - as D, with the output buffers kept
     - the placement of ``1e3ba1d``
   * - F2
     - as F, with the routed balance foretelling each kind's delay from the
       routed shifts of branches padded in earlier rounds, in up to six
       rounds
     - the global routes of F
   * - F3
     - as F2, with a buffer going in where it leaves a smaller gap than none
       (it may pass the aim by less than the gap), and a buffer taken out
       where its branch lies over 25 ps past the aim and would lie nearer it
       without the buffer or with another kind
     - the global routes of F

.. list-table::
   :header-rows: 1

   * - Cause (bound)
     - E
     - F
     - F2
     - F3
   * - Nominal to nominal (154)
     - **245**
     - 87
     - 86
     - 94
   * - Into bank registers (817)
     - 425
     - 589
     - 558
     - 501
   * - Bank SRAM inputs (64)
     - **123**
     - **70**
     - 62
     - 62
   * - Job SRAM inputs (219)
     - 170
     - 179
     - 176
     - 195
   * - Scan, nominal to nominal (141)
     - **613**
     - 75
     - 85
     - 96
   * - Scan, nominal to bank (168)
     - 0
     - 0
     - 0
     - 0
   * - Scan, bank to bank (120)
     - **121**
     - 6
     - 6
     - 6
   * - Scan, other hops (103)
     - **127**
     - 61
     - 63
     - 63
   * - Port registers and ports (345)
     - 251
     - 269
     - 282
     - 284
   * - ``aclk`` domain (17)
     - 14
     - 5
     - 5
     - 5
   * - Other (16)
     - **37**
     - 0
     - 0
     - 4
   * - Total
     - 2,126
     - 1,341
     - 1,323
     - 1,310

Routed nominal spread (bound 150 ps): F **171.9**, F2 **150.3**, F3 145.2.
E's spread was not measured. In F the latest registers were again padded
branches (1.862 to 1.997 ns against an aim of 1.925 ns), and 624 registers
stayed more than 50 ps under the aim unpadded: no kind's delay, as it went
in, fitted their gap with 25 ps to spare. Routed, each kind shifted its
branch by about the same amount (medians in F2: ``sg13g2_buf_8`` 0.101,
``sg13g2_buf_2`` 0.109, ``sg13g2_buf_4`` 0.131 ns), so the choice of kind
trims little, and the spread stays within about one buffer's shift plus
the wiring's noise. F3's rounds went through 198, 228, 145, 152 and 145 ps.

F3 on the ECO revisions: ``eco_a`` spread 145.8 ps, 1,458 hold cells
(release 1.3: 2,104), all causes in bound but bank SRAM inputs 69 (67) and
port registers and ports 366 (348).

Outcome
-------

F3's flow became release 1.3.1: ``ICU_HOLD_REPAIR_ARGS =
-hold_missed_only`` for the repairs after the tree, in shift and on the
global routes, the chain order of ``flow/scan_restitch.tcl`` with the output
buffers kept, and the routed balance of F3. On the base it meets every hold
bound, the ``aclk`` bound among them, the spread and the placed-cell plan;
on the ECO revisions the bank SRAM inputs and the port register paths stay
over their bounds, in ``tb/pending`` with their causes. The trials'
databases are not kept.
