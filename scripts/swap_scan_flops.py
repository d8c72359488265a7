# ---------------------------------------------------------------------------
# swap_scan_flops.py  Replace plain flops by their scan twin
# ---------------------------------------------------------------------------

import fnmatch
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
# insert_buffer appends a number to the net name that it is given, so the
# name may be a pattern that must match one net.
enable_name = os.environ.get("SCAN_NET", "scan_en")
matches = [net for net in block.getNets() if fnmatch.fnmatchcase(net.getName(), enable_name)]
if len(matches) != 1:
    sys.exit(f"swap_scan_flops: {len(matches)} nets match {enable_name}, one is needed")
enable = matches[0]

# Synchronizer stages stay plain flops, off the chains.
keep_plain = os.environ.get("SCAN_EXCLUDE", "").split()
flops = [inst for inst in block.getInsts() if inst.getMaster().getName() == plain.getName()
         and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in keep_plain)]
kept = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == plain.getName()) - len(flops)
for flop in flops:
    nets = {pin: flop.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    name = flop.getName()
    status = flop.getPlacementStatus()
    location = flop.getLocation()
    orient = flop.getOrient()
    odb.dbInst.destroy(flop)
    twin = odb.dbInst.create(block, scan, name)

    # A flop swapped after global placement keeps its place for legalization
    if status != "NONE":
        twin.setOrient(orient)
        twin.setLocation(*location)
        twin.setPlacementStatus(status)
    for pin, net in nets.items():
        if net is not None:
            twin.findITerm(pin).connect(net)
    twin.findITerm("SE").connect(enable)

left = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == plain.getName())
print(f"Swapped {len(flops)} flops from {plain.getName()} to {scan.getName()}, "
      f"{kept} synchronizer stages kept plain, {left - kept} others left")
if left != kept:
    sys.exit(1)
odb.write_db(db, target)
