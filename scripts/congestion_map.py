"""A picture of global-route overflow: the die, the SRAMs and each overflowed gcell of the router's congestion
report, drawn as a PNG without other libraries.

usage: congestion_map.py DEF LEF REPORT PNG [TITLE_SCALE_UM_PER_PIXEL]
DEF gives the die polygon and the placed SRAMs, LEF the SRAM's size, REPORT the overflowed gcells (bbox lines with
their 'congestion:N' comment); each gcell is drawn 3 pixels wider on each side, darker red for more tracks over.
"""
import re
import struct
import sys
import zlib


def fail(text):
    sys.exit(f"congestion_map: FAIL, {text}")


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: congestion_map.py DEF LEF REPORT PNG [UM_PER_PIXEL]")
    def_path, lef_path, report_path, png_path = sys.argv[1:5]
    scale = float(sys.argv[5]) if len(sys.argv) == 6 else 4.0
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*) ;", text, re.M)
    if not units or not die:
        fail("no UNITS or DIEAREA line in the DEF")
    dbu = float(units.group(1))
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", open(lef_path).read())
    if not size:
        fail("no SIZE in the LEF")
    macro_w, macro_h = float(size.group(1)), float(size.group(2))
    macros = [(int(x) / dbu, int(y) / dbu) for x, y in
              re.findall(r"sky130_sram_\S+ \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", text)]
    if not macros:
        fail("no placed SRAM in the DEF")
    report = open(report_path).read()
    cells = [(int(over), float(x0), float(y0), float(x1), float(y1)) for over, x0, y0, x1, y1 in
             re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)]
    if report.count("bbox =") != len(cells):
        fail(f"{report.count('bbox =')} bbox lines but {len(cells)} read with their congestion")

    width = int(max(x for x, _ in points) / scale) + 1
    height = int(max(y for _, y in points) / scale) + 1
    image = [[(0, 0, 0)] * width for _ in range(height)]

    def inside(x, y):
        # the L: ray casting over the die polygon
        result = False
        for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
            if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
                result = not result
        return result

    def box(x0, y0, x1, y1, colour, grow=0):
        for row in range(max(0, int(y0 / scale) - grow), min(height, int(y1 / scale) + 1 + grow)):
            for column in range(max(0, int(x0 / scale) - grow), min(width, int(x1 / scale) + 1 + grow)):
                image[height - 1 - row][column] = colour

    for row in range(height):
        for column in range(width):
            if inside((column + 0.5) * scale, (row + 0.5) * scale):
                image[height - 1 - row][column] = (40, 40, 70)
    for x, y in macros:
        box(x, y, x + macro_w, y + macro_h, (120, 120, 130))
    for over, x0, y0, x1, y1 in sorted(cells):
        shade = max(0, 255 - 30 * (over - 1))
        box(x0, y0, x1, y1, (255, shade // 3, 0) if over == 1 else (220, 0, 0) if over < 4 else (150, 0, 60), grow=3)

    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) \
        + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(png_path, "wb").write(png)
    print(f"congestion_map: {len(cells)} overflowed gcells, {sum(c[0] for c in cells)} tracks over, "
          f"{len(macros)} SRAMs, {width} x {height} pixels at {scale} um")


main()
