import fnmatch
import os
import re
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
core = block.getCoreArea()


def um(value):
    return int(round(float(value) * block.getDbUnitsPerMicron()))


def natural(inst):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())]


def macros_of(master, pattern):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and fnmatch.fnmatch(inst.getName(), pattern)]
    return sorted(found, key=natural)


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


def blockage(x1, y1, x2, y2):
    x1, y1 = max(x1, core.xMin()), max(y1, core.yMin())
    x2, y2 = min(x2, core.xMax()), min(y2, core.yMax())
    if x2 > x1 and y2 > y1:
        odb.dbBlockage_create(block, x1, y1, x2, y2)


# M4 TRACKS
# Horizontal M4 tracks run at this pitch from the die origin, and the macro pins sit on them when
# the macro origin is a multiple of it.
m4_grid = block.findTrackGrid(db.getTech().findLayer("M4"))
if m4_grid is None or m4_grid.getNumGridPatternsY() != 1:
    sys.exit("macros: M4 has no single horizontal track pattern")
m4_pitch = m4_grid.getGridPatternY(0)[2]

# MACRO GROUPS
ring = macros_of("fakeram_256x128", os.environ["RING_MACROS"])
code = macros_of("fakeram_256x128", os.environ["CODE_MACROS"])
power = macros_of("fakeregfile_128x64", os.environ["POWER_MACROS"])
state = macros_of("fakeregfile_128x64", os.environ["STATE_MACROS"])
# ACQ_LANES / 4 power macros, so one to three
expected = {"ring": (ring, [5]), "code": (code, [4]), "power": (power, [1, 2, 3]), "state": (state, [2])}
for group, (found, counts) in expected.items():
    if len(found) not in counts:
        sys.exit("macros: %d %s macros found, %s expected" % (len(found), group, " or ".join(map(str, counts))))
placed = set(inst.getName() for inst in ring + code + power + state)
for inst in block.getInsts():
    if inst.getMaster().isBlock() and inst.getName() not in placed:
        sys.exit("macros: %s belongs to no group" % inst.getName())

halo = um(os.environ["MACRO_HALO"])
channel = um(os.environ["CHANNEL_WIDTH"])
file_channel = um(os.environ["REGFILE_CHANNEL_WIDTH"])

# SOUTH ROW
# Pins sit on the west edge, so a flipped macro (MY, FN in DEF) faces the next one across a shared channel,
# and the unflipped one then stands back to back with the following pair.
x = core.xMin()
row = ring + code
for index, inst in enumerate(row):
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    if index % 2 == 0:
        place(inst, x, core.yMin(), "MY")
        x += width
        if index + 1 < len(row):
            blockage(x, core.yMin(), x + channel, core.yMin() + height + halo)
            x += channel
    else:
        place(inst, x, core.yMin(), "R0")
        x += width
row_end = x
if row_end > core.xMax():
    sys.exit("macros: south row needs %.1f um, core is %.1f um wide"
             % (row_end / block.getDbUnitsPerMicron(), core.dx() / block.getDbUnitsPerMicron()))


# NORTH PAIRS
# Each register file pair hangs from the north edge above the logic that uses it. A lone macro keeps
# its pin channel on its west side.
def north_pair(group, centre):
    width = group[0].getMaster().getWidth()
    height = group[0].getMaster().getHeight()
    span = len(group) * width + ((len(group) + 1) // 2) * file_channel
    left = centre - span // 2
    left = min(max(left, core.xMin()), core.xMax() - span)
    site = block.getRows()[0].getSite().getWidth()
    left -= (left - core.xMin()) % site
    # The macros' M4 pins lie on the M4 track pitch from their origin, so the origin snaps down
    # onto that pitch. At the core's top edge (171.87 um) the pins fell between tracks, and the
    # detailed router of run R09 stopped on them (DRT-0255).
    top = core.yMax()
    top -= (top - height) % m4_pitch
    for first in range(0, len(group), 2):
        if first + 1 < len(group):
            place(group[first], left, top - height, "MY")
            blockage(left + width, top - height - halo, left + width + file_channel, top)
            place(group[first + 1], left + width + file_channel, top - height, "R0")
            left += 2 * width + file_channel
        else:
            blockage(left, top - height - halo, left + file_channel, top)
            place(group[first], left + file_channel, top - height, "R0")


def span_centre(insts):
    boxes = [inst.getBBox() for inst in insts]
    return (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) // 2


north_pair(power, span_centre(ring[2:]))
# The state pair keeps east of the middle of the edge, where core_clk enters.
north_pair(state, span_centre(code[2:]))

# PIN TRACKS
# Every M4 pin of every macro must lie on an M4 track.
tracks = set(m4_grid.getGridY())
for inst in ring + code + power + state:
    for iterm in inst.getITerms():
        layers = set(shape.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins()
                     for shape in mpin.getGeometry() if shape.getTechLayer() is not None)
        if layers != {"M4"} or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        if (box.yMin() + box.yMax()) // 2 not in tracks:
            sys.exit("macros: pin %s/%s at y %.3f um is off the M4 tracks" %
                     (inst.getName(), iterm.getMTerm().getName(), (box.yMin() + box.yMax()) / 2.0 / block.getDbUnitsPerMicron()))

# KEEP-OUTS
for inst in ring + code + power + state:
    box = inst.getBBox()
    blockage(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    print("MACRO %s %s at %.2f %.2f" % (inst.getName(), inst.getOrient(),
          box.xMin() / block.getDbUnitsPerMicron(), box.yMin() / block.getDbUnitsPerMicron()))

odb.write_db(db, target)
