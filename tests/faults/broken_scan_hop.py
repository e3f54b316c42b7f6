#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# broken_scan_hop.py  Deliberate test bug: one scan input left open
# ----------------------------------------------------------------------------

import pathlib
import re
import sys

netlist = pathlib.Path(sys.argv[1])
text = netlist.read_text()

# Scan flops, each with its whole statement
flops = list(re.finditer(r"^ (SDFH\w+) (\\\S+|\w+)\s*\((.*?)\);$", text, re.M | re.S))
outputs = {re.search(r"\.QN\(([^()]*)\)", flop.group(3)).group(1).strip() for flop in flops}

# The first flop fed straight from another flop's QN loses its hop
for flop in flops:
    scan_input = re.search(r"\.SI\(([^()]*)\)", flop.group(3))
    if scan_input and scan_input.group(1).strip() in outputs:
        break
else:
    sys.exit(f"broken_scan_hop: no flop-to-flop hop in {netlist}")
start = flop.start(3) + scan_input.start(1)
end = flop.start(3) + scan_input.end(1)
text = text[:start] + text[end:]

# A new file leaves a build shared through hard links untouched
damaged = netlist.with_name(netlist.name + ".damaged")
damaged.write_text(text)
damaged.replace(netlist)
print(f"broken_scan_hop: {flop.group(2)} lost SI from {scan_input.group(1).strip()}")
