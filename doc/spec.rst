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

LANES is a parameter of ``icu``, 4 by default, and 3 to 5 are supported.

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
changing.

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

Each domain has a two-flop reset synchronizer (``icu_reset_sync``) with
asynchronous assertion. In ``test_mode`` its output follows the port. Port
output registers, and registers read by the other domain, clear synchronously
from the synchronized reset, so no output or crossing path changes between
edges.

Scan
----

Every flip-flop is a scan flip-flop. The chains are stitched in the layout by
location, about 500 flip-flops each, with ``clk`` and ``aclk`` flip-flops on
separate chains, so no lockup latch is needed. Clock gates are
``sg13g2_slgcp_1`` behind ``icu_clock_gate``, with the scan enable on
``scan_en``.
