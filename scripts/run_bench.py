#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_bench.py  Runs of the top-level testbench in the simulator
# ----------------------------------------------------------------------------
"""Runs every bench run of a design description in the simulator and reads
each run's verdict line. --rtl-dir takes the RTL from another folder (the
released RTL under a revision's bench). With --expect-fail the target
passes only if every run fails with at least one error line; a run that
prints no verdict, crashes or times out fails either way."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_support import CheckError, write_aliases  # noqa: E402

VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b.*$", re.M)
ERROR = re.compile(r"^ERROR .*$", re.M)


def file_list(design, rtl_dir, models, kit_models):
    sources = design["files"]
    if rtl_dir:
        sources = [os.path.join(rtl_dir, os.path.basename(path)) for path in sources]
    macros = [os.path.join(models, f"{macro}.sv") for macro in design.get("macros", [])]
    bench = design["bench"]["files"]
    paths = sources + macros + bench + kit_models
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise FileNotFoundError(f"missing sources: {' '.join(missing)}")
    return sources + macros + bench + [f"-v {path}" for path in kit_models]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description")
    parser.add_argument("--rtl-dir", help="folder that the RTL files are taken from instead")
    parser.add_argument("--models", default="tb/models", help="folder of the macro models")
    parser.add_argument("--kit-models", nargs="*", default=[], help="cell models, read as libraries")
    parser.add_argument("--simulator", required=True, help="FILE_LIST TOP SEED THREADS [+ARG]... command")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--clock", default="clk", help="port whose period the bench drives")
    parser.add_argument("--build", required=True, help="folder for file list and logs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    lines = []
    status = 0
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        # Cells of the L and SL flavours that the RTL names wrap the RVT models
        kit_models = args.kit_models
        if kit_models:
            aliases = os.path.join(args.build, "cell_aliases.v")
            write_aliases(aliases, kit_models)
            kit_models = kit_models + [aliases]
        paths = file_list(design, args.rtl_dir, args.models, kit_models)
        runs = design["bench"]["plusargs"]
        top = design["bench"]["top"]
        periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == args.clock]
        if len(periods) != 1:
            raise ValueError(f"{args.design} has {len(periods)} clocks on port {args.clock}")
        period_ns = periods[0]
    except (OSError, KeyError, ValueError, CheckError) as error:
        lines.append(f"error    {error}")
        runs = []
        status = 1
    if not status:
        list_path = os.path.join(args.build, "files.f")
        with open(list_path, "w") as handle:
            handle.write("\n".join(paths) + "\n")
        failed = 0
        for run in runs:
            name = re.sub(r"[^A-Za-z0-9_=]+", "_", run.replace("+test=", "").replace("+", "")).strip("_")
            log_path = os.path.join(args.build, f"{name}.log")
            command = [args.simulator, list_path, top, "1", str(args.threads)] + shlex.split(run) + \
                      [f"+period_ns={period_ns}"]
            start = time.time()
            try:
                result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        text=True, timeout=args.timeout)
                output = result.stdout
            except subprocess.TimeoutExpired as expired:
                output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
                    else (expired.stdout or "")
                output += f"\nrun_bench: time-out after {args.timeout} s\n"
                result = None
            seconds = time.time() - start
            with open(log_path, "w") as handle:
                handle.write(output)
            verdicts = VERDICT.findall(output)
            errors = ERROR.findall(output)
            if result is None:
                lines.append(f"error    {name:<14} time-out after {args.timeout} s ({log_path})")
                status = 1
                continue
            if len(verdicts) != 1:
                lines.append(f"error    {name:<14} {len(verdicts)} verdict lines, exit {result.returncode} ({log_path})")
                status = 1
                continue
            verdict = verdicts[0]
            if verdict == "FAIL":
                failed += 1
            # Errors by kind: the message with its figures and labels taken out
            kinds = {}
            for error in errors:
                kind = re.sub(r"^ERROR [0-9.]+ ns \[[^]]*\] ", "", error)
                kind = re.sub(r"0x[0-9a-fA-F]+|\b[0-9]+\b|\([^)]*\)", "#", kind)
                kind = " ".join(kind.split()[:5])
                kinds[kind] = kinds.get(kind, 0) + 1
            summary = "; ".join(f"{count} x {kind}" for kind, count in kinds.items())
            lines.append(f"{verdict.lower():<8} {name:<14} {seconds:6.1f} s  {len(errors):3d} errors  {summary}")
            if args.expect_fail:
                if verdict != "FAIL" or not errors:
                    status = 1
            elif verdict != "PASS" or result.returncode != 0:
                status = 1
        lines.append(f"runs     {len(runs)}, {failed} failed")
    if args.expect_fail:
        lines.append("result   " + ("PASS, every run failed" if status == 0 else "FAIL, a run passed or could not run"))
    else:
        lines.append("result   " + ("PASS" if status == 0 else "FAIL"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
