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
