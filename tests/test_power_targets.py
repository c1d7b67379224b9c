"""The own power check (scripts/power_targets.py) on small made-up runs: it
passes a run within its bounds or its pending figures, and fails on a miss,
on a figure over its pending row, on a row without its figure and on a run
that can't be read."""
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "power_targets.py"


def make_run(folder, tree_mw, other_mw, status="pass", figure=None):
    (folder / "power").mkdir(parents=True)
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
            f"clkbuf_1_clk\tsg13g2_buf_8\t0\t0\t0\t{tree_mw / 1e3}",
            f"u_logic\tsg13g2_nand2_1\t0\t0\t0\t{other_mw / 1e3}"]
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    total = tree_mw + other_mw if figure is None else figure
    report = {"figures": {"power_mw": total}, "checks": {"power": {"status": status}}}
    (folder / "report.json").write_text(json.dumps(report))
    return folder


def judge(run, pending_text, tmp_path):
    pending = tmp_path / "pending"
    pending.write_text(pending_text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--run", str(run), "--pending", str(pending),
                             "--total-max", "33.5", "--tree-max", "6.2"], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_met(tmp_path):
    code, out = judge(make_run(tmp_path / "run", 6.0, 20.0), "", tmp_path)
    assert code == 0 and "POWER TARGETS PASS" in out


def test_miss_fails(tmp_path):
    code, out = judge(make_run(tmp_path / "run", 6.0, 28.0), "", tmp_path)
    assert code == 1 and "missed workload power" in out


def test_pending_within_its_figure(tmp_path):
    code, out = judge(make_run(tmp_path / "run", 6.5, 20.0),
                      "clock_tree_power\tlisted at 6.90 mW: a reason\n", tmp_path)
    assert code == 0 and "MISS, pending (listed at 6.90 mW)" in out


def test_pending_over_its_figure_fails(tmp_path):
    code, out = judge(make_run(tmp_path / "run", 7.0, 20.0),
                      "clock_tree_power\tlisted at 6.90 mW: a reason\n", tmp_path)
    assert code == 1 and "over its pending figure" in out


def test_pending_row_without_figure_fails(tmp_path):
    code, out = judge(make_run(tmp_path / "run", 6.5, 20.0), "clock_tree_power\ta reason\n", tmp_path)
    assert code == 1 and "POWER TARGETS FAIL" in out


def test_table_against_figure_fails(tmp_path):
    code, out = judge(make_run(tmp_path / "run", 6.0, 20.0, figure=27.0), "", tmp_path)
    assert code == 1 and "instance table sums" in out


def test_failed_power_check_fails(tmp_path):
    code, out = judge(make_run(tmp_path / "run", 6.0, 20.0, status="fail"), "", tmp_path)
    assert code == 1 and "did not pass" in out


def test_missing_run_fails(tmp_path):
    code, out = judge(tmp_path / "nothing", "", tmp_path)
    assert code == 1 and "POWER TARGETS FAIL" in out
