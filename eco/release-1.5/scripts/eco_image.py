import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="draw the eco region with its used spares and rerouted nets")
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("used_spares", metavar="SPARES", help="used spares, instance name first on a line")
parser.add_argument("net_list", metavar="NETS", help="lines of 'touched NAME' or 'new NAME'")
parser.add_argument("image", metavar="PNG")
parser.add_argument("lef", nargs="+", metavar="LEF", help="LEF files, or lists of them with one path a line")
parser.add_argument("--size", type=int, default=1400, help="longer side of the picture in pixels")
parser.add_argument("--margin", type=float, default=15.0, help="margin around the pins in um")
parser.add_argument("--via-size", type=float, default=0.4, help="side of a via square in um")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"eco_image: {message}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as lines:
        return [line.split() for line in lines if line.strip() and not line.lstrip().startswith("#")]


# used spares and rerouted nets
used = [words[0] for words in read_lines(arguments.used_spares)]
if not used:
    fail(f"no used spares in {arguments.used_spares}")

net_class = {}
for words in read_lines(arguments.net_list):
    if len(words) != 2 or words[0] not in ("touched", "new"):
        fail(f"unparsed line in {arguments.net_list}: {' '.join(words)}")
    net_class[words[1]] = words[0]
if not net_class:
    fail(f"no nets in {arguments.net_list}")

# LEF files
lef_files = []
for name in arguments.lef:
    if name.endswith(".list"):
        lef_files += [words[0] for words in read_lines(name)]
    else:
        lef_files.append(name)
if not lef_files:
    fail("no LEF files")

sizes = {}
blocks = set()
pin_boxes = {}
widths = {}
for lef_file in lef_files:
    if not os.path.isfile(lef_file):
        fail(f"{lef_file} not found")
    macro = None
    pin = None
    layer = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            keyword = words[0]
            if macro is None and layer is None and keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif layer is not None:
                if keyword == "END" and words[1:] == [layer]:
                    layer = None
                elif keyword == "WIDTH" and len(words) == 3 and layer not in widths:
                    widths[layer] = float(words[1])
            elif keyword in ("MACRO", "SITE") and len(words) == 2:
                macro = words[1]
            elif macro is None:
                continue
            elif keyword == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif keyword == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif keyword == "PIN":
                pin = words[1]
            elif keyword == "END" and pin is not None and words[1:] == [pin]:
                pin = None
            elif keyword == "END" and words[1:] == [macro]:
                macro = None
            elif keyword in ("RECT", "POLYGON") and pin is not None:
                if words[1] == "MASK":
                    words = words[2:]
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                box = db.DBox()
                for x, y in zip(numbers[0::2], numbers[1::2]):
                    box += db.DPoint(x, y)
                pin_boxes[(macro, pin)] = pin_boxes.get((macro, pin), db.DBox()) + box

if not widths:
    fail("no routing layer widths in the LEF files")

# die, components and pins
if not os.path.isfile(arguments.def_file):
    fail(f"{arguments.def_file} not found")

units = 1000
design = ""
die = []
components = {}
io_pins = {}
section = None
statement = []
nets_line = 0
with open(arguments.def_file) as def_file:
    for number, line in enumerate(def_file):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "NETS":
                nets_line = number
                break
            continue
        if words[0] == "END" and words[1:] == [section]:
            section = None
            continue
        statement += words
        if statement[-1] != ";":
            continue
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                if section == "COMPONENTS":
                    components[statement[1]] = (statement[2],) + place
                elif "LAYER" in statement:
                    start = statement.index("LAYER")
                    corners = [int(word) for word in statement[start + 3:start + 9] if word.lstrip("-").isdigit()]
                    io_pins[statement[1]] = (corners,) + place
                break
        statement = []

if len(die) == 2:
    (left, bottom), (right, top) = die
    die = [(left, bottom), (left, top), (right, top), (right, bottom)]
if not die or not components or not nets_line:
    fail(f"no die area, placed components or nets in {arguments.def_file}")

missing = [name for name in used if name not in components]
if missing:
    fail(f"used spares not in {arguments.def_file}: {' '.join(missing)}")

orientations = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}


def placement(master, x, y, orient):
    width, height = sizes[master]
    rotation = orientations[orient]
    outline = rotation * db.Box(0, 0, round(width * units), round(height * units))
    return db.Trans(x - outline.left, y - outline.bottom) * rotation


def cell_box(name):
    master, x, y, orient = components[name]
    if master not in sizes:
        fail(f"master {master} of {name} is in none of the LEF files")
    width, height = sizes[master]
    return placement(master, x, y, orient) * db.Box(0, 0, round(width * units), round(height * units))


def pin_box(name, pin):
    if name == "PIN":
        corners, x, y, orient = io_pins[pin]
        return db.Trans(x, y) * orientations[orient] * db.Box(*corners)
    master, x, y, orient = components[name]
    if (master, pin) not in pin_boxes:
        return cell_box(name)
    box = pin_boxes[(master, pin)]
    return placement(master, x, y, orient) * db.Box(round(box.left * units), round(box.bottom * units),
                                                     round(box.right * units), round(box.top * units))


# routing of one net statement, as paths, patches and via points
def routing(tokens):
    paths = []
    patches = []
    vias = []
    wiring = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
    index = 0
    while index + 1 < len(tokens) and not (tokens[index] == "+" and tokens[index + 1] in wiring):
        index += 1
    while index + 2 < len(tokens) and tokens[index] in ("+", "NEW"):
        if tokens[index] == "+":
            if tokens[index + 1] not in wiring:
                break
            index += 1
        layer = tokens[index + 1]
        index += 2
        if layer not in widths:
            fail(f"layer {layer} has no width in the LEF files")
        width = round(widths[layer] * units)
        points = []
        extensions = []
        last = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(" or token == "VIRTUAL":
                if token == "VIRTUAL":
                    if len(points) > 1:
                        paths.append((layer, width, points, extensions))
                    points, extensions = [], []
                    index += 1
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last.x if values[0] == "*" else int(values[0])
                y = last.y if values[1] == "*" else int(values[1])
                last = db.Point(x, y)
                points.append(last)
                extensions.append(int(values[2]) if len(values) > 2 else width // 2)
                index = close + 1
            elif token == "RECT":
                values = [int(word) for word in tokens[index + 2:index + 6]]
                patches.append(db.Box(last.x + values[0], last.y + values[1], last.x + values[2], last.y + values[3]))
                index += 7
            else:
                vias.append(last)
                index += 1
                if index < len(tokens) and tokens[index] in orientations:
                    index += 1
        if len(points) > 1:
            paths.append((layer, width, points, extensions))
    return paths, patches, vias


# nets of the list, then wires of the others inside the window
def net_statements(wanted=None):
    with open(arguments.def_file) as def_file:
        tokens = []
        name = None
        for number, line in enumerate(def_file):
            if number <= nets_line:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and words[1:] == ["NETS"]:
                return
            if words[0] == "-":
                name = words[1]
                tokens = []
            if wanted is None or name in wanted:
                tokens += words
                if tokens[-1] == ";":
                    yield name, tokens
                    tokens = []


listed = {}
for name, tokens in net_statements(net_class):
    listed[name] = tokens
missing = [name for name in net_class if name not in listed]
if missing:
    fail(f"nets not in {arguments.def_file}: {' '.join(missing)}")

joined = set()
window = db.Box()
for name, tokens in listed.items():
    end = tokens.index("+") if "+" in tokens else len(tokens)
    for index in range(2, end - 3):
        if tokens[index] == "(" and tokens[index + 3] == ")":
            instance, pin = tokens[index + 1], tokens[index + 2]
            if instance == "PIN" and pin not in io_pins or instance != "PIN" and instance not in components:
                fail(f"net {name} joins {instance} {pin}, which is not placed in {arguments.def_file}")
            window += pin_box(instance, pin)
            joined.add(instance)

spare = re.compile(r"(spare_g\d+)_")
groups = {match.group(1) for match in map(spare.match, used) if match}
for name in components:
    match = spare.match(name)
    if match and match.group(1) in groups:
        window += cell_box(name)
for name in used:
    window += cell_box(name)

margin = round(arguments.margin * units)
window = window.enlarged(margin, margin)

layout = db.Layout()
layout.dbu = 1.0 / units
top_cell = layout.create_cell("image")


def shapes_on(number):
    return top_cell.shapes(layout.layer(number, 0))


# cells in the window
filler = re.compile(r"__(fill|tap|decap)")
counts = {}
for name, (master, x, y, orient) in components.items():
    box = cell_box(name)
    if not box.overlaps(window):
        continue
    match = spare.match(name)
    if name in used:
        layer = 5
    elif match:
        layer = 4
    elif name in joined:
        layer = 14
    elif master in blocks:
        layer = 3
    elif filler.search(master):
        layer = 1
    else:
        layer = 2
    shapes_on(layer).insert(box)
    counts[layer] = counts.get(layer, 0) + 1

for name, (corners, x, y, orient) in io_pins.items():
    box = pin_box("PIN", name)
    if box.overlaps(window):
        shapes_on(12).insert(box)

die_polygon = db.Polygon([db.Point(x, y) for x, y in die])
shapes_on(13).insert(die_polygon)


def draw(tokens, wire_layer, via_layer):
    paths, patches, vias = routing(tokens)
    half = round(arguments.via_size * units / 2)
    for layer, width, points, extensions in paths:
        path = db.Path(points, width, extensions[0], extensions[-1])
        if path.bbox().overlaps(window):
            shapes_on(wire_layer).insert(path)
    for box in patches:
        if box.overlaps(window):
            shapes_on(wire_layer).insert(box)
    for point in vias:
        if window.contains(point):
            shapes_on(via_layer).insert(db.Box(point.x - half, point.y - half, point.x + half, point.y + half))
    return len(paths) + len(patches) + len(vias)


# other nets first, so that the listed nets are drawn over them
for name, tokens in net_statements():
    if name not in net_class:
        draw(tokens, 6, 7)

for name, tokens in listed.items():
    layers = (10, 11) if net_class[name] == "new" else (8, 9)
    if not draw(tokens, *layers):
        fail(f"net {name} has no wires in {arguments.def_file}")

# legend under the window, on a white strip that hides whatever reaches below it
extent = window.to_dtype(layout.dbu)
scale = arguments.size / max(extent.width(), extent.height())
pixel = 1 / scale
strip = db.DBox(extent.left, extent.bottom - 62 * pixel, extent.right, extent.bottom)
shapes_on(20).insert(strip.to_itype(layout.dbu))

entries = [
    [(5, "used spare"), (4, "unused spare of the group"), (14, "logic on a rerouted net"), (2, "other logic"),
     (1, "fill, tap, decap"), (12, "port")],
    [(10, "new net"), (8, "touched net"), (6, "other net"), (None, f"{design} {arguments.def_file}")],
]
font = db.TextGenerator.default_generator()
for row, line in enumerate(entries):
    x = strip.left + 10 * pixel
    y = strip.top - (row + 1) * 26 * pixel
    for layer, label in line:
        if layer is not None:
            key = db.DBox(x, y, x + 18 * pixel, y + 13 * pixel).to_itype(layout.dbu)
            shapes_on(100 + layer).insert(key)
            shapes_on(21).insert(key)
            x += 26 * pixel
        text = font.text(label, layout.dbu, 13 * pixel / font.dheight())
        text.move(db.DVector(x, y + 1 * pixel).to_itype(layout.dbu))
        shapes_on(22).insert(text)
        x += text.bbox().width() * layout.dbu + 24 * pixel

# view and layer styles, drawn in list order, so other nets pass under the spares and joined cells
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

solid = 0
hollow = 1
styles = {
    1: (0xf2f2f2, 0xd4d4d4, 1, solid),
    2: (0xcdcdcd, 0x8f8f8f, 1, solid),
    3: (0x9db9d9, 0x1f4e8c, 2, solid),
    6: (0xdce1e8, 0xdce1e8, 0, solid),
    7: (0xdce1e8, 0xdce1e8, 0, solid),
    14: (0x8a8a8a, 0x3c3c3c, 1, solid),
    4: (0xffd27a, 0xb07000, 1, solid),
    5: (0xe8112d, 0x6b0010, 2, solid),
    8: (0x0a9a3c, 0x0a9a3c, 1, solid),
    9: (0x04561f, 0x04561f, 1, solid),
    10: (0x1f4fe0, 0x1f4fe0, 1, solid),
    11: (0x0a1f66, 0x0a1f66, 1, solid),
    12: (0x000000, 0x000000, 1, solid),
    13: (0x000000, 0x000000, 2, hollow),
    20: (0xffffff, 0x000000, 1, solid),
}
legend = {100 + number: styles[number] for number in (1, 2, 4, 5, 6, 8, 10, 12, 14)}
styles.update(legend)
styles[21] = (0x000000, 0x000000, 1, hollow)
styles[22] = (0x000000, 0x000000, 0, solid)
for number, (fill, frame, width, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

extent += strip
view.save_image_with_options(arguments.image, round(extent.width() * scale), round(extent.height() * scale),
                             0, 2, 0, extent, False)
touched = sum(1 for kind in net_class.values() if kind == "touched")
print(f"eco_image: {len(used)} used spares in {len(groups)} groups, {touched} touched and "
      f"{len(net_class) - touched} new nets, window {window.width() / units:.1f} x {window.height() / units:.1f} um, "
      f"{counts.get(2, 0) + counts.get(14, 0)} logic cells, {arguments.image}")
