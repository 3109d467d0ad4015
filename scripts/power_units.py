import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

MACRO_GROUPS = [("u_acquisition.u_ring.", "macros: ring"), ("u_code_memory.", "macros: code memory"),
                ("u_acquisition.u_power.", "macros: power unit"), ("u_tracking.", "macros: tracking state")]
ACQUISITION = ("u_acquisition.u_fft", "u_acquisition.u_code", "u_acquisition.u_power", "u_acquisition.u_detector",
               "u_acquisition.u_ring", "u_acquisition.u_lanes", "u_acquisition")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
DOMAINS = ("core_clk", "adc_clk", "fab_clk", "ref_clk")


def fail(message):
    print("power units: FAILED, " + message)
    sys.exit(1)


def unit_of(name):
    parts = name.split(".")
    if parts[0] in ("u_acquisition", "u_tracking") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top"


# GROUPS
# Synthesis flattens the logic: registers and gates keep their unit's name, the other cells do not.
def group_of(name, cell):
    if cell.startswith("fake"):
        for prefix, group in MACRO_GROUPS:
            if name.startswith(prefix):
                return group
        fail("macro %s belongs to no group" % name)
    if name.startswith(("clkbuf_", "sram_clock_buffer")) or name.endswith("_clk_root"):
        for domain in DOMAINS:
            if domain in name:
                return "tree: " + domain
        return "tree: SRAM buffers (release 1.1)"
    if re.search(r"(g_macro\[\d+\]\.u_(sram|ring|power)|u_state_[ab])\.u_(clock|read|write)_gate\.u_icg$", name):
        return "tree: SRAM gates"
    if cell.startswith(SEQUENTIAL):
        unit = unit_of(name)
        if unit in ACQUISITION:
            return "registers and gates: acquisition, gated around a search"
        if unit in ("u_acquisition.u_frontend", "u_acquisition.u_search_control"):
            return "registers and gates: front end and search control"
        return "registers and gates: tracking, loop filter, fabric and control"
    return "other standard cells"


try:
    rows = list(csv.DictReader(open(arguments.instances), delimiter="\t"))
except OSError as error:
    fail(str(error))
if not rows or "total_w" not in rows[0]:
    fail("%s has no instance rows with total_w" % arguments.instances)
power = collections.defaultdict(float)
count = collections.Counter()
units = collections.defaultdict(float)
for row in rows:
    try:
        watts = float(row["total_w"])
    except (TypeError, ValueError):
        fail("unparsed power %r of %s" % (row.get("total_w"), row.get("instance")))
    group = group_of(row["instance"], row["cell"])
    power[group] += watts * 1e3
    count[group] += 1
    if group.startswith("registers"):
        units[unit_of(row["instance"])] += watts * 1e3

lines = ["%-62s %9s %8s" % ("group", "mW", "cells")]
for group in sorted(power):
    lines.append("%-62s %9.3f %8d" % (group, power[group], count[group]))
lines.append("%-62s %9.3f %8d" % ("instances in all (no specification macro figures)", sum(power.values()), len(rows)))
lines.append("")
lines.append("%-62s %9s" % ("registers and gates by unit", "mW"))
for unit, watts in sorted(units.items(), key=lambda item: -item[1]):
    lines.append("%-62s %9.3f" % (unit, watts))
open(arguments.report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
