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
