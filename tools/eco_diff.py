#!/usr/bin/env python3
"""Compare points that differ between the previous revision's netlist and the
patched one, from an equivalence run of the two. Registers that only the
patched netlist has get stand-ins in a copy of the previous netlist, so that
every register pairs and the run lists the points instead of stopping."""

import argparse
import fnmatch
import hashlib
import json
import pathlib
import re
import shutil

import numpy as np
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
sys.path.insert(0, str(pathlib.Path(__file__).parent.parent / "scripts"))
import eqcheck_job  # noqa: E402
import netlist_sim  # noqa: E402

WORDS = 512


def compare_points(instances, ports):
    """Compare points by name: register data and reset pins, macro inputs,
    clock-gate enables and output ports, each with its net."""
    points = {}
    for name, (master, pins) in instances.items():
        if master.startswith("sg13g2_") and netlist_sim.SEQUENTIAL.match(master):
            for pin in ("D", "RESET_B", "SET_B", "GATE"):
                if pin in pins:
                    points[f"{name}/{pin}"] = pins[pin]
        elif master.startswith("RM_"):
            for pin, net in pins.items():
                if not re.match(r"[AB]_DOUT", pin):
                    points[f"{name}/{pin}"] = net
    for port, direction in ports.items():
        if direction == "output":
            points[port] = port
    return points


def free_values(instances, ports):
    """Key of each net that no cell computes, shared by both netlists."""
    keys = {port: f"port {port}" for port, direction in ports.items() if direction == "input"}
    for name, (master, pins) in instances.items():
        for pin in ("Q", "Q_N"):
            if pin in pins and netlist_sim.SEQUENTIAL.match(master):
                keys[pins[pin]] = f"{name}/{pin}"
        if master.startswith("RM_"):
            for pin, net in pins.items():
                if re.match(r"[AB]_DOUT", pin):
                    keys[net] = f"{name}/{pin}"
    return keys


def simulated_differences(previous, patched, library, bias=None):
    """Compare points whose values differ between the two netlists on the
    same random register and input values, with scan_en held at 0."""
    functions = netlist_sim.liberty_functions(library)
    results = []
    for path in (previous, patched):
        instances, ports = netlist_sim.parse_netlist(path)
        keys = free_values(instances, ports)
        simulation = netlist_sim.Simulation(instances, functions, WORDS)
        simulation.set("scan_en", np.zeros(WORDS, np.uint64))

        def free(net, keys=keys):
            key = keys.get(net, f"undriven {net}")
            seed = int(hashlib.sha256(key.encode()).hexdigest()[:15], 16)
            ones = 0.5
            register = re.sub(r"\$_.*$", "", key.rsplit("/", 1)[0])
            for pattern, share in (bias or {}).items():
                if fnmatch.fnmatchcase(register, pattern):
                    ones = share
            bits = np.random.default_rng(seed).random((WORDS, 64)) < ones
            return np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)

        points = compare_points(instances, ports)
        results.append({point: simulation.get(net, free).tobytes() for point, net in points.items()})
    before, after = results
    return sorted(point for point in after if point in before and before[point] != after[point])


def registers(text):
    return {match.group(2): match.group(1)
            for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+)\s*\(", text, re.M)
            if "$_" in match.group(2) and "DFF" in match.group(2)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--previous", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--boxes", required=True, help="black boxes from the reference writer")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--functions", help="Python file whose BIAS gives register name patterns and "
                        "their share of ones, so that rare decodes are reached")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    (work / "out").mkdir(exist_ok=True)

    previous = eqcheck_job.strip_output(pathlib.Path(args.previous).read_text(), "scan_out")
    patched = eqcheck_job.strip_output(pathlib.Path(args.patched).read_text(), "scan_out")
    added = sorted(set(registers(patched)) - set(registers(previous)))
    removed = sorted(set(registers(previous)) - set(registers(patched)))
    if removed:
        raise SystemExit(f"eco diff: registers of the previous revision are gone: {removed[:5]}")
    stand_ins = []
    for index, name in enumerate(added):
        cell = registers(patched)[name]
        stand_ins.append(f"  wire eco_stand_in_{index};\n"
                         f"  {cell} {name} (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .Q(eco_stand_in_{index}));\n")
    previous = previous.replace("\nendmodule", "\n" + "".join(stand_ins) + "endmodule", 1)
    (inputs / "previous.v").write_text(previous)
    (inputs / "patched.v").write_text(patched)
    shutil.copyfile(args.boxes, inputs / "boxes.v")
    libraries = []
    for lib in args.lib:
        shutil.copyfile(lib, inputs / pathlib.Path(lib).name)
        libraries.append(f"in/{pathlib.Path(lib).name}")

    job = [
        "input_paths:",
        "  - ['in/previous.v', 'in/boxes.v']",
        "  - ['in/patched.v', 'in/boxes.v']",
        "verilog_design1_top: 'icu'",
        "verilog_design2_top: 'icu'",
        f"liberty_files: {eqcheck_job.quoted(libraries)}",
        "mode: replace",
        "registers: paired",
        "clock: ['clk', 'aclk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "max_reported_differences: 100000",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    with open(work / "out" / "eqcheck.out", "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    report = json.loads((work / "out" / "report.json").read_text())
    comparison = report.get("comparison", {})
    # A patch must change something, and every difference must be listed
    if status != 1 or report.get("verdict") != "NOT-EQUIVALENT":
        raise SystemExit(f"eco diff: expected differences, the run ended {report.get('verdict')} (exit {status})")
    # The diagnosis decides every compare point; the first differences found
    # are only a sample of them
    diagnosis = report.get("diagnosis", {})
    if diagnosis.get("undecided") != 0 or not diagnosis.get("failing_found"):
        raise SystemExit(f"eco diff: the run left {diagnosis.get('undecided')} points undecided")
    listed = {difference["candidate"] for difference in diagnosis["failing"]}
    listed |= {difference["candidate"] for difference in comparison.get("differences", [])}

    # The run counts every differing point but lists only some, so the full
    # list comes from simulating both netlists on the same random values. It
    # must hold every point that the run listed and as many as it counted.
    bias = {}
    if args.functions:
        definitions = {}
        exec(compile(open(args.functions).read(), args.functions, "exec"), definitions)
        bias = definitions.get("BIAS", {})
    simulated = simulated_differences(inputs / "previous.v", inputs / "patched.v", args.lib[0], bias)
    def run_name(point):
        if "/" not in point:
            return point
        instance, pin = point.rsplit("/", 1)
        if pin == "D":
            return f"{instance}:data"
        if pin == "GATE":
            return f"{instance}:input"
        return f"{instance}.{pin}"
    names = {run_name(point): point for point in simulated}
    unseen = sorted(point for point in listed if point not in names)
    if unseen:
        raise SystemExit(f"eco diff: {len(unseen)} differing points of the run are not found by simulation, such as {unseen[:3]}")
    if len(simulated) != diagnosis["failing_found"]:
        raise SystemExit(f"eco diff: simulation finds {len(simulated)} differing points, the run counts "
                         f"{diagnosis['failing_found']}")
    points = simulated
    kinds = {}
    for point in points:
        pin = point.rsplit("/", 1)[-1] if "/" in point else ""
        if pin in ("D", "RESET_B", "SET_B"):
            kind = "register input"
        elif re.match(r"[AB]_", pin):
            kind = "SRAM input pin"
        elif pin == "GATE":
            kind = "clock-gate enable"
        elif not pin:
            kind = "output port"
        else:
            kind = "other"
        kinds.setdefault(kind, []).append(point)
    with open(work / "points.txt", "w") as out:
        out.write(f"# compare points that differ, {len(points)} in all, {len(listed)} of them named by the equivalence run; "
                  f"registers added: {len(added)}\n")
        for name in added:
            out.write(f"added register {name.lstrip(chr(92))}\n")
        for kind in sorted(kinds):
            for point in kinds[kind]:
                out.write(f"{kind}: {point}\n")
    summary = ", ".join(f"{len(kinds[kind])} {kind}s" for kind in sorted(kinds))
    print(f"eco diff: {len(points)} compare points differ ({summary}); {len(added)} registers added")


if __name__ == "__main__":
    main()
