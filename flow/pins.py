import os
import re
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
die = block.getDieArea()
core = block.getCoreArea()
micron = block.getDbUnitsPerMicron()

horizontal = tech.findLayer(os.environ.get("PIN_LAYER_SIDES", "M4"))
vertical = tech.findLayer(os.environ.get("PIN_LAYER_ENDS", "M5"))
track_pitch = {"M4": 48, "M5": 48}
track_offset = {"M4": 12, "M5": 12}
spacing = int(os.environ.get("PIN_PITCH_TRACKS", "8"))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def ports(*patterns):
    found = []
    for pattern in patterns:
        matched = sorted((bterm.getName() for bterm in block.getBTerms()
                          if re.fullmatch(pattern, bterm.getName())), key=natural)
        if not matched:
            sys.exit("pins: no port matches %s" % pattern)
        found += matched
    return found


def snap(layer, value):
    pitch = track_pitch[layer.getName()]
    offset = track_offset[layer.getName()]
    return offset + round((value - offset) / pitch) * pitch


def place_pin(name, side, position):
    bterm = block.findBTerm(name)
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    layer = horizontal if side in ("west", "east") else vertical
    half = layer.getWidth() // 2
    depth = max(4 * layer.getWidth(), 200)
    centre = snap(layer, position)
    pin = odb.dbBPin_create(bterm)
    if side == "west":
        odb.dbBox_create(pin, layer, die.xMin(), centre - half, die.xMin() + depth, centre + half)
    elif side == "east":
        odb.dbBox_create(pin, layer, die.xMax() - depth, centre - half, die.xMax(), centre + half)
    elif side == "north":
        odb.dbBox_create(pin, layer, centre - half, die.yMax() - depth, centre + half, die.yMax())
    else:
        odb.dbBox_create(pin, layer, centre - half, die.yMin(), centre + half, die.yMin() + depth)
    pin.setPlacementStatus("FIRM")


def blocked_spans(low_y, high_y):
    """X spans of macros that reach the band between low_y and high_y."""
    spans = []
    halo = int(float(os.environ["MACRO_HALO"]) * micron)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            if box.yMax() > low_y and box.yMin() < high_y:
                spans.append((box.xMin() - halo, box.xMax() + halo))
    return spans


def free_positions(count, start, step, spans, low, high):
    """Count slots from start in the direction of step that miss every span."""
    found = []
    position = start
    while len(found) < count:
        if not low <= position <= high:
            sys.exit("pins: no room for %d pins on the edge" % count)
        if not any(left <= position <= right for left, right in spans):
            found.append(position)
        position += step
    return found


def place_group(names, side, positions):
    for name, position in zip(names, positions):
        place_pin(name, side, position)


# LOGIC BAND
# The south macro row and the north register files leave a band for logic; side pins are centred on it.
row_top = max(inst.getBBox().yMax() for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.getBBox().yMin() == core.yMin())
band_centre = (row_top + core.yMax()) // 2
step_side = spacing * track_pitch[horizontal.getName()]
step_end = spacing * track_pitch[vertical.getName()]

# WEST, SAMPLE PORT
adc = ports(r"adc_data\[[4-7]\]", r"adc_clk", r"adc_rst_n", r"adc_data\[[0-3]\]")
first = band_centre - (len(adc) - 1) * step_side // 2
place_group(list(reversed(adc)), "west", [first + i * step_side for i in range(len(adc))])

# EAST, FABRIC STREAMS
fabric = ports(r"fab_in_valid", r"fab_in_ready", r"fab_in_data\[\d+\]", r"fab_clk", r"fab_rst_n",
               r"fab_out_data\[\d+\]", r"fab_out_valid", r"fab_out_ready")
first = band_centre - (len(fabric) - 1) * step_side // 2
place_group(list(reversed(fabric)), "east", [first + i * step_side for i in range(len(fabric))])

# NORTH, CORE CLOCK AND TIME BASE
# core_clk and core_rst_n stand at the middle of the north edge, over the root of the core tree,
# and the time base group follows to the east, clear of the north register files.
north_spans = blocked_spans(core.yMax() - 1, core.yMax())
centre = (core.xMin() + core.xMax()) // 2
core_pins = ports(r"core_clk", r"core_rst_n")
time_pins = ports(r"ref_clk", r"ref_rst_n", r"time_epoch", r"time_mark\[\d+\]")
positions = free_positions(len(core_pins) + len(time_pins), centre, step_end, north_spans,
                           core.xMin(), core.xMax())
place_group(core_pins + time_pins, "north", positions)

# SOUTH, SCAN AND TEST
# These sit at the east end of the south edge, beyond the macro row.
south_spans = blocked_spans(core.yMin(), core.yMin() + 1)
test_pins = ports(r"test_mode", r"scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]")
positions = free_positions(len(test_pins), core.xMax() - step_end, -step_end, south_spans,
                           core.xMin(), core.xMax())
place_group(list(reversed(test_pins)), "south", positions)

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
if unplaced:
    sys.exit("pins: no side for %s" % " ".join(unplaced))
odb.write_db(db, target)
