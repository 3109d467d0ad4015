import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--swap-to-slvt", type=float, default=0.0, metavar="PERCENT",
                    help="move this share of the cells to their SLVT masters in memory, before the count")
parser.add_argument("--slvt-lef", help="SLVT cell LEF, needed with --swap-to-slvt")
arguments = parser.parse_args()


def fail(message):
    print("vt share: FAILED, " + message)
    sys.exit(1)


if not os.path.isfile(arguments.odb):
    fail("missing database " + arguments.odb)
db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(arguments.odb + " holds no block")
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# FLAVOURS
# Taps and fillers draw no standby leakage that the limit is about, so only logic cells are counted.
FLAVOUR = re.compile(r".+_ASAP7_75t_(R|L|SL|SRAM)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM Vt"}
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL]
if not cells:
    fail(arguments.odb + " holds no standard cell")

# TEST INPUT
# A share of the cells, spread evenly, takes the SLVT master of the same name, so that a block over
# the limit can be shown without writing a database.
swapped = 0
if arguments.swap_to_slvt:
    if not arguments.slvt_lef or not os.path.isfile(arguments.slvt_lef):
        fail("missing SLVT LEF %s" % arguments.slvt_lef)
    odb.read_lef(db, arguments.slvt_lef)
    quota = 0.0
    for inst in cells:
        quota += arguments.swap_to_slvt / 100
        if quota < 1:
            continue
        quota -= 1
        name = re.sub(r"_(R|L)$", "_SL", inst.getMaster().getName())
        master = db.findMaster(name)
        if master is not None and inst.swapMaster(master):
            swapped += 1

# COUNT
counts = {}
areas = {}
for inst in cells:
    master = inst.getMaster()
    match = FLAVOUR.fullmatch(master.getName())
    if match is None:
        fail("cannot read the threshold flavour of %s (%s)" % (master.getName(), inst.getName()))
    flavour = NAMES[match.group(1)]
    counts[flavour] = counts.get(flavour, 0) + 1
    areas[flavour] = areas.get(flavour, 0.0) + master.getWidth() * master.getHeight() / micron / micron
total = len(cells)
total_area = sum(areas.values())

# RESULT
LIMIT = 35.0
slvt = 100.0 * counts.get("SLVT", 0) / total
passed = slvt <= LIMIT
lines = []
for flavour in ("RVT", "LVT", "SLVT") + (("SRAM Vt",) if "SRAM Vt" in counts else ()):
    count = counts.get(flavour, 0)
    note = "(limit %.0f%% of cells) %s" % (LIMIT, "PASS" if passed else "MISS") if flavour == "SLVT" else ""
    lines.append("vt share: %-7s %7d cells %6.2f%% of cells, %6.2f%% of cell area %s"
                 % (flavour, count, 100.0 * count / total, 100.0 * areas.get(flavour, 0.0) / total_area, note))

os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as report:
    report.write("Threshold flavours of %s\n" % arguments.odb)
    report.write("%d logic cells, %.1f um2, macros, taps and fillers excluded\n" % (total, total_area))
    if swapped:
        report.write("Test input: %d cells moved to SLVT masters in memory\n" % swapped)
    report.write("\n")
    for line in lines:
        report.write(line + "\n")

for line in lines:
    print(line)
print("vt share: %s, see %s" % ("passed" if passed else "FAILED, SLVT over %.0f%%" % LIMIT, arguments.report))
sys.exit(0 if passed else 1)
