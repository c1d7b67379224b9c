#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_in to its scan_out."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^(sg13g2_(buf|dlygate)|assign$)")
INVERTER = re.compile(r"^sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"trace: no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    cells = {}
    loads = defaultdict(list)
    for number, statement in enumerate(body.split(";")):
        # A plain assign joins two nets like a buffer
        alias = ASSIGN.match(statement)
        if alias:
            name = f"assign {number}"
            cells[name] = ("assign", {"A": net_name(alias.group(2)), "X": net_name(alias.group(1))})
            loads[net_name(alias.group(2))].append((name, "A"))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {pin: net_name(net) for pin, net in PIN.findall(connections)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    width = re.search(r"\binput\s*\[(\d+):0\]\s*scan_in\b", body)
    chains = int(width.group(1)) + 1 if width else 0
    return cells, loads, chains


def next_stops(net, cells, loads):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    stops = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            stops.append(("port", net, inverted))
        for name, pin in loads[net]:
            cell, pins = cells[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                stops.append(("flop", name, inverted))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((pins["X"], inverted))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((pins["Y"], not inverted))
    return stops


def clock_port(name, cells, drivers):
    net = cells[name][1]["CLK"]
    for _ in range(64):
        if net in ("clk", "aclk"):
            return net
        if net not in drivers:
            return "?"
        cell, pins = cells[drivers[net]]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = pins["A"]
        elif CLOCK_GATE.match(cell):
            net = pins["CLK"]
        else:
            return "?"
    return "?"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="icu")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--report", required=True, help="text report to write")
    args = parser.parse_args()

    cells, loads, chain_count = read_netlist(args.netlist, args.top)
    if chain_count == 0:
        sys.exit(f"trace: {args.netlist} has no scan_in bus")
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin in ("X", "Y", "Q", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    flops = {name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell)}

    faults = []
    chains = []
    on_chain = {}
    for index in range(chain_count):
        net = f"scan_in[{index}]"
        members = []
        inverted = False
        while True:
            stops = next_stops(net, cells, loads)
            if len(stops) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
                faults.append(f"chain {index}: after {len(members)} flops, net {net} reaches {found}")
                break
            kind, name, flipped = stops[0]
            inverted ^= flipped
            if kind == "port":
                if name != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {name}")
                break
            if name in on_chain:
                faults.append(f"chain {index}: {name} is already on chain {on_chain[name]}")
                break
            on_chain[name] = index
            members.append(name)
            net = cells[name][1].get("Q", "")
        clocks = sorted({clock_port(name, cells, drivers) for name in members})
        chains.append((index, members, inverted, clocks))

    missing = len(flops) - len(on_chain)
    if missing:
        faults.append(f"{missing} of {len(flops)} scan flops are on no chain")

    with open(args.report, "w") as report:
        report.write(f"# {args.netlist}\n# chain flops inverted clocks first last\n")
        for index, members, inverted, clocks in chains:
            first = members[0] if members else "-"
            last = members[-1] if members else "-"
            report.write(f"{index} {len(members)} {int(inverted)} {','.join(clocks)} {first} {last}\n")
        for fault in faults:
            report.write(f"fault: {fault}\n")

    if faults:
        for fault in faults:
            print(f"trace: {fault}")
        sys.exit(1)

    lengths = ", ".join(str(len(members)) for _, members, _, _ in chains)
    flips = ", ".join(str(int(inverted)) for _, _, inverted, _ in chains)
    with open(args.include, "w") as include:
        include.write(f"// Traced from {args.netlist}\n")
        include.write(f"localparam int CHAINS = {chain_count};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{flips}}};\n")
    for index, members, inverted, clocks in chains:
        print(f"trace: chain {index}: {len(members)} flops on {','.join(clocks)}"
              + (", inverting" if inverted else ""))
    print(f"trace: {len(on_chain)} scan flops on {chain_count} chains")


if __name__ == "__main__":
    main()
