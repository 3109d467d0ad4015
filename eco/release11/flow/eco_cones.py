import argparse
import ast
import gzip
import hashlib
import json
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="synthesised netlist of the released RTL")
parser.add_argument("--new", required=True, help="synthesised netlist of the patched RTL")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, for the cell functions")
parser.add_argument("--odb", required=True, help="the released database that the patch goes into")
parser.add_argument("--units", nargs="+", required=True, help="instances whose RTL the patch changes")
parser.add_argument("--work", required=True, help="folder for the solver's input and output")
parser.add_argument("--patch", required=True, help="JSON patch for flow/eco_apply.py")
parser.add_argument("--report", required=True)
args = parser.parse_args()

SEQUENTIAL = re.compile(r"^(ASYNC_)?(DFF|SDF|ICG|DLL|DHL|DLH)\w*_ASAP7_75t_\w+$|^fake")
CLOCK_PINS = {"CLK", "clk"}


def fail(message):
    print("eco cones: FAILED, " + message)
    sys.exit(1)


# LIBRARY PINS
directions = {}
for path in args.lef:
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            directions[macro] = {}
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None


# CELL FUNCTIONS
functions = {}
for path in args.lib:
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    for cell, body in re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
        for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell, {})[pin] = (compile(expression, cell + "/" + pin, "eval"),
                                                   ast.parse(expression, mode="eval").body)


# NETLISTS
# Yosys writes one cell per statement, one bit per connection and no assign.
def read_netlist(path):
    text = open(path).read()
    ports = {}
    for kind, width, names in re.findall(r"^  (input|output) (\[\d+:\d+\] )?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width.strip()[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = kind
            else:
                ports[name] = kind
    cells = {}
    for master, name, body in re.findall(r"^  (\S+) (\\\S+ |\S+) \(\n(.*?)\n  \);", text, re.M | re.S):
        if master not in directions:
            fail("%s: cell %s has no LEF macro %s" % (path, name, master))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", body):
            pins[pin] = net.strip()
        cells[name.strip()] = (master, pins)
    if "module" not in text or not cells:
        fail("%s holds no netlist" % path)
    return ports, cells


def drivers_of(cells, ports):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = ("port", port)
    return drivers


def signatures(cells, ports):
    """Structural digest of each net's cone, down to registers, macros and ports."""
    drivers = drivers_of(cells, ports)
    digest = {}

    def leaf(net):
        driver = drivers.get(net)
        if driver is None:
            return "undriven"
        name, pin = driver
        if name == "port":
            return "port " + pin
        master = cells[name][0]
        if SEQUENTIAL.match(master):
            return "sequential %s %s" % (name, pin)
        return None

    for start in list(drivers):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in digest:
                stack.pop()
                continue
            text = leaf(net)
            if text is not None:
                digest[net] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
                continue
            name, out_pin = drivers[net]
            master, pins = cells[name]
            inputs = sorted((pin, n) for pin, n in pins.items() if directions[master].get(pin) != "OUTPUT")
            pending = [n for _, n in inputs if n not in digest]
            if pending:
                stack.extend(pending)
                continue
            text = master.rsplit("_ASAP7", 1)[0] + " " + out_pin + " " + " ".join(p + "=" + digest[n] for p, n in inputs)
            digest[net] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
    return digest, drivers


def sinks_of(cells, ports):
    found = {}
    for name, (master, pins) in cells.items():
        if SEQUENTIAL.match(master):
            for pin, net in pins.items():
                if directions[master].get(pin) != "OUTPUT" and pin not in CLOCK_PINS:
                    found["%s/%s" % (name, pin)] = net
    for port, kind in ports.items():
        if kind == "output":
            found["port/" + port] = port
    return found


# RELEASED DATABASE
# The flow sizes, buffers and restructures the synthesised netlist. A net of the released netlist
# is only taken where its driver is still in the database with the same function.
import odb

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
placed = {inst.getName(): inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts()}


def odb_name(name):
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


def family(master):
    return re.sub(r"x\d*p?\d+$", "", master.rsplit("_ASAP7", 1)[0])


def kept(name, master):
    found = placed.get(odb_name(name))
    return found is not None and family(found) == family(master)


old_ports, old_cells = read_netlist(args.old)
new_ports, new_cells = read_netlist(args.new)
if old_ports != new_ports:
    fail("the ports differ")
old_digest, old_drivers = signatures(old_cells, old_ports)
new_digest, new_drivers = signatures(new_cells, new_ports)
old_sinks = sinks_of(old_cells, old_ports)
new_sinks = sinks_of(new_cells, new_ports)

# SIMULATION
# Synthesis numbers its internal objects across the whole design, so a change in one unit moves
# the mapping of others, and a different structure does not mean a different function. Both
# netlists are simulated on the same random values at every register, macro and port, in blocks of
# patterns with ones at 50%, 25%, 75% and 2% or 98%, so that wide compares against a constant are
# hit too. A sink whose cone differs in structure and in a simulated value has changed; one that
# differs in structure alone is taken as unchanged, which the sign-off's equivalence check proves.
WIDTH = 4096
MASK = (1 << WIDTH) - 1
BLOCKS = (0.5, 0.5, 0.25, 0.75, 0.02, 0.98, 0.02, 0.98)


def leaf_value(key):
    generator = random.Random(hashlib.sha1(key.encode()).hexdigest())
    value = 0
    size = WIDTH // len(BLOCKS)
    for index, ones in enumerate(BLOCKS):
        block = generator.getrandbits(size) if ones == 0.5 else \
            sum(1 << bit for bit in range(size) if generator.random() < ones)
        value |= block << (index * size)
    return value


def simulate(cells, ports, drivers):
    values = {}
    for start in list(drivers):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = drivers.get(net)
            name, pin = driver if driver else ("undriven", net)
            if name == "port" or name == "undriven" or SEQUENTIAL.match(cells[name][0]):
                values[net] = leaf_value("%s %s" % (name, pin))
                stack.pop()
                continue
            master, pins = cells[name]
            inputs = {p: n for p, n in pins.items() if directions[master].get(p) != "OUTPUT"}
            pending = [n for n in inputs.values() if n not in values]
            if pending:
                stack.extend(pending)
                continue
            function = functions.get(master, {}).get(pin)
            if function is None:
                fail("no function for %s/%s" % (master, pin))
            scope = {p: values[n] for p, n in inputs.items()}
            values[net] = eval(function[0], {"__builtins__": {}}, scope) & MASK
            stack.pop()
    return values


old_values = simulate(old_cells, old_ports, old_drivers)
new_values = simulate(new_cells, new_ports, new_drivers)


def value(values, net):
    return values.get(net, leaf_value("undriven " + net))


# CHANGED SINKS
# A register, clock gate or macro input, or an output port. The patch may add or remove none of
# them, since the clock tree and the scan chains are frozen.
added = sorted(set(new_sinks) - set(old_sinks))
removed = sorted(set(old_sinks) - set(new_sinks))
if added or removed:
    fail("sinks added %s, removed %s" % (added[:10], removed[:10]))
restructured = [s for s in new_sinks if new_digest.get(new_sinks[s]) != old_digest.get(old_sinks[s])]
differ = {s for s in restructured if value(new_values, new_sinks[s]) != value(old_values, old_sinks[s])}


# A function can only change where its cone reads a register of a patched unit, or the sink is in
# one. Such sinks that simulate alike are proved alike, or found to differ, by the solver.
def in_unit(name):
    return any(name.lstrip("\\").startswith(unit + ".") for unit in args.units)


def reaches_unit(cells, drivers):
    found = {}
    for start in list(drivers):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in found:
                stack.pop()
                continue
            driver = drivers.get(net)
            name, pin = driver if driver else ("undriven", net)
            if name in ("port", "undriven") or SEQUENTIAL.match(cells[name][0]):
                found[net] = name not in ("port", "undriven") and in_unit(name)
                stack.pop()
                continue
            master, pins = cells[name]
            inputs = [n for p, n in pins.items() if directions[master].get(p) != "OUTPUT"]
            pending = [n for n in inputs if n not in found]
            if pending:
                stack.extend(pending)
                continue
            found[net] = any(found[n] for n in inputs)
            stack.pop()
    return found


new_reach = reaches_unit(new_cells, new_drivers)
suspects = sorted(s for s in restructured if s not in differ and
                  (in_unit(s.split("/")[0]) or new_reach.get(new_sinks[s], False)))


def smt_cones(cells, drivers, nets, prefix, symbols, lines, done):
    def term(node, scope):
        if isinstance(node, ast.UnaryOp):
            return "(not %s)" % term(node.operand, scope)
        if isinstance(node, ast.BinOp):
            op = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return "(%s %s %s)" % (op, term(node.left, scope), term(node.right, scope))
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        return scope[node.id]

    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if (prefix, net) in done:
                stack.pop()
                continue
            driver = drivers.get(net)
            name, pin = driver if driver else ("undriven", net)
            if name in ("port", "undriven") or SEQUENTIAL.match(cells[name][0]):
                key = "%s %s" % (name, pin)
                if key not in symbols:
                    symbols[key] = "leaf%d" % len(symbols)
                    lines.append("(declare-const %s Bool)" % symbols[key])
                done[(prefix, net)] = symbols[key]
                stack.pop()
                continue
            master, pins = cells[name]
            inputs = {p: n for p, n in pins.items() if directions[master].get(p) != "OUTPUT"}
            pending = [n for n in inputs.values() if (prefix, n) not in done]
            if pending:
                stack.extend(pending)
                continue
            symbol = "%s%d" % (prefix, len(done))
            scope = {p: done[(prefix, n)] for p, n in inputs.items()}
            lines.append("(define-fun %s () Bool %s)" % (symbol, term(functions[master][pin][1], scope)))
            done[(prefix, net)] = symbol
            stack.pop()


def solve(pairs, name):
    """For each (old net, new net) pair: unsat when the two are equal, sat when not, or unknown."""
    symbols = {}
    lines = ["(set-option :timeout 20000)"]
    done = {}
    smt_cones(old_cells, old_drivers, [old for old, _ in pairs], "o", symbols, lines, done)
    smt_cones(new_cells, new_drivers, [new for _, new in pairs], "n", symbols, lines, done)
    for old, new in pairs:
        lines += ["(push)", "(assert (not (= %s %s)))" % (done[("o", old)], done[("n", new)]), "(check-sat)", "(pop)"]
    query = "%s/%s.smt2" % (args.work, name)
    open(query, "w").write("\n".join(lines) + "\n")
    answer = subprocess.run(["z3", query], capture_output=True, text=True, timeout=3600).stdout.split()
    if len(answer) != len(pairs) or any(a not in ("sat", "unsat", "unknown") for a in answer):
        fail("the solver gave %d answers for %d pairs: %s" % (len(answer), len(pairs), " ".join(answer[:10])))
    return answer


undecided = []
if suspects:
    answer = solve([(old_sinks[s], new_sinks[s]) for s in suspects], "eco1_suspects")
    for sink, result in zip(suspects, answer):
        if result == "sat":
            differ.add(sink)
        elif result == "unknown":
            differ.add(sink)
            undecided.append(sink)
changed = sorted(differ)
if not changed:
    fail("no register, gate, macro or port input changed")

# NAMED NETS DRIVEN ANEW
# Synthesis keeps the names of the nets between units. Where such a net changed function, the new
# function can drive the released net in place: its loads, buffers and wires stay, and only the
# logic behind it is new. A net is so taken when the solver proves that, with the new function on
# it, every sink that reads it in the released netlist equals the patched netlist. A changed sink
# so mended needs no cone of its own. Released nets behind a net driven anew change function, so
# none of them is taken for new logic.
GENERATED = re.compile(r"^_\d+_$")
CARE_OR = "OR2x2_ASAP7_75t_L"
CARE_AND = "AND2x2_ASAP7_75t_L"
CARE_INVERTER = "INVx1_ASAP7_75t_L"
old_loads = {}
for name, (master, pins) in old_cells.items():
    if SEQUENTIAL.match(master):
        continue
    for pin, net in pins.items():
        if directions[master].get(pin) != "OUTPUT":
            old_loads.setdefault(net, set()).add(name)
sinks_by_net = {}
for sink, net in old_sinks.items():
    sinks_by_net.setdefault(net, []).append(sink)


def fanout(starts):
    """Released nets behind the given nets, and the sinks that read any of them."""
    nets = set()
    stack = list(starts)
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        for name in old_loads.get(net, ()):
            master, pins = old_cells[name]
            stack += [n for p, n in pins.items() if directions[master].get(p) == "OUTPUT"]
    return nets, sorted({s for n in nets for s in sinks_by_net.get(n, ())})


def combinational(cells, drivers, net):
    driver = drivers.get(net)
    return driver is not None and driver[0] != "port" and not SEQUENTIAL.match(cells[driver[0]][0])


block_nets = {}
for net in database.getChip().getBlock().getNets():
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    if len(drivers) == 1:
        block_nets[net.getName()] = drivers[0].getInst().getName()
named = sorted(n for n in old_drivers if not GENERATED.match(n) and n in new_drivers
               and combinational(old_cells, old_drivers, n) and combinational(new_cells, new_drivers, n)
               and new_reach.get(n, False) and old_digest.get(n) != new_digest.get(n)
               and kept(old_drivers[n][0], old_cells[old_drivers[n][0]][0])
               and block_nets.get(odb_name(n)) == odb_name(old_drivers[n][0]))
named_differ = [n for n in named if value(old_values, n) != value(new_values, n)]
named_alike = [n for n in named if n not in named_differ]
if named_alike:
    for net, result in zip(named_alike, solve([(n, n) for n in named_alike], "eco1_named")):
        if result != "unsat":
            named_differ.append(net)


def solve_cut(cuts, sinks, name):
    """For each sink: unsat when the released cone, with the cut nets driven by their new functions,
    equals the patched netlist's."""
    symbols = {}
    lines = ["(set-option :timeout 20000)"]
    done = {}
    smt_cones(new_cells, new_drivers, sorted(cuts) + [new_sinks[s] for s in sinks], "n", symbols, lines, done)
    for net in cuts:
        done[("c", net)] = done[("n", net)]
    smt_cones(old_cells, old_drivers, [old_sinks[s] for s in sinks], "c", symbols, lines, done)
    for sink in sinks:
        lines += ["(push)", "(assert (not (= %s %s)))" % (done[("c", old_sinks[sink])], done[("n", new_sinks[sink])]),
                  "(check-sat)", "(pop)"]
    query = "%s/%s.smt2" % (args.work, name)
    open(query, "w").write("\n".join(lines) + "\n")
    answer = subprocess.run(["z3", query], capture_output=True, text=True, timeout=3600).stdout.split()
    if len(answer) != len(sinks) or any(a not in ("sat", "unsat", "unknown") for a in answer):
        fail("the solver gave %d answers for %d sinks: %s" % (len(answer), len(sinks), " ".join(answer[:10])))
    return dict(zip(sinks, answer))


# A cut that breaks a sink which did not change is dropped, with every cut behind which that sink
# lies, and so is a cut that mends no changed sink; the rest is proved again until nothing moves.
cuts = set(named_differ)
mended = set()
cut_rounds = 0
while cuts:
    cut_rounds += 1
    _, reached = fanout(cuts)
    answer = solve_cut(cuts, reached, "eco1_cuts_%d" % cut_rounds)
    broken = [s for s in reached if answer[s] != "unsat" and s not in differ]
    mended = {s for s in reached if answer[s] == "unsat" and s in differ}
    keep = set()
    for net in cuts:
        _, own = fanout([net])
        if not any(s in broken for s in own) and any(s in mended for s in own):
            keep.add(net)
    if keep == cuts:
        break
    cuts = keep
    mended = set()
cut_nets, _ = fanout(cuts)
changed_at_sinks = [s for s in changed if s not in mended]

# NEW LOGIC
# The new cones are walked back from the changed sinks. A net whose cone the released netlist
# already has is taken from there, by the name of that net and its driver in the database.
# A net whose simulated values the released netlist has on an informative net (ones in between
# 1% and 99% of the patterns) is taken from there as well.
by_digest = {}
for net, digest in old_digest.items():
    if net not in cut_nets:
        by_digest.setdefault(digest, net)
by_value = {}
for net, bits in old_values.items():
    ones = bin(bits).count("1")
    if WIDTH // 100 < ones < WIDTH - WIDTH // 100 and old_drivers.get(net, ("port",))[0] != "port" \
            and net not in cut_nets:
        by_value.setdefault(bits, net)

# A net taken by its simulated values alone must be proved equal by the solver too, since the
# patterns may miss a rare condition (a TB_DIVIDER of exactly 1). A net that fails is built anew.
def walk(refused, starts):
    new_nets = {}
    reused = {}
    logic = {}
    by_values = {}
    stack = list(starts)
    while stack:
        net = stack.pop()
        if net in new_nets or net in reused:
            continue
        driver = new_drivers.get(net)
        if driver is None:
            fail("net %s of the new cone has no driver" % net)
        name, pin = driver
        if name == "port":
            reused[net] = {"port": pin}
            continue
        master, pins = new_cells[name]
        if SEQUENTIAL.match(master):
            if odb_name(name) not in placed:
                fail("register or macro %s is not in %s" % (name, args.odb))
            reused[net] = {"inst": name, "pin": pin}
            continue
        old_net = by_digest.get(new_digest[net])
        if old_net is None and net not in refused:
            old_net = by_value.get(new_values.get(net))
            if old_net is not None:
                by_values[net] = old_net
        old_driver = old_drivers.get(old_net, ("port", None)) if old_net is not None else ("port", None)
        if old_driver[0] != "port" and kept(old_driver[0], old_cells[old_driver[0]][0]):
            reused[net] = {"net": old_net, "driver": old_driver[0], "pin": old_driver[1]}
            continue
        by_values.pop(net, None)
        new_nets[net] = "eco1_net_%d" % len(new_nets)
        logic[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) != "OUTPUT":
                stack.append(input_net)
    return new_nets, reused, logic, by_values


refused = set()
proved = set()
rounds = 0


def build(starts):
    global rounds
    while True:
        new_nets, reused, logic, by_values = walk(refused, starts)
        unproved = sorted((old, new) for new, old in by_values.items() if (old, new) not in proved)
        if not unproved:
            return new_nets, reused, logic, by_values
        rounds += 1
        for (old, new), result in zip(unproved, solve(unproved, "eco1_reuse_%d" % rounds)):
            if result == "unsat":
                proved.add((old, new))
            else:
                refused.add(new)


new_nets, reused, logic, by_values = build([new_sinks[s] for s in changed_at_sinks] + sorted(cuts))


# CONDITIONS AT THE SINK
# A changed sink whose new function equals the released one wherever some net p of its new cone is
# 0, and equals a constant v wherever p is 1, takes p ? v : (its released input) from one gate
# beside it. The released cone then stays, and only p's cone is new. Candidates are screened on the
# simulated patterns and each taken one is proved by the solver; the smallest set of conditions
# that covers the most sinks is taken, and a sink with none keeps its whole new cone.
def new_cone(net, inside):
    found = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in found or net not in inside:
            continue
        found.add(net)
        master, pins = new_cells[new_drivers[net][0]]
        stack += [n for p, n in pins.items() if directions[master].get(p) != "OUTPUT"]
    return found


care_options = {}
screened = []
for sink in changed_at_sinks:
    old_bits = value(old_values, old_sinks[sink])
    new_bits = value(new_values, new_sinks[sink])
    for net in sorted(new_cone(new_sinks[sink], new_nets)):
        if net == new_sinks[sink]:
            continue
        bits = value(new_values, net)
        if bits in (0, MASK) or ~bits & (old_bits ^ new_bits) & MASK:
            continue
        for constant in (0, 1):
            if bits & (new_bits ^ (MASK if constant else 0)) == 0:
                screened.append((sink, net, constant))
if screened:
    symbols = {}
    lines = ["(set-option :timeout 20000)"]
    done = {}
    smt_cones(old_cells, old_drivers, sorted({old_sinks[s] for s, _, _ in screened}), "o", symbols, lines, done)
    smt_cones(new_cells, new_drivers, sorted({new_sinks[s] for s, _, _ in screened} | {n for _, n, _ in screened}),
              "n", symbols, lines, done)
    for sink, net, constant in screened:
        o, n, p = done[("o", old_sinks[sink])], done[("n", new_sinks[sink])], done[("n", net)]
        lines += ["(push)", "(assert (or (and (not %s) (not (= %s %s))) (and %s (not (= %s %s)))))" % (
            p, o, n, p, n, "true" if constant else "false"), "(check-sat)", "(pop)"]
    query = "%s/eco1_care.smt2" % args.work
    open(query, "w").write("\n".join(lines) + "\n")
    answer = subprocess.run(["z3", query], capture_output=True, text=True, timeout=3600).stdout.split()
    if len(answer) != len(screened) or any(a not in ("sat", "unsat", "unknown") for a in answer):
        fail("the solver gave %d answers for %d conditions" % (len(answer), len(screened)))
    for (sink, net, constant), result in zip(screened, answer):
        if result == "unsat":
            care_options.setdefault(net, {})[sink] = constant
care = {}
cost = {net: len(new_cone(net, new_nets)) for net in care_options}
while True:
    left = {net: {s: v for s, v in sinks.items() if s not in care} for net, sinks in care_options.items()}
    left = {net: sinks for net, sinks in left.items() if sinks}
    if not left:
        break
    net = min(left, key=lambda n: (-len(left[n]), cost[n], n))
    for sink, constant in left[net].items():
        care[sink] = (net, constant)
conditions = sorted({net for net, _ in care.values()})
whole = [s for s in changed_at_sinks if s not in care]
new_nets, reused, logic, by_values = build([new_sinks[s] for s in whole] + sorted(cuts) + conditions)

cells = []
for index, (name, (master, pins)) in enumerate(sorted(logic.items())):
    connections = {}
    for pin, net in pins.items():
        if net in new_nets:
            connections[pin] = {"new": new_nets[net]}
        elif net in reused:
            connections[pin] = reused[net]
        elif directions[master].get(pin) == "OUTPUT":
            new_nets[net] = "eco1_net_%d" % len(new_nets)
            connections[pin] = {"new": new_nets[net]}
        else:
            fail("input %s/%s is on no known net" % (name, pin))
    cells.append({"name": "eco1_cell_%d" % index, "synth_name": name, "master": master, "pins": connections})

sinks = []
for sink in whole:
    name, pin = sink.rsplit("/", 1)
    net = new_sinks[sink]
    source = {"new": new_nets[net]} if net in new_nets else reused[net]
    sinks.append({"inst": name, "pin": pin, "source": source})


def source_of(net):
    return {"new": new_nets[net]} if net in new_nets else reused[net]


inverted = {}
for sink in sorted(care):
    net, constant = care[sink]
    condition = source_of(net)
    if not constant:
        if net not in inverted:
            inverted[net] = "eco1_care_not_%d" % len(inverted)
            cells.append({"name": "eco1_care_inv_%d" % len(inverted), "synth_name": None, "master": CARE_INVERTER,
                          "pins": {"A": condition, "Y": {"new": inverted[net]}}})
        condition = {"new": inverted[net]}
    output = "eco1_care_net_%d" % len(sinks)
    cells.append({"name": "eco1_care_%d" % len(sinks), "synth_name": None,
                  "master": CARE_OR if constant else CARE_AND,
                  "pins": {"A": {"sink": sink}, "B": condition, "Y": {"new": output}}})
    name, pin = sink.rsplit("/", 1)
    sinks.append({"inst": name, "pin": pin, "source": {"new": output}})

drives = []
for net in sorted(cuts):
    if net not in new_nets:
        fail("the new function of %s is a released net, which this ECO does not handle" % net)
    name, pin = old_drivers[net]
    drives.append({"net": net, "driver": name, "pin": pin, "source": {"new": new_nets[net]}})

json.dump({"cells": cells, "sinks": sinks, "drives": drives}, open(args.patch, "w"), indent=1)
lines = ["sinks %d, of which %d differ in structure and %d in function" % (len(new_sinks), len(restructured), len(changed))]
lines.append("sinks that reach a patched unit and simulate alike, given to the solver %d" % len(suspects))
lines.append("  left undecided, and patched %d" % len(undecided))
lines.append("changed sinks %d" % len(changed))
lines += ["  " + s for s in changed]
lines.append("named nets between units whose function changed %d, driven anew %d, in %d rounds" % (
    len(named_differ), len(cuts), cut_rounds))
lines += ["  " + n for n in sorted(cuts)]
lines.append("changed sinks mended by them %d, patched at the sink %d" % (len(mended), len(changed_at_sinks)))
lines.append("conditions proved at the sink %d, taken %d for %d sinks, whole new cones %d" % (
    sum(len(v) for v in care_options.values()), len(conditions), len(care), len(whole)))
lines += ["  %s: %s when %s" % (s, care[s][1], care[s][0]) for s in sorted(care)]
lines.append("new cells %d" % len(cells))
lines.append("nets taken from the released netlist %d, of which %d by simulated values, proved equal" % (
    sum(1 for r in reused.values() if "net" in r), len(by_values)))
lines.append("nets refused after the solver found them different %d, in %d rounds" % (len(refused), rounds))
lines.append("register, gate and macro outputs read %d" % sum(1 for r in reused.values() if "inst" in r))
lines.append("ports read %d" % sum(1 for r in reused.values() if "port" in r))
open(args.report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
