import argparse
import json
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True)
parser.add_argument("--floorplan", required=True)
parser.add_argument("--config", default="flow/config.mk")
parser.add_argument("--move-pin", help="JSON file naming a pin and a new place, applied before the check")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


settings = read_settings(arguments.config)
db, block = load(arguments.placed)
micron = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
halo = int(float(settings["MACRO_HALO"]) * micron)
channel = int(float(settings["CHANNEL_WIDTH"]) * micron)
file_channel = int(float(settings["REGFILE_CHANNEL_WIDTH"]) * micron)


def um(value):
    return value / micron


def contains(outer, x1, y1, x2, y2):
    return outer.xMin() <= x1 and outer.yMin() <= y1 and outer.xMax() >= x2 and outer.yMax() >= y2


# TEST INPUT
# A pin moved to a new height in memory, so that a bad floorplan can be shown without a second database.
if arguments.move_pin:
    change = json.load(open(arguments.move_pin))
    bterm = block.findBTerm(change["pin"])
    shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
              for pin in bterm.getBPins() for box in pin.getBoxes()]
    shift_x = 0
    shift_y = int(change["y_um"] * micron) - (shapes[0][2] + shapes[0][4]) // 2
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
    moved = odb.dbBPin_create(bterm)
    for layer, x1, y1, x2, y2 in shapes:
        odb.dbBox_create(moved, layer, x1 + shift_x, y1 + shift_y, x2 + shift_x, y2 + shift_y)
    moved.setPlacementStatus("FIRM")

# UTILIZATION AT FLOORPLAN
target = float(settings["CORE_UTILIZATION"])
_, start = load(arguments.floorplan)
start_core = start.getCoreArea()
filled = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in start.getInsts())
utilization = filled / (start_core.dx() * start_core.dy())
if abs(utilization - target) > 0.02:
    fail("utilization at floorplan is %.1f%%, the target %.0f%%" % (100 * utilization, 100 * target))

# MACRO ROW AND ORIENTATIONS
south = sorted((inst for inst in macros if inst.getBBox().yMin() == core.yMin()), key=lambda inst: inst.getBBox().xMin())
# A north macro stands on the core's north edge, at most one M4 track pitch (48 nm) below it, since
# its origin snaps onto the M4 tracks.
north = sorted((inst for inst in macros if 0 <= core.yMax() - inst.getBBox().yMax() < 48 * block.getDbUnitsPerMicron() // 1000),
               key=lambda inst: inst.getBBox().xMin())
if len(south) != 9 or any(inst.getMaster().getName() != "fakeram_256x128" for inst in south):
    fail("the south edge holds %d macros, not the nine 256x128 SRAMs" % len(south))
power = [inst for inst in north if "power" in inst.getName()]
state = [inst for inst in north if "u_tracking" in inst.getName()]
if any(inst.getMaster().getName() != "fakeregfile_128x64" for inst in north) or len(state) != 2 \
        or len(power) not in (1, 2, 3) or len(power) + len(state) != len(north):
    fail("the north edge holds %d power and %d state register files, not one to three and two" % (len(power), len(state)))
if sorted(south + north, key=lambda inst: inst.getName()) != sorted(macros, key=lambda inst: inst.getName()):
    fail("some macros stand on neither the south nor the north edge")
ring = [inst for inst in south if "ring" in inst.getName()]
if [inst.getName() for inst in south[:len(ring)]] != [inst.getName() for inst in ring] or len(ring) != 5:
    fail("the five ring macros are not the west end of the south row")

blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]


def check_pairs(row, width):
    for index, inst in enumerate(row):
        expected = "MY" if index % 2 == 0 else "R0"
        if inst.getOrient() != expected:
            fail("%s is %s, the pair order wants %s (FN, N from west)" % (inst.getName(), inst.getOrient(), expected))
        if index % 2 == 0 and index + 1 < len(row):
            left, right = inst.getBBox(), row[index + 1].getBBox()
            gap = right.xMin() - left.xMax()
            if gap < width:
                fail("channel east of %s is %.1f um, at least %.1f wanted" % (inst.getName(), um(gap), um(width)))
            if not any(contains(box, left.xMax(), max(left.yMin(), core.yMin()), right.xMin(), min(left.yMax(), core.yMax()))
                       for box in blockages):
                fail("channel east of %s has no hard placement blockage" % inst.getName())
        if index % 2 == 1 and index + 1 < len(row):
            gap = row[index + 1].getBBox().xMin() - inst.getBBox().xMax()
            if gap > 2 * halo:
                fail("%s and %s should stand back to back, %.1f um apart" % (inst.getName(), row[index + 1].getName(), um(gap)))


# A lone register file faces its own channel on its west side.
def check_group(group, width):
    paired = group[:len(group) - len(group) % 2]
    check_pairs(paired, width)
    if len(group) % 2:
        inst = group[-1]
        box = inst.getBBox()
        if inst.getOrient() != "R0":
            fail("%s stands alone and is %s, its pins must face west (R0)" % (inst.getName(), inst.getOrient()))
        if not any(contains(blocked, box.xMin() - width, max(box.yMin(), core.yMin()), box.xMin(), min(box.yMax(), core.yMax()))
                   for blocked in blockages):
            fail("channel west of %s has no hard placement blockage" % inst.getName())


check_pairs(south, channel)
check_group(power, file_channel)
check_group(state, file_channel)

# KEEP-OUTS
for inst in macros:
    box = inst.getBBox()
    x1, y1 = max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin())
    x2, y2 = min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())
    if not any(contains(blocked, x1, y1, x2, y2) for blocked in blockages):
        fail("%s has no keep-out of %.1f um" % (inst.getName(), um(halo)))

# PIN SIDES
sides = [
    (r"adc_.*", "west"),
    (r"fab_.*", "east"),
    (r"core_clk|core_rst_n|ref_clk|ref_rst_n|time_.*", "north"),
    (r"test_mode|scan_.*", "south"),
]
row_top = max((inst.getBBox().yMax() for inst in south), default=core.yMin())
row_end = max((inst.getBBox().xMax() for inst in south), default=core.xMin())


def side_of(box):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


pin_boxes = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        if not boxes or any(box.getTechLayer().getName() != "M9" for box in boxes):
            fail("supply pin %s is not on M9" % name)
        continue
    if not boxes:
        fail("port %s has no pin" % name)
        continue
    pin_boxes[name] = boxes[0]
    wanted = next((side for pattern, side in sides if re.fullmatch(pattern, name)), None)
    found = side_of(boxes[0])
    if wanted != found:
        fail("port %s is on the %s edge, %s wanted" % (name, found, wanted))
    layer = boxes[0].getTechLayer()
    if layer.getRoutingLevel() > 7:
        fail("port %s is on %s, above the signal layers" % (name, layer.getName()))

for name, box in pin_boxes.items():
    if name.startswith("adc_") and box.yMin() < row_top + halo:
        fail("port %s lies beside the south macro row, below the logic band" % name)
    if re.fullmatch(r"test_mode|scan_.*", name) and box.xMin() < row_end + halo:
        fail("port %s is not east of the south macro row" % name)
centre = (core.xMin() + core.xMax()) // 2
for name in ("core_clk", "core_rst_n"):
    if name in pin_boxes and abs(pin_boxes[name].xMin() - centre) > 0.05 * core.dx():
        fail("port %s is %.1f um from the middle of the north edge" % (name, um(abs(pin_boxes[name].xMin() - centre))))

# PINS OVER MACROS
# A side pin on a layer that a macro blocks must not face that macro across the margin.
for name, box in pin_boxes.items():
    layer = box.getTechLayer()
    for inst in macros:
        blocked = {obstruction.getTechLayer().getName() for obstruction in inst.getMaster().getObstructions()}
        if layer.getName() not in blocked:
            continue
        macro = inst.getBBox()
        reach = channel + halo
        if side_of(box) in ("west", "east"):
            facing = box.yMax() > macro.yMin() - halo and box.yMin() < macro.yMax() + halo
            near = macro.xMin() - box.xMax() < reach if side_of(box) == "west" else box.xMin() - macro.xMax() < reach
        else:
            facing = box.xMax() > macro.xMin() - halo and box.xMin() < macro.xMax() + halo
            near = macro.yMin() - box.yMax() < reach if side_of(box) == "south" else box.yMin() - macro.yMax() < reach
        if facing and near:
            fail("port %s on %s faces %s, which blocks that layer" % (name, layer.getName(), inst.getName()))

# ROUTING LAYERS
if settings.get("MIN_ROUTING_LAYER") != "M2" or settings.get("MAX_ROUTING_LAYER") != "M7":
    fail("signal routing is set to %s..%s, M2..M7 wanted" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
routed = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None]
if routed:
    fail("%d signal nets already carry wires, which this check does not read" % len(routed))

# SCAN FLOPS
plain = [inst.getName() for inst in block.getInsts()
         if re.match(r"DFFHQN", inst.getMaster().getName()) and "_sync_reg" not in inst.getName()]
scan = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
if plain:
    fail("%d flops are not scan flops, for example %s" % (len(plain), plain[0]))
if scan == 0:
    fail("the design holds no scan flop")

# RESULT
print("floorplan check: utilization at floorplan %.1f%%, %d macros, %d ports, %d scan flops"
      % (100 * utilization, len(macros), len(pin_boxes), scan))
print("floorplan check: chain order and lockups are not checked here; flow/scan_stitch.py checks them as it stitches")
for message in failures:
    print("FAIL " + message)
print("floorplan check: %s" % ("FAILED, %d problems" % len(failures) if failures else "passed"))
sys.exit(1 if failures else 0)
