#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_compare.py  Figures of two speed grades side by side
# ----------------------------------------------------------------------------
"""Writes a reStructuredText table of the main figures of two speed grades
from their sign-off reports (report.json), their list reports and the
finish stage's figures. A figure missing from any input is an error, so
the table never shows a gap as a value."""

import argparse
import json
import re
import sys

NETLISTS = [
    ("synthesized", "synth_moguer_sce.synth.v.rpt"),
    ("scan-stitched", "flow_5_scan_stitch.v.rpt"),
    ("after the tree", "flow_7_clock_tree.v.rpt"),
    ("routed", "flow_9_detail_route.v.rpt"),
    ("final", "flow_final.v.rpt"),
]


class Missing(Exception):
    pass


def load_report(path):
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report:
        raise Missing(f"{path} has no figures")
    return report


def figure(report, name, path):
    if name not in report["figures"]:
        raise Missing(f"{path} has no figure {name}")
    return report["figures"][name]


def slvt_share(lists_dir, build, netlist):
    path = f"{lists_dir}/{build.replace('/', '_')}_{netlist}"
    try:
        text = open(path).read()
    except OSError as error:
        raise Missing(str(error))
    match = re.search(r"^SLVT share\s+([0-9.]+) %", text, re.M)
    if not match:
        raise Missing(f"{path} has no SLVT share")
    outside = re.search(r"^outside list\s+(\d+)", text, re.M)
    if not outside:
        raise Missing(f"{path} has no count outside the list")
    return float(match.group(1)), int(outside.group(1))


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
    parser.add_argument("--names", nargs=2, required=True, help="the two grades' headings")
    parser.add_argument("--reports", nargs=2, required=True, help="their sign-off report.json files")
    parser.add_argument("--lists", nargs=2, required=True, help="their hand-off list report folders")
    parser.add_argument("--builds", nargs=2, required=True, help="their build folders, as the list reports name them")
    parser.add_argument("--figures", nargs=2, required=True, help="their finish stages' figures")
    parser.add_argument("--command", required=True, help="the command that wrote the table, for its header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    try:
        reports = [load_report(path) for path in args.reports]

        def each(name, scale=1.0, digits=1, sign=False):
            values = []
            for report, path in zip(reports, args.reports):
                value = figure(report, name, path) * scale
                values.append(f"{value:+.{digits}f}" if sign else f"{value:,.{digits}f}")
            return values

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
        for label, netlist in NETLISTS:
            values = []
            for lists, build in zip(args.lists, args.builds):
                share, outside = slvt_share(lists, build, netlist)
                values.append(f"{share:.2f} % ({outside} outside)")
            rows.append([f"SLVT share, {label}"] + values)
        rows.append(["Cells, synthesized"] + each("synth_cells", 1, 0))
        rows.append(["Cells, placed"] + each("placed_cells", 1, 0))
        rows.append(["Utilization (%)"] + each("utilisation_pct"))
        rows.append(["Clock buffers"] + [stage_figure(path, "count_clock_buffers") for path in args.figures])
        rows.append(["Wire length (um)"] + each("wire_length_um", 1, 0))
        rows.append(["Vias"] + each("vias", 1, 0))
        rows.append(["Power, workload at TT (mW)"] + each("power_mw", 1, 2))
        rows.append(["  of it in the macros (mW)"] + each("macro_power_mw", 1, 2))
        rows.append(["  clock network (mW)"] + each("clock_power_mw", 1, 2))
        rows.append(["  leakage (mW)"] + each("leakage_power_mw", 1, 3))
        rows.append(["Workload energy (nJ)"] + each("workload_energy_nj", 1, 0))
        rows.append(["Static IR drop, worst rail (%)"] + each("ir_drop_pct", 1, 2))
    except (Missing, OSError, ValueError) as error:
        print(f"grade compare: error: {error}")
        return 1

    widths = [max(len(row[i]) for row in rows + [["Figure"] + args.names]) for i in range(3)]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. Generated by {args.command}; do not edit", "", rule,
             " ".join(text.ljust(width) for text, width in zip(["Figure"] + args.names, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"grade compare: wrote {args.out}, {len(rows)} figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
