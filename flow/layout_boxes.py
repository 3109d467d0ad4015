import collections
import re
import sys

import odb

source, target = sys.argv[1:3]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()
core = block.getCoreArea()
lines = ["dbu %d" % block.getDbUnitsPerMicron(),
         "die %d %d %d %d" % (die.xMin(), die.yMin(), die.xMax(), die.yMax()),
         "core %d %d %d %d" % (core.xMin(), core.yMin(), core.xMax(), core.yMax())]


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_acquisition" and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "." + parts[1]
    return parts[0]


# MACROS AND CELLS
physical = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}
trunk_driver = re.compile(r"^(core_clk_root|clkbuf_[012]_core_clk_\d+)$")
cells = []
index = {}
units = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if master.isBlock():
        lines.append("macro %s %s %d %d %d %d" % ((inst.getName(), master.getName()) + corners))
        continue
    if master.getType() in physical or master.getName().startswith(("FILLER", "DECAP")):
        continue
    name = inst.getName()
    index[name] = len(cells)
    cells.append((inst, corners))
    if name.startswith(("clkbuf_", "clkload", "core_clk_root")) or master.getName().startswith("ICG"):
        units.append("clock tree")
    else:
        units.append(unit_of(name))

# Flattening keeps hierarchical names for registers and named wires only, so the logic named
# _NNN_ is given the unit of the net it drives, and then that of most of its neighbours.
neighbours = [[] for _ in cells]
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    members = [index[iterm.getInst().getName()] for iterm in net.getITerms()
               if iterm.getInst().getName() in index]
    net_unit = unit_of(net.getName())
    if net_unit:
        for iterm in net.getITerms():
            number = index.get(iterm.getInst().getName())
            if number is not None and iterm.isOutputSignal() and units[number] is None:
                units[number] = net_unit
    if len(members) > 32:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)

changed = True
while changed:
    changed = False
    found = {}
    for number, unit in enumerate(units):
        if unit is not None:
            continue
        votes = collections.Counter(units[other] for other in neighbours[number] if units[other] is not None)
        if votes:
            found[number] = votes.most_common(1)[0][0]
    for number, unit in found.items():
        units[number] = unit
        changed = True

for (inst, corners), unit in zip(cells, units):
    lines.append("cell %s %d %d %d %d" % (((unit or "unresolved").replace(" ", "_"),) + corners))

# CLOCK TRUNK
# Routed nets give their wire segments; before routing, a line runs from the driver to each load.
for inst, corners in cells:
    name = inst.getName()
    if not trunk_driver.match(name):
        continue
    level = "root" if name == "core_clk_root" else name.split("_")[1]
    x, y = (corners[0] + corners[2]) // 2, (corners[1] + corners[3]) // 2
    lines.append("buffer %s %s %d %d" % (level, name, x, y))
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isOutputSignal():
            continue
        wire = net.getWire()
        segments = 0
        if wire is not None:
            walker = odb.dbWirePathItr()
            walker.begin(wire)
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            while walker.getNextPath(path):
                while walker.getNextShape(piece):
                    shape = piece.shape
                    if shape.isVia():
                        continue
                    lines.append("wire %s %d %d %d %d" % (level, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                    segments += 1
        if segments:
            continue
        for load in net.getITerms():
            if load.isOutputSignal():
                continue
            box = load.getInst().getBBox()
            lines.append("line %s %d %d %d %d" % (level, x, y, (box.xMin() + box.xMax()) // 2,
                                                 (box.yMin() + box.yMax()) // 2))

# A tree built under other names would leave the trunk out of the picture without a word.
missing = {"root", "0", "1", "2"} - {line.split()[1] for line in lines if line.startswith("buffer ")}
if missing:
    print("layout boxes: FAILED, %s has no trunk driver of level %s" % (source, ", ".join(sorted(missing))))
    sys.exit(1)

with open(target, "w") as handle:
    handle.write("\n".join(lines) + "\n")
counts = collections.Counter(units)
print("layout boxes: %d macros, %d cells, %d unresolved, %d trunk drivers, wrote %s" % (
    sum(1 for line in lines if line.startswith("macro")), len(cells), counts[None],
    sum(1 for line in lines if line.startswith("buffer")), target))
