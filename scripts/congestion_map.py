#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py  Global-route overflow map and summary
# ----------------------------------------------------------------------------
"""Reads the global router's congestion report of a stage and the stage's
DEF, prints the overflowing gcell edges by region (the south margin under
the macro row, the macro row, the logic band) and by 25 um column, and
writes a PNG map of the overflow with the macros drawn in outline."""

import argparse
import re
import struct
import sys
import zlib

ENTRY = re.compile(
    r"violation type: (\w+) congestion\s+srcs:[^\n]*\n\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = [(name, int(x) / units, int(y) / units)
              for name, master, x, y in re.findall(
                  r"- (\S+) (fakeram\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", text)]
    return die, macros


def read_report(path):
    with open(path) as handle:
        text = handle.read()
    entries = [(kind, int(capacity), int(usage), int(over), float(x1), float(y1), float(x2), float(y2))
               for kind, capacity, usage, over, x1, y1, x2, y2 in ENTRY.findall(text)]
    if text.count("violation type:") != len(entries):
        raise ValueError(f"{path}: {text.count('violation type:') - len(entries)} entries not parsed")
    return entries


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--def", dest="def_file", required=True, help="the stage's DEF")
    parser.add_argument("--macro-top", type=float, required=True, help="top of the macro row in um")
    parser.add_argument("--core-margin", type=float, default=2.16)
    parser.add_argument("--png", help="map to write")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    args = parser.parse_args()

    try:
        die, macros = read_def(args.def_file)
        entries = read_report(args.report)
    except (OSError, ValueError, AttributeError) as error:
        print(f"congestion map: error: {error}")
        return 2

    regions = {}
    columns = {}
    for kind, capacity, usage, over, x1, y1, x2, y2 in entries:
        region = "margin" if y1 < args.core_margin else "macro row" if y1 < args.macro_top else "band"
        key = (kind.lower(), region)
        regions[key] = (regions.get(key, (0, 0))[0] + 1, regions.get(key, (0, 0))[1] + over)
        column = (region, int(x1 // 25) * 25)
        columns[column] = columns.get(column, 0) + 1
    print(f"congestion map: {len(entries)} gcell edges over the adjusted capacity")
    for (kind, region), (count, over) in sorted(regions.items()):
        print(f"  {kind:10s} {region:9s} {count:6d} edges {over:6d} tracks over")
    for region in ("band", "macro row", "margin"):
        hot = [(x, count) for (name, x), count in sorted(columns.items()) if name == region]
        if hot:
            print(f"  {region:9s} by 25 um column: " + " ".join(f"{x}:{count}" for x, count in hot))

    if args.png:
        width = int(die[2] * args.scale) + 1
        height = int(die[3] * args.scale) + 1
        pixels = [[255] * (3 * width) for _ in range(height)]

        def paint(x1, y1, x2, y2, colour):
            for y in range(max(0, int(y1 * args.scale)), min(height, int(y2 * args.scale) + 1)):
                row = pixels[height - 1 - y]
                for x in range(max(0, int(x1 * args.scale)), min(width, int(x2 * args.scale) + 1)):
                    row[3 * x:3 * x + 3] = colour

        for kind, capacity, usage, over, x1, y1, x2, y2 in entries:
            shade = max(0, 230 - 50 * over)
            paint(x1, y1, x2, y2, [255, shade, shade] if kind == "Horizontal" else [shade, shade, 255])
        sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram7_256x32": (8.36, 42.0), "fakeram7_64x256": (33.25, 46.8),
                 "fakeram7_256x256": (33.25, 84.0)}
        with open(args.def_file) as handle:
            text = handle.read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        for master, x, y in re.findall(r"- \S+ (fakeram\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", text):
            if master not in sizes:
                continue
            x0, y0 = int(x) / units, int(y) / units
            w, h = sizes[master]
            for edge in ((x0, y0, x0 + w, y0), (x0, y0 + h, x0 + w, y0 + h), (x0, y0, x0, y0 + h), (x0 + w, y0, x0 + w, y0 + h)):
                paint(*edge, [0, 0, 0])
        for edge in ((0, 0, die[2], 0), (0, die[3], die[2], die[3]), (0, 0, 0, die[3]), (die[2], 0, die[2], die[3])):
            paint(*edge, [0, 0, 0])
        write_png(args.png, width, height, pixels)
        print(f"congestion map: wrote {args.png} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
