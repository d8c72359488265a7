# ---------------------------------------------------------------------------
# stitch_top_scan.py  Top scan chains through the partitions' segments
# ---------------------------------------------------------------------------

import os
import re
import sys

import odb

from scan_groups import center, clock_group, partition_bits

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

chains = 16
groups = 4
segments = 4
scan_flop = re.compile(r"^SDFH")
partition_master = os.environ["PARTITION"]
latch_master = db.findMaster(os.environ["LOCKUP_CELL"])
buffer_master = db.findMaster(os.environ["DRIVER_CELL"])
if latch_master is None or buffer_master is None:
    sys.exit("stitch_top_scan: the lockup latch or port buffer master is missing")

# ===========================================================================
# Sinks by group
# ===========================================================================

flops = {group: [] for group in range(groups)}
for inst in block.getInsts():
    if not scan_flop.match(inst.getMaster().getName()):
        continue
    group = clock_group(inst.findITerm("CLK"))
    if group is None:
        sys.exit(f"stitch_top_scan: {inst.getName()} is on no shift group clock")
    flops[group].append(inst)

partitions = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != partition_master:
        continue
    index = int(re.search(r"(\d+)$", inst.getName()).group(1))
    group = clock_group(inst.findITerm("clk"))
    if group != index // 2:
        sys.exit(f"stitch_top_scan: {inst.getName()} is on group {group}, planned {index // 2}")
    partitions[index] = inst
if sorted(partitions) != list(range(2 * groups)):
    sys.exit(f"stitch_top_scan: partitions {sorted(partitions)} found, eight planned")

bits = partition_bits(os.environ["QUAD_SCANDEF"]) if os.environ.get("QUAD_SCANDEF") else {}
segment_bits = [bits.get(k, 0) for k in range(segments)]

# ===========================================================================
# Chain plan
# ===========================================================================

# Chain c = 4g + j starts with top flops of group g, passes segment j of
# one partition of group g and segment j of one partition of the paired
# group g^1, and ends with top flops of that group. Groups 0 and 1 pair
# over u_quad0 to u_quad3, and groups 2 and 3 over u_quad4 to u_quad7, so
# every hop between partitions spans two partitions at most. A chain from
# an even group passes to the next later group through a lockup latch,
# and one from an odd group passes to the earlier group directly. Pairing
# group 3 with group 0 instead put a 500 um hop on the chains, which the
# functional timing of the scan inputs at 800 ps could not carry.


def next_group(group):
    return group ^ 1


def first_partition(group):
    return 2 * group if group % 2 == 0 else 2 * group + 1


def second_partition(group):
    return 2 * group + 2 if group % 2 == 0 else 2 * group - 1


# Each group's flops are split in halves, west half at the start of the
# chains that start there and east half at the end of those that end
# there, so every chain of a pair holds the same number of top flops.
counts = [len(flops[group]) for group in range(groups)]


def split(members, parts):
    return [members[len(members) * k // parts:len(members) * (k + 1) // parts] for k in range(parts)]


heads, tails = {}, {}
for group in range(groups):
    members = sorted(flops[group], key=lambda inst: center(inst))
    half = len(members) // 2
    for j, part in enumerate(split(members[:half], segments)):
        heads[segments * group + j] = part
    for j, part in enumerate(split(members[half:], segments)):
        tails[segments * next_group(group) + j] = part

# ===========================================================================
# Ties of the RTL
# ===========================================================================

# The RTL ties the partitions' scan inputs and the top's scan outputs low,
# the outputs through their port buffers. Those ties and buffers go, and
# every link gets a net of its own. An input buffer that the port got
# with no load goes as well.


def drop_if_unused(net):
    loads = [term for term in net.getITerms() if term.isInputSignal()] + list(net.getBTerms())
    if loads:
        return
    for term in list(net.getITerms()):
        inst = term.getInst()
        master = inst.getMaster().getName()
        if master.startswith("TIE"):
            term.disconnect()
            if all(other.getNet() is None or other.getNet().getSigType() != "SIGNAL" for other in inst.getITerms()):
                odb.dbInst.destroy(inst)
        elif master.startswith("BUF"):
            source = inst.findITerm("A").getNet()
            odb.dbInst.destroy(inst)
            if source is not None:
                drop_if_unused(source)
        else:
            sys.exit(f"stitch_top_scan: {net.getName()} is driven by {inst.getName()}, not a tie or buffer")
    odb.dbNet.destroy(net)


def release(term):
    net = term.getNet()
    if net is None:
        return
    term.disconnect()
    drop_if_unused(net)


scan_in = [block.findBTerm(f"scan_in[{c}]") for c in range(chains)]
scan_out = [block.findBTerm(f"scan_out[{c}]") for c in range(chains)]
if None in scan_in or None in scan_out:
    sys.exit("stitch_top_scan: a scan port is missing")
for term in scan_out:
    release(term)
for inst in partitions.values():
    for k in range(segments):
        release(inst.findITerm(f"scan_in[{k}]"))
        if inst.findITerm(f"scan_out[{k}]").getNet() is not None:
            sys.exit(f"stitch_top_scan: {inst.getName()}/scan_out[{k}] is already connected")

# ===========================================================================
# Stitching
# ===========================================================================

supplies = {"VDD": block.findNet("VDD"), "VSS": block.findNet("VSS")}


def new_net(name):
    return block.findNet(name) or odb.dbNet.create(block, name)


def place(inst, x, y):
    x = max(core.xMin(), min(core.xMax() - inst.getMaster().getWidth(), x))
    y = max(core.yMin(), min(core.yMax() - inst.getMaster().getHeight(), y))
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def add_cell(master, name, pins, x, y):
    inst = odb.dbInst.create(block, master, name)
    for pin, net in list(pins.items()) + list(supplies.items()):
        inst.findITerm(pin).connect(net)
    place(inst, x, y)
    return inst


def pin_center(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        return center(iterm.getInst())
    return x, y


def walk(flops_in_order, previous, chain, tag):
    for position, flop in enumerate(flops_in_order):
        flop.findITerm("SI").connect(previous)
        output = flop.findITerm("QN")
        if output.getNet() is None:
            output.connect(new_net(f"scan_chain_{chain}_{tag}_{position}"))
        previous = output.getNet()
    return previous


def enter(partition, k, previous):
    partition.findITerm(f"scan_in[{k}]").connect(previous)
    output = partition.findITerm(f"scan_out[{k}]")
    net = new_net(f"scan_{partition.getName()}_{k}")
    output.connect(net)
    return net


latches = []
for chain in range(chains):
    group, j = divmod(chain, segments)

    # Port buffer kept at the pin, as for every other port
    release(scan_in[chain])
    port_net = new_net(f"scan_in[{chain}]")
    scan_in[chain].connect(port_net)
    pin = scan_in[chain].getBPins()[0].getBBox()
    previous = new_net(f"scan_in_{chain}_buffered")
    buffer = add_cell(buffer_master, f"scan_in_buffer_{chain}", {"A": port_net, "Y": previous},
                      core.xMin(), pin.yMin())
    buffer.setDoNotTouch(True)

    previous = walk(heads[chain], previous, chain, "head")

    first = partitions[first_partition(group)]
    previous = enter(first, j, previous)

    # Lockup latch beside the first partition's output pin, on its clock
    if next_group(group) > group:
        latched = new_net(f"scan_lockup_{chain}_q")
        x, y = pin_center(first.findITerm(f"scan_out[{j}]"))
        latch = add_cell(latch_master, f"scan_lockup_{chain}",
                         {"CLK": first.findITerm("clk").getNet(), "D": previous, "Q": latched},
                         x, y + round(1.0 * dbu))
        latches.append(latch)
        previous = latched

    second = partitions[second_partition(group)]
    previous = enter(second, j, previous)
    previous = walk(tails[chain], previous, chain, "tail")

    # A free driver takes the long wire to the pin, so repair can split it
    if tails[chain]:
        x, y = center(tails[chain][-1])
    else:
        x, y = pin_center(second.findITerm(f"scan_out[{j}]"))
    wire = new_net(f"scan_out_{chain}_wire")
    add_cell(buffer_master, f"scan_out_driver_{chain}", {"A": previous, "Y": wire}, x, y)
    out_net = new_net(f"scan_out[{chain}]")
    scan_out[chain].connect(out_net)
    pin = scan_out[chain].getBPins()[0].getBBox()
    buffer = add_cell(buffer_master, f"scan_out_buffer_{chain}", {"A": wire, "Y": out_net},
                      core.xMin(), pin.yMin())
    buffer.setDoNotTouch(True)

# ===========================================================================
# Summary
# ===========================================================================

lengths = []
for chain in range(chains):
    group, j = divmod(chain, segments)
    length = len(heads[chain]) + len(tails[chain]) + 2 * segment_bits[j]
    lengths.append(length)
    print(f"chain {chain:2}: group {group} to {next_group(group)}, {len(heads[chain]):4} + {len(tails[chain]):4} "
          f"top flops, u_quad{first_partition(group)}/{j} and u_quad{second_partition(group)}/{j}, "
          f"{'lockup' if next_group(group) > group else 'no lockup'}, {length} bits")
print(f"top flops by group: {counts}, {sum(counts)} in all, {len(latches)} lockup latches")
if segment_bits[0]:
    print(f"chain lengths {min(lengths)} to {max(lengths)}")
odb.write_db(db, target)
