# ---------------------------------------------------------------------------
# apply_swaps.py  Threshold-voltage swaps applied to a routed database
# ---------------------------------------------------------------------------

import sys

import odb

source, swaps, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def unrouted():
    return sum(1 for net in block.getNets()
               if net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire() is None
               and len(net.getITerms()) + len(net.getBTerms()) > 1)


before = unrouted()
count = 0
for line in open(swaps):
    name, master_name = line.split()
    inst = block.findInst(name)
    master = db.findMaster(master_name)
    if inst is None or master is None:
        sys.exit(f"apply_swaps: {name} or {master_name} is missing")
    old = inst.getMaster()
    if (old.getWidth(), old.getHeight()) != (master.getWidth(), master.getHeight()):
        sys.exit(f"apply_swaps: {master_name} does not fit the place of {old.getName()} ({name})")
    if not inst.swapMaster(master):
        sys.exit(f"apply_swaps: {name} refused {master_name}")
    count += 1

after = unrouted()
print(f"apply_swaps: {count} cells swapped, nets without wires {before} before and {after} after")
if after != before:
    sys.exit(1)
odb.write_db(db, target)
