#!/usr/bin/env python3
"""Tabulate the clk tree of a routed DEF level by level and draw its top levels as a small PNG."""
import argparse
import csv
import pathlib
import re
import struct
import sys
import zlib
from collections import Counter

SCALE_UM = 4.0
BACKGROUND = (255, 255, 255)
OUTLINE = (60, 60, 60)
MACRO = (170, 170, 170)
PORT = (210, 0, 0)
# Darkest at the port, lighter down the tree
LEVEL_COLOURS = [(10, 20, 80), (30, 50, 170), (20, 110, 210), (0, 150, 170), (0, 160, 110),
                 (100, 175, 50), (200, 170, 20), (235, 125, 40), (240, 150, 130), (245, 190, 200)]
CLOCK_GATE = "sg13g2_slgcp_1"
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)")
PAD_BUFFER = re.compile(r"clock_pad")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def fail(message):
    sys.exit(f"clock tree map: {message}")


def read_lef(paths):
    masters = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                continue
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                rects = [[float(v) for v in rect] for rect in
                         re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))]
                if rects:
                    centre = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                              (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
                else:
                    centre = None
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", centre)
            masters[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                       "kind": kind.group(1) if kind else "CORE", "pins": pins}
    return masters


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    body = section(text, "COMPONENTS")
    if body is None:
        fail(f"no components in {path}")
    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             body):
        name, master, x, y, orient = match.groups()
        components[name] = (master, float(x) / scale, float(y) / scale, orient)

    ports = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section(text, "PINS") or "", re.S | re.M):
        name, net, rest = match.groups()
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        ports[name] = (net, direction.group(1) if direction else "INPUT",
                       (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None)

    body = section(text, "NETS")
    if body is None:
        fail(f"no nets in {path}")
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.S | re.M):
        name, rest = match.groups()
        plus = rest.find("+")
        head = rest if plus < 0 else rest[:plus]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = (connections, "" if plus < 0 else rest[plus:])
    return scale, die, components, ports, nets


# A wire's length is the Manhattan distance between consecutive points of each
# path, with * taken from the point before. Patches (RECT), vias and the
# extension value of a point add nothing, and a VIRTUAL point starts a new path.
def wiring(options, scale):
    length = 0.0
    rule = None
    for keyword, text in re.findall(r"\+\s*(\w+)((?:(?!\+\s*\w).)*)", options, re.S):
        if keyword == "NONDEFAULTRULE":
            rule = text.split()[0]
        if keyword not in WIRING:
            continue
        for segment in re.split(r"\bNEW\b", text):
            previous = None
            word = None
            for group, token in re.findall(r"\(([^)]*)\)|(\S+)", segment):
                if token:
                    word = token
                    continue
                values = group.split()
                if word == "RECT" or len(values) not in (2, 3):
                    word = None
                    continue
                if previous is None:
                    x, y = values[0], values[1]
                else:
                    x = previous[0] if values[0] == "*" else values[0]
                    y = previous[1] if values[1] == "*" else values[1]
                point = (float(x), float(y))
                if previous is not None and word != "VIRTUAL":
                    length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
                word = None
    return length / scale, rule


def placed_point(component, offset, masters):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    dx, dy = offset if offset else (width / 2, height / 2)
    moved = {"N": (dx, dy), "S": (width - dx, height - dy), "FN": (width - dx, dy), "FS": (dx, height - dy),
             "W": (height - dy, dx), "E": (dy, width - dx), "FW": (dy, dx), "FE": (height - dy, width - dx)}
    dx, dy = moved.get(orient, (dx, dy))
    return x + dx, y + dy


def classify(master, pin):
    if master.startswith("RM_IHPSG13_") and pin.endswith("CLK"):
        return "sram"
    if master == CLOCK_GATE:
        return "tree" if pin == "CLK" else "other"
    if TREE_CELL.match(master):
        return "tree" if pin == "A" else "other"
    if pin == "CLK":
        return "register"
    return "other"


def walk(def_data, masters):
    scale, die, components, ports, nets = def_data
    if "clk" not in ports:
        fail("the DEF has no clk port")
    root, _, port_point = ports["clk"]
    if root not in nets:
        fail(f"the clk port names net {root}, which the DEF does not hold")

    for name, component in components.items():
        if component[0] not in masters:
            fail(f"no LEF for {component[0]} (cell {name})")

    pins_of = {}
    for net, (connections, _) in nets.items():
        for cell, pin in connections:
            if cell != "PIN":
                pins_of.setdefault(cell, {})[pin] = net

    def point(cell, pin):
        if cell == "PIN":
            if ports[pin][2] is None:
                fail(f"port {pin} is not placed")
            return ports[pin][2]
        component = components[cell]
        return placed_point(component, masters[component[0]]["pins"].get(pin, (None, None))[1], masters)

    levels = []
    seen = {root}
    current = [root]
    sinks = Counter()
    others = []
    while current:
        level = {"nets": len(current), "masters": Counter(), "register": 0, "sram": 0, "hpwl": 0.0, "wire": 0.0,
                 "rules": Counter(), "edges": [], "pads": 0}
        following = []
        for net in current:
            connections, options = nets[net]

            # Driver and loads
            drivers = []
            loads = []
            for cell, pin in connections:
                if cell == "PIN":
                    if pin not in ports:
                        fail(f"net {net} names port {pin}, which the DEF does not hold")
                    (drivers if ports[pin][1] == "INPUT" else loads).append((cell, pin))
                    continue
                if cell not in components:
                    fail(f"net {net} names cell {cell}, which the DEF does not place")
                direction = masters[components[cell][0]]["pins"].get(pin, ("INOUT", None))[0]
                (drivers if direction == "OUTPUT" else loads).append((cell, pin))
            if not drivers:
                fail(f"net {net} (level {len(levels)}) has no driver")
            if len(drivers) > 1:
                fail(f"net {net} (level {len(levels)}) has {len(drivers)} drivers")

            # Spread and routed wire
            points = [point(*drivers[0])] + [point(*load) for load in loads]
            level["hpwl"] += (max(p[0] for p in points) - min(p[0] for p in points)
                              + max(p[1] for p in points) - min(p[1] for p in points))
            length, rule = wiring(options, scale)
            level["wire"] += length
            level["rules"][rule or "none"] += 1

            # Clock pins, and the tree cells of the next level
            for (cell, pin), load_point in zip(loads, points[1:]):
                level["edges"].append((points[0], load_point))
                if cell == "PIN":
                    others.append(f"port {pin}")
                    continue
                master = components[cell][0]
                kind = classify(master, pin)
                if kind == "register" or kind == "sram":
                    level[kind] += 1
                    sinks[(kind, len(levels))] += 1
                elif kind == "other":
                    others.append(f"{cell}/{pin} ({master})")
                else:
                    level["masters"][master] += 1
                    if PAD_BUFFER.match(cell):
                        level["pads"] += 1
                    outputs = [net_out for pin_out, net_out in pins_of.get(cell, {}).items()
                               if masters[master]["pins"].get(pin_out, ("", None))[0] == "OUTPUT"]
                    if not outputs:
                        fail(f"cell {cell} ({master}) on net {net} drives no net")
                    for net_out in outputs:
                        if net_out in seen:
                            fail(f"net {net_out} is reached twice (a loop in the clk tree)")
                        seen.add(net_out)
                        following.append(net_out)
        levels.append(level)
        current = following

    if not any(kind == "register" for kind, _ in sinks):
        fail("the walk from clk reaches no register clock pin")
    return levels, sinks, others, port_point


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(png)


def draw(path, die, components, masters, levels, depth, port_point):
    width = int((die[2] - die[0]) / SCALE_UM) + 1
    height = int((die[3] - die[1]) / SCALE_UM) + 1
    pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def column(x):
        return min(width - 1, max(0, int((x - die[0]) / SCALE_UM)))

    def row(y):
        return min(height - 1, max(0, height - 1 - int((y - die[1]) / SCALE_UM)))

    def fill(x0, y0, x1, y1, colour):
        for r in range(row(y1), row(y0) + 1):
            for c in range(column(x0), column(x1) + 1):
                pixels[(r * width + c) * 3:(r * width + c) * 3 + 3] = bytes(colour)

    # Macros and die outline
    for master, x, y, orient in components.values():
        if masters[master]["kind"] != "BLOCK":
            continue
        w, h = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        fill(x, y, x + w, y + h, MACRO)

    fill(die[0], die[1], die[2], die[1], OUTLINE)
    fill(die[0], die[3], die[2], die[3], OUTLINE)
    fill(die[0], die[1], die[0], die[3], OUTLINE)
    fill(die[2], die[1], die[2], die[3], OUTLINE)

    # Deep levels first, so that the trunk stays on top. A deep tree shares
    # each colour between neighbouring levels.
    half = SCALE_UM / 2
    for number in reversed(range(depth)):
        colour = LEVEL_COLOURS[number * len(LEVEL_COLOURS) // max(depth, len(LEVEL_COLOURS))]
        thick = half if number < 2 else 0.0
        for (x0, y0), (x1, y1) in levels[number]["edges"]:
            fill(min(x0, x1), y0 - thick, max(x0, x1), y0 + thick, colour)
            fill(x1 - thick, min(y0, y1), x1 + thick, max(y0, y1), colour)

    if port_point:
        fill(port_point[0] - 12, port_point[1] - 12, port_point[0] + 12, port_point[1] + 12, PORT)
    write_png(path, pixels, width, height)
    return width, height


def masters_text(counter):
    return ", ".join(f"{master}: {count}" for master, count in sorted(counter.items(), key=lambda i: (-i[1], i[0])))


def rules_text(counter):
    return ", ".join(f"{rule}: {count}" for rule, count in sorted(counter.items()))


def table(levels):
    header = ["Level", "Nets", "Registers", "SRAM pins", "HPWL (um)", "Wire (um)", "Non-default rule (nets)",
              "Cells driving the next level"]
    rows = [[str(number), str(level["nets"]), str(level["register"]), str(level["sram"]), f"{level['hpwl']:.0f}",
             f"{level['wire']:.0f}", rules_text(level["rules"]), masters_text(level["masters"]) or "-"]
            for number, level in enumerate(levels)]
    widths = [max(len(header[i]), *(len(r[i]) for r in rows)) for i in range(len(header) - 1)]
    widths.append(len(header[-1]))
    rule = "  ".join("=" * w for w in widths)

    def line(cells):
        return "  ".join(cell.rjust(w) if i < 6 else cell.ljust(w)
                         for i, (cell, w) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(header), rule] + [line(r) for r in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--levels", type=int, help="levels drawn (default: those with fewer than 100 nets)")
    parser.add_argument("--csv")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    def_data = read_def(args.def_file)
    levels, sinks, others, port_point = walk(def_data, masters)

    print(f"clock tree map: {args.def_file}")
    print()
    for text in table(levels):
        print(text)
    print()

    cells = sum(sum(level["masters"].values()) for level in levels)
    pads = sum(level["pads"] for level in levels)
    registers = sum(level["register"] for level in levels)
    srams = sum(level["sram"] for level in levels)
    print(f"nets: {sum(level['nets'] for level in levels)}, levels: {len(levels)}")
    print(f"cells: {cells} ({pads} named clock_pad*), {masters_text(sum((l['masters'] for l in levels), Counter()))}")
    print(f"clock pins: {registers} registers, {srams} SRAM")
    print(f"HPWL: {sum(level['hpwl'] for level in levels):.0f} um, "
          f"routed wire: {sum(level['wire'] for level in levels):.0f} um")
    for kind, label in (("register", "register"), ("sram", "SRAM")):
        depths = sorted(number for sort, number in sinks if sort == kind)
        if depths:
            print(f"cells from clk to a {label} clock pin: {depths[0]} to {depths[-1]}")
    print(f"other loads: {len(others)}" + (f", {', '.join(others[:5])}" if others else ""))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "nets", "register_pins", "sram_pins", "hpwl_um", "wire_um", "nondefault_rules",
                             "cells_by_master"])
            for number, level in enumerate(levels):
                writer.writerow([number, level["nets"], level["register"], level["sram"], f"{level['hpwl']:.1f}",
                                 f"{level['wire']:.1f}", " ".join(f"{r}:{c}" for r, c in sorted(level["rules"].items())),
                                 " ".join(f"{m}:{c}" for m, c in sorted(level["masters"].items()))])

    depth = args.levels
    if depth is None:
        depth = next((number for number, level in enumerate(levels) if level["nets"] >= 100), len(levels))
    depth = max(0, min(depth, len(levels)))
    width, height = draw(args.out, def_data[1], def_data[2], masters, levels, depth, port_point)
    print(f"picture: levels 0 to {depth - 1}, {width} x {height} px, {pathlib.Path(args.out).stat().st_size} bytes, "
          f"{args.out}")


if __name__ == "__main__":
    main()
