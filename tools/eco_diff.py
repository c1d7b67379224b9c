#!/usr/bin/env python3
"""Compare points that differ between the previous revision's netlist and the
patched one, from an equivalence run of the two. Registers that only the
patched netlist has get stand-ins in a copy of the previous netlist, so that
every register pairs and the run lists the points instead of stopping.

The run is one sweep over every compare point (search: points), which ends
with each point either shown to differ or left open. The list is taken only
when no point is open, and only when a simulation of both netlists on the
same random values finds the same points. The run's diagnosis after a
first difference is not used: it decides a share of the points that
depends on thread timing, from every point to about a hundred."""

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


SWEEP = re.compile(r"(\d+) compare points seem to differ and (\d+) are not decided")


def swept_points(report, status):
    """The points that the sweep shows to differ, in the run's names. Every
    compare point must be decided and at least one must differ."""
    verdict = report.get("verdict")
    if status == 0 or verdict == "EQUIVALENT":
        raise SystemExit("eco diff: the two netlists are equivalent, so the patch changes nothing")
    reasons = report.get("reasons") or []
    if status != 2 or verdict != "INCONCLUSIVE" or [reason.get("code") for reason in reasons] != ["points-left"]:
        raise SystemExit(f"eco diff: expected one sweep that lists the points, the run ended {verdict} "
                         f"(exit {status}): {report.get('why')}")
    counts = SWEEP.search(reasons[0].get("detail", ""))
    if not counts:
        raise SystemExit(f"eco diff: no count of points in the run's reason: {reasons[0].get('detail')}")
    differ, undecided = int(counts.group(1)), int(counts.group(2))
    objects = reasons[0].get("objects") or []
    if len(objects) != reasons[0].get("objects_count") or len(objects) != differ + undecided:
        raise SystemExit(f"eco diff: the run lists {len(objects)} points of {reasons[0].get('objects_count')} "
                         f"({differ} differ, {undecided} not decided)")
    open_points = [item for item in objects if not item.startswith("differs ")]
    if undecided or open_points:
        raise SystemExit(f"eco diff: the run left {undecided} points undecided, such as {open_points[:3]}")
    if not differ:
        raise SystemExit("eco diff: the run shows no point that differs")
    points = sorted(item.split(" ", 1)[1] for item in objects)
    if len(set(points)) != len(points):
        raise SystemExit("eco diff: the run names a point twice")
    return points


def run_name(point):
    """A simulated point (instance/PIN) in the run's naming: a register's or a
    clock gate's data input is instance:data, a clear or preset
    instance:clear or preset, a macro pin instance.PIN."""
    if "/" not in point:
        return point
    instance, pin = point.rsplit("/", 1)
    if pin in ("D", "GATE"):
        return f"{instance}:data"
    if pin in ("RESET_B", "SET_B"):
        return f"{instance}:clear or preset"
    return f"{instance}.{pin}"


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
    parser.add_argument("--steps", type=int, help="step budget of the run, for the test that an undecided "
                        "run stops the step")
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
        "search: points",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
    ]
    if args.steps:
        job.append(f"budget_steps: {args.steps}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    with open(work / "out" / "eqcheck.out", "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    report_path = work / "out" / "report.json"
    if not report_path.exists():
        raise SystemExit(f"eco diff: the run wrote no report (exit {status})")
    report = json.loads(report_path.read_text())
    swept = swept_points(report, status)

    # A second, independent list: both netlists simulated on the same random
    # values. It must name exactly the points that the sweep shows to differ.
    bias = {}
    if args.functions:
        definitions = {}
        exec(compile(open(args.functions).read(), args.functions, "exec"), definitions)
        bias = definitions.get("BIAS", {})
    simulated = simulated_differences(inputs / "previous.v", inputs / "patched.v", args.lib[0], bias)
    names = {run_name(point): point for point in simulated}
    unseen = sorted(set(swept) - set(names))
    if unseen:
        raise SystemExit(f"eco diff: {len(unseen)} points that the run shows to differ are not found by "
                         f"simulation, such as {unseen[:3]}")
    extra = sorted(set(names) - set(swept))
    if extra:
        raise SystemExit(f"eco diff: simulation finds {len(extra)} differing points that the run does not "
                         f"show, such as {extra[:3]}")
    listed = swept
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
        out.write(f"# compare points that differ, {len(points)} in all: the equivalence run's sweep decided every "
                  f"point and showed these to differ, and simulation found the same {len(listed)}; "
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
