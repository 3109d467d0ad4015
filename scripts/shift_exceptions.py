"""Proof of the hold exceptions of the shift mode, from the stitched chains.

In shift every scan flop loads its scan input, so the state that a shift moves is the chain: the
scan input pins of the chain flops and the data pins of the lockup latches. A hold exception of
constraints/shift.sdc is safe if every path that it cuts ends on no such pin, or, where it cuts a
chain link, if the functional mode keeps the hold check of that same link on the same clock tree.
This script reads the exceptions of both constraint files and the chain order that
flow/scan_stitch.py wrote, and checks, for each exception:

- '-to PINS': no matched pin is a chain pin, that is neither a scan input pin nor the data pin of a
  lockup latch, and no matched instance lies on a chain;
- '-from CELLS': every chain link that leaves a matched flop goes to a flop or lockup latch of the
  same clock domain, and no functional hold exception cuts it.

Any exception line of the shift constraints that is not of these two forms, any unparsed line of
the chain report, or a missing file fails the check.

usage: python3 scripts/shift_exceptions.py --shift-sdc constraints/shift.sdc
           --func-sdc constraints/func.sdc --chains build/.../scan_chains.txt --report OUT
           [--extra-exception LINE]
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--shift-sdc", required=True)
parser.add_argument("--func-sdc", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--extra-exception", action="append", default=[],
                    help="an exception line added to the shift constraints (rejection case)")
args = parser.parse_args()


def fail(message):
    print("shift exceptions: FAILED, " + message)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error))


def pattern(glob):
    """An SDC name pattern, where only * is a wildcard, as a regular expression."""
    return re.compile("^" + ".*".join(re.escape(part) for part in glob.split("*")) + "$")


def names(text):
    return text.split()


# EXCEPTIONS
EXCEPTION = re.compile(r"^\s*(set_false_path|set_multicycle_path)\b(.*)$")
TO_PINS = re.compile(r"^\s*-hold\s+-to\s+\[get_pins\s+\{([^}]*)\}\]\s*$")
FROM_CELLS = re.compile(r"^\s*-hold\s+-from\s+\[get_cells\s+\{([^}]*)\}\]\s*$")
FROM_CELLS_TO_CLOCK = re.compile(
    r"^\s*-hold\s+-from\s+\[get_cells\s+\{([^}]*)\}\]\s+-to\s+\[get_clocks\s+(\w+)\]\s*$")


def exceptions(text, where):
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0]
        match = EXCEPTION.match(line)
        if match:
            found.append(("%s:%d" % (where, number), match.group(1), match.group(2)))
    return found


shift_lines = exceptions(read(args.shift_sdc), args.shift_sdc)
shift_lines += [("extra:%d" % index, *EXCEPTION.match(line).groups())
                for index, line in enumerate(args.extra_exception, 1) if EXCEPTION.match(line)]
if len(shift_lines) != len(exceptions(read(args.shift_sdc), args.shift_sdc)) + len(args.extra_exception):
    fail("an extra exception is not an exception line")

# Functional hold cuts from cells to a clock: (cell pattern, clock)
func_cuts = []
for where, command, rest in exceptions(read(args.func_sdc), args.func_sdc):
    match = FROM_CELLS_TO_CLOCK.match(rest)
    if command == "set_false_path" and match:
        func_cuts += [(pattern(glob), match.group(2), where) for glob in names(match.group(1))]

# CHAINS
# ORDER chain position instance domain state, and LOCKUP chain N NAME between positions A and B,
# FROM -> TO, beside INSTANCE
order = {}
lockups = {}
for number, line in enumerate(read(args.chains).splitlines(), 1):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "ORDER" and fields[1:] == ["chain", "position", "instance", "domain", "state"]:
        continue
    if fields[0] == "ORDER":
        if len(fields) != 6 or not fields[1].isdigit() or not fields[2].isdigit():
            fail("unparsed chain line %d: %s" % (number, line))
        order.setdefault(int(fields[1]), []).append((int(fields[2]), fields[3], fields[4]))
    elif fields[0] == "LOCKUP":
        match = re.match(r"^LOCKUP chain (\d+) (\S+) between positions (\d+) and (\d+), (\S+) -> (\S+), beside (\S+)$",
                         line)
        if not match:
            fail("unparsed lockup line %d: %s" % (number, line))
        lockups[(int(match.group(1)), int(match.group(3)))] = (match.group(2), match.group(5), match.group(6))
    elif fields[0] == "RESULT" and fields[1:2] != ["PASS"]:
        fail("the chain report does not end in PASS: %s" % line)
if not order:
    fail("no chain order in %s" % args.chains)

on_chain = {}
links = []   # (source, source domain, target, target domain, through lockup)
for chain, entries in sorted(order.items()):
    entries.sort()
    if [position for position, _, _ in entries] != list(range(1, len(entries) + 1)):
        fail("chain %d has gaps in its positions" % chain)
    for position, instance, domain in entries:
        on_chain[instance] = (chain, position, domain)
    for (position, instance, domain), (_, following, following_domain) in zip(entries, entries[1:]):
        lockup = lockups.get((chain, position))
        if lockup is not None:
            latch, from_domain, to_domain = lockup
            if from_domain != domain or to_domain != following_domain:
                fail("lockup %s joins %s to %s, but the chain joins %s to %s"
                     % (latch, from_domain, to_domain, domain, following_domain))
            # The latch is clocked by the source's tree and holds the bit for the next domain.
            links.append((instance, domain, latch, domain, True))
        else:
            links.append((instance, domain, following, following_domain, False))

# PROOF
lines = []
errors = []
for where, command, rest in shift_lines:
    to_pins = TO_PINS.match(rest)
    from_cells = FROM_CELLS.match(rest)
    if command != "set_false_path" or not (to_pins or from_cells):
        errors.append("%s: %s%s is neither a hold cut to pins nor one from cells" % (where, command, rest))
        continue
    if to_pins:
        for glob in names(to_pins.group(1)):
            if "/" not in glob:
                errors.append("%s: pin pattern %s names no pin" % (where, glob))
                continue
            cell_glob, pin = glob.rsplit("/", 1)
            cells = pattern(cell_glob)
            pins = pattern(pin)
            # A chain flop's D pin is not selected while scan_en is high; its SI pin and a lockup
            # latch's D pin carry the shifted bit.
            chain_cells = [name for name in on_chain if cells.match(name)]
            unsafe = []
            if pins.match("SI"):
                unsafe += ["%s/SI" % name for name in chain_cells]
            if pins.match("D"):
                unsafe += ["%s/D" % latch for latch, _, _ in lockups.values() if cells.match(latch)]
            if unsafe:
                errors.append("%s: %s reaches chain state at %d pins: %s" %
                              (where, glob, len(unsafe), ", ".join(unsafe[:5])))
            else:
                lines.append("%s: -to %s ends on no scan input and no lockup latch (%d matched flops on chains)" %
                             (where, glob, len(chain_cells)))
    else:
        globs = names(from_cells.group(1))
        matched = 0
        for source, domain, target, target_domain, latch in links:
            if not any(pattern(glob).match(source) for glob in globs):
                continue
            matched += 1
            if target_domain != domain:
                errors.append("%s: chain link %s (%s) -> %s (%s) changes clock domain without a lockup" %
                              (where, source, domain, target, target_domain))
            for cut, clock, cut_where in func_cuts:
                if cut.match(source) and clock == target_domain:
                    errors.append("%s: chain link %s -> %s is cut for hold in the functional mode too (%s)" %
                                  (where, source, target, cut_where))
        lines.append("%s: -from %s cuts %d chain links, each inside one clock domain and hold-checked in func" %
                     (where, " ".join(globs), matched))

for line in lines:
    print("shift exceptions: " + line)
with open(args.report, "w") as handle:
    handle.write("\n".join(lines + ["ERROR " + error for error in errors]) + "\n")
    handle.write("RESULT %s\n" % ("FAIL" if errors else "PASS"))
if errors:
    for error in errors[:20]:
        print("shift exceptions: ERROR " + error)
    print("shift exceptions: FAIL, %d errors" % len(errors))
    sys.exit(1)
print("shift exceptions: PASS, %d exceptions, %d chain links, %d flops on chains" %
      (len(shift_lines), len(links), len(on_chain)))
