#!/usr/bin/env python3
"""Holds a placed level of Wivenhoe-RTR to its floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

UPRIGHT = {"N", "S", "FN", "FS"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_SIGNAL_LAYER = {"rtr_slice": "M6", "wivenhoe_rtr": "M7"}
PLACED_UTILIZATION_MAX = 0.70
SENSOR_HALO = 4.0
SENSOR_REACH = 10.0
CHANNEL_MAX = 12.0
EDGE_PIN_LAYER = "M4"
EDGE_PIN_WIDTH = 0.024


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
        self.failures += 0 if passed else 1


# LEF sizes and classes
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


# DEF outline, components, pins and blockages, in microns
def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [float(v) / scale for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design = {"die": tuple(numbers), "components": {}, "pins": {}, "pin_shapes": {}, "blockages": [], "rows": [], "tracks": {}}
    for axis, start, step, layer in re.findall(r"^TRACKS ([XY]) (\S+) DO \d+ STEP (\S+) LAYER (\S+)", text, re.M):
        design["tracks"][(layer, axis)] = (float(start) / scale, float(step) / scale)
    for origin_x, origin_y, sites, step in re.findall(r"^\s*ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y = float(origin_x) / scale, float(origin_y) / scale
        design["rows"].append((x, y, x + int(sites) * float(step) / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            design["components"][name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, orientation)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
        shape = re.search(r"\+\s+LAYER\s+\S+\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
        if name and layer and place and "USE POWER" not in entry and "USE GROUND" not in entry:
            design["pins"][name.group(1)] = (layer.group(1), float(place.group(1)) / scale, float(place.group(2)) / scale)
            if shape:
                design["pin_shapes"][name.group(1)] = tuple(float(v) / scale for v in shape.groups())
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for layer, *box in re.findall(r"-\s+LAYER\s+(\S+).*?RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", blockages.group(1) if blockages else ""):
        design["blockages"].append((layer, *[float(v) / scale for v in box]))
    return design


# The flow's settings that the targets depend on
def read_settings(path, level):
    text = open(path).read()
    settings = {}
    for key in ["macro_halo", "channel_width", "block_aspect", "utilization"]:
        settings[key] = float(re.search(rf"^set {key} (\S+)", text, re.M).group(1))
    for key in ["signal_layers", "clock_layers"]:
        table = re.search(rf"^set {key} \[dict get \{{(.*?)\}} \$design\]", text, re.M).group(1).split()
        settings[key] = dict(zip(table[::2], table[1::2]))[level]
    return settings


def box_of(design, masters, name):
    master, x, y, orientation = design["components"][name]
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def is_cell(masters, master):
    return masters.get(master, {}).get("class", "").startswith("CORE")


# Standard cells (taps and end caps included) that lie in any of the regions.
def cells_in(design, masters, regions):
    found = []
    for name, (master, x, y, orientation) in design["components"].items():
        if is_cell(masters, master) and any(overlaps(box_of(design, masters, name), region) for region in regions):
            found.append(name)
    return found


def edge_of(design, pin):
    layer, x, y = design["pins"][pin]
    x0, y0, x1, y1 = design["die"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_common(report, design, masters, settings, level):
    core_rows = design["rows"]
    core = (min(r[0] for r in core_rows), min(r[1] for r in core_rows), max(r[2] for r in core_rows), max(r[1] for r in core_rows) + 0.27)
    macros = [n for n, c in design["components"].items() if masters.get(c[0], {}).get("class", "").startswith("BLOCK")]
    report.check("every macro is in a known view", all(design["components"][n][0] in masters for n in macros))

    # orientation
    turned = [f"{n} {design['components'][n][3]}" for n in macros if design["components"][n][3] not in UPRIGHT]
    report.check("macros upright (R0, R180, MX, MY)", not turned, ", ".join(turned))

    # halo
    halo = settings["macro_halo"]
    intruders = cells_in(design, masters, [grow(box_of(design, masters, n), halo - 0.01) for n in macros])
    report.check(f"no cell within the {halo:g} um macro halo", not intruders, f"{len(intruders)} cells, first {intruders[:3]}")

    # routing layers
    highest = settings["signal_layers"].split("-")[1]
    report.check(f"signal layers end at {TOP_SIGNAL_LAYER[level]}", highest == TOP_SIGNAL_LAYER[level], settings["signal_layers"])
    report.check(f"clock layers end at {TOP_SIGNAL_LAYER[level]}", settings["clock_layers"].split("-")[1] == TOP_SIGNAL_LAYER[level], settings["clock_layers"])
    high_pins = [p for p, (layer, x, y) in design["pins"].items() if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER[level])]
    report.check("signal pins within the routing layers", not high_pins, ", ".join(high_pins[:5]))

    # utilization
    # The whole core counts cells and macros, as sign-off does; the rows alone show how full the
    # standard-cell area is, which is what matters at the top level, where the slices are macros.
    cell_area = sum(masters[c[0]]["size"][0] * masters[c[0]]["size"][1] for c in design["components"].values() if is_cell(masters, c[0]))
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in (box_of(design, masters, n) for n in macros))
    row_area = sum((r[2] - r[0]) * 0.27 for r in core_rows)
    core_utilization = (cell_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1]))
    row_utilization = cell_area / row_area
    if level == "rtr_slice":
        report.check(f"placed utilization at most {PLACED_UTILIZATION_MAX:.0%}", core_utilization <= PLACED_UTILIZATION_MAX, f"{core_utilization:.1%}")
    report.check(f"rows at most {PLACED_UTILIZATION_MAX:.0%} full", row_utilization <= PLACED_UTILIZATION_MAX, f"{row_utilization:.1%}, core {core_utilization:.1%}")
    return core, macros


def check_chains(report, path, count, flops):
    if not os.path.exists(path):
        report.check("scan chains described", False, f"{path} is missing")
        return
    lengths = [int(v) for v in re.findall(r"^chain \S+ \S+ \S+ length (\d+)", open(path).read(), re.M)]
    report.check(f"{count} scan chains", len(lengths) == count, f"{len(lengths)}")
    report.check("chains balanced within one flop", bool(lengths) and max(lengths) - min(lengths) <= 1, f"{lengths}")
    report.check("every scan flop on a chain", sum(lengths) == flops, f"{sum(lengths)} of {flops}")


def check_slice(report, design, masters, settings, core, macros, cells_path, chains_path):
    x0, y0, x1, y1 = design["die"]

    # outline from the synthesized area
    if not os.path.exists(cells_path):
        report.check("outline from the synthesized area", False, f"{cells_path} is missing")
    else:
        synthesized = float(re.search(r"^\s*\d+\s+(\S+)\s+cells", open(cells_path).read(), re.M).group(1))
        start = synthesized / ((core[2] - core[0]) * (core[3] - core[1]))
        report.check(f"outline at {settings['utilization']:.0%} of the synthesized area", abs(start - settings["utilization"]) <= 0.02, f"{start:.1%}")

    # SRAMs
    srams = [n for n in macros if design["components"][n][0].startswith("fakeram")]
    report.check("two table SRAMs", len(srams) == 2, f"{len(srams)}")
    wrong = [n for n in srams if design["components"][n][3] not in ("N", "FN")]
    report.check("SRAMs in R0 or MY", not wrong, ", ".join(wrong))
    low = [n for n in srams if abs(box_of(design, masters, n)[1] - core[1]) > 0.01]
    report.check("SRAMs on the south edge of the core", not low, ", ".join(low))
    if srams:
        middle = (min(box_of(design, masters, n)[0] for n in srams) + max(box_of(design, masters, n)[2] for n in srams)) / 2
        third = (x1 - x0) / 3
        report.check("SRAMs a third of the way across", abs(middle - third) <= 0.1 * (x1 - x0), f"centre {middle:.1f} um, third {third:.1f} um")

    # pin sides
    sides = {"west": r"west_", "east": r"east_", "south": r"scan_(in|out)\[",
             "north": r"(tag_|free_in_|cfg_|clk$|rst_n$|slice_id|scan_en$)"}
    for side, pattern in sides.items():
        pins = [p for p in design["pins"] if re.match(pattern, p)]
        wrong = [p for p in pins if edge_of(design, p) != side]
        report.check(f"{side} pins on the {side} edge", bool(pins) and not wrong, f"{len(pins)} pins, wrong {wrong[:5]}")

    # west and east pin shapes
    # M4 takes rectangles only, so a block wire can meet a west or east pin end-on only where the
    # pin is exactly as wide as the wire and centred on the wire's track.
    edge_pins = [p for p in design["pins"] if re.match(r"(west|east)_", p)]
    tracks = design["tracks"].get((EDGE_PIN_LAYER, "Y"))

    def fits_wire(pin):
        layer, x, y = design["pins"][pin]
        if layer != EDGE_PIN_LAYER or pin not in design["pin_shapes"] or not tracks:
            return False
        low, high = design["pin_shapes"][pin][1], design["pin_shapes"][pin][3]
        steps = (y + (low + high) / 2 - tracks[0]) / tracks[1]
        return abs(high - low - EDGE_PIN_WIDTH) < 1e-4 and abs(steps - round(steps)) < 1e-3

    misfits = [p for p in edge_pins if not fits_wire(p)]
    report.check(f"west and east pins {EDGE_PIN_WIDTH:g} um wide on {EDGE_PIN_LAYER} tracks", bool(edge_pins) and not misfits,
                 f"{len(edge_pins)} pins, {len(misfits)} misfits, first {misfits[:3]}" + ("" if tracks else f", no {EDGE_PIN_LAYER} tracks"))

    pairs = [(f"west_header[{i}]", f"east_decision[{i}]") for i in range(174)] + [("west_valid", "east_valid")]
    uneven = [a for a, b in pairs if a in design["pins"] and b in design["pins"] and abs(design["pins"][a][2] - design["pins"][b][2]) > 0.05]
    report.check("headers and decisions at matching heights", not uneven, ", ".join(uneven[:5]))

    flops = sum(1 for c in design["components"].values() if c[0].startswith("SDF"))
    check_chains(report, chains_path, 8, flops)


def check_block(report, design, masters, settings, core, macros, chains_path):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    report.check(f"block about {settings['block_aspect']:g}:1", abs(aspect - settings["block_aspect"]) <= 0.05, f"{aspect:.2f}:1")

    # slices
    slices = {n: box_of(design, masters, n) for n in macros if design["components"][n][0] == "rtr_slice"}
    report.check("four slices", len(slices) == 4, f"{len(slices)}")
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    expected = {"u_slice0": ("west", "south", "N"), "u_slice1": ("east", "south", "N"),
                "u_slice2": ("west", "north", "FS"), "u_slice3": ("east", "north", "FS")}
    for name, (column, row, orientation) in expected.items():
        if name not in slices:
            report.check(f"{name} placed", False)
            continue
        box = slices[name]
        at_column = (box[2] <= centre_x) if column == "west" else (box[0] >= centre_x)
        at_row = (box[3] <= centre_y) if row == "south" else (box[1] >= centre_y)
        report.check(f"{name} {row}-{column} in {orientation}", at_column and at_row and design["components"][name][3] == orientation,
                     f"{design['components'][name][3]} at ({box[0]:.1f}, {box[1]:.1f})")

    # channels
    if len(slices) == 4:
        south = (slices["u_slice0"][2], slices["u_slice0"][1], slices["u_slice1"][0], slices["u_slice0"][3])
        north = (slices["u_slice2"][2], slices["u_slice2"][1], slices["u_slice3"][0], slices["u_slice2"][3])
        widths = [south[2] - south[0], north[2] - north[0]]
        report.check(f"channels at most {CHANNEL_MAX:g} um", max(widths) <= CHANNEL_MAX, f"{widths[0]:.2f} and {widths[1]:.2f} um")
        intruders = cells_in(design, masters, [south, north])
        report.check("no cell in the channels", not intruders, f"{len(intruders)} cells, first {intruders[:3]}")
        band = (x0, slices["u_slice0"][3], x1, slices["u_slice2"][1])
    else:
        band = (x0, y0, x1, y1)

    # sensor
    sensors = [n for n in macros if design["components"][n][0] == "thermal_sensor"]
    report.check("one sensor", len(sensors) == 1, f"{len(sensors)}")
    if sensors:
        box = box_of(design, masters, sensors[0])
        distance = ((box[0] + box[2]) / 2 - centre_x, (box[1] + box[3]) / 2 - centre_y)
        report.check(f"sensor within {SENSOR_REACH:g} um of the block centre", max(abs(v) for v in distance) <= SENSOR_REACH,
                     f"off by ({distance[0]:.2f}, {distance[1]:.2f}) um")
        report.check("sensor upright", design["components"][sensors[0]][3] in UPRIGHT)
        intruders = cells_in(design, masters, [grow(box, SENSOR_HALO - 0.01)])
        report.check(f"no cell within {SENSOR_HALO:g} um of the sensor", not intruders, f"{len(intruders)} cells, first {intruders[:3]}")
        for layer in ["M1", "M2", "M3", "M4", "M5"]:
            covered = any(b[0] == layer and b[1] <= box[0] and b[2] <= box[1] and b[3] >= box[2] and b[4] >= box[3] for b in design["blockages"])
            report.check(f"{layer} blocked over the sensor", covered)

    # tag banks
    banks = {}
    for n in macros:
        if design["components"][n][0] == "fakeregfile_128x64":
            banks[int(re.search(r"\[(\d+)\]", n).group(1))] = box_of(design, masters, n)
    report.check("four tag banks", len(banks) == 4, f"{len(banks)}")
    if len(banks) == 4 and sensors:
        report.check("banks in one row", len({round(b[1], 3) for b in banks.values()}) == 1)
        report.check("banks inside the band", all(b[1] >= band[1] and b[3] <= band[3] for b in banks.values()))
        sides = [banks[2][2] <= box[0], banks[0][2] <= box[0], banks[1][0] >= box[2], banks[3][0] >= box[2]]
        report.check("banks 2, 0 west and 1, 3 east of the sensor", all(sides))
        wrong = [n for n in macros if design["components"][n][0] == "fakeregfile_128x64" and design["components"][n][3] not in UPRIGHT]
        report.check("banks upright", not wrong)

    # pin sides
    sides = {"west": r"west\d", "east": r"east(\d|_thermal)", "north": r"(mgmt_|sensor_|clk$|rst_n$|scan_en$)"}
    for side, pattern in sides.items():
        pins = [p for p in design["pins"] if re.match(pattern, p)]
        wrong = [p for p in pins if edge_of(design, p) != side]
        report.check(f"{side} pins on the {side} edge", bool(pins) and not wrong, f"{len(pins)} pins, wrong {wrong[:5]}")
    for pin in design["pins"]:
        match = re.match(r"scan_(in|out)\[(\d+)\]", pin)
        if match and edge_of(design, pin) != ("south" if int(match.group(2)) < 16 else "north"):
            report.check(f"{pin} on its slice's outer edge", False)
    crossing = [p for p in design["pins"] if re.match(r"(west[13]|east[02]|east_thermal)", p)]
    outside = [p for p in crossing if not band[1] <= design["pins"][p][2] <= band[3]]
    report.check("crossing groups within the band's height", bool(crossing) and not outside, f"{len(crossing)} pins, outside {outside[:5]}")

    flops = sum(1 for c in design["components"].values() if c[0].startswith("SDF"))
    check_chains(report, chains_path, 4, flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["rtr_slice", "wivenhoe_rtr"])
    parser.add_argument("--def", dest="def_path", help="placed DEF (default build/LEVEL/4_place.def)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--cells", help="synthesis cell report (default build/LEVEL/synth/cells.txt)")
    parser.add_argument("--chains", help="scan chain description (default build/LEVEL/scan/chains.txt)")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
        [os.path.join(kit, f"{m}.lef") for m in ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")] + \
        ["macros/thermal_sensor.lef"]
    # Only the block places the slice, so only the block needs its abstract.
    if args.level == "wivenhoe_rtr":
        lefs.append("build/rtr_slice/abstract/rtr_slice.lef")
    missing = [p for p in [args.def_path or f"build/{args.level}/4_place.def", args.settings] + lefs if not os.path.exists(p)]
    if missing:
        print(f"FAIL inputs: missing {', '.join(missing)}")
        return 1

    masters = read_lef(lefs)
    design = read_def(args.def_path or f"build/{args.level}/4_place.def")
    settings = read_settings(args.settings, args.level)
    report = Report()
    core, macros = check_common(report, design, masters, settings, args.level)
    if args.level == "rtr_slice":
        check_slice(report, design, masters, settings, core, macros,
                    args.cells or "build/rtr_slice/synth/cells.txt", args.chains or "build/rtr_slice/scan/chains.txt")
    else:
        check_block(report, design, masters, settings, core, macros, args.chains or "build/wivenhoe_rtr/scan/chains.txt")
    print(f"{args.level}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
