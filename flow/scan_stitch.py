import math
import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech

if len(sys.argv) != 4:
    sys.exit("usage: openroad -python -no_splash -exit flow/scan_stitch.py IN.odb OUT.odb REPORT")
source, target, report_path = sys.argv[1:4]
openroad.set_thread_count(int(os.environ.get("THREADS", "4")))

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()

CHAINS = 8
LOCKUP_PREFIX = "scan_lockup_"
scan_flop = re.compile(r"^SDFHx\d+_ASAP7_75t_(\w+)$")
plain_flop = re.compile(r"^(ASYNC_)?DFF\w*_ASAP7_75t_\w+$")
clock_gate = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
buffer = re.compile(r"^(BUFx|HB\dx)\w+_ASAP7_75t_\w+$")
inverter = re.compile(r"^(INVx|CKINVDCx)\w+_ASAP7_75t_\w+$")
tie = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_\w+$")
errors = []


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_pin(inst):
    pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return pins[0] if len(pins) == 1 else None


def port_on(net, direction):
    for bterm in net.getBTerms():
        if bterm.getIoType() == direction:
            return bterm
    return None


# CLOCK DOMAINS
# A domain is the clock port that a flop's clock pin reaches back through buffers, inverters and
# clock gates, with the phase it arrives in.
domain_of_net = {}


def clock_domain(iterm):
    net = iterm.getNet()
    path = []
    inverted = False
    while True:
        if net is None:
            return None
        if net.getName() in domain_of_net:
            root, phase = domain_of_net[net.getName()]
            inverted ^= phase
            break
        path.append((net.getName(), inverted))
        port = port_on(net, "INPUT")
        if port is not None:
            root = port.getName()
            break
        source_pin = driver(net)
        if source_pin is None:
            return None
        inst = source_pin.getInst()
        master = inst.getMaster().getName()
        if clock_gate.match(master):
            net = inst.findITerm("CLK").getNet()
        elif buffer.match(master) or inverter.match(master):
            inverted ^= bool(inverter.match(master))
            net = input_pin(inst).getNet()
        else:
            return None
    for name, phase in path:
        domain_of_net[name] = (root, inverted ^ phase)
    return root + ("~" if inverted else "")


def reaches_port(net, port_name, depth=64):
    inverted = False
    while net is not None and depth > 0:
        if port_on(net, "INPUT") is not None:
            return port_on(net, "INPUT").getName() == port_name and not inverted
        source_pin = driver(net)
        if source_pin is None:
            return False
        master = source_pin.getInst().getMaster().getName()
        if not (buffer.match(master) or inverter.match(master)):
            return False
        inverted ^= bool(inverter.match(master))
        net = input_pin(source_pin.getInst()).getNet()
        depth -= 1
    return False


# FLOPS
if any(inst.getName().startswith(LOCKUP_PREFIX) for inst in block.getInsts()):
    sys.exit("scan stitch: %s already holds lockup latches, so it is stitched" % source)

flops = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if scan_flop.match(master):
        flops.append(inst)
    elif plain_flop.match(master) and "_sync_reg" not in inst.getName():
        errors.append("flop %s (%s) is not a scan flop" % (inst.getName(), master))
if not flops:
    sys.exit("scan stitch: no scan flops in %s" % source)

domain = {}
for inst in flops:
    name = clock_domain(inst.findITerm("CLK"))
    if name is None:
        errors.append("clock of %s reaches no clock port" % inst.getName())
    elif name.endswith("~"):
        errors.append("%s takes the falling edge of %s, and lockups here serve rising edges only" %
                      (inst.getName(), name[:-1]))
    domain[inst.getName()] = name
    if not reaches_port(inst.findITerm("SE").getNet(), "scan_en"):
        errors.append("SE of %s is not driven from scan_en" % inst.getName())
if errors:
    sys.exit("scan stitch: " + "\nscan stitch: ".join(errors[:20]) +
             ("\nscan stitch: %d more" % (len(errors) - 20) if len(errors) > 20 else ""))


# SYNCHRONISER FIRST STAGES
# A flop whose D comes straight from a register of another domain is the first stage of a
# synchroniser, whatever its name, and must not drive a scan output.
def source_register(net, depth=16):
    while net is not None and depth > 0:
        source_pin = driver(net)
        if source_pin is None:
            return None
        inst = source_pin.getInst()
        master = inst.getMaster().getName()
        if scan_flop.match(master) or plain_flop.match(master) or master.startswith(("DLL", "DHL")):
            return inst
        if not (buffer.match(master) or inverter.match(master)):
            return None
        net = input_pin(inst).getNet()
        depth -= 1
    return None


def first_stage(inst):
    if "_sync_reg" in inst.getName():
        return True
    origin = source_register(inst.findITerm("D").getNet())
    if origin is None:
        return False
    return clock_domain(origin.findITerm("CLK")) != domain[inst.getName()]


# REGIONS
# Eight strips of equal flop count are cut across the longer side of the flops' spread. Each
# smaller domain goes whole into the strip that holds most of it, and the largest domain fills
# what is left, strip by strip.
points = {inst.getName(): centre(inst) for inst in flops}
xs = [point[0] for point in points.values()]
ys = [point[1] for point in points.values()]
across = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
along = 1 - across

base, extra = divmod(len(flops), CHAINS)
capacity = [base + (1 if strip < extra else 0) for strip in range(CHAINS)]
ordered = sorted(flops, key=lambda inst: (points[inst.getName()][across], inst.getName()))
edges = []
count = 0
for strip in range(CHAINS - 1):
    count += capacity[strip]
    edges.append(points[ordered[count - 1].getName()][across])


def strip_of(name):
    coordinate = points[name][across]
    return sum(1 for edge in edges if coordinate > edge)


by_domain = {}
for inst in flops:
    by_domain.setdefault(domain[inst.getName()], []).append(inst.getName())
domains = sorted(by_domain, key=lambda name: (-len(by_domain[name]), name))
largest = domains[0]

members = [dict() for _ in range(CHAINS)]
room = list(capacity)
for name in domains[1:]:
    group = sorted(by_domain[name], key=lambda flop: (points[flop][across], flop))
    votes = [0] * CHAINS
    for flop in group:
        votes[strip_of(flop)] += 1
    fitting = [strip for strip in range(CHAINS) if room[strip] >= len(group)]
    if fitting:
        best = max(fitting, key=lambda strip: (votes[strip], room[strip], -strip))
        members[best][name] = group
        room[best] -= len(group)
        continue
    # A domain larger than any strip's room is spread over neighbouring strips in order.
    position = 0
    for strip in range(CHAINS):
        take = min(room[strip], len(group) - position)
        if take > 0:
            members[strip][name] = group[position:position + take]
            room[strip] -= take
            position += take
    if position != len(group):
        sys.exit("scan stitch: no room for domain %s" % name)

group = sorted(by_domain[largest], key=lambda flop: (points[flop][across], flop))
position = 0
for strip in range(CHAINS):
    if room[strip] > 0:
        members[strip][largest] = group[position:position + room[strip]]
        position += room[strip]
        room[strip] = 0
if position != len(group):
    sys.exit("scan stitch: %d flops of %s left over" % (len(group) - position, largest))


# PORTS
def pin_point(bterm):
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return None


scan_in = []
scan_out = []
for index in range(CHAINS):
    for ports, name in ((scan_in, "scan_in[%d]" % index), (scan_out, "scan_out[%d]" % index)):
        bterm = block.findBTerm(name)
        if bterm is None:
            sys.exit("scan stitch: no port %s" % name)
        ports.append(bterm)

# Chains take the strips in the order of their scan input pins, so chain 0 lies nearest scan_in[0].
core = block.getCoreArea()
pin_points = [pin_point(bterm) or (core.xMin(), core.yMax()) for bterm in scan_in]
chain_strip = [0] * CHAINS
for strip, chain in enumerate(sorted(range(CHAINS), key=lambda index: (pin_points[index][across], index))):
    chain_strip[chain] = strip


# ORDER
# The chains are stitched on the built clock tree. The registers of one leaf net share a clock arrival,
# so a segment walks its leaf groups in bands across the strip, serpentine inside each band, and each
# group's registers in turn from the nearest one. A link between two leaf nets can carry the skew of
# the two branches, and only those links then need hold delay.
leaf = {inst.getName(): inst.findITerm("CLK").getNet().getName() for inst in flops}


def band_order(items, point, from_high):
    """Items in bands across the strip, serpentine inside each band."""
    if not items:
        return []
    low = min(point(item)[along] for item in items)
    high = max(point(item)[along] for item in items)
    wide = max(1, max(point(item)[across] for item in items) - min(point(item)[across] for item in items))
    # This band count minimises the walks across the bands plus the zig-zag inside them, which comes
    # to about a third of the band height for each item.
    bands = max(1, int(round(math.sqrt(len(items) * max(1, high - low) / (3.0 * wide)))))
    size = (high - low) / bands + 1

    def band(item):
        index = int((point(item)[along] - low) / size)
        return bands - 1 - index if from_high else index

    ordered_items = []
    rows = {}
    for item in items:
        rows.setdefault(band(item), []).append(item)
    for number in sorted(rows):
        row = sorted(rows[number], key=lambda item: (point(item)[across], str(item)))
        if number % 2:
            row.reverse()
        ordered_items += row
    return ordered_items


def serpentine(names, from_high):
    if not names:
        return []
    groups = {}
    for name in names:
        groups.setdefault(leaf[name], []).append(name)
    centres = {net: (sum(points[name][0] for name in members) // len(members),
                     sum(points[name][1] for name in members) // len(members))
               for net, members in groups.items()}
    ordered_names = []
    here = None
    for net in band_order(sorted(groups), lambda item: centres[item], from_high):
        rest = sorted(groups[net])
        if here is None:
            # The walk enters the first group at its register nearest the segment's starting band.
            here = band_order(rest, lambda item: points[item], from_high)[0]
            ordered_names.append(here)
            rest.remove(here)
            here = points[here]
        while rest:
            nearest = min(rest, key=lambda name: (wire(points[name], here), name))
            rest.remove(nearest)
            ordered_names.append(nearest)
            here = points[nearest]
    return ordered_names


def wire(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def segment_order(names, entry):
    """Walk order of a segment from entry, and the position where the walk turns back."""
    if not names:
        return [], 0
    low = min(points[name][along] for name in names)
    high = max(points[name][along] for name in names)
    from_high = abs(entry[along] - high) < abs(entry[along] - low)
    if len(names) < 64:
        return serpentine(names, from_high), len(names) // 2
    split = sorted(points[name][across] for name in names)[len(names) // 2]
    first = [name for name in names if points[name][across] < split]
    second = [name for name in names if points[name][across] >= split]
    if entry[across] >= split:
        first, second = second, first
    return serpentine(first, from_high) + serpentine(second, not from_high), len(first)


# Both ends of a chain lie in the largest domain, so that the registers on every scan port path hang
# on one clock tree, from whose mean arrival the port budgets count. The smaller domains are visited
# where the walk through the largest one turns back, at the cost of a second lockup latch for each.
chains = []
for chain in range(CHAINS):
    strip = chain_strip[chain]
    main, turn = segment_order(members[strip].get(largest, []), pin_points[chain])
    pieces = [(largest, main[:turn])]
    entry = points[main[turn - 1]] if turn else pin_points[chain]
    for name in sorted(members[strip]):
        if name != largest and members[strip][name]:
            segment, _ = segment_order(members[strip][name], entry)
            pieces.append((name, segment))
            entry = points[segment[-1]]
    pieces.append((largest, main[turn:]))
    order = []
    spans = []
    for name, segment in pieces:
        if spans and spans[-1][0] == name:
            spans[-1] = (name, spans[-1][1], spans[-1][2] + len(segment))
        elif segment:
            spans.append((name, len(order), len(order) + len(segment)))
        order += segment
    chains.append({"order": order, "spans": spans})

# A synchroniser's first stage at the chain end swaps places with the nearest flop before it.
for chain in chains:
    order = chain["order"]
    begin = chain["spans"][-1][1]
    if first_stage(block.findInst(order[-1])):
        for position in range(len(order) - 2, begin - 1, -1):
            if not first_stage(block.findInst(order[position])):
                order[position], order[-1] = order[-1], order[position]
                break

# STITCHING
master_cache = {}


def master(name):
    if name not in master_cache:
        master_cache[name] = block.getDataBase().findMaster(name)
        if master_cache[name] is None:
            sys.exit("scan stitch: no master %s" % name)
    return master_cache[name]


def output_net(inst):
    pin = inst.findITerm("QN") or inst.findITerm("Q")
    net = pin.getNet()
    if net is None:
        net = odb_net(inst.getName() + "_scan_out")
        pin.connect(net)
    return net


def odb_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        sys.exit("scan stitch: cannot create net %s" % name)
    return net


def plain_name(bterm):
    return bterm.getName().replace("[", "_").replace("]", "")


# Every switching port is buffered, so a scan port that the port buffering passed by gets its own
# buffer beside the pin.
buffer_master = os.environ.get("BUFFER_CELL", "BUFx2_ASAP7_75t_L").split()[0]
added_buffers = []


def port_buffer(bterm, input_net, output_net):
    inst = odb.dbInst_create(block, master(buffer_master), plain_name(bterm) + "_buffer")
    x, y = pin_point(bterm) or (core.xMin(), core.yMin())
    x = min(max(x, core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(y, core.yMin()), core.yMax() - inst.getMaster().getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    input_pin(inst).connect(input_net)
    inst.findITerm("Y").connect(output_net)
    added_buffers.append(inst.getName())


def scan_input_net(bterm):
    net = bterm.getNet()
    if net is None:
        net = odb_net(plain_name(bterm))
        bterm.connect(net)
    # An input buffer that drives nothing passes the port on.
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    buffered = False
    while len(loads) == 1 and buffer.match(loads[0].getInst().getMaster().getName()):
        following = loads[0].getInst().findITerm("Y").getNet()
        if following is None:
            break
        others = [iterm for iterm in following.getITerms() if iterm.isInputSignal()]
        if others and not all(buffer.match(iterm.getInst().getMaster().getName()) for iterm in others):
            break
        net = following
        loads = others
        buffered = True
    if not buffered:
        following = odb_net(plain_name(bterm) + "_buffered")
        port_buffer(bterm, net, following)
        net = following
    return net


def connect_output(bterm, net):
    """Drive a scan output from net, taking the place of the tie cell behind the port."""
    port_net = bterm.getNet()
    target_pin = None
    if port_net is not None:
        source_pin = driver(port_net)
        while source_pin is not None and buffer.match(source_pin.getInst().getMaster().getName()):
            target_pin = input_pin(source_pin.getInst())
            source_pin = driver(target_pin.getNet()) if target_pin.getNet() is not None else None
        if source_pin is not None and not tie.match(source_pin.getInst().getMaster().getName()):
            sys.exit("scan stitch: %s is driven by %s, not a tie cell" %
                     (bterm.getName(), source_pin.getInst().getName()))
    old_net = target_pin.getNet() if target_pin is not None else port_net
    if target_pin is not None:
        target_pin.disconnect()
        target_pin.connect(net)
    else:
        if port_net is not None:
            bterm.disconnect()
        port_net = odb_net(plain_name(bterm))
        bterm.connect(port_net)
        port_buffer(bterm, net, port_net)
    removed = []
    if old_net is not None:
        source_pin = driver(old_net)
        loads = [iterm for iterm in old_net.getITerms() if iterm.isInputSignal()]
        if source_pin is not None and tie.match(source_pin.getInst().getMaster().getName()) \
                and not loads and not list(old_net.getBTerms()):
            removed.append(source_pin.getInst().getName())
            odb.dbInst_destroy(source_pin.getInst())
        if not list(old_net.getITerms()) and not list(old_net.getBTerms()):
            odb.dbNet_destroy(old_net)
    return removed


lockups = []
removed_ties = []
for chain_index, chain in enumerate(chains):
    order = chain["order"]
    previous_net = scan_input_net(scan_in[chain_index])
    previous = None
    for position, name in enumerate(order):
        inst = block.findInst(name)
        if previous is not None and domain[previous.getName()] != domain[name]:
            # The latch is open while the launching clock is low, so it holds the launched bit over the
            # high phase and gives the capturing domain half a period of hold margin.
            vt = scan_flop.match(previous.getMaster().getName()).group(1)
            latch_name = "%s%d_%d" % (LOCKUP_PREFIX, chain_index, len([item for item in lockups
                                                                       if item["chain"] == chain_index]))
            latch = odb.dbInst_create(block, master("DLLx1_ASAP7_75t_" + vt), latch_name)
            x, y = previous.getLocation()
            latch.setOrient(previous.getOrient())
            latch.setLocation(x, y)
            latch.setPlacementStatus("PLACED")
            latch.findITerm("D").connect(previous_net)
            latch.findITerm("CLK").connect(previous.findITerm("CLK").getNet())
            previous_net = odb_net(latch_name + "_q")
            latch.findITerm("Q").connect(previous_net)
            lockups.append({"chain": chain_index, "name": latch_name, "position": position + 1,
                            "from": domain[previous.getName()], "to": domain[name],
                            "after": previous.getName()})
        si = inst.findITerm("SI")
        old = si.getNet()
        si.disconnect()
        si.connect(previous_net)
        if old is not None and not list(old.getITerms()) and not list(old.getBTerms()):
            odb.dbNet_destroy(old)
        previous = inst
        previous_net = output_net(inst)
    removed_ties += connect_output(scan_out[chain_index], previous_net)


# LEGALISATION
# The Tcl commands report their errors in the result, not as Python exceptions.
for command in ("detailed_placement", "check_placement -verbose"):
    status = design.evalTclString("list [catch {%s} message] $message" % command)
    if not status.startswith("0 "):
        sys.exit("scan stitch: %s failed: %s" % (command, status[2:]))


# CHECKS
# The chains are walked again from the ports on the stitched database, independently of the order above.
def scan_loads(net, depth=8):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if scan_flop.match(name) and pin == "SI":
            found.append(inst)
        elif inst.getName().startswith(LOCKUP_PREFIX) and pin == "D":
            found.append(inst)
        elif buffer.match(name) and depth > 0:
            following = inst.findITerm("Y").getNet()
            port = port_on(following, "OUTPUT") if following is not None else None
            if following is not None and (scan_loads(following, depth - 1) or
                                          (port is not None and port.getName().startswith("scan_out["))):
                found.append(inst)
    return found


visited = set()
walked = []
walked_orders = []
for chain_index in range(CHAINS):
    net = scan_in[chain_index].getNet()
    if net is None:
        errors.append("scan_in[%d] is not connected" % chain_index)
        walked.append((0, 0, None))
        continue
    length = 0
    latches = 0
    last = None
    walked_order = []
    while True:
        port = port_on(net, "OUTPUT")
        loads = scan_loads(net)
        if port is not None and port.getName().startswith("scan_out[") and not loads:
            if port.getName() != "scan_out[%d]" % chain_index:
                errors.append("chain %d ends on port %s" % (chain_index, port.getName()))
            break
        if len(loads) != 1:
            errors.append("chain %d forks or ends after %d flops at net %s (%d scan loads)" %
                          (chain_index, length, net.getName(), len(loads)))
            break
        inst = loads[0]
        if inst.getName() in visited:
            errors.append("chain %d loops at %s" % (chain_index, inst.getName()))
            break
        visited.add(inst.getName())
        if scan_flop.match(inst.getMaster().getName()):
            length += 1
            last = inst
            walked_order.append(inst.getName())
            net = inst.findITerm("QN").getNet()
        elif inst.getName().startswith(LOCKUP_PREFIX):
            latches += 1
            net = inst.findITerm("Q").getNet()
        else:
            net = inst.findITerm("Y").getNet()
        if net is None:
            errors.append("chain %d breaks after %s" % (chain_index, inst.getName()))
            break
    walked.append((length, latches, last))
    if walked_order != chains[chain_index]["order"]:
        errors.append("chain %d on the database differs from its planned order" % chain_index)
    if last is not None and first_stage(last):
        errors.append("chain %d ends on synchroniser stage %s" % (chain_index, last.getName()))

for inst in flops:
    if inst.getName() not in visited:
        errors.append("flop %s is on no chain" % inst.getName())
for index in range(CHAINS):
    for bterm in (scan_in[index], scan_out[index]):
        net = bterm.getNet()
        if net is None or (not list(net.getITerms())):
            errors.append("port %s is not connected" % bterm.getName())
    out_net = scan_out[index].getNet()
    if out_net is not None:
        source_pin = driver(out_net)
        if source_pin is None or tie.match(source_pin.getInst().getMaster().getName()):
            errors.append("port scan_out[%d] is not driven by its chain" % index)

# REPORT
# Every SDFH stores SI and drives QN, so each flop inverts once and the latches do not. A chain of n
# flops gives scan_out = scan_in delayed by n shift clocks, inverted when n is odd.
lines = []
total_wire = 0
lines.append("SCAN %d chains, %d flops, %d lockup latches, %d tie cells removed, %d port buffers added" %
             (CHAINS, len(flops), len(lockups), len(removed_ties), len(added_buffers)))
lines.append("DOMAINS " + " ".join("%s:%d" % (name, len(by_domain[name])) for name in domains))
for chain_index, chain in enumerate(chains):
    order = chain["order"]
    length, latches, _ = walked[chain_index]
    route = [pin_point(scan_in[chain_index]) or points[order[0]]] + [points[name] for name in order] + \
        [pin_point(scan_out[chain_index]) or points[order[-1]]]
    length_um = sum(wire(route[step], route[step + 1]) for step in range(len(route) - 1)) / micron
    total_wire += length_um
    polarity = "inverted" if length % 2 else "true"
    lines.append("CHAIN %d scan_in[%d] scan_out[%d] flops %d lockups %d polarity %s wire_um %.0f segments %s" %
                 (chain_index, chain_index, chain_index, length, latches, polarity, length_um,
                  ",".join("%s:%d" % (name, end - begin) for name, begin, end in chain["spans"])))
for item in lockups:
    lines.append("LOCKUP chain %d %s between positions %d and %d, %s -> %s, beside %s" %
                 (item["chain"], item["name"], item["position"] - 1, item["position"], item["from"], item["to"],
                  item["after"]))
stages = sum(1 for inst in flops if first_stage(inst))
lines.append("SYNCHRONISER first stages on chains %d, at a chain end %d" %
             (stages, sum(1 for item in walked if item[2] is not None and first_stage(item[2]))))
crossing = sum(1 for chain in chains for first, second in zip(chain["order"], chain["order"][1:])
               if leaf[first] != leaf[second])
lines.append("LINKS %d between leaf nets of %d, %d leaf nets" %
             (crossing, sum(len(chain["order"]) - 1 for chain in chains), len(set(leaf.values()))))
lengths = [item[0] for item in walked]
lines.append("LENGTH min %d max %d, Manhattan wire %.0f um" % (min(lengths), max(lengths), total_wire))
for error in errors:
    lines.append("ERROR " + error)
lines.append("RESULT " + ("FAIL %d errors" % len(errors) if errors else "PASS"))
summary = "\n".join(lines)
print(summary)

# Position 1 is the flop next to scan_in. State is the flop's stored D value against the bit shifted in.
os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
with open(report_path, "w") as handle:
    handle.write(summary + "\n")
    handle.write("ORDER chain position instance domain state\n")
    for chain_index, chain in enumerate(chains):
        for position, name in enumerate(chain["order"]):
            handle.write("ORDER %d %d %s %s %s\n" % (chain_index, position + 1, name, domain[name],
                                                      "true" if position % 2 == 0 else "inverted"))

if errors:
    sys.exit(1)
design.writeDb(target)
