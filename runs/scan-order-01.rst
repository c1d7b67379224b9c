Scan order trials on the tree of release 1.3
============================================

Four trials reordered the ``clk`` scan chains of release 1.3's base to cut
the hold cells on scan hops (specification, Hold cells by cause). None is in
the release: each moved the routed clock tree or the functional hold causes
past a bound that the release meets. The trials ran on the base of
``a89a474`` (the design of release 1.3), from its placed database, at 4
threads, and were measured by the project's hold count (``make
hold-causes``) and clock targets (``make clock-targets``) on the routed,
extracted layout; sign-off was not run on them.

Cause
-----

The chains are stitched by location before global placement
(``flow/scan_stitch.tcl``): each runs south and back north through a
vertical strip, and the bank flip-flops (``g_bank*.u_bank.*``), which the
bank offset clocks about 0.72 ns after the nominal registers at the slow
corner (a mean of 2.62 against 1.90 ns), lie at both ends of every strip among nominal ones. In the release,
the 15 ``clk`` chains enter bank flip-flops from other flip-flops 158 times,
and each such hop needs about 1.8 hold cells to cover the offset (283 cells,
bound 168). A hop from a later clock to an earlier one needs none: the
release has no hold cell on scan hops from bank into nominal flip-flops.

Trials
------

The trial script is kept as ``runs/scan-order-01/scan_restitch.tcl``. Trial
A sourced it at the top of ``flow/bank_clock.tcl`` (before the tree); trials
B to D ran it in ``flow/shift_hold.tcl`` (after the tree and its repairs,
before the shift repair) by ``runs/scan-order-01/shift_hold.patch``, which
also buffers the new hops (``repair_design``) and legalises. No chain
changes its flip-flops, length or ends' ports.

.. list-table::
   :header-rows: 1

   * - Trial
     - Order of each ``clk`` chain
     - Where
     - Entries into bank flip-flops
   * - release
     - by location
     - stitch, before global placement
     - 158
   * - A
     - other flip-flops, then bank flip-flops, each in the old order
     - before the tree
     - 15
   * - B
     - as A
     - after the tree
     - 15
   * - C
     - bank flip-flops, then ``clk`` port registers, then the rest, each in
       the old order (``ICU_RESTITCH_ORDER=late_first
       ICU_RESTITCH_BANKS=kept``)
     - after the tree
     - 0
   * - D
     - as C, with the banks from the latest mean clock arrival to the
       earliest (``ICU_RESTITCH_ORDER=late_first``)
     - after the tree
     - 0

An earlier trial (``cts-02``, Scan order) put each chain's bank flip-flops
last at the stitch, before global placement; it cut this cause to 7 cells,
but the placement moved and the tree came out 18 cells deep.

Hold cells by cause, base, fast corner (bounds from the specification;
misses in bold):

.. list-table::
   :header-rows: 1

   * - Cause
     - Bound
     - Release
     - A
     - B
     - C
     - D
   * - nominal to nominal
     - 154
     - 64
     - 110
     - 142
     - 139
     - 87
   * - into bank registers
     - 817
     - 725
     - 712
     - 730
     - 742
     - 754
   * - bank SRAM inputs
     - 64
     - 33
     - **74**
     - **70**
     - **71**
     - 60
   * - job SRAM inputs
     - 219
     - 205
     - **232**
     - **270**
     - **226**
     - **246**
   * - scan nominal to nominal
     - 141
     - 85
     - 114
     - 129
     - 129
     - 118
   * - scan nominal to bank
     - 168
     - **283**
     - 8
     - 12
     - 0
     - 0
   * - scan bank to bank
     - 120
     - 86
     - **134**
     - **138**
     - **138**
     - 7
   * - scan other
     - 103
     - **145**
     - **123**
     - **133**
     - 71
     - 68
   * - port registers and ports
     - 345
     - 221
     - 295
     - 305
     - 289
     - 297
   * - ``aclk`` domain
     - 17
     - **29**
     - **22**
     - **25**
     - **18**
     - **31**
   * - other
     - 16
     - 4
     - 2
     - 2
     - 3
     - 2
   * - total
     -
     - 1,880
     - 1,826
     - 1,956
     - 1,826
     - 1,670
   * - Nominal spread, slow corner, routed (bound 150 ps)
     -
     - 126.4 ps
     - **170.2 ps**
     - 131.3 ps
     - **165.8 ps**
     - **155.9 ps**

Every trial kept 16 cells from ``clk`` to any register, a mean nominal
arrival of 1.91 to 1.96 ns at the slow corner, a typical clock slew of 99 to
102 ps and 284.6 to 285.6 mm of ``clk`` wire. In D, the scan shift check
(``make scan-shift``) traced all 16 chains with no wrong bit, and a repeat of
D with the kept script gave a byte-identical DEF.

Findings
--------

- Ordering the chains from the latest clock to the earliest removes the
  scan hops' hold cells where the offset is large: D met all four scan
  causes (0, 7, 68 and 118 cells), 406 cells fewer on scan hops than the
  release (193 against 599).
- Every trial also moved causes that no scan hop touches, by up to 84 cells
  (port registers) and 65 (job SRAM inputs), and the routed nominal spread
  ranged over 126 to 170 ps, although the tree was built on the same
  placement (B to D) and only the scan wiring and a few buffers differed.
  The routed balance (``flow/clock_balance.tcl``) aims at the latest
  register before its first round; in D its first round raised that
  register from 1.938 to 2.001 ns through the load of its own buffers on
  their parents, and three more rounds left 150.4 ps. The release's 126.4 ps
  is one outcome of that spread of results, not a margin.
- The ``aclk`` domain's cause (18 to 31 cells) moved the same way with no
  change aimed at it.

D is the order to take up once the routed balance holds the spread against
small changes of the routing; on this tree it trades the three scan causes
for the nominal spread and the job SRAM inputs, so release 1.3 keeps the
stitch by location.

Later: the rise of the latest register in D's first round was traced to the
balance buffers' own overshoot, not to their load on the parents: the
latest registers after a round are branches that a buffer lifted past the
aim, while registers that were already late moved by about -1 ps on average
(``runs/hold-repair-01.rst``). Release 1.3.1 takes D's order, with the
chains' output buffers kept, together with a routed balance that foretells
its buffers' delays from their routed shifts.
