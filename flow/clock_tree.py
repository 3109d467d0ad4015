import math
import os
import re
import sys

import odb

source, target, report_path = sys.argv[1:4]
settings = os.environ

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
core = block.getCoreArea()
row_height = block.getRows()[0].getSite().getHeight()
report = []


def fail(message):
    print("clock tree: FAILED, " + message)
    sys.exit(1)


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail("no master " + name)
    return found


buffer_master = master(settings["TREE_BUFFER"])
leaf_master = master(settings["TREE_LEAF_BUFFER"])
root_master = master(settings["TREE_ROOT_BUFFER"])
gate_master = master(settings["TREE_GATE"])
sram_gate_master = master(settings["TREE_SRAM_GATE"])
leaf_size = int(settings["TREE_LEAF_SIZE"])
gate_size = int(settings["TREE_GATE_SIZE"])
branching = int(settings["TREE_BRANCHING"])
leaf_fanout = int(settings["TREE_LEAF_FANOUT"])
leaf_span = float(settings["TREE_LEAF_SPAN"]) * micron
clock_gate = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")

# KEEP-OUTS
# Tree cells go beside the macros, never on them, so that legalisation moves them only a little.
halo = 1.5 * micron
keep_outs = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        keep_outs.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))


def legal_point(x, y):
    x = min(max(x, core.xMin() + micron), core.xMax() - 3 * micron)
    y = min(max(y, core.yMin() + row_height), core.yMax() - 2 * row_height)
    for x0, y0, x1, y1 in keep_outs:
        if x0 < x < x1 and y0 < y < y1:
            moves = [(x - x0, x0 - 2 * micron, y), (x1 - x, x1 + micron, y),
                     (y - y0, x, y0 - row_height), (y1 - y, x, y1 + row_height)]
            moves = [m for m in moves if core.xMin() < m[1] < core.xMax() - 2 * micron
                     and core.yMin() < m[2] < core.yMax() - row_height]
            _, x, y = min(moves)
    return int(x), int(y)


def pin_point(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def split(items, point, parts):
    """Cut items into parts of equal count, each cut across the longer side of their box."""
    groups = [items]
    while len(groups) < parts:
        groups.sort(key=len, reverse=True)
        largest = groups.pop(0)
        if len(largest) < 2:
            groups.append(largest)
            break
        xs = [point(i)[0] for i in largest]
        ys = [point(i)[1] for i in largest]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        largest = sorted(largest, key=lambda i: point(i)[axis])
        half = len(largest) // 2
        groups += [largest[:half], largest[half:]]
    return [g for g in groups if g]


def clusters(items, point, size):
    """Recursive bisection into groups of at most size items and a box of at most leaf_span."""
    xs = [point(i)[0] for i in items]
    ys = [point(i)[1] for i in items]
    if len(items) <= size and (len(items) == 1 or max(xs) - min(xs) + max(ys) - min(ys) <= leaf_span):
        return [items]
    result = []
    for part in split(items, point, 2):
        result += clusters(part, point, size)
    return result


counter = {"buffer": 0, "gate": 0, "net": 0}


def new_net(base):
    counter["net"] += 1
    net = odb.dbNet_create(block, "%s_%d" % (base, counter["net"]))
    net.setSigType("CLOCK")
    return net


def place(inst, x, y):
    x, y = legal_point(x, y)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def add_buffer(cell, name, inputs, x, y):
    inst = odb.dbInst_create(block, cell, name)
    out = new_net("clknet_" + name)
    inst.findITerm("Y").connect(out)
    for iterm in inputs:
        iterm.disconnect()
        iterm.connect(out)
    place(inst, x, y)
    return inst


def is_sram(iterm):
    return iterm.getInst().getMaster().isBlock()


# CLOCK DOMAINS
for port in settings["TREE_CLOCKS"].split():
    bterm = block.findBTerm(port)
    if bterm is None:
        fail("no clock port " + port)
    port_net = bterm.getNet()
    sinks = [i for i in port_net.getITerms() if i.getIoType() == "INPUT"]

    # ROOT BUFFER
    # The port is driven by a small buffer at the chip level, so one root buffer sits under its pin.
    pin = bterm.getBPins()[0].getBBox()
    root = odb.dbInst_create(block, root_master, port + "_root")
    root.findITerm("A").connect(port_net)
    root_net = odb.dbNet_create(block, port + "_tree")
    root_net.setSigType("CLOCK")
    root.findITerm("Y").connect(root_net)
    place(root, (pin.xMin() + pin.xMax()) / 2, (pin.yMin() + pin.yMax()) / 2)
    for iterm in sinks:
        iterm.disconnect()
        iterm.connect(root_net)

    # LEAF DRIVERS
    # Every register hangs exactly one stage below the top tree: either a leaf buffer or a clock
    # gate. A gate with more registers than a leaf holds is cloned, one copy for each cluster of
    # its registers, so gated and free registers sit at the same depth.
    drivers = []
    free = []
    gates = 0
    clones = 0
    sram_gates = 0
    for iterm in sinks:
        inst = iterm.getInst()
        if is_sram(iterm):
            continue
        if not clock_gate.match(inst.getMaster().getName()):
            free.append(iterm)
            continue
        gated_net = inst.findITerm("GCLK").getNet()
        loads = [i for i in gated_net.getITerms() if i.getIoType() == "INPUT"] if gated_net else []
        if not loads:
            fail("clock gate %s drives nothing" % inst.getName())
        if any(clock_gate.match(i.getInst().getMaster().getName()) for i in loads):
            fail("clock gate %s drives another clock gate" % inst.getName())
        registers = [i for i in loads if not is_sram(i)]
        srams = [i for i in loads if is_sram(i)]

        # An SRAM gate stays on the root net with the macro pins, and the tree stage taps it
        # beside its macro like a macro pin, earlier by its own delay.
        if srams and not registers:
            inst.swapMaster(sram_gate_master)
            sram_gates += 1
            continue
        if srams:
            fail("clock gate %s drives both registers and SRAM clock pins" % inst.getName())
        gates += 1
        inputs = {m.getName(): inst.findITerm(m.getName()).getNet() for m in inst.getMaster().getMTerms()
                  if m.getIoType() == "INPUT"}
        groups = clusters(registers, pin_point, gate_size)
        inst.swapMaster(gate_master)
        for number, group in enumerate(groups):
            if number == 0:
                copy = inst
            else:
                copy = odb.dbInst_create(block, gate_master, "%s_clone_%d" % (inst.getName(), number))
                for name, net in inputs.items():
                    if net is not None:
                        copy.findITerm(name).connect(net)
                out = new_net("clknet_gate")
                copy.findITerm("GCLK").connect(out)
                for load in group:
                    load.disconnect()
                    load.connect(out)
                clones += 1
            point = centroid([pin_point(i) for i in group])
            place(copy, *point)
            drivers.append(copy.findITerm("CLK"))

    leaves = 0
    for group in clusters(free, pin_point, leaf_size):
        counter["buffer"] += 1
        leaf = add_buffer(leaf_master, "clkbuf_leaf_%s_%d" % (port, counter["buffer"]), group,
                          *centroid([pin_point(i) for i in group]))
        drivers.append(leaf.findITerm("A"))
        leaves += 1

    # TOP TREE
    # Balanced by construction: each level cuts its drivers into equal counts across the longer side
    # of their box and places a buffer at the centre of its part, down to a fixed depth, so every
    # leaf driver is the same number of stages from the root.
    depth = max(0, math.ceil(math.log(max(1.0, len(drivers) / leaf_fanout), branching)))
    level_counts = [0] * (depth + 1)

    def build(items, level):
        point = centroid([pin_point(i) for i in items])
        if level == depth:
            inputs = items
        else:
            inputs = [build(part, level + 1) for part in split(items, pin_point, branching)]
            point = centroid([pin_point(i) for i in inputs])
        counter["buffer"] += 1
        level_counts[level] += 1
        node = add_buffer(buffer_master, "clkbuf_%d_%s_%d" % (level, port, counter["buffer"]), inputs, *point)
        return node.findITerm("A")

    top = build(drivers, 0) if drivers else None
    if top is not None:
        top.connect(root_net)
    report.append("%s: %d sinks, %d leaf buffers, %d clock gates with %d clones, %d SRAM gates, %d leaf drivers, "
                  "top tree of %d levels (%s buffers)" % (
                      port, len(sinks), leaves, gates, clones, sram_gates, len(drivers), depth + 1,
                      " ".join(str(c) for c in level_counts)))

with open(report_path, "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
odb.write_db(db, target)
