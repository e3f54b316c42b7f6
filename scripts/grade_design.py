#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_design.py  Design description of a speed grade
# ----------------------------------------------------------------------------
"""Writes a speed grade's design description: design.json with the core
clock's period and target and the flow's constraints set to the grade's,
and nothing else changed.
With --check it compares the committed file with what it would write and
fails on any difference, so the grade never drifts from the design."""

import argparse
import json
import sys


def grade_design(design_path, clock, period_ns, sdc):
    with open(design_path) as handle:
        design = json.load(handle)
    clocks = [entry for entry in design.get("clocks") or [] if entry.get("port") == clock]
    if len(clocks) != 1:
        raise ValueError(f"{design_path} has {len(clocks)} clocks on port {clock}, not one")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    flow = design.get("flow") or {}
    if not flow.get("sdc"):
        raise ValueError(f"{design_path} names no flow constraints")
    flow["sdc"] = [sdc]
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the block's design.json")
    parser.add_argument("--clock", required=True, help="port of the graded clock")
    parser.add_argument("--period-ns", required=True, type=float, help="the grade's period")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--out", required=True, help="the grade's design description")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    try:
        text = grade_design(args.design, args.clock, args.period_ns, args.sdc)
    except (OSError, ValueError) as error:
        print(f"grade design: error: {error}")
        return 2
    if not args.check:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"grade design: wrote {args.out}")
        return 0
    try:
        with open(args.out) as handle:
            committed = handle.read()
    except OSError as error:
        print(f"grade design: FAIL, {error}")
        return 1
    if committed != text:
        old = committed.splitlines()
        new = text.splitlines()
        first = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
        print(f"grade design: FAIL, {args.out} differs from {args.design} at line {first + 1}")
        return 1
    print(f"grade design: {args.out} is {args.design} with {args.clock} at {args.period_ns} ns and {args.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
