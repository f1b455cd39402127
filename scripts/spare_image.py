import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="draw the layout with its spare groups, or other marked cells, marked")
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("image", metavar="PNG")
parser.add_argument("lef", nargs="+", metavar="LEF", help="LEF files, or lists of them with one path a line")
parser.add_argument("--size", type=int, default=1000, help="longer side of the picture in pixels")
parser.add_argument("--margin", type=float, default=6.0, help="growth of each group box in um")
parser.add_argument("--mark", default=r"spare_g(\d+)_",
                    help="pattern at the start of an instance name whose first group names the instance's group")
arguments = parser.parse_args()

# macro and site sizes from the LEF files
lef_files = []
for name in arguments.lef:
    if name.endswith(".list"):
        with open(name) as listing:
            lef_files += [line.strip() for line in listing if line.strip()]
    else:
        lef_files.append(name)

sizes = {}
blocks = set()
for lef_file in lef_files:
    name = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif words[0] == "SIZE" and name is not None:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and name is not None and words[1] == "BLOCK":
                blocks.add(name)
            elif words[0] == "END" and words[1] == name:
                name = None

# die, rows and placed components, reading stops ahead of the pins and nets
units = 1000
die = []
rows = []
components = []
with open(arguments.def_file) as def_file:
    in_components = False
    statement = []
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if not in_components:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "ROW":
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                break
            continue
        if words[0] == "END":
            break
        statement += words
        if statement[-1] != ";":
            continue
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED") and statement[index + 1] == "(":
                components.append((statement[1], statement[2], int(statement[index + 2]),
                                   int(statement[index + 3]), statement[index + 5]))
                break
        statement = []

if len(die) == 2:
    (left, bottom), (right, top) = die
    die = [(left, bottom), (left, top), (right, top), (right, bottom)]
if not die or not components:
    sys.exit(f"spare_image: no die area or placed components in {arguments.def_file}")

layout = db.Layout()
layout.dbu = 1.0 / units
top_cell = layout.create_cell("image")


def shapes_on(number):
    return top_cell.shapes(layout.layer(number, 0))


def box_of(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


# standard-cell rows
row_region = db.Region()
for site, x, y, count, step in rows:
    if site in sizes:
        row_region.insert(db.Box(x, y, x + count * step, y + round(sizes[site][1] * units)))
shapes_on(1).insert(row_region.merged())

# logic cell density in 40 um bins, without fill, taps and decaps
pitch = 40 * units
area = {}
macros = []
groups = {}
skipped = re.compile(r"__(fill|tap|decap|diode)")
spare = re.compile(arguments.mark)
for name, master, x, y, orient in components:
    if master not in sizes:
        sys.exit(f"spare_image: master {master} of {name} is in none of the LEF files")
    box = box_of(master, x, y, orient)
    match = spare.match(name)
    if match:
        groups[match.group(1)] = groups.get(match.group(1), db.Box()) + box
    elif master in blocks:
        macros.append(box)
    elif not skipped.search(master):
        center = box.center()
        key = (center.x // pitch, center.y // pitch)
        area[key] = area.get(key, 0) + box.area()

if not groups:
    sys.exit(f"spare_image: no cells named as '{arguments.mark}' in {arguments.def_file}")

shades = [db.Region() for _ in range(3)]
for (column, row), cell_area in area.items():
    fraction = cell_area / (pitch * pitch)
    level = 0 if fraction < 0.3 else 1 if fraction < 0.6 else 2
    shades[level].insert(db.Box(column * pitch, row * pitch, (column + 1) * pitch, (row + 1) * pitch))
for level, shade in enumerate(shades):
    shapes_on(2 + level).insert((shade.merged() & row_region))

for box in macros:
    shapes_on(5).insert(box)

die_polygon = db.Polygon([db.Point(x, y) for x, y in die])
shapes_on(6).insert(die_polygon)

# grown boxes of two neighboring groups can touch, so a group that touches a red one is drawn amber
growth = round(arguments.margin * units)
drawn = []
for name in sorted(groups):
    box = groups[name].enlarged(growth, growth)
    touching = {layer for other, layer in drawn if other.touches(box)}
    layer = 8 if 7 in touching and 8 not in touching else 7
    shapes_on(layer).insert(box)
    drawn.append((box, layer))

# view and layer styles, drawn in list order with the spare groups last
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

solid = 0
hollow = 1
styles = [
    (1, 0xf0f0f0, 0xf0f0f0, 0, solid),
    (2, 0xe2e2e2, 0xe2e2e2, 0, solid),
    (3, 0xcccccc, 0xcccccc, 0, solid),
    (4, 0xb4b4b4, 0xb4b4b4, 0, solid),
    (5, 0x9db9d9, 0x1f4e8c, 2, solid),
    (6, 0x000000, 0x000000, 2, hollow),
    (7, 0xe8112d, 0x6b0010, 1, solid),
    (8, 0xffa41b, 0x7a4300, 1, solid),
]
for number, fill, frame, width, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

extent = die_polygon.bbox().to_dtype(layout.dbu).enlarged(20, 20)
scale = arguments.size / max(extent.width(), extent.height())
view.save_image_with_options(arguments.image, round(extent.width() * scale), round(extent.height() * scale),
                             0, 2, 0, extent, False)
print(f"spare_image: {len(groups)} groups of '{arguments.mark}', {len(macros)} macros, {arguments.image}")
