#!/usr/bin/env python3
"""Pin order of a placed or routed DEF: edge, place along the edge, layer and name of every signal pin."""

import argparse
import pathlib
import re
import sys

GENERATOR = "scripts/pin_order.py"
HEADER = "edge,order,layer,name"

# Orientation of a pin's shapes about its placement point
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    text = pathlib.Path(path).read_text()
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not die:
        sys.exit(f"pin order: {path} has no DIEAREA")
    points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    outline = (min(xs), min(ys), max(xs), max(ys))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin order: {path} has no PINS section")

    pins = []
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        pins.append(parse_pin(tokens))
    return outline, pins


def parse_pin(tokens):
    pin = {"name": tokens[1], "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        word = tokens[index]
        index += 1
        if word != "+":
            continue
        keyword = tokens[index]
        index += 1
        if keyword == "USE":
            pin["use"] = tokens[index]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT" or (port is None and keyword in ("LAYER", "POLYGON", "FIXED", "PLACED", "COVER")):
            port = {"shapes": [], "origin": None, "orient": "N"}
            pin["ports"].append(port)
        if keyword in ("LAYER", "POLYGON"):
            layer = tokens[index]
            coordinates = []
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] == "(":
                    coordinates.append((int(tokens[index + 1]), int(tokens[index + 2])))
                    index += 3
                index += 1
            port["shapes"].append((layer, coordinates))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            port["origin"] = (int(tokens[index + 1]), int(tokens[index + 2]))
            port["orient"] = tokens[index + 4]
            index += 5
    return pin


def pin_box(pin):
    xs, ys, layers = [], [], []
    for port in pin["ports"]:
        if port["origin"] is None:
            continue
        turn = ORIENT[port["orient"]]
        for layer, coordinates in port["shapes"]:
            if layer not in layers:
                layers.append(layer)
            for x, y in coordinates:
                x, y = turn(x, y)
                xs.append(port["origin"][0] + x)
                ys.append(port["origin"][1] + y)
    if not xs:
        sys.exit(f"pin order: {pin['name']} is not placed")
    return (min(xs), min(ys), max(xs), max(ys)), layers


def pin_order(path):
    outline, pins = read_pins(path)
    edges = {"north": [], "south": [], "east": [], "west": []}
    for pin in pins:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        (x0, y0, x1, y1), layers = pin_box(pin)
        gaps = {"west": x0 - outline[0], "east": outline[2] - x1,
                "south": y0 - outline[1], "north": outline[3] - y1}
        edge = min(gaps, key=gaps.get)
        along = (x0 + x1) if edge in ("north", "south") else (y0 + y1)
        layer = "/".join(layers)
        edges[edge].append((along, layer, pin["name"]))

    # Pins at one spot on two layers are ordered by layer name
    rows = []
    for edge in ("north", "east", "south", "west"):
        for order, (_, layer, name) in enumerate(sorted(edges[edge]), start=1):
            rows.append(f"{edge},{order},{layer},{name}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("-o", "--output", help="CSV to write; standard output without it")
    parser.add_argument("--source", help="the input as the first line names it; the DEF's path without it")
    parser.add_argument("--check", metavar="FILE", help="compare with FILE instead, and fail on any difference")
    args = parser.parse_args()

    rows = pin_order(args.def_file)
    if args.check:
        lines = pathlib.Path(args.check).read_text().splitlines()
        committed = [line for line in lines if line and not line.startswith("#")]
        if committed[:1] == [HEADER]:
            committed = committed[1:]
        differences = []
        for index in range(max(len(rows), len(committed))):
            want = committed[index] if index < len(committed) else "(none)"
            have = rows[index] if index < len(rows) else "(none)"
            if want != have:
                differences.append((index + 1, want, have))
        if differences:
            print(f"pin order: {args.def_file} differs from {args.check} in {len(differences)} rows")
            for row, want, have in differences[:10]:
                print(f"  row {row}: {want} in the file, {have} in the DEF")
            return 1
        print(f"pin order: {args.def_file} matches {args.check}, {len(rows)} pins")
        return 0

    source = args.source or args.def_file
    text = "\n".join([f"# generated by {GENERATOR} from {source}; do not edit", HEADER] + rows) + "\n"
    if args.output:
        pathlib.Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
