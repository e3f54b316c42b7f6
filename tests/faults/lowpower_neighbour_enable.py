#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lowpower_neighbour_enable.py  Deliberate design bug: store bank 1 gated by bank 0
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sources", default="build/lowpower/src", help="the derivative's patched sources")
parser.add_argument("--design", default="design_lowpower.json")
parser.add_argument("--out", required=True, help="folder for the damaged copy")
arguments = parser.parse_args()

sources = pathlib.Path(arguments.sources)
out = pathlib.Path(arguments.out)
if out.exists():
    shutil.rmtree(out)
shutil.copytree(sources / "rtl", out / "rtl")
shutil.copytree(sources / "tb", out / "tb")


def replace_once(text, pattern, new, what):
    text, count = re.subn(pattern, new, text)
    if count != 1:
        sys.exit(f"lowpower_neighbour_enable: {count} matches for {what}")
    return text


# A wrapper whose gate takes an enable of its own, apart from the chip enable
wrapper = (sources / "rtl/sce_sram_256x128.sv").read_text()
wrapper = replace_once(wrapper, r"\bmodule sce_sram_256x128\b", "module sce_sram_256x128_neighbour",
                       "the wrapper's module line")
wrapper = replace_once(wrapper, r"(\n\s*input\s+logic\s+enable,\n)", r"\1  input  logic         gate_enable,\n",
                       "the enable port")
wrapper = replace_once(wrapper, r"(sce_macro_clock_gate u_gate \([^;]*?\.enable\s*)\(enable\)", r"\1(gate_enable)",
                       "the gate's enable")
(out / "rtl/sce_sram_256x128_neighbour.sv").write_text(wrapper)

# Entry store bank 1 is clocked in bank 0's access cycles, with its own chip enable
store = (out / "rtl/sce_entry_store.sv").read_text()
store = replace_once(store, r"\bsce_sram_256x128(\s+u_bank1\s*\(\n)(\s*)",
                     r"sce_sram_256x128_neighbour\1\2.gate_enable (enable[0]),\n\2", "entry store bank 1")
(out / "rtl/sce_entry_store.sv").write_text(store)

# Design description of the damaged copy
design = json.loads(pathlib.Path(arguments.design).read_text())
files = [str(out / "rtl" / pathlib.Path(path).name) for path in design["files"]]
files.insert(files.index(str(out / "rtl/sce_entry_store.sv")), str(out / "rtl/sce_sram_256x128_neighbour.sv"))
design["files"] = files
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

print(f"lowpower_neighbour_enable: {out} has entry store bank 1's gate enabled by bank 0")
