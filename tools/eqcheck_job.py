#!/usr/bin/env python3
"""Prepare an eqcheck folder that proves one ICU netlist against the RTL."""

import argparse
import pathlib
import re
import shutil

SCAN_OUT = "scan_out"


def strip_output(text, port):
    """Turn an output port of the top into an inner wire."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"the netlist has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1) :]
    text, count = re.subn(
        rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){port}\s*;",
        rf"\1wire\2{port};",
        text,
        count=1,
        flags=re.M,
    )
    if count != 1:
        raise SystemExit(f"no output declaration of {port}")
    return text


def strip_spares(text):
    """Take the spare cells out of the netlist, with the nets their flops drive held at 0.

    A spare flop's output reaches only the scan input of the next flop of its
    chain, which scan_en = 0 leaves unread, and eqcheck pairs registers one to
    one, so the spares, which the RTL lacks, leave points undecided. Any other
    load of a spare would read a constant here and show as a difference."""
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(spare_c\d+_[a-z]+\d+)\s*\((.*?)\);\s*$", re.S | re.M)
    held = []
    count = 0
    for match in pattern.finditer(text):
        count += 1
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)):
            if pin in ("Q", "Q_N", "X", "Y") and net:
                held.append(net)
    if count == 0:
        raise SystemExit("no spare cells in the netlist")
    text = pattern.sub("", text)
    held = [net for net in held if re.search(r"(?<![\w\\])" + re.escape(net) + r"(?![\w\[])", text)]
    assigns = "".join(f" assign {net} = 1'b0;\n" for net in held)
    text, replaced = re.subn(r"^endmodule", assigns + "endmodule", text, count=1, flags=re.M)
    if replaced != 1:
        raise SystemExit("no endmodule in the netlist")
    print(f"eqcheck job: {count} spare cells taken out, {len(held)} of their nets held at 0")
    return text


def quoted(paths):
    return "[" + ", ".join(f"'{path}'" for path in paths) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--ignore", action="append", default=[])
    args = parser.parse_args()

    # The checker refuses paths through links and inputs beside its job
    work = pathlib.Path(args.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    (work / "out").mkdir(exist_ok=True)

    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "net.v").write_text(strip_spares(strip_output(netlist, SCAN_OUT)))
    shutil.copytree(args.stages, inputs / "stages")
    libraries = []
    for lib in args.lib:
        copy = inputs / pathlib.Path(lib).name
        shutil.copyfile(lib, copy)
        libraries.append(f"in/{copy.name}")

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'icu'",
        "verilog_design2_top: 'icu'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "registers: paired",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'aclk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
    ]
    if args.ignore:
        lines.append(f"ignored_cells: {quoted(args.ignore)}")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
