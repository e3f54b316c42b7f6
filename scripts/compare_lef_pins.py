#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef_pins.py  Pins and outline of two abstracts compared
# ----------------------------------------------------------------------------
"""Compares the macro outline and every pin (signal and supply: direction,
use and each port's layers and rectangles) of two LEF abstracts. The
obstructions are not compared. Prints one verdict line; a file that can't
be read or a line of the macro that isn't understood is an error."""

import argparse
import re
import sys

KEYWORDS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


class LefError(Exception):
    pass


def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")

    outline = {}
    pins = {}
    pin = None
    port = None
    layer = None
    in_macro = False
    in_obs = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if words[0] == "MACRO":
            if in_macro:
                raise LefError(f"{path}:{number}: a second macro")
            in_macro = True
            outline["MACRO"] = words[1]
            continue
        if not in_macro:
            continue

        if in_obs:
            if words == ["END"]:
                in_obs = False
            continue
        if words[0] == "OBS":
            in_obs = True
            continue

        if pin is None:
            if words[0] in KEYWORDS:
                outline[words[0]] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    raise LefError(f"{path}:{number}: pin {pin} twice")
                pins[pin] = {"ports": []}
            elif words[0] == "END" and words[1:] == [outline["MACRO"]]:
                in_macro = False
            else:
                raise LefError(f"{path}:{number}: line not understood: {raw.strip()}")
            continue

        if port is not None:
            if words == ["END"]:
                pins[pin]["ports"].append(tuple(sorted(port)))
                port = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                port.append((layer, tuple(round(float(value), 4) for value in words[1:])))
            else:
                raise LefError(f"{path}:{number}: port line not understood: {raw.strip()}")
            continue

        if words[0] in ("DIRECTION", "USE", "SHAPE"):
            pins[pin][words[0]] = words[1]
        elif words == ["PORT"]:
            port = []
            layer = None
        elif words[0] == "END" and words[1:] == [pin]:
            pins[pin]["ports"].sort()
            pin = None
        else:
            raise LefError(f"{path}:{number}: pin line not understood: {raw.strip()}")

    if "MACRO" not in outline:
        raise LefError(f"{path}: no macro")
    if in_macro or pin is not None:
        raise LefError(f"{path}: the macro does not end")
    if not pins:
        raise LefError(f"{path}: no pins")
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the abstract whose pins are kept")
    parser.add_argument("candidate", help="the abstract that must match them")
    args = parser.parse_args()

    try:
        reference_outline, reference_pins = read_abstract(args.reference)
        candidate_outline, candidate_pins = read_abstract(args.candidate)
    except LefError as error:
        print(f"compare lef pins: error: {error}")
        return 2

    faults = []
    for key in sorted(set(reference_outline) | set(candidate_outline)):
        if reference_outline.get(key) != candidate_outline.get(key):
            faults.append(f"{key} is {candidate_outline.get(key)}, {reference_outline.get(key)} expected")
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        faults.append(f"pin {name} is extra")
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        if reference_pins[name] != candidate_pins[name]:
            faults.append(f"pin {name} differs")

    supplies = sum(1 for pin in reference_pins.values() if pin.get("USE") in ("POWER", "GROUND"))
    if faults:
        for fault in faults[:10]:
            print(f"compare lef pins: {fault}")
        print(f"compare lef pins: FAIL, {len(faults)} differences in {args.candidate}")
        return 1
    print(f"compare lef pins: PASS, {len(reference_pins)} pins ({supplies} supplies) "
          f"and the outline of {args.candidate} equal {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
