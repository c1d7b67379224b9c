#!/usr/bin/env python3
"""Write the patched copy of a revision's sources: RTL, testbench and design
description of the previous revision with one ECO patch applied. The copy's
design.json names its files by their paths from the project's root."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="root of the previous revision's sources")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", help="folder of the revision's vectors, which every run reads")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(source / folder, out / folder)
    design = json.loads((source / "design.json").read_text())

    # Back to the project-relative names of the base, for the patch
    prefix = "" if source == pathlib.Path(".") else f"{source.as_posix().rstrip('/')}/"
    def strip(path):
        return path[len(prefix):] if prefix and path.startswith(prefix) else path
    design["files"] = [strip(path) for path in design["files"]]
    design["bench"]["files"] = [strip(path) for path in design["bench"]["files"]]
    if prefix:
        design["bench"]["data"] = ["tests/cases"]
        design["bench"]["plusargs"] = [plusargs.split(" +cases=")[0] for plusargs in design["bench"]["plusargs"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    patch = pathlib.Path(args.patch).resolve()
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-i", str(patch)],
                            cwd=out, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
        sys.stderr.write(result.stderr)
        raise SystemExit(f"eco copy: {args.patch} does not apply cleanly to {args.source}")

    design = json.loads((out / "design.json").read_text())
    root = f"{out.as_posix().rstrip('/')}/"
    design["files"] = [root + path for path in design["files"]]
    design["bench"]["files"] = [root + path for path in design["bench"]["files"]]
    for path in design["files"] + design["bench"]["files"]:
        if not pathlib.Path(path).is_file():
            raise SystemExit(f"eco copy: {path} is missing")
    if args.cases:
        design["bench"]["data"] = [args.cases]
        design["bench"]["plusargs"] = [f"{plusargs} +cases={args.cases}" for plusargs in design["bench"]["plusargs"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
