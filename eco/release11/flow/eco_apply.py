import json
import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech

if len(sys.argv) != 5:
    sys.exit("usage: openroad -python -no_splash -exit flow/eco_apply.py START.odb PATCH.json OUT.odb REPORT")
start, patch_path, target, report_path = sys.argv[1:5]
settings = os.environ
openroad.set_thread_count(int(settings.get("THREADS", "8")))

tech = Tech()
design = Design(tech)


def tcl(command):
    status = design.evalTclString("list [catch {%s} message] $message" % command)
    if not status.startswith("0 "):
        sys.exit("eco apply: %s failed: %s" % (command, status[2:]))
    return status[2:]


def fail(message):
    sys.exit("eco apply: FAILED, " + message)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


tcl("source flow/common.tcl")
tcl("read_db %s" % start)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
patch = json.load(open(patch_path))
report = []

SEQUENTIAL = re.compile(r"^(ASYNC_)?(DFF|SDF|ICG|DLL|DHL|DLH)\w*_ASAP7_75t_\w+$|^fake")
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
FILL = re.compile(r"^(DECAPx\d+|FILLER\w*)_ASAP7_75t_\w+$")

# ROUTING SET-UP
# The incremental global route must be open while cells and connections change, so that it routes
# exactly the nets that they touch.
tcl("set ::clock_tree_built 1")
tcl("read_constraints $::env(SDC_FILE)")
tcl("set_wire_parasitics")
tcl("set_dont_use $::env(DONT_USE)")
tcl("set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)")
tcl("set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)")
tcl("set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)")
tcl("set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)")
tcl("global_route -start_incremental -allow_congestion")


def cell_state(inst):
    return (inst.getLocation(), inst.getMaster().getName(),
            tuple((t.getNet().getName() if t.getNet() else "") for t in inst.getITerms()))


before = {inst.getName(): cell_state(inst) for inst in block.getInsts()}


# NAMES
# Yosys escapes a name with brackets as a whole; the database escapes each bracket.
def odb_name(name):
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


def find_inst(name):
    inst = block.findInst(odb_name(name))
    if inst is None:
        fail("instance %s is not in %s" % (name, start))
    return inst


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail("%s has no pin %s" % (inst.getName(), pin))
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, "eco1_open_%s_%s" % (inst.getName(), pin))
        iterm.connect(net)
    return net


new_nets = {}
taps = {}


def source_net(source):
    if "new" in source:
        if source["new"] not in new_nets:
            new_nets[source["new"]] = odb.dbNet_create(block, source["new"])
        return new_nets[source["new"]]
    if "port" in source:
        bterm = block.findBTerm(source["port"])
        if bterm is None or bterm.getNet() is None:
            fail("port %s is not in %s" % (source["port"], start))
        return bterm.getNet()
    if "net" in source:
        return output_net(find_inst(source["driver"]), source["pin"])
    if "sink" in source:
        # the released net on a changed sink's pin, before the pin is reconnected
        name, pin = source["sink"].rsplit("/", 1)
        iterm = find_inst(name).findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            fail("changed sink %s has no net" % source["sink"])
        return iterm.getNet()
    return output_net(find_inst(source["inst"]), source["pin"])


# NETS DRIVEN ANEW
# A released net between units whose function changed keeps its loads and wires and takes the new
# logic as its driver. Its old driver is left on a net of its own with no load, so that it goes
# with the dead logic below.
released = []
driven = []
anchor = {}
for index, drive in enumerate(patch.get("drives", [])):
    net = block.findNet(odb_name(drive["net"]))
    if net is None:
        fail("net %s is not in %s" % (drive["net"], start))
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    if len(drivers) != 1 or drivers[0].getInst().getName() != odb_name(drive["driver"]) \
            or drivers[0].getMTerm().getName() != drive["pin"]:
        fail("net %s is not driven by %s/%s alone" % (drive["net"], drive["driver"], drive["pin"]))
    anchor[net.getName()] = centre(drivers[0].getInst())
    dead = odb.dbNet_create(block, "eco1_dead_%d" % index)
    drivers[0].disconnect()
    drivers[0].connect(dead)
    released.append(dead)
    new_nets[drive["source"]["new"]] = net
    driven.append(net.getName())

# NEW CELLS
added = []
for cell in patch["cells"]:
    master = design.getDb().findMaster(cell["master"])
    if master is None:
        fail("no master %s" % cell["master"])
    inst = odb.dbInst_create(block, master, cell["name"])
    for pin, source in cell["pins"].items():
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail("%s has no pin %s" % (cell["master"], pin))
        net = source_net(source)
        iterm.connect(net)
        if "new" not in source:
            taps.setdefault(net.getName(), []).append(iterm)
    added.append(inst)

# CHANGED SINKS
# A clock gate's clones take the new enable with it.
rewired = []
for sink in patch["sinks"]:
    if sink["inst"] == "port":
        fail("output port %s changed, which this ECO does not handle" % sink["pin"])
    inst = find_inst(sink["inst"])
    targets = [inst]
    if inst.getMaster().getName().startswith("ICG"):
        prefix = inst.getName() + "_clone_"
        targets += [i for i in block.getInsts() if i.getName().startswith(prefix)]
    net = source_net(sink["source"])
    for target_inst in targets:
        iterm = target_inst.findITerm(sink["pin"])
        old = iterm.getNet()
        if old is not None:
            released.append(old)
        iterm.disconnect()
        iterm.connect(net)
        if "new" not in sink["source"]:
            taps.setdefault(net.getName(), []).append(iterm)
        rewired.append("%s/%s" % (target_inst.getName(), sink["pin"]))


# DEAD LOGIC
# A net that feeds nothing loses its driver, unless that is a register, a macro, a port or a
# clock gate, and so on back through the old cone.
def loads(net):
    return [t for t in net.getITerms() if t.isInputSignal()] + list(net.getBTerms())


released_names = {net.getName() for net in released}
touched = set(released_names)
removed = []
pending = list(released)
while pending:
    net = pending.pop()
    if net.getName() in [n.getName() for n in pending] or loads(net):
        continue
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    for iterm in drivers:
        inst = iterm.getInst()
        master = inst.getMaster()
        if SEQUENTIAL.match(master.getName()) or master.isBlock() or master.getType() in PHYSICAL:
            continue
        if any(loads(t.getNet()) for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None):
            continue
        inputs = [t.getNet() for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
        removed.append(inst.getName())
        touched.update(n.getName() for n in inputs)
        odb.dbInst_destroy(inst)
        pending += inputs
    if not list(net.getITerms()) and not list(net.getBTerms()):
        odb.dbNet_destroy(net)

# PLACES
# A new cell starts at the mean of the cells that it connects to, the new ones among them taken
# from the previous pass, and the legaliser then finds it a free site nearby.
fixed_centre = {}
new_names = {inst.getName() for inst in added}
position = {}
for inst in added:
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            name = other.getInst().getName()
            if name not in new_names:
                points.append(centre(other.getInst()))
    position[inst.getName()] = points
core = block.getCoreArea()
middle = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
guess = {name: (sum(p[0] for p in pts) / len(pts), sum(p[1] for p in pts) / len(pts)) if pts else middle
         for name, pts in position.items()}
# The new driver of a net driven anew starts where the old one stood, so that the net keeps its wire.
anchored = set()
for name, point in anchor.items():
    for iterm in block.findNet(name).getITerms():
        if iterm.isOutputSignal() and iterm.getInst().getName() in new_names:
            guess[iterm.getInst().getName()] = point
            anchored.add(iterm.getInst().getName())
for _ in range(10):
    for inst in added:
        if inst.getName() in anchored:
            continue
        points = list(position[inst.getName()])
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            points += [guess[t.getInst().getName()] for t in net.getITerms()
                       if t.getInst().getName() in new_names and t.getInst().getName() != inst.getName()]
        if points:
            guess[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
for inst in added:
    x, y = guess[inst.getName()]
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")

# TAPS
# A released net that now also feeds new logic far from its driver gets a buffer beside the
# driver for the new loads, so that the released paths through it keep their load.
tap_master = design.getDb().findMaster(settings["ECO1_TAP_BUFFER"])
if tap_master is None:
    fail("no master %s" % settings["ECO1_TAP_BUFFER"])
tap_distance = float(settings["ECO1_TAP_DISTANCE"]) * micron
tapped = []
for name, iterms in sorted(taps.items()):
    net = block.findNet(name)
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    if not drivers:
        continue
    origin = centre(drivers[0].getInst())
    points = [centre(t.getInst()) for t in iterms]
    middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if abs(middle[0] - origin[0]) + abs(middle[1] - origin[1]) <= tap_distance:
        continue
    buffer = odb.dbInst_create(block, tap_master, "eco1_tap_%d" % len(tapped))
    output = odb.dbNet_create(block, "eco1_tap_net_%d" % len(tapped))
    new_nets[output.getName()] = output
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(output)
    for iterm in iterms:
        iterm.disconnect()
        iterm.connect(output)
    buffer.setLocation(int(origin[0] + (middle[0] - origin[0]) * 0.1), int(origin[1] + (middle[1] - origin[1]) * 0.1))
    buffer.setPlacementStatus("PLACED")
    added.append(buffer)
    tapped.append(name)

# REPAIR
# Every cell and net of the released block is held, so the repairs size and buffer only new
# logic. Its nets are estimated from placement, which reads shorter than the routed wires, so
# setup is repaired with a margin of its own.
tcl("set_wire_parasitics")
tcl("estimate_parasitics -placement")
if settings.get("ECO1_REPAIR", "1") == "1":
    tcl("set_dont_touch [get_cells *]")
    tcl("set_dont_touch [get_nets *]")
    tcl("unset_dont_touch [get_cells {%s}]" % " ".join(i.getName() for i in added))
    tcl("unset_dont_touch [get_nets {%s}]" % " ".join(sorted(n.getName() for n in new_nets.values())))
    tcl("repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)")
    tcl("repair_timing -setup -setup_margin $::env(ECO1_SETUP_MARGIN)")
    tcl("repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)")
    tcl("unset_dont_touch [get_cells *]")
    tcl("unset_dont_touch [get_nets *]")

# FILL AROUND THE NEW CELLS
# Fill and decap under and beside each new cell make room for it; the rest of the fill stays.
start_names = set(before)
new_cells = [inst for inst in block.getInsts() if inst.getName() not in start_names]
row_height = block.getRows()[0].getSite().getHeight()
margin = 2 * micron
fill_rows = {}
for inst in block.getInsts():
    if FILL.match(inst.getMaster().getName()):
        box = inst.getBBox()
        fill_rows.setdefault(box.yMin() // row_height, []).append(inst)
cleared = []
for inst in new_cells:
    box = inst.getBBox()
    x0 = box.xMin() - margin
    x1 = box.xMax() + margin
    for row in range(box.yMin() // row_height - 1, box.yMax() // row_height + 2):
        kept = []
        for other in fill_rows.get(row, []):
            other_box = other.getBBox()
            if other_box.xMax() > x0 and other_box.xMin() < x1:
                cleared.append(other.getName())
                odb.dbInst_destroy(other)
            else:
                kept.append(other)
        fill_rows[row] = kept

# LEGALISATION
# Only the new cells move.
locked = [inst for inst in block.getInsts()
          if inst.getName() in start_names and inst.getPlacementStatus() == "PLACED"]
for inst in locked:
    inst.setPlacementStatus("LOCKED")
tcl("detailed_placement -max_displacement {30 10}")
for inst in locked:
    inst.setPlacementStatus("PLACED")
moved = [name for name, state in before.items()
         if block.findInst(name) is not None and block.findInst(name).getLocation() != state[0]]
if moved:
    fail("%d start cells moved: %s" % (len(moved), moved[:10]))

# FILL
fillers = sorted({m.getName() for lib in design.getDb().getLibs() for m in lib.getMasters()
                  if re.match(r"^(DECAPx(10|6|4|2|1)|FILLER|FILLERxp5)_ASAP7_75t_", m.getName())})
tcl("filler_placement -prefix ECO1_FILL_ {%s}" % " ".join(fillers))
tcl("global_connect")
tcl("check_placement -verbose")

# ROUTES
# The incremental global route takes up every net whose pins changed. Such nets that still hold
# detailed wires lose them here, so that only they are routed again.
tcl("global_route -end_incremental -allow_congestion")
changed_nets = {}
resized = []
for inst in block.getInsts():
    name = inst.getName()
    if FILL.match(inst.getMaster().getName()):
        continue
    state = cell_state(inst)
    if name not in before:
        old_nets = [""] * len(state[2])
    elif before[name] == state:
        continue
    else:
        old_nets = before[name][2]
        if before[name][1] != state[1]:
            resized.append(name)
            old_nets = [""] * len(state[2])
    for iterm, old in zip(inst.getITerms(), old_nets):
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND") and net.getName() != old:
            changed_nets[net.getName()] = net
for name in touched:
    net = block.findNet(name)
    if net is not None:
        changed_nets[name] = net
for net in changed_nets.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
open_nets = [net.getName() for net in block.getNets()
             if net.getWire() is None and net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()
             and len(list(net.getITerms())) + len(list(net.getBTerms())) > 1]
pulled = sorted(set(open_nets) - set(changed_nets))
tcl("write_db %s" % target)

# SUMMARY
added_names = sorted(inst.getName() for inst in block.getInsts()
                     if inst.getName() not in start_names and not FILL.match(inst.getMaster().getName()))
lines = [
    "cells added                  %d" % len(added_names),
    "  from the patched netlist   %d" % len(patch["cells"]),
    "  taps                       %d" % len(tapped),
    "  by repair                  %d" % (len(added_names) - len(added)),
    "cells removed                %d" % len(removed),
    "cells resized                %d" % len(resized),
    "start cells moved            %d" % len(moved),
    "pins reconnected             %d" % len(rewired),
    "nets driven anew             %d" % len(driven),
    "released nets tapped         %d" % len(tapped),
    "fill and decap cleared       %d" % len(cleared),
    "nets to route                %d" % len(open_nets),
    "  on no changed cell         %d" % len(pulled),
    "",
    "reconnected pins:",
] + ["  " + name for name in rewired] + ["nets driven anew:"] + ["  " + name for name in driven] + \
    ["removed cells:"] + ["  " + name for name in sorted(removed)]
if pulled:
    lines += ["nets taken up on no changed cell:"] + ["  " + name for name in pulled[:50]]
open(report_path, "w").write("\n".join(lines) + "\n")
print("\n".join(lines[:12]))
