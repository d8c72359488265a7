# ---------------------------------------------------------------------------
# write_scandef.py  Scan definitions traced from a stage database
# ---------------------------------------------------------------------------

import os
import re
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

segments = int(os.environ["SCAN_SEGMENTS"])
# The routed ECO may put a scan flop into another threshold voltage, so a
# scan flop is any flavor of SCAN_TO.
flavor = re.compile(r"_ASAP7_75t_(L|R|SL)$")
scan_master = flavor.sub("", os.environ["SCAN_TO"])

# Hold and repair buffers may stand between one flop's QN and the next SI,
# so the trace passes through buffers and inverters.
passing = re.compile(r"^(BUF|HB|INV)")


def successors(net, seen):
    found = []
    for term in net.getBTerms():
        if term.getIoType() == "OUTPUT":
            found.append((term.getName(), None))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if flavor.sub("", master) == scan_master and iterm.getMTerm().getName() == "SI":
            found.append((inst.getName(), inst))
        elif passing.match(master) and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += successors(output.getNet(), seen)
    return [item for item in found if item[1] is not None or item[0].startswith("scan_out")]


# ===========================================================================
# Trace
# ===========================================================================

chains = []
errors = []
for k in range(segments):
    start = block.findBTerm(f"scan_in[{k}]")
    net = start.getNet() if start else None
    if net is None:
        errors.append(f"scan_in[{k}] has no net")
        chains.append(([], None))
        continue
    order = []
    stop = None
    while True:
        found = successors(net, set())
        if len(found) != 1:
            errors.append(f"segment {k} after {len(order)} flops reaches {len(found)} scan inputs")
            break
        name, inst = found[0]
        if inst is None:
            stop = name
            break
        order.append(inst.getName())
        net = inst.findITerm("QN").getNet()
        if net is None:
            errors.append(f"segment {k} ends open at {inst.getName()}")
            break
    if stop != f"scan_out[{k}]":
        errors.append(f"segment {k} ends at {stop}, not scan_out[{k}]")
    chains.append((order, stop))

stitched = sum(len(order) for order, _ in chains)
total = sum(1 for inst in block.getInsts() if flavor.sub("", inst.getMaster().getName()) == scan_master)
if stitched != total:
    errors.append(f"{stitched} of {total} scan flops are on a segment")
lengths = [len(order) for order, _ in chains]
if max(lengths) - min(lengths) > 1:
    errors.append(f"segments are unbalanced: {lengths}")

# ===========================================================================
# Scan definitions
# ===========================================================================

# DEF SCANCHAINS syntax. Every segment is in one PARTITION, because all
# flops of the partition shift on one clock.
with open(target, "w") as out:
    out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
    out.write(f"DESIGN {block.getName()} ;\n\nSCANCHAINS {segments} ;\n")
    for k, (order, stop) in enumerate(chains):
        out.write(f"\n- segment_{k}\n  + PARTITION shift_group MAXBITS {max(lengths)}\n")
        out.write(f"  + START PIN scan_in[{k}]\n  + ORDERED\n")
        for name in order:
            out.write(f"    {name} ( IN SI ) ( OUT QN )\n")
        out.write(f"  + STOP PIN {stop} ;\n")
    out.write("\nEND SCANCHAINS\n\nEND DESIGN\n")

for k, length in enumerate(lengths):
    print(f"segment {k}: {length:5} flops")
for error in errors:
    print(f"write_scandef: {error}")
sys.exit(1 if errors else 0)
