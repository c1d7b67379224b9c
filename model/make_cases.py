"""Writes the testbench's vectors, one folder a run, into tests/cases, and the sustained run into build/."""

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.icu_model import (  # noqa: E402
    CORE_ACCESS_DELAY, CTRL, COUNTER_CLEAR, CYCLES_PER_CHIP, DROPPED_WORDS, ID, ID_VALUE, INPUT_ERRORS, JOB_ERRORS,
    JOB_WORDS, LATE_CANCEL, REVISIONS,
    SLOT_COUNT, SLOT_LENGTH, LATE_START, OKAY, SLOT_LENGTH_MAX, SLOT_LENGTH_MIN, SLOT_LENGTH_RESET, SLVERR, STATUS,
    USERSLOTS, Access,
    AxiReset, BankArbitration, CoreReset, Icu, Job, JobWord, UserSlot, WestWord, apply_in_order,
    contribution_words, pack_fields, saturate, spreading_factor, unpack_fields)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SUSTAINED_CASES = ROOT / "build" / "icu" / "cases"
HEADER = "// made by model/make_cases.py"

# Operation kinds, as the bench decodes them
OP_WRITE = 1
OP_READ = 2
OP_RACE = 3
OP_PROBE = 4
OP_WAIT_CORE = 5
OP_WAIT_AXI = 6
OP_RECORD = 7
OP_LATE = 8
OP_RESET_READ = 9
OP_LANES = 10
OP_LOST_READ = 11
OP_LOST_WRITE = 12
OP_CUT_READ = 13
OP_TIMED_WRITE = 14

# Parameter words
PARAMS = ["slot_length", "west", "jobs", "east", "alt", "ops", "userslots", "end", "release", "monitor",
          "core_reset", "core_release", "axi_reset", "axi_release", "figures", "slots",
          "late_definite", "late_doomed", "late_words", "late_clean", "late_dropped", "late_job_errors",
          "core_fall", "core_rise", "fall_west", "fall_job", "axi_fall", "axi_rise", "axi_write", "pulse_fall",
          "pulse_rise", "axi_pulse_fall", "axi_pulse_rise"]

RELEASE = 10
NO_WEST = 0xFFFF

# The interface leaves open when a CTRL write takes effect. In this design, a write presented on an aclk edge in
# cycle w applies to the west words from cycle w + 4 on, and west_gaps places its enable by it.
ENABLE_DELAY = 4

# A lane of this design issues its first word 20 cycles after its job's last word, when it is idle. Only the
# placement of the late jobs in the late run relies on it.
LANE_LEAD = 20

# Slots whose USERSLOTS the bench can record
SLOT_MAX = 16


def aclk_transfer(cycle):
    """Edge at which an access that the bench starts at cycle transfers its request, the slave being idle. The
    bench raises the valids after the first aclk edge (an even clk edge) at or after cycle, and the readies are
    high at the next aclk edge."""
    return cycle + cycle % 2 + 2


class Case:
    def __init__(self, name, seed, slot_length, revision="base"):
        self.name = name
        self.rng = random.Random(seed)
        self.S = slot_length
        self.revision = revision
        self.icu = Icu(revision)
        self.ops = []
        self.param = dict.fromkeys(PARAMS, 0)
        self.param.update(slot_length=slot_length, release=RELEASE, monitor=RELEASE + 6)
        self.signal = {}
        self.job_free = 0
        self.records = []

    # Register accesses

    def write(self, cycle, addr, data, strobe=0xF, order=0, delay=0):
        access = Access(cycle=cycle, write=True, addr=addr, data=data, strobe=strobe, order=order, delay=delay)
        self.icu.accesses.append(access)
        self.ops.append(access)
        return access

    def timed_write(self, complete, addr, data, strobe=0xF):
        """A write whose address and data the idle slave takes together at aclk edge complete."""
        cycle = complete - 2 - (complete - 2) % 2
        if complete % 2 or aclk_transfer(cycle) != complete:
            raise ValueError(f"{self.name}: no aclk edge at {complete}")
        access = Access(cycle=cycle, write=True, addr=addr, data=data, strobe=strobe, kind="timed", complete=complete)
        self.icu.accesses.append(access)
        self.ops.append(access)
        return access

    def read(self, cycle, addr, mask=0xFFFFFFFF, delay=0, kind="access"):
        access = Access(cycle=cycle, write=False, addr=addr, mask=mask, delay=delay, kind=kind)
        self.icu.accesses.append(access)
        self.ops.append(access)
        return access

    def race(self, cycle, read_addr, write_addr, data):
        access = Access(cycle=cycle, write=False, addr=read_addr, write_addr=write_addr, data=data, kind="race")
        self.icu.accesses.append(access)
        self.ops.append(access)
        return access

    def special(self, cycle, kind, data=0):
        self.ops.append(dict(cycle=cycle, kind=kind, data=data))

    def start(self, align=300):
        self.write(40, SLOT_LENGTH, self.S)
        self.write(120, CTRL, 1)
        return align

    # West stream

    def noise(self, sigma):
        return [round(self.rng.gauss(0, sigma)) for _ in range(4)]

    def embed(self, job, slot, S, key=0):
        """Adds a user's regenerated signal to the samples that the stream will carry."""
        words = contribution_words(job, S)
        base = slot * S + job.first_word
        for antenna in range(2):
            for w, fields in enumerate(words[antenna]):
                total = self.signal.setdefault((key, base + w, antenna), [0, 0, 0, 0])
                for index in range(4):
                    total[index] += fields[index]

    def sample(self, chip, antenna, sigma, key=0):
        total = self.signal.get((key, chip, antenna), [0, 0, 0, 0])
        return pack_fields([saturate(t + n) for t, n in zip(total, self.noise(sigma))])

    def stream(self, align, S, chips, value, skip=(), moved=None, slot_marks=None):
        """Words of chips 0 to chips - 1 in their due cycles, less skip, with moved ones shifted."""
        moved = moved or {}
        for chip in range(chips):
            for antenna in range(2):
                if (chip, antenna) in skip:
                    continue
                cycle = align + CYCLES_PER_CHIP * chip + antenna + moved.get((chip, antenna), 0)
                mark = int(antenna == 0 and chip % S == 0)
                if slot_marks is not None:
                    mark = slot_marks.get((chip, antenna), mark)
                self.icu.west.append(WestWord(cycle, value(chip, antenna), antenna, mark))

    # Job stream

    def job_cycle(self, align, chip, phase=12):
        return align + CYCLES_PER_CHIP * chip + phase

    def send(self, job, last_cycle, gaps=0, words=None):
        """Sends a job so that its last word is presented in last_cycle; gaps idle cycles go inside it."""
        words = words if words is not None else job.words()
        count = len(words)
        slots = list(range(count + gaps))
        idle = set(self.rng.sample(range(1, count + gaps - 1), gaps)) if gaps else set()
        cycles = [c for c in slots if c not in idle]
        first = last_cycle - cycles[-1]
        if first <= self.job_free:
            raise ValueError(f"{self.name}: job at {last_cycle} overlaps the one before")
        for index, word in enumerate(words):
            self.icu.job_words.append(JobWord(first + cycles[index], word, int(index == count - 1)))
        self.job_free = last_cycle
        return last_cycle

    def send_spread(self, job, first_cycle, last_cycle):
        """Sends a job's words evenly spaced from first_cycle to last_cycle, with job_valid low between them."""
        words = job.words()
        if first_cycle <= self.job_free:
            raise ValueError(f"{self.name}: job from {first_cycle} overlaps the one before")
        step = (last_cycle - first_cycle) / (len(words) - 1)
        for index, word in enumerate(words):
            self.icu.job_words.append(JobWord(first_cycle + round(index * step), word, int(index == len(words) - 1)))
        self.job_free = last_cycle
        return last_cycle

    def job_times(self, align, first_chip, last_chip, count):
        """count last-word cycles spread over the chips, none in the first or last cycles of a chip."""
        span = (last_chip - first_chip) * CYCLES_PER_CHIP
        spacing = span / max(1, count - 1)
        result = []
        for index in range(count):
            cycle = align + CYCLES_PER_CHIP * first_chip + round(index * spacing) + self.rng.randint(-6, 6)
            if result:
                cycle = max(cycle, result[-1] + 24)
            phase = (cycle - align) % CYCLES_PER_CHIP
            if phase < 4:
                cycle += 4 - phase
            elif phase > 24:
                cycle += CYCLES_PER_CHIP + 4 - phase
            result.append(cycle)
        return result

    # Output

    def solve(self, end):
        self.param["end"] = end
        self.icu.west = [w for w in self.icu.west if w.cycle < end]
        self.icu.solve(end)
        self.east = self.icu.east()

    def write_files(self, root=None):
        icu = self.icu
        if len(icu.west) >= NO_WEST:
            raise ValueError(f"{self.name}: {len(icu.west)} west words, more than the bench indexes")
        folder = Path(root or CASES) / self.name
        folder.mkdir(parents=True, exist_ok=True)

        west_index = {}
        lines = []
        seen = set()
        for index, word in enumerate(icu.west):
            if word.cycle in seen:
                raise ValueError(f"{self.name}: two west words in cycle {word.cycle}")
            seen.add(word.cycle)
            west_index[word.cycle, word.antenna] = index
            lines.append(f"{word.cycle:08x}{word.slot_start << 1 | word.antenna:01x}{word.data:08x}")
        self._file(folder / "west.hex", lines)
        self.param["west"] = len(lines)

        # the west and job words presented in the cycle before the readies fall at the second core reset
        if self.param["core_fall"]:
            cycle = self.param["core_fall"] + 2
            self.param["fall_west"] = next(i for i, w in enumerate(icu.west) if w.cycle == cycle)
            self.param["fall_job"] = next(i for i, w in enumerate(icu.job_words) if w.cycle == cycle)
            if icu.job_words[self.param["fall_job"]].taken != cycle:
                raise ValueError(f"{self.name}: job word of cycle {cycle} not taken in it")

        lines = [f"{w.cycle:08x}{w.last:01x}{w.data:016x}" for w in icu.job_words]
        self._file(folder / "job.hex", lines)
        self.param["jobs"] = len(lines)

        lines, alts = [], []
        for entry in self.east:
            index = west_index.get((entry["west_cycle"], entry["antenna"]), NO_WEST)
            flags = entry["antenna"] | entry["slot_start"] << 1 | (entry["alt"] is not None) << 2
            flags |= entry["optional"] << 3
            lines.append(f"{entry['cycle']:08x}{index:04x}{entry['chip'] & 0xFFFF:04x}{flags:02x}"
                         f"{entry['low']:08x}{entry['high']:08x}")
            if entry["alt"] is not None:
                alts.append(f"{entry['alt'][0]:08x}{entry['alt'][1]:08x}")
        self._file(folder / "east.hex", lines)
        self._file(folder / "alt.hex", alts)
        self.param["east"] = len(lines)
        self.param["alt"] = len(alts)

        lines = []
        for op in sorted(self.ops, key=lambda o: o.cycle if isinstance(o, Access) else o["cycle"]):
            lines.append(self._op(op))
        self._file(folder / "ops.hex", lines)
        self.param["ops"] = len(lines)

        lines = [f"{slot:04x}{first:08x}{last:08x}" for slot, first, last in self.records]
        self._file(folder / "usl.hex", lines)
        self.param["userslots"] = len(lines)

        self._file(folder / "param.hex", [f"{self.param[name]:08x}" for name in PARAMS])

    def _op(self, op):
        if isinstance(op, Access):
            if op.kind == "lost" and op.write:
                return self._op_line(op.cycle, OP_LOST_WRITE, 0, op.addr, op.data, op.strobe, op.complete, 0)
            if op.kind == "timed":
                return self._op_line(op.cycle, OP_TIMED_WRITE, op.response, op.addr, op.data, op.strobe, op.complete,
                                     0)
            if op.kind == "cut":
                return self._op_line(op.cycle, OP_CUT_READ, 0, op.addr, op.complete, op.data, 0, 0)
            flags = op.response | op.order << 2 | op.delay << 4
            if op.kind == "race":
                return self._op_line(op.cycle, OP_RACE, flags, op.addr, op.data, op.write_addr, op.low,
                                     op.write_response)
            if op.kind == "probe":
                return self._op_line(op.cycle, OP_PROBE, 0, op.addr, op.data, 0, 0, 0)
            if op.kind == "lost":
                return self._op_line(op.cycle, OP_LOST_READ, 0, op.addr, 0, 0, 0, 0)
            if op.kind == "reset_read":
                return self._op_line(op.cycle, OP_RESET_READ, flags, op.addr, op.complete, op.mask, op.low, op.high)
            if op.kind in ("record", "late", "lanes"):
                kind = dict(record=OP_RECORD, late=OP_LATE, lanes=OP_LANES)[op.kind]
                return self._op_line(op.cycle, kind, flags, op.addr, op.data, op.mask, op.low, op.high)
            if op.write:
                return self._op_line(op.cycle, OP_WRITE, flags, op.addr, op.data, op.strobe, 0, 0)
            return self._op_line(op.cycle, OP_READ, flags, op.addr, 0, op.mask, op.low, op.high)
        return self._op_line(op["cycle"], op["kind"], 0, 0, op["data"], 0, 0, 0)

    @staticmethod
    def _op_line(cycle, kind, flags, addr, data, mask, low, high):
        return f"{cycle:08x}{kind:02x}{flags:02x}{addr:04x}{data:08x}{mask:08x}{low:08x}{high:08x}"

    @staticmethod
    def _file(path, lines):
        path.write_text("\n".join([HEADER] + lines) + "\n")

    def summary(self):
        exact = sum(e["low"] == e["high"] and e["alt"] is None for e in self.east)
        touched = sum(bool(e["users"]) for e in self.east)
        return (f"{self.name}: S {self.S}, {self.param['end']} cycles, {len(self.icu.west)} west, "
                f"{len(self.icu.job_words)} job words, {len(self.east)} east ({touched} cancelled, "
                f"{len(self.east) - exact} bounded, {self.param['alt']} either), {len(self.ops)} operations")


# Random users

def random_job(rng, user, parity, scale=1.0, delay=None):
    sigma = 110 * scale
    taps = []
    for antenna in range(2):
        decay = rng.uniform(0.6, 0.95)
        row = []
        for m in range(8):
            amplitude = sigma * decay ** m
            row.append(tuple(max(-128, min(127, round(rng.gauss(0, amplitude)))) for _ in range(2)))
        taps.append(row)
    return Job(user=user, parity=parity,
               sf_code=rng.randrange(8),
               beta_c=rng.randint(3, 10), beta_d=rng.randint(8, 15),
               delay=rng.randrange(64) if delay is None else delay,
               x_state=rng.getrandbits(25), y_state=rng.getrandbits(25) | 1,
               dpcch=rng.getrandbits(64), dpdch=[rng.getrandbits(64) for _ in range(12)], taps=taps)


def uniform_word(rng):
    return rng.getrandbits(32)


# Runs

def workload(revision="base"):
    """Sixteen users in every slot, jobs in the first half of the next slot."""
    S = 256
    case = Case("workload", 101, S, revision)
    align = case.start()
    checked = 5
    slots = checked + 1
    users = {}
    for slot in range(slots):
        for user in range(16):
            job = random_job(case.rng, user, slot % 2, scale=0.8)
            users[slot, user] = job
            case.embed(job, slot, S)
    # a dense burst keeps every lane busy; the last job comes half a slot after its slot
    for slot in range(slots):
        burst = case.rng.randrange(3, 40)
        times = case.job_times(align, (slot + 1) * S + burst, (slot + 1) * S + burst + 56, 15)
        times += case.job_times(align, (slot + 1) * S + S // 2 - 2, (slot + 1) * S + S // 2 - 2, 1)
        order = list(range(16))
        case.rng.shuffle(order)
        for index, user in enumerate(order):
            case.send(users[slot, user], times[index], gaps=case.rng.choice([0, 0, 0, 1, 2]))
    last_chip = (checked - 1) * S + 31 + S + 3
    end = align + CYCLES_PER_CHIP * (last_chip + 2 * S + 2)
    case.stream(align, S, (end - align) // CYCLES_PER_CHIP + 2, lambda c, a: case.sample(c, a, 6))

    # USERSLOTS before each slot's jobs arrive: the slot before must be done by then
    records = []
    for slot in range(checked):
        cycle = case.job_cycle(align, (slot + 2) * S - 8, 4)
        access = case.read(cycle, USERSLOTS, kind="record")
        access.data = slot
        records.append((access, 16 * (slot + 1)))
    for slot in range(checked):
        for user in range(16):
            first = slot * S + users[slot, user].first_word
            case.records.append((slot, first, first + S + 3))
    case.read(end - 400, INPUT_ERRORS)
    case.read(end - 300, JOB_ERRORS)
    case.read(end - 200, SLOT_COUNT)
    case.read(end - 100, DROPPED_WORDS)
    case.param.update(figures=1, slots=checked)
    case.solve(end)
    for access, count in records:
        access.low = access.high = count
    return case


def reset_core(revision="base"):
    """Core reset alone, in mid-traffic."""
    S = 256
    case = Case("reset_core", 202, S, revision)
    align = case.start()
    users = [random_job(case.rng, user, 0, scale=1.0, delay=case.rng.randrange(40)) for user in range(4)]
    for job in users:
        case.embed(job, 0, S)
    times = case.job_times(align, S + 38, S + 50, len(users))
    for job, cycle in zip(users, times):
        case.send(job, cycle)

    # rst_n falls just after the aclk edge that takes a read of CTRL, so with j the first edge that samples it low
    # the request is complete at edge j - 1, the last one that the core still serves
    reset_chip = 2 * S + 64
    reset_cycle = case.job_cycle(align, reset_chip, 12)
    release = reset_cycle + 200
    skip = {(300, 0), (301, 1)}
    case.read(case.job_cycle(align, 2 * S + 40, 4), INPUT_ERRORS)
    case.read(case.job_cycle(align, 2 * S + 50, 4), USERSLOTS)
    reset = CoreReset(reset_cycle, release)
    served = case.read(reset_cycle - 2, CTRL, kind="reset_read")
    served.complete = aclk_transfer(served.cycle)
    assert served.complete == reset.first_low - 1, (served.complete, reset.first_low)
    case.icu.core_resets.append(reset)
    case.param.update(core_reset=reset_cycle, core_release=release)
    case.read(reset_cycle + 20, ID)
    case.read(reset_cycle + 60, CTRL)
    case.write(reset_cycle + 100, CTRL, 1)
    case.read(reset_cycle + 140, INPUT_ERRORS)

    # release is even, so a read complete at that edge is performed at edge k + 2, the last one still in reset
    released = case.read(release - 2, CTRL, kind="reset_read")
    released.complete = aclk_transfer(released.cycle)
    performed = released.complete + CORE_ACCESS_DELAY
    assert performed == release + 3 and reset.refuses(performed) and not reset.refuses(performed + 1), performed

    # first access once in_ready rises, then a new alignment
    case.special(release + 1, OP_WAIT_CORE, release)
    case.read(release + 4, SLOT_LENGTH)
    case.read(release + 60, INPUT_ERRORS)
    case.read(release + 120, USERSLOTS)
    case.write(release + 180, SLOT_LENGTH, S)
    case.write(release + 240, CTRL, 1)
    old_chips = (release + 340 - align) // CYCLES_PER_CHIP
    case.stream(align, S, old_chips, lambda c, a: case.sample(c, a, 6), skip=skip)
    align2 = align + CYCLES_PER_CHIP * (old_chips + 3) + 5

    # a job before the new alignment is an error
    stray = random_job(case.rng, 7, 1)
    case.send(stray, release + 330)

    users2 = [random_job(case.rng, user, 0, scale=1.0) for user in (2, 3, 9, 12)]
    for job in users2:
        case.embed(job, 0, S, key=1)
    times = case.job_times(align2, S + 60, S + 100, len(users2))
    for job, cycle in zip(users2, times):
        case.send(job, cycle)

    # rst_n alone falls between edges in phase 5, so j + 1 is the cycle of an antenna-0 east word, which must
    # leave, and j + 2 that of its antenna-1 word, which must not. A spare west word and a job word are presented
    # in cycle j + 1 and must still transfer.
    fall = case.job_cycle(align2, 3 * S + 40, 5)
    rise = fall + 200
    old_chips = (rise + 340 - align2) // CYCLES_PER_CHIP
    case.stream(align2, S, old_chips, lambda c, a: case.sample(c, a, 6, key=1))
    checked = align2 + CYCLES_PER_CHIP * (3 * S + 38)
    case.read(case.job_cycle(align2, 2 * S + 10, 4), JOB_ERRORS)
    case.read(checked - 200, USERSLOTS)
    case.read(checked - 100, INPUT_ERRORS)
    second = CoreReset(fall, rise)
    case.icu.core_resets.append(second)
    case.param.update(core_fall=fall, core_rise=rise)
    case.icu.west.append(WestWord(fall + 2, uniform_word(case.rng), 0, 0))

    # aclk rises at even edges and j is odd here, so the nearest read that the core refuses is complete at j + 1
    refused = case.read(fall, CTRL, kind="reset_read")
    refused.complete = aclk_transfer(refused.cycle)
    assert refused.complete == second.first_low + 1, (refused.complete, second.first_low)

    # A job half sent when the reset falls, then stalled by job_ready; the decoder sends the rest once job_ready
    # rises and after the next alignment. Its later words alone form a short job. A whole job of the same user
    # and parity follows and must be taken.
    broken = random_job(case.rng, 5, 0, scale=1.0)
    words = broken.words()
    for index, word in enumerate(words[:13]):
        case.icu.job_words.append(JobWord(fall - 7 + index, word, 0))
    case.job_free = fall + 5

    # the first access once in_ready rises is a write
    case.special(rise + 1, OP_WAIT_CORE, rise)
    case.write(rise + 4, SLOT_LENGTH, S)
    case.read(rise + 60, SLOT_LENGTH)
    case.read(rise + 120, INPUT_ERRORS)
    case.read(rise + 180, JOB_ERRORS)
    case.write(rise + 240, CTRL, 1)
    align3 = align2 + CYCLES_PER_CHIP * (old_chips + 3) + 5

    rest = case.job_cycle(align3, S + 30, 8)
    for index, word in enumerate(words[13:]):
        case.icu.job_words.append(JobWord(rest + index, word, int(index == len(words) - 14)))
    case.job_free = rest + len(words) - 14
    whole = random_job(case.rng, 5, 0, scale=1.0)
    users3 = [whole, random_job(case.rng, 13, 0, scale=1.0)]
    for job in users3:
        case.embed(job, 0, S, key=2)
    for job, cycle in zip(users3, case.job_times(align3, S + 50, S + 70, len(users3))):
        case.send(job, cycle)
    case.read(case.job_cycle(align3, S + 40, 4), JOB_ERRORS)
    checked = align3 + CYCLES_PER_CHIP * (3 * S + 38)
    case.read(checked - 200, USERSLOTS)
    case.read(checked - 100, INPUT_ERRORS)

    # A pulse of rst_n that edge j alone samples, so k = j + 1, must reset the whole core. It falls in phase 3, so
    # the antenna-0 east word of cycle j + 3 = k + 2, the first cycle after it with the port registers out of
    # reset, must not leave. Two missing west words make INPUT_ERRORS read 2 before it.
    pulse = case.job_cycle(align3, 3 * S + 52, 3)
    pulse_reset = CoreReset(pulse, pulse + 1)
    case.icu.core_resets.append(pulse_reset)
    case.param.update(pulse_fall=pulse_reset.fall, pulse_rise=pulse_reset.rise)
    skip = {(3 * S + 40, 0), (3 * S + 43, 0)}
    counted = case.read(pulse - 120, INPUT_ERRORS)

    # pulse is odd, so a read complete at edge j is performed at edge j + 3 = k + 2, the only edge in reset
    pulsed = case.read(pulse - 1, CTRL, kind="reset_read")
    pulsed.complete = aclk_transfer(pulsed.cycle)
    performed = pulsed.complete + CORE_ACCESS_DELAY
    assert pulsed.complete == pulse_reset.first_low and performed == pulse_reset.rise + 3, performed
    assert [pulse_reset.refuses(edge) for edge in range(performed - 1, performed + 2)] == [False, True, False]
    after = [case.read(pulse + 40 * (index + 1), addr)
             for index, addr in enumerate((CTRL, SLOT_LENGTH, INPUT_ERRORS, JOB_ERRORS, USERSLOTS))]
    end = pulse + 300
    case.stream(align3, S, (end - align3) // CYCLES_PER_CHIP + 2, lambda c, a: case.sample(c, a, 6, key=2), skip=skip)
    case.solve(end)
    assert (served.response, served.low, refused.response, released.response) == (OKAY, 1, SLVERR, SLVERR)
    assert pulsed.response == SLVERR and (counted.low, counted.high) == (2, 2), (pulsed.response, counted.low)
    assert [(a.response, a.low, a.high) for a in after] == [(OKAY, 0, 0), (OKAY, 2560, 2560)] + [(OKAY, 0, 0)] * 3
    assert not any(pulse + 2 < entry["cycle"] for entry in case.east), "east word after the pulse"
    assert any(entry["cycle"] == pulse + 4 - CYCLES_PER_CHIP for entry in case.east)
    errors = [c for c in case.icu.job_errors if c == rest + len(words) - 14]
    taken = [(u.job.user, u.job.parity, u.epoch.align) for u in case.icu.userslots if u.epoch.align == align3]
    assert len(errors) == 1 and taken == [(5, 0, align3), (13, 0, align3)], (errors, taken)
    return case


def reset_axi(revision="base"):
    """AXI4-Lite resets alone, in mid-traffic, each meeting a write of COUNTER_CLEAR."""
    S = 256
    case = Case("reset_axi", 303, S, revision)
    align = case.start()
    slot0 = [random_job(case.rng, user, 0, scale=0.9) for user in range(6)]
    slot1 = [random_job(case.rng, user, 1, scale=0.9) for user in range(6)]
    for job in slot0:
        case.embed(job, 0, S)
    for job in slot1:
        case.embed(job, 1, S)
    for job, cycle in zip(slot0, case.job_times(align, S + 10, S + 100, 6)):
        case.send(job, cycle)
    reset_chip = 2 * S + 40
    reset_cycle = case.job_cycle(align, reset_chip, 10)
    reset_cycle += reset_cycle % 2
    release = reset_cycle + 60
    # slot-1 jobs keep arriving through the reset
    for job, cycle in zip(slot1, case.job_times(align, reset_chip - 2, reset_chip + 20, 6)):
        case.send(job, cycle)
    reset = AxiReset(reset_cycle, release)
    case.icu.axi_resets.append(reset)
    case.param.update(axi_reset=reset_cycle, axi_release=release)
    case.read(reset_cycle - 160, INPUT_ERRORS)
    case.read(reset_cycle - 80, CTRL)

    # aresetn falls between edges after aclk edge reset_cycle and is first sampled at the next aclk edge j. A
    # COUNTER_CLEAR complete at aclk edge j + 1 must clear the counters although its response is lost. The readies
    # fall at edge j + 2, which still takes a read; it is then lost.
    clear = case.write(reset_cycle + 2, COUNTER_CLEAR, 1)
    clear.kind = "lost"
    clear.complete = aclk_transfer(clear.cycle)
    assert clear.complete == reset.first_low + 2 and reset.passes(clear.complete)
    case.param.update(axi_write=clear.complete)
    case.read(reset_cycle + 4, SLOT_LENGTH, kind="lost")
    probe = case.read(reset_cycle + 6, CTRL, kind="probe")
    probe.data = 40
    case.special(release + 2, OP_WAIT_AXI, release)
    case.read(release + 8, CTRL)
    case.read(release + 60, SLOT_LENGTH)
    case.write(release + 120, SLOT_LENGTH, 300)
    case.read(release + 180, SLOT_LENGTH)
    case.read(release + 240, INPUT_ERRORS)

    # A second reset, with a COUNTER_CLEAR complete at aclk edge j + 2, which must not clear the counters
    fall = case.job_cycle(align, 2 * S + 110, 10)
    fall += fall % 2
    rise = fall + 60
    late_reset = AxiReset(fall, rise)
    case.icu.axi_resets.append(late_reset)
    case.param.update(axi_fall=fall, axi_rise=rise)
    case.read(fall - 100, INPUT_ERRORS)
    kept = case.write(fall + 4, COUNTER_CLEAR, 1)
    kept.kind = "lost"
    kept.complete = aclk_transfer(kept.cycle)
    assert kept.complete == late_reset.first_low + 4 and not late_reset.passes(kept.complete)
    case.special(rise + 2, OP_WAIT_AXI, rise)
    after = case.read(rise + 8, INPUT_ERRORS)
    case.read(rise + 60, CTRL)

    # A pulse of aresetn that aclk edge j alone samples (so k = j + 1) must be a whole reset of the AXI domain. It
    # cuts off a read of CTRL complete at edge j + 1, which the core performs three clk cycles later. In this
    # design the slave would answer it at edge k + 2, the first edge with the response registers out of port
    # reset, so that is where a stale response would show. The bench takes any response until cycle quiet.
    pulse = rise + 200
    pulse_reset = AxiReset(pulse, pulse + 2)
    case.icu.axi_resets.append(pulse_reset)
    case.param.update(axi_pulse_fall=pulse_reset.fall, axi_pulse_rise=pulse_reset.rise)
    cut = case.read(pulse + 2, CTRL, kind="cut")
    cut.complete = aclk_transfer(cut.cycle)
    cut.data = quiet = pulse + 30
    assert pulse_reset.first_high == pulse_reset.first_low + 2 and cut.complete == pulse_reset.first_low + 2
    assert [pulse_reset.ports_low(cycle) for cycle in range(cut.complete + 1, cut.complete + 5)] == \
        [False, True, True, False]
    served = [case.read(quiet + 10, ID), case.write(quiet + 50, CTRL, 1), case.read(quiet + 90, CTRL),
              case.read(quiet + 130, SLOT_LENGTH)]

    # missing west words before each reset, so that both clears would show
    end = align + CYCLES_PER_CHIP * (3 * S + 38)
    skip = {(2 * S + 10, 0), (2 * S + 11, 1), (2 * S + 80, 0), (2 * S + 90, 0), (2 * S + 91, 1)}
    case.read(end - 100, USERSLOTS, mask=0xFFFF)
    case.stream(align, S, (end - align) // CYCLES_PER_CHIP + 2, lambda c, a: case.sample(c, a, 6), skip=skip)
    case.solve(end)
    assert after.low == after.high == 3, (after.low, after.high)
    assert cut.response is None
    assert [(a.response, a.low, a.high) for a in served] == \
        [(OKAY, ID_VALUE, ID_VALUE), (OKAY, 0, 0), (OKAY, 1, 1), (OKAY, S, S)], served
    return case


def contention(revision="base"):
    """Users with one timing, so lanes update the same words in consecutive cycles."""
    S = 256
    case = Case("contention", 404, S, revision)
    align = case.start()
    plan = {0: [(user, 62) for user in range(8)],
            1: [(user, user % 2) for user in range(16)],
            2: [(user, case.rng.randrange(64)) for user in range(16)]}
    jobs = {}
    for slot, entries in plan.items():
        for user, delay in entries:
            job = random_job(case.rng, user, slot % 2, scale=0.8, delay=delay)
            jobs[slot, user] = job
            case.embed(job, slot, S)
    # early in the next slot, so the lanes wait for the input together
    for slot in (0, 1):
        count = len(plan[slot])
        for (user, _), cycle in zip(plan[slot], case.job_times(align, (slot + 1) * S + 1, (slot + 1) * S + 12,
                                                                  count)):
            case.send(jobs[slot, user], cycle)
    for (user, _), cycle in zip(plan[2], case.job_times(align, 3 * S + 4, 3 * S + S // 2 - 2, 16)):
        case.send(jobs[2, user], cycle)
    end = align + CYCLES_PER_CHIP * (4 * S + 38)
    case.stream(align, S, (end - align) // CYCLES_PER_CHIP + 2, lambda c, a: case.sample(c, a, 5))
    case.read(case.job_cycle(align, 3 * S + 2, 4), USERSLOTS)
    case.read(end - 100, JOB_ERRORS)
    case.solve(end)
    return case


def late(revision="base"):
    """A late job with dropped words, and jobs discarded at a slot boundary."""
    S = 256
    case = Case("late", 505, S, revision)
    align = case.start()
    clean0 = [random_job(case.rng, user, 0, scale=0.9) for user in range(5)]
    clean1 = [random_job(case.rng, user, 1, scale=0.9, delay=case.rng.randrange(30)) for user in range(4)]
    late_job = random_job(case.rng, 10, 0, scale=1.2, delay=20)
    for job in clean0:
        case.embed(job, 0, S)
    for job in clean1:
        case.embed(job, 1, S)
    case.embed(late_job, 0, S)
    for job, cycle in zip(clean0, case.job_times(align, S + 20, S + 80, 5)):
        case.send(job, cycle)
    for job, cycle in zip(clean1, case.job_times(align, 2 * S + 3, 2 * S + 12, 4)):
        case.send(job, cycle)
    late_cycle = case.send(late_job, case.job_cycle(align, 2 * S + 80, 14))

    # late user-slots of slot 1 that wait for their banks behind on-time ones of slot 2
    late_pairs(case, random.Random(5051), align, 3, (2, 60), (5, 6), (11, 12))

    # sixteen jobs for slot 1 at the end of slot 3: the lanes take the first ones, the rest are
    # still queued when slot 3 ends
    doomed = [random_job(case.rng, user, 1, scale=0.9, delay=case.rng.randrange(8)) for user in range(16)]
    boundary = align + CYCLES_PER_CHIP * 4 * S
    cycle = boundary - 40 - 19 * 15
    for job in doomed:
        case.send(job, cycle)
        cycle += 19
    end = boundary + 2400
    case.stream(align, S, (end - align) // CYCLES_PER_CHIP + 2, lambda c, a: case.sample(c, a, 6))
    case.read(late_cycle - 200, USERSLOTS)
    case.read(boundary - 600, DROPPED_WORDS)
    final = case.read(end - 100, USERSLOTS, kind="late")
    case.solve(end)
    userslots = case.icu.userslots
    late_slots = [u for u in userslots if u.state == "late"]
    doomed_slots = [u for u in userslots if u.state == "doomed"]
    clean = [u for u in userslots if u.state == "clean"]
    assert len(late_slots) == 3 and len(doomed_slots) == 16, (len(late_slots), len(doomed_slots))
    case.param.update(late_definite=sum(u.definite_drops for u in late_slots), late_doomed=len(doomed_slots),
                      late_words=2 * (S + 4), late_clean=len(clean), late_dropped=len(late_slots),
                      late_job_errors=len(case.icu.job_errors))
    final.low = final.high = 0
    # every word that may or may not be dropped must show which, so that the drops seen are counted exactly
    for entry in case.east:
        if entry["alt"] is not None:
            fields = zip(unpack_fields(entry["low"]), unpack_fields(entry["high"]), unpack_fields(entry["alt"][0]),
                         unpack_fields(entry["alt"][1]))
            assert any(high < other_low or other_high < low for low, high, other_low, other_high in fields), entry
    return case


def lane_words(align, S, arrival, first_chip, until, doomed):
    """(cycle, chip, antenna) of the words of a lane that issues one word a cycle from LANE_LEAD cycles after its
    job's last word, up to cycle until. With doomed, the words below the drop limit are popped without a
    request and the list ends at the first word that requests."""
    words = []
    index = 0
    while True:
        cycle = arrival + LANE_LEAD + index
        chip, antenna = first_chip + index // 2, index % 2
        limit = (cycle - 1 - align) // CYCLES_PER_CHIP - 2 * S + 2
        words.append((cycle, chip, antenna))
        if doomed and chip >= limit or not doomed and cycle >= until:
            return words
        index += 1


def io_banks(align, S, cycle):
    """Banks that the input write and the readout read take in a cycle: phase a + 2 serves antenna a."""
    chip, phase = divmod(cycle - align, CYCLES_PER_CHIP)
    if phase not in (2, 3):
        return set()
    antenna = phase - 2
    return {6 * antenna + chip % 6, 6 * antenna + (chip - 2 * S) % 6}


def late_pairs(case, rng, align, slot, late_delays, users_on_time, users_late):
    """Pairs of an on-time job of slot n - 1 and, some twenty cycles later, a late job of slot n - 2, both early in
    slot n. Each late job is placed so that its lane's first request is for the chip that the drop limit passes
    at that very edge, and the on-time lane, which wins arbitration, asks for the same bank in that cycle. The
    placement follows this design's lane timing (LANE_LEAD), and the checks do not depend on it."""
    S = case.S
    earliest = case.job_cycle(align, slot * S, 8)
    for delay, on_time_user, late_user in zip(late_delays, users_on_time, users_late):
        late = random_job(rng, late_user, slot % 2, scale=1.2, delay=delay)
        on_time = random_job(rng, on_time_user, (slot - 1) % 2, scale=0.9, delay=rng.randrange(16))
        found = None
        for arrival in range(earliest + 40, earliest + 40 + 20 * CYCLES_PER_CHIP):
            words = lane_words(align, S, arrival, (slot - 2) * S + late.first_word, None, True)
            cycle, crossing, antenna = words[-1]
            limit = (cycle - 1 - align) // CYCLES_PER_CHIP - 2 * S + 2
            if (cycle - align) % CYCLES_PER_CHIP or antenna or crossing != limit or not 12 <= len(words) - 1 <= 30:
                continue
            for lead in range(19, 50):
                ahead = lane_words(align, S, arrival - lead, (slot - 1) * S + on_time.first_word, cycle, False)
                chip, antenna = ahead[-1][1:]
                if antenna or chip % 6 != crossing % 6:
                    continue
                if any(6 * a + c % 6 in io_banks(align, S, t) for t, c, a in ahead):
                    continue
                found = arrival, lead
                break
            if found:
                break
        if not found:
            raise ValueError(f"{case.name}: no placement of a late pair in slot {slot}")
        arrival, lead = found
        case.embed(late, slot - 2, S)
        case.embed(on_time, slot - 1, S)
        case.send(on_time, arrival - lead)
        case.send(late, arrival)
        earliest = arrival + 2 * (S + 4) + 40


# Lane timing of this design

# The ECO runs place their lanes cycle by cycle by this design's timing, which the interface leaves open. A job
# whose last word is presented in cycle j is queued from cycle j + 4. The lowest queued user-slot (16 x parity +
# user) goes to the lowest idle lane, one a cycle and none in a slot's first cycle, and the lane asks for its eight
# job words from the second cycle after. The job memories grant one read a cycle in round-robin order, except to a
# memory that a job word takes in that cycle (j + 2 for a word presented in cycle j). The lane's first word asks for
# its bank seven cycles after its last read is granted, in cycle j + 20 (LANE_LEAD) when nothing waits. Then the
# head word asks in every cycle until it is granted, while its chip was c - 2 or less in the cycle before, and is
# popped instead when its chip was below c - 2S + 2 then. A dropped word is counted at the second edge after its
# pop, and a lane takes its next user-slot from the third cycle after its last word. These runs use SF = 256, so a
# lane reads its next decision word only once, as it starts.
JOB_QUEUE_DELAY = 4
LANE_READS = 8
FIRST_REQUEST_DELAY = 7
FIRST_FETCH_DELAY = 4
LANE_FREE_DELAY = 3
DROP_COUNT_DELAY = 2
MEM_TAPS = 0


@dataclass(eq=False)
class Lane:
    index: int
    free: int = 0
    slot: UserSlot = None
    reads: int = 0
    asks: int = 0
    fetch: int = None
    ready: int = None
    words: list = None
    next: int = 0

    def take(self, u, cycle, S):
        self.slot, self.reads, self.asks, self.fetch, self.ready, self.next = u, 0, cycle + 2, None, None, 0
        self.words = [(u.first_chip + w // 2, w % 2) for w in range(2 * (S + 4))]

    def memory(self, cycle):
        """Job memory that the lane reads in cycle, or None."""
        if self.slot is None:
            return None
        if self.reads < LANE_READS and self.asks <= cycle:
            return 1 + self.slot.job.parity if self.reads < 4 else MEM_TAPS
        if self.fetch is not None and self.fetch <= cycle:
            return 1 + self.slot.job.parity
        return None


class LaneTiming:
    """Requests, grants and drops of every lane in one alignment, at one lane count and one arbitration."""

    def __init__(self, icu, epoch, lanes, arbitration):
        self.icu = icu
        self.epoch = epoch
        self.lanes = [Lane(index) for index in range(lanes)]
        self.arbitration = arbitration
        self.requests = []
        self.grants = []
        self.drops = []

    def _writes(self):
        writes = {}
        words = []
        for entry in self.icu.job_words:
            words.append(entry)
            mem = 1 + (words[0].data >> 4 & 1) if len(words) <= 15 else MEM_TAPS
            writes.setdefault(entry.taken + 2, set()).add(mem)
            if entry.last:
                words = []
        return writes

    def _read(self, cycle, written, last_grant):
        eligible = [lane for lane in self.lanes if lane.memory(cycle) not in (None, *written)]
        if not eligible:
            return last_grant
        after = [lane for lane in eligible if lane.index > last_grant]
        lane = (after or eligible)[0]
        if lane.reads < LANE_READS:
            lane.reads += 1
            if lane.reads == LANE_READS:
                lane.ready = cycle + FIRST_REQUEST_DELAY
                lane.fetch = cycle + FIRST_FETCH_DELAY
        else:
            lane.fetch = None
        return lane.index if lane.index < len(self.lanes) - 1 else -1

    def run(self, until):
        epoch = self.epoch
        S = epoch.slot_length
        stop = min(until, epoch.end)
        queue = sorted((u.arrival + JOB_QUEUE_DELAY, id(u), u) for u in self.icu.userslots if u.epoch is epoch)
        writes = self._writes()
        pending = []
        last_grant = -1
        for cycle in range(queue[0][0] if queue else stop, stop):
            chip = epoch.chip_at(cycle)
            phase = (cycle - epoch.align) % CYCLES_PER_CHIP
            while queue and queue[0][0] <= cycle:
                pending.append(queue.pop(0)[2])
            if pending and phase == 0 and chip % S == 0:
                raise ValueError(f"user-slot still queued at the start of slot {chip // S}")
            idle = [lane for lane in self.lanes if lane.slot is None and lane.free <= cycle]
            if pending and idle:
                u = min(pending, key=lambda u: 16 * u.job.parity + u.job.user)
                pending.remove(u)
                idle[0].take(u, cycle, S)
            last_grant = self._read(cycle, writes.get(cycle, ()), last_grant)

            # each head is popped, asks or waits by the limits of the cycle before
            before = epoch.chip_at(cycle - 1)
            requests = {}
            for lane in self.lanes:
                if lane.slot is None or lane.ready is None or cycle < lane.ready:
                    continue
                head, antenna = lane.words[lane.next]
                if head < before - 2 * S + 2:
                    self.drops.append((cycle + DROP_COUNT_DELAY, lane.index, lane.slot, head, antenna))
                    lane.next += 1
                elif head <= before - 2:
                    requests[lane.index] = 6 * antenna + head % 6
            io = set()
            if phase in (2, 3):
                io.add(6 * (phase - 2) + chip % 6)
                if chip >= 2 * S:
                    io.add(6 * (phase - 2) + (chip - 2 * S) % 6)
            aged = {index for index in requests if self.arbitration.aged(index)}
            granted = self.arbitration.step(requests, io)
            for lane in self.lanes:
                if lane.index in requests:
                    head, antenna = lane.words[lane.next]
                    self.requests.append((cycle, lane.index, lane.slot, head, antenna, lane.index in granted,
                                          lane.index in aged))
                    if lane.index in granted:
                        self.grants.append((cycle, lane.index, lane.slot, head, antenna))
                        lane.next += 1
                if lane.slot is not None and lane.next == len(lane.words):
                    lane.slot, lane.free = None, cycle + LANE_FREE_DELAY
        return self

    def order(self, chip, antenna):
        """User-slots in the order in which they update one word."""
        return [u for _, _, u, c, a in self.grants if (c, a) == (chip, antenna)]

    def dropped(self):
        result = {}
        for _, _, u, chip, antenna in self.drops:
            result.setdefault(id(u), set()).add((chip, antenna))
        return result


def placed(icu, lanes, revision):
    """LaneTiming of every alignment of a run whose jobs are known."""
    return [LaneTiming(icu, epoch, lanes, BankArbitration(lanes, revision)).run(icu.end_cycle)
            for epoch in icu.epochs]


def ordered_value(west, order, chip, antenna):
    """A buffered word after the updates of order, applied one after the other."""
    fields = unpack_fields(west)
    for u in order:
        contribution = u.words[antenna][chip - u.first_chip]
        fields = [saturate(value - c) for value, c in zip(fields, contribution)]
    return pack_fields(fields)


class Placement:
    """Places a run's lanes by LaneTiming at each lane count that the run must pass at, with the revision's
    arbitration. Every lane count must drop the same words. The words named in exact take the update order of the
    most lanes, and check() makes sure that every lane count ends them with the same value."""

    def __init__(self, revision, exact=(), lanes=(3, 5)):
        self.revision = revision
        self.exact = list(exact)
        self.lanes = lanes
        self.timings = {}

    def place(self, icu):
        for lanes in self.lanes:
            self.timings[lanes] = placed(icu, lanes, self.revision)
        fewest, most = self.timings[self.lanes[0]], self.timings[self.lanes[-1]]
        for lanes, timings in self.timings.items():
            if [t.dropped() for t in timings] != [t.dropped() for t in fewest]:
                raise ValueError(f"{lanes} and {self.lanes[0]} lanes drop different words")
        drops = {}
        for timing in fewest:
            drops.update(timing.dropped())
        for u in icu.userslots:
            u.known_drops = drops.get(id(u), set())
        # the lanes of the drops count only where every lane count puts them on the same lanes
        events = [sorted((edge, lane, u.job.user) for t in timings for edge, lane, u, _, _ in t.drops)
                  for timings in self.timings.values()]
        icu.drop_events = events[0] if all(e == events[0] for e in events) else None
        for align, chip, antenna in self.exact:
            timing = next(t for t in most if t.epoch.align == align)
            icu.orders[align, chip, antenna] = timing.order(chip, antenna)

    def check(self, case):
        """Values of the exact words, the same at every lane count."""
        values = {}
        for align, chip, antenna in self.exact:
            seen = set()
            for timings in self.timings.values():
                timing = next(t for t in timings if t.epoch.align == align)
                seen.add(ordered_value(timing.epoch.buffer[chip, antenna], timing.order(chip, antenna), chip, antenna))
            if len(seen) != 1:
                raise ValueError(f"{case.name}: chip {chip} antenna {antenna} ends differently at other lane counts")
            values[align, chip, antenna] = seen.pop()
        return values


def slot_length(revision="base"):
    """SLOT_LENGTH while enabled, then disabled with lanes busy, changed and enabled again."""
    S, S2 = 256, 260
    case = Case("slot_length", 606, S, revision)
    align = case.start()
    users = [random_job(case.rng, user, 0, scale=0.9, delay=case.rng.randrange(30)) for user in range(4)]
    for job in users:
        case.embed(job, 0, S)
    for job, cycle in zip(users, case.job_times(align, S + 40, S + 60, 4)):
        case.send(job, cycle)
    case.write(case.job_cycle(align, 2 * S + 20, 10), SLOT_LENGTH, S2)
    case.read(case.job_cycle(align, 2 * S + 24, 10), SLOT_LENGTH)
    case.read(case.job_cycle(align, 2 * S + 28, 10), STATUS, mask=0x7)

    # eight jobs for slot 1 just before the disable: some run, the rest wait
    stopped = [random_job(case.rng, user, 1, scale=0.9) for user in range(8)]
    for job, cycle in zip(stopped, case.job_times(align, 2 * S + 44, 2 * S + 52, 8)):
        case.send(job, cycle)
    disable = case.job_cycle(align, 2 * S + 60, 12)
    case.write(disable, CTRL, 0)
    case.read(disable + 80, STATUS, mask=0x7)
    case.write(disable + 160, SLOT_LENGTH, S2)
    case.read(disable + 240, SLOT_LENGTH)
    case.write(disable + 320, SLOT_LENGTH, 255)
    case.write(disable + 400, SLOT_LENGTH, 3065)
    case.read(disable + 480, SLOT_LENGTH)
    enable = disable + 560
    case.write(enable, CTRL, 1)
    case.read(enable + 80, JOB_ERRORS)
    old_chips = (enable + 200 - align) // CYCLES_PER_CHIP
    case.stream(align, S, old_chips, lambda c, a: case.sample(c, a, 6))
    align2 = align + CYCLES_PER_CHIP * (old_chips + 2) + 9

    # The decoder goes on with jobs of slots 1 and 2 of the stopped fill: while disabled, enabled but not yet
    # aligned, and in slot 0 of the new fill, both parities. Each counts in JOB_ERRORS.JOB and none may touch the
    # new fill, whose own jobs of the same users and parities follow.
    old = [(1, 8, disable + 250), (0, 1, enable + 140), (1, 9, enable + 200),
           (0, 4, case.job_cycle(align2, 60, 12)), (1, 0, case.job_cycle(align2, 120, 12))]
    rng = random.Random(6061)
    for parity, user, cycle in old:
        case.send(random_job(rng, user, parity, scale=1.0), cycle)
    case.read(case.job_cycle(align2, S2 + 4, 4), JOB_ERRORS)

    # the same users and parity again after the new alignment: no overrun may remain
    users2 = [random_job(case.rng, user, 0, scale=0.9) for user in (1, 4, 6, 11)]
    again = [random_job(case.rng, user, 1, scale=0.9, delay=case.rng.randrange(12)) for user in range(4)]
    for job in users2:
        case.embed(job, 0, S2, key=1)
    for job in again:
        case.embed(job, 1, S2, key=1)
    for job, cycle in zip(users2, case.job_times(align2, S2 + 20, S2 + 100, 4)):
        case.send(job, cycle)
    for job, cycle in zip(again, case.job_times(align2, 2 * S2 + 8, 2 * S2 + 20, 4)):
        case.send(job, cycle)
    end = align2 + CYCLES_PER_CHIP * (3 * S2 + 38)
    case.stream(align2, S2, (end - align2) // CYCLES_PER_CHIP + 2, lambda c, a: case.sample(c, a, 6, key=1))
    case.read(case.job_cycle(align2, 2 * S2 + 40, 4), SLOT_COUNT)
    case.read(case.job_cycle(align2, 2 * S2 + 44, 4), STATUS, mask=0x7)
    case.read(end - 300, JOB_ERRORS)
    case.read(end - 200, INPUT_ERRORS)
    case.read(end - 100, USERSLOTS)
    case.solve(end)
    errors = [cycle for cycle in case.icu.job_errors if cycle in [c for _, _, c in old]]
    assert len(errors) == len(old) and case.icu.epochs[-1].align == align2, errors
    return case


def s768(revision="base"):
    """S = 768: the input write and the readout read share a bank every chip."""
    S = 768
    case = Case("s768", 707, S, revision)
    align = case.start()
    jobs = {}
    for slot in (0, 1):
        for user in range(16):
            job = random_job(case.rng, user, slot % 2, scale=0.8)
            jobs[slot, user] = job
            case.embed(job, slot, S)
    for slot in (0, 1):
        for user, cycle in zip(range(16), case.job_times(align, (slot + 1) * S + 3, (slot + 1) * S + S // 2 - 2, 16)):
            case.send(jobs[slot, user], cycle)
    end = align + CYCLES_PER_CHIP * (3 * S + 38)
    case.stream(align, S, (end - align) // CYCLES_PER_CHIP + 2, lambda c, a: case.sample(c, a, 6))
    case.read(end - 200, USERSLOTS, mask=0xFFFF0000)
    case.read(end - 100, INPUT_ERRORS)
    case.solve(end)
    return case


def west_gaps(revision="base"):
    """Missing, misplaced and mislabelled west words, and an enable between the two words of a slot's first chip."""
    S = 256
    case = Case("west_gaps", 808, S, revision)

    # The front end marks both words of every slot's first chip. The enable takes effect between the two words of
    # the chip at cycle first, so the first word that the enabled unit sees is an antenna-1 word with its mark,
    # and the timer aligns a slot later.
    first = 129
    case.write(40, SLOT_LENGTH, S)
    enable = case.write(first + 1 - ENABLE_DELAY, CTRL, 1)
    enable.effect = first + 1
    align = first + CYCLES_PER_CHIP * S
    users = [random_job(case.rng, user, 0, scale=1.0, delay=case.rng.randrange(50)) for user in range(6)]
    for job in users:
        case.embed(job, 0, S)
    for job, cycle in zip(users, case.job_times(align, S + 30, S + 90, 6)):
        case.send(job, cycle)
    end = align + CYCLES_PER_CHIP * (3 * S + 38)
    chips = (end - align) // CYCLES_PER_CHIP + 2
    value = lambda c, a: case.sample(c, a, 6)  # noqa: E731
    skip = {(40, 0), (41, 1), (90, 0), (90, 1)} | {(c, a) for c in range(120, 124) for a in range(2)}
    moved = {(60, 0): 5, (70, 1): 1, (80, 1): 13}
    marks = {(slot * S, 1): 1 for slot in range(chips // S + 1)}
    marks.update({(S + 0, 0): 0, (100, 0): 1, (150, 1): 1})
    case.stream(align, S, chips, value, skip=skip, moved=moved, slot_marks=marks)
    rng = random.Random(8081)
    case.stream(first, S, S, lambda c, a: uniform_word(rng), slot_marks={(0, 1): 1})
    # an antenna-1 word in the antenna-0 cycle of chip 200, whose own word is then missing
    case.icu.west = [w for w in case.icu.west if w.cycle != align + CYCLES_PER_CHIP * 200]
    case.icu.west.append(WestWord(align + CYCLES_PER_CHIP * 200, value(200, 1), 1, 0))
    # a spare word between the due cycles of chip 210
    case.icu.west.append(WestWord(align + CYCLES_PER_CHIP * 210 + 17, uniform_word(case.rng), 0, 0))
    # words before the alignment count nothing, nor does a slot mark on antenna 1
    for offset in (-90, -61, -30, -3):
        case.icu.west.append(WestWord(align + offset, uniform_word(case.rng), (offset // 3) % 2, 0))
    case.icu.west.append(WestWord(align - 20, uniform_word(case.rng), 1, 1))
    for chip in (30, 95, 130, 205, 230, S + 20):
        case.read(case.job_cycle(align, chip, 4), INPUT_ERRORS)
    case.read(end - 100, INPUT_ERRORS)
    case.solve(end)
    return case


def saturation(revision="base"):
    """Users meeting on words where partial results saturate."""
    S = 256
    case = Case("saturation", 909, S, revision)
    align = case.start()

    def strong(user, parity, delay):
        job = random_job(case.rng, user, parity, delay=delay)
        job.beta_c, job.beta_d = 15, 15
        job.taps = [[(case.rng.choice([-1, 1]) * case.rng.randint(90, 127), case.rng.choice([-1, 1]) *
                      case.rng.randint(90, 127)) if m < 3 else (0, 0) for m in range(8)] for _ in range(2)]
        return job

    slot0 = [strong(3, 0, 20), strong(8, 0, 20), strong(12, 0, 21)]
    slot1 = [strong(1, 1, 5), strong(2, 1, 9)]
    for job, cycle in zip(slot0, case.job_times(align, S + 30, S + 60, 3)):
        case.send(job, cycle)
    for job, cycle in zip(slot1, case.job_times(align, 2 * S + 40, 2 * S + 41, 2)):
        case.send(job, cycle)
    end = align + CYCLES_PER_CHIP * (3 * S + 38)
    case.stream(align, S, (end - align) // CYCLES_PER_CHIP + 2, lambda c, a: uniform_word(case.rng))
    case.solve(end)
    if case.icu.job_errors:
        raise ValueError("saturation: a job counts as a job error")
    return case


def odd_offset(revision="base"):
    """Odd half-chip offsets with a strong last tap."""
    S = 256
    case = Case("odd_offset", 1010, S, revision)
    align = case.start()
    jobs = []
    for user, delay in ((0, 1), (1, 63), (2, 33), (3, 62), (4, 17)):
        job = random_job(case.rng, user, 0, scale=0.9, delay=delay)
        job.taps = [row[:7] + [(case.rng.choice([-1, 1]) * case.rng.randint(60, 120),
                                case.rng.choice([-1, 1]) * case.rng.randint(60, 120))] for row in job.taps]
        jobs.append(job)
    # one user with the last tap alone
    only = random_job(case.rng, 5, 0, delay=7)
    only.taps = [[(0, 0)] * 7 + [(110, -90)], [(0, 0)] * 7 + [(-127, 127)]]
    only.beta_c, only.beta_d = 15, 15
    jobs.append(only)
    for job in jobs:
        case.embed(job, 0, S)
    for job, cycle in zip(jobs, case.job_times(align, S + 40, S + 100, len(jobs))):
        case.send(job, cycle)
    end = align + CYCLES_PER_CHIP * (3 * S + 38)
    case.stream(align, S, (end - align) // CYCLES_PER_CHIP + 2, lambda c, a: case.sample(c, a, 4))
    case.solve(end)
    if case.icu.job_errors:
        raise ValueError("odd_offset: a job counts as a job error")
    return case


def registers(revision="base"):
    """Register map, reset values, error responses, job errors and counter clear."""
    S = 256
    case = Case("registers", 1111, S, revision)
    cycle = 20

    def step(gap=60):
        nonlocal cycle
        cycle += gap
        return cycle

    # reset values, in the three write orders and with slow ready
    for addr in (ID, CTRL, SLOT_LENGTH, STATUS, INPUT_ERRORS, JOB_ERRORS, USERSLOTS, DROPPED_WORDS, SLOT_COUNT,
                 COUNTER_CLEAR):
        case.read(step(), addr, delay=3 if addr == STATUS else 0)
    for addr in (0x028, 0x02C, 0x100, 0x800, 0xFFC):
        case.read(step(), addr)
        case.write(step(), addr, 0xFFFFFFFF)
    for addr in (ID, STATUS, INPUT_ERRORS, JOB_ERRORS, USERSLOTS, DROPPED_WORDS, SLOT_COUNT):
        case.write(step(), addr, 0x12345678, order=case.rng.randrange(3))
        case.read(step(), addr)
    case.write(step(), SLOT_LENGTH, 0x123, strobe=0x1, order=1)
    case.read(step(), SLOT_LENGTH)
    case.write(step(), SLOT_LENGTH, 0x100, strobe=0x2, order=2, delay=4)
    case.read(step(), SLOT_LENGTH, delay=5)
    case.write(step(), SLOT_LENGTH, 0x000, strobe=0x2)
    case.write(step(), SLOT_LENGTH, 255)
    case.write(step(), SLOT_LENGTH, 3065)
    case.write(step(), SLOT_LENGTH, 4095)
    case.read(step(), SLOT_LENGTH)
    case.write(step(), SLOT_LENGTH, 3064)
    case.read(step(), SLOT_LENGTH)
    case.race(step(), SLOT_LENGTH, SLOT_LENGTH, S)
    case.read(step(), SLOT_LENGTH)
    case.write(step(), CTRL, 0xFFFFFFFF, strobe=0xE)
    case.read(step(), CTRL)
    case.write(step(), COUNTER_CLEAR, 0)
    case.read(step(), COUNTER_CLEAR)

    # a job before the alignment, then enable
    case.send(random_job(case.rng, 4, 0), step(40))
    case.write(step(), CTRL, 1, order=2)
    case.read(step(), STATUS)
    case.read(step(), SLOT_COUNT)
    align = step(200)
    case.read(align + 100, STATUS)
    case.read(align + 200, SLOT_COUNT)

    # job errors: short, long, before the alignment's first slot, and an overrun
    first = random_job(case.rng, 3, 0, scale=1.0)
    second = random_job(case.rng, 3, 0, scale=1.0)
    other = random_job(case.rng, 6, 1, scale=1.0)
    case.embed(first, 0, S)
    case.send(random_job(case.rng, 5, 0), case.job_cycle(align, 30))
    case.send(random_job(case.rng, 5, 1), case.job_cycle(align, 40))
    case.send(other, case.job_cycle(align, 50), words=other.words()[:10])
    words = random_job(case.rng, 8, 1).words()
    case.send(None, case.job_cycle(align, 60), words=words + words[:6])
    case.read(case.job_cycle(align, 70, 4), JOB_ERRORS)
    overrun_first = case.send(first, case.job_cycle(align, S + 100, 10))
    case.send(second, overrun_first + 19 + 3)
    case.read(overrun_first + 90, STATUS)
    case.read(case.job_cycle(align, S + 140, 4), STATUS)
    case.read(case.job_cycle(align, S + 142, 4), JOB_ERRORS)
    case.read(case.job_cycle(align, S + 144, 4), SLOT_COUNT)
    case.read(case.job_cycle(align, 2 * S + 10, 4), STATUS, delay=2)

    # an overrun sent slowly, so that the earlier job completes between its words
    earlier = random_job(case.rng, 11, 1, scale=1.0, delay=6)
    slow = random_job(case.rng, 11, 1, scale=1.0)
    case.embed(earlier, 1, S)
    earlier_last = case.send(earlier, case.job_cycle(align, 2 * S + 16, 12))
    # an idle lane has surely finished by then, all its chips being stored
    done = earlier_last + LATE_START + 2 * (S + 4) * 15 // 14 + 2
    slow_last = case.send_spread(slow, earlier_last + 8, done + 1000)
    case.read(slow_last + 60, JOB_ERRORS)

    # input errors, then a counter clear
    skip = {(150, 0), (151, 1), (S + 40, 0)}
    end = align + CYCLES_PER_CHIP * (4 * S + 64)
    case.stream(align, S, (end - align) // CYCLES_PER_CHIP + 2, lambda c, a: case.sample(c, a, 6), skip=skip,
                slot_marks={(S + 60, 0): 0})
    case.read(case.job_cycle(align, S + 70, 4), INPUT_ERRORS)
    case.read(case.job_cycle(align, 4 * S + 36, 4), USERSLOTS)
    case.read(case.job_cycle(align, 4 * S + 38, 4), INPUT_ERRORS)
    case.write(case.job_cycle(align, 4 * S + 40, 4), COUNTER_CLEAR, 1, order=1)
    for offset, addr in enumerate((INPUT_ERRORS, JOB_ERRORS, USERSLOTS, DROPPED_WORDS, SLOT_COUNT, CTRL)):
        case.read(case.job_cycle(align, 4 * S + 44 + 3 * offset, 4), addr)
    case.solve(end)
    overruns = [cycle for cycle in case.icu.job_errors if cycle in (slow_last, overrun_first + 22)]
    userslots = [(u.job.user, u.job.parity) for u in case.icu.userslots]
    assert len(overruns) == 2 and sorted(userslots) == [(3, 0), (11, 1)], (overruns, userslots)
    return case


def long_slot(revision="base"):
    """The longest slot, with SF = 4 users on every lane, checked from DPCCH symbol 8 to the slot's end."""
    S = SLOT_LENGTH_MAX
    case = Case("long_slot", 1313, S, revision)
    align = case.start()
    jobs = [random_job(case.rng, user, 0, scale=0.8) for user in range(8)]
    for job, sf_code in zip(jobs, (0, 0, 0, 0, 0, 0, 1, 2)):
        job.sf_code = sf_code
    for job in jobs:
        case.embed(job, 0, S)

    # The SF = 4 jobs come first and 24 cycles or more apart, so each takes the lowest idle lane and the
    # first five fill five lanes. With fewer lanes the rest wait and the lowest users go next.
    for job, cycle in zip(jobs, case.job_times(align, S + 20, S + 30, len(jobs))):
        case.send(job, cycle)

    # West words and east checks only from chip 2048 of the slot on, where DPCCH symbol 8 and the later
    # DPDCH words begin. Earlier chips read as zero and count as input errors.
    first_chip = 8 * 256
    last_chip = S + max(job.first_word for job in jobs) + 3
    done = align + CYCLES_PER_CHIP * (last_chip + 2 * S)
    end = done + 3 * CYCLES_PER_CHIP
    case.stream(align, S, last_chip + 1, lambda c, a: case.sample(c, a, 6))
    case.icu.west = [w for w in case.icu.west if w.cycle == align or w.cycle >= case.job_cycle(align, first_chip, 0)]
    case.read(done + 4, USERSLOTS)
    case.param["monitor"] = align + CYCLES_PER_CHIP * (first_chip + 2 * S) - 8
    case.solve(end)
    case.east = [entry for entry in case.east if entry["chip"] >= first_chip]
    return case


# Offsets of the second job of a pair after the first, from last word to last word, in cycles. By this design's
# lane timing an idle lane asks for its last DPDCH word about 1,040 cycles after its job's last word and sends its
# own last word 15 cycles later. Only offsets of 1,055 to 1,057 hold that fetch back past the last word, so the
# sweep runs ten cycles and more either side of them.
PREFETCH_OFFSETS = tuple(range(1045, 1069))


def prefetch(revision="base"):
    """The decision writes of a job meet the fetch that a lane raises at its user-slot's last chip, and the
    user-slot that the lane takes next must still be regenerated from its own decisions. First at S = 2560, then
    disabled, at S = 513 and aligned anew, in a sweep of pairs where every lane changes DPDCH word at chip 511
    with five chips left."""
    S = SLOT_LENGTH_RESET
    case = Case("prefetch", 1717, S, revision)
    align = case.start()
    first, second, third = (random_job(case.rng, user, 0, scale=0.8) for user in (1, 2, 3))
    first.sf_code = 1
    third.sf_code = 0
    words = S // (64 * spreading_factor(third.sf_code))
    if len(set(third.dpdch[:words])) != words:
        raise ValueError("prefetch: the third job repeats a DPDCH word")
    jobs = (first, second, third)
    for job in jobs:
        case.embed(job, 0, S)

    # A word presented in cycle c transfers at edge c + 1. The first job's last word transfers at edge t, 1,000
    # cycles into slot 1. The second job's decision words are written while the first job's lane steps chip 2559,
    # where its DPDCH word changes, and by this design's lane timing they hold back the fetch raised there past
    # the lane's last word for second jobs from t + 5,148 to t + 5,152. The third job comes once that lane is idle.
    t = case.job_cycle(align, S, 1000)
    for job, edge in zip(jobs, (t, t + 5150, t + 5428)):
        case.send(job, edge - 1)

    # Slot 0 is read out in full before the disable
    last_chip = S + max(job.first_word for job in jobs) + 3
    disable = align + CYCLES_PER_CHIP * (last_chip + 2 * S + 3)
    case.read(disable - 300, USERSLOTS)
    case.read(disable - 200, JOB_ERRORS)
    case.read(disable - 100, INPUT_ERRORS)
    case.write(disable, CTRL, 0)
    S2 = 513
    case.write(disable + 80, SLOT_LENGTH, S2)
    case.read(disable + 160, SLOT_LENGTH)
    enable = disable + 240
    case.write(enable, CTRL, 1)
    old_chips = (enable + 200 - align) // CYCLES_PER_CHIP
    case.stream(align, S, old_chips, lambda c, a: case.sample(c, a, 6))
    align2 = align + CYCLES_PER_CHIP * (old_chips + 2)

    # The sweep draws its jobs and noise as a run of its own would, from a generator of its own
    case.rng = random.Random(1919)

    # Pairs start 42 chips apart from the same phase, and every first job of a pair has the same delay, so its
    # lane meets input and readout on the same banks and keeps the same timing in every pair. Six pairs fit in
    # the first half of a slot, where each job is in time.
    pairs_per_slot = 6
    spacing = 42
    delay = case.rng.randrange(64)
    pairs = [PREFETCH_OFFSETS[index:index + pairs_per_slot]
             for index in range(0, len(PREFETCH_OFFSETS), pairs_per_slot)]
    jobs = []
    for slot, offsets_of_slot in enumerate(pairs + [(None,)]):
        for index, offset in enumerate(offsets_of_slot):
            leader = random_job(case.rng, 2 * index, slot % 2, scale=0.8, delay=delay)
            arrival = case.job_cycle(align2, (slot + 1) * S2 + 4 + spacing * index)
            jobs.append((slot, leader, arrival))
            if offset is not None:
                jobs.append((slot, random_job(case.rng, 2 * index + 1, slot % 2, scale=0.8), arrival + offset))
    for slot, job, arrival in jobs:
        job.sf_code = 0
        if job.dpdch[0] == job.dpdch[1] or job.dpdch[0] == job.dpdch[2]:
            raise ValueError(f"prefetch: user {job.user} repeats a DPDCH word")
        if arrival > case.job_cycle(align2, (slot + 1) * S2 + S2 // 2, 0):
            raise ValueError(f"prefetch: job of user {job.user} after the first half of slot {slot + 1}")
        case.embed(job, slot, S2, key=1)
        case.send(job, arrival)

    slots = len(pairs) + 1
    last_chip = (slots - 1) * S2 + max(job.first_word for _, job, _ in jobs) + S2 + 3
    end = align2 + CYCLES_PER_CHIP * (last_chip + 2 * S2 + 3)
    case.stream(align2, S2, (end - align2) // CYCLES_PER_CHIP + 2, lambda c, a: case.sample(c, a, 6, key=1))
    case.read(end - 300, USERSLOTS)
    case.read(end - 200, JOB_ERRORS)
    case.read(end - 100, INPUT_ERRORS)
    case.solve(end)
    if [epoch.align for epoch in case.icu.epochs] != [align, align2]:
        raise ValueError("prefetch: the unit does not align anew at the sweep's first slot mark")
    if case.icu.job_errors or any(u.state != "clean" for u in case.icu.userslots):
        raise ValueError("prefetch: a job is an error, late or cut")
    return case


def sustained(S=2560, checked=3, revision="base"):
    """Sixteen users in every slot, each slot's jobs as late as the interface allows."""
    if not SLOT_LENGTH_MIN <= S <= SLOT_LENGTH_MAX:
        raise ValueError(f"sustained: S = {S} outside {SLOT_LENGTH_MIN} to {SLOT_LENGTH_MAX}")
    if not 3 <= checked <= SLOT_MAX:
        raise ValueError(f"sustained: {checked} checked slots, expected 3 to {SLOT_MAX}")
    case = Case("sustained", 1212, S, revision)
    align = case.start()
    slots = checked + 1
    users = {}
    for slot in range(slots):
        for user in range(16):
            job = random_job(case.rng, user, slot % 2, scale=0.8)
            users[slot, user] = job
            case.embed(job, slot, S)

    # The sixteen jobs of slot n end in the last fifteen chips before chip (n + 1)S + S/2, the latest
    # that the throughput rule covers, so all lanes start together and stay busy to the end.
    starts = []
    for slot in range(slots):
        limit = (slot + 1) * S + S // 2
        times = case.job_times(align, limit - 15, limit - 1, 16)
        latest = (times[-1] - align) // CYCLES_PER_CHIP
        if not limit - 2 <= latest <= limit:
            raise ValueError(f"sustained: last job of slot {slot} in chip {latest}, limit {limit}")
        order = list(range(16))
        case.rng.shuffle(order)
        for index, user in enumerate(order):
            case.send(users[slot, user], times[index], gaps=case.rng.choice([0, 0, 0, 1, 2]))
        starts.append(times[0])
    last_chip = (checked - 1) * S + 31 + S + 3
    end = align + CYCLES_PER_CHIP * (last_chip + 2 * S + 2)
    case.stream(align, S, (end - align) // CYCLES_PER_CHIP + 2, lambda c, a: case.sample(c, a, 6))

    # USERSLOTS eight chips before the slot's readout, and STATUS about eight times a user-slot
    # from the first job of the slot until then, for the lane use
    records = []
    interval = (2 * (S + 4) + 20) // 8
    for slot in range(checked):
        record = case.job_cycle(align, (slot + 2) * S - 8, 4)
        access = case.read(record, USERSLOTS, kind="record")
        access.data = slot
        records.append((access, 16 * (slot + 1)))
        for cycle in range(starts[slot], record - 4 * CYCLES_PER_CHIP, interval):
            poll = case.read(cycle, STATUS, mask=0x7, kind="lanes")
            poll.data = slot
    for slot in range(checked):
        for user in range(16):
            first = slot * S + users[slot, user].first_word
            case.records.append((slot, first, first + S + 3))
    case.read(end - 400, INPUT_ERRORS)
    case.read(end - 300, JOB_ERRORS)
    case.read(end - 200, SLOT_COUNT)
    case.read(end - 100, DROPPED_WORDS)
    case.param.update(figures=1, slots=checked)
    case.solve(end)
    for access, count in records:
        access.low = access.high = count
    return case


# Runs of the extra bench

# Two lanes on the same words, the second three cycles behind, meet every word of the slot three cycles apart with
# no write of it between, so the later update takes its operand from the bank's second delayed result. The lane
# that asks for antenna-0 words in the input's phase is refused within six chip periods, which ends the pattern, so
# these placements were chosen by LaneTiming for the most such updates: (slot, user, D, user, D, phase of the first
# job's end in chip 40 of the next slot, cycles to the second job's end).
SECOND_COPY_PAIRS = [(0, 1, 4, 2, 28, 19, 27), (1, 3, 4, 4, 34, 13, 27)]

# Fields of the word before such an update, taken in turn on each bank: 0x15 and its complement 0xEA
SECOND_COPY_FIELDS = (21, -22)


def second_copy_updates(timing):
    """(chip, antenna, index) of every update whose operand is its bank's second delayed result: the word was
    updated three cycles earlier and not in the two cycles between. index counts the word's updates from 0."""
    words = {}
    for cycle, _, _, chip, antenna in timing.grants:
        words[6 * antenna + chip % 6, cycle] = chip, antenna
    result = []
    for cycle, _, u, chip, antenna in timing.grants:
        bank = 6 * antenna + chip % 6
        between = [words.get((bank, cycle - step)) for step in (1, 2)]
        if words.get((bank, cycle - 3)) == (chip, antenna) and (chip, antenna) not in between:
            result.append((chip, antenna, timing.order(chip, antenna).index(u)))
    return result


def operand_flipped(west, order, chip, antenna, index, mask):
    """A word after the updates of order, with the operand of update index inverted under mask."""
    fields = unpack_fields(west)
    for position, u in enumerate(order):
        if position == index:
            fields = unpack_fields(pack_fields(fields) ^ mask)
        contribution = u.words[antenna][chip - u.first_chip]
        fields = [saturate(value - c) for value, c in zip(fields, contribution)]
    return pack_fields(fields)


def second_copy(revision="base"):
    """Updates of one word by two lanes three cycles apart, with no write of it between, on every bank. The word
    before each such update takes two complementary values in turn, so that every bit of each bank's second delayed
    result is seen as 0 and as 1 at the east port."""
    S = 256

    def build(west):
        case = Case("second_copy", 1515, S, revision)
        align = case.start()
        rng = random.Random(1516)
        for slot, first_user, first_delay, second_user, second_delay, phase, gap in SECOND_COPY_PAIRS:
            jobs = [random_job(rng, user, slot % 2, scale=0.5, delay=delay)
                    for user, delay in ((first_user, first_delay), (second_user, second_delay))]
            for job in jobs:
                case.embed(job, slot, S)
            last = case.send(jobs[0], case.job_cycle(align, (slot + 1) * S + 40, phase))
            case.send(jobs[1], last + gap)
        end = align + CYCLES_PER_CHIP * (4 * S + 40)

        def value(chip, antenna):
            sample = case.sample(chip, antenna, 6)
            return west.get((chip, antenna), sample)

        case.stream(align, S, (end - align) // CYCLES_PER_CHIP + 2, value)
        case.read(end - 200, USERSLOTS)
        case.read(end - 100, DROPPED_WORDS)
        case.icu.placement = Placement(revision)
        case.solve(end)
        return case

    # west words from the word wanted before each update, plus the contributions applied ahead of it
    case = build({})
    timing = case.icu.placement.timings[3][0]
    updates = sorted(second_copy_updates(timing), key=lambda update: (6 * update[1] + update[0] % 6, update[0]))
    west = {}
    turns = {}
    for chip, antenna, index in updates:
        order = timing.order(chip, antenna)
        bank = 6 * antenna + chip % 6
        before = [SECOND_COPY_FIELDS[turns.get(bank, 0) % 2]] * 4
        turns[bank] = turns.get(bank, 0) + 1
        for u in order[:index]:
            before = [b + c for b, c in zip(before, u.words[antenna][chip - u.first_chip])]
        if not all(-128 <= b <= 127 for b in before):
            raise ValueError(f"second_copy: no west word for chip {chip} antenna {antenna}")
        west[chip, antenna] = pack_fields(before)

    case = build(west)
    timing = case.icu.placement.timings[3][0]
    if sorted(second_copy_updates(timing)) != sorted(updates):
        raise ValueError("second_copy: the west words moved the updates")

    # every bit of every bank's second delayed result must show at the east port as 0 and as 1
    epoch = case.icu.epochs[0]
    east = {(entry["chip"], entry["antenna"]): entry for entry in case.east}
    seen = {}
    for chip, antenna, index in updates:
        order = timing.order(chip, antenna)
        entry = east[chip, antenna]
        value = ordered_value(epoch.buffer[chip, antenna], order, chip, antenna)
        assert entry["low"] == entry["high"] == value and entry["alt"] is None, (chip, antenna)
        before = ordered_value(epoch.buffer[chip, antenna], order[:index], chip, antenna)
        for bit in range(32):
            flipped = operand_flipped(epoch.buffer[chip, antenna], order, chip, antenna, index, 1 << bit)
            if flipped != value:
                seen.setdefault(6 * antenna + chip % 6, set()).add((bit, before >> bit & 1))
    missing = [bank for bank in range(12) if len(seen.get(bank, ())) != 64]
    assert not missing, f"second_copy: banks {missing} do not show every bit of the second delayed result"
    return case


def length_hold(revision="base"):
    """SLOT_LENGTH kept through reads of it while the unit is disabled, each after a write of another core register
    with a legal slot length in its data, and then used by the next alignment."""
    S = 300
    case = Case("length_hold", 1616, S, revision)
    cycle = 20

    def step(gap=60):
        nonlocal cycle
        cycle += gap
        return cycle

    case.read(step(), SLOT_LENGTH)
    case.write(step(), SLOT_LENGTH, S)
    case.read(step(), SLOT_LENGTH)

    # a read-only register, the counter clear, and CTRL with byte 1 alone, which leaves ENABLE as it is
    for addr, data, strobe in ((STATUS, 500, 0xF), (COUNTER_CLEAR, SLOT_LENGTH_MAX, 0xF), (CTRL, 0x400, 0x2)):
        case.write(step(), addr, data, strobe=strobe)
        for _ in range(3):
            case.read(step(), SLOT_LENGTH)
    case.read(step(), CTRL)

    enable = step()
    case.write(enable, CTRL, 1)
    align = enable + 200
    case.read(align + 100, SLOT_LENGTH)
    end = align + CYCLES_PER_CHIP * (3 * S + 8)
    case.stream(align, S, (end - align) // CYCLES_PER_CHIP + 2, lambda c, a: case.sample(c, a, 20))
    case.read(end - 300, SLOT_COUNT)
    case.read(end - 200, INPUT_ERRORS)
    case.read(end - 100, SLOT_LENGTH)
    case.solve(end)
    lengths = [a.low for a in case.ops if isinstance(a, Access) and not a.write and a.addr == SLOT_LENGTH]
    assert lengths == [SLOT_LENGTH_RESET] + [S] * 12, lengths
    return case


# ECO A runs

# In the base revision a bank goes to the lowest requesting lane. Aging changes the winner only where a higher
# lane has been refused four times when a lower one that is not aged asks for the same bank, and the ports show
# the order of two updates only where both write the same word and a partial result saturates. Lanes waiting at
# the hold limit all ask for the antenna-0 word of chip c - 2 from phase 1 of the chip period, and with S = 256
# the readout reads that bank in phase 2. Of lanes 0, 1, 2 and 4 waiting there, the first three are served in
# phases 1, 3 and 4 and lane 4 is aged in phase 5, so lane 3 is overtaken if it first asks for that word in
# phases 2 to 5. It does so by catching up with the others from further back, which LaneTiming places.
AGING_SLOT_LENGTH = 256


def aging_jobs(case, align, slot, first_chip, plan, rng):
    """Jobs of slot - 1 early in slot, in the order of plan, a list of (user, delay, gap before the job). The first
    job ends in chip first_chip of the slot."""
    S = case.S
    cycle = case.job_cycle(align, slot * S + first_chip, 6)
    for user, delay, gap in plan:
        job = random_job(rng, user, (slot - 1) % 2, scale=0.8, delay=delay)
        # SF = 256, so each lane reads the job memories only as it starts
        job.sf_code = 6
        cycle += gap
        case.embed(job, slot - 1, S)
        case.send(job, cycle)
        cycle += JOB_WORDS


def pile_up(timing, chip):
    """(phase, lane, user, granted, aged) of every request for the antenna-0 word of chip."""
    return [((r[0] - timing.epoch.align) % CYCLES_PER_CHIP, r[1], r[2].job.user, r[5], r[6])
            for r in timing.requests if (r[3], r[4]) == (chip, 0)]


def aging_events(case, events):
    """For each event, its chip and the update orders of the word of that chip on each antenna: the one that the
    run expects and the one it must tell apart, which is the base revision's where lane 4 overtakes lane 3, and the
    one with lanes 3 and 4 the other way round where both are aged together."""
    S = case.S
    most = case.icu.placement.timings[5][0]
    base = placed(case.icu, 5, "base")[0]
    result = []
    for slot, _, _, kind in events:
        low, high = slot * S, (slot + 1) * S
        if kind == "overtake":
            chips = sorted({chip for _, _, _, chip, antenna in most.grants if low <= chip < high and
                            most.order(chip, antenna) != base.order(chip, antenna)})
        else:
            chips = sorted({r[3] for r in most.requests if low <= r[3] < high and r[1] == 3 and r[6] and
                            any(q[0] == r[0] and q[1] == 4 and q[6] for q in most.requests)})
        if not chips:
            raise ValueError(f"{case.name}: no {kind} in slot {slot}")
        chip = chips[0]
        lanes = {r[1]: r[2] for r in most.requests if (r[3], r[4]) == (chip, 0)}
        for antenna in range(2):
            order = most.order(chip, antenna)
            if kind == "overtake":
                other = base.order(chip, antenna)
            else:
                other = [lanes[4] if u is lanes[3] else lanes[3] if u is lanes[4] else u for u in order]
            result.append((chip, antenna, kind, order, other))
    return result


def best_west(orders):
    """A west word whose fields end as far apart as possible under the given update orders, each a list of the
    contributions in turn."""
    fields = []
    for index in range(4):
        def spread(value):
            ends = [apply_in_order(value, [c[index] for c in order]) for order in orders]
            return max(ends) - min(ends), -abs(value)
        fields.append(max(range(-128, 128), key=spread))
    return pack_fields(fields)


def aging_run(name, seed, revision, events, slots, more=None):
    """A run of aging events, each a (slot, first chip, plan, kind) for aging_jobs, and whatever more adds. The words
    of the first chip of each event where it shows are checked exactly, with a west word that sets them apart from
    the other order."""
    S = AGING_SLOT_LENGTH

    def build(west, exact):
        case = Case(name, seed, S, revision)
        align = case.start()
        rng = random.Random(seed + 1)
        for slot, first_chip, plan, _ in events:
            aging_jobs(case, align, slot, first_chip, plan, rng)
        if more is not None:
            more(case, align)
        end = align + CYCLES_PER_CHIP * ((slots + 2) * S + 40)

        def value(chip, antenna):
            sample = case.sample(chip, antenna, 6)
            return west.get((chip, antenna), sample)

        case.stream(align, S, (end - align) // CYCLES_PER_CHIP + 2, value)
        case.read(end - 200, USERSLOTS)
        case.read(end - 100, DROPPED_WORDS)
        case.icu.placement = Placement(revision, [(align, chip, antenna) for chip, antenna in exact])
        case.solve(end)
        return case

    case = build({}, [])
    west = {}
    for chip, antenna, _, order, other in aging_events(case, events):
        west[chip, antenna] = best_west([[u.words[antenna][chip - u.first_chip] for u in o] for o in (order, other)])
    case = build(west, list(west))
    values = case.icu.placement.check(case)
    epoch = case.icu.epochs[0]
    for chip, antenna, kind, order, other in aging_events(case, events):
        if ordered_value(epoch.buffer[chip, antenna], other, chip, antenna) == values[epoch.align, chip, antenna]:
            raise ValueError(f"{name}: chip {chip} antenna {antenna} does not show the order of the updates")
    timing = case.icu.placement.timings[5][0]
    case.aging = [(chip, kind, pile_up(timing, chip)) for chip, antenna, kind, _, _ in aging_events(case, events)
                  if antenna == 0]
    return case


def eco_a_starve(revision="eco_a"):
    """Lane 4 refused by lanes 0 to 2 and the readout at one word, and lane 3 arriving there later."""
    # users 1, 2, 3 and 5 have D = 62 and wait at the hold limit, user 6 with D = 50 catches up with them
    plan = [(1, 62, 0), (2, 62, 0), (3, 62, 0), (6, 50, 4), (5, 62, 0)]
    return aging_run("eco_a_starve", 2101, revision, [(2, 3, plan, "overtake")], 2)


def eco_a_io(revision="eco_a"):
    """Aging where the readout refuses the lanes: lane 3 arriving in the readout's own cycle, and lanes 3 and 4
    aged together."""
    # user 6 with D = 48 asks for the word first in phase 2, when the readout takes the bank
    arriving = [(1, 62, 0), (2, 62, 0), (3, 62, 0), (6, 48, 2), (5, 62, 0)]
    # all five wait at the hold limit, so lanes 3 and 4 are both aged in phase 5; with three lanes user 10 goes
    # ahead of user 11 as well
    together = [(7, 62, 0), (8, 62, 0), (9, 62, 0), (10, 62, 0), (11, 62, 0)]
    case = aging_run("eco_a_io", 2202, revision, [(2, 2, arriving, "overtake"), (3, 3, together, "tie")], 3)
    arrival = [entry for entry in case.aging[0][2] if entry[1] == 3][0]
    assert arrival[0] == 2, case.aging[0]
    return case


def eco_a_clear(revision="eco_a"):
    """Counts cleared by grants and not raised by drops: lane 3 arriving after refusals at earlier words, and a
    late lane that drops words before its first request and is refused at the drop limit."""
    arriving = [(1, 62, 0), (2, 62, 0), (3, 62, 0), (6, 48, 4), (5, 62, 0)]

    def late_pair(case, align):
        late_pairs(case, random.Random(2304), align, 3, (20,), (12,), (13,))

    case = aging_run("eco_a_clear", 2303, revision, [(2, 3, arriving, "overtake")], 3, late_pair)
    timing = case.icu.placement.timings[5][0]
    late = [u for u in case.icu.userslots if u.state == "late"]
    assert len(late) == 1, late
    requests = [r for r in timing.requests if r[2] is late[0]]
    drops = [d for d in timing.drops if d[2] is late[0]]
    cycle, lane, _, chip, antenna, granted, _ = requests[0]
    # its first request, at the limit in phase 0, loses to a lower lane and the word is dropped
    bank = 6 * antenna + chip % 6
    winners = [r[1] for r in timing.requests if r[0] == cycle and r[5] and 6 * r[4] + r[3] % 6 == bank]
    assert (cycle - timing.epoch.align) % CYCLES_PER_CHIP == 0 and not granted and winners and winners[0] < lane
    assert (chip, antenna) in late[0].known_drops and len([d for d in drops if d[0] < cycle]) >= 4, drops[:6]
    refusals = [r for r in timing.requests if r[2].job.user == 6 and not r[5] and r[3] < case.aging[0][0]]
    assert len(refusals) >= 4, refusals
    return case


# ECO B runs

def late_words(case, align, arrival, job, slot):
    """lane_words of a late job of slot - 2 that an idle lane takes: its dropped words, then the first one that
    requests its bank."""
    return lane_words(align, case.S, arrival, (slot - 2) * case.S + job.first_word, None, True)


def late_job(case, rng, user, slot, delay=20):
    job = random_job(rng, user, slot % 2, scale=1.0, delay=delay)
    job.sf_code = 6
    case.embed(job, slot - 2, case.S)
    return job


def drops_at_once(case, align, rng, slot, users):
    """An on-time job and two late ones early in slot, on lanes 0, 1 and 2 (users in that order). Lane 1 drops
    words until its first request, which comes as the drop limit passes its chip and meets lane 0 on the same
    bank, so that word is dropped in the next cycle. Lane 2 drops its first word in that same cycle. Returns the
    edge between lane 1's last drop before the request and that pair of drops, which counts no drop, and the edge
    of the pair."""
    S = case.S
    earliest = case.job_cycle(align, slot * S, 8)
    on_time = random_job(rng, users[0], (slot - 1) % 2, scale=0.9, delay=rng.randrange(16))
    first = random_job(rng, users[1], slot % 2, scale=1.2, delay=2 * rng.randrange(4, 16))
    second = random_job(rng, users[2], slot % 2, scale=1.2, delay=0)
    for job in (on_time, first, second):
        job.sf_code = 6
    for arrival in range(earliest + 40, earliest + 40 + 30 * CYCLES_PER_CHIP):
        words = late_words(case, align, arrival, first, slot)
        cycle, crossing, antenna = words[-1]
        limit = (cycle - 1 - align) // CYCLES_PER_CHIP - 2 * S + 2
        if (cycle - align) % CYCLES_PER_CHIP or antenna or crossing != limit:
            continue
        # the second job's words are written after the first lane has read its own, a clear can be performed at
        # the edge between, and the second lane's first word is below the limit
        if len(words) - 1 < 32 or (cycle + DROP_COUNT_DELAY - CORE_ACCESS_DELAY) % 2:
            continue
        if (slot - 2) * S + second.first_word > limit:
            continue
        for lead in range(19, 50):
            ahead = lane_words(align, S, arrival - lead, (slot - 1) * S + on_time.first_word, cycle, False)
            chip, head_antenna = ahead[-1][1:]
            if head_antenna or chip % 6 != crossing % 6:
                continue
            if any(6 * a + c % 6 in io_banks(align, S, t) for t, c, a in ahead):
                continue
            for job, target in ((on_time, slot - 1), (first, slot - 2), (second, slot - 2)):
                case.embed(job, target, S)
            case.send(on_time, arrival - lead)
            case.send(first, arrival)
            case.send(second, cycle + 1 - LANE_LEAD)
            return cycle + DROP_COUNT_DELAY, cycle + 1 + DROP_COUNT_DELAY
    raise ValueError(f"{case.name}: no placement of two drops at once in slot {slot}")


def late_alone(case, align, rng, user, slot, cycle, parity=None):
    """A late job of slot - 2 for an idle lane, ending in cycle or the one after, so that with parity its last
    dropped word is counted at an edge of that parity. Returns the job's words from late_words."""
    job = late_job(case, rng, user, slot)
    for arrival in (cycle, cycle + 1):
        words = late_words(case, align, arrival, job, slot)
        if parity is None or (words[-2][0] + DROP_COUNT_DELAY) % 2 == parity:
            case.send(job, arrival)
            return words
    raise ValueError(f"{case.name}: no placement of user {user}")


def drop_edges(case, user):
    """Edges at which the lanes running user drop words, by the run's placement at the most lanes."""
    timings = case.icu.placement.timings
    return [edge for timing in timings[max(timings)] for edge, _, u, _, _ in timing.drops if u.job.user == user]


def eco_b_status(revision="eco_ab"):
    """LATE_CANCEL set by the first drop with its user and held by later ones, writes that change nothing, a clear
    just before two lanes drop at one edge, and a clear at the edge of a drop."""
    S = 256
    case = Case("eco_b_status", 2401, S, revision)
    # an odd alignment puts the edge before the pair of drops of slot 3 three cycles after an aclk edge
    align = case.start(301)
    rng = random.Random(2402)
    reads = [case.read(case.job_cycle(align, 2 * S + 10, 4), LATE_CANCEL)]

    # user 9 drops words with the other lanes idle, then user 3 while LATE is set
    for user, chip in ((9, 2 * S + 20), (3, 2 * S + 80)):
        words = late_alone(case, align, rng, user, 2, case.job_cycle(align, chip, 12))
        reads.append(case.read(words[-1][0] + 60, LATE_CANCEL))
    quiet = words[-1][0] + 120

    # data bit 0 clear, bit 0 set without byte 0's strobe, and bit 0 clear with that strobe alone
    for index, (data, strobe) in enumerate(((0xFFFFFFFE, 0xF), (0x1, 0xE), (0xFFFFFFFE, 0x1))):
        case.write(quiet + 120 * index, LATE_CANCEL, data, strobe=strobe)
        reads.append(case.read(quiet + 120 * index + 60, LATE_CANCEL))

    # a clear at the edge just before lanes 1 (user 12) and 2 (user 5) drop at one edge
    between, pair = drops_at_once(case, align, rng, 3, (2, 12, 5))
    case.timed_write(between - CORE_ACCESS_DELAY, LATE_CANCEL, 1)
    reads.append(case.read(pair + 200, LATE_CANCEL))

    # user 7 drops its last word at the edge of a clear, which must leave LATE set and USER at 7
    words = late_alone(case, align, rng, 7, 4, case.job_cycle(align, 4 * S + 20, 12), parity=1)
    last = words[-2][0] + DROP_COUNT_DELAY
    case.timed_write(last - CORE_ACCESS_DELAY, LATE_CANCEL, 1)
    reads.append(case.read(last + 100, LATE_CANCEL))
    case.write(last + 200, LATE_CANCEL, 1)
    reads.append(case.read(last + 300, LATE_CANCEL))

    end = align + CYCLES_PER_CHIP * (5 * S + 60)
    case.stream(align, S, (end - align) // CYCLES_PER_CHIP + 2, lambda c, a: case.sample(c, a, 6))
    case.read(end - 200, USERSLOTS)
    case.read(end - 100, DROPPED_WORDS)
    case.icu.placement = Placement(revision)
    case.solve(end)

    # the placement must drop where the run was built to
    edges = {user: drop_edges(case, user) for user in (12, 5, 7)}
    assert between not in edges[12] + edges[5] and pair in edges[12] and pair in edges[5], (between, pair)
    assert between - 1 in edges[12] and max(edges[7]) == last, (edges[12][:3], last)
    expected = [0] + [1 | 9 << 1] * 5 + [1 | 12 << 1, 1 | 7 << 1, 0]
    assert [(a.response, a.low) for a in reads] == [(OKAY, value) for value in expected], \
        [(a.response, a.low) for a in reads]
    return case


def eco_b_reset(revision="eco_ab"):
    """LATE_CANCEL through a reset of the AXI domain alone, which keeps it while a lane drops words, and a core
    reset with lanes running, which clears it and refuses every access to it while it lasts."""
    S = 256
    case = Case("eco_b_reset", 2501, S, revision)
    align = case.start()
    rng = random.Random(2502)
    for user, cycle in zip(range(4), case.job_times(align, S + 20, S + 60, 4)):
        job = random_job(rng, user, 0, scale=0.9)
        case.embed(job, 0, S)
        case.send(job, cycle)
    words = late_alone(case, align, rng, 11, 2, case.job_cycle(align, 2 * S + 20, 12))
    set_value = 1 | 11 << 1
    before = case.read(words[-1][0] + 60, LATE_CANCEL)

    # aresetn alone between edges while user 4 drops words; the first access after it reads LATE_CANCEL
    fall = case.job_cycle(align, 2 * S + 80, 10)
    fall += fall % 2
    rise = fall + 60
    case.icu.axi_resets.append(AxiReset(fall, rise))
    case.param.update(axi_reset=fall, axi_release=rise)
    job = late_job(case, rng, 4, 2, delay=0)
    arrival = fall - 20 - LANE_LEAD
    case.send(job, arrival)
    words = late_words(case, align, arrival, job, 2)
    assert words[0][0] < fall and words[-2][0] > fall + 30, (words[0], words[-2], fall)
    case.special(rise + 2, OP_WAIT_AXI, rise)
    after_axi = case.read(rise + 8, LATE_CANCEL)

    # rst_n alone just after the aclk edge that takes a read of LATE_CANCEL, which the core still performs, with
    # three lanes running user-slots of slot 1
    reset_cycle = case.job_cycle(align, 2 * S + 140, 12)
    for user, cycle in zip((5, 6, 7), case.job_times(align, 2 * S + 110, 2 * S + 125, 3)):
        job = random_job(rng, user, 1, scale=0.9)
        case.embed(job, 1, S)
        case.send(job, cycle)
    release = reset_cycle + 200
    reset = CoreReset(reset_cycle, release)
    served = case.read(reset_cycle - 2, LATE_CANCEL, kind="reset_read")
    served.complete = aclk_transfer(served.cycle)
    assert served.complete == reset.first_low - 1, (served.complete, reset.first_low)
    case.icu.core_resets.append(reset)
    case.param.update(core_reset=reset_cycle, core_release=release)
    # the write leaves bit 0 clear, so that LATE would still show if the reset left it set
    during = [case.read(reset_cycle + 20, LATE_CANCEL), case.write(reset_cycle + 60, LATE_CANCEL, 0xFFFFFFFE),
              case.read(reset_cycle + 100, ID), case.read(reset_cycle + 140, LATE_CANCEL)]
    case.special(release + 1, OP_WAIT_CORE, release)
    after_core = case.read(release + 4, LATE_CANCEL)
    case.read(release + 60, CTRL)

    end = release + 600
    case.stream(align, S, (end - align) // CYCLES_PER_CHIP + 2, lambda c, a: case.sample(c, a, 6))
    case.icu.placement = Placement(revision)
    case.solve(end)
    edges = drop_edges(case, 4)
    assert min(edges) < AxiReset(fall, rise).first_low + 6 < max(edges), (min(edges), max(edges), fall)
    assert sum(u.state == "cut" for u in case.icu.userslots) == 3
    assert (before.response, before.low, after_axi.response, after_axi.low) == (OKAY, set_value, OKAY, set_value)
    assert (served.response, served.low) == (OKAY, set_value), (served.response, served.low)
    assert [a.response for a in during] == [SLVERR, SLVERR, OKAY, SLVERR], [a.response for a in during]
    assert (after_core.response, after_core.low) == (OKAY, 0), (after_core.response, after_core.low)
    return case


RUNS = [workload, reset_core, reset_axi, contention, late, slot_length, s768, west_gaps, saturation, odd_offset,
        registers, long_slot, prefetch]
EXTRA_RUNS = [second_copy, length_hold]
ECO_A_RUNS = [eco_a_starve, eco_a_io, eco_a_clear]
ECO_B_RUNS = [eco_b_status, eco_b_reset]


def revision_runs(revision):
    """Runs of a revision: the base runs, whose register expectations follow the revision's map, and its own."""
    if revision == "base":
        return RUNS + EXTRA_RUNS
    return RUNS + ECO_A_RUNS + (ECO_B_RUNS if revision == "eco_ab" else [])


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*",
                        help="names of the runs to write (default: all runs of the revision); sustained is written "
                             "only when named")
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="revision whose behaviour the vectors expect (default: base)")
    parser.add_argument("--cases", type=Path, default=None,
                        help="folder of the runs' folders (default: tests/cases)")
    parser.add_argument("--slot-length", type=int, default=2560, help="S of the sustained run (default: 2560)")
    parser.add_argument("--slots", type=int, default=3, help="checked slots of the sustained run (default: 3)")
    parser.add_argument("--out", type=Path, default=SUSTAINED_CASES,
                        help="folder of the sustained run's vectors (default: build/icu/cases)")
    args = parser.parse_args(argv)
    cases = args.cases or CASES
    runs = revision_runs(args.revision)
    known = [make.__name__ for make in runs] + ["sustained"]
    unknown = [name for name in args.runs if name not in known]
    if unknown:
        parser.error(f"unknown runs of revision {args.revision}: {' '.join(unknown)}")

    if "sustained" in args.runs:
        # the committed vectors are the default runs' alone
        out = args.out.resolve()
        if out == cases.resolve() or cases.resolve() in out.parents:
            parser.error(f"the sustained run is not written into {cases}")
        case = sustained(args.slot_length, args.slots, args.revision)
        case.write_files(args.out)
        print(case.summary())
        if args.runs == ["sustained"]:
            return 0

    for make in runs:
        if args.runs and make.__name__ not in args.runs:
            continue
        case = make(args.revision)
        case.write_files(cases)
        print(case.summary())
    (cases / "README").write_text("Every file in these folders is written by model/make_cases.py, whose seeds are "
                                  "fixed.\nRun python3 model/make_cases.py from the repository's root to write them "
                                  "again.\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
