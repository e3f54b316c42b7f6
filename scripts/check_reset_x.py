#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reset_x.py  Control outputs known after reset from X
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_support import CheckError, simulate, write_aliases  # noqa: E402

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--design", help="design.json: its RTL in its order")
source.add_argument("--netlist")
parser.add_argument("--kit-models", nargs="*", default=[])
parser.add_argument("--macro-models", nargs="*", default=[])
parser.add_argument("--bench", required=True)
parser.add_argument("--bench-top", default="reset_x_tb")
parser.add_argument("--simulator", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=300)
parser.add_argument("--report")
arguments = parser.parse_args()

# Expected values, after the Moguer-SCE interface, sections 3 to 5 and 8
EXPECTED = [
    ("pk_ready",     "0"),
    ("tr_in_ready",  "0, then 1"),
    ("tr_out_valid", "0"),
    ("tr_out_last",  "known"),
    ("apb_pready",   "0"),
    ("apb_pslverr",  "known"),
]

lines = []


def say(text):
    lines.append(text)
    print(text, flush=True)


def finish(passed):
    say(f"result           {'PASS' if passed else 'FAIL'}")
    if arguments.report:
        report = pathlib.Path(arguments.report)
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

build = pathlib.Path(arguments.build)
try:
    if arguments.design:
        try:
            design = json.loads(pathlib.Path(arguments.design).read_text())
            sources = [str(pathlib.Path(arguments.design).parent / path) for path in design["files"]]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise CheckError(f"design description: {error}")
        if not sources:
            raise CheckError("design description lists no files")
        say(f"source           RTL, {len(sources)} files of {arguments.design}")
    else:
        sources = [arguments.netlist]
        say(f"source           netlist {arguments.netlist}")
    build.mkdir(parents=True, exist_ok=True)
    aliases = build / "kit_aliases.v"
    write_aliases(aliases, arguments.kit_models)
    files = arguments.kit_models + [str(aliases)] + sources + arguments.macro_models + [arguments.bench]
    log = build / "simulation.log"
    status, seconds, text = simulate(arguments.simulator, files, arguments.bench_top, build / "work",
                                     arguments.seed, arguments.threads, arguments.timeout, [], log)
except CheckError as error:
    say(f"error            {error}")
    finish(False)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

values = re.search(r"^RESET X VALUES (.*)$", text, re.M)
samples = re.search(r"^RESET X SAMPLES core (\d+) apb (\d+) faults (\d+)$", text, re.M)
verdict = re.search(r"^RESET X (PASS|FAIL)$", text, re.M)
if status != 0 or not (values and samples and verdict):
    say(f"error            the simulation gave no verdict (exit {status}), see {log}")
    finish(False)

final = dict(zip(values.group(1).split()[0::2], values.group(1).split()[1::2]))
if set(final) != {name for name, _ in EXPECTED}:
    say(f"error            the bench reported {', '.join(sorted(final))}, see {log}")
    finish(False)

say(f"seed             {arguments.seed}")
say("output           expected     at end")
for name, expected in EXPECTED:
    say(f"{name:<16s} {expected:<12s} {final[name]}")
core, apb, faults = map(int, samples.groups())
say(f"samples          {core} on clk, {apb} on pclk")
say(f"simulation       {seconds:.1f} s")

failures = [line[len("RESET X FAULT "):] for line in re.findall(r"^RESET X FAULT .*$", text, re.M)]
for failure in failures:
    say(f"failure          {failure}")
if faults and not failures:
    say(f"failure          {faults} faults that the bench did not name")
finish(verdict.group(1) == "PASS" and faults == 0 and not failures)
