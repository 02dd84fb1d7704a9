import collections
import math
import os
import re
import sys

import odb

os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
from klayout.QtCore import QPointF, QRectF, Qt
from klayout.QtGui import QBrush, QColor, QFont, QGuiApplication, QImage, QPainter, QPen, QPolygonF

CLOCK = "#d00000"
PORT = "#34495e"
TEST = "#8c8c8c"
GREY = "#a0a0a0"
MACRO = "#2e3440"
BLOCK_FILL = "#e3e7ee"
BLOCK_EDGE = "#5b6675"
DIE_FILL = "#f7f7f7"

# LEVELS
# Units are found by instance-name prefix. Cells that synthesis left unnamed
# (_1234_) take the unit of the nearest named cell that they feed.
LEVELS = {
    "blu": {
        "title": "blu, routed top",
        "scale": 2.5,                  # pixels per micron
        "margins": (46, 56, 20, 184),  # left, top, right, bottom
        "legend": "below",
        "bar": 50,
        "units": [
            ("descriptor side and tracker", "u_desc, u_agen, u_track", "#e69f00", ["u_desc/", "u_agen/", "u_track/"]),
            ("reorder buffer", "u_rob", "#0072b2", ["u_rob/"]),
            ("crossbar and drain sequencer", "u_xbar, u_seq", "#009e73", ["u_xbar/", "u_seq/"]),
            ("shuffle", "u_shuf", "#cc79a7", ["u_shuf/"]),
        ],
        "pins": [
            ("clk", "clk", CLOCK),
            ("l1_req_", "l1_req_", PORT),
            ("l1_ret_", "l1_ret_", PORT),
            ("rf_", "rf_", PORT),
            ("desc_", "desc_", PORT),
            ("scan_", "", TEST),
            ("test_", "", TEST),
            ("rst_", "", TEST),
        ],
    },
    "blu_slice": {
        "title": "blu_slice, routed partition",
        "scale": 6.0,
        "margins": (30, 60, 470, 56),
        "legend": "right",
        "bar": 10,
        "units": [
            ("input registers and pair map", "cmd_*_q, seg_*_q, row_pair_q, read_pair_q", "#e69f00",
             ["cmd_", "seg_", "row_pair_q", "read_pair_q"]),
            ("block state", "u_block", "#d55e00", ["u_block."]),
            ("capture registers", "u_capture", "#0072b2", ["u_capture."]),
            ("reader and gather sets", "u_reader", "#009e73", ["u_reader."]),
            ("output and lane registers", "u_output", "#cc79a7", ["u_output."]),
        ],
        "pins": [
            ("clk", "clk", CLOCK),
            ("seg_", "seg_", "#1f4e79"),
            ("cmd_", "cmd_", "#6c3483"),
            ("lane_", "lane_", "#145a32"),
            ("scan_", "", TEST),
            ("test_", "", TEST),
            ("rst_", "", TEST),
        ],
    },
}
UNNAMED = re.compile(r"^_\d+_$")
NOT_DRAWN = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -no_init -exit scripts/picture.py DB PNG")
db_path, png_path = sys.argv[1], sys.argv[2]
if not os.path.isfile(db_path):
    sys.exit(f"picture: no database {db_path}")

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
design = block.getName()
if design not in LEVELS:
    sys.exit(f"picture: no legend for design {design}")
level = LEVELS[design]
units = level["units"]
dbu = block.getDbUnitsPerMicron()
die_area = block.getDieArea()
die = (die_area.xMin(), die_area.yMin(), die_area.xMax(), die_area.yMax())

# CELLS BY UNIT
grey = len(units)
unit_of = {}
named = collections.Counter()
unnamed = set()
macros = []
blocks = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        (blocks if master.getName() == "blu_slice" else macros).append(inst)
        continue
    if master.getType().startswith(NOT_DRAWN):
        continue
    name = inst.getName()
    unit_of[inst.getId()] = grey
    for index, unit in enumerate(units):
        prefix = next((prefix for prefix in unit[3] if name.startswith(prefix)), None)
        if prefix:
            unit_of[inst.getId()] = index
            named[index] += 1
            named[prefix] += 1
            break
    else:
        if UNNAMED.match(name):
            unnamed.add(inst.getId())

missing = [prefix for unit in units for prefix in unit[3] if named[prefix] == 0]
if missing:
    sys.exit(f"picture: no cell of {design} matches the unit prefix {', '.join(missing)}")

# UNNAMED CELLS
# Walk back from the named cells through their input nets, one level a pass,
# and give each unnamed driver the unit of the cell it feeds. Repair and port
# buffers are walked through but stay grey.
reached = {}
passed = set()
frontier = [(inst, unit_of[inst.getId()]) for inst in block.getInsts() if unit_of.get(inst.getId(), grey) != grey]
while frontier and len(reached) < len(unnamed):
    next_frontier = []
    for inst, index in frontier:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            for driver in net.getITerms():
                if not driver.isOutputSignal():
                    continue
                source = driver.getInst()
                source_id = source.getId()
                if source_id in unnamed and source_id not in reached:
                    reached[source_id] = index
                    next_frontier.append((source, index))
                elif source_id not in unnamed and unit_of.get(source_id) == grey and source_id not in passed:
                    passed.add(source_id)
                    next_frontier.append((source, index))
    frontier = next_frontier

attributed = collections.Counter(reached.values())
for inst_id, index in reached.items():
    unit_of[inst_id] = index
grey_count = sum(1 for index in unit_of.values() if index == grey)

# PIN GROUPS
pin_groups = collections.OrderedDict()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    group = next((pin for pin in level["pins"] if bterm.getName().startswith(pin[0])), None)
    if group is None:
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        pin_groups.setdefault(group, []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for prefix, label, colour in level["pins"]:
    if not any(group[0] == prefix for group in pin_groups):
        sys.exit(f"picture: no pin of {design} starts with {prefix}")
if not macros:
    sys.exit(f"picture: no SRAM macro in {design}")

# CANVAS
scale = level["scale"]
left, top, right, bottom = level["margins"]
die_width = round((die[2] - die[0]) / dbu * scale)
die_height = round((die[3] - die[1]) / dbu * scale)
width = left + die_width + right
height = top + die_height + bottom


def to_pixel(x, y):
    return left + (x - die[0]) / dbu * scale, top + (die[3] - y) / dbu * scale


def box_pixels(box):
    x0, y1 = to_pixel(box.xMin(), box.yMin())
    x1, y0 = to_pixel(box.xMax(), box.yMax())
    return x0, y0, x1, y1


def rgb(colour):
    return tuple(int(colour[i:i + 2], 16) for i in (1, 3, 5))


# CELL RASTER
# Each pixel takes the colour of the unit that covers most of it, shaded by
# how much of the pixel is covered at all.
coverage = [[0.0] * (die_width * die_height) for _ in range(grey + 1)]
for inst in block.getInsts():
    index = unit_of.get(inst.getId())
    if index is None:
        continue
    x0, y0, x1, y1 = box_pixels(inst.getBBox())
    x0, x1, y0, y1 = x0 - left, x1 - left, y0 - top, y1 - top
    layer = coverage[index]
    for column in range(max(0, int(x0)), min(die_width, math.ceil(x1))):
        overlap = min(x1, column + 1) - max(x0, column)
        for row in range(max(0, int(y0)), min(die_height, math.ceil(y1))):
            layer[row * die_width + column] += overlap * (min(y1, row + 1) - max(y0, row))

background = rgb(DIE_FILL)
palette = [rgb(unit[2]) for unit in units] + [rgb(GREY)]
shades = {}
pixels = bytearray()
for position in range(die_width * die_height):
    values = [layer[position] for layer in coverage]
    total = sum(values)
    if total <= 0.02:
        pixels += bytes(background)
        continue
    key = (values.index(max(values)), min(8, round(total * 8)))
    if key not in shades:
        alpha = min(1.0, 0.3 + key[1] / 8)
        shades[key] = bytes(round(b + (c - b) * alpha) for b, c in zip(background, palette[key[0]]))
    pixels += shades[key]

application = QGuiApplication([])
raster = QImage.fromData(b"P6 %d %d 255\n" % (die_width, die_height) + bytes(pixels))
image = QImage(width, height, QImage.Format_RGB32)
image.fill(QColor("white"))
painter = QPainter(image)


def pen(colour, line_width):
    line = QPen(QColor(colour))
    line.setWidthF(line_width)
    return line


def rectangle(x0, y0, x1, y1, fill, edge, line_width=1.0):
    painter.setPen(pen(edge, line_width))
    painter.setBrush(QBrush(QColor(fill)) if fill else QBrush())
    painter.drawRect(QRectF(x0, y0, x1 - x0, y1 - y0))


def triangle(points, colour):
    painter.setPen(pen(colour, 1))
    painter.setBrush(QBrush(QColor(colour)))
    painter.drawPolygon(QPolygonF([QPointF(x, y) for x, y in points]))


def text(x, y, words, colour="#202020", size=12, bold=False, centre=False, angle=0):
    face = QFont("DejaVu Sans")
    face.setPixelSize(size)
    face.setBold(bold)
    painter.save()
    painter.setFont(face)
    painter.setPen(QColor(colour))
    painter.translate(x, y)
    painter.rotate(angle)
    if centre:
        painter.drawText(QRectF(-600, -size, 1200, 2 * size), int(Qt.AlignCenter), words)
    else:
        painter.drawText(QRectF(0, -size, 1200, 2 * size), int(Qt.AlignLeft | Qt.AlignVCenter), words)
    painter.restore()


def draw():
    painter.setRenderHint(QPainter.Antialiasing)
    painter.setRenderHint(QPainter.TextAntialiasing)
    painter.drawImage(QPointF(left, top), raster)
    rectangle(left - 0.5, top - 0.5, left + die_width + 0.5, top + die_height + 0.5, None, "#404040")

    # HARD BLOCKS AND MACROS
    for inst in sorted(blocks, key=lambda inst: inst.getName()):
        x0, y0, x1, y1 = box_pixels(inst.getBBox())
        rectangle(x0, y0, x1, y1, BLOCK_FILL, BLOCK_EDGE, 1.5)
        text((x0 + x1) / 2, (y0 + y1) / 2 - 10, inst.getName(), size=20, bold=True, centre=True)
        text((x0 + x1) / 2, (y0 + y1) / 2 + 14, "hardened blu_slice", colour="#4a5563", size=13, centre=True)
    for inst in sorted(macros, key=lambda inst: inst.getName()):
        x0, y0, x1, y1 = box_pixels(inst.getBBox())
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        rectangle(x0, y0, x1, y1, MACRO, "#000000")
        name = inst.getName().replace("\\", "")
        if design == "blu":
            bank = re.search(r"g_ram\[(\d+)\]", name).group(1)
            text(middle_x, middle_y, bank, colour="white", size=15, bold=True, centre=True)
        else:
            stage, half = re.search(r"g_stage\[(\d+)\]\.u_ram\.(u_\w+)", name).groups()
            text(middle_x, middle_y - 18, f"g_stage[{stage}]", colour="white", size=13, bold=True, centre=True)
            text(middle_x, middle_y, f"u_ram.{half}", colour="white", size=13, bold=True, centre=True)
            text(middle_x, middle_y + 18, inst.getMaster().getName(), colour="#c8ccd4", size=11, centre=True)

    # PINS
    tick = 9
    labelled = set()
    clock = None
    for (prefix, label, colour), boxes in pin_groups.items():
        sides = collections.defaultdict(list)
        for x_min, y_min, x_max, y_max in boxes:
            x, y = to_pixel((x_min + x_max) / 2, (y_min + y_max) / 2)
            if y_max >= die[3]:
                sides["north"].append((x, y))
            elif y_min <= die[1]:
                sides["south"].append((x, y))
            elif x_min <= die[0]:
                sides["west"].append((x, y))
            else:
                sides["east"].append((x, y))
        painter.setPen(pen(colour, 1))
        for side, points in sides.items():
            for x, y in points:
                if side == "north":
                    painter.drawLine(QPointF(x, top - tick), QPointF(x, top - 1))
                elif side == "south":
                    painter.drawLine(QPointF(x, top + die_height + 1), QPointF(x, top + die_height + tick))
                elif side == "west":
                    painter.drawLine(QPointF(left - tick, y), QPointF(left - 1, y))
                else:
                    painter.drawLine(QPointF(left + die_width + 1, y), QPointF(left + die_width + tick, y))
            if prefix == "clk":
                clock = points[0]
            if prefix == "clk" or not label or (label, side) in labelled:
                continue
            labelled.add((label, side))
            start_x = min(point[0] for point in points)
            middle_y = sum(point[1] for point in points) / len(points)
            if side == "north":
                text(start_x, top - tick - 9, label, colour=colour)
            elif side == "south":
                text(start_x, top + die_height + tick + 9, label, colour=colour)
            elif side == "west":
                text(left - tick - 9, middle_y, label, colour=colour, centre=True, angle=-90)
            else:
                text(left + die_width + tick + 9, middle_y, label, colour=colour, centre=True, angle=90)

    # The clock port is one pin among hundreds on its edge, so it gets a
    # marker of its own.
    clock_x = clock[0]
    triangle([(clock_x, top - 2), (clock_x - 8, top - 18), (clock_x + 8, top - 18)], CLOCK)
    text(clock_x, top - 30, "clk", colour=CLOCK, size=16, bold=True, centre=True)

    # SCALE BAR
    bar = level["bar"] * scale
    bar_y = top + die_height + 34
    painter.setPen(pen("#202020", 2))
    painter.drawLine(QPointF(left, bar_y), QPointF(left + bar, bar_y))
    painter.drawLine(QPointF(left, bar_y - 4), QPointF(left, bar_y + 4))
    painter.drawLine(QPointF(left + bar, bar_y - 4), QPointF(left + bar, bar_y + 4))
    text(left + bar + 8, bar_y, f"{level['bar']} um")

    # LEGEND
    entries = []
    for index, (job, prefixes, colour, _) in enumerate(units):
        entries.append(("swatch", colour, f"{job}: {named[index] + attributed[index]:,} cells", prefixes))
    entries.append(("swatch", GREY, f"clock tree, repair and port buffers, others: {grey_count:,} cells", ""))
    if design == "blu":
        entries.append(("swatch", MACRO, f"ROB bank SRAMs 0 to 7: {len(macros)}", "fakeregfile_64x64"))
        entries.append(("swatch", BLOCK_FILL, f"slices u_slice0 to u_slice3: {len(blocks)}", "hardened blu_slice"))
    else:
        entries.append(("swatch", MACRO, f"staging SRAMs: {len(macros)}", "fakeram_256x64"))
    entries.append(("clock", CLOCK, "clock port clk", ""))
    ports = ", ".join(f"{label} {len(boxes)}" for (prefix, label, colour), boxes in pin_groups.items() if label and label != "clk")
    entries.append(("tick", PORT, "port pins", ports))
    entries.append(("tick", TEST, "scan_, test_mode and rst_n pins", ""))
    size = f"{(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um"
    notes = [f"{level['title']} ({os.path.basename(db_path)}), {size}.",
             "Cells are coloured by instance-name prefix. Routing is not drawn."]
    if unnamed:
        notes.append(f"Cells left unnamed by synthesis ({len(unnamed):,}) take the colour of the unit they feed, "
                     f"or grey where they feed no named cell ({len(unnamed) - len(reached):,}).")

    # legend placement
    below = level["legend"] == "below"
    if below:
        legend_x, legend_y, rows, column_width, step = left + 200, top + die_height + 34, 5, 500, 20
    else:
        legend_x, legend_y, rows, column_width, step = left + die_width + 40, top + 10, len(entries), 0, 38
    for number, (kind, colour, words, detail) in enumerate(entries):
        x = legend_x + number // rows * column_width
        y = legend_y + number % rows * step
        if kind == "clock":
            triangle([(x + 8, y + 8), (x, y - 8), (x + 16, y - 8)], colour)
        elif kind == "tick":
            painter.setPen(pen(colour, 1))
            for offset in range(2, 16, 3):
                painter.drawLine(QPointF(x + offset, y - 7), QPointF(x + offset, y + 7))
        else:
            rectangle(x, y - 7, x + 16, y + 7, colour, "#404040")
        if below and detail:
            text(x + 24, y, f"{words} ({detail})")
        else:
            text(x + 24, y, words)
            text(x + 24, y + 16, detail, colour="#505050", size=11)
    note_y = legend_y + min(rows, len(entries)) * step + 6
    for note in notes:
        for line in [note] if below else re.findall(r".{1,66}(?:\s|$)", note):
            text(legend_x, note_y, line.strip(), colour="#505050", size=11)
            note_y += 16


try:
    draw()
finally:
    painter.end()

command = os.environ.get("PICTURE_COMMAND", f"openroad -python -no_init -exit scripts/picture.py {db_path} {png_path}")
image.setText("Title", f"{level['title']} ({os.path.basename(db_path)})")
image.setText("Software", "scripts/picture.py")
image.setText("Comment", f"Generated by {command}")
if not image.save(png_path):
    sys.exit(f"picture: cannot write {png_path}")

print(f"PICTURE {design} {png_path} {width} x {height} pixels")
for index, (job, prefixes, colour, _) in enumerate(units):
    print(f"PICTURE {design} {colour} {job} ({prefixes}): {named[index]} named and {attributed[index]} unnamed cells")
print(f"PICTURE {design} {GREY} clock tree, repair and port buffers, others: {grey_count} cells,"
      f" {len(unnamed) - len(reached)} of them unnamed")
print(f"PICTURE {design} {MACRO} SRAM macros: {len(macros)}, hardened blocks: {len(blocks)}")
