import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 5:
    sys.exit("usage: eco_image.py DEF CELLS OUT.png DETAIL.png")
def_path, cells_path, overview_path, detail_path = sys.argv[1:]


def fail(message):
    sys.exit(f"eco_image: {message}")


# DEF names escape the bus brackets, so names are compared without the escapes
def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# cell sizes from the kit
sizes = {}
for listing in ("build/kit/cells_lef.list", "build/kit/design_lef.list"):
    if not Path(listing).exists():
        fail(f"no {listing}, run from the top of the checkout after the kit set-up")
    for lef in Path(listing).read_text().split():
        master = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None

# eco cells
wanted = {}
for line in Path(cells_path).read_text().splitlines():
    if line.strip():
        wanted[plain(line.strip())] = line.strip()
if not wanted:
    fail(f"no cell names in {cells_path}")

# layout to draw
layout = db.Layout()
top = layout.create_cell("cma_eq")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
logic_layer = layout.layer(3, 0)
filler_layer = layout.layer(4, 0)
eco_layer = layout.layer(5, 0)
mark_layer = layout.layer(6, 0)
boxes = {macro_layer: [], logic_layer: [], filler_layer: [], eco_layer: []}
footprints = {}

# read the DEF up to the end of its components
units = 1000
die = None
eco_boxes = {}
in_components = False
statement = []
with open(def_path) as handle:
    for line in handle:
        if not in_components:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
                layout.dbu = 1.0 / units
            elif words[0] == "DIEAREA":
                while ";" not in words:
                    words += next(handle).split()
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                points = [db.Point(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
                if len(points) == 2:
                    die = db.Polygon(db.Box(points[0], points[1]))
                else:
                    die = db.Polygon(points)
            elif words[0] == "COMPONENTS":
                in_components = True
            continue

        if line.startswith("END COMPONENTS"):
            break
        statement += line.split()
        if statement[-1:] != [";"]:
            continue
        words, statement = statement, []
        at = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                break
        if words[0] != "-" or at is None:
            continue
        name, master = words[1], words[2]
        x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]

        if master not in footprints:
            if master not in sizes:
                fail(f"no LEF size for {master} ({name})")
            if master.startswith("sky130_sram"):
                layer = macro_layer
            elif re.search(r"__(fill|decap|tapvpwrvgnd)", master):
                layer = filler_layer
            else:
                layer = logic_layer
            footprints[master] = (round(sizes[master][0] * units), round(sizes[master][1] * units), layer)
        width, height, layer = footprints[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        boxes[layer].append(box)

        key = plain(name) if "\\" in name else name
        if key in wanted:
            boxes[eco_layer].append(box)
            eco_boxes[key] = box

# checks
if die is None:
    fail(f"no DIEAREA in {def_path}")
missing = [wanted[key] for key in wanted if key not in eco_boxes]
if missing:
    fail(f"{len(missing)} listed cells not in {def_path}, first {missing[0]}")
top.shapes(die_layer).insert(die)
for layer, shapes in boxes.items():
    top.shapes(layer).insert(db.Region(shapes))

# overview marks
overview_width = 600
overview_box = die.bbox().to_dtype(layout.dbu).enlarged(0.02 * die.bbox().width() * layout.dbu)
overview_height = round(overview_width * overview_box.height() / overview_box.width())
# most cells are narrower than one pixel here, so every eco cell gets a 5 px mark
mark_size = round(5 * overview_box.width() / overview_width / layout.dbu)
for box in eco_boxes.values():
    center = box.center()
    size = max(mark_size, box.width(), box.height())
    top.shapes(mark_layer).insert(db.Box(center.x - size // 2, center.y - size // 2, center.x + size // 2, center.y + size // 2))

# detail window
selected = [box for key, box in eco_boxes.items() if "_count" in key or "eco_read" in key]
if not selected:
    print("eco_image: no _count or eco_read cells, detail covers every eco cell", file=sys.stderr)
    selected = list(eco_boxes.values())
window = db.Box()
for box in selected:
    window += box
detail_box = window.to_dtype(layout.dbu).enlarged(30.0)
detail_width = 1000
detail_height = round(detail_width * detail_box.height() / detail_box.width())

# view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()


def show_layers(styles):
    view.clear_layers()
    for layer, fill, frame, pattern, line_width in styles:
        properties = lay.LayerProperties()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)


# dither pattern 0 is solid and 1 is hollow, the last layer listed is drawn on top
solid, hollow = 0, 1
red = 0xe00000
show_layers([
    (logic_layer, 0xc4cedb, 0xc4cedb, solid, 0),
    (die_layer, 0xffffff, 0x000000, hollow, 2),
    (macro_layer, 0x909090, 0x505050, solid, 1),
    (mark_layer, red, red, solid, 1),
])
view.save_image_with_options(overview_path, overview_width, overview_height, 0, 1, 0, overview_box, False)

show_layers([
    (filler_layer, 0xffffff, 0xb0b0b0, hollow, 1),
    (logic_layer, 0xffffff, 0x888888, hollow, 1),
    (die_layer, 0xffffff, 0x000000, hollow, 2),
    (macro_layer, 0x909090, 0x505050, solid, 1),
    (eco_layer, red, 0x900000, solid, 1),
])
view.save_image_with_options(detail_path, detail_width, detail_height, 0, 1, 0, detail_box, False)

# drawn check
for path in (overview_path, detail_path):
    image = lay.PixelBuffer.read_png(path)
    if not any(image.pixel(x, y) & 0xffffff == red for y in range(image.height()) for x in range(image.width())):
        fail(f"no eco cell drawn in {path}")

print(f"eco_image: {len(eco_boxes)} cells marked, {overview_path}, {detail_path}")
