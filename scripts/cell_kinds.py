#!/usr/bin/env python3
"""Placed cells of a routed DEF by kind, fill and SRAMs aside.

    python3 scripts/cell_kinds.py LABEL:DEF [LABEL:DEF ...]

Kinds are told by master and by the names that the layout steps give the
cells they add: spare cells by name, their tie cells included; tie cells by
master; the clock tree by the tree builder's
names and the offset, alignment and port-lift cells of the flow; hold cells
by the hold repairs' names and the scan-input delays; buffers by the names
of the other repairs and the antenna diodes. What is left is the
synthesized logic, clock gates included.
"""
import re
import sys
from pathlib import Path

KINDS = [
    ("spare", lambda name, master: re.match(r"spare_c\d+_", name)),
    ("tie", lambda name, master: master in ("sg13g2_tiehi", "sg13g2_tielo")),
    ("clock tree", lambda name, master: re.match(
        r"(clkbuf|clkload|bank\d+_(clock|capture)_|aclk_align|request_clock_delay|port_clock_lift|clock_lift_spare|clock_pad)", name)),
    ("hold", lambda name, master: re.match(r"(hold|scan_delay)", name)),
    ("buffers and repair", lambda name, master: re.match(
        r"(rebuffer|load_slew|fanout|split|wire|input\d|output\d|max_length|ANTENNA)", name)),
    ("logic", lambda name, master: True),
]


def count(path):
    kinds = {kind: 0 for kind, _ in KINDS}
    inside = False
    seen = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            seen += 1
            if master.startswith("RM_IHPSG13_") or master.startswith("sg13g2_fill"):
                continue
            for kind, test in KINDS:
                if test(name, master):
                    kinds[kind] += 1
                    break
    if seen == 0:
        sys.exit(f"cell kinds: no components in {path}")
    return kinds


def main():
    runs = []
    for argument in sys.argv[1:]:
        label, _, path = argument.partition(":")
        if not path or not Path(path).is_file():
            sys.exit(f"cell kinds: {argument}: expected LABEL:DEF of an existing file")
        runs.append((label, count(path)))
    if not runs:
        sys.exit("usage: cell_kinds.py LABEL:DEF ...")
    print("| Kind | " + " | ".join(label for label, _ in runs) + " |")
    print("|---" * (1 + len(runs)) + "|")
    for kind, _ in KINDS:
        print(f"| {kind} | " + " | ".join(f"{kinds[kind]:,}" for _, kinds in runs) + " |")
    print("| placed cells | " + " | ".join(f"{sum(kinds.values()):,}" for _, kinds in runs) + " |")


if __name__ == "__main__":
    main()
