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
    # rst_n falls after edge 100, so j = 101: an access performed at edge j + 2 is served, at j + 3 refused
    reset = icu_model.CoreReset(100, 300)
    assert reset.first_low == 101
    assert [reset.refuses(edge) for edge in (103, 104, 302, 303)] == [False, True, True, False]
    read = icu_model.Access(cycle=98, write=False, addr=icu_model.CTRL, complete=make_cases.aclk_transfer(98))
    assert read.complete == reset.first_low - 1


def test_axi_reset_write():
    # aresetn falls after edge 200, so aclk edge j is clk edge 202
    reset = icu_model.AxiReset(200, 260)
    assert reset.first_low == 202 and icu_model.AxiReset(201, 260).first_low == 202
    assert [reset.passes(edge) for edge in (202, 204, 206)] == [True, True, False]
    assert [reset.holds(edge) for edge in (200, 202, 206, 208)] == [False, True, True, False]


def test_access_next_to_core_reset():
    icu = icu_model.Icu()
    icu.core_resets.append(icu_model.CoreReset(1000, 1200))
    icu.accesses.append(icu_model.Access(cycle=980, write=False, addr=icu_model.CTRL))
    with pytest.raises(icu_model.Ambiguous, match="next to a core reset"):
        icu.solve(2000)
