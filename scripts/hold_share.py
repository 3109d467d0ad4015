import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--allow-unrouted", action="store_true", help="measure a block that has no signal wires yet")
parser.add_argument("--add-hold-share", type=float, default=0.0, metavar="PERCENT",
                    help="insert a chain of hold buffers of this share of the cell area on one register input, in memory")
arguments = parser.parse_args()


def fail(message):
    print("hold share: FAILED, " + message)
    sys.exit(1)


if not os.path.isfile(arguments.odb):
    fail("missing database " + arguments.odb)
db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(arguments.odb + " holds no block")
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# CELL GROUPS
# repair_timing -hold names each buffer that it inserts hold<N>. HB1xp67 to HB4xp67 are the kit's delay cells.
HOLD_NAME = re.compile(r"hold\d+")
DELAY_MASTER = re.compile(r"HB\dxp67_ASAP7_75t_\w+")
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / micron / micron


def is_hold(inst):
    return bool(HOLD_NAME.fullmatch(inst.getName()) or DELAY_MASTER.fullmatch(inst.getMaster().getName()))


# TEST INPUT
# A chain of hold buffers is added in memory in front of one register input, named the way the
# repair names them, so that a block over its share can be shown without writing a database.
added = 0
if arguments.add_hold_share:
    target = None
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(("SDFH", "DFFH")):
            pin = inst.findITerm("D")
            if pin is not None and pin.getNet() is not None:
                target = pin
                break
    if target is None:
        fail("no register D pin found for the test chain")
    master = next((master for library in db.getLibs() for master in library.getMasters()
                   if DELAY_MASTER.fullmatch(master.getName()) and master.getName().startswith("HB4")), None)
    if master is None:
        fail("no HB4xp67 master in " + arguments.odb)
    before = sum(area(inst) for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL)
    added = int(arguments.add_hold_share / 100 * before * micron * micron / (master.getWidth() * master.getHeight())) + 1
    x, y = target.getInst().getLocation()
    net = target.getNet()
    target.disconnect()
    for index in range(added):
        buffer = odb.dbInst_create(block, master, "hold%d" % (900000000 + index))
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        buffer.findITerm("A").connect(net)
        net = odb.dbNet_create(block, "hold_test_net%d" % index)
        buffer.findITerm("Y").connect(net)
    target.connect(net)

# ROUTING
wired = sum(1 for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None)
routed = wired > 0
if not routed and not arguments.allow_unrouted:
    fail("%s has no routed signal net, and the share is taken on the routed block" % arguments.odb)

# AREAS
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
logic = [inst for inst in cells if inst.getMaster().getType() not in PHYSICAL]
if not logic:
    fail(arguments.odb + " holds no standard cell")
total = sum(area(inst) for inst in logic)
hold_cells = [inst for inst in logic if is_hold(inst)]
repair_cells = [inst for inst in hold_cells if HOLD_NAME.fullmatch(inst.getName())]
delay_cells = [inst for inst in hold_cells if not HOLD_NAME.fullmatch(inst.getName())]


# SOURCES
# Each hold cell is classed by the endpoints that its output reaches through combinational cells, and
# as a port path when an input port starts a path through it. Sequential cells are those with a clock pin.
sequential_masters = {}


def is_sequential(master):
    if master.getName() not in sequential_masters:
        sequential_masters[master.getName()] = master.isBlock() or any(
            term.getSigType() == "CLOCK" for term in master.getMTerms())
    return sequential_masters[master.getName()]


def signal_nets(inst, output):
    for pin in inst.getITerms():
        net = pin.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND", "CLOCK") \
                and (pin.isOutputSignal() if output else pin.isInputSignal()):
            yield net


def next_nets(net, forward):
    for pin in net.getITerms():
        inst = pin.getInst()
        if (pin.isInputSignal() if forward else pin.isOutputSignal()) and not is_sequential(inst.getMaster()):
            yield from signal_nets(inst, forward)


def own_kinds(net, forward):
    kinds = set()
    for term in net.getBTerms():
        if term.getIoType() == ("OUTPUT" if forward else "INPUT"):
            kinds.add("ports")
    if forward:
        for pin in net.getITerms():
            master = pin.getInst().getMaster()
            if not pin.isInputSignal() or not is_sequential(master) or pin.getMTerm().getSigType() == "CLOCK":
                continue
            if master.isBlock():
                kinds.add("macro inputs")
            elif pin.getMTerm().getName() == "SI":
                kinds.add("scan links")
            else:
                kinds.add("functional paths")
    return kinds


# The cones are walked depth first without recursion, and each net is kept once per direction, because
# a hold chain can be thousands of cells long.
cones = {True: {}, False: {}}


def cone(start, forward):
    known = cones[forward]
    stack = [(start, False)]
    while stack:
        net, expanded = stack.pop()
        if not expanded:
            if net.getId() in known:
                continue
            known[net.getId()] = frozenset()
            stack.append((net, True))
            stack.extend((child, False) for child in next_nets(net, forward) if child.getId() not in known)
        else:
            kinds = own_kinds(net, forward)
            for child in next_nets(net, forward):
                kinds |= known.get(child.getId(), frozenset())
            known[net.getId()] = frozenset(kinds)
    return known[start.getId()]


def source(inst):
    ends = set()
    for net in signal_nets(inst, True):
        ends |= cone(net, True)
    starts = set()
    for net in signal_nets(inst, False):
        starts |= cone(net, False)
    for kind in ("macro inputs", "scan links"):
        if kind in ends:
            return kind
    if "ports" in ends or "ports" in starts:
        return "ports"
    if "functional paths" in ends:
        return "functional paths"
    return "unloaded"


SOURCES = [("macro inputs", 2.0), ("scan links", 3.0), ("ports", 0.5), ("functional paths", 3.0), ("unloaded", 0.0)]
by_source = {name: [] for name, _ in SOURCES}
for inst in hold_cells:
    by_source[source(inst)].append(inst)

# RESULT
TARGET = 10.0
lines = []


def share(group):
    return 100 * sum(area(inst) for inst in group) / total


def figure(label, group, note):
    lines.append("hold share: %-24s %6d cells %10.1f um2 %6.2f%% %s"
                 % (label, len(group), sum(area(inst) for inst in group), share(group), note))


figure("hold repair (hold<N>)", repair_cells, "")
figure("other delay cells (HB*)", delay_cells, "")
for name, planned in SOURCES:
    if name == "unloaded" and not by_source[name]:
        continue
    figure(name, by_source[name], "(plan %.1f%%, informative)" % planned)
passed = share(hold_cells) < TARGET
figure("total", hold_cells, "of %.1f um2 (target under %.0f%%) %s" % (total, TARGET, "PASS" if passed else "MISS"))

masters = {}
for inst in hold_cells:
    name = inst.getMaster().getName()
    masters[name] = masters.get(name, 0) + 1

os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as report:
    report.write("Hold cells of %s\n" % arguments.odb)
    report.write("Standard-cell area %.1f um2 in %d cells, macros, taps and fillers excluded\n" % (total, len(logic)))
    report.write("%s\n" % ("%d signal nets routed" % wired if routed else "Block not routed, measured after placement"))
    if added:
        report.write("Test input: %d %s hold buffers added in memory\n" % (added, master.getName()))
    report.write("\n")
    for line in lines:
        report.write(line + "\n")
    report.write("\nHold cells by master\n")
    for name in sorted(masters):
        report.write("  %-28s %6d\n" % (name, masters[name]))

for line in lines:
    print(line)
if not routed:
    print("hold share: the block is not routed, so the figure is taken after placement")
print("hold share: %s, see %s" % ("passed" if passed else "FAILED, total over %.0f%%" % TARGET, arguments.report))
sys.exit(0 if passed else 1)
