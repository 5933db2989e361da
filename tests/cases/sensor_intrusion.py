#!/usr/bin/env python3
"""Copies the block's DEF with the sensor 11 um east, a cell in its halo and a signal wire across it on M3."""

import re
import sys

SHIFT = 11000

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# sensor
sensor = re.search(r"(-\s+\S+\s+thermal_sensor\s+\+\s+(?:FIXED|PLACED)\s*\(\s*)(\d+)\s+(\d+)", text)
x, y = int(sensor.group(2)) + SHIFT, int(sensor.group(3))
text = text[:sensor.start()] + f"{sensor.group(1)}{x} {y}" + text[sensor.end():]
width, height = 12 * scale, 8 * scale

# a cell 2 um east of the sensor
cell = re.search(r"(-\s+\S+\s+\w+_ASAP7_75t_\w+\s+\+\s+PLACED\s*\(\s*)(\d+)\s+(\d+)", text)
text = text[:cell.start()] + f"{cell.group(1)}{x + width + 2 * scale} {y}" + text[cell.end():]

# an M3 wire across the sensor's middle
nets = text.index("\nNETS ")
net = re.compile(r"^\s*-\s+\S+[^;]*?\+\s+USE\s+SIGNAL[^;]*;", re.M | re.S).search(text, nets)
wire = f"( {x + width // 2} {y - scale} ) ( * {y + height + scale} )"
route = f"\n      NEW M3 {wire}" if "+ ROUTED" in net.group(0) else f"\n      + ROUTED M3 {wire}"
text = text[:net.end() - 1] + route + " ;" + text[net.end():]

open(target, "w").write(text)
