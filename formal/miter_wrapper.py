#!/usr/bin/env python3
"""Writes the top of a mutant miter from the ports of Yosys's miter module.

usage: miter_wrapper.py MITER.v

Every run starts with rst_n low at the first rising edge of clk, scan_en is held low and only the
trigger leaves the top.
"""
import re
import sys

HELD_LOW = ("in_scan_en",)


def ports(path):
    text = open(path).read()
    found = re.search(r"module miter\((.*?)\);(.*?)endmodule", text, re.S)
    names = [n.strip() for n in found.group(1).replace("\n", " ").split(",")]
    declared = {}
    for match in re.finditer(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\\\S+|[\w$]+)\s*;", found.group(2), re.M):
        direction, width, name = match.group(1), match.group(2) or "", match.group(3)
        if name in names:
            declared.setdefault(name, (direction, width, name))
    return [declared[n] for n in names]


def main():
    all_ports = ports(sys.argv[1])
    inputs = [p for p in all_ports if p[0] == "input" and p[2] not in HELD_LOW]

    print("module top(")
    print(",\n".join(f"  input {w} {n} " for _, w, n in inputs) + ",\n  output trigger")
    print(");")
    print("  reg started = 1'b0;")
    print("  always @(posedge in_clk) started <= 1'b1;")

    connections = []
    for direction, _, name in all_ports:
        if name == "trigger":
            value = "trigger"
        elif direction == "output":
            value = ""
        elif name in HELD_LOW:
            value = "1'b0"
        elif name == "in_rst_n":
            value = "started ? in_rst_n : 1'b0"
        else:
            value = name + " "
        connections.append(f"    .{name} ({value})")
    print("  miter check (")
    print(",\n".join(connections))
    print("  );")
    print("endmodule")


if __name__ == "__main__":
    main()
