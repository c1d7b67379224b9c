#!/usr/bin/env python3
"""Draw the spare clusters of a routed DEF over its macros, as a small PNG.

    python3 scripts/spare_map.py DEF OUT.png [--used FILE] --lef LEF ...

Macros are grey, placed standard cells light, each spare cluster a dark red
square, and the spares named in FILE (one a line, as an ECO uses them) blue.
"""
import argparse
import pathlib
import re
import struct
import sys
import zlib

SCALE_UM = 4.0
BACKGROUND = (255, 255, 255)
CELLS = (222, 226, 232)
MACRO = (150, 150, 150)
CLUSTER = (170, 20, 20)
USED = (20, 60, 200)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        sys.exit(f"spare map: no components in {path}")
    components = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             body.group(1)):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, float(x) / scale, float(y) / scale, orient))
    return die, components


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_file)
    used = set(pathlib.Path(args.used).read_text().split()) if args.used else set()
    width = int((die[2] - die[0]) / SCALE_UM) + 1
    height = int((die[3] - die[1]) / SCALE_UM) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 / SCALE_UM)), min(height, int(y1 / SCALE_UM) + 1)):
            for column in range(max(0, int(x0 / SCALE_UM)), min(width, int(x1 / SCALE_UM) + 1)):
                pixels[(height - 1 - row) * width + column] = colour

    clusters = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"spare map: no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        match = re.match(r"spare_(c\d+)_", name)
        if match:
            clusters.setdefault(match.group(1), []).append((name, x, y, w, h))
        elif master.startswith("RM_IHPSG13_"):
            fill(x, y, x + w, y + h, MACRO)
        elif not master.startswith("sg13g2_fill"):
            fill(x, y, x + w, y + h, CELLS)
    if not clusters:
        sys.exit("spare map: no spare clusters in the DEF")
    for cells in clusters.values():
        x = sum(c[1] for c in cells) / len(cells)
        y = sum(c[2] for c in cells) / len(cells)
        fill(x - 14, y - 14, x + 14, y + 14, CLUSTER)
    for cells in clusters.values():
        for name, x, y, w, h in cells:
            if name in used:
                fill(x - 4, y - 6, x + w + 4, y + h + 6, USED)
    write_png(args.out, pixels, width, height)
    print(f"spare map: {len(clusters)} clusters, {len(used)} spares in use, {width} x {height} px, {args.out}")


if __name__ == "__main__":
    main()
