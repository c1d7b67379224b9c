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

A lane fetches the next DPDCH word ahead of need and does not wait for it: it
must arrive within the 64 x SF chips (at least 512 cycles) that the current
word lasts. Job writes win the port, but a job is at most 19 words, so a lane
read waits at most a few tens of cycles.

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

Floorplan
---------

The block is a rectangle of about 2:1, long side east-west, with samples
entering on the west edge and leaving on the east edge. The twelve banks
(685.49 x 385.37 um each) stand in two rows of six: antenna 0 along the north
edge in orientation R0, pins facing south, and antenna 1 along the south edge
in orientation MX, pins facing north. Bank index runs west to east in both
rows. Between the rows is the spine, where every unit's logic is placed. Each
bank's read-modify-write unit sits along its pin edge, and the lanes, the
crossbar and the job receiver are in the middle around the stack of the three
256 x 64 SRAMs, which hangs below the gap in the north row.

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
estimated wires, where ``aclk`` is left 0.11 ns ahead, because the real wires
favour the long ``clk`` tree by about that much.

Scan
----

Every flip-flop is a scan flip-flop. The chains are stitched in the layout by
location, about 500 flip-flops each, with ``clk`` and ``aclk`` flip-flops on
separate chains, so no lockup latch is needed. Clock gates are
``sg13g2_slgcp_1`` behind ``icu_clock_gate``, with the scan enable on
``scan_en``.
