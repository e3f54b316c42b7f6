#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wide_swapped_halves.py  Deliberate design bug: value buffer halves swapped
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sources", default="build/wide/src", help="the derivative's patched sources")
parser.add_argument("--design", default="design_wide.json")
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
        sys.exit(f"wide_swapped_halves: {count} matches for {what}")
    return text


# The wrapper writes the odd word into the low half and the even into the high
wrapper = (sources / "rtl/sce_sram_256x256.sv").read_text()
wrapper = replace_once(wrapper, r"\bmodule sce_sram_256x256\b", "module sce_sram_256x256_swapped",
                       "the wrapper's module line")
wrapper = replace_once(wrapper, r"\.wd_in(\s*)\(write_data\)", r".wd_in\1({write_data[127:0], write_data[255:128]})",
                       "the macro's data input")
(out / "rtl/sce_sram_256x256_swapped.sv").write_text(wrapper)

# Only the value buffer takes the damaged wrapper
buffer = (sources / "rtl/sce_fold_buffer.sv").read_text()
buffer, count = re.subn(r"\bsce_sram_256x256(\s+u_\w+)", r"sce_sram_256x256_swapped\1", buffer)
if count == 0:
    sys.exit("wide_swapped_halves: no wrapper instance in the fold buffer")
(out / "unit/sce_fold_buffer.sv").write_text(buffer)
buffer = replace_once(buffer, r"\bmodule sce_fold_buffer\b", "module sce_fold_buffer_swapped",
                      "the buffer's module line")
(out / "rtl/sce_fold_buffer_swapped.sv").write_text(buffer)

top = (out / "rtl/moguer_sce.sv").read_text()
top = replace_once(top, r"\bsce_fold_buffer(\s+u_value_buffer\b)", r"sce_fold_buffer_swapped\1",
                   "the value buffer instance")
(out / "rtl/moguer_sce.sv").write_text(top)

# Design description of the damaged copy
design = json.loads(pathlib.Path(arguments.design).read_text())
files = [str(out / "rtl" / pathlib.Path(path).name) for path in design["files"]]
at = files.index(str(out / "rtl/sce_fold_buffer.sv"))
files[at:at] = [str(out / "rtl/sce_sram_256x256_swapped.sv"), str(out / "rtl/sce_fold_buffer_swapped.sv")]
design["files"] = files
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

# File list of the unit testbench on the damaged buffer
unit = [out / "tb/models/fakeram_256x128.sv", out / "tb/models/fakeram7_256x256.sv",
        out / "rtl/sce_sram_256x256_swapped.sv", out / "unit/sce_fold_buffer.sv",
        pathlib.Path("tb/unit/sce_fold_buffer_wide/sce_fold_buffer_wide_tb.sv")]
(out / "unit/files.f").write_text("".join(f"{path}\n" for path in unit))

print(f"wide_swapped_halves: {out} has the value buffer's macro data halves swapped")
