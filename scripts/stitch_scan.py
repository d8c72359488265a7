# ---------------------------------------------------------------------------
# stitch_scan.py  Partition scan segments stitched by location
# ---------------------------------------------------------------------------

import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

segments = int(os.environ["SCAN_SEGMENTS"])
band = round(float(os.environ["SCAN_BAND"]) * dbu)
scan_master = os.environ["SCAN_TO"]

# ===========================================================================
# Flops by strip
# ===========================================================================

# The flops are cut into one strip a segment, west to east, with equal
# counts, so the segments are balanced to one flop. scan_in and scan_out
# bits stand west to east on the north edge in the same order.
flops = [inst for inst in block.getInsts() if inst.getMaster().getName() == scan_master]
if len(flops) < segments:
    sys.exit(f"stitch_scan: {len(flops)} {scan_master} flops for {segments} segments")


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


flops.sort(key=lambda inst: center(inst)[0])
strips = [flops[len(flops) * k // segments:len(flops) * (k + 1) // segments] for k in range(segments)]

# ===========================================================================
# Order within a strip
# ===========================================================================

# Each segment starts and ends at the north edge beside its pins: down the
# west half of its strip and back up the east half. Each half is walked in
# bands of a few rows, alternating west and east within the bands.


def serpentine(members, southward):
    bands = {}
    for inst in members:
        x, y = center(inst)
        bands.setdefault((core.yMax() - y) // band, []).append((x, y, inst))
    order = []
    keys = sorted(bands) if southward else sorted(bands, reverse=True)
    for turn, key in enumerate(keys):
        row = sorted(bands[key], key=lambda item: (item[0], item[1]), reverse=bool(turn % 2))
        order += [item[2] for item in row]
    return order


# A port register never ends a segment, because the wire to scan_out
# would load its functional output. The last other flop moves to the end.


def reaches_port(net, depth):
    if net is None:
        return False
    if net.getBTerms():
        return True
    for iterm in net.getITerms():
        load = iterm.getInst()
        if not iterm.isInputSignal() or load.getMaster().getName()[:3] not in ("BUF", "INV"):
            continue
        if load.isDoNotTouch() or depth > 1 and reaches_port(load.findITerm("Y").getNet(), depth - 1):
            return True
    return False


def drives_port(inst):
    return reaches_port(inst.findITerm("QN").getNet(), 3)


chains = []
for strip in strips:
    half = len(strip) // 2
    order = serpentine(strip[:half], True) + serpentine(strip[half:], False)
    last = max(index for index, inst in enumerate(order) if not drives_port(inst))
    order.append(order.pop(last))
    chains.append(order)

# ===========================================================================
# Scan output tie
# ===========================================================================

# The RTL ties every scan_out bit low through one tie cell. The tie goes,
# and each bit gets a net of its own.
scan_out = [block.findBTerm(f"scan_out[{k}]") for k in range(segments)]
scan_in = [block.findBTerm(f"scan_in[{k}]") for k in range(segments)]
if None in scan_out or None in scan_in:
    sys.exit("stitch_scan: a scan_in or scan_out bit is missing from the partition")

ties = set()
for term in scan_out:
    net = term.getNet()
    if net is None:
        continue
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName().startswith("TIE"):
            ties.add(iterm.getInst().getName())
        else:
            sys.exit(f"stitch_scan: {term.getName()} is driven by {iterm.getInst().getName()}, not a tie")
    term.disconnect()
for name in ties:
    inst = block.findInst(name)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
            leftover = iterm.getNet()
            iterm.disconnect()
            if not leftover.getITerms() and not leftover.getBTerms():
                odb.dbNet.destroy(leftover)
    odb.dbInst.destroy(inst)

# ===========================================================================
# Stitching
# ===========================================================================

# Every scan port gets a dont_touch buffer at its pin, like the other
# ports. On the way out a free driver beside the last flop takes the long
# wire to the pin, so repair can size and split it.
buffer_master = db.findMaster(os.environ["DRIVER_CELL"])
supplies = {"VDD": block.findNet("VDD"), "VSS": block.findNet("VSS")}


def add_buffer(name, x, y, source, sink, kept):
    buffer = odb.dbInst.create(block, buffer_master, name)
    buffer.findITerm("A").connect(source)
    buffer.findITerm("Y").connect(sink)
    for pin, net in supplies.items():
        buffer.findITerm(pin).connect(net)
    x = max(core.xMin(), min(core.xMax() - buffer_master.getWidth(), x))
    y = max(core.yMin(), min(core.yMax() - buffer_master.getHeight(), y))
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    buffer.setDoNotTouch(kept)


def new_net(name):
    return block.findNet(name) or odb.dbNet.create(block, name)


for k, chain in enumerate(chains):
    port_net = scan_in[k].getNet() or new_net(f"scan_in[{k}]")
    if scan_in[k].getNet() is None:
        scan_in[k].connect(port_net)
    pin = scan_in[k].getBPins()[0].getBBox()
    previous = new_net(f"scan_in_{k}_buffered")
    add_buffer(f"scan_in_buffer_{k}", pin.xMin(), core.yMax(), port_net, previous, True)

    for position, flop in enumerate(chain):
        flop.findITerm("SI").connect(previous)
        output = flop.findITerm("QN")
        if output.getNet() is None:
            output.connect(new_net(f"scan_chain_{k}_{position}"))
        previous = output.getNet()

    x, y = center(chain[-1])
    wire = new_net(f"scan_out_{k}_wire")
    add_buffer(f"scan_out_driver_{k}", x, y, previous, wire, False)
    out_net = new_net(f"scan_out[{k}]")
    scan_out[k].connect(out_net)
    pin = scan_out[k].getBPins()[0].getBBox()
    add_buffer(f"scan_out_buffer_{k}", pin.xMin(), core.yMax(), wire, out_net, True)

# ===========================================================================
# Summary
# ===========================================================================

for k, chain in enumerate(chains):
    length = 0
    for first, second in zip(chain, chain[1:]):
        (x1, y1), (x2, y2) = center(first), center(second)
        length += abs(x1 - x2) + abs(y1 - y2)
    print(f"segment {k}: {len(chain):5} flops, {length / dbu:8.1f} um flop to flop")
print(f"stitched {sum(len(chain) for chain in chains)} flops into {segments} segments, {len(ties)} tie removed")
odb.write_db(db, target)
