#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unapproved_cell.py  Deliberate test bug: one inverter off the list
# ----------------------------------------------------------------------------

import pathlib
import re
import sys

netlist = pathlib.Path(sys.argv[1])
text = netlist.read_text()

# INVxp33 has the pins of INVx1 and is excluded for its fractional drive
found = re.search(r"^ INVx1_ASAP7_75t_R (\S+)", text, re.M)
if not found:
    sys.exit(f"unapproved_cell: no INVx1_ASAP7_75t_R in {netlist}")
text = text[:found.start()] + " INVxp33_ASAP7_75t_R " + text[found.start(1):]

# A new file leaves a build shared through hard links untouched
damaged = netlist.with_name(netlist.name + ".damaged")
damaged.write_text(text)
damaged.replace(netlist)
print(f"unapproved_cell: {found.group(1)} is now INVxp33_ASAP7_75t_R")
