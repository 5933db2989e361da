#!/usr/bin/env python3
"""Writes a copy of a scan netlist with one chain broken, for the scan flush to reject."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("pin", choices=["SI", "SE"], help="SI: the chain is cut, SE: one flop never shifts")
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
arguments = parser.parse_args()

text = arguments.netlist.read_text()
flops = list(re.finditer(r"\bSDF[HL]x\d+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, flags=re.S))
if not flops:
    raise SystemExit(f"{arguments.netlist} holds no scan flop")

# Middle flop of the file, tied low on the chosen pin
flop = flops[len(flops) // 2]
body = flop.group(2)
broken, count = re.subn(r"\.%s\s*\([^()]*\)" % arguments.pin, f".{arguments.pin}(1'b0)", body)
if count != 1:
    raise SystemExit(f"{flop.group(1)} has no {arguments.pin} connection")
start, end = flop.span(2)
arguments.output.write_text(text[:start] + broken + text[end:])
print(f"{flop.group(1)}: {arguments.pin} tied low")
