Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and had only the requirements and the plan. Each finding below came with a
failing case, was checked against the kit's views or worked through again, and
the plan was fixed before the RTL was written. The last column names the test
or run in this repository that shows the fix holds. Runs named ``test=...`` are
runs of the top-level testbench (``tb/icu_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Readout triggered by the acceptance of chip c + 2S: a 5-cycle gap in the
       west stream made chip c leave 5 cycles late, and after a reset the first
       2S reads sent chips that never entered.
     - high
     - A free-running chip timer, aligned by the first slot mark after enable,
       issues the reads. Off-grid or missing words are counted. East words are
       valid only once 2S chips have been timed.
     - ``test=west_gaps``; every run checks that ``out_valid`` stays low for the
       first 2S chips
   * - DR-2
     - Saturation makes updates from different users order-dependent: a field
       at -100 with +60 then -50 gives -78, the other order -110.
     - medium
     - The interface states that the order is free and bounds the result
       between the two extreme orders. The model checks that bound.
     - ``test=saturation``; the model's self-test holds the example
   * - DR-3
     - With 2S a multiple of 6 (S = 768) input and readout hit the same bank
       every chip, and readout-first arbitration refused every input write.
     - medium
     - Readout (port A at E1) and input (port B at E4) are granted together.
       Only lanes are refused.
     - ``test=s768``
   * - DR-4
     - Clocking the SRAMs 0.3 ns early took 0.3 ns from the lane-to-address
       path, which is checked against the SRAM's own clock pin.
     - medium
     - SRAM clock pins stay on the nominal tree; each bank's own registers sit
       on a leaf delayed by 0.5 to 1.0 ns.
     - ``runs/cts-01.rst`` (post-tree SRAM read +1.41 ns, address path
       +2.47 ns, slow corner; offset 0.81 ns slow, 0.36 ns fast)
   * - DR-5
     - ``aresetn`` alone in mid-traffic cleared the slot length and enable
       between ``clk`` edges, so the core read a mix of old and new bits.
     - high
     - Core settings are ``clk`` registers cleared only by ``rst_n`` and written
       by a one-cycle strobe. Crossing and port registers clear at an edge.
     - ``test=reset_axi``
   * - DR-6
     - ``rst_n`` alone: the AXI slave still accepted reads of core status in
       reset, and the stream handshakes fell between edges.
     - medium
     - The AXI slave sees the core reset and answers SLVERR with no effect.
       Port registers clear at an edge.
     - ``test=reset_core``
   * - DR-7
     - Writing S from 2,560 to 1,280 while running skipped 2,560 chips an
       antenna, and writing it back sent 5,120 words twice.
     - medium
     - S is writable only while disabled (SLVERR otherwise), enabling starts a
       new fill, S is at most 3,064, and a slot mark spacing other than S is
       counted.
     - ``test=slot_length``
   * - DR-8
     - The SRAM address pins were budgeted 1.0 ns of setup, but the slow
       Liberty gives up to 1.38 ns of hold, and about 720 input pins failed hold
       by up to 0.74 ns.
     - medium
     - Budgets from the Liberty tables. The bank clock offset covers the bank
       write pins, the job SRAM inputs get delay cells, and hold is repaired at
       both corners.
     - ``runs/cts-01.rst`` (write-pin hold after the tree) and
       ``runs/route-01.rst`` (sign-off hold +0.067 ns at both corners and modes)
   * - DR-9
     - A lane issued S + 3 words an antenna. At an odd half-chip alignment an
       8-tap filter spans S + 4 words, so the last tap's product was lost.
     - high
     - Lanes issue S + 4 words an antenna, and the interface states the count.
       The model convolves fully.
     - ``test=odd_offset``, in the sign-off extra bench and ``make sim``
   * - DR-10
     - The cell estimate left out 3,714 tied SRAM pins, about 200 flops a bank
       and the hold cells, so four lanes place 35,000 to 38,000 cells and the
       size rule may choose three lanes, where the cycle budget is tightest.
     - medium
     - Estimate corrected. LANES is set from the first synthesis count, and the
       sustained run must pass at 3, 4 and 5 lanes.
     - ``runs/synth-01.rst``; ``make sustained`` at LANES = 3, 4 and 5
   * - DR-11
     - Lanes at the spine centre are up to 3.2 mm from the far banks' address
       pins, so the same-cycle refusal makes a 6.4 mm round trip.
     - medium
     - Budgets at 3.2 mm. Each lane has a two-entry output buffer, so the grant
       only pops it and the datapath stalls from a registered flag.
     - ``runs/place-02.rst`` (placed timing of the grant and address paths)

The review also worked through, and found sound, the 4-cycle bank update and
its three-deep forwarding, one access per port per cycle, buffer capacity and
wrap, tap and decision SRAM capacity, the lane cycle budgets at 3, 4 and 5
lanes, the 5-cycle readout bound, macro sizes and pin sides, about 213 north
pins in the 100 um gap, the port budgets, the subtract loop at about 4 ns, and
SRAM power against the 2% drop limit.

A second review of the plan, again by reading only, brought five more cases.
Three of them were already settled by the specification and are kept here
with the tests that now show them. The runs named are those of the testbench
after the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - ``rst_n`` falls just before a ``clk`` edge. The synchronizer asserted
       its output at once, so every synchronous clear in the domain saw its D
       input change inside the setup window, next to logic that kept running.
       A word could also transfer at an edge at which the logic behind the
       port was already in reset.
     - high
     - Both edges of each reset are sampled by two flip-flops. Port registers
       enter and leave reset one cycle before the logic behind them, and the
       readies are registers, so no port accepts a word while that logic is in
       reset. The interface gives the exact edges.
     - ``test=reset_core``, ``test=reset_axi``; four-state reset run;
       sign-off ``crossings``
   * - DR-13
     - ``clk`` and ``aclk`` meet only outside the block. With 2 ns of insertion
       delay a branch and 5% variation, the ports can see 0.2 ns of skew, and
       crossings repaired to 0.05 ns of hold would fail in the chip.
     - high
     - The top may deliver the two edges up to 0.3 ns apart (integration
       notes). The constraints add 0.3 ns to the setup and hold uncertainty of
       every path between the clocks, in both modes.
     - ``runs/route-02.rst`` (crossing hold with the added uncertainty);
       ``runs/signoff-05.rst``
   * - DR-14
     - A late update that passed the drop check could wait in arbitration
       behind other lanes and be written on or after the edge on which the
       readout reads the same word.
     - medium
     - Already in the specification: the drop rule is applied in every cycle
       in which a word waits, two chip periods ahead of the readout, so a
       granted update is written more than 20 cycles before the read.
       Assertions in the bank and the lane now check both halves.
     - ``test=late`` (words refused until the limit moves); the assertions in
       every run
   * - DR-15
     - After a disable and enable, or after ``rst_n``, lanes and queued jobs of
       the old fill, and jobs the decoder still sends for old slots, were
       applied to the new fill's samples. After ``rst_n`` the parser took the
       rest of a job for a header.
     - high
     - Already in the specification: disabling stops the lanes and drops
       every queued user-slot, and a job whose target slot lies before the
       alignment is discarded and counted. The rest of a job cut by a reset
       ends with an early ``job_last``, and is discarded and counted.
     - ``test=slot_length``, ``test=reset_core``
   * - DR-16
     - Enabling between the two words of a slot's first chip, with both words
       marked, aligned the timer on the antenna-1 word and left antenna 0 one
       chip off until the next enable.
     - medium
     - Already in the specification: only an antenna-0 word aligns the timer,
       antenna 1 follows one cycle later, and ``in_slot_start`` on antenna-1
       words is ignored.
     - ``test=west_gaps``

ECO plan review
---------------

The plan's section on the ECOs was reviewed once more in the same way, before
any ECO work, by one reader who had only the requirements, the plan and the
landed design. Each finding was checked against the base RTL and flow scripts,
and the plan was fixed. The last column names the check or run that must show
the fix holds in revisions ``eco_a`` and ``eco_ab``. Checks such as ``equiv``
are those of the whole sign-off run of ``signoff/icu_eco_a.toml`` and
``signoff/icu_eco_ab.toml``, and the bench runs are those of the patched
testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - A patch that re-drives only the changed registers leaves two cones on
       the old priority: the crossbar's row select, which goes unregistered to
       the SRAM address pins, and the lanes' clock-gate enables, which follow
       the grant. Lanes 0 and 2 request bank 4 with lane 2 aged. The bank's
       registers follow lane 2, but the SRAM reads lane 0's row, lane 2's
       contribution is subtracted from that word and written to lane 2's row,
       and lane 0 pops its word without a write. Equivalence fails at 120
       address pins.
     - high
     - An equivalence run of the base netlist against the patched RTL's
       netlist lists every compare point that differs (register inputs, SRAM
       input pins, clock-gate enables and outputs), and the layout script
       re-drives each of them.
     - ``equiv`` and ``rtl`` in the whole run of each ECO configuration; the
       ECO A runs at five lanes
   * - ECO-2
     - The nearest clock leaf with room can be a lane's gated leaf, which
       ticks only when that lane's gate opens, or a bank's delayed leaf
       (0.81 ns late at the slow corner). The late-cancel flag under lane 1's
       send gate misses a drop by lane 2 while lane 1 is idle, and an aging
       count under lane 2's head gate never sees a refusal.
     - high
     - New flip-flops go only on ungated ``clk`` leaves at nominal latency,
       never under a clock gate or a bank's delay root, and their latency is
       checked against the nominal spread.
     - The ``eco-a`` and ``eco-ab`` records in ``runs/``, which list each new
       flip-flop's leaf and latency; ``equiv``; the ``eco_b_status`` run, in
       which one lane drops while the others are idle
   * - ECO-3
     - A goal of resized plus moved cells at most 200 is met by a patch that
       copies whole cones and sweeps the old ones, which removes about 900 to
       1,100 existing cells (the row selects of all twelve banks among them).
       A removed cell disturbs the frozen layout at least as much as a moved
       one.
     - high
     - The goal is ``cells_resized + cells_moved + cells_removed`` at most
       200. The patch adds the counts and priority gates and reconnects inputs
       of existing gates rather than replacing cones.
     - The disturbance goal in the whole run of each ECO configuration
   * - ECO-4
     - At three lanes no lane is ever aged. Input and readout take a bank once
       a chip period and a lane comes back to a bank 12 cycles later at the
       earliest, so at most three refusals run together. At four lanes the
       lane refused four times is alone at its bank in the next cycle. A bench
       at three lanes cannot tell ECO A from the base revision, and mutants of
       the aging logic survive it.
     - medium
     - The interface states the reachability, with a worked case at five
       lanes where aging changes the winner. ECO A is tested at five lanes as
       well as at three.
     - The ``eco_a_starve``, ``eco_a_io`` and ``eco_a_clear`` runs at five
       lanes; ``mutants`` in the ECO A configuration
   * - ECO-5
     - The AXI slave forwards only the existing core word addresses to the
       core and answers the rest itself, so a status register added on the
       ``clk`` side at a new address gets SLVERR and is never read.
     - medium
     - ECO B widens the slave's ``aclk`` side decode to forward 0x028 to the
       core as well as adding the register there. Addresses 0x02C and above
       stay unmapped.
     - The ``eco_b_status`` run (read and write one to clear at 0x028) and the
       ``eco_b_reset`` run (SLVERR at 0x028 during core reset)
   * - ECO-6
     - Joining the nearest chain can put a new ``clk`` flip-flop on an
       ``aclk`` chain, which breaks the separate clock chains that the
       integration notes state and would need a lockup latch.
     - low
     - New ``clk`` flip-flops join ``clk`` chains only.
     - The scan shift simulation through every chain of each revision; the
       chain of each new flip-flop in the ``eco-a`` and ``eco-ab`` records
   * - ECO-7
     - With LATE at 1, a clear performed at the edge of a drop: the interface
       said LATE stays 1 and USER takes the new drop's user, while the
       specification loaded USER only while LATE was 0, which keeps the old
       user.
     - medium
     - One rule in both documents: a drop loads LATE and USER when LATE is 0
       or a clear acts at that edge, and the clear acts only when nothing
       drops.
     - The ``eco_b_status`` run (clear and drop in one cycle)
   * - ECO-8
     - The start database is filled, so the new cells have no free site,
       and removing fill could count against the disturbance limit.
     - medium
     - The ECO removes the fill cells, places the new cells with every other
       cell locked, and fills again. Fill cells are not counted by the
       frozen placement check (seen in the first ``frozen`` run of
       ``eco_a``). The block uses no decap cells, so none are lost.
     - ``frozen`` and the disturbance goal in the whole run of each ECO
       configuration
   * - ECO-9
     - USER takes the running user-slot of the dropping lane. If a lane took
       its next user-slot with words still in its output buffer, a late drop
       would be charged to the new user.
     - medium
     - A lane reports done only once its output buffer is empty and after its
       last drop pulse, and is idle only after that, so the running user-slot
       is always that of the dropped word. The specification states it.
     - The ``eco_b_status`` run, in which the last word of a user-slot is
       dropped
   * - ECO-10
     - A word dropped at the edge at which ``COUNTER_CLEAR`` acts had no
       stated outcome for ``DROPPED_WORDS`` or LATE, and the edge at which
       ``COUNTER_CLEAR`` acts was not given.
     - low
     - The interface gives the edge (one after the write is performed) and
       the outcome: the drop is not counted, ``DROPPED_WORDS`` reads 0, and
       LATE and USER are set.
     - The model's test of the late-cancel register
   * - ECO-11
     - The plan watched the 12-to-1 select into the grant round trip, but
       the mask sits in front of every bank arbiter, so it lengthens every
       lane-to-bank path: the SRAM address and enable pins, the held grant
       and the lanes' clock-gate enables.
     - low
     - The ECO record lists the worst paths into the SRAM address and enable
       pins and the grant round trip before and after the ECO, at the slow
       corner for setup and the fast one for hold.
     - The ``eco-a`` record in ``runs/``

Rows ECO-7 to ECO-11 come from a second reading of the ECO specification,
by a reader who had only the requirements, the plan and the specification,
before the ECO RTL was committed.

The first reader also worked through, and found sound, the aging rule and the
late-cancel register as specified, their behaviour under a reset of either
domain, and the grant-consistency assertion as a guard in the RTL. The review
did not reach the routed slack of the grant round trip, scan balance and shift
hold after the new flip-flops join the chains, the number of clock leaves with
room, congestion from the added cells, the changes to the testbench and model,
or the hand-off views.

Release 1.1
-----------

The clock gating and the layout changes of release 1.1 were reviewed in the
same way. Rows R11-1 to R11-3 come from the power and placement figures of
release 1.0. Row R11-4 comes from a reading of the gating specification and
the plan, before the gated RTL was written, by a reader who had only the
requirements, the plan and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11-1
     - The 1.0 tie grouping took an SRAM pin's position as the macro's
       origin, so the eight tied pins of a group lay anywhere along the
       685 um pin edge. The repair after placement split those nets again,
       which left 3,741 tie cells along the crowded pin edges for about
       470 shared ones.
     - medium
     - Tied SRAM pins are grouped by the pin's own position, eight
       neighbours to a tie cell just outside the macro. Grouped so, the
       repair still gave every macro input a tie cell of its own, also for
       pairs of pins with the tie cell 1 um away, so those nets are kept
       from it, and a flow check holds them to the fanout limit and a
       reach of 150 um.
     - The ``ties-01`` record; the tie count and overflow at placement; the
       tie check in the placement and tree steps, seen to fail with a reach
       of 10 um; the ``electrical`` check
   * - R11-2
     - The plan named the bank's kind flags as leaves for ECO flip-flops,
       but they sit behind the bank's delayed clock root, which the ECO's
       leaf choice rejects.
     - medium
     - The crossbar, the port handshake registers and the lanes' ungated
       control flip-flops are named instead, and each ECO reports its leaves
       and the latency band of its flip-flops again.
     - The ECO records' table of new flip-flops; the latency band check on
       each ECO revision
   * - R11-3
     - The 1.0 bank offset step put one buffer in front of every
       sequential clock pin of a bank. With gates in the bank those pins
       sit on several gated nets, so the step either fails or joins them to
       one delayed net and bypasses the gates.
     - medium
     - The step buffers the pins that the bank takes straight from ``clk``
       (its gates and its ungated flip-flops), the tree is built below that
       buffer and below each gate, and the offset's delay cells go in front
       of the buffer.
     - The bank offset and skew of each bank in the tree step's log; the
       clock pin power of the bank flip-flops in the ``power`` check
   * - R11-4
     - The readout's E3 and E4 registers, with the antenna and slot start
       of the word, load only with a valid word in the stage before. A
       reset or disable between the two reads of a slot's first chip can
       leave a slot start of 1 in E4, which a port register that copied it
       would show with ``out_valid`` low.
     - medium
     - The specification states that the east port registers take the
       word, its antenna and its slot start only with ``send`` and are zero
       otherwise, as the RTL does.
     - The east-port check beside the bench (``tb/icu_east_idle.sv``) in
       every run: ``out_slot_start`` 0 whenever ``out_valid`` is low, and
       both known after reset; it stopped a run on a copy without the
       qualification once a reset met that word (``tb/README.rst``)

The reader also worked through, and found sound, bank forwarding against one
or two earlier writes of the same row, a readout read, an input write, reset
in mid-traffic and the first cycle after it, counter clear, a register access
on ``aclk``, scan shift, the ECO leaves and the flip-flop counts. Two risks
were named for measurement rather than as faults: the latency of the newly
gated input timer, which launches the slowest path of 1.0, and the capture
register of each bank, which lies up to 2 mm from the rest of its bank. The
review did not cover the tie cells beyond their arithmetic, the power target,
the tree builder or the ECO scripts.

Release 1.2
-----------

The spare cells of release 1.2 and the metal-only change of ``eco_ab`` were
reviewed in the same way. Rows R12-1 to R12-4 come from a reading of the
planned clusters, grid and ECO flow, before the first placement of release
1.2. Rows R12-5 to R12-8 come from a second reading, of the specification's
spare and metal-only sections, with ECO B's logic mapped to the spare kinds
and the first placement at hand, before the first ECO layout. The last
column names the check or run that must show the fix holds.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - The planned cluster, with its flip-flops' resets on the core reset,
       had 25 tied pins on one ``tielo`` and one ``tiehi``, so one tie net
       carried at least 13 against the fanout limit of 8. The tie step
       regroups every tie net after global placement and deletes the old
       cell whatever its dont_touch, so the spares' constants would vanish
       and about 220 ordinary tie cells would take their place. Leaving the
       spare ties out of the step instead would stop the step on its own
       fanout limit and fail the fanout check.
     - high
     - Four tie cells a cluster, two of each kind, with at most eight pins
       each and named as spares. The tie step and its reach check leave
       ``spare_*`` cells alone, and the fanout checks still count them.
     - The placement check's spare count by kind and tie fanout; the
       flow's fanout check; the ``electrical`` check
   * - R12-2
     - With every spare flip-flop's reset pin on the core reset, a spare
       that takes one of ECO B's synchronously cleared registers clears one
       edge earlier than that register, and equivalence fails on all five
       flip-flops of ``LATE_CANCEL``.
     - high
     - The reset pin of every spare flip-flop is on a ``tiehi``, as the
       resynthesized ECO flip-flops tie theirs.
     - ``equiv`` and ``rtl`` on ``eco_ab``; the ``eco_b_reset`` run on its
       netlist
   * - R12-3
     - ``aclk`` spare flip-flops beside the AXI slave, with the same master
       and name pattern as the ``clk`` ones, could give ``late_flag`` an
       ``aclk`` flip-flop. It would sample every second ``clk`` edge and lose
       a drop that lasts one cycle, and ``aresetn`` alone would clear it.
     - high
     - The clock is part of a spare flip-flop's kind and name (``clkflop``,
       ``aclkflop``), and a register takes only a spare whose clock pin
       traces to its own clock port.
     - The ``eco-ab`` record's table of assigned spares, with each
       flip-flop's clock; ``equiv`` (its clocks item); the placement
       check's clock trace of every spare flip-flop
   * - R12-4
     - A 200 um pitch and 50 to 60 clusters disagree. A 200 um pitch over
       the whole spine gives about 118 clusters, about 1,900 cells at the
       cluster size first planned, and 55 clusters mean a pitch of about
       300 um. The power estimate of 0.3 to 0.5 mW was low, and the clock
       pins, leaf wire and leaf buffers of the spare flip-flops come to
       about 1.1 mW.
     - medium
     - 200 um in the middle third and 400 um elsewhere, from the placed
       density of release 1.1, which gives 60 clusters and 1,080 cells in
       the first placement. The estimate counts the clock of the spare
       flip-flops, about 1.1 mW at 60 clusters and 1.2 mW at the 69 of
       release 1.2 (specification, Spare cells).
     - The placement check's cluster count and farthest-cell figures; the
       spares' group in the ``power`` check against the goal of at most
       42.0 mW
   * - R12-5
     - ECO B does not lie wholly in the middle third of the spine. Mapped
       to the spare kinds it is 101 cells, and the slave's decode (31 of
       them, 15 ``nor2``) sits with the register file in the gap between
       the north banks, under the north pins, where no cluster may stand.
       With the grid alone only one cluster lies within 600 um of the
       decode's inputs, and the first metal-only run stopped on the twelfth
       ``o21ai``, 600 um from its connections.
     - high
     - Two rows of clusters at 100 um pitch, 12 clusters in all, in the
       band between the job memory stack and the north row, beside the
       corridor, where the register file, the scheduler and the lanes'
       requests meet. The reach is 1,400 um.
     - The placement check's cluster count; the ``eco_ab`` record's table
       of assigned spares with each one's distance to its connections
   * - R12-6
     - The reach does not bound the load on a weak spare. From the slow
       Liberty a ``nor2_1`` or ``o21ai_1`` meets the slew limit at 1.1 to
       1.3 mm of wire, and with the flow's margin at about 1 mm, while a
       decode net from the band to the slave's readers runs about 1.2 mm.
       No step made the repair that the specification allows with spare
       buffers.
     - medium
     - Every net that a spare drives and that spans more than 500 um gets
       the free spare ``buf_4`` nearest its driver, if one lies within
       150 um, and that buffer takes all the net's loads.
     - The ``electrical`` check on ``eco_ab``; the record's list of
       buffered nets
   * - R12-7
     - Every ``aclk`` sink lies behind the root's alignment delay cells, so
       a trace through buffers and inverters alone rejects all four
       ``aclk`` spare flip-flops, and the placement check, which runs before
       those cells exist, cannot see it.
     - medium
     - The trace also passes the ``aclk`` root's alignment cells, and the
       spare check runs on each final layout as well as on the placement.
     - The ``spares`` check of the project's own checks on the base,
       ``eco_a`` and ``eco_ab``
   * - R12-8
     - The chip's stepping takes ``eco_a`` with all layers before ECO B is
       approved, but only the base and ``eco_ab`` were to be handed off, so
       the chip top has no ``eco_a`` views when its base layers are
       committed.
     - medium
     - ``make handoff`` writes the views of ``eco_a`` too. The kit's extra
       DRC rules, which cover the base layers, run on the base and
       ``eco_ab``; ``eco_ab`` shares every base layer with ``eco_a``.
     - The hand-off folders of the three revisions; the frozen check's
       ``base_layers`` item on ``eco_ab``

From release 1.2 rows ECO-2, ECO-6 and R11-2, on the leaf and chain of each
new flip-flop, and ECO-8, on the fill, hold for ``eco_a`` alone. ``eco_ab``
adds no cell: its flip-flops are spares already on their leaves and chains,
and its fill stays (specification, Metal-only change of eco_ab).

Release 1.3
-----------

The designed ``clk`` distribution of release 1.3 (specification, Clock
distribution) was planned against five faults found in the plan before the
specification was written. A fresh reading of the specification's clock
section before the first layout follows them.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - Taps of equal area, about 16 of 550 by 600 um, feed very unequal
       loads. Three quarters of the 6,531 ``clk`` register pins lie in the
       middle third of the spine, so a middle tap would drive about 900
       registers and an end tap about 150, with three leaf levels against
       two, about 0.2 ns apart at the slow corner. With the port registers'
       intended lateness (about 0.1 ns) and the spare flip-flops' tolerance
       (up to 45 ps) in the same band, a spread of 150 ps cannot hold.
     - high
     - Taps are cut by load from the placed design, with the same cells
       above every tap. The spread target counts the nominal registers
       alone, and each group with an intended offset (bank, port registers,
       spare flip-flops) is measured as its own group.
     - The tap table of the tree record; the groups of the clock targets
       check on each routed revision
   * - R13-2
     - Each bank's delayed root was to take its clock from the bank's own
       tap, but only the 32 capture flip-flops sit at the SRAM pins; the rest
       of bank 5 lies about 2.2 mm away, and the middle 80% of the bank
       cells lie between x 1,240 and 3,015 um. A root fed at the bank would
       drive about 2 mm of clock behind its delay pair, about six more
       buffers: the end banks would reach about 18 cells against the limit
       of 16, and up to 0.7 ns more offset than the middle banks.
     - high
     - Each bank root sits at the centroid of its gates and ungated
       flip-flops and takes its clock from the tap nearest them; the
       capture gate keeps its own delay pair from the tap at the SRAM pins.
       Both branches count against the stage limit, and the offset is the
       same for every bank.
     - The clock targets check's stage count and bank offset per bank; the
       SRAM read paths in ``slack`` at both corners
   * - R13-3
     - A hold target of at most 2,000 cells counted cells that the tree
       does not cause. In release 1.1, 955 sat on scan inputs (mostly hops
       into late bank flip-flops), 485 on bank flip-flops and 381 on SRAM
       inputs, all from the bank offset and the SRAM hold times that 1.3
       keeps. Reaching 2,000 would need about 70% of the rest removed, and
       setting each chain's scan input aim to its measured need repeats the
       shift hold misses of release 1.1 (0.20 to 0.24 ns at sign-off).
     - high
     - The specification counts release 1.2's hold cells by cause. The
       bound is half of each cause that the tree drives (nominal to nominal
       and each kind of scan hop) and no cause above 1.2. The scan input aim
       stays at 0.5 ns, and the chains enter the delayed bank flip-flops
       once each.
     - The hold cells by cause check on each revision; shift hold in
       ``slack`` at both corners
   * - R13-4
     - The 130 ps slew bound falls on leaves that the tree builder never
       sizes. Release 1.2's worst were a spare flip-flop's leaf (141 ps),
       buffered after routing with no slew check, and ECO A's flip-flops
       added to leaves with room (148 ps). A rule that allows leaf drivers
       weaker than ``sg13g2_buf_2`` makes exactly those small leaves the
       weakest.
     - high
     - Every ungated nominal leaf is driven by ``sg13g2_buf_2`` or
       stronger, sized for eight sinks. The spare-leaf step and the ECO leaf
       choice reject a leaf whose slew at the typical corner would exceed
       130 ps with the added flip-flops.
     - The clock slew item of ``electrical`` on each revision; the clock
       targets check at the typical corner on the base, ``eco_a`` and
       ``eco_ab``
   * - R13-5
     - A power goal of 33.5 mW in the locked limits could not be eased
       later, and on a tree not yet built it leaves 0.74 mW over the
       expected ``eco_ab`` figure; a tree group of 7.0 mW instead of 6.2
       would fail the sign-off of all three revisions.
     - medium
     - The locked goal stays at most 42.0 mW. 33.5 mW is the release's own
       target in the specification, reported beside the tree group on each
       revision.
     - The ``power`` check on each revision; the power table by group in
       the release record
   * - R13-6
     - Balancing the designed top levels at the tree stage put
       ``dlygate4sd`` cells on the clock paths of 130 of the 134 spare
       flip-flops. The spare traces of the metal-only script and of the
       spares check, and the ECO leaf search, accept only buffers and
       inverters there, so the spares check would fail on the base and
       ECO B would find no spare flip-flop on its clock.
     - high
     - The designed top levels and the balancing at the tree stage are not
       used. The routed balance puts buffers alone (``clock_pad<N>``) in
       front of nominal branches, which the traces accept.
     - The spares check on the base, ``eco_a`` and ``eco_ab``; the
       ``eco_ab`` build and its cut-pool test
   * - R13-7
     - Listing the four ``aclk`` gated nets to the tree builder as separate
       nets left ``aclk`` 480 ps apart at the slow corner, and at the fast
       corner every ``aclk`` flip-flop before the earliest ``clk`` port
       register, with a hold miss of 0.555 ns before repair.
     - high
     - ``aclk`` is built as one tree again by the tree builder, whose run
       covers both clocks; its alignment is measured at both corners.
     - The ``aclk`` group of the clock targets check at slow and fast; the
       layout figures' ``aclk`` gap at both corners; the ``aclk`` row of the
       hold count
   * - R13-8
     - Each bank's capture gate and bank root were evened out only within
       themselves and usually hung on different taps, so the capture
       registers sat 0.53 to 0.83 ns after their SRAM clock and the banks'
       offsets differed by 332 ps, losing up to about 0.27 ns of the SRAM
       read's useful skew.
     - high
     - The tree builder balances both branches against the nominal tree,
       and the same delay pair then goes in front of both. The routed
       balance puts nothing above a branch with bank registers.
     - The clock targets check's bank offset per bank at slow and fast; the
       SRAM read paths in ``slack``
   * - R13-9
     - The stage limit could not be met on the bank paths: the estimate left
       out the bank root's own tree and undercounted the tap and gated trees,
       and 1,408 of 2,532 bank registers of the first trial were over 16
       cells (up to 20).
     - high
     - The whole tree comes from the tree builder without the buffer
       distance (10 to 14 cells), and the routed balance adds no cell above
       a branch with bank registers, so the bank delay pair brings the bank
       paths to 16 at most.
     - The clock targets check's stage count per group
   * - R13-10
     - Balancing every branch to the latest register took 1,110 delay cells
       and left the mean at 2.88 ns and the spread at 341 ps.
     - high
     - The tree builder's own tree is within about 100 to 140 ps on
       estimated wires, and the routed balance needs 78 buffers to bring
       the routed spread from 263 to 126 ps.
     - The routed balance lines in the route log; the arrival and spread
       targets
   * - R13-11
     - Balancing with delay cells at the slow corner alone does not hold at
       the fast corner, and the hold repair after the tree grew to 1,597
       cells against 1,090 in release 1.2 at the same stage.
     - high
     - The routed balance uses buffers alone, whose delay follows the
       corner as the tree's own cells do; the clock targets check reports
       the fast corner's spread beside the slow one.
     - The fast group lines of the clock targets check; the hold count by
       cause
   * - R13-12
     - The wire, buffer, power and size estimates do not follow from the
       design: 209 of 284 mm of estimated wire lay in the gated trees, which
       the top levels do not change, and the plan counted 24 bank delay
       cells where the design has 48.
     - medium
     - The estimate is restated against the built tree, and the plan counts
       48 delay cells. The wire and tree power bounds stay open in
       ``tb/pending`` with their figures.
     - The clk wire target; the clock tree row of the power groups; the
       cell count by kind
   * - R13-13
     - The power groups and cell counts found clock cells by name and
       missed the new ones, the hold, power and setup bounds were judged by
       no check, a pending target passed at any value, and the bank offsets
       were never judged.
     - medium
     - The power groups count the balance buffers, the capture delay pairs
       and the port-register buffers in the clock tree; the hold count
       judges every cause against its bound on each revision, with pending
       rows; the power and setup bounds and the bank offsets are reported in
       the release record but judged by no check, and a pending row holds
       no figure that a check compares.
     - The hold count's bound lines on each revision, and its failure on an
       empty pending list
   * - R13-14
     - No rule of double width and spacing was applied to the top nets, and
       their layers were never restricted.
     - low
     - The tree builder gives its upper levels (60 nets) a rule of double
       spacing at the default width, on the layers that the router picks.
       Double width and a layer range were not tried on the built tree.
     - The non-default rule column of the tree's level table
   * - R13-15
     - The specification gave the routed ``aclk`` alignment band as 40 ps,
       where the flow uses 50 ps.
     - low
     - The specification gives 50 ps, half of what one buffer at the
       ``aclk`` root moves.
     - The alignment lines of the route log
   * - R131-1
     - The reordering of the scan chains (scan order trial D) joined each
       chain's new last flip-flop to its ``scan_out`` port and swept the
       port's output buffer. No own check looks at port buffers, and the
       trials ran no sign-off; the first clean build of release 1.3.1
       failed sign-off's port buffer check on 14 ports and its capacitance
       check on one spare flip-flop that then drove the port's wire.
     - high
     - ``flow/scan_restitch.tcl`` moves the output buffer's input to the new
       last flip-flop and fails where a port has no buffer or a chain does
       not end at its port through it; the trial after the mend ran
       sign-off's electrical and slack checks before the release build.
     - Sign-off's ``electrical`` check (port buffers, capacitance) on each
       revision
   * - R131-2
     - The routed balance chose its buffers by their delay as they went in,
       on estimated wires, about half their routed shift, so branches that
       needed 0.06 to 0.08 ns took 0.13 ns and set the top of the spread,
       while branches that needed up to 0.10 ns took none.
     - medium
     - Each kind's delay is foretold from the routed shifts of the branches
       it padded, and a buffer that overshoots comes out where its branch
       would lie nearer the aim without it or with another kind. The
       buffers' shift (0.10 to 0.13 ns) stays coarse against the bound, so
       the spread still moves with the wiring; no finer step (dummy loads,
       sizing of the leaf drivers) was tried.
     - The nominal spread line of the clock targets on each revision
   * - R14-1
     - A lane ended its user-slot while the DPDCH fetch raised at its last
       change of word could still wait behind a job's decision writes. The
       late answer left the lane's prefetch busy for good, so later
       user-slots on it kept job word 3, or it was taken as the next
       user-slot's header.
     - high
     - The lane ends a user-slot only once no read of its own is
       outstanding.
     - ``test=prefetch`` (``runs/prefetch-01.rst``)
   * - R14-2
     - The routed balance put buffers in front of branches that drive SRAM
       clock pins. A later SRAM clock takes the hold margin at the SRAM's
       inputs, and on the first layout of release 1.4 two such buffers in
       front of bank 9's write clock cost 105 hold cells.
     - medium
     - A branch to an SRAM clock pin takes no balance buffer.
     - The bank SRAM inputs row of the hold count on each revision
   * - R14-3
     - The ECO leaf choice could put ECO A's flip-flops on a spare
       flip-flop's lifted leaf, whose buffer makes it late. Four of them on
       one arrived 90 ps past the latest nominal register, and the nominal
       spread of ``eco_a`` came to 200.7 ps against 150.
     - medium
     - The ECO leaf choice passes over the lifted leaves.
     - The nominal spread of the clock targets on ``eco_a``
   * - R14-4
     - The interface called a pulse of ``aresetn`` that one edge samples a
       whole reset. A master in the same reset domain may present a request
       in the next cycle, which is accepted and never answered.
     - medium
     - The interface and the integration notes require every ``aresetn``
       pulse to be sampled by two ``aclk`` edges.
     - None: only the documents change
   * - R141-1
     - The tree builder aimed the ``clk`` leaves at 84 ps of slew at the slow
       corner, its libraries' own pace, against the typical bound of 130
       ps. It split 265 of 1,115 leaves to four sinks or fewer and built
       1,943 buffers; the clock tree group took 7.35 mW.
     - medium
     - The leaves aim at 140 ps at the slow corner, about 95 ps at the
       typical one: 1,650 ``clk`` buffers.
     - The clock tree group of the own power check and the slew line of
       the clock targets on each revision
   * - R141-2
     - The routed repair also padded ends that met the hold margin, 187
       cells on the base of the mended netlist and about 290 on ``eco_a``,
       where the port register cause went over its bound.
     - medium
     - The routed repairs pad only the ends under their margin, as the
       repairs before routing do.
     - The hold count by cause on each revision, and sign-off's hold
       slack
   * - R141-3
     - Sign-off reads the slowest lane paths, weak gates driving 80 to 180
       fF at 1.1 to 1.7 ns of slew, 0.57 ns below the flow's extraction, so
       a new tree took the base's setup slack to +0.844 ns, under the own
       target of +1.137 ns.
     - medium
     - The routed repair aims setup at 1.8 ns on its own extraction.
     - Sign-off's setup slack on each revision
   * - R141-4
     - The ``aclk`` crossings into ``u_regs`` have one or two gates of logic
       under 0.35 ns of hold uncertainty, and sign-off reads them about
       0.17 ns shorter than the flow's extraction; their hold cells stay
       over the bound.
     - low
     - A delay cell in front of the ``aclk`` registers that launch into
       ``clk`` (33 to 19 cells); the cause stays open.
     - The ``aclk`` domain row of the hold count
   * - R142-1
     - The repair on the global routes times the tree before the routed
       balance moves its early branches later. At its margin of 0.1 ns it
       padded 17 direct paths from the job port registers into
       ``u_job_rx.write_data`` that kept 0.14 ns or more of routed hold
       slack without the cell, over the bound of 16 for the cause "other".
     - low
     - The repair on the global routes pads to the routed repair's margin of
       0.05 ns (``ICU_GRT_HOLD_MARGIN``): no cell of that cause is left.
     - The "other" row of the hold count, and sign-off's hold slack, now
       +0.046 ns at the SRAM inputs where it was +0.079 ns
   * - R142-2
     - Of R141-4's crossings, the 12 into ``slot_length`` kept a hold cell
       each. Their registers sit behind u_regs' length gate, which loads
       from the request registers and launches into ``clk`` registers
       alone, where hold has 0.05 ns of uncertainty, not 0.35 ns.
     - low
     - A ``clk`` gate whose registers all capture from ``aclk`` and launch
       into no ``aclk`` register takes its clock two stages higher, from a
       net with a pin within 150 um; the routed balance pads none of its
       branches. The ``aclk`` domain takes 8 cells (bound 17, and 12 on
       ``eco_ab``), and R141-4 is closed.
     - The ``aclk`` domain row of the hold count, and the capture gate
       group of the clock targets
   * - R142-3
     - A clock input moved onto a net far from it adds wire above every
       branch on that net: at 0.56 mm it slowed the lane branches by 0.1 ns
       and the routed balance put 80 more buffers on the tree.
     - low
     - The capture gate's net must have a pin within 150 um
       (``ICU_CAPTURE_CLOCK_REACH``), or the tree step stops.
     - The tree step's log line for the capture gate

The rows R131-1 and R131-2 come from the runs of ``hold-repair-01`` and the
first clean build of release 1.3.1, not from a fresh reading.

The rows R14-1 to R14-4 come from the fault found in the lane after release
1.3.1, the first layouts of release 1.4 and a reading of the reset rules,
not from a fresh reading of the whole plan.

The rows R141-1 to R141-4 come from the layouts of ``relayout-02``, not from
a fresh reading of the whole plan.

The rows R142-1 to R142-3 come from the layouts of ``relayout-03``, not from
a fresh reading of the whole plan.
