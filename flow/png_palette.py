#!/usr/bin/env python3
"""Rewrite an RGBA PNG with a small palette, so that a layout picture stays small."""

import argparse
import pathlib
import struct
import zlib


def read_rgba(path):
    data = pathlib.Path(path).read_bytes()
    position = 8
    compressed = b""
    while position < len(data):
        (length,) = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", body)
            if (depth, color, interlace) != (8, 6, 0):
                raise SystemExit(f"{path}: only 8-bit RGBA without interlace is read")
        elif kind == b"IDAT":
            compressed += body
    raw = zlib.decompress(compressed)

    # Undo the per-line filters
    stride = 4 * width
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for x in range(stride):
            left = line[x - 4] if x >= 4 else 0
            up = previous[x]
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + up) & 255
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif kind == 4:
                corner = previous[x - 4] if x >= 4 else 0
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[x] = (line[x] + near[2]) & 255
        rows.append(line)
        previous = line
    return width, height, rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_palette(path, width, height, rows, levels):
    # Each channel is cut to a few levels; the picture has few colours anyway
    step = 256 // levels
    palette = {}
    pixels = bytearray()
    for line in rows:
        pixels.append(0)
        for x in range(0, len(line), 4):
            key = (line[x] // step, line[x + 1] // step, line[x + 2] // step)
            index = palette.setdefault(key, len(palette))
            if index > 255:
                raise SystemExit("more than 256 colours after cutting the levels")
            pixels.append(index)
    scale = 255 // (levels - 1)
    table = b"".join(bytes(channel * scale for channel in key) for key in sorted(palette, key=palette.get))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"PLTE", table))
        file.write(chunk(b"IDAT", zlib.compress(bytes(pixels), 9)))
        file.write(chunk(b"IEND", b""))
    return len(palette)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--levels", type=int, default=4, help="levels for each colour channel")
    args = parser.parse_args()
    width, height, rows = read_rgba(args.source)
    colours = write_palette(args.target, width, height, rows, args.levels)
    print(f"png_palette: {width} x {height} pixels, {colours} colours, {args.target}")


if __name__ == "__main__":
    main()
