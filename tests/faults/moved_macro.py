#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# moved_macro.py  Deliberate test bug: one macro a row up
# ----------------------------------------------------------------------------

import pathlib
import re
import sys

layout = pathlib.Path(sys.argv[1])
text = layout.read_text()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
row_height = round(0.270 * units)
macro = re.search(r"^\s*- (\S+) fakeram\w+ \+ (?:FIXED|PLACED) \( -?\d+ (-?\d+) \)", text, re.M)
if not macro:
    sys.exit(f"moved_macro: no placed macro in {layout}")
text = text[:macro.start(2)] + str(int(macro.group(2)) + row_height) + text[macro.end(2):]

# A new file leaves a build shared through hard links untouched
damaged = layout.with_name(layout.name + ".damaged")
damaged.write_text(text)
damaged.replace(layout)
print(f"moved_macro: {macro.group(1)} raised by {row_height} units")
