#!/usr/bin/env python3
"""Corner order of the hand-off timing views.

Each corner's Liberty view of the block is written in a session of its own
(flow/handoff.tcl), since a fast view written with the slow corner loaded
takes the slow clock-to-output and hides hold misses at the chip top. This
check reads the three views and requires, for every timing table of every
pin that is a pure delay (clock-to-output and clock tree path), the largest
value of the fast view below that of the typical view, and that below the
slow view. Setup and hold constraints are left out, since each is the
difference of two delays and need not follow the corners.

  lib_corners.py SLOW.lib TYP.lib FAST.lib

It fails when a view is missing or unreadable, when the views do not give
the same pins and tables, when no table is found, or when any table is out
of order, and prints the first tables out of order.
"""
import re
import sys

TABLES = ("cell_rise", "cell_fall")
# Pure delays, which a faster corner makes shorter; setup and hold
# constraints are differences of two delays and may go either way
KINDS = ("rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path")


def tables(path):
    """{(pin, related pin, timing type, table, arc of the pin): largest value}"""
    with open(path) as handle:
        text = handle.read()
    found = {}
    pin = pin_depth = related = kind = None
    arc = 0
    table = table_depth = None
    body = []
    depth = 0
    for line in text.splitlines():
        stripped = line.strip()
        opened = stripped.count("{") - stripped.count("}")
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin, pin_depth, related, kind, arc = match.group(1), depth, None, None, 0
        if re.match(r'timing\s*\(\s*\)\s*\{', stripped):
            arc += 1
            related = kind = None
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
        if match:
            related = match.group(1)
        match = re.match(r'timing_type\s*:\s*"?([^";]+)"?\s*;', stripped)
        if match:
            kind = match.group(1)
        match = re.match(r'(\w+)\s*\([^)]*\)\s*\{', stripped)
        if match and match.group(1) in TABLES and pin is not None and table is None:
            table, table_depth, body = match.group(1), depth, []
        if table is not None:
            body.append(stripped)
        depth += opened
        if table is not None and depth <= table_depth:
            joined = " ".join(body)
            if "values" not in joined:
                raise ValueError(f"{path}: pin {pin} {table} has no values")
            quoted = re.findall(r'"([^"]*)"', joined.split("values", 1)[1])
            numbers = [float(v) for part in quoted for v in part.split(",") if v.strip()]
            if not numbers:
                raise ValueError(f"{path}: pin {pin} {table} has no numbers")
            key = (pin, related, kind, table, arc)
            if kind not in KINDS:
                table = table_depth = None
                continue
            if key in found:
                raise ValueError(f"{path}: {key} appears twice")
            found[key] = max(numbers)
            table = table_depth = None
        if pin is not None and depth <= pin_depth:
            pin = pin_depth = None
    if depth != 0:
        raise ValueError(f"{path}: braces do not balance")
    return found


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip().splitlines()[4])
        print("LIB CORNERS FAIL: three views needed")
        return 1
    views = {}
    for corner, path in zip(("slow", "typ", "fast"), argv[1:]):
        try:
            views[corner] = tables(path)
        except (OSError, ValueError) as error:
            print(f"lib corners: {error}")
            print("LIB CORNERS FAIL")
            return 1
    keys = set(views["slow"])
    if not keys:
        print("lib corners: no timing table in the slow view")
        print("LIB CORNERS FAIL")
        return 1
    for corner in ("typ", "fast"):
        if set(views[corner]) != keys:
            print(f"lib corners: the {corner} view has {len(views[corner])} tables, the slow view {len(keys)}")
            print("LIB CORNERS FAIL")
            return 1
    wrong = []
    for key in sorted(keys, key=str):
        slow, typ, fast = (views[c][key] for c in ("slow", "typ", "fast"))
        if not fast < typ < slow:
            wrong.append((key, slow, typ, fast))
    kinds = {}
    for key in keys:
        kinds[key[2]] = kinds.get(key[2], 0) + 1
    print("lib corners: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) +
          f" tables in {len({k[0] for k in keys})} pins")
    for key, slow, typ, fast in wrong[:5]:
        print(f"lib corners: out of order: pin {key[0]} {key[2]} {key[3]} from {key[1]}: "
              f"(arc {key[4]}) slow {slow}, typ {typ}, fast {fast}")
    if wrong:
        print(f"LIB CORNERS FAIL: {len(wrong)} of {len(keys)} tables out of order")
        return 1
    print(f"LIB CORNERS PASS: fast < typ < slow in all {len(keys)} tables")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
