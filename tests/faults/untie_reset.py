#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The link_valid flop loses its reset, so it powers up unknown and holds its own value
netlist = Path(sys.argv[1])
text = netlist.read_text()
flop = re.compile(r"(sg13g2_dfrbpq_\d\s+\S+\s*\((?:(?!\);).)*?\.Q\(link_valid\),\s*\.RESET_B\()(\w+)(\))", re.DOTALL)
damaged, count = flop.subn(r"\g<1>1'b1\3", text)
if count != 1:
    sys.exit(f"untie_reset: found {count} link_valid flops with a reset, expected 1")
netlist.write_text(damaged)
print(f"untie_reset: the link_valid flop of {netlist} has its reset tied off")
