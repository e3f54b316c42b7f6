#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reset_x.py  Control outputs and clock gates known after reset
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
parser.add_argument("--gate-probe", default=str(pathlib.Path(__file__).resolve().parent.parent
                                                / "tb" / "checks" / "reset_x_gate_probe.sv"),
                    help="the probe that the check binds into every clock gate model")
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

# Clock gates of the kit, probed on their latch net
GATE_MODEL = re.compile(r"module\s+(ICG\w*_ASAP7_75t_R)\b(.*?)\bendmodule", re.S)
GATE_INSTANCE = re.compile(r"^\s*ICG\w*_ASAP7_75t_\w+\s+(?:\\\S+|\w+)\s*\(", re.M)
GATE_LINE = re.compile(r"^RESET X GATE (\S+) (.+?) latch (\S+) gclk (\S+) at (.+)$")
LATCH_NET = "int_fwire_IQ"

lines = []


def say(text):
    lines.append(text)
    print(text, flush=True)


def write_gate_binds(output, kit_files):
    """Binds the bench's gate probe into every ICG model of the kit."""
    models = []
    for path in kit_files:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cell models: {error}")
        for name, body in GATE_MODEL.findall(text):
            if not re.search(rf"\b{LATCH_NET}\b", body):
                raise CheckError(f"cell models: {name} has no latch net {LATCH_NET}")
            models.append(name)
    if not models:
        raise CheckError("cell models: no ICG cell modules in the kit models")
    text = [f'bind {name} reset_x_gate_probe #(.CELL("{name}")) gate_probe '
            f'(.latch({LATCH_NET}), .gated_clock(GCLK));' for name in sorted(models)]
    pathlib.Path(output).write_text("\n".join(text) + "\n")
    return len(models)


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
    binds = build / "gate_binds.sv"
    write_gate_binds(binds, arguments.kit_models)

    # A flat netlist names every gate, which the probes must all find
    gates_in_netlist = None
    if arguments.netlist:
        try:
            netlist_text = pathlib.Path(arguments.netlist).read_text()
        except OSError:
            raise CheckError(f"missing input {arguments.netlist}")
        if len(re.findall(r"^\s*module\s", netlist_text, re.M)) == 1:
            gates_in_netlist = len(GATE_INSTANCE.findall(netlist_text))

    files = arguments.kit_models + [str(aliases)] + sources + arguments.macro_models + \
        [arguments.bench, arguments.gate_probe, str(binds)]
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

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

gates = []
for line in re.findall(r"^RESET X GATE.*$", text, re.M):
    match = GATE_LINE.match(line)
    if not match:
        say(f"error            unparsed gate line '{line}', see {log}")
        finish(False)
    cell, path, latch, gated, time = match.groups()
    path = re.sub(r"(\.base)?\.gate_probe$", "", path)
    gates.append((cell, path, latch.lower(), gated.lower(), time))

if not gates:
    say(f"error            no clock gate was probed, and every configuration has one, see {log}")
    finish(False)
if gates_in_netlist is not None and gates_in_netlist != len(gates):
    say(f"error            the netlist has {gates_in_netlist} clock gates, the probes saw {len(gates)}, see {log}")
    finish(False)

unknown = [gate for gate in gates if gate[2] not in ("0", "1") or gate[3] not in ("0", "1")]
cells = {}
for cell, *_ in gates:
    cells[cell] = cells.get(cell, 0) + 1
found = f"{gates_in_netlist} in the netlist, " if gates_in_netlist is not None else ""
say(f"clock gates      {found}{len(gates)} probed at {gates[0][4]}, latch and gclk known in {len(gates) - len(unknown)}")
say(f"gate models      {', '.join(f'{cell} {count}' for cell, count in sorted(cells.items()))}")

failures = [line[len("RESET X FAULT "):] for line in re.findall(r"^RESET X FAULT .*$", text, re.M)]
for cell, path, latch, gated, time in unknown:
    if latch not in ("0", "1"):
        failures.append(f"clock gate latch is {latch}, gclk {gated}, after reset in {path} (model {cell})")
    else:
        failures.append(f"clock gate gclk is {gated}, latch {latch}, after reset in {path} (model {cell})")
for failure in failures:
    say(f"failure          {failure}")
if faults and not failures:
    say(f"failure          {faults} faults that the bench did not name")
finish(verdict.group(1) == "PASS" and faults == 0 and not failures)
