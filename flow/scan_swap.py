import re
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# SCAN ENABLE NET
scan_enable = block.findBTerm("scan_en").getNet()
if scan_enable is None:
    scan_enable = odb.dbNet_create(block, "scan_en")
    block.findBTerm("scan_en").connect(scan_enable)

# FLOP SWAP
# Synchroniser stages stay plain flops because they are not scanned.
# SI is tied to the flop's own QN until the chains are stitched, which keeps every pin driven.
flop = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
swapped = 0
kept = 0
for inst in list(block.getInsts()):
    match = flop.match(inst.getMaster().getName())
    if not match:
        continue
    name = inst.getName()
    if "_sync_reg" in name:
        kept += 1
        continue
    twin = db.findMaster("SDFHx%s_ASAP7_75t_%s" % match.groups())
    if twin is None:
        sys.exit("scan swap: no scan twin for %s" % inst.getMaster().getName())
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, twin, name)
    for pin in ("CLK", "D", "QN"):
        if nets.get(pin) is not None:
            scan_flop.findITerm(pin).connect(nets[pin])
    output = nets.get("QN")
    if output is None:
        output = odb.dbNet_create(block, name + "_qn")
        scan_flop.findITerm("QN").connect(output)
    scan_flop.findITerm("SI").connect(output)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

print("SCAN swapped %d flops to SDFH, kept %d synchroniser flops" % (swapped, kept))
odb.write_db(db, target)
