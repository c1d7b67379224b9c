#!/usr/bin/env python3
"""Outline, macro places, channels and pin spans of the icu layout."""

import argparse
import json
import math
import pathlib
import re
import sys

# Targets of the floorplan. The outline is frozen with the RTL at the core
# height that 46% utilization gave then, so the block keeps its footprint in
# the chip top; the utilization is reported against it.
UTILIZATION = 0.46
FROZEN_CORE_HEIGHT = 2052.54
BANK_GAP = 40.0
CENTRE_GAP = 100.0
HALO = 10.0
BANK_LOGIC_BAND = 140.0
JOB_CHANNEL = 120.0
PIN_INSET = 4.0

# Sample banks and job memories
BANK_MASTER = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
JOB_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BANKS_PER_ROW = 6
BANK_NAME = re.compile(r"g_bank\[(\d+)\]")
JOB_OWNER = "u_job_rx"
TIE_CELL = re.compile(r"^sg13g2_tie")
TIE_FANOUT = 8

# IHP SG13G2 grid
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MANUFACTURING_GRID = 0.005
MARGIN_X = 21 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return sizes


def read_instances(netlist, top, masters):
    text = pathlib.Path(netlist).read_text()
    module = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(top), text, re.S | re.M)
    if not module:
        sys.exit(f"floorplan: no module {top} in {netlist}")
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(module.group(1)):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if master not in masters:
            sys.exit(f"floorplan: {name} is a {master}, which no LEF has (is the netlist flat?)")
        nets = [net.strip() for bus in re.findall(r"\.\w+\(([^()]*)\)", connections)
                for net in bus.strip("{} \n").split(",")]
        instances.append((name.lstrip("\\"), master, nets))
    return instances


def tie_loads(instances):
    # The flow shares each tie cell among up to TIE_FANOUT loads
    ties = {}
    for name, master, nets in instances:
        if TIE_CELL.match(master):
            for net in nets:
                ties[net] = master
    loads = {}
    for name, master, nets in instances:
        if not TIE_CELL.match(master):
            for net in nets:
                if net in ties:
                    loads[ties[net]] = loads.get(ties[net], 0) + 1
    return loads


def scan_twin(master, masters):
    # Every flop is swapped for its scan twin after the floorplan (sg13g2_dfrbp_1 -> sg13g2_sdfrbp_1)
    twin = re.sub(r"^(sg13g2_)(df)", r"\1s\2", master)
    return twin if twin != master and twin in masters else master


def snap(value, grid, mode=round):
    steps = value / grid
    steps += -1e-9 if mode is math.ceil else 1e-9
    return mode(steps) * grid


def fmt(value):
    return f"{round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID:.3f}"


def plan(instances, sizes):
    banks = sorted(((int(BANK_NAME.search(name).group(1)), name)
                    for name, master, _ in instances if master == BANK_MASTER and BANK_NAME.search(name)))
    jobs = sorted(name for name, master, _ in instances if master == JOB_MASTER and JOB_OWNER in name)
    if [index for index, _ in banks] != list(range(2 * BANKS_PER_ROW)) or len(jobs) != 3:
        sys.exit(f"floorplan: expected banks 0 to 11 and 3 job memories, found {banks} and {jobs}")
    bank_width, bank_height, _ = sizes[BANK_MASTER]
    job_width, job_height, _ = sizes[JOB_MASTER]

    # Cell area as the floorplan will hold it, with every flop at its scan
    # twin's size and a tie cell for each TIE_FANOUT tie loads
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    for name, master, _ in instances:
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            macro_area += width * height
            continue
        if TIE_CELL.match(master):
            continue
        twin = scan_twin(master, sizes)
        flops += twin != master
        width, height, _ = sizes[twin]
        cell_area += width * height
    ties = tie_loads(instances)
    for master, count in ties.items():
        cell_area += math.ceil(count / TIE_FANOUT) * sizes[master][0] * sizes[master][1]

    # Columns of banks, west to east, with the wide gap in the middle
    core_x = MARGIN_X
    core_y = MARGIN_Y
    columns = []
    x = core_x
    for column in range(BANKS_PER_ROW):
        columns.append(snap(x, SITE_WIDTH))
        gap = CENTRE_GAP if column == BANKS_PER_ROW // 2 - 1 else BANK_GAP
        x = columns[-1] + bank_width + gap
    core_width = snap(columns[-1] + bank_width - core_x, SITE_WIDTH, math.ceil)

    # Height frozen, next to the one the utilization would give
    free_height = snap((cell_area + macro_area) / (UTILIZATION * core_width), ROW_HEIGHT)
    core_height = FROZEN_CORE_HEIGHT
    if abs(core_height / ROW_HEIGHT - round(core_height / ROW_HEIGHT)) > 1e-6:
        sys.exit(f"floorplan: frozen core height {core_height} um is not a whole number of rows")
    die = (0.0, 0.0, core_width + 2 * MARGIN_X, core_height + 2 * MARGIN_Y)
    core = (core_x, core_y, core_x + core_width, core_y + core_height)

    # North row R0 (antenna 0), south row MX (antenna 1), pins facing the spine
    north_y = core_y + math.floor((core_height - bank_height) / ROW_HEIGHT + 1e-9) * ROW_HEIGHT
    macros = []
    for index, name in banks:
        row, column = divmod(index, BANKS_PER_ROW)
        if row == 0:
            macros.append((name, BANK_MASTER, columns[column], north_y, "R0"))
        else:
            macros.append((name, BANK_MASTER, columns[column], core_y, "MX"))

    # Job memories stacked under the centre gap, pins facing south
    gap_west = columns[BANKS_PER_ROW // 2 - 1] + bank_width
    gap_east = columns[BANKS_PER_ROW // 2]
    gap_centre = (gap_west + gap_east) / 2
    job_x = snap(gap_centre - job_width / 2, SITE_WIDTH)
    job_top = north_y - BANK_LOGIC_BAND
    for name in jobs:
        job_y = core_y + snap(job_top - job_height - core_y, ROW_HEIGHT, math.floor)
        macros.append((name, JOB_MASTER, job_x, job_y, "R0"))
        job_top = job_y - JOB_CHANNEL

    # Channels between neighbouring banks, except the north centre gap, which
    # is left to the cells at the north pins
    channels = []
    for column in range(BANKS_PER_ROW - 1):
        west = columns[column] + bank_width
        east = columns[column + 1]
        if column != BANKS_PER_ROW // 2 - 1:
            channels.append((west, north_y, east, north_y + bank_height))
        channels.append((west, core_y, east, core_y + bank_height))

    spine = (core_y + bank_height, north_y)
    return {
        "die": die,
        "core": core,
        "macros": macros,
        "channels": channels,
        "halo": HALO,
        "pins": {
            "north": (gap_west + PIN_INSET, gap_east - PIN_INSET),
            "west": (spine[0] + spine[1]) / 2,
            "east": (spine[0] + spine[1]) / 2,
        },
        "area": {
            "cells_um2": cell_area,
            "macros_um2": macro_area,
            "core_um2": core_width * core_height,
            "utilization": (cell_area + macro_area) / (core_width * core_height),
            "free_core_height_um": free_height,
            "flops": flops,
            "tie_cells": sum(math.ceil(count / TIE_FANOUT) for count in ties.values()),
            "instances": len(instances),
        },
        "spine_um": spine[1] - spine[0],
    }


def write_outputs(result, out):
    out.mkdir(parents=True, exist_ok=True)
    die = " ".join(fmt(value) for value in result["die"])
    core = " ".join(fmt(value) for value in result["core"])
    halo = fmt(result["halo"])
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\nexport MACRO_PLACE_HALO = {halo} {halo}\n")

    lines = ["# Generated by flow/floorplan.py", ""]
    lines.append(f"set ::icu_halo {fmt(result['halo'])}")
    lines.append("set ::icu_macros {")
    for name, master, x, y, orientation in result["macros"]:
        lines.append(f"  {{{{{name}}} {master} {fmt(x)} {fmt(y)} {orientation}}}")
    lines.append("}")
    lines.append("set ::icu_channels {")
    for box in result["channels"]:
        lines.append("  {" + " ".join(fmt(value) for value in box) + "}")
    lines.append("}")
    north = result["pins"]["north"]
    lines.append(f"set ::icu_pins_north {{{fmt(north[0])} {fmt(north[1])}}}")
    lines.append(f"set ::icu_pins_west {fmt(result['pins']['west'])}")
    lines.append(f"set ::icu_pins_east {fmt(result['pins']['east'])}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")
    (out / "floorplan.json").write_text(json.dumps(result, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="icu")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist, args.top, sizes)
    result = plan(instances, sizes)
    write_outputs(result, args.out)

    area = result["area"]
    die = result["die"]
    print(f"floorplan: {area['instances']} instances, cells {area['cells_um2']:.0f} um2 "
          f"({area['flops']} flops at scan size, {area['tie_cells']} tie cells), macros {area['macros_um2']:.0f} um2")
    print(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um (frozen), spine {result['spine_um']:.1f} um, "
          f"utilization {100 * area['utilization']:.2f}% (46% would give a core {area['free_core_height_um']:.2f} um high)")


if __name__ == "__main__":
    main()
