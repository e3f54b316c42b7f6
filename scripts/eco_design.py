#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py  Design description of a revision
# ----------------------------------------------------------------------------
"""Writes a revision's design description: the grade's design description
with the RTL and the testbench taken from the patched copies in the
revision's build folder, and the revision's new bench runs added.
With --check it compares the committed file with what it would write and
fails on any difference."""

import argparse
import json
import sys


def eco_design(design_path, sources, tests, added_files=(), added_macros=()):
    with open(design_path) as handle:
        design = json.load(handle)
    files = design.get("files") or []
    if not files or not all(path.startswith("rtl/") for path in files):
        raise ValueError(f"{design_path} lists sources outside rtl/")
    for path in added_files:
        if path in files or not path.startswith("rtl/"):
            raise ValueError(f"{path} is listed already or lies outside rtl/")
        last_wrapper = max(i for i, name in enumerate(files) if name.startswith("rtl/sce_sram_"))
        files.insert(last_wrapper + 1, path)
    design["files"] = [f"{sources}/{path}" for path in files]
    macros = design.get("macros") or []
    for macro in added_macros:
        if macro in macros:
            raise ValueError(f"{macro} is a macro of {design_path} already")
        macros.append(macro)
    design["macros"] = macros
    bench = design.get("bench") or {}
    if bench.get("files") != ["tb/moguer_sce_tb.sv"]:
        raise ValueError(f"{design_path} has another testbench")
    bench["files"] = [f"{sources}/tb/moguer_sce_tb.sv"]
    runs = bench.get("plusargs") or []
    for test in tests:
        if test in runs:
            raise ValueError(f"{test} is a run of the released bench already")
        runs.append(test)
    bench["plusargs"] = runs
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the grade's design description")
    parser.add_argument("--sources", required=True, help="folder of the patched rtl/ and tb/")
    parser.add_argument("--test", action="append", default=[], help="a new bench run's plusargs")
    parser.add_argument("--add-file", action="append", default=[], help="a module that the revision adds, under rtl/")
    parser.add_argument("--add-macro", action="append", default=[], help="a macro that the revision adds")
    parser.add_argument("--out", required=True, help="the revision's design description")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    try:
        text = eco_design(args.design, args.sources, args.test, args.add_file, args.add_macro)
    except (OSError, ValueError) as error:
        print(f"eco design: error: {error}")
        return 2
    if not args.check:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"eco design: wrote {args.out}")
        return 0
    try:
        with open(args.out) as handle:
            committed = handle.read()
    except OSError as error:
        print(f"eco design: FAIL, {error}")
        return 1
    if committed != text:
        old = committed.splitlines()
        new = text.splitlines()
        first = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
        print(f"eco design: FAIL, {args.out} differs from {args.design} at line {first + 1}")
        return 1
    print(f"eco design: {args.out} is {args.design} with the sources in {args.sources} "
          f"and {len(args.test)} new bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
