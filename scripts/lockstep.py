#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lockstep.py  Two designs compared port by port under one bench
# ----------------------------------------------------------------------------
"""Runs the same testbench runs on a reference and a candidate design, each
with the lockstep monitor bound under the bench, and compares the two output
traces edge by edge. The verdict is the last line printed. A missing, empty
or unfinished trace, a run without a verdict, a simulator error and a
time-out all fail."""

import argparse
import glob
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

VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b", re.M)
PROBE = re.compile(r"^PROBE ", re.M)


# ============================================================================
# File lists
# ============================================================================

def file_list(design_path, sources, models, bench, monitor, extra, kit_models):
    with open(design_path) as handle:
        design = json.load(handle)
    sources = sources or design["files"]
    macros = [os.path.join(models, f"{macro}.sv") for macro in design.get("macros", [])]
    paths = sources + macros + [bench, monitor] + extra + kit_models
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise FileNotFoundError(f"missing sources: {' '.join(missing)}")
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    if len(periods) != 1:
        raise ValueError(f"{design_path} has {len(periods)} clocks on port clk")
    lines = sources + macros + [bench, monitor] + extra + [f"-v {path}" for path in kit_models]
    return lines, periods[0], design["bench"]["plusargs"]


# ============================================================================
# Traces
# ============================================================================

def read_trace(path, with_scan, from_ns=0.0):
    """Returns the clk and pclk streams of a trace and its end line; each
    stream is a list of (edge, time, values), with repeats dropped. Values
    sampled before from_ns are taken as the state at the first edge after."""
    if not os.path.isfile(path):
        raise ValueError(f"no trace {path}")
    streams = {"clk": [], "pclk": []}
    end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if end is not None:
                raise ValueError(f"{path}:{number}: line after the end line")
            if words[0] == "end" and len(words) == 5:
                end = line.strip()
                continue
            if words[0] not in streams or len(words) < 4:
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
            values = words[3:]
            if words[0] == "clk":
                if len(values) != 7 or values[5] != "scan":
                    raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
                if not with_scan:
                    values = values[:5]
            elif len(values) != 3:
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
            stream = streams[words[0]]
            values = " ".join(values)
            if stream and stream[-1][2] == values:
                continue
            if stream and float(words[2]) < from_ns:
                stream.pop()
            stream.append((int(words[1]), words[2], values))
    if end is None:
        raise ValueError(f"{path} has no end line (the run did not finish)")
    for stream in streams.values():
        if stream and float(stream[0][1]) < from_ns:
            stream[0] = (0, f"{from_ns:.3f}", stream[0][2])
    if not streams["clk"] or not streams["pclk"]:
        raise ValueError(f"{path} is empty")
    return streams, end


def first_difference(reference, candidate):
    """Returns (edge, time, domain, reference line, candidate line) of the
    earliest sampled edge at which the streams differ, or None."""
    found = []
    for domain in ("clk", "pclk"):
        left, right = reference[domain], candidate[domain]
        for index in range(max(len(left), len(right))):
            a = left[index] if index < len(left) else None
            b = right[index] if index < len(right) else None
            if a == b or (a and b and a[0] == b[0] and a[2] == b[2]):
                continue
            edges = [entry[0] for entry in (a, b) if entry]
            edge = min(edges)
            stamp = (a if a and a[0] == edge else b)[1]
            found.append((float(stamp), edge, domain, a, b))
            break
    if not found:
        return None
    return min(found)


def describe(entry):
    return "none" if entry is None else f"edge {entry[0]} at {entry[1]} ns: {entry[2]}"


# ============================================================================
# Runs
# ============================================================================

def simulate(simulator, list_path, threads, run, period_ns, trace, log_path, timeout):
    if os.path.exists(trace):
        os.remove(trace)
    command = [simulator, list_path, "moguer_sce_tb", "1", str(threads)] + shlex.split(run) + \
              [f"+period_ns={period_ns}", f"+lockstep_trace={trace}"]
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\nlockstep: time-out after {timeout} s\n"
        code = None
    seconds = time.time() - start
    with open(log_path, "w") as handle:
        handle.write(output)
    verdicts = VERDICT.findall(output)
    probes = len(PROBE.findall(output))
    if code is None:
        return None, seconds, probes, f"time-out after {timeout} s ({log_path})"
    if len(verdicts) != 1:
        return None, seconds, probes, f"{len(verdicts)} verdict lines, exit {code} ({log_path})"
    return verdicts[0], seconds, probes, None


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cells = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    default_kit = sorted(glob.glob(os.path.join(cells, "asap7sc7p5t_*_RVT_*.v"))) + \
        [os.path.join(cells, "empty.v")]

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default="design_rev2.json", help="design description of the reference")
    parser.add_argument("--reference-models", default="build/rev2/src/tb/models")
    parser.add_argument("--reference-sources", nargs="*", help="files in place of the reference's own")
    parser.add_argument("--candidate", default="design_wide.json", help="design description of the candidate")
    parser.add_argument("--candidate-models", default="build/wide/src/tb/models")
    parser.add_argument("--candidate-sources", nargs="*", help="files in place of the candidate's own, a netlist say")
    parser.add_argument("--candidate-extra", nargs="*", default=[],
                        help="more testbench files for the candidate alone, probes say")
    parser.add_argument("--bench", default="build/rev2/src/tb/moguer_sce_tb.sv")
    parser.add_argument("--monitor", default="tb/lockstep/sce_lockstep_monitor.sv")
    parser.add_argument("--kit-models", nargs="*", default=default_kit)
    parser.add_argument("--run", action="append", help="bench plusargs of one run (repeatable); "
                        "the reference's bench runs by default")
    parser.add_argument("--no-scan-out", action="store_true", help="leave scan_out out of the comparison")
    parser.add_argument("--from-ns", type=float, default=0.0,
                        help="compare from this time on; a netlist leaves X at power-up otherwise than RTL")
    parser.add_argument("--simulator", default="tools/simulate.sh")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run of one design")
    parser.add_argument("--build", default="build/lockstep")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    failures = 0
    compared = 0
    start = time.time()
    try:
        os.makedirs(args.build, exist_ok=True)
        # A netlist takes cells of the L and SL flavours, wrapped around the RVT models
        aliases = os.path.join(args.build, "cell_aliases.v")
        write_aliases(aliases, args.kit_models)
        kit_models = args.kit_models + [aliases]
        sides = {}
        for side, design, models, sources, extra in (
                ("reference", args.reference, args.reference_models, args.reference_sources, []),
                ("candidate", args.candidate, args.candidate_models, args.candidate_sources,
                 args.candidate_extra)):
            paths, period_ns, runs = file_list(design, sources, models, args.bench, args.monitor, extra,
                                               kit_models)
            list_path = os.path.join(args.build, f"{side}.f")
            with open(list_path, "w") as handle:
                handle.write("\n".join(paths) + "\n")
            sides[side] = (list_path, period_ns, runs)
        if sides["reference"][1] != sides["candidate"][1]:
            raise ValueError(f"clk periods differ: {sides['reference'][1]} and {sides['candidate'][1]} ns")
        runs = args.run or sides["reference"][2]
        if not runs:
            raise ValueError("no bench runs")
    except (OSError, KeyError, ValueError, CheckError) as error:
        lines.append(f"error    {error}")
        runs = []
        failures += 1

    for run in runs:
        name = re.sub(r"[^A-Za-z0-9_=]+", "_", run.replace("+test=", "").replace("+", "")).strip("_")
        traces, verdicts, seconds, probes, problems = {}, {}, {}, {}, []
        for side in ("reference", "candidate"):
            list_path, period_ns, _ = sides[side]
            traces[side] = os.path.join(args.build, f"{name}.{side}.trace")
            log_path = os.path.join(args.build, f"{name}.{side}.log")
            verdict, took, probes[side], problem = simulate(args.simulator, list_path, args.threads, run,
                                                            period_ns, traces[side], log_path, args.timeout)
            verdicts[side], seconds[side] = verdict, took
            if problem:
                problems.append(f"{side} {problem}")
        streams, ends = {}, {}
        for side in ("reference", "candidate"):
            try:
                streams[side], ends[side] = read_trace(traces[side], not args.no_scan_out, args.from_ns)
            except (OSError, ValueError) as error:
                problems.append(f"{side} {error}")
        timing = f"{seconds['reference']:6.1f} s + {seconds['candidate']:6.1f} s"
        bench = f"bench {verdicts['reference'] or '-'}/{verdicts['candidate'] or '-'}"
        if len(streams) == 2:
            difference = first_difference(streams["reference"], streams["candidate"])
            if difference:
                stamp, edge, domain, a, b = difference
                problems.append(f"first difference on {domain} edge {edge} (cycle {(edge + 1) // 2}) at "
                                f"{stamp:.3f} ns; reference {describe(a)}; candidate {describe(b)}")
            elif ends["reference"] != ends["candidate"]:
                problems.append(f"the runs end apart: reference '{ends['reference']}', "
                                f"candidate '{ends['candidate']}'")
            else:
                compared += 1
                edges = len(streams["reference"]["clk"]) + len(streams["reference"]["pclk"])
                bench += f", {edges} changes equal"
        if args.candidate_extra:
            bench += f", {probes['candidate']} probe lines"
        for side in ("reference", "candidate"):
            if verdicts[side] == "FAIL":
                problems.append(f"{side} bench FAIL ({os.path.join(args.build, name)}.{side}.log)")
        if problems:
            failures += 1
            lines.append(f"fail     {name:<20} {timing}  {bench}")
            lines.extend(f"         {problem}" for problem in problems)
        else:
            lines.append(f"pass     {name:<20} {timing}  {bench}")

    total = time.time() - start
    scan = " without scan_out" if args.no_scan_out else ""
    if args.from_ns:
        scan += f" from {args.from_ns:g} ns"
    if failures == 0 and compared == len(runs) and runs:
        lines.append(f"lockstep: PASS, {compared} runs equal at every edge{scan} ({total:.0f} s)")
        status = 0
    elif not runs:
        lines.append("lockstep: FAIL, no run could start")
        status = 1
    else:
        lines.append(f"lockstep: FAIL, {failures} of {len(runs)} runs failed{scan} ({total:.0f} s)")
        status = 1
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
