#!/usr/bin/env python3
"""Writes a copy of a netlist with one AND gate turned into an OR gate, for the equivalence check to reject."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
arguments = parser.parse_args()

text = arguments.netlist.read_text()
gates = list(re.finditer(r"^(\s*)AND2(x\d+_ASAP7_75t_\w+)(\s+\S+\s*\()", text, flags=re.M))
if not gates:
    raise SystemExit(f"{arguments.netlist} holds no two-input AND gate")

# First gate of the file, same pins and drive
# With the middle one of the placed slice the check found no difference within its time budget
# and ended without an answer, which fails too but proves less.
gate = gates[0]
changed = f"{gate.group(1)}OR2{gate.group(2)}{gate.group(3)}"
arguments.output.write_text(text[:gate.start()] + changed + text[gate.end():])
print(f"{gate.group(3).strip(' (')}: AND2{gate.group(2)} now OR2{gate.group(2)}")
