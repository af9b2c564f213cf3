#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_inputs.py
# Layout files read by each grade's sign-off run
# ----------------------------------------------------------------------
"""Usage: run_inputs.py RUN_FOLDER... [--also FILE...]

Prints the checksum of every layout file (GDS, DEF, netlists) that each
sign-off run recorded in its report.json, and of each --also file as it
stands now. Fails when a run records none of them, when the runs differ
on a file, or when an --also file is missing."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

LAYOUT_SUFFIXES = (".gds", ".def", ".v")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=Path)
    parser.add_argument("--also", nargs="*", default=[], type=Path)
    arguments = parser.parse_args()

    faults = []
    seen = {}
    for run in arguments.runs:
        report = run / "report.json"
        if not report.is_file():
            faults.append(f"{report} is missing")
            continue
        inputs = json.loads(report.read_text()).get("inputs", {})
        layout = {name: value for name, value in inputs.items() if name.endswith(LAYOUT_SUFFIXES)}
        if not layout:
            faults.append(f"{run}: no layout file among the recorded inputs")
        for name, value in sorted(layout.items()):
            print(f"{run.name:24s} {value[:16]}  {name}")
            seen.setdefault(name, {})[run.name] = value

    for name, values in sorted(seen.items()):
        if len(set(values.values())) > 1:
            faults.append(f"{name} differs between " + " and ".join(sorted(values)))
        missing = [run.name for run in arguments.runs if run.name not in values]
        if missing:
            faults.append(f"{name} is not recorded by " + " and ".join(missing))

    for path in arguments.also:
        if not path.is_file():
            faults.append(f"{path} is missing")
            continue
        print(f"{'now':24s} {digest(path)[:16]}  {path}")

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        sys.exit(1)
    print(f"pass  {len(arguments.runs)} runs read the same {len(seen)} layout files")


if __name__ == "__main__":
    main()
