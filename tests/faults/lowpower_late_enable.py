#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lowpower_late_enable.py  Deliberate design bug: prefix table gate enable late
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
parser.add_argument("--aliases", default="build/lowpower/checks/unit/cell_aliases.v",
                    help="L and SL cell wrappers for the unit testbench")
parser.add_argument("--out", required=True, help="folder for the damaged copy")
arguments = parser.parse_args()

sources = pathlib.Path(arguments.sources)
out = pathlib.Path(arguments.out)
if out.exists():
    shutil.rmtree(out)
shutil.copytree(sources / "rtl", out / "rtl")
shutil.copytree(sources / "tb", out / "tb")
(out / "unit").mkdir()


def replace_once(text, pattern, new, what):
    text, count = re.subn(pattern, new, text)
    if count != 1:
        sys.exit(f"lowpower_late_enable: {count} matches for {what}")
    return text


# The 256x32 wrapper, the prefix table's alone, opens its gate one cycle
# after the access.
wrapper = (out / "rtl/sce_sram_256x32.sv").read_text()
wrapper = replace_once(wrapper, r"(\n\s*logic macro_clock;\n)",
                       r"\1  logic late_enable;\n\n  always_ff @(posedge clk) late_enable <= enable;\n",
                       "the macro clock net")
wrapper = replace_once(wrapper, r"(sce_macro_clock_gate u_gate \([^;]*?\.enable\s*)\(enable\)", r"\1(late_enable)",
                       "the gate's enable")
(out / "rtl/sce_sram_256x32.sv").write_text(wrapper)

# Design description of the damaged copy
design = json.loads(pathlib.Path(arguments.design).read_text())
design["files"] = [str(out / "rtl" / pathlib.Path(path).name) for path in design["files"]]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

# File list of the unit testbench on the damaged wrappers
flow_home = "$FLOW_HOME/platforms/asap7/verilog/stdcell"
unit = [out / "tb/models/fakeram_256x128.sv", out / "tb/models/fakeram7_256x32.sv",
        out / "tb/models/fakeram7_64x256.sv", f"{flow_home}/asap7sc7p5t_SEQ_RVT_TT_220101.v", arguments.aliases,
        out / "rtl/sce_macro_clock_gate.sv", out / "rtl/sce_sram_256x128.sv", out / "rtl/sce_sram_256x32.sv",
        out / "rtl/sce_sram_64x256.sv", "tb/unit/sce_sram_gated/sce_sram_gated_tb.sv"]
(out / "unit/files.f").write_text("".join(f"{path}\n" for path in unit))

print(f"lowpower_late_enable: {out} has the prefix table's gate enabled a cycle late")
