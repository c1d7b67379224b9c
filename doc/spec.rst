Interference cancellation unit: specification
=============================================

The interference cancellation unit (ICU) sits between the antenna front end and
the rake demodulators of one sector of a WCDMA base-station receiver. It keeps
the last two slots of chips from two antennas in a circular buffer of twelve
two-port SRAM banks. When the decoder returns the decisions of a user-slot, a
regeneration lane rebuilds that user's received signal and subtracts it from
the buffered samples. Every sample leaves for the rake exactly two slots after
it entered, less whatever was cancelled in the meantime.

What is seen at the ports and registers is in the interface page
(``interface.rst``). This page describes how the unit is built: its units,
pipelines, memories, clocks, resets, scan, floorplan and power grid. The chip
integration notes are in ``integration.rst``.

The block is one flat level, ``icu``, in IHP SG13G2, at 107.52 MHz.

The base revision is signed off, and its RTL and scripts are frozen for each
release; release 1.1 changed them once more, for clock gating throughout and
shared SRAM tie cells. Two revisions follow the base. ``eco_a`` adds aging to the bank arbitration (ECO A), and
``eco_ab`` adds the late-cancel status register to ``eco_a`` (ECO B). Each is
built from the routed database of the revision before it. Its RTL and
testbench change is a patch (``eco/eco_a.patch``, then ``eco/eco_b.patch``)
that make applies to a copy of the previous sources, and a layout script joins
the change to that database, leaving macros, pins and the clock tree in place.
For ``eco_a`` the script adds and places new cells and reconnects existing
ones. From release 1.2 ``eco_ab`` adds no cell: ECO B is made in metal alone
from spare cells that the base already carries (see Spare cells). Their
sign-off configurations are ``signoff/icu_eco_a.toml`` and
``signoff/icu_eco_ab.toml``. Text that names no revision holds for all three.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Module
     - Count
     - Job
   * - ``icu_input``
     - 1
     - west port, chip timer, slot marks, input writes, readout reads, lane limits
   * - ``icu_readout``
     - 1
     - bank select and east pipeline
   * - ``icu_job_rx``
     - 1
     - job stream parser, tap and decision SRAMs, their read port for the lanes
   * - ``icu_scheduler``
     - 1
     - pending user-slots, lane assignment, slot history, user-slot counts
   * - ``icu_lane``
     - LANES
     - code generators, spreading, scrambling, filter, rounding, bank and row of each word
   * - ``icu_xbar``
     - 1
     - twelve ``icu_bank_arbiter`` and the select of each bank's access
   * - ``icu_bank``
     - 12
     - read-modify-write unit at one SRAM bank
   * - ``icu_regs``
     - 1
     - AXI4-Lite slave (``aclk``) and the core registers (``clk``)
   * - ``icu_sram_2p``, ``icu_sram_1p``
     -
     - SRAM wrappers with tie-offs
   * - ``icu_clock_gate``, ``icu_reset_sync``
     -
     - clock gate and reset synchronizer wrappers

LANES is a parameter of ``icu``, 3 to 5 are supported, and the default is 3.
The first synthesis gave 32,894 cells at three lanes and 40,844 at four, and
three lanes come nearest the planned 32,000 placed cells (``runs/synth-01.rst``,
``runs/place-02.rst``). A lane is about 5,900 cells, most of them in the
filter's eight four-term sums and their weighting, which run every cycle.

At three lanes sixteen user-slots take six rounds on the busiest lane, about
6 x (2 x 2,564 + 20) = 30,900 cycles at S = 2,560, against the 35,840 cycles
of half a slot, so arbitration stalls must stay under about 15%. The sustained
runs at 3, 4 and 5 lanes measure this (``runs/sustained-01.rst``).

Chip timer and buffer
---------------------

Chip c (both antennas share the index) is stored in bank c mod 6 of its
antenna's six banks, at row (c div 6) mod 1024. The buffer holds 6,144 chips an
antenna, of which 2S (at most 6,128) are live. ``icu_input`` keeps the write
position as a bank (0 to 5) and a row counter, so no division is needed, and an
absolute 16-bit chip count for comparisons, which wrap modulo 2^16.

The timer's phase counts the 28 cycles of a chip period. Phase 0 is the cycle
in which the antenna-0 west word of the current chip c is presented at the
port, and phase 1 the antenna-1 word. For antenna a the port register holds the
word in phase a + 1, and in phase a + 2 ``icu_input`` presents one buffer
access (``io_valid``) to the crossbar. That access has two parts that are
granted together:

* the input write of chip c to bank c mod 6 of antenna a (zero when the word
  was missing), and
* once 2S chips have been timed, the readout read of chip c - 2S of antenna a.

The read position is a second bank and row counter, which starts at bank 0 and
row 0 when chip 2S is due, so chip c - 2S is read in the chip period of chip c
without any subtraction.

Edges of a buffer access
~~~~~~~~~~~~~~~~~~~~~~~~

Every access to a bank, from a lane or from input and readout, follows the same
edges. E0 is the cycle in which the request is presented and granted; E1 is the
rising edge that ends it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - E0
     - request valid; arbitration and select in this cycle; port A address and enable reach the SRAM pins
   * - E1
     - SRAM port A samples the read; the bank registers the kind of access and its write row
   * - E2
     - read data captured beside the macro's output pins; contribution or input data registered
   * - E3
     - subtract-saturate result registered (a copy for an input write), with same-word forwarding
   * - E4
     - SRAM port B samples the write from the result register, 4 cycles after the request

For the readout read the capture register holds the word from E2, and
``icu_readout`` registers it at E3 (select by antenna and bank), E4 and E5
(east port register). So a read at E1 reaches the east port register 4 cycles
later, and the word of antenna a of chip r leaves in cycle
T0 + 28(r + 2S) + a + 7.

Same-word forwarding
~~~~~~~~~~~~~~~~~~~~

An update at E0 = t reads the SRAM at t + 1. The three accesses granted before
it write at t + 1, t + 2 and t + 3, so the read may miss them (and a read on the
same edge as a write to the same word gets undefined data). The bank therefore
keeps the last three results with their rows and write flags (the result
register and two delayed copies). At E3 the subtract takes as its operand the
youngest of these three with the same row, and the captured read data only
when none matches. The row compares are made a cycle ahead and registered as a
one-hot operand select, so the one-cycle loop of the design runs from the
result register through the operand select, subtract and saturate back to the
result register, about 14 gates.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank grants one access a cycle. An ``io_valid`` access that names the bank
(for its write, its read, or both) wins, and every lane requesting that bank is
refused in that cycle. Otherwise the lowest-numbered requesting lane wins. The
grant returns to the lane in the same cycle and only pops its output buffer.
Each lane's grant is decoded from its own bank number against that bank's
decision, so it does not wait for an OR of twelve bank grants.

A lane's request (bank 0 to 11, with antenna a in bank 6a to 6a + 5, and the row)
stands at the head of a two-entry output buffer. When granted at E0, the lane
moves the head's data into a send register at E1, and the crossbar selects it
with the grant registered at E1, so the bank registers the data at E2. Input
write data follows its request one cycle later in the same way.

Aging in revisions eco_a and eco_ab
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In revisions ``eco_a`` and ``eco_ab`` a lane that has been refused in four
consecutive cycles is aged and goes ahead of the other lanes at its bank. The
interface page gives the rule cycle by cycle. The crossbar keeps a 3-bit count
of consecutive refused cycles for each lane, loaded at every edge with the
count plus one (saturating at 4) when the lane requested and was not granted,
and with 0 otherwise. The aged flag is therefore bit 2 of the count, straight
from a flip-flop. At three lanes that is nine flip-flops.

We keep one count a lane rather than one for each bank and lane in every
bank's grant logic. A lane requests one bank at a time and its count clears
whenever that request ends, so a count for each bank and lane could never be
non-zero at more than one bank, and the behaviour is the same.

The aged flags mask the lane requests in front of the lane-order arbiter, which
is not changed. A lane's request goes on to the bank arbiters and to the grant
round trip only if the lane is aged or no aged lane requests the same bank.
The mask compares each lane's bank number with those of the other lanes, as
the round trip already does for the lower lanes, and gates the result with
their aged flags. Both the bank arbiters and the lane's own grant see the
masked request, so they stay the same decision. They must, because a lane whose
grant differs from its bank's decision either pops a word that the bank did
not take, or keeps a word that the bank took and sends it again. An assertion
in the crossbar checks that each lane's grant equals the OR of its grants from
the twelve banks. Input and readout still override every lane at the bank, so
a refusal by them leaves an aged lane aged.

At three lanes the aged state is never reached by the traffic the unit makes,
and at four it never changes the winner (interface page, bank arbitration
aging), so ECO A is tested at five lanes as well.

Lane
----

A lane takes one user-slot at a time from the scheduler, with the user, parity
and the target slot's first chip (absolute chip count, bank and row).

Load. It reads the job's header, scrambling state, DPCCH word and first DPDCH
word from the decision SRAM of the job's parity, and its four tap words from
the tap SRAM. It then computes its first word's chip (the slot's first chip
plus W0) and bank and row.

Chips. One chip of u and v is produced for every two words issued. The DPDCH
decision word in use is replaced by the next one, fetched ahead, every 64 x SF
chips. The code generators are two 25-bit shift registers, and c2 of an even
chip is held for the odd chip after it.

Words. The lane keeps the last five chips of u and v. For word w it issues
antenna 0 and then antenna 1, each from four taps of its own per half-chip
sample: taps 0, 2, 4, 6 for the sample with n even and 1, 3, 5, 7 with n odd,
on chips n/2 to n/2 - 3 (or (n-1)/2 to (n-1)/2 - 3). Each tap product with a
chip of +-1 +- j is a sum of two signed tap values. The sums of four products
are then weighted by beta_d and beta_c (4-bit multipliers), combined, rounded
and packed.

Limits. A word for chip t waits at the head of the output buffer while
``t - hold_limit`` (16-bit, signed) is zero or more, and is popped without a
request, counted as dropped, while ``t - drop_limit`` is negative. Both
comparisons are made on registered values. ``icu_input`` sets
``hold_limit = c - 1`` and ``drop_limit = c - 2S + 2`` at the start of each chip
period.

Stall. The lane's datapath advances only while the output buffer's registered
full flag is low, through a clock gate, so a refusal never fans out into the
datapath.

Job memories
------------

``icu_job_rx`` owns the three 256 x 64 SRAMs. Decision SRAM p (parity p) holds
user u's job words 0 to 14 at address 16u + word. The tap SRAM holds user u's
tap words (job words 15 to 18) of parity p at address ``128p + 8u + word - 15``. Job words are written as they arrive, one a cycle
after the port register, and a write always wins its SRAM's port.

Lanes read through ``jm_req``, ``jm_mem`` (0 tap SRAM, 1 even decisions, 2 odd
decisions) and ``jm_addr``. Each SRAM grants one lane a cycle, in round-robin
order, when no job write takes its port. ``jm_grant`` returns in the same cycle.
The data is captured beside the SRAM at the next edge and driven on the shared
``jm_rdata`` in the cycle after that, with that lane's ``jm_rvalid`` high.

A user-slot is queued only after its job's last word is written, and an
overrun job writes nothing, so a lane never reads a word that a job is
changing. The three SRAMs share one read bus to the lanes, so one lane read is
granted a cycle in all.

A lane fetches the next DPDCH word ahead of need and does not wait for it: a
fetch raised at a change of word must arrive within the 64 x SF chips (at
least 512 cycles) that the new word lasts. Job writes win the port, but a job
is at most 19 words, so a lane read waits at most a few tens of cycles. The
fetch raised at the slot's last change of word can still be waiting when the
lane's last word leaves, so the lane ends its user-slot only once no read of
its own is outstanding, and no read of one user-slot reaches the next.

Scheduler
---------

Pending user-slots are a 32-bit mask, one bit for each user and parity. A job
sets its bit; the lowest pending bit is assigned to the lowest idle lane, at
most one a cycle. The target slot follows from the parity and the current slot
(the interface page gives the rule), and its first chip, bank and row come from
a record of the starts of the current and the two previous slots, which
``icu_input`` provides at each slot boundary. At each slot boundary the pending
bits of the parity that now maps to a newer slot are cleared and counted as
discarded. The busy mask (pending or running) goes to ``icu_job_rx`` for the
overrun check.

Late-cancel status in revision eco_ab
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision ``eco_ab`` the scheduler also holds the ``LATE_CANCEL`` register,
beside the drop counters. It is five flip-flops, the flag LATE and the 4-bit
USER. It takes the same drop pulses from the lanes that ``DROPPED_WORDS``
counts, at the same edge. A drop loads LATE with 1 and USER with bits 3:0 of
the running user-slot of the lowest lane that dropped, when LATE is 0 or a
clear acts at that edge. The clear loads both with 0 only when nothing drops.
A lane is idle, and takes its next user-slot, only once its output buffer is
empty and its last drop pulse has been counted, so the running user-slot is
the one whose word was dropped.

The clear comes from the ``clk`` side of ``icu_regs`` in the cycle of the
write's strobe. It is not registered as ``COUNTER_CLEAR`` is, because it must
act at the edge at which the core performs the write, as a ``CTRL`` write does.
``COUNTER_CLEAR`` acts one edge later. A drop at the edge at which it acts is
not counted in ``DROPPED_WORDS``, which reads 0 afterwards, but still sets
LATE as above.

The AXI slave answers unmapped addresses itself and forwards only the core word
addresses to the ``clk`` side. Its decode on the ``aclk`` side therefore
changes too, so that word index 10 (0x028) joins the core range. Without that,
the slave would answer 0x028 with SLVERR and the core would never see the
access. The core's read select and its list of writable registers gain the
same index.

Floorplan
---------

The block is a rectangle of about 2:1, long side east-west, with samples
entering on the west edge and leaving on the east edge. The twelve banks
(685.49 x 385.37 um each) stand in two rows of six: antenna 0 along the north
edge in orientation R0, pins facing south, and antenna 1 along the south edge
in orientation MX, pins facing north. Bank index runs west to east in both
rows. Between the rows is the spine, where every unit's logic is placed. The
plan puts the input logic at the west end of the spine and the readout at the
east end, each bank's read-modify-write unit along its pin edge, and the
lanes, the crossbar and the job receiver in the middle around the stack of the
three 256 x 64 SRAMs, which hangs below the gap in the north row. Placement
did not keep to this plan, as described under As placed below.

The row of banks sets the width: six banks and five gaps (about 40 um, and
100 um between the third and the fourth bank, where the north pins come down
into the core) make a core 4,372.3 um wide, and the die adds about 10 um on
each side. The height follows from the 46% starting utilization:
``flow/floorplan.py`` takes the cell area of the synthesized netlist, with
each flip-flop at its scan twin's size and one tie cell for each eight tied
pins, adds the fifteen macros, and divides by 0.46 and by the core width. At
three lanes that gives 676,913 um2 of cells and 3,449,549 um2 of macros, a
core 2,052.5 um high, a die of 4,392.5 x 2,075.2 um (2.12:1), and a spine of
1,281.6 um between the rows.

The job SRAM stack is placed about 140 um below the north row with channels of
about 120 um between its macros, so that their pins, which all lie on one
edge, can be reached. Every macro has a 10 um halo with no rows. Pins are by
interface: the west stream centred on the west edge and the east stream on
the east edge, on Metal3, and all other pins over the north gap on Metal2 and
Metal4. No pin is on the south edge. ``flow/pins.tcl`` gives the order.

As placed
~~~~~~~~~

Placement kept the lanes in the middle but pulled nearly everything else there
too. In the routed layout of run ``signoff-05`` the input and readout logic,
the crossbar, the scheduler and the lanes all have their centres in the
middle third of the spine (x from 1,468 to 2,925 um), where 74% of the
standard cells lie. Each bank keeps only its read-data registers on its
SRAM's pin edge. The rest of its pipeline has moved toward the middle, for
bank 5 in the north-east corner on average 2.2 mm from the middle of its pin
edge. The table gives the
positions in the routed DEF of the cells whose instance names start with the
unit's path, which are mostly its registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Mean x (um)
     - 10% to 90% of x (um)
   * - ``icu_input``
     - 301
     - 1,656
     - 1,252 to 2,087
   * - ``icu_xbar``
     - 48
     - 1,931
     - 1,755 to 2,148
   * - ``icu_readout``
     - 117
     - 2,399
     - 1,846 to 2,617
   * - ``icu_lane`` (3)
     - 2,724
     - 2,621
     - 1,812 to 2,983
   * - ``icu_bank`` (12)
     - 2,520
     - 2,041
     - 1,240 to 3,015

Timing still passes because each long wire runs from a register to the next
register or to an SRAM pin, and so has most of a cycle to itself. The stream
pins reach their port registers over 1.25 mm of wire on average on the west
and 1.80 mm on the east, and these paths keep +3.60 and +3.61 ns of setup
slack at the slow corner with the 3.7 ns port budget. Lane 0's request
register reaches the address pins of bank 5 with +1.52 ns to spare, against
+4.66 ns at bank 8 beside the lanes, and the worst path of the block (+1.121
ns, from the input's write bank to a lane's request) is one that the
clustering keeps short. The cost is wire. Of the 4.51 m routed, the 35 west
and 35 east stream pins take 107 mm up to their port registers, and the nets
on the bank SRAMs' pins, with the buffers behind them, take 617 mm, from 11 mm
at bank 8 to 106 mm at bank 5. At the 14 mm of banks 7 and 8 the twelve banks
would need about 170 mm, so the spread costs roughly 450 mm, a tenth of the
block's wire. The planned placement would have spent part of that between the
lanes and the far banks instead.

Planned size
~~~~~~~~~~~~

The requirements estimate about 32,000 placed cells. Release 1.0 placed
46,114 at three lanes, fill and the 15 SRAMs aside. Release 1.1 shares the
SRAMs' tie cells and gates the banks, and its base places 44,697, against a
plan of at most 43,500. The table counts the routed DEFs of both releases by
kind (``scripts/cell_kinds.py``, which tells the kinds by master and by the
names that the layout steps give the cells they add).

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0
     - Release 1.1
   * - Logic from synthesis, clock gates included
     - 30,691
     - 31,032
   * - Tie cells
     - 4,566
     - 1,295
   * - Clock tree, bank offset, ``aclk`` alignment and port-register buffers
     - 2,035
     - 2,413
   * - Hold cells
     - 2,532
     - 3,175
   * - Buffers of the other repairs and antenna diodes
     - 6,290
     - 6,782
   * - Placed cells
     - 46,114
     - 44,697

Every flip-flop of the kit has a reset pin, and the 6,224 flip-flops without
a reset tie theirs, but those pins share about 820 tie cells, up to eight
each. In release 1.0 the layout tool's repair after global placement gave
each of the 3,741 tied SRAM pins (BIST inputs, bit masks and unused port
controls) a tie cell of its own. Release 1.1 groups them by the pin's
position, eight neighbours of one kind to a tie cell just outside the
macro, 477 tie cells in all, and keeps those nets whole (``ties-01``).

The plan of 43,500 took 46,114 less about 3,200 tie cells plus about 100
gates. The ties came out as planned (3,271 fewer), but the gated tree and the
new margins added cells elsewhere: 378 in the clock tree (the trees below 130
gates and 33 buffers in front of the port registers), 643 hold cells (1,187
after the tree against 1,031, 128 on the shift paths against 67, 1,260 after
global routing against 963) and 492 repair buffers, most from the 15% slew
and load margins. The block is 1,197 cells over that plan and 1,417 under
release 1.0.

The plan of 43,500 counted only the tie saving, and none of the cells that
the gated tree and the new margins added. The plan of release 1.2 therefore
starts from the routed count of release 1.1 by kind and adds the 69 spare
clusters (see Spare cells), 44,697 + 1,242 = 45,939 cells in all. The spare
flip-flops are new sinks of the tree and new ends of scan paths, so the tree
and hold cells can change a little.

The routed base of release 1.2 places fewer cells than that plan, most of
the difference in the hold cells, although the clock tree now holds the
buffers in front of the spare flip-flops' early leaves (see Spare
flip-flops). The release record gives the count by kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1
     - Plan of release 1.2
     - Release 1.2
   * - Logic from synthesis, clock gates included
     - 31,032
     - 31,032
     - 30,917
   * - Tie cells
     - 1,295
     - 1,295
     - 1,280
   * - Spare clusters, their tie cells included
     - 0
     - 1,242
     - 1,242
   * - Clock tree, bank offset, ``aclk`` alignment, port-register and
       spare-leaf buffers
     - 2,413
     - 2,413
     - 2,422
   * - Hold cells
     - 3,175
     - 3,175
     - 2,852
   * - Buffers of the other repairs and antenna diodes
     - 6,782
     - 6,782
     - 6,723
   * - Placed cells
     - 44,697
     - 45,939
     - 45,436

Power grid
----------

The block has one supply pair, VDD and VSS. Standard cells take their supply
from Metal1 rails, which vias join to vertical TopMetal1 straps, 4 um wide at
a pitch of 200 um for each net. Those straps are the block's supply pins, and
TopMetal1 joins each SRAM through horizontal Metal5 straps, 4 um wide, that
cross the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``):
three of each net over a bank at a pitch of 120 um, two over a job SRAM.
TopMetal2 is left to the chip top. Signals use Metal1 to Metal5, and over the
banks the Metal5 straps take about 6% of the tracks.

The first sizes come from an estimate of 200 mW at 1.2 V (167 mA) against 24 mV
(2%) on each net. A Metal1 rail fed every 200 um drops about 1.3 mV midway
with the current of the spine at four times its mean density, each feed stack
about 1.5 mV, and a TopMetal1 strap fed only at its ends 10.7 mV, about 14 mV
(1.1%) in all. The static drop analysis at the workload's power sets the
final sizes.

Registers and the two clocks
----------------------------

The AXI4-Lite slave runs on ``aclk``. The core registers (``CTRL``,
``SLOT_LENGTH``) and all status are in the ``clk`` domain. A core access
is handed over with a request toggle from the ``aclk`` side; the ``clk`` side
turns it into a one-cycle strobe, performs it, and returns the read data and
response with an acknowledge toggle. The clocks are synchronous, with every
``aclk`` edge on a ``clk`` edge, so these paths are timed as ordinary paths and
need no synchronizer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 9.300 ns
     - every unit but the AXI4-Lite slave
   * - ``aclk``
     - 18.600 ns
     - AXI4-Lite slave, edges on every second ``clk`` edge
   * - shift
     - 40.0 ns
     - scan shift on both clock ports

Each domain has a reset synchronizer (``icu_reset_sync``) that samples the
reset port on both edges with two flip-flops. If the reset only released
through the synchronizer and asserted straight through, the synchronous clears
of the whole domain would change their D inputs between edges when the port
falls, and a live neighbour or the other domain could sample a metastable
register. Every clear is therefore an ordinary timed path. A third flip-flop
delays the reset of the logic by one cycle against the port registers
(``port_rst_n``: ``in_ready``, ``job_ready``, the east port and the AXI4-Lite
ready, valid and response registers), going in and coming out. A transfer
that a port accepts at the edge on which its ready falls is then still taken
by live logic. On release the readies are loaded with 1 at the edge at which
the logic leaves reset, so the first transfer, one edge later, meets running
logic. Every pulse that an edge samples resets both the ports and the logic.
In ``test_mode`` both outputs follow the port, through multiplexers that are
instantiated cells, so that synthesis cannot fold the raw port into the logic
that the resets feed. The east port registers and the AXI4-Lite response
registers also take nothing from the logic while it is in reset, and the
AXI4-Lite readies are loaded as for an idle slave then, so a pulse that one
edge samples leaves no stale word or response behind and the readies rise on
time.

``clk`` and ``aclk`` come from one synthesizer but enter on separate ports, so
the top may deliver their edges apart. With about 2 ns of insertion delay on
each branch, 5% variation in opposite directions gives 0.2 ns, and we allow
0.3 ns in all. The constraints add it to the uncertainty of every path
between the clocks (0.58 ns for setup, 0.35 ns for hold), so hold repair
leaves at least that margin on the crossings. Inside the block, delay cells on the ``aclk``
root bring the ``aclk`` port registers to the mean arrival of the ``clk``
ones, within 100 ps on the routed layout. They are placed after the tree on
estimated wires, and the routed layout is aligned again on its own
extraction to within 50 ps, by taking out the quickest alignment cell or
adding a buffer, because the routed gap moved 35 to 131 ps from the estimate
on the gated tree. A buffer at the ``aclk`` root moves it about 95 ps there,
so the band is about half of that.

Port budgets count from the mean clock arrival over all ``clk`` registers,
and the banks' offset lifts that mean about 0.35 ns above the other flops.
So one buffer goes in front of the ``clk`` port registers of each leaf, which
moves them about 0.1 ns later and keeps each within 0.5 ns of the mean (0.41
ns at the slow corner in release 1.1).

Clock gating
------------

Release 1.1 gates every group of at least eight flip-flops that holds its
value in most cycles. The power check's instance table of release 1.0 put
21.3 of its 52.0 mW in the flip-flops, mostly at their clock pins, and 12.4 mW
in the clock tree. Only the lanes were gated there, and a bank flip-flop took
5.11 uW against 1.18 uW for a gated lane flip-flop, while a bank is accessed
in about one cycle in nine.

Every gate is ``icu_clock_gate`` (``sg13g2_slgcp_1``): a latch samples the
enable while the clock is low, and the gated clock follows the next high
phase. Each gate's test enable is ``scan_en``, so scan shift clocks every
flip-flop. A register goes behind a gate by one of two rules:

* it has a load enable in the RTL (it keeps its value unless a condition
  holds), and at least eight flip-flops share that condition; a synchronous
  clear is part of the condition, so the clear still reaches the register;
* it is a data register of a pipeline stage whose value is read only when
  the stage's valid or kind flag was set in the cycle that loaded it; the
  gate's enable is then the flag of the stage before, so the register loads
  exactly when its stage holds an access.

The flags themselves, the one-hot selects, every register with an
asynchronous reset, the port registers (``in_data_q``, ``job_data_q``, the
ready and valid registers of the ports) and groups of fewer than eight
flip-flops stay ungated. The lanes' four gates are unchanged.

Banks
~~~~~

Each bank has five gates. Their enables are registered flags of the bank
itself, never the grant of the cycle, so no path from the arbitration to a
select or enable gets longer. A readout read needs a registered read flag,
``e1_read``, set at E1 by every port A read (a readout read and an update).

.. list-table::
   :header-rows: 1
   :widths: 16 30 38 8

   * - Gate
     - Enable (register it comes from)
     - Registers behind it
     - Flops
   * - ``u_capture_gate``
     - ``e1_read`` (E1)
     - ``rdata``, the capture register
     - 32
   * - ``u_e2_gate``
     - ``e1_write || e1_update`` (E1)
     - ``e2_row``, ``e2_data``
     - 42
   * - ``u_result_gate``
     - ``e2_write || e2_update`` (E2)
     - ``result_row``, ``result_data``
     - 42
   * - ``u_delayed_gate``
     - ``result_write`` (E3)
     - ``delayed_row``, ``delayed_data``
     - 42
   * - ``u_delayed_twice_gate``
     - ``delayed_write`` (first copy)
     - ``delayed_twice_data``
     - 32

That is 190 of a bank's 211 flip-flops, 2,280 in the twelve banks. The 21
left ungated are the kind flags ``e1_read``, ``e1_write``, ``e1_update``,
``e2_write``, ``e2_update``, ``result_write`` and ``delayed_write``, the four
operand selects and ``e1_row`` (10).

A stale data register is never selected. A register is read only through the
operand select, the port B inputs or the readout, and each of those is
qualified by a flag that was set in the cycle that loaded the register:

* the operand select at E2 is one-hot and reset, and each of its bits is set
  only by a row match that needs the flag of the same stage one edge earlier
  (``e2_from_result`` needs ``e2_write || e2_update``, which loads the result
  register at that edge; ``e2_from_delayed`` needs ``result_write``, which
  loads the first copy; ``e2_from_delayed_twice`` needs ``delayed_write``,
  which loads the second copy); ``e2_from_sram`` is set for an update, whose
  read set ``e1_read`` and so loaded the capture register at E2;
* port B writes only with ``result_write``, which was set at the edge that
  loaded ``result_row`` and ``result_data``;
* the row compares at E1 use ``e2_row`` only with ``e2_write || e2_update``,
  ``result_row`` only with ``result_write`` and ``delayed_row`` only with
  ``delayed_write``;
* the readout takes a bank's ``rdata`` at E2 of its own read, which set
  ``e1_read``. In release 1.0 the capture register loaded the macro's output
  in every cycle, and the macro holds its output between reads, so the gated
  register holds the same word in every cycle after the first read.

``e1_row`` stays ungated: it loads the row of every request, and gating it
would need the grant of the cycle as the enable.

The gates sit at the root of the bank's delayed clock. The layout inserts one
clock buffer per bank in front of the bank's five gates and its ungated
flip-flops together, the tree is built below it and below each gate, and the
bank offset's delay cells go in front of that buffer. So the whole bank keeps
its offset against the SRAM clock pins, and the tree below a closed gate does
not toggle.

Other units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 28 30 6 6

   * - Unit
     - Gate
     - Enable
     - Registers behind it
     - Flops
     - Clock
   * - input
     - ``u_timer_gate``
     - ``!rst_n || !enable || chip_end``
     - ``chip``, ``slot_chip``, write and read bank and row, ``filled``
     - 55
     - ``clk``
   * - input
     - ``u_slot_gate``
     - ``!rst_n || !enable || align_now || chip_end``
     - ``slot_count``, the slot base chip, bank and row, ``hold_limit``,
       ``drop_limit``
     - 77
     - ``clk``
   * - input
     - ``u_request_gate``
     - ``access`` (the access of this chip phase)
     - the request's antenna, write and read bank and row, slot start, and
       ``store_data``
     - 60
     - ``clk``
   * - input
     - ``u_write_data_gate``
     - ``io_valid`` (registered request)
     - ``io_write_data``
     - 32
     - ``clk``
   * - input
     - ``u_errors_gate``
     - ``!rst_n || counter_clear || timing_error || slot_error``
     - ``input_errors``, ``slot_errors``
     - 32
     - ``clk``
   * - readout
     - ``u_e3_gate``
     - ``valid_e2`` (E2)
     - ``data_e3``, ``antenna_e3``, ``slot_start_e3``
     - 34
     - ``clk``
   * - readout
     - ``u_e4_gate``
     - ``valid_e3`` (E3)
     - ``data_e4``, ``antenna_e4``, ``slot_start_e4``
     - 34
     - ``clk``
   * - job receiver
     - ``u_parser_gate``
     - ``!rst_n || job_valid_q``
     - ``word``, the header's user, parity and overrun
     - 11
     - ``clk``
   * - job receiver
     - ``u_write_gate``
     - ``job_valid_q`` (port register)
     - ``write_addr``, ``write_data``, ``write_user``, ``write_parity``
     - 77
     - ``clk``
   * - job receiver
     - ``g_capture[m].u_capture_gate`` (three)
     - ``read_d1[m]`` (read one cycle earlier)
     - ``g_capture[m].word``, the capture register of memory m
     - 3 x 64
     - ``clk``
   * - job receiver
     - ``u_errors_gate``
     - ``!rst_n || counter_clear || job_error``
     - ``job_errors``
     - 16
     - ``clk``
   * - scheduler
     - ``u_record_gate``
     - ``slot_tick`` (input unit's register)
     - the three slot-start records
     - 87
     - ``clk``
   * - scheduler
     - ``u_assign_gate``
     - ``assign_now``
     - ``lane_user``, ``lane_parity``, the lane base chip, bank and row,
       ``running_slot`` of every lane (each still loads only for its own lane)
     - 34 + 5 a lane
     - ``clk``
   * - scheduler
     - ``u_counts_gate``
     - ``!rst_n || counter_clear`` or any finished, dropped or discarded
       user-slot or dropped word in the cycle
     - the three user-slot counts, ``dropped_words``
     - 80
     - ``clk``
   * - registers
     - ``u_read_addr_gate``
     - ``read_fire``
     - ``read_addr``
     - 12
     - ``aclk``
   * - registers
     - ``u_write_addr_gate``
     - ``write_addr_fire``
     - ``write_addr``
     - 12
     - ``aclk``
   * - registers
     - ``u_write_data_gate``
     - ``write_data_fire``
     - ``write_data``, ``write_strobe``
     - 36
     - ``aclk``
   * - registers
     - ``u_request_gate``
     - ``handover``
     - ``request_write``, ``request_index``, ``request_data``,
       ``request_strobe``
     - 41
     - ``aclk``
   * - registers
     - ``u_answer_gate``
     - ``!core_rst_n || strobe``
     - ``core_error``, ``core_rdata``
     - 33
     - ``clk``
   * - registers
     - ``u_length_gate``
     - ``!core_rst_n`` or an accepted ``SLOT_LENGTH`` write
     - ``slot_length``
     - 12
     - ``clk``

The counters' enables are exactly the cycles in which a count could change:
with no finished, dropped or discarded user-slot and no error the saturating
sums add zero. The input's request fields are read by the crossbar and the
readout only with ``io_valid``, which is set at the edge that loads them.
``store_data`` is written into the buffer by every access (zero for a missing
word), so its enable is the access itself, not the store. The job receiver's
write stage is read only with ``write_mem`` or ``write_done``, both set from
``job_valid_q`` at the edge that loads it. The readout's E3 and E4 registers
may hold a word after a reset or a disable has cleared the valid flags, so
the east port registers take the word, its antenna and its slot start only
with ``send`` (``valid_e4``, the logic out of reset and the unit enabled), and
are zero otherwise.

Every gated register keeps its own load condition in the RTL, so a gate that
is always open changes power and no port.

The crossbar's registers, the port registers, the reset synchronizers and
the register file's handshake flags stay ungated.

Clock distribution
------------------

Releases 1.0 to 1.2 left the ``clk`` tree to the tree builder with its stock
settings: leaves of at most eight sinks, a buffer every 300 um and a skew
bound. In release 1.2 that gave 2,209 buffers, 25 to 33 cells from the port
to a register, 282 mm of ``clk`` wire at the tree stage, arrivals of 3.10 to
3.42 ns at the slow corner at the nominal registers, and 7.78 of the
workload's 34.29 mW in the clock tree group. Release 1.3 changes how the
tree is built and evens it out again on the routed layout. The RTL, outline,
macros, pins, spare clusters, the bank offset and the ``aclk`` alignment stay
as they are.

Tree
~~~~

``clk`` enters in the north gap between the third and fourth north banks, at
(2212, 2075) um, and about three quarters of its register pins lie in the
middle third of the spine. The tree builder builds the whole ``clk`` tree in
one run from the port, with leaves of at most eight sinks (the fanout limit
of the constraints), the skew bound, and no limit on the distance between
buffers. The limit of 300 um was what made the old tree deep: it set a
buffer on every 300 um of wire, so the far registers got long chains, and
the tree builder then delayed every nearer branch to meet them. Without it,
on the same placement, the tree is 11 to 14 cells deep and reaches the
nominal registers at 1.83 to 1.97 ns on estimated wires. The tree builder
clusters the sinks by place and sizes each level for its load, so its
branches over the dense middle of the spine are smaller and more numerous
than over the ends, and a clock gate is a sink of the tree above it and the
root of its own. Its upper levels carry a non-default rule of double
spacing. The record of the tree (``cts-02``) gives its levels one by one.

A script of our own that built the top levels (a root at the pin, matched
branches over the spine and 16 taps cut by load) was tried first. The tree
builder then builds each tap net, bank root net and gated net on its own and
does not balance them against each other, so the taps ended 150 to 1,000 ps
apart on estimated wires, and evening them out took 522 delay cells and still
left 229 to 370 ps of spread and paths of 17 to 20 cells. It is not used.

The leaves are driven by ``sg13g2_buf_2``, ``_4`` or ``_8`` or by
``sg13g2_inv_2``, ``_4`` or ``_8`` alone, so no ungated nominal leaf is
weaker than ``sg13g2_buf_2``, and a flip-flop that a later change puts on it
does not make it the weakest leaf. The levels above may use any size. With
that rule the tree is 11 to 14 cells deep and arrives at 1.93 to 2.03 ns on
estimated wires, with 98 ps of skew. Barring the weak cells from every level
of the tree instead cost about 430 more hold cells on the routed layout
(``cts-02``).

From release 1.4.1 the leaves aim at 140 ps of slew at the slow corner
(``-max_slew`` in ``tools/tools.mk``), where the tree builder's own aim had
been 84 ps. That aim split the leaves: 265 of the 1,115 leaves of release
1.4 held four sinks or fewer. At the slow corner 140 ps is about 95 ps at
the typical one, within the bound of 130 ps there, and the flip-flops'
clock-pin energy changes by less than 1% between 20 and 170 ps of clock
slew in the kit's tables. On the placement of release 1.4 the tree builder
then puts 1,650 ``clk`` buffers where it had put 1,899, and the clock tree
group of the workload's power falls from 7.35 mW to 6.18 to 6.71 mW over
the layouts tried on that tree, 6.71 mW in release 1.4.1
(``runs/relayout-02.rst``) and 6.27 mW in release 1.4.2, whose routed
balance puts 163 buffers where release 1.4.1's put 213
(``runs/relayout-03.rst``).

Routed balance
~~~~~~~~~~~~~~

On estimated wires the nominal registers arrive within about 140 ps, but the
routed layout spread them to 263 ps. So after detailed routing, on its own
extraction, ``flow/clock_balance.tcl`` walks the tree down from the root and
puts buffers (``clock_pad<N>``) in front of every branch whose latest
nominal register still arrives more than 50 ps before the latest nominal
register of the block, judging each branch with the delay already put in
above it, so the cells go in as high as they can. A branch that also carries
bank registers takes no buffer, since the bank paths are at the stage limit
already. Nor does a branch to an SRAM clock pin, because a later SRAM clock
takes the hold margin at the SRAM's inputs (hold times of 0.34 to 0.38 ns at
the fast corner). The changed nets are routed again at once and extracted,
in up to four rounds, and a buffer that made its whole branch late comes out
again. From release 1.4.2 the registers behind the capture gate (see
``aclk``, spare flip-flops and ECO flip-flops) do not count as nominal here,
so no buffer goes in front of their branch.
Routed, one ``sg13g2_buf_2`` in front of a branch added 0.11 to 0.17 ns, more
than it showed on estimated wires as it went in, so the buffers are chosen by
their measured delay from ``sg13g2_buf_2``, ``sg13g2_buf_4`` and
``sg13g2_buf_8``.

From release 1.3.1 the balance measures, after each round's routing, how far
every branch that took one buffer moved at its latest register, and takes
the median of these shifts as each kind's routed delay (about 0.10 to
0.13 ns, where the buffers had shown about half that as they went in). A
buffer goes in while the kind that fits the gap best leaves a smaller gap
than none, and a buffer whose branch then lies over 25 ps past the aim comes
out where its branch would lie nearer the aim without it or with a better
kind, which the next round puts in; this takes up to six rounds. In release
1.3 the overshoot of buffers chosen by their delay as they went in set the
top of the spread: a branch that needed 0.081 ns took 0.133 ns
(``runs/hold-repair-01.rst``). The buffers' delay stays coarse against the
tolerance, so the routed spread still moves by tens of picoseconds with the
wiring.

Banks
~~~~~

Only the 32 capture flip-flops of a bank sit at its SRAM's pins. The rest of
the bank's registers lie up to about 2 mm away, towards the crossbar (the
middle 80% of the bank cells between x 1,240 and 3,015 um). So each bank gets
two delayed branches:

* the bank root (``bank<N>_clock_root``, ``sg13g2_buf_8``) drives the four
  other gates and the 21 ungated flip-flops and is placed at their centroid,
  so it takes its clock from the tap nearest them;
* the capture gate keeps its own place at the SRAM pins, on the tap there.

After the tree the same delay pair goes in front of both
(``bank<N>_clock_delay`` and ``bank<N>_capture_delay``), so the bank's
registers arrive about 0.8 ns after the nominal ones, the same for every
bank. That offset is the SRAM read's useful skew, as before, and both paths
count against the stage limit.

aclk, spare flip-flops and ECO flip-flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``aclk`` keeps its own small tree, and its alignment to ``clk`` at the port
registers is made as before, now against the earlier ``clk`` arrival. From
release 1.4.1 the ``aclk`` registers of ``u_regs`` that launch into ``clk``
registers (the 41 request registers behind the request gate, the request
toggle and ``axi_up``, none of them a port register) take a delay cell in
front of their clock (``request_clock_delay``, ``sg13g2_dlygate4sd1_1``):
in front of the request gate, and behind the leaf of each of the other
two. Their crossings into ``clk`` reach the capture flip-flops through one
or two gates and carry 0.35 ns of hold uncertainty, while the paths that
load them come straight from ``aclk`` registers on the same small tree,
with 0.23 ns or more of hold slack at the fast corner under 0.05 ns of
uncertainty. The cell moves about 0.1 ns of that margin to the crossings.

From release 1.4.2 the capture side of the slot_length crossings moves too.
A ``clk`` clock gate whose registers all capture from ``aclk`` registers and
launch into no ``aclk`` register is a capture gate; in this netlist that is
u_regs' length gate alone, in front of the 12 ``slot_length`` registers.
After the tree, its clock input leaves its leaf for the first tree net of
the same sense that arrives at least ``ICU_CAPTURE_CLOCK_LEAD`` (0.12 ns)
earlier at the fast corner on estimated wires, and that net must have a pin
within ``ICU_CAPTURE_CLOCK_REACH`` (150 um) of the gate, so that the move adds
no long wire above the branches that share the net. The gate's registers
launch into ``clk`` registers only, under 0.05 ns of hold uncertainty, so
the hold margin that they give up there costs no cell. They form a group of
their own: the routed balance pads none of their branches, and the clock
targets count them apart from the nominal registers. u_regs' answer gate,
in front of ``core_error`` and ``core_rdata``, is not a capture gate: those
registers launch into ``aclk`` again, where an earlier clock
takes the same margin from the crossings back into ``aclk``.

Spare flip-flops and ECO flip-flops stay on ungated nominal leaves, at most six
sinks on a leaf that an ECO fills. The routed spare-leaf step puts its buffer
among each cluster's flip-flops on an early leaf, one buffer a cluster, since
one buffer for a leaf's spares of three clusters drove 400 um of wire at
209 ps of slew at the slow corner. It then fails if any spare flip-flop's
clock slew exceeds the typical bound of 130 ps, and the ECO leaf choice
passes over a leaf whose slew would exceed it with one more flip-flop, and
over the leaves behind that step's buffers, which arrive late. Both
run at the slow and fast corners, so they hold the slow slew below 130 ps
over 0.67: at release 1.2's clock pins the typical slew was 0.65 to 0.67 of
the slow one. The project's own clock check then measures the slew at the
typical corner itself.

Estimate
~~~~~~~~

Before the first layout, for the designed top levels, we estimated 9 to 13
cells to a register behind a gate and 13 to 16 on the bank branches, and an
arrival of about 1.6 to 2.0 ns at the nominal registers, from about 0.5 ns
for four strong top cells on Metal5 and 0.15 to 0.2 ns for each level below.
We also expected the clock tree group to fall from 7.78 mW to about 5.5 to
6 mW with about 1,000 tree buffers and 180 to 200 mm of wire. The stage and
arrival figures hold for the tree that is built, which is 10 to 14 cells deep
with the bank delay pair on top (12 to 16), and arrives at about 1.8 to
1.9 ns. The wire and power figures do not. The wire lies mostly in the
leaves and the gated trees, which any tree over this placement keeps: 6,531
register pins in leaves of eight, with the registers of one gate spread over
up to 1 mm, take about 270 mm on estimated wires whatever the top levels.
With about 1,720 tree buffers in place of 2,209 and the same wire, the group
falls by about 1 mW, not 2. The record of the tree (``cts-02``) gives the
measured figures.

Targets
~~~~~~~

The project's own clock check (``scripts/clock_targets.tcl``) measures these
on each routed revision, at the slow corner unless the table says otherwise.
A target that is missed fails the check unless it stands in ``tb/pending``,
and then only up to the figure that its row gives as "listed at" at the
start of its reason. The workload's power and the clock tree group are
judged by ``scripts/power_targets.py`` on each sign-off run's power check
(``make power-targets``, part of ``make signoff``), the hold cells by
cause by ``scripts/hold_causes.tcl``, with the same rule for their rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
   * - Cells from the ``clk`` port to any register clock pin, gates and delay
       cells included
     - at most 16
   * - Mean arrival at the nominal ``clk`` registers
     - at most 2.4 ns
   * - Spread of the nominal ``clk`` registers, routed (the bank registers,
       the port registers, the registers behind the capture gate and the
       spare flip-flops are each a group of their own, since each has an
       intended offset)
     - at most 150 ps
   * - Clock slew at register clock pins, typical corner
     - at most 130 ps
   * - ``clk`` wire
     - at most 200 mm
   * - Clock tree group of the workload's power
     - at most 6.2 mW
   * - ``power_mw`` on the workload, each revision
     - at most 33.5 mW
   * - Hold cells on paths between nominal registers, and on each kind of
       scan hop
     - half of release 1.2's count or fewer
   * - Hold cells of every other cause
     - no more than in release 1.2
   * - Worst setup slack
     - no worse than release 1.2 (+1.137 ns base, +0.552 ns ``eco_a``)

The power bound of 33.5 mW is the project's own. The sign-off limit stays at
42.0 mW.

Hold cells by cause
~~~~~~~~~~~~~~~~~~~

Most hold cells do not come from the tree's spread: the bank offset and the
SRAMs' hold times stay. ``scripts/hold_causes.tcl`` puts each hold cell
(``hold<N>`` from every hold repair, ``scan_delay<N>`` from the shift step)
under the worst hold path through it at the fast corner, functional or shift.
Release 1.2 counts as follows.

.. list-table::
   :header-rows: 1

   * - Cause
     - 1.2 base
     - 1.2 ``eco_a``
     - 1.2 ``eco_ab``
     - Bound for 1.3
   * - Nominal to nominal
     - 308
     - 307
     - 311
     - 154
   * - Into bank registers
     - 817
     - 831
     - 831
     - 817
   * - Bank SRAM inputs
     - 64
     - 67
     - 67
     - 64
   * - Job SRAM inputs
     - 219
     - 220
     - 220
     - 219
   * - Scan, nominal to nominal
     - 283
     - 296
     - 297
     - 141
   * - Scan, nominal to bank
     - 336
     - 349
     - 349
     - 168
   * - Scan, bank to bank
     - 241
     - 250
     - 250
     - 120
   * - Scan, other hops (port registers, spares, ``aclk``)
     - 206
     - 213
     - 213
     - 103
   * - Port registers and ports
     - 345
     - 348
     - 348
     - 345
   * - ``aclk`` domain
     - 17
     - 17
     - 12
     - 17
   * - Port register into a nominal register (``job_data_q`` to
       ``write_data``)
     - 16
     - 16
     - 16
     - 16
   * - Total
     - 2,852
     - 2,914
     - 2,914
     -

No hold cell sits on a path from a bank register into a nominal one or on a
scan hop from a bank flip-flop into a nominal one. A cell that feeds several
endpoints counts once, for the worst of them, and 86 cells of the base feed a
D and a scan input together, so up to 86 cells could move between the
nominal and the scan rows under another rule. The scan input hold aim stays
at 0.5 ns, since chains repaired to their measured need missed shift hold at
sign-off in release 1.1.

Release 1.3 entered the delayed bank flip-flops from earlier ones 158 times
along its chains, and its hold repairs before routing also padded ends that
met the margin narrowly, which left the ``aclk`` crossings into ``u_regs``
with 0.23 to 0.41 ns of routed hold slack against the margin of 0.1 ns. From
release 1.3.1 the ``clk`` chains run from the latest clock to the earliest
(see Scan), and the repairs after the tree, in shift and on the global
routes pad only the ends that miss the margin (``ICU_HOLD_REPAIR_ARGS``);
the routed repair still mends what routing takes under its own margin
(``runs/hold-repair-01.rst``). From release 1.4.1 the routed repair, too,
pads only the ends under its margin of 0.05 ns: by default it had also
padded ends that met it narrowly, 187 cells on the routed base of the
mended netlist. It aims setup at 1.8 ns on its own extraction
(``ROUTED_SETUP_MARGIN``), since sign-off's slow corner read the slowest
lane paths, weak gates driving 80 to 180 fF at 1.1 to 1.7 ns of slew,
0.57 ns below that extraction. From release 1.4.2 the repair on the global
routes pads to the routed repair's margin of 0.05 ns
(``ICU_GRT_HOLD_MARGIN``) in place of 0.1 ns: it times the tree before the
routed balance moves its early branches later, and at 0.1 ns it had padded
11 to 17 direct paths from the job port registers into
``u_job_rx.write_data`` that kept 0.14 ns or more of routed hold slack
without the cell. Each release record gives its counts by cause.

Planned size of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan starts from release 1.2's routed count by kind and replaces the
tree and hold rows. The clock row is the estimate above for the designed
top levels (about 1,000 tree buffers, the 48 bank delay cells, a pair for
each bank root and each capture gate, the 35 port-register buffers, the 99
spare-leaf buffers and the ``aclk`` cells, about 1,220 in all, against
2,422).
The hold row takes 1.2's count with the nominal and scan causes halved
(2,852 less 534, 2,318).

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.2
     - Plan of release 1.3
   * - Logic from synthesis, clock gates included
     - 30,917
     - 30,917
   * - Tie cells
     - 1,280
     - 1,280
   * - Spare clusters, their tie cells included
     - 1,242
     - 1,242
   * - Clock tree, bank offset, ``aclk`` alignment, port-register and
       spare-leaf buffers
     - 2,422
     - 1,220
   * - Hold cells
     - 2,852
     - 2,318
   * - Buffers of the other repairs and antenna diodes
     - 6,723
     - 6,723
   * - Placed cells
     - 45,436
     - 43,700

The routed base of release 1.3 places 44,156 cells, 456 over that plan. The
tree builder's tree has 2,137 clock cells (tree buffers, the 78 balance
buffers, the 48 bank delay cells, the port-register and spare-leaf buffers
and the ``aclk`` cells) against the 1,220 planned for the designed top
levels, and the hold cells came out at 1,880, 438 under the plan. The count
by kind is in the release record. The routed base of release 1.3.1 places
43,566 cells, 134 under the plan, with 2,146 clock cells and 1,310 hold
cells (``runs/release-1.3.1.rst``). That of release 1.4 places 43,922, 222
over the plan, with 2,286 clock cells and 1,216 hold cells: on the placement
of the mended netlist the tree builder put 1,943 buffers where it had put
1,829 (``runs/relayout-01.rst``). That of release 1.4.1 places 43,477, 223 under the
plan, with 2,191 clock cells and 856 hold cells, and ``eco_a`` and
``eco_ab`` place 43,542 (``runs/release-1.4.1.rst``). That of release 1.4.2
places 43,266, 434 under the plan, with 2,124 clock cells and 714 hold
cells, and ``eco_a`` and ``eco_ab`` place 43,336
(``runs/release-1.4.2.rst``).

Scan
----

Every flip-flop is a scan flip-flop. The chains are stitched in the layout by
location, with ``clk`` and ``aclk`` flip-flops on separate chains, so no
lockup latch is needed. From release 1.3.1 each ``clk`` chain is ordered
again on the built tree, before the shift hold repair
(``flow/scan_restitch.tcl``): its bank flip-flops first, bank by bank from
the latest mean clock arrival to the earliest, then its ``clk`` port
registers, then the rest, so that a change of group never enters a later
clock from an earlier one and needs no hold cells. The bank flip-flops and
port registers keep their old order within each group. The rest keep their
old order in windows of eight flip-flops (``ICU_RESTITCH_WINDOW``), each
window from its latest clock to its earliest, so that most of their hops
also go from a later clock to an earlier one while each hop stays short. A
chain keeps its flip-flops, length and ports; the ``aclk`` chain keeps its
order. From release 1.2 there are 15 ``clk`` chains of about
430 to 435 flip-flops each and one ``aclk`` chain of about 155, the spare
flip-flops included (see Spare flip-flops). Clock gates are
``sg13g2_slgcp_1`` behind ``icu_clock_gate``, with the scan enable on
``scan_en``.

The flip-flops that ECO A adds in ``eco_a`` are scan flip-flops on ungated
``clk`` leaves at nominal latency, never under a clock gate or a bank's
delayed leaf. Each joins the nearest ``clk`` chain ahead of a flip-flop that
is not a spare, so a few chains of ``eco_a`` are a little longer. ECO B adds
no flip-flop in release 1.2. Its five registers take spare flip-flops, which
are on their chains and clock leaves already.

Spare cells
-----------

From release 1.2 the base layout carries clusters of spare cells, so that a
later change can be made in metal alone by rewiring cells that are already
placed. ECO B is the first such change (see Metal-only change of eco_ab
below). Every input of a spare is tied, and every output is left open except
a spare flip-flop's, which drives the next scan input of its chain. In
functional operation no spare switches but the flip-flops' clock pins.

A cluster is 18 cells in two rows, 48.00 x 7.56 um. Fourteen of them are
spares and four are the tie cells that hold the spares' inputs. Instances are
named ``spare_<cluster>_<kind><index>``, with clusters numbered from ``c00``,
for example ``spare_c12_nand1`` or ``spare_c65_aclkflop0``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
     - In 69 clusters
   * - ``clkflop`` or ``aclkflop``
     - ``sg13g2_sdfrbp_1``
     - 2
     - 138 (134 ``clk``, 4 ``aclk``)
   * - ``nand``
     - ``sg13g2_nand2_1``
     - 2
     - 138
   * - ``nor``
     - ``sg13g2_nor2_1``
     - 2
     - 138
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 138
   * - ``aoi``
     - ``sg13g2_a21oi_1``
     - 1
     - 69
   * - ``oai``
     - ``sg13g2_o21ai_1``
     - 1
     - 69
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 1
     - 69
   * - ``xor``
     - ``sg13g2_xor2_1``
     - 1
     - 69
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - 69
   * - ``dly``
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - 69
   * - ``tielo``
     - ``sg13g2_tielo``
     - 2
     - 138
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 2
     - 138
   * - All
     -
     - 18
     - 1,242

The flip-flop is the base's own scan flop with reset. The buffer and the delay
cell are there for the timing and hold repairs of a metal-only change.

The clusters are placed after the power grid and before global placement
(``flow/spares.tcl``). They are fixed, and every spare gate and tie cell is
dont_touch from the start. The flip-flops get dont_touch only after the clock
tree is built, because the tree builder does not take a dont_touch sink.

Tie cells
~~~~~~~~~

A cluster has 27 tied pins, the flip-flops' D and RESET_B pins included. Four
tie cells hold them within the fanout limit of 8.

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Tie cell
     - Pins
     - Count
   * - ``tielo0``
     - D of both flip-flops, both inputs of each ``nor2``, the input of each
       inverter
     - 8
   * - ``tiehi0``
     - RESET_B of both flip-flops, both inputs of each ``nand2``
     - 6
   * - ``tielo1``
     - the three inputs of the ``a21oi`` and of the ``o21ai``, both inputs of
       the ``xor2``
     - 8
   * - ``tiehi1``
     - the three inputs of the ``mux2``, the input of the buffer and of the
       delay cell
     - 5

The tie step regroups the tie nets after global placement and deletes the
cell each started from (see Planned size). The spares' tie cells carry
spare names, so the step and its reach check leave them and their nets alone.
The step's own fanout stop and the fanout checks of the flow and of sign-off
still count their loads.

Grid
~~~~

Clusters stand on a grid over the spine, the rows between the halos of the
two bank rows, and the grid is finer where the logic is dense. In the routed
base of release 1.1 (run ``signoff-09``), 32,391 of the 44,646 placed cells
(72.6%, counted by their centres, with fill, antenna diodes and macros aside)
lie in the middle third of the core, x from 1,467.5 to 2,925.0 um. Over the
spine that is 681 cells per 0.04 mm2 in the middle third, the job memory
stack's area included, against 133 in the rest of the spine, about a fifth.

A 200 um pitch gives each cluster one 0.04 mm2 square, about 680 cells, in
the middle third. Elsewhere the pitch is 400 um, so a cluster's square is
four times as large and holds about 530 cells at the outer density, not far
below a middle square. A 200 um pitch throughout would give about 118
clusters, and most of the added ones would serve about 130 cells each.

In the middle third the columns are 200 um apart, starting 100 um inside it,
and the rows 200 um apart, centred in the spine. Elsewhere the columns are
400 um apart, starting 200 um outside the middle third, and the rows 400 um
apart, centred. A point whose cluster would touch a macro halo, a channel
blockage, the job memory stack with its halo (the channels between its three
memories included) or the north corridor moves to the nearest clear place
within half a pitch, or is dropped when there is none. The north corridor is
the north pins' span and 20 um on either side, from the top of the stack to
the top of the core.

The band between the job memory stack and the north row, as wide as the stack
and about 120 um high, holds the ends of the register file, the scheduler and
the lanes' requests, beside the north corridor. Much of ECO B's logic lies
there, and with the grid alone only one cluster stood within 600 um of the
slave's decode (design review, Release 1.2). The band therefore has two rows
of its own, at a quarter and three quarters of its height, with points 100 um
apart from 50 um inside the stack's west edge, eight to a row. A band point
may move at most 25 um, so the two points of each row that fall in the
corridor are dropped, which leaves six a row. The band rows are placed first,
and the grid then keeps out of the whole band.

.. list-table::
   :header-rows: 1

   * - Region
     - Pitch
     - Columns x rows
     - Dropped
     - Clusters
     - Spine cells of 1.1
     - Cells a cluster
   * - Middle third, grid
     - 200 um
     - 7 x 6
     - 9
     - 33
     -
     -
   * - Band above the stack
     - 100 um
     - 8 x 2
     - 4
     - 12
     -
     -
   * - Middle third in all
     -
     -
     - 13
     - 45
     - 31,326
     - 696
   * - Elsewhere
     - 400 um
     - 8 x 3
     - 0
     - 24
     - 12,220
     - 509
   * - Spine
     -
     -
     - 13
     - 69
     - 43,546
     - 631

Six of the thirteen dropped points fall in the job memory stack, at x
1,967.5, 2,167.5 and 2,367.5 um and y 1,137.5 and 1,337.5 um. Three more
stand in the same columns at y 1,537.5 um, where the only clear places lie in
the band, which the grid leaves to the band rows. The last four are band
points in the north corridor, at x 2,153.8 and 2,253.8 um in both rows. The
placement of release 1.2 has 69 clusters and 1,242 cells, 57 clusters on the
grid and 12 in the band, and a utilization at floorplan of 46.13%.

The table gives the farthest placed cell from a cluster in the placement of
release 1.2, measured from the cell's centre to the nearest cluster centre
along the routing grid. The placement check bounds the two regions of the
spine. The stack and the north corridor hold no clusters, so the cells there
are reported only.

.. list-table::
   :header-rows: 1

   * - Region
     - Farthest cell
     - Bound
   * - Middle third of the spine
     - 280.7 um
     - 300 um
   * - Rest of the spine
     - 427.9 um
     - 450 um
   * - Job memory stack with its halo
     - 415.8 um
     -
   * - Gaps between the north banks, under the north pins
     - 574.8 um
     -

Spare flip-flops
~~~~~~~~~~~~~~~~

A spare flip-flop's clock pin is joined to its clock port's root net before
the tree is built. The tree builder then puts it on an ungated leaf like any
other sink there, never under a clock gate, a bank's delayed root or the
buffer in front of the port registers. The two clusters nearest the ``aclk``
port (``c65`` and ``c66``, in the band) hold ``aclk`` flip-flops, named
``spare_<cluster>_aclkflop<i>``, and all others hold ``clk`` flip-flops
(``spare_<cluster>_clkflop<i>``). A register is given only a spare whose clock
pin traces to its own clock port. The placement check and the spares check
on each final layout trace every spare flip-flop's clock pin to its port
through buffers and inverters alone, with the delay cells of the ``aclk``
root's alignment as the only other cells allowed on the way.

A leaf that holds nothing but spare flip-flops, often one cluster's pair, gets
less delay from the tree builder than the loaded leaves. On the routed layout
such flip-flops arrived up to 0.25 ns before the median of the other ``clk``
registers outside the banks, and some before every one of them, below the
nominal band of the project's own clock check, while a register that a later
change puts on a spare is meant to sit in that band like any other. So after
detailed routing, on the extracted layout, the flow puts a buffer
(``sg13g2_buf_2``, named ``clock_lift_spare``) in front of the spare
flip-flops of any leaf whose spares arrive more than half a buffer (45 ps)
before that median at the slow corner, routes the changed nets again and
measures again, in up to four rounds (``flow/spare_clock.tcl``). One buffer
there moves the spares about 90 ps. A buffer for every spare-only leaf after
the tree overshot on some leaves, and moving the spares onto loaded leaves
made those leaves late through the long clock wire (``spares-01``).

The scan enable is ``scan_en``, and the stitch by location takes the spares
like any other flip-flop, so each lands in the nearest chain of its clock. In
the placement of release 1.2 the ``aclk`` chain holds 155 flip-flops and the
15 ``clk`` chains 433 to 435 each, against 151 and 424 to 425 in release 1.1.

D is tied low and RESET_B high. The scheduler and the register file clear
synchronously, and so do the registers that ECO B adds to them, so the ECO's
resynthesized flip-flops have their reset pins tied off too and fit a spare as
it stands. A spare with its reset pin on the asynchronous core reset would
clear one edge earlier than the register it stands for.

Power
~~~~~

The spare gates and tie cells never switch, and a spare flip-flop keeps Q at
0 with D tied low, so the cost is in the clock. Our estimate from the typical
Liberty (1.2 V, 25 C) at 107.52 MHz is about 1.2 mW for the 69 clusters. The
leaf wire and the leaf buffers are a rough allowance, about 150 um of leaf
wire for each spare flip-flop and one leaf buffer for every two clusters.

.. list-table::
   :header-rows: 1
   :widths: 26 58 16

   * - Part
     - Basis
     - Power
   * - Clock pins of the 138 flip-flops
     - 0.0210 pJ a cycle inside each ``sg13g2_sdfrbp_1`` (rise and fall with
       D low, RESET_B high and SCE low, at 0.1 ns slew)
     - 0.31 mW
   * - Clock net at the flip-flops
     - 138 x (2.94 fF of pin and 150 um of wire at 0.145 fF/um), 3.41 pF
       charged once a cycle at 1.2 V
     - 0.53 mW
   * - Leaf buffers
     - 35 ``sg13g2_buf_8``, each 0.073 pJ a cycle inside and 23 fF at its
       input with 100 um of wire
     - 0.40 mW
   * - Leakage of the 1,242 cells
     - sum of the cells' leakage
     - 0.0002 mW
   * - All
     -
     - 1.2 mW

This is an estimate. The power check's instance table gives the spare cells
alone as their own group (``scripts/power_groups.py``), and the leaf buffers
and the ``clock_lift_spare`` buffers within the clock tree's group.

ECO layout
----------

An ECO's added logic is written as its own small module (``eco/eco_a_logic.sv``,
``eco/eco_b_logic.sv``) with the patched RTL's expressions, synthesized alone,
and joined to the previous revision's routed database by a join script that
finds its nets by query (``eco/eco_a_join.tcl``, ``eco/eco_b_join.tcl``).
Before that, an equivalence run of the previous netlist against the patched
one lists every compare point that differs, and the join re-drives them at
their common source: for ECO A the loads of the three lane request registers
move to the masked requests (4 pins), and for ECO B the slave's decode net is
driven by the wider decode and the core's read data and error registers take
the new index through a gate in front of their data pins (7 pins). Nothing is
copied or swept, and the final netlist is proved equal to the patched RTL.
Each revision may move, resize or remove at most 200 existing cells.

In ``eco_a`` the layout script (``flow/eco.tcl``) removes the fill and places
the new gates beside their fan-in with every existing cell locked. The
leaves with room under the fanout limit lie 60 to 450 um from the added logic,
and a long clock wire to a flip-flop broke the clock slew limit, so each new
flip-flop is placed among the sinks of the nearest such leaf instead, and its
data wires take the distance. The leaves of the port registers are not
taken, since their own buffer puts them at the top of the nominal band. The
changed nets are routed again from the present wires, and the routed repair
aims at 1.4 ns of setup, because sign-off times the slow corner with 12% more
wire capacitance than the flow's extraction, which cost the long lane to
bank paths up to 6.9% of their arrival (``correlation-01``), about 0.79 ns,
and the change is to keep release 1.2's 0.552 ns at sign-off. On the tree of
release 1.3 a repair that aimed at 0.9 ns left ECO A's lane to bank 9
address path at 1.255 ns on the flow's extraction and 0.522 ns at sign-off.
A flip-flop takes a leaf only if the leaf's clock slew stays within the
typical bound with it (see aclk, spare flip-flops and ECO flip-flops). The fill is put
back after routing. ``eco_a`` uses no spare cell. Its scan stitching passes
over the spare flip-flops, and the spares check on its final layout requires
every spare to be free and where the floorplan put it.

Metal-only change of eco_ab
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 ``eco_ab`` is made from ``eco_a``'s routed database in metal
alone, by rewiring spare cells that are already placed (see Spare cells). No
cell is added, moved, resized or removed, and the fill stays in place. The
compare points that differ are found as in release 1.1. The added logic
(``eco/eco_b_logic.sv``) is synthesized with only the spare kinds and the tie
cells allowed: ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``,
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_tielo``,
``sg13g2_tiehi`` and the flip-flop ``sg13g2_dfrbp_1``, whose scan twin is the
spare flip-flop. ECO B then comes to 101 cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_nand2_1``
     - 31
   * - ``sg13g2_nor2_1``
     - 25
   * - ``sg13g2_inv_1``
     - 18
   * - ``sg13g2_o21ai_1``
     - 12
   * - ``sg13g2_a21oi_1``
     - 8
   * - ``sg13g2_xor2_1``
     - 1
   * - ``sg13g2_dfrbp_1``
     - 5
   * - ``sg13g2_tiehi``
     - 1
   * - All
     - 101

The ``tiehi`` only holds the five flip-flops' reset pins, which the spare's
own ``tiehi`` holds already, so it takes no spare. The script stops if a tie
of the added logic reaches any other pin. The other 100 cells each take a
spare in these steps (``flow/eco_spares.tcl``):

#. Each cell is aimed at the centre of its existing connections, that is
   the pins on the nets it is bound to and the pins it re-drives, and of the
   places found so far for its added neighbours.
#. Flip-flops first, then the gates, each cell takes the nearest free spare
   of its kind within ``ICU_SPARE_REACH`` of its aim. A flip-flop takes only
   a spare whose clock pin traces to its own clock port.
#. The nearest choice leaves chains of gates that zigzag between clusters.
   Up to four passes then move each cell to a free spare of its kind, or
   swap it with an assigned cell of the same kind, wherever that shortens
   the summed spans of its nets.
#. The spare's pins come off their tie nets and join the cell's nets. The
   spare and its tie nets are dont_touch against the repairs, so the script
   lifts that for the one connection it makes and then sets it again. A
   flip-flop's output joins the spare's existing scan net, and its clock
   and its tied reset stay as they are.
#. An input that reads a net of a buffer tree takes the nearest net of that
   tree with room under the fanout limit. When the whole tree is full, a
   free spare buffer splits it and takes over the root net's load nearest
   the input.
#. Every net driven by a spare that spans more than ``ICU_SPARE_BUFFER``
   (500 um) gets the nearest free spare ``buf_4`` within 150 um of its
   driver, and that buffer takes all the net's loads. A ``nor2_1`` or
   ``o21ai_1`` spare meets the slew limit with the flow's margin up to about
   1 mm of wire, and a net's routed length runs up to about twice its span.
   A net with no such buffer near its driver is noted in the log and left
   to the slew check.
#. Every endpoint that a path through the added gates reaches from the
   other clock with less than ``ICU_SPARE_HOLD_MARGIN`` (0.3 ns) of hold
   slack on estimated wires takes the nearest free spare
   ``dlygate4sd3_1`` in front of its pin. Such a path shares no clock cell
   between launch and capture, and sign-off's fast corner put one of them
   (an ``aclk`` request register into ``core_error``) 0.19 ns under the
   slack of the flow's extraction. Three endpoints take one: ``core_error``,
   ``core_rdata[2]`` and one of ECO B's flip-flops.
#. Only the changed nets are routed again, on Metal1 to Metal5, and the
   rest of the routing stays. The antenna check then runs. No diode may be
   added, so a violation would be fixed by routing again, and sign-off's
   antenna check stands as the judge. Setup and hold through the changed
   nets are reported at each corner, and no repair is run.

``ICU_SPARE_REACH`` is 1,400 um. It is set for the slave's decode, which sits
with the register file in the gap between the north banks, where no cluster
may stand, and whose 15 ``nor2`` need eight clusters at two a cluster. The
script stops with a plain error when a kind has no free spare within the reach
of a cell's aim, which for a flip-flop includes the case that no spare of its
clock is free. The ``eco_ab`` checks include ``make eco_ab-spares-cut``, which
runs the script on a pool cut down to one spare of each kind and passes only
when the script stops with that error. Sign-off's ``frozen`` check then holds
the placement and the base layers against ``eco_a``'s final database.
