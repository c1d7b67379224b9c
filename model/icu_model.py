"""Bit-exact reference model of the interference cancellation unit."""

import argparse
import bisect
import itertools
import random
import sys
from dataclasses import dataclass, field

CYCLES_PER_CHIP = 28
LATENCY_OFFSET = 7
JOB_WORDS = 19
ID_VALUE = 0x49435501
SLOT_LENGTH_RESET = 2560
SLOT_LENGTH_MIN = 256
SLOT_LENGTH_MAX = 3064

# Register map
ID = 0x000
CTRL = 0x004
SLOT_LENGTH = 0x008
STATUS = 0x00C
INPUT_ERRORS = 0x010
JOB_ERRORS = 0x014
USERSLOTS = 0x018
DROPPED_WORDS = 0x01C
SLOT_COUNT = 0x020
COUNTER_CLEAR = 0x024
LATE_CANCEL = 0x028
READ_ONLY = (ID, STATUS, INPUT_ERRORS, JOB_ERRORS, USERSLOTS, DROPPED_WORDS, SLOT_COUNT)
MAPPED = READ_ONLY + (CTRL, SLOT_LENGTH, COUNTER_CLEAR)

# Revisions: eco_a adds aging to the bank arbitration, and eco_ab also the LATE_CANCEL register
REVISIONS = ("base", "eco_a", "eco_ab")


def mapped(revision):
    return MAPPED + (LATE_CANCEL,) if revision == "eco_ab" else MAPPED

OKAY = 0
SLVERR = 2

# Cycles within which an AXI4-Lite access takes effect in the core, counted
# from the cycle in which the bench presents it.  The bench fails any access
# that has not completed within this many cycles, so the model may rely on it.
AXI_WINDOW = 48

# Cycles from a late job to its lane's first word, with the lanes idle.  The
# lane loads in about 20 cycles, and the bench allows for far more.
LATE_START = 120

# Cycles from a late lane's last word to its count in USERSLOTS
LATE_END = 8


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def saturate(value):
    return max(-128, min(127, value))


def pack_fields(fields):
    word = 0
    for index, value in enumerate(fields):
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_fields(word):
    return [signed8(word >> (8 * index)) for index in range(4)]


# Spreading and scrambling

def spreading_factor(code):
    return 4 << min(code, 6)


def ovsf(k):
    return -1 if (k >> 1) & 1 else 1


def bit_sign(bit):
    return -1 if bit else 1


def long_code(x_state, y_state, length):
    x = [(x_state >> b) & 1 for b in range(25)]
    y = [(y_state >> b) & 1 for b in range(25)]
    while len(x) < length:
        i = len(x) - 25
        x.append(x[i + 3] ^ x[i])
        y.append(y[i + 3] ^ y[i + 2] ^ y[i + 1] ^ y[i])
    return x, y


def scrambling(x_state, y_state, length):
    x, y = long_code(x_state, y_state, length + 25)
    c1 = [x[k] ^ y[k] for k in range(length)]
    c2 = [x[k + 4] ^ x[k + 7] ^ x[k + 18] ^ y[k + 4] ^ y[k + 6] ^ y[k + 17] for k in range(length)]
    s_i = [bit_sign(c1[k]) for k in range(length)]
    s_q = [bit_sign(c1[k]) * (-1) ** k * bit_sign(c2[2 * (k // 2)]) for k in range(length)]
    return s_i, s_q


# Jobs

@dataclass
class Job:
    user: int
    parity: int
    sf_code: int = 0
    beta_c: int = 0
    beta_d: int = 0
    delay: int = 0
    x_state: int = 0
    y_state: int = 0
    dpcch: int = 0
    dpdch: list = field(default_factory=lambda: [0] * 12)
    taps: list = field(default_factory=lambda: [[(0, 0)] * 8, [(0, 0)] * 8])

    def words(self):
        header = (self.user & 0xF) | (self.parity & 1) << 4 | (self.sf_code & 7) << 5
        header |= (self.beta_c & 0xF) << 8 | (self.beta_d & 0xF) << 12 | (self.delay & 0x3F) << 16
        words = [header, (self.x_state & 0x1FFFFFF) | (self.y_state & 0x1FFFFFF) << 32, self.dpcch]
        words += list(self.dpdch)
        for antenna in range(2):
            for half in range(2):
                word = 0
                for t in range(4):
                    i, q = self.taps[antenna][4 * half + t]
                    word |= (i & 0xFF) << (16 * t) | (q & 0xFF) << (16 * t + 8)
                words.append(word)
        return words

    @classmethod
    def from_words(cls, words):
        header = words[0]
        taps = [[], []]
        for antenna in range(2):
            for half in range(2):
                word = words[15 + 2 * antenna + half]
                for t in range(4):
                    taps[antenna].append((signed8(word >> (16 * t)), signed8(word >> (16 * t + 8))))
        return cls(user=header & 0xF, parity=header >> 4 & 1, sf_code=header >> 5 & 7,
                   beta_c=header >> 8 & 0xF, beta_d=header >> 12 & 0xF, delay=header >> 16 & 0x3F,
                   x_state=words[1] & 0x1FFFFFF, y_state=words[1] >> 32 & 0x1FFFFFF,
                   dpcch=words[2], dpdch=list(words[3:15]), taps=taps)

    @property
    def first_word(self):
        return self.delay // 2

    def dpdch_symbol(self, m):
        return bit_sign(self.dpdch[m // 64] >> (m % 64) & 1)

    def dpcch_symbol(self, m):
        return bit_sign(self.dpcch >> m & 1)


def unit_chips(job, slot_length):
    """u(k) and v(k) as (re, im) pairs for the slot's chips."""
    sf = spreading_factor(job.sf_code)
    s_i, s_q = scrambling(job.x_state, job.y_state, slot_length)
    u, v = [], []
    for k in range(slot_length):
        dd = ovsf(k) * job.dpdch_symbol(k // sf)
        cc = job.dpcch_symbol(k // 256)
        u.append((dd * s_i[k], dd * s_q[k]))
        v.append((cc * s_i[k], cc * s_q[k]))
    return u, v


def filtered(job, slot_length, antenna, chips=None):
    """Unrounded (yI, yQ) at half-chips n = 0 to 2S + 7."""
    u, v = chips or unit_chips(job, slot_length)
    taps = job.taps[antenna]
    samples = []
    for n in range(2 * slot_length + 8):
        ur = ui = vr = vi = 0
        for m in range(8):
            if (n - m) % 2 or not 0 <= (n - m) // 2 <= slot_length - 1:
                continue
            hr, hi = taps[m]
            k = (n - m) // 2
            ur += hr * u[k][0] - hi * u[k][1]
            ui += hr * u[k][1] + hi * u[k][0]
            vr += hr * v[k][0] - hi * v[k][1]
            vi += hr * v[k][1] + hi * v[k][0]
        samples.append((job.beta_d * ur - job.beta_c * vi, job.beta_d * ui + job.beta_c * vr))
    return samples


def round_sample(value):
    return (value + 128) // 256


def contribution_words(job, slot_length):
    """For each antenna, the S + 4 words (four fields each) at chips W0 + w of the slot."""
    chips = unit_chips(job, slot_length)
    odd = job.delay % 2
    result = []
    for antenna in range(2):
        samples = filtered(job, slot_length, antenna, chips)
        rounded = [(round_sample(i), round_sample(q)) for i, q in samples]

        def at(n):
            return rounded[n] if 0 <= n < len(rounded) else (0, 0)

        words = []
        for w in range(slot_length + 4):
            first, second = at(2 * w - odd), at(2 * w - odd + 1)
            words.append([first[0], first[1], second[0], second[1]])
        result.append(words)
    return result


# Saturating updates

def apply_in_order(value, contributions):
    for c in contributions:
        value = saturate(value - c)
    return value


def field_bounds(value, contributions):
    """[low, high] of sat-subtracting the contributions in any order."""
    positive = [c for c in contributions if c > 0]
    negative = [c for c in contributions if c < 0]
    a = apply_in_order(value, positive + negative)
    b = apply_in_order(value, negative + positive)
    return min(a, b), max(a, b)


def word_bounds(word, contributions):
    """Packed low and high words of a buffered word after a list of contribution words."""
    fields = unpack_fields(word)
    low, high = [], []
    for index in range(4):
        lo, hi = field_bounds(fields[index], [c[index] for c in contributions])
        low.append(lo)
        high.append(hi)
    return pack_fields(low), pack_fields(high)


# Bank arbitration

class BankArbitration:
    """The lanes' side of the twelve bank arbiters, one cycle at a time. Input and readout take every bank that
    they name. Otherwise the lowest requesting lane wins a bank, except that in eco_a and eco_ab an aged lane
    wins over every lane that is not aged, the lowest aged lane first. Each lane counts its consecutive refused
    cycles up to 4 and is aged while the count is 4. A cycle in which it is granted or does not request sets the
    count to 0."""

    AGED = 4

    def __init__(self, lanes, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.aging = revision != "base"
        self.counts = [0] * lanes

    def aged(self, lane):
        return self.aging and self.counts[lane] == self.AGED

    def step(self, requests, io_banks=()):
        """requests maps each requesting lane to its bank. Returns the granted lanes, and counts the cycle."""
        by_bank = {}
        for lane, bank in requests.items():
            by_bank.setdefault(bank, []).append(lane)
        granted = set()
        for bank, lanes in by_bank.items():
            if bank not in io_banks:
                aged = [lane for lane in lanes if self.aged(lane)]
                granted.add(min(aged or lanes))
        for lane in range(len(self.counts)):
            refused = lane in requests and lane not in granted
            self.counts[lane] = min(self.AGED, self.counts[lane] + 1) if refused else 0
        return granted


# Timeline of the unit

@dataclass
class WestWord:
    cycle: int
    data: int
    antenna: int
    slot_start: int


@dataclass
class JobWord:
    cycle: int
    data: int
    last: int
    taken: int = None


# The core performs an access to a core register at the third clk edge after the aclk edge at which its request
# is complete, when the slave is idle.
CORE_ACCESS_DELAY = 3


@dataclass
class CoreReset:
    """rst_n falls in cycle fall and rises in cycle rise, each time between two clk edges, so it is first sampled
    low at edge j = fall + 1 and first sampled high at edge k = rise + 1."""
    fall: int
    rise: int

    @property
    def first_low(self):
        return self.fall + 1

    def ports_low(self, cycle):
        """True if the port readies are low in cycle: from edge j + 2 up to edge k + 2, where they rise."""
        return self.fall + 3 <= cycle <= self.rise + 2

    def refuses(self, edge):
        """True if an access that the core performs at this clk edge gets SLVERR and has no effect: at edges j + 3
        to k + 2, which holds at least one edge for every pulse that an edge samples."""
        return self.first_low + 2 < edge <= self.rise + 3


@dataclass
class AxiReset:
    """aresetn falls in cycle fall and rises in cycle rise, each time between two clk edges. aclk rises at the even
    clk edges, so aresetn is first sampled low at the next even edge, aclk edge j."""
    fall: int
    rise: int

    @property
    def first_low(self):
        return self.fall + 2 - self.fall % 2

    @property
    def first_high(self):
        return self.rise + 2 - self.rise % 2

    def ports_low(self, cycle):
        """True if every AXI4-Lite ready and valid output is low in clk cycle: from aclk edge j + 2 up to aclk
        edge k + 2, where the readies rise."""
        return self.first_low + 4 <= cycle < self.first_high + 4

    def holds(self, complete):
        """True if an access whose request is complete at this clk edge is taken at this reset's fall, from aclk
        edge j to edge j + 2, the last one that takes anything."""
        return self.first_low <= complete <= self.first_low + 4

    def passes(self, complete):
        """True if a core write whose request is complete at this clk edge still takes effect: at aclk edge j + 1
        (clk edge j + 2) or earlier."""
        return complete <= self.first_low + 2


@dataclass
class Access:
    """One AXI4-Lite access.  A race access presents a read of addr and a write of write_addr together."""
    cycle: int
    write: bool
    addr: int
    data: int = 0
    strobe: int = 0xF
    mask: int = 0xFFFFFFFF
    kind: str = "access"
    order: int = 0
    delay: int = 0
    write_addr: int = 0
    effect: int = None
    complete: int = None
    response: int = OKAY
    write_response: int = OKAY
    low: int = 0
    high: int = 0


@dataclass
class Epoch:
    """One alignment: from the enable that started it to the disable or core reset that ended it."""
    enable_cycle: int
    slot_length: int
    align: int = None
    end: int = None
    end_stop: int = None
    end_kind: str = None
    buffer: dict = field(default_factory=dict)

    def due_cycle(self, chip, antenna=0):
        return self.align + CYCLES_PER_CHIP * chip + antenna

    def east_cycle(self, chip, antenna):
        return self.due_cycle(chip + 2 * self.slot_length, antenna) + LATENCY_OFFSET

    def chip_at(self, cycle):
        return (cycle - self.align) // CYCLES_PER_CHIP


@dataclass(eq=False)
class UserSlot:
    job: Job
    epoch: Epoch
    slot: int
    arrival: int
    state: str = "clean"
    words: list = None
    # (chip, antenna) of every dropped word, where the run's placement knows them
    known_drops: set = None

    @property
    def first_chip(self):
        return self.slot * self.epoch.slot_length + self.job.first_word

    @property
    def last_chip(self):
        return self.first_chip + self.epoch.slot_length + 3

    def word_class(self, chip, antenna):
        """'dropped', 'either' or 'applied'.  A late lane issues word w no earlier than w cycles after the job
        and, being idle when the job arrives, no later than LATE_START cycles plus one word a cycle and a
        refusal a chip period; the drop limit may lag the chip timer by a chip."""
        if self.state == "clean":
            return "applied"
        if self.state == "doomed":
            return "dropped"
        if self.known_drops is not None:
            return "dropped" if (chip, antenna) in self.known_drops else "applied"
        index = 2 * (chip - self.first_chip) + antenna
        fast = self.arrival + index
        slow = self.arrival + LATE_START + index * 15 // 14 + 2
        S = self.epoch.slot_length
        if chip < self.epoch.chip_at(fast) - 2 * S + 1:
            return "dropped"
        if chip >= self.epoch.chip_at(slow) - 2 * S + 3:
            return "applied"
        return "either"

    def classify(self):
        S = self.epoch.slot_length
        if self.known_drops is not None:
            self.definite_drops = len(self.known_drops)
            self.either_words = 0
            self.state = "late" if self.known_drops else "clean"
            return
        if self.epoch.chip_at(self.arrival) <= (self.slot + 1) * S + S // 2:
            return
        self.state = "unknown"
        kinds = [self.word_class(chip, antenna) for chip in range(self.first_chip, self.last_chip + 1)
                 for antenna in range(2)]
        self.definite_drops = kinds.count("dropped")
        self.either_words = kinds.count("either")
        if self.definite_drops == len(kinds):
            self.state = "doomed"
        elif self.definite_drops:
            self.state = "late"
        elif self.either_words:
            raise Ambiguous(f"user-slot of user {self.job.user} at {self.arrival} may or may not drop a word")
        else:
            self.state = "clean"

    @property
    def earliest_done(self):
        # one word a cycle at most
        return self.arrival + 2 * (self.epoch.slot_length + 4)

    @property
    def latest_done(self):
        # every word is written or dropped before the readout of its chip, and a late lane, idle when its job
        # came, has issued its last word by the slow bound of word_class
        readout = self.epoch.due_cycle(self.last_chip + 2 * self.epoch.slot_length)
        if self.state != "late":
            return readout
        return min(readout, self.arrival + LATE_START + (2 * self.epoch.slot_length + 7) * 15 // 14 + 2 + LATE_END)

    @property
    def likely_done(self):
        start = max(self.arrival, self.epoch.due_cycle(self.last_chip + 2))
        return min(self.latest_done, start + 4000)


class Ambiguous(Exception):
    pass


class Icu:
    """Port-level behaviour of one run.  The sample and job streams, the register accesses and the core resets go
    in; east words and the outcome of every access come out.  Where the interface leaves a time open, the model
    keeps a range, and a run whose outcome would depend on it raises Ambiguous."""

    def __init__(self, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.west = []
        self.job_words = []
        self.accesses = []
        self.core_resets = []
        self.axi_resets = []
        # A run may place its lanes by the design's own timing, which the interface leaves open. The placement
        # then gives every dropped word, the order of the updates of chosen words, and the edge, lane and user of
        # every drop.
        self.placement = None
        self.orders = {}
        self.drop_events = None

    def solve(self, end_cycle):
        self.end_cycle = end_cycle
        self.west.sort(key=lambda w: w.cycle)
        self.job_words.sort(key=lambda w: w.cycle)
        self.accesses.sort(key=lambda a: a.cycle)
        self._registers()
        self._epochs()
        self._inputs()
        self._jobs()
        self._reads()

    def performed(self, access):
        """First and last clk edge at which the core may perform an access: exactly where the run fixes the edge
        that completes its request, otherwise anywhere in the bench's window."""
        if access.complete is not None:
            edge = access.complete + CORE_ACCESS_DELAY
            return edge, edge
        return access.cycle + CORE_ACCESS_DELAY, access.cycle + AXI_WINDOW

    def core_refuses(self, access):
        """True if a core reset refuses the access, False if the core serves it."""
        first, last = self.performed(access)
        outcomes = {any(r.refuses(edge) for r in self.core_resets) for edge in range(first, last + 1)}
        if len(outcomes) > 1:
            raise Ambiguous(f"access presented at {access.cycle} performed next to a core reset")
        return outcomes.pop()

    def reaches_core(self, access):
        """True if a write whose response an AXI reset cuts off still takes effect."""
        resets = [r for r in self.axi_resets if access.complete is not None and r.holds(access.complete)]
        if len(resets) != 1:
            raise ValueError(f"write at {access.cycle} is not placed at an AXI reset")
        return resets[0].passes(access.complete)

    def registers_cycle(self, edge):
        """The model resets the core registers at the fall of rst_n, which the core does only at edge j + 3, so an
        access performed at edge j + 2 or earlier sees them as they were then."""
        for r in self.core_resets:
            if r.fall < edge <= r.first_low + 2:
                return r.fall
        return edge

    # Register writes

    def _registers(self):
        self.settings = [(-1, 0, SLOT_LENGTH_RESET)]
        self.controls = []
        self.clears = []
        self.late_clears = []
        self.state = dict(enabled=0, slot_length=SLOT_LENGTH_RESET)
        events = [(r.fall, 0, r) for r in self.core_resets]
        events += [(a.cycle, 1, a) for a in self.accesses]
        for cycle, kind, item in sorted(events, key=lambda e: e[:2]):
            if kind == 0:
                if self.state["enabled"]:
                    self.controls.append((cycle, cycle, "disable", "reset"))
                self.state = dict(enabled=0, slot_length=SLOT_LENGTH_RESET)
                self.clears.append((cycle, cycle))
            elif item.kind == "race":
                item.write_response = self._write(item.write_addr, item.data, item.strobe, item)
            elif item.write and item.kind == "lost":
                # the response is lost with the AXI domain's state
                if self.reaches_core(item):
                    self._write(item.addr, item.data, item.strobe, item)
                item.response = None
            elif item.write:
                item.response = self._write(item.addr, item.data, item.strobe, item)
            self.settings.append((cycle, self.state["enabled"], self.state["slot_length"]))

    def _write(self, addr, data, strobe, access):
        if addr not in mapped(self.revision) or addr in READ_ONLY or self.core_refuses(access):
            return SLVERR
        if addr == LATE_CANCEL:
            if strobe & 1 and data & 1:
                self.late_clears.append(self.performed(access))
            return OKAY
        cycle, effect = access.cycle, access.effect
        span = (cycle, cycle + AXI_WINDOW)
        enabled = self.state["enabled"]
        if addr == CTRL:
            if strobe & 1:
                value = data & 1
                if value and not enabled:
                    if effect is not None:
                        span = (effect, effect)
                    self.controls.append(span + ("enable", self.state["slot_length"]))
                elif enabled and not value:
                    self.controls.append(span + ("disable", "write"))
                self.state["enabled"] = value
        elif addr == SLOT_LENGTH:
            mask = (0xFF if strobe & 1 else 0) | (0xF00 if strobe & 2 else 0)
            value = (self.state["slot_length"] & ~mask | data & mask) & 0xFFF
            if enabled or not SLOT_LENGTH_MIN <= value <= SLOT_LENGTH_MAX:
                return SLVERR
            self.state["slot_length"] = value
        elif addr == COUNTER_CLEAR:
            self.clears.append(span)
        return OKAY

    def settings_at(self, cycle):
        index = bisect.bisect_left([s[0] for s in self.settings], cycle) - 1
        return self.settings[index][1:]

    # Alignment

    def _epochs(self):
        self.epochs = []
        current = None
        for start, stop, kind, value in self.controls:
            if kind == "enable":
                current = Epoch(enable_cycle=stop, slot_length=value)
                self.epochs.append(current)
                for word in self.west:
                    if word.antenna or not word.slot_start or word.cycle < start:
                        continue
                    if word.cycle <= stop and start != stop:
                        raise Ambiguous(f"aligning word at {word.cycle} within the enable's window")
                    current.align = word.cycle
                    break
            elif current is not None:
                current.end, current.end_stop, current.end_kind = start, stop, value
                current = None
        for epoch in self.epochs:
            if epoch.end is None:
                epoch.end = epoch.end_stop = self.end_cycle + 1
            if epoch.align is not None and epoch.align >= epoch.end:
                epoch.align = None
        self.epochs = [epoch for epoch in self.epochs if epoch.align is not None]

    def epoch_at(self, cycle):
        for epoch in self.epochs:
            if epoch.align < cycle < epoch.end:
                return epoch
        return None

    # West port

    def _inputs(self):
        self.timing_errors = []
        self.slot_errors = []
        by_cycle = {w.cycle: w for w in self.west}
        for epoch in self.epochs:
            S = epoch.slot_length
            stop = min(epoch.end, self.end_cycle)
            expected = set()
            chip = 0
            while epoch.due_cycle(chip, 1) < stop:
                for antenna in range(2):
                    cycle = epoch.due_cycle(chip, antenna)
                    expected.add(cycle)
                    word = by_cycle.get(cycle)
                    if word is not None and word.antenna == antenna:
                        epoch.buffer[chip, antenna] = word.data
                        if antenna == 0 and word.slot_start != (chip % S == 0):
                            self.slot_errors.append(cycle)
                    else:
                        epoch.buffer[chip, antenna] = 0
                        self.timing_errors.append(cycle)
                chip += 1
            for word in self.west:
                if epoch.align < word.cycle < stop and word.cycle not in expected:
                    self.timing_errors.append(word.cycle)
            if epoch.end_kind == "write":
                for cycle in self.timing_errors + self.slot_errors:
                    if epoch.end - 2 <= cycle <= epoch.end_stop:
                        raise Ambiguous(f"input error at {cycle} while the unit is being disabled")
        self.timing_errors.sort()
        self.slot_errors.sort()

    # Job stream

    def _job_transfers(self):
        """The bench holds a job word until job_ready is high, and presents the next one no earlier than the
        cycle after it."""
        previous = -1
        for entry in self.job_words:
            cycle = max(entry.cycle, previous + 1)
            for r in self.core_resets:
                if r.ports_low(cycle):
                    cycle = r.rise + 3
            entry.taken = cycle
            previous = cycle

    def _jobs(self):
        self.job_errors = []
        self.userslots = []
        self._job_transfers()
        words = []
        previous = -1
        for entry in self.job_words:
            # words up to the one taken at the edge on which job_ready falls are lost with the reset
            if any(previous <= r.fall + 2 < entry.taken for r in self.core_resets):
                words = []
            previous = entry.taken
            words.append(entry)
            if entry.last:
                self._job(words)
                words = []
        if self.placement is not None:
            self.placement.place(self)
            for u in self.userslots:
                self._settle(u)
        for u in self.userslots:
            if u.state not in ("doomed", "cut"):
                u.words = contribution_words(u.job, u.epoch.slot_length)

    def _job(self, words):
        cycle = words[-1].taken
        if len(words) != JOB_WORDS:
            self.job_errors.append(cycle)
            return
        job = Job.from_words([w.data for w in words])
        epoch = self.epoch_at(cycle)
        if epoch is None:
            if any(e.align - 4 <= cycle <= e.align + 4 for e in self.epochs):
                raise Ambiguous(f"job ending at {cycle} next to an alignment")
            self.job_errors.append(cycle)
            return
        S = epoch.slot_length
        chip = epoch.chip_at(cycle)
        current = chip // S
        into = cycle - epoch.due_cycle(current * S)
        if into < 8 or epoch.due_cycle((current + 1) * S) - cycle < 4:
            raise Ambiguous(f"job ending at {cycle} next to a slot boundary")
        slot = current - 1 if current % 2 != job.parity else current - 2
        if slot < 0:
            self.job_errors.append(cycle)
            return
        # an overrun is decided when the first word transfers, however long the job takes after it
        first = words[0].taken
        for other in self.userslots:
            if other.job.user != job.user or other.job.parity != job.parity or other.epoch is not epoch:
                continue
            if first < other.earliest_done:
                self.job_errors.append(cycle)
                return
            if first < other.likely_done:
                raise Ambiguous(f"job of user {job.user} from {first} may overrun the one at {other.arrival}")
        u = UserSlot(job=job, epoch=epoch, slot=slot, arrival=cycle)
        if self.placement is None:
            self._settle(u)
        self.userslots.append(u)

    def _settle(self, u):
        u.classify()
        epoch = u.epoch
        if epoch.end_kind is not None and u.arrival <= epoch.end_stop and u.likely_done >= epoch.end - 40:
            # disabling or a core reset stops the lanes; the bench must not see a word of it before
            if epoch.east_cycle(u.first_chip, 0) <= epoch.end_stop:
                raise Ambiguous(f"user-slot of user {u.job.user} at {u.arrival} in flight at the end of an alignment")
            u.state = "cut"

    # East stream

    def east(self):
        """Expected east words in order of their cycles."""
        result = []
        for epoch in self.epochs:
            covering = {}
            for u in self.userslots:
                if u.epoch is epoch and u.state not in ("doomed", "cut"):
                    for chip in range(u.first_chip, u.last_chip + 1):
                        covering.setdefault(chip, []).append(u)
            chip = 0
            while True:
                cycles = [epoch.east_cycle(chip, antenna) for antenna in range(2)]
                if epoch.end_kind == "reset":
                    # out_valid is low from the second edge after the one that first samples rst_n low
                    if any(epoch.end + 2 < c <= epoch.end_stop + 2 for c in cycles):
                        raise Ambiguous(f"east word next to the core reset at {epoch.end}")
                    if cycles[0] > epoch.end + 2:
                        break
                elif cycles[1] > epoch.end_stop:
                    break
                if cycles[1] >= self.end_cycle or (chip, 1) not in epoch.buffer:
                    break
                for antenna in range(2):
                    if epoch.end_kind == "reset" and cycles[antenna] > epoch.end + 2:
                        break
                    optional = epoch.end_kind == "write" and cycles[antenna] >= epoch.end
                    result.append(self._east_word(epoch, chip, antenna, covering.get(chip, []), optional))
                chip += 1
        return result

    def _east_word(self, epoch, chip, antenna, users, optional):
        west = epoch.buffer[chip, antenna]
        applied, either = [], []
        for u in users:
            word = u.words[antenna][chip - u.first_chip]
            kind = u.word_class(chip, antenna)
            if kind == "applied":
                applied.append(word)
            elif kind == "either":
                either.append((u, word))
        if len({id(u) for u, _ in either}) > 1:
            raise Ambiguous(f"chip {chip} has words of two late user-slots")
        low, high = word_bounds(west, applied)
        order = self.orders.get((epoch.align, chip, antenna))
        if order is not None:
            writers = [u for u in users if u.word_class(chip, antenna) == "applied"]
            if either or sorted(map(id, order)) != sorted(map(id, writers)):
                raise ValueError(f"order of chip {chip} antenna {antenna} does not name its writers")
            fields = unpack_fields(west)
            for index in range(4):
                fields[index] = apply_in_order(fields[index],
                                               [u.words[antenna][chip - u.first_chip][index] for u in order])
            low = high = pack_fields(fields)
        entry = dict(cycle=epoch.east_cycle(chip, antenna), chip=chip, antenna=antenna,
                     slot_start=int(antenna == 0 and chip % epoch.slot_length == 0),
                     west_cycle=epoch.due_cycle(chip, antenna), low=low, high=high, optional=optional,
                     users=users, alt=None, epoch=epoch)
        if either:
            entry["alt"] = word_bounds(west, applied + [w for _, w in either])
        return entry

    # Register reads

    def _last_clear(self, cycle):
        started = [clear for clear in self.clears if clear[0] < cycle]
        return max(started) if started else None

    def _counter(self, events, cycle):
        clear = self._last_clear(cycle)
        if clear is None:
            return bisect.bisect_left(events, cycle)
        if any(clear[0] - 2 <= e <= clear[1] for e in events):
            raise Ambiguous(f"counter event during the clear at {clear[0]}")
        return bisect.bisect_left(events, cycle) - bisect.bisect_right(events, clear[0])

    def _userslot_counts(self, cycle):
        clear = self._last_clear(cycle)
        clean, dropped = [0, 0], [0, 0]
        for u in self.userslots:
            if u.arrival >= cycle:
                continue
            # a user-slot that is sure to complete after the clear is counted as usual
            if clear is not None and u.arrival < clear[1] and (
                    u.state not in ("clean", "late") or u.earliest_done <= clear[1] + 2):
                if u.likely_done > clear[0] - 2:
                    raise Ambiguous(f"user-slot at {u.arrival} in flight during a counter clear")
                continue
            if u.state == "doomed":
                raise Ambiguous("doomed user-slots are counted by the bench's own check")
            if u.state == "cut":
                clean[1] += 1
                dropped[1] += 1
                continue
            counter = clean if u.state == "clean" else dropped
            counter[1] += 1
            if cycle >= u.latest_done:
                counter[0] += 1
        return clean, dropped

    def _dropped_words(self, cycle):
        low = high = 0
        clear = self._last_clear(cycle)
        for u in self.userslots:
            if u.arrival >= cycle or clear is not None and u.arrival < clear[1]:
                continue
            if u.state == "doomed":
                raise Ambiguous("doomed user-slots are counted by the bench's own check")
            if u.state == "late":
                if cycle < u.latest_done:
                    raise Ambiguous("dropped words read while a late user-slot runs")
                low += u.definite_drops
                high += u.definite_drops + u.either_words
            elif u.state == "cut":
                high += 2 * (u.epoch.slot_length + 4)
        return low, high

    def register_value(self, addr, cycle):
        """(low, high) of a register as sampled in one cycle."""
        enabled, slot_length = self.settings_at(cycle)
        if addr == ID:
            return ID_VALUE, ID_VALUE
        if addr == CTRL:
            return enabled, enabled
        if addr == SLOT_LENGTH:
            return slot_length, slot_length
        if addr == COUNTER_CLEAR:
            return 0, 0
        if addr == INPUT_ERRORS:
            value = min(0xFFFF, self._counter(self.timing_errors, cycle))
            value |= min(0xFFFF, self._counter(self.slot_errors, cycle)) << 16
            return value, value
        if addr == JOB_ERRORS:
            value = min(0xFFFF, self._counter(self.job_errors, cycle))
            return value, value
        if addr == USERSLOTS:
            clean, dropped = self._userslot_counts(cycle)
            return clean[0] | dropped[0] << 16, clean[1] | dropped[1] << 16
        if addr == DROPPED_WORDS:
            return self._dropped_words(cycle)
        if addr == LATE_CANCEL:
            value = self._late_cancel(cycle)
            return value, value
        epoch = self.epoch_at(cycle)
        if addr == SLOT_COUNT:
            if epoch is None:
                if any(e.align < cycle for e in self.epochs) and not any(
                        e.end_kind == "reset" and e.end < cycle for e in self.epochs):
                    raise Ambiguous("slot count read after a disable")
                return 0, 0
            value = epoch.chip_at(cycle) // epoch.slot_length + 1
            return value, value
        if addr == STATUS:
            aligned = epoch is not None
            filled = aligned and cycle > epoch.due_cycle(2 * epoch.slot_length) + 2
            certain = sum(u.arrival + 6 <= cycle < u.earliest_done for u in self.userslots if u.state != "doomed")
            maybe = sum(u.arrival <= cycle < u.latest_done for u in self.userslots)
            low = enabled | aligned << 1 | filled << 2
            if certain == maybe == 1:
                return low | 0x100, low | 0x100
            if maybe == 0:
                return low, low
            return low | (0x100 if certain else 0), low | 0x1F00
        raise KeyError(addr)

    def _late_cancel(self, cycle):
        """LATE_CANCEL before edge cycle: LATE in bit 0 and USER in bits 4:1. Every drop sets LATE, and USER takes
        the user of the lowest lane among the drops of the edge at which LATE rises. A clear performed at an edge
        with a drop leaves LATE set and USER at the drop's user. rst_n clears both when the core enters reset."""
        if self.drop_events is None:
            if any(u.state in ("late", "doomed", "cut") and u.arrival < cycle for u in self.userslots):
                raise Ambiguous("late-cancel status of drops that the run does not place")
            drops = []
        else:
            drops = self.drop_events
        edges = {}

        def at(edge):
            return edges.setdefault(edge, dict(drops=[], clear=False, reset=False))

        for edge, lane, user in drops:
            at(edge)["drops"].append((lane, user))
        for first, last in self.late_clears:
            if first != last and (first < cycle <= last or any(first <= e <= last for e, _, _ in drops)):
                raise Ambiguous(f"late-cancel clear between edges {first} and {last}")
            at(first)["clear"] = True
        for r in self.core_resets:
            # the core is in reset from edge j + 3
            at(r.first_low + 3)["reset"] = True
        late, user = 0, 0
        for edge in sorted(e for e in edges if e < cycle):
            event = edges[edge]
            if event["reset"]:
                late, user = 0, 0
            elif event["drops"] and (not late or event["clear"]):
                late, user = 1, min(event["drops"])[1]
            elif event["clear"]:
                late, user = 0, 0
        return late | user << 1

    def value_range(self, addr, cycle):
        """(low, high) over the cycles in which a read presented at cycle may sample the register."""
        values = [self.register_value(addr, c) for c in range(cycle, cycle + AXI_WINDOW + 1)]
        if addr == LATE_CANCEL and len(set(values)) > 1:
            raise Ambiguous(f"LATE_CANCEL changes while a read from {cycle} is under way")
        return min(v[0] for v in values), max(v[1] for v in values)

    def _reads(self):
        for a in self.accesses:
            if a.write and a.kind != "race":
                continue
            if a.kind == "cut":
                a.response = None
                continue
            if a.addr not in mapped(self.revision) or a.addr != ID and self.core_refuses(a):
                a.response = SLVERR
                a.low = a.high = 0
                a.mask = 0
                continue
            a.response = OKAY
            if a.kind in ("probe", "late", "lost"):
                continue
            if a.kind == "race":
                value = self.register_value(a.addr, a.cycle)
            elif a.complete is not None:
                value = self.register_value(a.addr, self.registers_cycle(self.performed(a)[0]))
            else:
                value = self.value_range(a.addr, a.cycle)
            a.low, a.high = value[0] & a.mask, value[1] & a.mask


# Self-test

def _check(condition, text):
    if not condition:
        raise AssertionError(text)


def check_scrambling():
    # x = 1 at chip 0 only, y all zero: x(25) = x(3) ^ x(0) = 1, x(47) = x(25) ^ x(22) = 1,
    # x(50) = x(28) ^ x(25) = 1; c2(18) = x(22) ^ x(25) ^ x(36) = 1
    x, y = long_code(1, 0, 60)
    _check([k for k in range(51) if x[k]] == [0, 25, 47, 50], f"x sequence {[k for k in range(51) if x[k]]}")
    _check(not any(y), "y from zero stays zero")
    s_i, s_q = scrambling(1, 0, 30)
    _check(s_i[0] == -1 and s_i[1] == 1 and s_i[24] == 1 and s_i[25] == -1, "sI from c1")
    _check(s_q[18] == -1 and s_q[19] == 1, f"sQ at 18 and 19: {s_q[18]}, {s_q[19]}")
    _check(s_q[16] == 1 and s_q[17] == -1, f"sQ at 16 and 17: {s_q[16]}, {s_q[17]}")

    # y = 1 at chip 0 only: y(25) = y(3) ^ y(2) ^ y(1) ^ y(0) = 1, then zero until y(47) to y(50),
    # which each take y(25) once
    x, y = long_code(0, 1, 60)
    _check([k for k in range(52) if y[k]] == [0, 25, 47, 48, 49, 50], f"y sequence {[k for k in range(52) if y[k]]}")


def check_ovsf():
    # C(SF, SF/4) is + + - - repeating
    _check([ovsf(k) for k in range(8)] == [1, 1, -1, -1, 1, 1, -1, -1], "ovsf")
    _check([spreading_factor(c) for c in range(8)] == [4, 8, 16, 32, 64, 128, 256, 256], "spreading factors")


def check_filter():
    # Zero codes give u(0) = 1 + j.  With h(0) = 100, h(1) = -50 + 30j and beta_d = 15, n = 0 gives
    # yI = yQ = 1500, rounded 6; n = 1 gives (-50 + 30j)(1 + j) = -80 - 20j, so -1200 and -300,
    # rounded -5 and -1
    taps = [[(100, 0), (-50, 30)] + [(0, 0)] * 6, [(0, 0)] * 8]
    job = Job(user=0, parity=0, beta_d=15, beta_c=0, taps=taps)
    words = contribution_words(job, 256)
    _check(words[0][0] == [6, 6, -5, -1], f"first word {words[0][0]}")
    _check(words[1][0] == [0, 0, 0, 0], "antenna 1 without taps")
    job.delay = 1
    words = contribution_words(job, 256)
    _check(words[0][0] == [0, 0, 6, 6] and words[0][1][:2] == [-5, -1], f"odd offset {words[0][:2]}")

    # DPCCH alone: v(0) = 1 + j, beta_c = 10, h(0) = 100 gives yI = -1000 and yQ = 1000
    job = Job(user=0, parity=0, beta_d=0, beta_c=10, taps=[[(100, 0)] + [(0, 0)] * 7, [(0, 0)] * 8])
    words = contribution_words(job, 256)
    _check(words[0][0][:2] == [round_sample(-1000), round_sample(1000)] == [-4, 4], f"dpcch {words[0][0]}")

    # The last tap alone reaches the last word's first field only at an odd offset
    job = Job(user=0, parity=0, beta_d=15, delay=3, taps=[[(0, 0)] * 7 + [(100, 0)], [(0, 0)] * 8])
    words = contribution_words(job, 256)[0]
    _check(words[-1][:2] != [0, 0] and words[-1][2:] == [0, 0], f"last word {words[-1]}")
    job.delay = 2
    words = contribution_words(job, 256)[0]
    _check(words[-1] == [0, 0, 0, 0] and words[-2][2:] != [0, 0], f"last words {words[-2:]}")

    # Rounding and range
    _check([round_sample(v) for v in (127, 128, -128, -129, 30720, -30720)] == [0, 1, 0, -1, 120, -120], "rounding")
    worst = Job(user=0, parity=0, beta_c=15, beta_d=15, taps=[[(-128, -128)] * 8] * 2)
    for words in contribution_words(worst, 256):
        _check(all(-120 <= f <= 120 for word in words for f in word), "rounded range")


def check_saturation():
    # -100 with +60 and -50 gives -78 (positive first) or -110
    _check(apply_in_order(-100, [60, -50]) == -78 and apply_in_order(-100, [-50, 60]) == -110, "orders")
    _check(field_bounds(-100, [60, -50]) == (-110, -78), "saturation bound")
    _check(field_bounds(10, [3, -4, 5]) == (6, 6), "exact without saturation")
    rng = random.Random(7)
    for _ in range(400):
        value = rng.randint(-128, 127)
        contributions = [rng.randint(-120, 120) for _ in range(rng.randint(1, 4))]
        low, high = field_bounds(value, contributions)
        for order in itertools.permutations(contributions):
            result = apply_in_order(value, order)
            _check(low <= result <= high, f"{value} {order} gives {result} outside {low}..{high}")


def check_job_words():
    rng = random.Random(11)
    job = Job(user=9, parity=1, sf_code=7, beta_c=3, beta_d=12, delay=45, x_state=0x1ABCDEF, y_state=0x0123456,
              dpcch=0xFEDCBA9876543210, dpdch=[rng.getrandbits(64) for _ in range(12)],
              taps=[[(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(8)] for _ in range(2)])
    _check(Job.from_words(job.words()) == job, "job words")
    _check(job.words()[0] == 9 | 1 << 4 | 7 << 5 | 3 << 8 | 12 << 12 | 45 << 16, "header")
    _check(job.words()[16] & 0xFFFF == (job.taps[0][4][0] & 0xFF) | (job.taps[0][4][1] & 0xFF) << 8, "tap 4")


CHECKS = [check_scrambling, check_ovsf, check_filter, check_saturation, check_job_words]


def self_test():
    for check in CHECKS:
        check()
    print("model self-test passed")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args(argv)
    if args.self_test:
        self_test()
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
