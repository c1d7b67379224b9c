#!/usr/bin/env python3
"""Power by group from the power check's instance table, and the clock-pin
activity of the bank flip-flops from its activity file.

    python3 scripts/power_groups.py LABEL:SIGNOFF_FOLDER [LABEL:SIGNOFF_FOLDER ...]

SIGNOFF_FOLDER is a sign-off run's folder of one configuration, such as
build/signoff/icu, holding power/instances.tsv and activity/activity.tcl.
"""
import csv
import re
import sys
from pathlib import Path

GROUPS = [
    ("spare cells", lambda name, cell: re.match(r"spare_c\d+_", name)),
    ("flip-flops", lambda name, cell: re.match(r"sg13g2_(s?df|dll|dlh)", cell)),
    ("clock tree", lambda name, cell: re.match(r"(clkbuf|bank\d+_(clock|capture)_|aclk_align|request_clock_delay|clock_lift_spare|"
                                                r"clock_pad|port_clock_lift)", name)),
    ("clock gates", lambda name, cell: "lgcp" in cell),
    ("2P SRAMs", lambda name, cell: cell.startswith("RM_IHPSG13_2P")),
    ("1P SRAMs", lambda name, cell: cell.startswith("RM_IHPSG13_1P")),
    ("fill", lambda name, cell: cell.startswith("sg13g2_fill")),
    ("other logic", lambda name, cell: True),
]


def power_table(folder):
    table = Path(folder) / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"power groups: {table} is missing")
    totals = {group: [0, 0.0] for group, _ in GROUPS}
    rows = 0
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            for group, test in GROUPS:
                if test(row["instance"], row["cell"]):
                    totals[group][0] += 1
                    totals[group][1] += float(row["total_w"]) * 1e3
                    break
    if rows == 0:
        sys.exit(f"power groups: {table} has no rows")
    return totals


def bank_clock_activity(folder):
    """Mean transitions per second at the clock pins of the bank flip-flops,
    and the clock port's rate"""
    activity = Path(folder) / "activity" / "activity.tcl"
    if not activity.is_file():
        sys.exit(f"power groups: {activity} is missing")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    pins = []
    clock = None
    with activity.open() as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if not match:
                continue
            pin, rate = match.group(1), float(match.group(2))
            if pin == "clk":
                clock = rate
            elif pin.startswith("g_bank") and ".u_bank." in pin and pin.endswith(".CLK") \
                    and "u_sram" not in pin and "_gate" not in pin:
                pins.append(rate)
    if clock is None or not pins:
        sys.exit(f"power groups: no clk or bank clock pins in {activity}")
    return clock, len(pins), sum(pins) / len(pins)


def main():
    runs = []
    for argument in sys.argv[1:]:
        label, _, folder = argument.partition(":")
        if not folder:
            sys.exit("usage: power_groups.py LABEL:SIGNOFF_FOLDER ...")
        runs.append((label, power_table(folder), bank_clock_activity(folder)))
    if not runs:
        sys.exit("usage: power_groups.py LABEL:SIGNOFF_FOLDER ...")

    header = "| Group | " + " | ".join(f"{label} instances | {label} mW" for label, _, _ in runs) + " |"
    print(header)
    print("|---" * (1 + 2 * len(runs)) + "|")
    for group, _ in GROUPS:
        cells = " | ".join(f"{totals[group][0]:,} | {totals[group][1]:.2f}" for _, totals, _ in runs)
        print(f"| {group} | {cells} |")
    sums = " | ".join(f"{sum(count for count, _ in totals.values()):,} | "
                      f"{sum(power for _, power in totals.values()):.2f}" for _, totals, _ in runs)
    print(f"| all | {sums} |")
    print()
    for label, _, (clock, count, mean) in runs:
        print(f"{label}: {count} bank flip-flop clock pins at {mean / 1e6:.2f} M transitions/s on average, "
              f"{100.0 * mean / clock:.1f}% of clk's {clock / 1e6:.1f} M")


if __name__ == "__main__":
    main()
