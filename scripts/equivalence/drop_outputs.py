#!/usr/bin/env python3
"""Writes a copy of a flat Verilog netlist in which the named output ports are internal wires."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("ports", nargs="+", help="output ports of the top module")
arguments = parser.parse_args()

text = arguments.netlist.read_text()
header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, flags=re.S)
if not header:
    raise SystemExit(f"{arguments.netlist} holds no module")
if len(re.findall(r"\bmodule\b", text)) != 1:
    raise SystemExit(f"{arguments.netlist} is not flat")

# port list
names = [name.strip() for name in header.group(2).split(",")]
missing = [port for port in arguments.ports if port not in names]
if missing:
    raise SystemExit(f"{header.group(1)} has no port {', '.join(missing)}")
kept = [name for name in names if name not in arguments.ports]
start, end = header.span(2)
text = text[:start] + ",\n    ".join(kept) + text[end:]

# declarations
# A port that is declared a second time as a wire loses its output line.
for port in arguments.ports:
    pattern = r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port)
    declaration = re.search(pattern, text, flags=re.M)
    if not declaration:
        raise SystemExit(f"{port} is not declared alone as an output")
    wire = re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), text, flags=re.M)
    replacement = "" if wire else declaration.group(1) + "wire" + declaration.group(2).replace("wire", "", 1) + port + ";"
    text = text[:declaration.start()] + replacement + text[declaration.end():]

arguments.output.write_text(text)
print(f"{arguments.output}: {' '.join(arguments.ports)} no longer ports")
