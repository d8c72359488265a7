# ---------------------------------------------------------------------------
# swap_scan_flops.py  Replace plain flops by their scan twin
# ---------------------------------------------------------------------------

import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

plain = db.findMaster(os.environ["SCAN_FROM"])
scan = db.findMaster(os.environ["SCAN_TO"])
if plain is None or scan is None:
    sys.exit("swap_scan_flops: a flop master is missing from the libraries")

# SDFH has QN only and, with SE low, QN = !D exactly as DFFHQN does, so D,
# CLK and QN keep their nets. SI stays open until the chains are stitched.
enable = block.findNet("scan_en")
if enable is None:
    sys.exit("swap_scan_flops: the block has no scan_en net")

flops = [inst for inst in block.getInsts() if inst.getMaster().getName() == plain.getName()]
for flop in flops:
    nets = {pin: flop.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    name = flop.getName()
    odb.dbInst.destroy(flop)
    twin = odb.dbInst.create(block, scan, name)
    for pin, net in nets.items():
        if net is not None:
            twin.findITerm(pin).connect(net)
    twin.findITerm("SE").connect(enable)

left = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == plain.getName())
print(f"Swapped {len(flops)} flops from {plain.getName()} to {scan.getName()}, {left} left")
if left:
    sys.exit(1)
odb.write_db(db, target)
