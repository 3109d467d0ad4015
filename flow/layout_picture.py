import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture, title = sys.argv[1:4]
width_pixels = int(sys.argv[4]) if len(sys.argv) > 4 else 1600

# READ BOXES
cells = collections.defaultdict(db.Region)
macros = []
trunk_lines = collections.defaultdict(list)
trunk_wires = collections.defaultdict(list)
buffers = collections.defaultdict(list)
with open(boxes) as handle:
    for line in handle:
        kind, *fields = line.split()
        if kind == "dbu":
            dbu = 1.0 / int(fields[0])
        elif kind == "die":
            die = db.Box(*map(int, fields))
        elif kind == "core":
            core = db.Box(*map(int, fields))
        elif kind == "macro":
            macros.append((fields[0], db.Box(*map(int, fields[2:]))))
        elif kind == "cell":
            cells[fields[0].replace("clock_tree", "clock tree")].insert(db.Box(*map(int, fields[1:])))
        elif kind == "line":
            trunk_lines[fields[0]].append(tuple(map(int, fields[1:])))
        elif kind == "wire":
            trunk_wires[fields[0]].append(db.Box(*map(int, fields[1:])))
        elif kind == "buffer":
            buffers[fields[0]].append((int(fields[2]), int(fields[3])))

# Sizes are set in pixels of the finished picture and converted through the scale of the canvas,
# which is the die plus a legend column half as wide.
canvas_width = die.width() * 1.5
scale = canvas_width / width_pixels


def pixels(count):
    return int(round(count * scale))


layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell("picture")
layers = []


def layer(colour, fill=True, line=1):
    number = len(layers) + 1
    layers.append((number, colour, fill, line))
    return top.shapes(layout.layer(number, 0))


origins = []


def text(shapes, string, x, y, height, rotate=False):
    label = db.Text(string, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, db.Vector(x, y)))
    label.size = height
    label.font = 2
    shapes.insert(label)
    origins.append(db.Point(x, y))


def text_width(string, height):
    return int(len(string) * height * 0.78)


# UNIT COLOURS
ordered = sorted((unit for unit in cells if unit not in ("clock tree", "unresolved")),
                 key=lambda unit: -cells[unit].count())
total = sum(region.count() for region in cells.values())
small = [unit for unit in ordered if cells[unit].count() < 0.002 * total]
if small:
    for unit in small:
        cells["other units"].insert(cells.pop(unit))
    ordered = [unit for unit in ordered if unit not in small] + ["other units"]
# Kelly's colours of maximum contrast, lightened halfway to white
palette = ["#f3c300", "#875692", "#f38400", "#5a9bd5", "#be0032", "#c2b280", "#008856", "#e68fac",
           "#0067a5", "#f99379", "#604e97", "#1e90ff", "#b3446c", "#ff1493", "#882d17", "#8db600",
           "#654522", "#e25822", "#2b3d26", "#20b2aa"]
colours = {}
for number, unit in enumerate(ordered):
    shade = [(int(palette[number % len(palette)][place:place + 2], 16) + 255) // 2 for place in (1, 3, 5)]
    colours[unit] = "#%02x%02x%02x" % tuple(shade)
colours["other units"] = "#c0c8d8"
colours["clock tree"] = "#7a7a7a"
colours["unresolved"] = "#e0e0e0"
legend_units = [unit for unit in ordered + ["clock tree", "unresolved"] if unit in cells]
counts = {unit: cells[unit].count() for unit in legend_units}
unit_shapes = {unit: layer(colours[unit]) for unit in legend_units}
for unit in legend_units:
    unit_shapes[unit].insert(cells[unit].merged())

# DIE AND CORE
core_frame = layer("#505050", fill=False, line=1)
core_frame.insert(core)
layer("#202020", fill=False, line=3).insert(die)

# MACROS
# Names follow the RTL hierarchy (u_acquisition.u_ring.g_macro[2]..., u_tracking.u_state_a...),
# shortened to the block word and the index of its generate loop.
macro_fill = layer("#ffffff")
macro_frame = layer("#0b2f6b", fill=False, line=3)
groups = collections.Counter()
short_names = []
for name, box in macros:
    words = [part[2:] for part in name.replace("\\", "").split(".") if part.startswith("u_")]
    words = [word for word in words if word not in ("macro", "sram", "acquisition", "tracking")]
    word = words[-1].replace("_memory", "").replace("_", " ")
    found = re.search(r"g_macro\\?\[(\d+)", name)
    short_names.append((word, found.group(1) if found else None))
    groups[word] += 1
    macro_fill.insert(box)
    macro_frame.insert(box)

# CLOCK TRUNK
trunk_styles = {"root": ("#600000", 7), "0": ("#b00000", 6), "1": ("#d9480f", 5), "2": ("#5a189a", 4)}
trunk_shapes = {}
for level, (colour, line_width) in trunk_styles.items():
    shapes = trunk_shapes[level] = layer(colour)
    for x0, y0, x1, y1 in trunk_lines[level]:
        shapes.insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], pixels(line_width), pixels(line_width) // 2,
                              pixels(line_width) // 2, True))
    for box in trunk_wires[level]:
        if box.width() >= box.height():
            ends = [db.Point(box.left, box.center().y), db.Point(box.right, box.center().y)]
        else:
            ends = [db.Point(box.center().x, box.bottom), db.Point(box.center().x, box.top)]
        shapes.insert(db.Path(ends, pixels(line_width), pixels(line_width) // 2, pixels(line_width) // 2, True))

# Labels go above the trunk, which crosses the macros.
macro_text = layer("#0b2f6b", fill=False)
label_height = pixels(15)
for (name, box), (word, number) in zip(macros, short_names):
    label = word if number is None or groups[word] == 1 else "%s %s" % (word, number)
    length = text_width(label, label_height)
    if length > box.width() - pixels(6):
        text(macro_text, label, box.center().x + label_height // 2, box.center().y - length // 2, label_height,
             rotate=True)
    else:
        text(macro_text, label, box.center().x - length // 2, box.center().y - label_height // 2, label_height)

marker_fill = layer("#ffffff")
marker_frame = layer("#000000", fill=False, line=2)
for level in trunk_styles:
    for x, y in buffers[level]:
        marker = db.Box(x - pixels(5), y - pixels(5), x + pixels(5), y + pixels(5))
        marker_fill.insert(marker)
        marker_frame.insert(marker)

# LEGEND
ink = layer("#000000", fill=False)
swatch_frame = layer("#404040", fill=False, line=1)
x = die.right + pixels(30)
y = die.top - pixels(18)
row = pixels(26)
entry_height = pixels(14)
text(ink, "standard cells by unit", x, y, pixels(16))
for unit in legend_units:
    y -= row
    swatch = db.Box(x, y - pixels(2), x + pixels(30), y + pixels(16))
    unit_shapes[unit].insert(swatch)
    swatch_frame.insert(swatch)
    text(ink, "%s (%d)" % (unit, counts[unit]), x + pixels(40), y, entry_height)
y -= row * 2
text(ink, "core_clk trunk", x, y, pixels(16))
kind = "routed wires" if any(trunk_wires.values()) else "driver to load lines"
for level, (colour, line_width) in trunk_styles.items():
    y -= row
    sample = [db.Point(x, y + pixels(7)), db.Point(x + pixels(30), y + pixels(7))]
    trunk_shapes[level].insert(db.Path(sample, pixels(line_width)))
    driver = "core_clk_root" if level == "root" else "clkbuf_%s_core_clk_*" % level
    text(ink, "%s (%d)" % (driver, len(buffers[level])), x + pixels(40), y, entry_height)
y -= row
text(ink, kind + ", buffers as squares", x, y, entry_height)
y -= row * 2
legend_macro = db.Box(x, y - pixels(2), x + pixels(30), y + pixels(16))
macro_fill.insert(legend_macro)
macro_frame.insert(legend_macro)
text(ink, "SRAM macro (%d)" % len(macros), x + pixels(40), y, entry_height)
y -= row
core_swatch = db.Box(x, y - pixels(2), x + pixels(30), y + pixels(16))
core_frame.insert(core_swatch)
text(ink, "core outline, die %.1f x %.1f um" % (die.width() * dbu, die.height() * dbu), x + pixels(40), y,
     entry_height)
bottom = min(y - row, die.bottom)

# TITLE
text(ink, title, die.left, die.top + pixels(16), pixels(18))

# The view marks the origin of every text with a dot, which is covered with a white square.
origin_cover = layer("#ffffff")
for point in origins:
    origin_cover.insert(db.Box(point, point).enlarged(pixels(1.5)))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, colour, fill, line in layers:
    node = lay.LayerProperties()
    node.source = "%d/0@1" % number
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = 0 if fill else 1
    if line > 1:
        node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()
frame = db.Box(die.left - pixels(12), bottom - pixels(12), die.left + pixels(width_pixels - 12),
               die.top + pixels(50))
height_pixels = int(round(frame.height() / scale))
view.save_image_with_options(picture, width_pixels, height_pixels, 0, 2, 0, db.DBox(frame.to_dtype(dbu)), False)
print("layout picture: %d x %d pixels, %d units, %d macros, wrote %s" % (
    width_pixels, height_pixels, len(legend_units), len(macros), picture))
