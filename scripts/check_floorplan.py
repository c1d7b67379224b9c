#!/usr/bin/env python3
"""Hold the placed icu layout and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import pathlib
import re
import sys
import tomllib
from collections import defaultdict

UTILIZATION = (45.0, 47.0)
WIDTH_UM = (4300.0, 4500.0)
CENTRE_GAP_UM = (90.0, 130.0)
BANK_GAP_UM = (30.0, 60.0)
CHAIN_BALANCE = 0.05
BANK_MASTER = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
JOB_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CLOCK_GATE = "sg13g2_slgcp_1"
# Each reset port is sampled by the first stage of its domain's synchronizer
RESET_PORTS = ("rst_n", "aresetn")


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body).group(1)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)), "kind": kind, "pins": pins}
    return masters


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        _, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / scale, float(y) / scale, int(count_x) * int(step_x) / scale,
                     int(count_y) * max(int(step_y), 1) / scale))
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[plain(name)] = {
                "master": master, "status": status, "orient": orient,
                "x": float(x) / scale if x else None, "y": float(y) / scale if y else None}
    pins = {}
    for statement in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not name:
            continue
        layers = set(re.findall(r"LAYER (\S+)", statement))
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        shape = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"USE (\w+)", statement)
        box = None
        if place and shape:
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = map(int, shape.groups())
            box = ((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)
        pins[plain(name.group(1))] = {"layers": layers, "use": use.group(1) if use else "SIGNAL", "box": box}
    blockages = []
    for statement in section(text, "BLOCKAGES").split(";"):
        if "PLACEMENT" in statement and "SOFT" in statement and "COMPONENT" not in statement:
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                blockages.append([float(value) / scale for value in rect])
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", section(text, "SPECIALNETS")))
    nets = {}
    routed_layers = set()
    for statement in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        terminals = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
                     if not inst.lstrip("-").isdigit() and inst != "*"]
        nets[plain(name.group(1))] = terminals
        routed_layers |= set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "special_layers": special_layers, "nets": nets, "routed_layers": routed_layers}


class Checker:
    def __init__(self):
        self.faults = []
        self.notes = []

    def require(self, condition, message):
        if not condition:
            self.faults.append(message)
        return condition

    def note(self, message):
        self.notes.append(message)


def area(component, masters):
    master = masters[component["master"]]
    return master["width"] * master["height"]


def bbox(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def bank_index(name):
    match = re.search(r"g_bank\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def check_outline(check, layout, plan, masters):
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(area(component, masters) for component in layout["components"].values())
    utilization = 100.0 * cells / core_area
    check.note(f"utilization at floorplan {utilization:.2f}% of a {core[2] - core[0]:.1f} x "
               f"{core[3] - core[1]:.1f} um core")
    check.require(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                  f"utilization at floorplan {utilization:.2f}%, not within {UTILIZATION}")
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.note(f"die {width:.1f} x {height:.1f} um, {width / height:.2f}:1")
    check.require(WIDTH_UM[0] <= width <= WIDTH_UM[1], f"die width {width:.1f} um, not within {WIDTH_UM}")
    check.require(all(abs(a - b) < 0.01 for a, b in zip(die, plan["die"])), "die differs from the plan")
    for x, y, width, height in layout["rows"]:
        if not check.require(core[0] - 0.01 <= x and x + width <= core[2] + 0.01 and
                             core[1] - 0.01 <= y and y + height <= core[3] + 0.01,
                             f"a row at {x:.2f} {y:.2f} lies outside the core"):
            break


def check_macros(check, layout, plan, masters):
    components = layout["components"]
    core = plan["core"]
    banks = {bank_index(name): (name, component) for name, component in components.items()
             if component["master"] == BANK_MASTER and bank_index(name) is not None}
    jobs = [component for name, component in components.items()
            if component["master"] == JOB_MASTER and "u_job_rx" in name]
    if not check.require(sorted(banks) == list(range(12)), f"banks found: {sorted(banks)}"):
        return
    check.require(len(jobs) == 3, f"{len(jobs)} job memories, not 3")
    for index, (name, component) in sorted(banks.items()):
        north = index < 6
        expected = "N" if north else "FS"
        check.require(component["orient"] == expected,
                      f"{name} has orientation {component['orient']}, not {expected} "
                      f"({'R0' if north else 'MX'}) in the {'north' if north else 'south'} row")
        box = bbox(component, masters)
        if north:
            check.require(core[3] - box[3] < 3.78, f"{name} is not in the north row")
        else:
            check.require(box[1] - core[1] < 3.78, f"{name} is not in the south row")
    for row in (range(0, 6), range(6, 12)):
        boxes = [bbox(banks[index][1], masters) for index in row]
        for column in range(5):
            gap = boxes[column + 1][0] - boxes[column][2]
            limits = CENTRE_GAP_UM if column == 2 else BANK_GAP_UM
            check.require(limits[0] <= gap <= limits[1],
                          f"gap west of bank {row[column + 1]} is {gap:.1f} um, not within {limits} "
                          f"(banks must run west to east by index)")
            # The north centre gap stays open for the cells at the north pins
            if row[0] == 0 and column == 2:
                continue
            channel = (boxes[column][2], boxes[column][1], boxes[column + 1][0], boxes[column][3])
            covered = any(b[0] <= channel[0] + 0.01 and channel[2] <= b[2] + 0.01 and
                          b[1] <= channel[1] + 0.01 and channel[3] <= b[3] + 0.01 for b in layout["blockages"])
            check.require(covered, f"no soft blockage over the channel west of bank {row[column + 1]}")
    gap_west, gap_east = bbox(banks[2][1], masters)[2], bbox(banks[3][1], masters)[0]
    north_bottom = bbox(banks[0][1], masters)[1]
    for component in jobs:
        box = bbox(component, masters)
        check.require(box[0] < gap_west and gap_east < box[2] and box[3] < north_bottom,
                      "a job memory is not under the centre gap")
        check.require(component["orient"] == "N", "a job memory does not face south (R0)")
    halo = plan["halo"]
    macro_boxes = [bbox(c, masters) for c in components.values() if masters[c["master"]]["kind"] == "BLOCK"]
    for x, y, width, height in layout["rows"]:
        near = [b for b in macro_boxes if x < b[2] + halo - 0.01 and b[0] - halo + 0.01 < x + width and
                y < b[3] + halo - 0.01 and b[1] - halo + 0.01 < y + height]
        if not check.require(not near, f"a row at {x:.2f} {y:.2f} lies inside a macro's halo of {halo} um"):
            break


def check_pins(check, layout, limits):
    die = layout["die"]
    top_supply = limits["routing"]["top_supply_layer"]
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            check.require(pin["layers"] == {top_supply}, f"supply pin {name} on {sorted(pin['layers'])}")
            continue
        box = pin["box"]
        if not check.require(box is not None, f"pin {name} is not placed"):
            continue
        side = ("west" if abs(box[0] - die[0]) < 0.01 else "east" if abs(box[2] - die[2]) < 0.01 else
                "south" if abs(box[1] - die[1]) < 0.01 else "north" if abs(box[3] - die[3]) < 0.01 else "inside")
        expected = "west" if name.startswith("in_") else "east" if name.startswith("out_") else "north"
        layers = {"Metal3"} if expected != "north" else {"Metal2", "Metal4"}
        check.require(side == expected, f"pin {name} is on the {side} edge, not the {expected}")
        check.require(pin["layers"] <= layers, f"pin {name} is on {sorted(pin['layers'])}")


def check_layers(check, layout, config, limits):
    routing = limits["routing"]
    setting = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", config, re.M)
    check.require(setting and setting.group(1) == routing["top_layer"],
                  f"MAX_ROUTING_LAYER is {setting.group(1) if setting else 'unset'}, "
                  f"not {routing['top_layer']}")
    check.require("TopMetal2" not in layout["special_layers"], "the grid uses TopMetal2")
    check.require(routing["top_supply_layer"] in layout["special_layers"],
                  f"the grid has nothing on {routing['top_supply_layer']}")
    above = {"TopMetal1", "TopMetal2"} & layout["routed_layers"]
    check.require(not above, f"signal wires on {sorted(above)}")
    for name, pin in layout["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            check.require(not ({"TopMetal1", "TopMetal2"} & pin["layers"]), f"signal pin {name} above Metal5")


def check_scan(check, layout, masters, floorplan_layout):
    components = layout["components"]
    nets = layout["nets"]
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net

    def signal_pins(inst):
        return set(masters[components[inst]["master"]]["pins"]) - {"VDD", "VSS"}

    def buffer_output(inst):
        pins = signal_pins(inst)
        return "X" if pins == {"A", "X"} else "Y" if pins == {"A", "Y"} else None

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                return inst
        return None

    # Loads and ports of a net, looking through buffers and inverters
    def reach(net, depth=0):
        loads, ports = [], []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                ports.append(pin)
            elif pin == "A" and buffer_output(inst) and depth < 64:
                more_loads, more_ports = reach(net_of.get((inst, buffer_output(inst))), depth + 1)
                loads += more_loads
                ports += more_ports
            else:
                loads.append((inst, pin))
        return loads, ports

    # Clock port behind a clock pin, through buffers, inverters and clock gates
    def clock_port(net):
        for _ in range(64):
            ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
            if ports:
                return ports[0]
            inst = driver(net)
            if inst is None:
                return None
            pins = signal_pins(inst)
            follow = "CLK" if {"CLK", "GCLK"} <= pins else "A" if buffer_output(inst) else None
            if follow is None:
                return None
            net = net_of.get((inst, follow))
        return None

    # Port behind a net, through buffers
    def port_behind(net):
        for _ in range(16):
            ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
            if ports:
                return ports[0]
            inst = driver(net)
            if inst is None or not buffer_output(inst):
                return None
            net = net_of.get((inst, "A"))
        return None

    plain_flops = [n for n, c in components.items() if re.match(r"sg13g2_df", c["master"])]
    check.require(not plain_flops, f"{len(plain_flops)} flops without scan, such as {plain_flops[:3]}")
    gates = sum(c["master"] == CLOCK_GATE for c in components.values())
    gates_before = sum(c["master"] == CLOCK_GATE for c in floorplan_layout["components"].values())
    check.note(f"{gates} clock gates ({CLOCK_GATE})")
    check.require(gates == gates_before, f"{gates} clock gates after placement, {gates_before} at floorplan")

    flops = {n for n, c in components.items() if "SCD" in masters[c["master"]]["pins"]}
    first_stages = set()
    for name in flops:
        loads, _ = reach(net_of.get((name, "Q")))
        if port_behind(net_of.get((name, "D"))) in RESET_PORTS and any(pin == "D" and inst in flops for inst, pin in loads):
            first_stages.add(name)
    check.note(f"{len(flops)} scan flops, {len(first_stages)} synchronizer first stages")
    check.require(len(first_stages) == len(RESET_PORTS),
                  f"{len(first_stages)} synchronizer first stages found, one for each of {RESET_PORTS} expected")

    chains = sorted(int(m.group(1)) for m in (re.match(r"scan_in\[(\d+)\]$", p) for p in layout["pins"]) if m)
    seen = set()
    lengths = defaultdict(list)
    for index in chains:
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        domains = set()
        while True:
            loads, ports = reach(net)
            following = [inst for inst, pin in loads if pin == "SCD" and inst in flops]
            if not following:
                check.require(f"scan_out[{index}]" in ports,
                              f"chain {index} stops after {len(chain)} flops short of scan_out[{index}]")
                break
            if not check.require(len(following) == 1, f"chain {index} forks after {len(chain)} flops"):
                break
            inst = following[0]
            if not check.require(inst not in seen, f"{inst} is on chain {index} and another"):
                break
            seen.add(inst)
            chain.append(inst)
            domains.add(clock_port(net_of.get((inst, "CLK"))))
            net = net_of.get((inst, "Q"))
        if not check.require(chain, f"chain {index} holds no flops"):
            continue
        check.require(len(domains) == 1, f"chain {index} mixes clocks {sorted(map(str, domains))}")
        check.require(chain[-1] not in first_stages, f"chain {index} ends on synchronizer stage {chain[-1]}")
        lengths[str(next(iter(domains)))].append(len(chain))
    check.require(len(seen) == len(flops), f"{len(flops) - len(seen)} of {len(flops)} scan flops on no chain")
    for domain, sizes in sorted(lengths.items()):
        check.note(f"{domain}: {len(sizes)} chains of {min(sizes)} to {max(sizes)} flops")
        check.require(max(sizes) - min(sizes) <= max(1, CHAIN_BALANCE * max(sizes)),
                      f"{domain} chains are unbalanced: {sorted(sizes)}")
    check.require(len(chains) == 16, f"{len(chains)} scan chains, not 16")
    check.require(len(lengths) >= 2, f"only the clocks {sorted(lengths)} have chains")


# Spare clusters: kinds and counts, and the tie cell of each tied pin
SPARE_KINDS = {
    "nand": ("sg13g2_nand2_1", 2), "nor": ("sg13g2_nor2_1", 2), "inv": ("sg13g2_inv_1", 2),
    "aoi": ("sg13g2_a21oi_1", 1), "oai": ("sg13g2_o21ai_1", 1), "mux": ("sg13g2_mux2_1", 1),
    "xor": ("sg13g2_xor2_1", 1), "buf": ("sg13g2_buf_4", 1), "dly": ("sg13g2_dlygate4sd3_1", 1),
    "tielo": ("sg13g2_tielo", 2), "tiehi": ("sg13g2_tiehi", 2)}
SPARE_FLOP = "sg13g2_sdfrbp_1"
SPARE_FLOP_CLOCKS = {"clkflop": "clk", "aclkflop": "aclk"}
SPARE_TIES = {
    "tielo0": ["flop0/D", "flop1/D", "nor0/A", "nor0/B", "nor1/A", "nor1/B", "inv0/A", "inv1/A"],
    "tiehi0": ["flop0/RESET_B", "flop1/RESET_B", "nand0/A", "nand0/B", "nand1/A", "nand1/B"],
    "tielo1": ["aoi0/A1", "aoi0/A2", "aoi0/B1", "oai0/A1", "oai0/A2", "oai0/B1", "xor0/A", "xor0/B"],
    "tiehi1": ["mux0/A0", "mux0/A1", "mux0/S", "buf0/A", "dly0/A"]}
SPARE_CLUSTER_UM = (60.0, 12.0)
SPARE_CORRIDOR_UM = 20.0
# Farthest placed cell of the spine from a cluster's centre, along the
# routing grid, in the middle third of the core and elsewhere
SPARE_REACH_UM = {"middle": 300.0, "outer": 450.0}
# Cells that the clock may pass between a spare flop and its port, besides
# the delay cells of the aclk root's alignment
SPARE_CLOCK_CELLS = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")
SPARE_CLOCK_BARRED = re.compile(r"clock_root|clock_delay|port_clock_lift")


def check_spares(check, layout, floorplan_layout, plan, masters, used=()):
    components = layout["components"]
    nets = layout["nets"]
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net
    clusters = defaultdict(dict)
    for name, component in components.items():
        match = re.match(r"spare_(c\d+)_([a-z]+)(\d+)$", name)
        if re.match(r"spare_c\d", name):
            if check.require(match, f"spare {name} does not follow spare_<cluster>_<kind><index>"):
                clusters[match.group(1)][(match.group(2), int(match.group(3)))] = name
    if not check.require(clusters, "no spare clusters"):
        return
    before = floorplan_layout["components"]

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                return inst
        return None

    # The clock port behind a spare flop, through buffers and inverters alone
    def clock_source(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
            if ports:
                return ports[0]
            inst = driver(net)
            if inst is None:
                return "no driver"
            master = components[inst]["master"]
            allowed = SPARE_CLOCK_CELLS.match(master) or (
                master.startswith("sg13g2_dlygate") and inst.startswith("aclk_align"))
            if not allowed or SPARE_CLOCK_BARRED.search(inst):
                return f"{inst} ({components[inst]['master']})"
            net = net_of.get((inst, "A"))
        return "a tree deeper than 64"

    halo = plan["halo"]
    keepouts = [(x - halo, y - halo, x + masters[m]["width"] + halo, y + masters[m]["height"] + halo)
                for _, m, x, y, _ in plan["macros"]]
    keepouts += [tuple(box) for box in plan["channels"]]
    stack = [(x, y, x + masters[m]["width"], y + masters[m]["height"]) for _, m, x, y, _ in plan["macros"]
             if m == JOB_MASTER]
    stack = (min(b[0] for b in stack) - halo, min(b[1] for b in stack) - halo,
             max(b[2] for b in stack) + halo, max(b[3] for b in stack) + halo)
    keepouts.append(stack)
    keepouts.append((plan["pins"]["north"][0] - SPARE_CORRIDOR_UM, stack[3],
                     plan["pins"]["north"][1] + SPARE_CORRIDOR_UM, plan["die"][3]))

    # Scan enable through its buffers and inverter pairs
    def port_behind(net):
        inverted = False
        for _ in range(64):
            ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
            if ports:
                return None if inverted else ports[0]
            inst = driver(net)
            if inst is None or not re.match(r"sg13g2_(buf|inv)_", components[inst]["master"]):
                return None
            inverted ^= components[inst]["master"].startswith("sg13g2_inv_")
            net = net_of.get((inst, "A"))
        return None
    centres = []
    counts = defaultdict(int)
    for cluster, members in sorted(clusters.items()):
        flop_kinds = {kind for kind, _ in members if kind in SPARE_FLOP_CLOCKS}
        if not check.require(len(flop_kinds) == 1, f"cluster {cluster} has flop kinds {sorted(flop_kinds)}"):
            continue
        flop_kind = flop_kinds.pop()
        expected = {kind: master for kind, (master, _) in SPARE_KINDS.items()}
        expected[flop_kind] = SPARE_FLOP
        wanted = {(kind, index) for kind, (_, count) in SPARE_KINDS.items() for index in range(count)}
        wanted |= {(flop_kind, 0), (flop_kind, 1)}
        check.require(set(members) == wanted, f"cluster {cluster} is not whole: "
                      f"{sorted(f'{k}{i}' for k, i in wanted - set(members))} missing, "
                      f"{sorted(f'{k}{i}' for k, i in set(members) - wanted)} extra")
        boxes = []
        for (kind, index), name in sorted(members.items()):
            component = components[name]
            counts[kind] += 1
            check.require(component["master"] == expected.get(kind),
                          f"{name} is a {component['master']}, not a {expected.get(kind)}")
            check.require(component["status"] == "FIXED", f"{name} is {component['status']}, not FIXED")
            start = before.get(name)
            check.require(start is not None and (start["x"], start["y"], start["orient"], start["master"]) ==
                          (component["x"], component["y"], component["orient"], component["master"]),
                          f"{name} is not where the floorplan put it")
            box = bbox(component, masters)
            boxes.append(box)
            for keepout in keepouts:
                if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
                    check.require(False, f"{name} lies in a halo, channel or the north corridor")
                    break
        width = max(b[2] for b in boxes) - min(b[0] for b in boxes)
        height = max(b[3] for b in boxes) - min(b[1] for b in boxes)
        check.require(width <= SPARE_CLUSTER_UM[0] and height <= SPARE_CLUSTER_UM[1],
                      f"cluster {cluster} spans {width:.1f} x {height:.1f} um")
        centres.append(((max(b[2] for b in boxes) + min(b[0] for b in boxes)) / 2,
                        (max(b[3] for b in boxes) + min(b[1] for b in boxes)) / 2))

        # Clocks, scan enable and ties
        for index in (0, 1):
            flop = members.get((flop_kind, index))
            if flop is None:
                continue
            source = clock_source(flop)
            check.require(source == SPARE_FLOP_CLOCKS[flop_kind],
                          f"{flop} is clocked from {source}, not from {SPARE_FLOP_CLOCKS[flop_kind]} "
                          f"through buffers and inverters alone")
            check.require(port_behind(net_of.get((flop, "SCE"))) == "scan_en", f"{flop}/SCE is not on scan_en")
        member_of = {f"flop{i}": members.get((flop_kind, i)) for i in (0, 1)}
        member_of.update({f"{kind}{i}": name for (kind, i), name in members.items()})
        for tie, pins in SPARE_TIES.items():
            tie_name = member_of.get(tie)
            if tie_name is None:
                continue
            tie_net = net_of.get((tie_name, "L_LO" if tie.startswith("tielo") else "L_HI"))
            loads = [t for t in nets.get(tie_net, []) if t[0] != tie_name]
            check.require(len(loads) <= 8, f"{tie_name} drives {len(loads)} pins")
            for pin in pins:
                member, pin_name = pin.split("/")
                name = member_of.get(member)
                if name is None or name in used:
                    continue
                check.require(tie_net is not None and net_of.get((name, pin_name)) == tie_net,
                              f"{name}/{pin_name} is not on {tie_name}")
        for (kind, index), name in members.items():
            if kind in SPARE_KINDS and not kind.startswith("tie") and name not in used:
                output = [p for p, d in masters[components[name]["master"]]["pins"].items() if d == "OUTPUT"]
                check.require(all((name, p) not in net_of for p in output), f"spare {name} drives a net")

    check.note(f"{len(clusters)} spare clusters, {sum(counts.values())} cells: " +
               ", ".join(f"{counts[k]} {k}" for k in sorted(counts)))
    if used:
        check.note(f"{len(used)} spares in use")

    # Farthest placed cell from a cluster
    middle = (plan["core"][0] + (plan["core"][2] - plan["core"][0]) / 3,
              plan["core"][2] - (plan["core"][2] - plan["core"][0]) / 3)
    banks = [(y, y + masters[m]["height"]) for _, m, x, y, _ in plan["macros"] if m == BANK_MASTER]
    spine = (max(top for bottom, top in banks if bottom < plan["core"][1] + 1.0),
             min(bottom for bottom, top in banks if bottom > plan["core"][1] + 1.0))
    farthest = {"middle": (0.0, None), "outer": (0.0, None), "gaps between banks": (0.0, None),
                "job memory stack": (0.0, None)}
    for name, component in components.items():
        master = masters.get(component["master"])
        if (master is None or master["kind"] != "CORE" or re.match(r"spare_c\d", name) or component["x"] is None
                or re.match(r"sg13g2_(fill|decap|antenna)", component["master"])):
            continue
        box = bbox(component, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min(abs(x - u) + abs(y - v) for u, v in centres)
        region = ("gaps between banks" if not spine[0] <= y <= spine[1] else
                  "job memory stack" if stack[0] <= x <= stack[2] and stack[1] <= y <= stack[3] else
                  "middle" if middle[0] <= x <= middle[1] else "outer")
        if distance > farthest[region][0]:
            farthest[region] = (distance, name)
    for region, (distance, name) in farthest.items():
        check.note(f"farthest cell from a spare cluster in the {region}: {name}, {distance:.1f} um")
        if region in SPARE_REACH_UM:
            check.require(distance <= SPARE_REACH_UM[region], f"{name} lies {distance:.1f} um from the "
                          f"nearest spare cluster, over {SPARE_REACH_UM[region]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="floorplan.json from flow/floorplan.py")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, help="the flow's design config")
    parser.add_argument("--limits", required=True, help="the block's limits (TOML)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flip-bank", type=int, help="turn this bank over before the checks, to see them fail")
    parser.add_argument("--move-spare", help="move this spare 60 um east before the checks, to see them fail")
    parser.add_argument("--used", help="file of the spares that an ECO uses, one name a line")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    plan = json.loads(pathlib.Path(args.plan).read_text())
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    config = pathlib.Path(args.config).read_text()
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    if args.flip_bank is not None:
        for name, component in placed["components"].items():
            if component["master"] == BANK_MASTER and bank_index(name) == args.flip_bank:
                component["orient"] = {"N": "FS", "FS": "N"}.get(component["orient"], "N")

    if args.move_spare:
        placed["components"][args.move_spare]["x"] += 60.0
    used = set(pathlib.Path(args.used).read_text().split()) if args.used else set()

    check = Checker()
    check_outline(check, floorplan, plan, masters)
    check_macros(check, placed, plan, masters)
    check_pins(check, placed, limits)
    check_layers(check, placed, config, limits)
    check_scan(check, placed, masters, floorplan)
    check_spares(check, placed, floorplan, plan, masters, used)

    for message in check.notes:
        print(f"note: {message}")
    for message in check.faults:
        print(f"FAIL: {message}")
    print(f"check_floorplan: {len(check.faults)} faults")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
