"""Checks of the reference model, and that the committed vectors are the generator's."""

import filecmp

import pytest

from model import icu_model, make_cases


@pytest.mark.parametrize("check", icu_model.CHECKS, ids=lambda check: check.__name__)
def test_model(check):
    check()


def test_vectors_current(tmp_path, monkeypatch):
    monkeypatch.setattr(make_cases, "CASES", tmp_path)
    make_cases.main([])
    committed = make_cases.ROOT / "tests" / "cases"
    for path in sorted(tmp_path.rglob("*")):
        if path.is_file():
            other = committed / path.relative_to(tmp_path)
            assert other.is_file() and filecmp.cmp(path, other, shallow=False), path.relative_to(tmp_path)


def test_core_reset_outcome():
    # rst_n falls after edge 100 and rises after edge 300, so j = 101 and k = 301: an access performed at edge
    # j + 2 is served, at j + 3 to k + 2 refused, and at k + 3 served again
    reset = icu_model.CoreReset(100, 300)
    assert reset.first_low == 101
    assert [reset.refuses(edge) for edge in (103, 104, 302, 303, 304)] == [False, True, True, True, False]
    read = icu_model.Access(cycle=98, write=False, addr=icu_model.CTRL, complete=make_cases.aclk_transfer(98))
    assert read.complete == reset.first_low - 1


def test_core_reset_pulse():
    # edge 101 alone samples rst_n low: the readies are low in cycle 103 alone, and edge 104 = j + 3 = k + 2 is
    # the one edge at which the core refuses an access
    pulse = icu_model.CoreReset(100, 101)
    assert [pulse.ports_low(cycle) for cycle in (102, 103, 104)] == [False, True, False]
    assert [pulse.refuses(edge) for edge in (103, 104, 105)] == [False, True, False]


def test_axi_reset_write():
    # aresetn falls after edge 200, so aclk edge j is clk edge 202
    reset = icu_model.AxiReset(200, 260)
    assert reset.first_low == 202 and icu_model.AxiReset(201, 260).first_low == 202
    assert [reset.passes(edge) for edge in (202, 204, 206)] == [True, True, False]
    assert [reset.holds(edge) for edge in (200, 202, 206, 208)] == [False, True, True, False]


def test_axi_reset_pulse():
    # aresetn falls after edge 200 and rises after edge 202, so aclk edge 202 alone samples it low: every AXI4-Lite
    # ready and valid output is low in cycles 206 and 207, from aclk edge j + 2 up to edge k + 2
    pulse = icu_model.AxiReset(200, 202)
    assert (pulse.first_low, pulse.first_high) == (202, 204)
    assert [pulse.ports_low(cycle) for cycle in (205, 206, 207, 208)] == [False, True, True, False]


def test_access_next_to_core_reset():
    icu = icu_model.Icu()
    icu.core_resets.append(icu_model.CoreReset(1000, 1200))
    icu.accesses.append(icu_model.Access(cycle=980, write=False, addr=icu_model.CTRL))
    with pytest.raises(icu_model.Ambiguous, match="next to a core reset"):
        icu.solve(2000)


def arbitrate(revision, lanes, starts, io, cycles):
    """Winners of one bank in each cycle, where lane l requests it from cycle starts[l] until it is granted and
    input and readout take it in the cycles of io, and the counts after each edge."""
    arbitration = icu_model.BankArbitration(lanes, revision)
    waiting = dict(starts)
    winners, counts = [], []
    for cycle in range(cycles):
        requests = {lane: 3 for lane, start in waiting.items() if start <= cycle}
        granted = arbitration.step(requests, {3} if cycle in io else set())
        for lane in granted:
            del waiting[lane]
        winners.append(sorted(granted))
        counts.append(list(arbitration.counts))
    return winners, counts


def test_aging_five_lanes():
    # Interface, five lanes on one bank: lane 4 requests from cycle n and lane 3 from n + 1, input and readout take
    # the bank in cycle n and lanes 0, 1 and 2 in cycles n + 1 to n + 3
    starts = {0: 1, 1: 1, 2: 1, 3: 1, 4: 0}
    winners, counts = arbitrate("eco_a", 5, starts, {0}, 6)
    assert winners == [[], [0], [1], [2], [4], [3]]
    assert [c[4] for c in counts[:5]] == [1, 2, 3, 4, 0] and [c[3] for c in counts] == [0, 1, 2, 3, 4, 0]
    assert arbitrate("base", 5, starts, {0}, 6)[0] == [[], [0], [1], [2], [3], [4]]
    assert arbitrate("eco_ab", 5, starts, {0}, 6)[0] == winners
    # started together, lanes 3 and 4 are aged together and the lower goes first, as in the base revision
    together = {lane: 0 for lane in range(5)}
    assert arbitrate("eco_a", 5, together, {1}, 6)[0] == arbitrate("base", 5, together, {1}, 6)[0]


def test_aged_lane_loses_to_input_and_readout():
    # lane 2 is aged after four refusals; input and readout still take the bank, the count stays at 4, and the
    # aged lane then goes ahead of lane 0
    winners, counts = arbitrate("eco_a", 3, {0: 4, 1: 0, 2: 0}, {1, 2, 3, 4}, 7)
    assert winners == [[1], [], [], [], [], [2], [0]]
    assert [c[2] for c in counts] == [1, 2, 3, 4, 4, 0, 0]
    assert arbitrate("base", 3, {0: 4, 1: 0, 2: 0}, {1, 2, 3, 4}, 7)[0][5:] == [[0], [2]]
    # a cycle without a request sets the count to 0, so the next request starts again
    arbitration = icu_model.BankArbitration(2, "eco_a")
    for requests in ({0: 3, 1: 3}, {0: 5, 1: 3}, {0: 3}, {0: 3, 1: 3}):
        arbitration.step(requests, {3})
    assert arbitration.counts == [2, 1]


def test_aging_three_lanes():
    # the longest run of refusals at three lanes: lane 2 behind input and readout, lane 0 and lane 1
    winners, counts = arbitrate("eco_a", 3, {0: 0, 1: 0, 2: 0}, {0}, 4)
    assert winners == [[], [0], [1], [2]] and max(c[2] for c in counts) == 3


def test_register_maps():
    assert icu_model.LATE_CANCEL not in icu_model.mapped("base") + icu_model.mapped("eco_a")
    assert icu_model.mapped("eco_ab") == icu_model.MAPPED + (icu_model.LATE_CANCEL,)
    with pytest.raises(ValueError):
        icu_model.Icu("eco_c")


def late_cancel(drops=(), clears=(), resets=()):
    icu = icu_model.Icu("eco_ab")
    icu.userslots = []
    icu.drop_events = list(drops)
    icu.late_clears = list(clears)
    icu.core_resets = list(resets)
    return icu._late_cancel


def test_late_cancel_example():
    # Interface: lane 1 running user 5 and lane 2 running user 9 drop a word at edge t, a clear follows at t + 40
    t = 1000
    value = late_cancel([(t, 2, 9), (t, 1, 5)], [(t + 40, t + 40)])
    assert [value(edge) for edge in (t, t + 1, t + 40, t + 41)] == [0, 1 | 5 << 1, 1 | 5 << 1, 0]
    # a drop at the edge of the clear wins, with its own user
    value = late_cancel([(t, 2, 9), (t, 1, 5), (t + 40, 2, 9)], [(t + 40, t + 40)])
    assert value(t + 41) == 1 | 9 << 1
    # later drops leave both fields as they are
    assert late_cancel([(t, 1, 5), (t + 7, 0, 3)])(t + 8) == 1 | 5 << 1


def test_late_cancel_resets():
    # rst_n clears both fields once the core is in reset, at edge j + 3
    value = late_cancel([(1000, 0, 6)], resets=[icu_model.CoreReset(1500, 1700)])
    assert [value(edge) for edge in (1504, 1505, 1800)] == [1 | 6 << 1, 0, 0]
    # a clear whose edge is not known cannot be judged next to a drop
    with pytest.raises(icu_model.Ambiguous):
        late_cancel([(1000, 0, 6)], [(990, 1030)])(1100)


def test_eco_a_starve_tells_revisions_apart():
    # the checked words of eco_a_starve end differently when lane 3 goes first, as in the base revision
    case = make_cases.eco_a_starve("eco_a")
    base = make_cases.placed(case.icu, 5, "base")[0]
    epoch = case.icu.epochs[0]
    assert len(case.icu.orders) == 2
    for (align, chip, antenna), order in case.icu.orders.items():
        west = epoch.buffer[chip, antenna]
        expected = make_cases.ordered_value(west, order, chip, antenna)
        entry = next(e for e in case.east if (e["chip"], e["antenna"]) == (chip, antenna))
        assert entry["low"] == entry["high"] == expected
        assert make_cases.ordered_value(west, base.order(chip, antenna), chip, antenna) != expected
    # with the base revision's arbitration no lane overtakes another
    plan = [(1, 62, 0), (2, 62, 0), (3, 62, 0), (6, 50, 4), (5, 62, 0)]
    with pytest.raises(ValueError, match="no overtake"):
        make_cases.aging_run("eco_a_starve", 2101, "base", [(2, 3, plan, "overtake")], 2)
