#!/usr/bin/env python3
"""The project's own power targets on a sign-off run's power check.

    python3 scripts/power_targets.py --run build/signoff/icu --pending tb/pending \\
        --total-max 33.5 --tree-max 6.2

The run's folder must hold report.json with the power figure and
power/instances.tsv, the power of every instance. The workload's power
(power_mw) and the clock tree group (scripts/power_groups.py) are judged
against their bounds. A missed target passes only while its row stands in
the pending list (power_own_target, clock_tree_power) and the figure is no
higher than the one that the row gives as "listed at X mW" at the start of
its reason. Prints POWER TARGETS PASS or POWER TARGETS FAIL, and exits 1 on
a fail or on anything that can't be read.
"""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_groups import power_table  # noqa: E402

# The instance table and the run's own figure may differ by rounding alone
AGREEMENT_MW = 0.01
LISTED = re.compile(r"^listed at ([0-9.]+) mW\b")


def fail(message):
    print(f"power targets: {message}")
    print("POWER TARGETS FAIL")
    sys.exit(1)


def pending_rows(path):
    rows = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"pending list {path} can't be read: {error}")
    for line in text.splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        parts = line.split(None, 1)
        rows[parts[0]] = parts[1].strip() if len(parts) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--total-max", type=float, required=True)
    parser.add_argument("--tree-max", type=float, required=True)
    args = parser.parse_args()

    report_path = Path(args.run) / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{report_path} can't be read: {error}")
    total = report.get("figures", {}).get("power_mw")
    if not isinstance(total, (int, float)):
        fail(f"{report_path} has no power_mw figure")
    checks = report.get("checks")
    if not isinstance(checks, dict) or not isinstance(checks.get("power"), dict):
        fail(f"{report_path} has no power check")
    if checks["power"].get("status") != "pass":
        fail(f"the run's power check did not pass: {checks['power'].get('status')}")

    totals = power_table(args.run)
    table_total = sum(power for _, power in totals.values())
    if abs(table_total - total) > AGREEMENT_MW:
        fail(f"instance table sums to {table_total:.3f} mW, the run's figure is {total:.3f} mW")
    tree = totals["clock tree"][1]
    print(f"power targets: run {args.run}")
    print(f"figure: workload power {total:.2f} mW, clock tree group {tree:.2f} mW "
          f"over {totals['clock tree'][0]} instances")

    rows = pending_rows(args.pending)
    misses = []
    for name, row, value, bound in (("workload power", "power_own_target", total, args.total_max),
                                    ("clock tree group", "clock_tree_power", tree, args.tree_max)):
        shown = round(value, 2)
        if shown <= bound:
            verdict = "met"
        elif row in rows:
            listed = LISTED.match(rows[row])
            if not listed:
                fail(f"pending row {row} gives no figure as 'listed at X mW'")
            ceiling = float(listed.group(1))
            if shown <= ceiling:
                verdict = f"MISS, pending (listed at {ceiling:.2f} mW)"
            else:
                verdict = f"MISS, over its pending figure of {ceiling:.2f} mW"
                misses.append(name)
        else:
            verdict = "MISS"
            misses.append(name)
        print(f"target: {name}: {shown:.2f} mW (bound {bound}): {verdict}")
    if misses:
        print(f"POWER TARGETS FAIL: missed {', '.join(misses)}")
        sys.exit(1)
    print("POWER TARGETS PASS")


if __name__ == "__main__":
    main()
