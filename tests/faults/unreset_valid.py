#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unreset_valid.py  Deliberate test bug: tr_out_valid flop holds, never resets
# ----------------------------------------------------------------------------

import pathlib
import re
import sys

netlist = pathlib.Path(sys.argv[1])
text = netlist.read_text()

register = re.search(r"^ (SDFH\w+) (\\u_transcript\.tr_out_valid\$\S*)\s*\((.*?)\);$", text, re.M | re.S)
if not register:
    sys.exit(f"unreset_valid: no tr_out_valid register in {netlist}")
inverted = re.search(r"\.QN\(([^()]*)\)", register.group(3)).group(1).strip()

# The flop's own value comes back through an inverter on QN
inverter = re.search(r"^ INV\w+ \S+\s*\(\.A\(" + re.escape(inverted) + r"\),\s*\.Y\(([^()]*)\)\);$", text, re.M)
if not inverter:
    sys.exit(f"unreset_valid: no inverter on {inverted}")
data = re.search(r"\.D\(([^()]*)\)", register.group(3))
start = register.start(3) + data.start(1)
end = register.start(3) + data.end(1)
text = text[:start] + inverter.group(1).strip() + text[end:]

# A new file leaves a build shared through hard links untouched
damaged = netlist.with_name(netlist.name + ".damaged")
damaged.write_text(text)
damaged.replace(netlist)
print(f"unreset_valid: {register.group(2)} takes D from {inverter.group(1).strip()}")
