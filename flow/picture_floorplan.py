# Floorplan picture of the block, drawn from its routed DEF
#
# klayout -zz -r flow/picture_floorplan.py -rd source=TOP.def -rd blocks="BLOCK.def ..."
#     -rd lefs="TECH.lef CELLS.lef MACRO.lef ..." -rd out=FILE.png -rd width=PIXELS

import os
import re
import sys

import pya

SLICE = "rtr_slice"
SENSOR = "thermal_sensor"
SRAM = re.compile(r"fake(ram|regfile)\w*")


def is_macro(master):
    return master in (SLICE, SENSOR) or bool(SRAM.fullmatch(master))


# KLayout's exit status stays 0 when sys.exit is given a message, so the message is printed first.
def stop(message):
    print(f"floorplan picture: {message}", file=sys.stderr)
    sys.exit(1)


# LEF sizes of the macros and sites. A macro's own SITE line ends in a semicolon and starts nothing.
def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            stop(f"{path} is missing")
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


# DEF outline, rows, placed components and pins, in microns. Reading stops at the nets.
POINT = r"\(\s*(\S+)\s+(\S+)\s*\)"
PLACED = r"\+\s*(?:PLACED|FIXED|COVER)\s*" + POINT + r"\s*(\S+)"


def read_def(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    lines = []
    with open(path) as source:
        for line in source:
            if re.match(r"\s*(SPECIALNETS|NETS)\s", line):
                break
            lines.append(line)
    text = "".join(lines)
    design = re.search(r"^\s*DESIGN\s+(\S+)", text, re.M)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*" + POINT + r"\s*" + POINT, text)
    if not (design and units and die):
        stop(f"{path} has no DESIGN, UNITS or DIEAREA")
    scale = float(units.group(1))
    parsed = {
        "name": design.group(1),
        "die": pya.DBox(*[float(value) / scale for value in die.groups()]),
        "rows": [],
        "components": [],
        "pins": [],
    }

    for site, x, y, orientation, count, step in re.findall(
            r"^\s*ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\S+)", text, re.M):
        parsed["rows"].append((site, float(x) / scale, float(y) / scale, int(count) * float(step) / scale))

    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1) if section else "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?" + PLACED, entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            x, y = float(x) / scale, float(y) / scale
            parsed["components"].append((name.replace("\\", ""), master, x, y, orientation))

    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END PINS", text, re.M | re.S)
    for entry in (section.group(1) if section else "").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        shape = re.search(r"\+\s*LAYER\s+(\S+)\s*(?:MASK\s+\d+\s*)?" + POINT + r"\s*" + POINT, entry)
        place = re.search(PLACED, entry)
        if not name or re.search(r"USE\s+(POWER|GROUND)", entry):
            continue
        if not (shape and place):
            stop(f"pin {name.group(1)} of {path} has no placed shape")
        box = pya.DBox(*[float(value) / scale for value in shape.groups()[1:]])
        x, y, orientation = place.groups()
        box = placement(orientation, float(x) / scale, float(y) / scale) * box
        parsed["pins"].append((name.group(1), shape.group(1), box))
    return parsed


# DEF orientations as KLayout transformations, placed by the lower left corner of the turned outline
TURNS = {"N": pya.DTrans.R0, "S": pya.DTrans.R180, "W": pya.DTrans.R90, "E": pya.DTrans.R270,
         "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135}
FLOW_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def placement(orientation, x, y, size=(0.0, 0.0)):
    if orientation not in TURNS:
        stop(f"unknown orientation {orientation}")
    turn = pya.DTrans(TURNS[orientation], pya.DVector())
    corner = (turn * pya.DBox(0, 0, *size)).p1
    return pya.DTrans(TURNS[orientation], pya.DVector(x - corner.x, y - corner.y))


# inputs
for setting in ["source", "lefs", "out", "width"]:
    if setting not in globals():
        stop(f"-rd {setting}=... is not given")
block_defs = globals().get("blocks", "").split()
sizes = read_sizes(lefs.split())
top = read_def(source)
inner = {}
for path in block_defs:
    block = read_def(path)
    inner[block["name"]] = block

# macros of the block and, through each block's own DEF, those inside it
macros = []
for name, master, x, y, orientation in top["components"]:
    if not is_macro(master):
        continue
    if master not in sizes:
        stop(f"no LEF gives the size of {master}")
    size = sizes[master]
    place = placement(orientation, x, y, size)
    macros.append((name, master, orientation, place * pya.DBox(0, 0, *size), place))
    if master not in inner:
        continue
    block = inner[master]
    if abs(block["die"].width() - size[0]) > 1e-3 or abs(block["die"].height() - size[1]) > 1e-3:
        stop(f"{master} is {size[0]} x {size[1]} um in its LEF "
             f"but {block['die'].width()} x {block['die'].height()} um in its DEF")
    shift = pya.DTrans(-block["die"].p1.x, -block["die"].p1.y)
    for inner_name, inner_master, inner_x, inner_y, inner_orientation in block["components"]:
        if not SRAM.fullmatch(inner_master):
            continue
        if inner_master not in sizes:
            stop(f"no LEF gives the size of {inner_master}")
        inner_size = sizes[inner_master]
        inner_place = place * shift * placement(inner_orientation, inner_x, inner_y, inner_size)
        macros.append((f"{name}/{inner_name}", inner_master, inner_orientation,
                       inner_place * pya.DBox(0, 0, *inner_size), inner_place))

slices = [macro for macro in macros if macro[1] == SLICE]
srams = [macro for macro in macros if SRAM.fullmatch(macro[1])]
sensors = [macro for macro in macros if macro[1] == SENSOR]
for kind, found in [("slice", slices), ("SRAM", srams), ("sensor", sensors)]:
    if not found:
        blocks_too = ", nor have its blocks" if kind == "SRAM" and block_defs else ""
        stop(f"{source} has no {kind} instance{blocks_too}")
missing = sorted({master for _, master, *_ in slices} - set(inner))
if missing:
    stop(f"no DEF of {', '.join(missing)} among the blocks, so the SRAMs inside cannot be drawn")

# band
# The band is what lies between the south slices' top and the north slices' foot.
die = top["die"]
slice_feet = sorted({round(box.bottom, 3) for _, _, _, box, _ in slices})
if len(slice_feet) != 2:
    stop(f"the slices stand in {len(slice_feet)} rows, not 2")
south_top = max(box.top for _, _, _, box, _ in slices if round(box.bottom, 3) == slice_feet[0])
band = pya.DBox(die.left, south_top, die.right, slice_feet[1])

# rows
for site, x, y, length in top["rows"]:
    if site not in sizes:
        stop(f"no LEF gives the size of site {site}")
rows = [pya.DBox(x, y, x + length, y + sizes[site][1]) for site, x, y, length in top["rows"]]


# The sensor's halo is taken from the layout as the row-free area around it, bounded by the
# nearest row on each side.
def halo_of(sensor):
    if any(row.overlaps(sensor) for row in rows):
        return None
    across = [row for row in rows if row.bottom < sensor.top and row.top > sensor.bottom]
    along = [row for row in rows if row.left < sensor.right and row.right > sensor.left]
    sides = [
        [row.right for row in across if row.right <= sensor.left],
        [row.bottom for row in along if row.bottom >= sensor.top],
        [row.left for row in across if row.left >= sensor.right],
        [row.top for row in along if row.top <= sensor.bottom],
    ]
    if not all(sides):
        return None
    return pya.DBox(max(sides[0]), max(sides[3]), min(sides[2]), min(sides[1]))


halos = []
for name, _, _, box, _ in sensors:
    halo = halo_of(box)
    if halo is None:
        stop(f"rows run under {name} or miss one of its sides, so its halo cannot be measured")
    halos.append((box, halo))


# pins
# Each pin is given a group by its name and an edge by its place.
def pin_group(name):
    if name.startswith("scan_in") or name.startswith("scan_out"):
        return "scan"
    if re.match(r"west\d", name):
        return "west"
    if re.match(r"east\d", name):
        return "east"
    return "control"


def pin_tag(name):
    base = re.sub(r"\[\d+\]$", "", name)
    match = re.match(r"(west\d+|east\d+|scan_in|scan_out|mgmt|sensor)", base)
    if not match:
        return base
    return "scan" if match.group(1).startswith("scan_") else match.group(1)


def pin_edge(box):
    centre = box.center()
    distances = {"west": centre.x - die.left, "east": die.right - centre.x,
                 "south": centre.y - die.bottom, "north": die.top - centre.y}
    return min(distances, key=distances.get)


pins = [(name, pin_group(name), pin_tag(name), pin_edge(box), box) for name, layer, box in top["pins"]]
if not pins:
    stop(f"{source} has no placed block pin")

# drawing
layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell(top["name"])
styles = []


# Layers are drawn in the order they are made here, each over those before it. A layer of line
# width 0 has no frame, which keeps the view from marking each text's anchor with a dot.
def style(fill, frame=None, pattern=0, line=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame if frame is not None else fill, pattern, line))
    return index


rows_layer = style(0xdedede)
band_layer = style(0xffe9a8)
band_edge_layer = style(0xc8a800, 0xc8a800, 1, 1)
die_layer = style(0x000000, 0x000000, 1, 2)
slice_layer = style(0xd6e6f5, 0x2c5d8f, 0, 2)
sram_layers = {
    "fakeram_256x64": style(0xf4a460, 0x8b4513, 0, 1),
    "fakeram7_256x32": style(0x9fd89f, 0x2e7d32, 0, 1),
    "fakeregfile_128x64": style(0xc8a2e0, 0x6a1b9a, 0, 1),
}
other_sram_layer = style(0xbbbbbb, 0x555555, 0, 1)
halo_layer = style(0xffd0d0, 0xd62728, 0, 1)
sensor_layer = style(0xd62728, 0x7f0000, 0, 1)
corner_layer = style(0x2c5d8f, 0x2c5d8f, 0, 1)
pin_colours = {"west": 0x1f77b4, "east": 0xff7f0e, "control": 0x2ca02c, "scan": 0x9467bd}
pin_layers = {group: style(colour) for group, colour in pin_colours.items()}
text_layer = style(0x202020, 0x202020, 0, 0)


def draw(layer, box):
    cell.shapes(layer).insert(box)


# Texts are drawn by the view in its sans serif stroke font, whose glyphs are about as wide as they
# are tall. Their size is their cap height in microns.
GLYPH_WIDTH = 0.85
text_extents = []
ALIGN = {"left": pya.HAlign.HAlignLeft, "centre": pya.HAlign.HAlignCenter, "right": pya.HAlign.HAlignRight}


def write(text, x, y, height, align="centre", upright=False):
    turn = pya.DTrans.R90 if upright else pya.DTrans.R0
    label = pya.DText(text, pya.DTrans(turn, pya.DVector(x, y)))
    label.size = height
    label.halign = ALIGN[align]
    label.valign = pya.VAlign.VAlignCenter
    cell.shapes(text_layer).insert(label)
    length = text_width(text, height)
    start = {"left": 0.0, "centre": -length / 2, "right": -length}[align]
    extent = pya.DBox(start, -height / 2, start + length, height / 2)
    text_extents.append(pya.DTrans(turn, pya.DVector(x, y)) * extent)


def text_width(text, height):
    return len(text) * GLYPH_WIDTH * height


# A text that fits the box, along its longer side. A name too long for one line at the given height
# is broken at its last underscore.
def label_box(text, box, height):
    upright = box.height() > box.width()
    length, across = (box.height(), box.width()) if upright else (box.width(), box.height())
    lines = [text]
    if 0.9 * length / text_width(text, 1.0) < height and "_" in text:
        lines = text.rsplit("_", 1)
    longest = max(text_width(line, 1.0) for line in lines)
    height = min(height, 0.9 * length / longest, across / (1.4 * len(lines)))
    for index, line in enumerate(lines):
        offset = (index - (len(lines) - 1) / 2) * 1.3 * height
        centre = box.center() + (pya.DVector(offset, 0) if upright else pya.DVector(0, -offset))
        write(line, centre.x, centre.y, height, upright=upright)


# A small triangle in the corner that holds the master's origin shows how each macro is turned.
def corner_mark(place, size, fraction):
    leg = fraction * min(size)
    triangle = pya.DPolygon([pya.DPoint(0, 0), pya.DPoint(leg, 0), pya.DPoint(0, leg)])
    cell.shapes(corner_layer).insert(place * triangle)


for row in rows:
    draw(band_layer if band.contains(row.center()) else rows_layer, row)
draw(band_edge_layer, band)
draw(die_layer, die)

label_height = 4.0
small_height = 2.8
for name, master, orientation, box, place in slices:
    draw(slice_layer, box)
    corner_mark(place, sizes[master], 0.12)
    text = f"{name}  {FLOW_NAMES[orientation]} ({orientation})"
    sram_right = max([sram[3].right for sram in srams if box.contains(sram[3].center())] + [box.left])
    write(text, (sram_right + box.right) / 2, box.center().y, label_height)

for name, master, orientation, box, place in srams:
    draw(sram_layers.get(master, other_sram_layer), box)
    corner_mark(place, sizes[master], 0.25)
    label_box(master, box.enlarged(-0.8, -0.8), small_height)

for (box, halo), (name, master, *_) in zip(halos, sensors):
    draw(halo_layer, halo)
    draw(sensor_layer, box)
    clearance = min(box.left - halo.left, halo.right - box.right, box.bottom - halo.bottom, halo.top - box.top)
    for index, text in enumerate([name, master, f"halo {clearance:.2f} um"]):
        write(text, box.center().x, halo.bottom - 2.5 - index * 1.5 * small_height, small_height)

band_x = die.left + 6.0
write("shared band", band_x, band.center().y + 3.0, label_height, align="left")
write(f"{band.height():.2f} um", band_x, band.center().y - 3.0, small_height, align="left")

# Pin marks stand outside the die, each at least half a micron wide so that a lone pin shows.
mark_length = 4.0
mark_width = 0.5
outward = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
for name, group, tag, edge, box in pins:
    centre = box.center()
    if edge in ("west", "east"):
        x = die.left if edge == "west" else die.right
        mark = pya.DBox(x, centre.y - mark_width / 2, x + outward[edge][0] * mark_length, centre.y + mark_width / 2)
    else:
        y = die.bottom if edge == "south" else die.top
        mark = pya.DBox(centre.x - mark_width / 2, y, centre.x + mark_width / 2, y + outward[edge][1] * mark_length)
    draw(pin_layers[group], mark)

# Pins closer than the gap along an edge make one cluster, labelled with its names and count.
# Labels that would overlap on an edge are moved outward, one line at a time.
cluster_gap = 3.0
clusters = []
for edge in ["west", "east", "south", "north"]:
    along = sorted((box.center().y if edge in ("west", "east") else box.center().x, tag)
                   for _, _, tag, pin_edge_name, box in pins if pin_edge_name == edge)
    for position, tag in along:
        if clusters and clusters[-1][0] == edge and position - clusters[-1][2] <= cluster_gap:
            clusters[-1][2] = position
            clusters[-1][3].append(tag)
        else:
            clusters.append([edge, position, position, [tag]])

placed = {}
line_step = small_height * 1.6
for edge, start, end, tags in clusters:
    names = ", ".join(sorted(set(tags)))
    text = f"{names} ({len(tags)})"
    middle = (start + end) / 2
    half = text_width(text, small_height) / 2 + 1.0
    level = 0
    while any(level == other_level and middle - half < other_end and other_start < middle + half
              for other_start, other_end, other_level in placed.get(edge, [])):
        level += 1
    placed.setdefault(edge, []).append((middle - half, middle + half, level))
    distance = mark_length + 1.0 + small_height / 2 + level * line_step
    if edge == "west":
        write(text, die.left - distance, middle, small_height, upright=True)
    elif edge == "east":
        write(text, die.right + distance, middle, small_height, upright=True)
    elif edge == "south":
        write(text, middle, die.bottom - distance, small_height)
    else:
        write(text, middle, die.top + distance, small_height)

# title and legend
margin = mark_length + 2.0 + (1 + max([level for edge in placed.values() for *_, level in edge] + [0])) * line_step
write(f"{top['name']} floorplan, die {die.width():.3f} x {die.height():.3f} um",
      die.center().x, die.top + margin + 4.0, label_height)

counts = {}
for name, group, tag, edge, box in pins:
    counts.setdefault(group, {}).setdefault(edge, 0)
    counts[group][edge] += 1


def pin_entry(group, text):
    edges = ", ".join(f"{count} {edge}" for edge, count in sorted(counts.get(group, {}).items()))
    return (pin_layers[group], f"{text}: {edges or 'none'}")


sram_places = {}
for name, master, *_ in srams:
    where = "in the slices" if "/" in name else "in the band"
    sram_places.setdefault(master, {}).setdefault(where, 0)
    sram_places[master][where] += 1
first_column = [(slice_layer, f"{SLICE} instance ({len(slices)})")]
for master, places in sorted(sram_places.items()):
    where = ", ".join(f"{count} {place}" for place, count in places.items())
    first_column.append((sram_layers.get(master, other_sram_layer), f"{master}: {where}"))
first_column += [
    (sensor_layer, f"{SENSOR} ({len(sensors)})"),
    (halo_layer, "sensor halo, the row-free area around it"),
    (corner_layer, "origin corner of a macro, showing its orientation"),
]
second_column = [
    (band_layer, "shared band rows, between the slice rows"),
    (rows_layer, "edge strip rows"),
    pin_entry("west", "west header pins"),
    pin_entry("east", "east decision pins"),
    pin_entry("control", "clock, reset, scan enable, management, sensor"),
    pin_entry("scan", "scan in and out pins"),
]
legend_top = die.bottom - margin - 2.0
swatch = 3.0
for column, entries in enumerate([first_column, second_column]):
    for index, (layer, text) in enumerate(entries):
        x = die.left + column * 0.45 * die.width()
        y = legend_top - index * 5.0
        draw(layer, pya.DBox(x, y - swatch / 2, x + swatch * 1.6, y + swatch / 2))
        write(text, x + swatch * 1.6 + 1.5, y, small_height, align="left")

# image
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#202020")
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, pattern, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

extent = cell.dbbox()
for box in text_extents:
    extent += box
extent = extent.enlarged(3.0, 3.0)
pixels = int(width)
height = int(pixels * extent.height() / extent.width())
view.save_image_with_options(out, pixels, height, 0, 2, 0, extent, False)

print(f"floorplan picture: wrote {out}, {pixels} x {height} px: {len(slices)} slices, {len(srams)} SRAMs, "
      f"{len(sensors)} sensor, {len(pins)} pins")
