import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--config", default="flow/config.mk")
arguments = parser.parse_args()


def fail(message):
    print("utilization: FAILED, " + message)
    sys.exit(1)


for path in (arguments.odb, arguments.config):
    if not os.path.isfile(path):
        fail("missing input " + path)

# PLANNED START
planned = None
for line in open(arguments.config):
    match = re.match(r"^\s*CORE_UTILIZATION\s*[?:]?=\s*(\S*)\s*$", line)
    if match:
        try:
            planned = float(match.group(1))
        except ValueError:
            fail("cannot read CORE_UTILIZATION in %s: %s" % (arguments.config, line.strip()))
if planned is None:
    fail("%s sets no CORE_UTILIZATION" % arguments.config)

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(arguments.odb + " holds no block")
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# AREAS
# Fillers and decaps take space that placement left over, so they are not counted as used.
core = block.getCoreArea()
core_area = core.dx() * core.dy() / micron / micron
if core_area <= 0:
    fail("%s has no core area" % arguments.odb)
cells = 0.0
macros = 0.0
count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    size = master.getWidth() * master.getHeight() / micron / micron
    if master.isBlock():
        macros += size
        count += 1
    elif master.getType() != "CORE_SPACER":
        cells += size
if cells == 0:
    fail("%s holds no standard cell" % arguments.odb)
utilization = 100 * (cells + macros) / core_area

# RESULT
lines = [
    "utilization: %.1f%% of %.1f um2 core, with %.1f um2 of standard cells and %.1f um2 in %d macros (informative)"
    % (utilization, core_area, cells, macros, count),
    "utilization: the floorplan starts at %.0f%% (CORE_UTILIZATION)" % (100 * planned),
]
os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as report:
    report.write("Utilization of %s\n" % arguments.odb)
    report.write("Standard cells include taps and exclude fillers and decaps.\n\n")
    for line in lines:
        report.write(line + "\n")
for line in lines:
    print(line)
