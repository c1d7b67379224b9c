Interface of the ICU
====================

This page states what the unit does at its ports and registers, fully enough to
build a testbench and a reference model from it. The microarchitecture behind it
is in the specification (``spec.rst``).

Clocks and cycles
-----------------

``clk`` runs at 107.52 MHz (9.300 ns), 28 cycles for each chip. ``aclk`` runs at
half that rate, and each of its rising edges coincides with a rising edge of
``clk``. A "cycle" below is a ``clk`` cycle unless it says otherwise. Every
input is sampled at a rising edge, and every output changes only just after one.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``, ``aclk``
     - in
     -
     - core clock and AXI4-Lite clock
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``aresetn``
     - in
     - async
     - AXI4-Lite reset, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - ``clk``
     - west stream handshake; a word transfers at an edge where both are high
   * - ``in_data[31:0]``
     - in
     - ``clk``
     - one chip of one antenna: two half-chip samples (format below)
   * - ``in_antenna``
     - in
     - ``clk``
     - antenna of the word, 0 or 1
   * - ``in_slot_start``
     - in
     - ``clk``
     - set on the antenna-0 word of the first chip of a slot; ignored on
       antenna-1 words
   * - ``out_valid``
     - out
     - ``clk``
     - an east word is on ``out_data`` in this cycle; there is no ready
   * - ``out_data[31:0]``, ``out_antenna``
     - out
     - ``clk``
     - cleaned word and its antenna
   * - ``out_slot_start``
     - out
     - ``clk``
     - set on the antenna-0 word of every chip whose index is a multiple of S
   * - ``job_valid``, ``job_ready``
     - in, out
     - ``clk``
     - job stream handshake
   * - ``job_data[63:0]``, ``job_last``
     - in
     - ``clk``
     - job word, and the mark of the last word of a job
   * - ``s_axi_*``
     - both
     - ``aclk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``AxPROT``
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - shift
     - scan chains

Sample words
~~~~~~~~~~~~

A word carries two half-chip samples of one antenna, each an 8-bit two's
complement I and Q value:

.. list-table::
   :header-rows: 1

   * - Bits
     - ``[7:0]``
     - ``[15:8]``
     - ``[23:16]``
     - ``[31:24]``
   * - Field
     - I, first half-chip
     - Q, first half-chip
     - I, second half-chip
     - Q, second half-chip

East words have the same format.

Normal operation
----------------

The unit is enabled by writing 1 to ``CTRL.ENABLE``. It then waits for the
first west word with ``in_antenna = 0`` and ``in_slot_start = 1``. The cycle in
which that word is presented (the cycle before the edge that transfers it) is
cycle T0, and that word is chip 0 of antenna 0. From then on a free-running
chip timer expects:

* the antenna-0 word of chip c in cycle T0 + 28c,
* the antenna-1 word of chip c in cycle T0 + 28c + 1.

``in_ready`` is high whenever the core is out of reset, enabled or not, so every
word transfers in the cycle in which it is presented. A word in its expected
cycle with the expected antenna is stored. An expected cycle with no word, or
with a word of the other antenna, stores zero for that chip and antenna and
counts one error in ``INPUT_ERRORS.TIMING``. A word in any other cycle is
discarded and counts one error the same way. Words presented while the unit is
disabled, or enabled but not yet aligned (other than the aligning word), are
discarded without a count. A word that transfers at the edge at which the core
performs a ``CTRL`` write (see Resets) is handled with the new ``ENABLE``.

Only an antenna-0 word aligns the timer. So when enabling takes effect between
the two words of a slot's first chip, the antenna-1 word is discarded even if
its ``in_slot_start`` is set, and the timer aligns on the next slot's first
chip. Words before the aligning word are discarded.

``in_slot_start`` is expected exactly on the antenna-0 words of the chips whose
index is a multiple of S (the slot length in chips). On antenna-1 words it is
ignored and never counted. Each antenna-0 word in its
expected cycle whose ``in_slot_start`` differs from that rule counts one
``INPUT_ERRORS.SLOT`` error. The timer never realigns while enabled.

Chip c of slot n is chip n*S + k, with k = 0 to S-1 the chip of the slot.

East stream
~~~~~~~~~~~

The east word of chip r and antenna a leaves in cycle
T0 + 28(r + 2S) + a + 7, for every r >= 0. In words: every sample leaves
exactly 2 x S x 28 + 7 cycles after it was presented on the west port, and the
offset of 7 cycles is the constant of the requirements. ``out_valid`` is high
for one cycle with each east word and low in all other cycles, and it stays
low until 2S chips have been timed since alignment. ``out_slot_start`` is 1 on
the antenna-0 word of each chip r that is a multiple of S, and 0 otherwise.

The east word of chip r is the west word of chip r (or zero, if it was
missing), less the contributions of every user-slot whose regenerated signal
covers chip r and whose job was processed in time (saturation and order are
below).

Disabling (writing 0 to ``CTRL.ENABLE``) stops the east stream at once,
stops the lanes, drops every queued user-slot without counting it, and leaves
the buffer contents as they are. The last east word is the one due in the cycle
after the edge at which the core performs the write, and a user-slot that its
lane has not finished by that edge is not counted. Re-enabling starts a new
alignment and a new fill of 2S chips.

Jobs
----

A job carries the decisions of one user-slot: one user's decoded DPDCH and
DPCCH bits for one slot, the gain factors, the long scrambling code state at
the slot's first chip, and the channel taps. A job is exactly 19 words, with
``job_last`` on the nineteenth. ``job_ready`` is high whenever the core is out
of reset.

.. list-table:: Job words
   :header-rows: 1
   :widths: 10 25 65

   * - Word
     - Bits
     - Field
   * - 0
     - ``[3:0]``
     - user number, 0 to 15
   * - 0
     - ``[4]``
     - slot parity: bit 0 of the number of the slot the decisions belong to
   * - 0
     - ``[7:5]``
     - spreading factor code L; the DPDCH spreading factor is 4 x 2^L (4 to 256; 7 is treated as 6)
   * - 0
     - ``[11:8]``
     - beta_c, DPCCH gain, 0 to 15
   * - 0
     - ``[15:12]``
     - beta_d, DPDCH gain, 0 to 15
   * - 0
     - ``[21:16]``
     - delay D of the user's signal after the slot boundary, in half-chips, 0 to 63
   * - 0
     - ``[63:22]``
     - unused, write 0
   * - 1
     - ``[24:0]``
     - state of the scrambling sequence x at the slot's first chip i: bit b is x(i + b)
   * - 1
     - ``[56:32]``
     - state of the scrambling sequence y: bit b is y(i + b)
   * - 2
     - ``[63:0]``
     - DPCCH decisions: bit m is symbol m (chips 256m to 256m + 255)
   * - 3 to 14
     - ``[63:0]``
     - DPDCH decisions: bit b of word 3 + w is symbol 64w + b
   * - 15 to 18
     - ``[63:0]``
     - taps: word 15 holds antenna 0 taps 0 to 3, word 16 antenna 0 taps 4 to 7,
       word 17 and 18 antenna 1; tap t of a word has I in bits ``[16t+7:16t]`` and
       Q in bits ``[16t+15:16t+8]``, 8-bit two's complement

A decision bit of 0 means +1 and a bit of 1 means -1. Unused bits are ignored.

A job belongs to the most recent complete slot whose number has the job's
parity: when the current slot n_cur has the other parity, that is slot
n_cur - 1, otherwise slot n_cur - 2 (whose readout has already begun, so most
of its writes are dropped). The target is fixed when the job's last word
transfers. From slot 1 on, the current slot becomes slot n at the edge that
begins cycle T0 + 28nS, the boundary of slot n.

A job is counted in ``JOB_ERRORS.JOB`` and discarded, with no effect on the
buffer, when:

* ``job_last`` comes on a word other than the nineteenth (the words up to and
  including that ``job_last`` form the discarded job), or
* the unit is not aligned when the last word transfers, or its target slot lies
  before the alignment, or
* a job for the same user and parity is still queued or being processed when
  its first word transfers (an overrun); none of its words is written, so the
  earlier job is not disturbed, and it stays discarded even when the earlier
  job finishes while its later words arrive.

A queued user-slot whose target would move at a slot boundary (its slot's
readout has begun and a newer slot of the same parity has ended) is discarded
and counted in ``JOB_ERRORS.DISCARDED``. So is a job of the parity whose target
moves at a boundary, when it passes the checks above and its last word
transfers at one of the three edges before that boundary.

Regeneration
------------

For each accepted job the unit regenerates the user's received signal for the
target slot and subtracts it from both antennas' buffered samples. With the
slot's chips k = 0 to S-1:

Spreading. The DPDCH chip is ``dd(k) = ovsf(k) * bd(floor(k / SF))``, where
``ovsf(k) = +1`` when bit 1 of k is 0 and -1 otherwise (the code
C(SF, SF/4)), and ``bd(m)`` is DPDCH symbol m. The DPCCH chip is
``cc(k) = bc(floor(k / 256))``, DPCCH symbol m (code C(256, 0)).

Scrambling. x and y are the long-code sequences, with
``x(i+25) = x(i+3) xor x(i)`` and
``y(i+25) = y(i+3) xor y(i+2) xor y(i+1) xor y(i)``, started from the job's
state at the slot's first chip. With bits mapped 0 to +1 and 1 to -1,

* ``c1(k) = x(k) xor y(k)``,
* ``c2(k) = x(k+4) xor x(k+7) xor x(k+18) xor y(k+4) xor y(k+6) xor y(k+17)``,
* ``sI(k) = c1(k)`` and ``sQ(k) = c1(k) * (-1)^k * c2(2 floor(k/2))``, where k
  counts from the slot's first chip, which is even.

The scrambled unit chips are ``u(k) = dd(k) * (sI(k) + j sQ(k))`` and
``v(k) = cc(k) * (sI(k) + j sQ(k))``, and the transmitted chip is
``beta_d * u(k) + j * beta_c * v(k)``.

Filtering. Each antenna has eight complex taps ``h(m)``, m = 0 to 7, at
half-chip spacing. The user's signal at half-chip n after the user's first
chip (n = 2k is the on-time sample of chip k) is

* ``U(n) = sum over m of h(m) * u((n - m)/2)``, for the m with n - m even and
  0 <= (n - m)/2 <= S-1, and ``V(n)`` likewise with v,
* ``yI(n) = beta_d * Re U(n) - beta_c * Im V(n)``,
* ``yQ(n) = beta_d * Im U(n) + beta_c * Re V(n)``.

These are exact integers (at most 30,720 in magnitude). Each is rounded to
``floor((y + 128) / 256)``, which lies within -120 to 120, so no saturation is
needed.

Placement. The user's first chip lies D half-chips after the start of the
target slot's first chip. Let ``W0 = floor(D / 2)`` and ``o = D mod 2``. The
unit issues S + 4 words for each antenna, word w = 0 to S + 3 on buffer chip
``n_slot * S + W0 + w``. Its first half-chip field carries the rounded sample
at ``n = 2w - o`` and its second at ``n = 2w - o + 1`` (zero for n < 0 or
beyond the filter's span). Both antennas use the same chips with their own
taps.

Update of a buffered word. Each field of the buffered word becomes
``sat(old - contribution)``, with sat limiting to -128 to 127.

Order and saturation
~~~~~~~~~~~~~~~~~~~~

Updates from different user-slots to the same word may be applied in any
order: it follows job arrival, lane assignment and bank arbitration. Without
saturation of any partial result the outcome is exact: the west value less the
sum of the contributions. When a partial result saturates, each field lies
between the results of the two extreme orders, that is between the result of
applying all positive contributions first and the result of applying all
negative contributions first (contributions of zero aside).

Updates of one word are never lost, however closely they follow each other.

Late and dropped writes
~~~~~~~~~~~~~~~~~~~~~~~

A word for chip t is written only while the readout of chip t is at least two
chip periods ahead: with c the chip whose west words are currently due, a word
with ``t < c - 2S + 2`` is dropped, never written, and counted in
``DROPPED_WORDS``. The rule is applied again in every cycle in which a word
waits for its bank, so a word refused by other lanes is dropped once it
reaches that limit. A lane also waits before a word for chip ``t > c - 2`` until
that chip has been stored. So each word of a user-slot is either fully applied
or dropped and counted. A user-slot with at least one dropped word counts in
``USERSLOTS.DROPPED`` when it completes, otherwise in ``USERSLOTS.CLEAN``.

Throughput
~~~~~~~~~~

Each lane processes one user-slot at a time and issues one word a cycle when
not refused, so a user-slot takes about 2(S + 4) + 20 cycles. A job arriving
at most half a slot after its slot ends completes in time at 3, 4 and 5 lanes
when no more than 16 jobs arrive in each slot, late ones included.

Bank arbitration aging (revisions eco_a and eco_ab)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane sends the words of its user-slot one at a time. Its head word requests
the bank of its chip (the lane's ``req_valid`` is 1) in every cycle until it is
granted, except while it waits for its chip to be stored or is being dropped.
In the base revision the bank goes to input and readout when they name it, and
otherwise to the lowest requesting lane.

In revisions ``eco_a`` and ``eco_ab`` a lane is refused in a cycle in which it
requests and is not granted. Each lane has a count of consecutive refused
cycles, from 0 to 4, and is aged while its count is 4. An aged lane that
requests a bank wins over every requesting lane that is not aged, and among
aged lanes on one bank the lowest lane wins. Input and readout still win over
every lane, aged or not. Such a refusal keeps the count at 4, so the lane stays
aged.

.. list-table:: A lane requesting bank b from cycle n
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Lane
     - Count after the edge
   * - n
     - refused
     - 1
   * - n+1
     - refused
     - 2
   * - n+2
     - refused
     - 3
   * - n+3
     - refused
     - 4
   * - n+4
     - aged, and granted unless input and readout take b or a lower aged lane
       requests b
     - 0 when granted, otherwise 4

The count becomes 0 at the next edge after any cycle in which the lane is
granted or does not request. A lane does not request when it has no word at
the head, when its head waits for the chip to be stored (the hold limit), when
its head is being dropped at the drop limit (a word being dropped does not
request), and while the unit is disabled. Core reset sets every count to 0. A
lane gets a head for another bank only after a grant or a drop, so each new
request starts from 0.

Each refusal is a cycle in which something else wins the bank. Input and
readout take a bank in at most one cycle of a chip period, and a granted lane's
next heads go to other banks, so it requests the same bank again 12 cycles
later at the earliest. Within a run of refusals, input and readout and each
other lane win at most once. So the aged state matters only at five lanes:

* At three lanes the longest run is 3 (lane 2 refused by input and readout,
  lane 0 and lane 1), so no lane is ever aged.
* At four lanes lane 3 can be refused 4 times, but in the next cycle nothing
  else requests that bank, so lane 3 wins as it would in the base revision.
* At five lanes aging changes the winner. In the example below lane 4
  requests bank b from cycle n and lane 3 from cycle n+1, and bank b goes to
  input and readout in cycle n and to lanes 0, 1 and 2 in cycles n+1 to n+3.

.. list-table:: Five lanes, one bank
   :header-rows: 1
   :widths: 12 26 20 20 22

   * - Cycle
     - Winner in eco_a and eco_ab
     - Count of lane 4 after the edge
     - Count of lane 3 after the edge
     - Winner in the base revision
   * - n
     - input and readout
     - 1
     - 0 (no request)
     - input and readout
   * - n+1
     - lane 0
     - 2
     - 1
     - lane 0
   * - n+2
     - lane 1
     - 3
     - 2
     - lane 1
   * - n+3
     - lane 2
     - 4
     - 3
     - lane 2
   * - n+4
     - lane 4 (aged)
     - 0
     - 4
     - lane 3
   * - n+5
     - lane 3 (aged)
     -
     - 0
     - lane 4

ECO A adds no port or register. It changes only which lane's word is written
first, so at three and four lanes every port and register behaves as in the
base revision, cycle for cycle. At five lanes the order of updates stays free
(see Order and saturation), and the drop rule is the same. The base revision
is signed off at three lanes and the ECO revisions are built at three lanes
too, so the tests of ECO A run the testbench at five lanes as well.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Lanes on one bank in one cycle
     - The lowest-numbered lane is served; the others wait. The order of
       updates from different user-slots is free (see above); no update is
       lost.
   * - Lanes on one bank in one cycle, one or more of them aged (revisions
       eco_a and eco_ab)
     - The lowest aged lane is served and the others wait, unless input and
       readout take the bank (see Bank arbitration aging).
   * - Input write and readout read on one bank
     - Both are served in the same cycle, on the two ports, and lanes wait.
       The read returns the word before the write.
   * - Updates of one word in consecutive cycles
     - Each sees the result of every earlier one; none is lost.
   * - Lane update and readout of one word
     - Cannot meet: a word within two chip periods of its readout is dropped
       and counted instead, also while it waits for its bank. A granted
       update is written more than 20 cycles before the readout reads it.
   * - Lane update and input write of one word
     - Cannot meet: a lane waits until a chip is stored.
   * - Job writes and lane reads of one job SRAM
     - The write is served first; a lane never reads a job's words before the
       job has been accepted, and an overrun job writes nothing.
   * - AXI4-Lite read and write waiting together
     - The read is served first.
   * - AXI4-Lite access to a core register in core reset
     - SLVERR, no effect (see Resets).
   * - AXI4-Lite access in AXI reset
     - Not accepted.
   * - Drop of a word and a clear of ``LATE_CANCEL`` at one edge (revision
       eco_ab)
     - The drop wins. After that edge LATE is 1 and USER holds that drop's user.
   * - Drops by several lanes at one edge while ``LATE_CANCEL.LATE`` is 0
       (revision eco_ab)
     - USER takes the user of the lowest of those lanes.

Registers
---------

Addresses are byte addresses, and accesses are 32-bit. An address that is not
a multiple of 4 is unmapped. Byte strobes apply to the read-write fields.
``CORE`` marks registers of the core (``clk``) domain.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Name
     - Access
     - Domain
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - AXI
     - 0x49435501
   * - 0x004
     - ``CTRL``
     - RW
     - CORE
     - [0] ENABLE, reset 0
   * - 0x008
     - ``SLOT_LENGTH``
     - RW
     - CORE
     - [11:0] S, reset 2560, 256 to 3064
   * - 0x00C
     - ``STATUS``
     - RO
     - CORE
     - [0] enabled, [1] aligned, [2] filled (east words flowing), [12:8] lane busy, one bit a lane
   * - 0x010
     - ``INPUT_ERRORS``
     - RO
     - CORE
     - [15:0] TIMING, [31:16] SLOT
   * - 0x014
     - ``JOB_ERRORS``
     - RO
     - CORE
     - [15:0] JOB, [31:16] DISCARDED
   * - 0x018
     - ``USERSLOTS``
     - RO
     - CORE
     - [15:0] CLEAN, [31:16] DROPPED
   * - 0x01C
     - ``DROPPED_WORDS``
     - RO
     - CORE
     - [31:0] words dropped
   * - 0x020
     - ``SLOT_COUNT``
     - RO
     - CORE
     - [15:0] slots begun since alignment, counting the first, and 0 while the
       unit is not aligned (disabled included). After 0xFFFE it goes on at 3.
       ``COUNTER_CLEAR`` does not clear it.
   * - 0x024
     - ``COUNTER_CLEAR``
     - WO
     - CORE
     - any write clears the counters at 0x010 to 0x01C; reads return 0
   * - 0x028
     - ``LATE_CANCEL``
     - RW1C
     - CORE
     - [0] LATE, write 1 to clear, [4:1] USER, read only. Revision eco_ab
       only, unmapped in the base revision and eco_a

Counters are 16 or 32 bits, saturate at their maximum, and are cleared by
``rst_n`` and by ``COUNTER_CLEAR``. Enabling does not clear them. An error in
``INPUT_ERRORS`` is counted at the edge that begins cycle X + 2, where X is the
cycle in which its word is presented or expected. ``JOB_ERRORS.JOB`` counts a
job at the edge that begins cycle X + 2 as well, with X the cycle in which the
job's last word is presented, and ``JOB_ERRORS.DISCARDED`` counts one or two
edges after the slot boundary (see Jobs). ``USERSLOTS`` counts a user-slot at
the edge at which its lane's busy bit in ``STATUS`` falls. ``SLOT_COUNT``
counts the first slot one edge after the aligning word transfers and each
later slot at its boundary.

The enabled bit of ``STATUS`` changes at the edge at which the core performs
the ``CTRL`` write. The aligned bit is set one edge after the aligning word
transfers, and the filled bit at the edge that begins cycle T0 + 56S, 7 cycles
before the first east word. Both clear one edge after the core performs a
disabling write. With no other user-slot pending, the busy bit of the lowest
idle lane rises 5 edges after the job's last word transfers, or 6 edges when
a slot boundary falls at the third edge after it.

Responses. A read or write of an unmapped address gets SLVERR and has no
effect, and the read returns 0. A write to a read-only register gets SLVERR
and has no effect. A write of ``SLOT_LENGTH`` while ``CTRL.ENABLE`` is 1, or
with a value outside 256 to 3064, gets SLVERR and has no effect. The range
check applies to the 32-bit value after the byte strobes, so a written byte
that sets a bit above [11:0] also gets SLVERR. Everything else gets OKAY.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave takes one access at a time. A write needs both its address and its
data, which may arrive in either order or together. When a read address and a
complete write are both waiting in the same cycle, the read is served first.
A write's effect is visible to any read whose address transfers after the
write response. The slave leaves ``BVALID`` and ``RVALID`` high until they are
taken.

Late-cancel status (revision eco_ab)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``LATE_CANCEL`` tells software that words have been dropped at the drop limit
(see Late and dropped writes) and which user lost the first of them. Every
dropped word sets LATE, at the edge at which ``DROPPED_WORDS`` counts it. At
the edge at which LATE goes from 0 to 1, USER takes the user number of the
user-slot whose word was dropped (bits [3:0] of job word 0, without the
parity). Later drops leave both fields as they are. While LATE is 0, USER
reads 0. Bits [31:5] read 0.

A write to 0x028 with ``WSTRB[0] = 1`` and ``WDATA[0] = 1`` clears LATE and
USER at the edge at which the core performs the write (see Resets for that
edge). A write with ``WDATA[0] = 0``, or with ``WSTRB[0] = 0``, changes
nothing. Every write to 0x028 gets OKAY, and its other bits are ignored. A read
returns the fields as they were before the edge at which the core performs it,
so a drop counted at that edge shows in the next read.

For example, with LATE at 0, lane 1 running user 5 and lane 2 running user 9
both drop a word at edge t. After edge t LATE is 1 and USER is 5. A clear
performed at edge t + 40 makes both fields 0, unless a word is dropped at that
edge too, in which case LATE stays 1 and USER takes that word's user.

``COUNTER_CLEAR`` acts at the edge after the one at which the core performs
the write. It leaves ``LATE_CANCEL`` as it is, and so do disabling and enabling
the unit. A word dropped at the edge at which ``COUNTER_CLEAR`` acts is not
counted, so ``DROPPED_WORDS`` reads 0 afterwards, but that drop still sets LATE
and USER as above.

``rst_n`` clears LATE and USER, and ``aresetn`` alone does not. While the core
is in reset, every access to 0x028 completes with SLVERR and no effect, and a
read returns 0, as for the other core registers. The first access after the
core reset ends behaves as any later one, and it reads 0 because the unit is
disabled after the reset and drops nothing. During a reset of the AXI domain
alone, drops go on setting the fields by the rules above, and the first access
after that reset reads them as they stand. With ``aresetn`` first sampled low
at ``aclk`` edge j, a clear whose request is complete at edge j + 1 or earlier
(slave idle) still takes effect in the core, as any core write does (see
Resets).

In the base revision and in ``eco_a``, 0x028 is unmapped: the slave answers
every access to it with SLVERR, and a read returns 0. Addresses 0x02C to 0xFFF
are unmapped in every revision.

Resets
------

``rst_n`` and ``aresetn`` may change at any time. Each is sampled by two
flip-flops in its own domain, for assertion as well as release, and the domain
goes into and out of reset in two steps: its port registers first, then one
cycle later the logic behind them. So a word that a port accepts is always
taken by logic that is not in reset, and one accepted just before a reset is
then lost with the rest of that logic's state.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect
   * - ``rst_n`` first sampled low at ``clk`` edge j
     - ``in_ready``, ``job_ready`` and ``out_valid`` are low from edge j + 2
       on. A word can still transfer at edge j + 2. The rest of the core is in
       reset from edge j + 3 on.
   * - ``rst_n`` first sampled high at ``clk`` edge k
     - The core leaves reset at edge k + 2, and ``in_ready`` and
       ``job_ready`` are high from edge k + 2 on, exactly.
   * - ``aresetn`` first sampled low at ``aclk`` edge j
     - Every AXI4-Lite ready and valid output is low from ``aclk`` edge j + 2
       on. The rest of the AXI domain is in reset from edge j + 3 on.
   * - ``aresetn`` first sampled high at ``aclk`` edge k
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are high from
       ``aclk`` edge k + 2 on, exactly.

This holds however the reset was entered, in mid-traffic too. A pulse that no
edge samples has no effect, and a pulse of ``rst_n`` that one edge samples is a
whole reset. A pulse of ``aresetn`` has a lower limit on its length (see
below).

While the core is in reset, ``in_ready``, ``job_ready`` and ``out_valid`` are
low, and every AXI4-Lite access to a ``CORE`` register completes with SLVERR
and no effect. ``ID`` still reads normally. After the core reset every core
register holds its reset value, so the unit is disabled, and the first
access after the reset ends behaves as any later one.

While ``aresetn`` is asserted (from edge j + 2 above) the AXI4-Lite port
accepts nothing (all ready and valid outputs low). A reset of the AXI domain alone changes nothing in the
core: the settings stay, and the sample and job streams carry on without a
change in any east word.

An access to a core register is handed to the core, which performs it three
``clk`` cycles after the ``aclk`` edge at which its request is complete (the
read address, or the later of the write address and data, has transferred),
when the slave is idle then. An access that the core performs at an edge at
which it is in reset (edges j + 3 to k + 2 above) completes with SLVERR and no
effect, and one performed at any other edge completes normally. So with
``rst_n`` first sampled low at ``clk`` edge j, an access whose request is
complete at edge j - 1 or earlier completes with OKAY and its normal effect.

With ``aresetn`` first sampled low at ``aclk`` edge j, an access whose
response has not transferred by edge j + 2 is lost and gets no response. A
write to a core register whose request is complete at ``aclk`` edge j + 1 or
earlier (slave idle) still takes effect in the core, and one complete at edge
j + 2 has no effect.

Every pulse of ``aresetn`` must be sampled low by at least two ``aclk`` edges,
so it must be held low for three ``aclk`` cycles or more. A master in the same
reset domain may raise its valids in the cycle after the first edge that
samples ``aresetn`` high (edge k above). After a pulse that edge j alone
samples, k is j + 1 and the readies are still high in that cycle, so a request
presented then transfers at edge j + 2. It is lost as described above, and the
master waits for a response that never comes. When two or more edges sample
the pulse, the readies are already low when such a master starts, so its
request waits until they rise at edge k + 2 and is answered.

A job that is under way when ``rst_n`` is asserted is not resumed. The job
decoder may go on with the rest of its words after the reset, and the unit
takes them as a job whose ``job_last`` comes early: it is counted in
``JOB_ERRORS.JOB`` and discarded. The unit is disabled after a reset, and jobs
for slots before the next alignment are discarded (see Jobs), so no job of an
earlier fill reaches the buffer, after a reset or after disabling and enabling
again.

Scan
----

With ``test_mode = 1`` the reset synchronizers pass ``rst_n`` and ``aresetn``
through, and with ``scan_en = 1`` every flip-flop shifts from ``scan_in[i]``
to ``scan_out[i]``. The chains, their lengths and their order are in the
integration notes. In functional operation ``scan_en`` and ``test_mode`` are
0.

From release 1.2 the chains also carry the spare flip-flops of the layout,
134 on the ``clk`` chains and 4 on the ``aclk`` chain, so each chain is a few
flip-flops longer. Nothing else changes at the ports.
