#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_compare.py  Figures of released and revised layouts side by side
# ----------------------------------------------------------------------------
"""Writes a reStructuredText table of the main figures of several sign-off
runs, a released layout and its revision for instance, from their reports
(report.json), their hand-off list reports and their last stage's figures.
A figure missing from a report is an error, except the ECO figures of a run
that has no [frozen] table, which read "--"."""

import argparse
import glob
import json
import os
import re
import sys

FROZEN = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")


class Missing(Exception):
    pass


def load_report(path):
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report:
        raise Missing(f"{path} has no figures")
    return report


def list_reports(lists_dir, build):
    prefix = build.replace("/", "_") + "_"
    paths = sorted(glob.glob(os.path.join(lists_dir, prefix + "*.rpt")))
    if not paths:
        raise Missing(f"no list reports of {build} in {lists_dir}")
    shares = {}
    outside = 0
    for path in paths:
        text = open(path).read()
        share = re.search(r"^SLVT share\s+([0-9.]+) %", text, re.M)
        count = re.search(r"^outside list\s+(\d+)", text, re.M)
        if not share or not count:
            raise Missing(f"{path} has no SLVT share or no count outside the list")
        shares[os.path.basename(path)[len(prefix):-4]] = float(share.group(1))
        outside += int(count.group(1))
    return shares, outside


def macro_count(lists_dir, build):
    prefix = build.replace("/", "_") + "_"
    path = os.path.join(lists_dir, prefix + "synth_moguer_sce.synth.v.rpt")
    try:
        text = open(path).read()
    except OSError as error:
        raise Missing(str(error))
    match = re.search(r"^macros\s+(\d+)", text, re.M)
    if not match:
        raise Missing(f"{path} has no macro count")
    return int(match.group(1))


def power_parts(report_path, gate_pattern):
    """Macros' and gates' parts of a sign-off run's power, in mW, from its
    per-instance table beside report.json."""
    path = os.path.join(os.path.dirname(report_path), "power", "instances.tsv")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Missing(str(error))
    header = lines[0].split("\t") if lines else []
    needed = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
    if any(name not in header for name in needed):
        raise Missing(f"{path} lacks the columns {', '.join(needed)}")
    index = {name: header.index(name) for name in needed}
    parts = {"clock": 0.0, "pins": 0.0, "leakage": 0.0, "total": 0.0, "gates": 0.0, "gate_count": 0}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Missing(f"{path}: a line of {len(fields)} fields")
        if fields[index["cell"]].startswith("fakeram"):
            parts["clock"] += float(fields[index["internal_w"]]) * 1e3
            parts["pins"] += float(fields[index["switching_w"]]) * 1e3
            parts["leakage"] += float(fields[index["leakage_w"]]) * 1e3
            parts["total"] += float(fields[index["total_w"]]) * 1e3
        elif re.search(gate_pattern, fields[index["instance"]]):
            parts["gates"] += float(fields[index["total_w"]]) * 1e3
            parts["gate_count"] += 1
    return parts


def stage_figure(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        raise Missing(str(error))
    match = re.search(rf"^{name}\s+(\S+)", text, re.M)
    if not match:
        raise Missing(f"{path} has no figure {name}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--column", nargs=5, action="append", required=True,
                        metavar=("NAME", "REPORT", "LISTS", "BUILD", "FIGURES"),
                        help="heading, report.json, list report folder, build folder, last stage's figures")
    parser.add_argument("--outline", action="store_true", help="add the die and core areas, for layouts of different outlines")
    parser.add_argument("--memories", action="store_true",
                        help="add the macro count and area and the slice cycles, for layouts of different memories")
    parser.add_argument("--power-parts", action="store_true",
                        help="add the macros' and gates' parts of the power and the standard cells' parts")
    parser.add_argument("--gate-pattern", default=r"\.u_gate\.u_icg$", help="instance names of the macro clock gates")
    parser.add_argument("--clock-energy-pj", type=float, default=2.69,
                        help="a macro's clock energy a cycle in its views, for the edges that the power implies")
    parser.add_argument("--macro-edges", nargs="*", type=int, default=[],
                        help="rising edges at the macros' clock pins in the workload run, one a column")
    parser.add_argument("--command", required=True, help="the command that wrote the table, for its header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [column[0] for column in args.column]
    rows = []
    try:
        reports = [load_report(column[1]) for column in args.column]

        def each(name, scale=1.0, digits=1, sign=False):
            values = []
            for report, column in zip(reports, args.column):
                if name not in report["figures"]:
                    raise Missing(f"{column[1]} has no figure {name}")
                value = report["figures"][name] * scale
                values.append(f"{value:+.{digits}f}" if sign else f"{value:,.{digits}f}")
            return values

        if args.outline:
            rows.append(["Die (um)"] + [f"{report['figures']['die_width_um']:.3f} x {report['figures']['die_height_um']:.3f}"
                                        for report in reports])
            rows.append(["Die area (um2)"] + each("die_area_um2", 1, 1))
            rows.append(["Core area (um2)"] + each("core_area_um2", 1, 1))
        rows.append(["Core period (ps)"] + each("period_clk_ns", 1000, 0))
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                unit = "ps" if mode == "func" else "ns"
                scale, digits = (1000, 1) if mode == "func" else (1, 2)
                rows.append([f"Setup WNS, {mode} {corner} ({unit})"]
                            + each(f"setup_slack_{mode}_{corner}_ns", scale, digits, True))
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                rows.append([f"Hold WNS, {mode} {corner} (ps)"]
                            + each(f"hold_slack_{mode}_{corner}_ns", 1000, 1, True))
        rows.append(["Port-register skew (ps)"] + each("port_skew_ns", 1000))
        rows.append(["Clock skew (ps)"] + each("clock_skew_ns", 1000))
        rows.append(["Clock latency at SS (ps)"] + each("clock_latency_ns", 1000, 0))
        rows.append(["Clock slew at TT (ps)"] + each("clock_slew_ps"))
        lists = [list_reports(column[2], column[3]) for column in args.column]
        rows.append(["Netlists list-checked"] + [str(len(shares)) for shares, _ in lists])
        rows.append(["SLVT share, synthesized (%)"]
                    + [f"{shares['synth_moguer_sce.synth.v']:.2f}" for shares, _ in lists])
        rows.append(["SLVT share, final (%)"] + [f"{shares['flow_final.v']:.2f}" for shares, _ in lists])
        rows.append(["SLVT share, highest (%)"] + [f"{max(shares.values()):.2f}" for shares, _ in lists])
        rows.append(["Cells outside the list"] + [str(outside) for _, outside in lists])
        rows.append(["Cells, synthesized"] + each("synth_cells", 1, 0))
        if args.memories:
            rows.append(["Macros"] + [str(macro_count(column[2], column[3])) for column in args.column])
            rows.append(["Macro area (um2)"] + each("macro_area_um2", 1, 1))
        rows.append(["Cells, placed"] + each("placed_cells", 1, 0))
        rows.append(["Utilization (%)"] + each("utilisation_pct"))
        rows.append(["Clock buffers"] + [stage_figure(column[4], "count_clock_buffers") for column in args.column])
        rows.append(["Wire length (um)"] + each("wire_length_um", 1, 0))
        rows.append(["Vias"] + each("vias", 1, 0))
        rows.append(["Power, workload at TT (mW)"] + each("power_mw", 1, 2))
        rows.append(["  of it in the macros (mW)"] + each("macro_power_mw", 1, 2))
        rows.append(["  clock network (mW)"] + each("clock_power_mw", 1, 2))
        rows.append(["  leakage (mW)"] + each("leakage_power_mw", 1, 3))
        if args.power_parts:
            parts = [power_parts(column[1], args.gate_pattern) for column in args.column]
            assumed = [report["figures"]["macro_power_mw"] - part["total"] for report, part in zip(reports, parts)]
            rows.append(["  macros, assumed for static drop (mW)"] + [f"{value:.2f}" for value in assumed])
            rows.append(["  macros, clock in the views (mW)"] + [f"{part['clock']:.2f}" for part in parts])
            rows.append(["  macros, leakage in the views (mW)"] + [f"{part['leakage']:.3f}" for part in parts])
            rows.append(["  macros, pins in the views (mW)"] + [f"{part['pins']:.3f}" for part in parts])
            rows.append(["  macro clock gates (mW)"]
                        + [f"{part['gates']:.3f} ({part['gate_count']})" for part in parts])
            rows.append(["  standard cells, clock network (mW)"] + each("clock_power_mw", 1, 2))
            rows.append(["  standard cells, sequential (mW)"] + each("sequential_power_mw", 1, 2))
            rows.append(["  standard cells, combinational (mW)"] + each("combinational_power_mw", 1, 2))
            rows.append(["  standard cells, leakage (mW)"]
                        + [f"{report['figures']['leakage_power_mw'] - part['leakage']:.3f}"
                           for report, part in zip(reports, parts)])
            # The run's length from its energy and power; the views charge
            # the clock energy on each edge, so it gives the rising edges.
            edges = [part["clock"] * report["figures"]["workload_energy_nj"] / report["figures"]["power_mw"]
                     * 1e3 / args.clock_energy_pj for report, part in zip(reports, parts)]
            rows.append(["Macro clock edges, from the clock energy"] + [f"{value:,.0f}" for value in edges])
            if args.macro_edges:
                if len(args.macro_edges) != len(args.column):
                    raise ValueError(f"{len(args.macro_edges)} edge counts for {len(args.column)} columns")
                rows.append(["Macro clock edges, counted in the bench"] + [f"{value:,}" for value in args.macro_edges])
        rows.append(["Workload energy (nJ)"] + each("workload_energy_nj", 1, 0))
        rows.append(["Static IR drop, worst rail (%)"] + each("ir_drop_pct", 1, 2))
        rows.append(["Evaluation latency (bench)"] + each("bench_max_eval_latency", 1, 0))
        if args.memories:
            rows.append(["Slice cycles (bench)"] + each("bench_slice_cycles", 1, 0))
        for name in FROZEN:
            values = []
            for report in reports:
                value = report["figures"].get(name)
                values.append("--" if value is None else f"{value:,.0f}")
            rows.append([f"ECO: {name.replace('_', ' ')}"] + values)
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"eco compare: error: {error}")
        return 1

    headings = ["Figure"] + names
    widths = [max(len(row[i]) for row in rows + [headings]) for i in range(len(headings))]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. Generated by {args.command}; do not edit", "", rule,
             " ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"eco compare: wrote {args.out}, {len(rows)} figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
