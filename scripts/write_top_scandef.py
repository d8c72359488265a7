# ---------------------------------------------------------------------------
# write_top_scandef.py  Top scan definitions traced from a stage database
# ---------------------------------------------------------------------------

import os
import re
import sys

import odb

from scan_groups import clock_group, partition_bits

plant = "--plant" in sys.argv
source, target = [word for word in sys.argv[1:] if word != "--plant"][:2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

chains = 16
scan_flop = re.compile(r"^SDFH")
latch_cell = re.compile(r"^DLL")
passing = re.compile(r"^(BUF|HB|INV)")
partition_master = os.environ["PARTITION"]
bits = partition_bits(os.environ["QUAD_SCANDEF"])

# A planted fault for the check itself: the first lockup latch is taken
# out and its input net joined straight to its output's loads.
if plant:
    latch = next(inst for inst in block.getInsts() if latch_cell.match(inst.getMaster().getName()))
    source_net = latch.findITerm("D").getNet()
    loads = [term for term in latch.findITerm("Q").getNet().getITerms() if term.isInputSignal()]
    # The latch's clock net is a held tree net, which refuses the change.
    for term in latch.getITerms():
        if term.getNet() is not None:
            term.getNet().setDoNotTouch(False)
    odb.dbInst.destroy(latch)
    for term in loads:
        term.disconnect()
        term.connect(source_net)
    print("planted: one lockup latch removed from its chain")

# ===========================================================================
# Trace
# ===========================================================================

# Each element is (instance, input pin, output pin, bits, group). Buffers,
# hold cells and inverters on the way are passed through.


def next_elements(net, seen):
    found = []
    for term in net.getBTerms():
        if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out"):
            found.append(("PIN", term.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if scan_flop.match(master) and pin == "SI":
            found.append(("FLOP", inst))
        elif latch_cell.match(master) and pin == "D":
            found.append(("LATCH", inst))
        elif master == partition_master and pin.startswith("scan_in"):
            found.append(("SEGMENT", iterm))
        elif passing.match(master) and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += next_elements(output.getNet(), seen)
    return found


errors = []
traced = []
for chain in range(chains):
    port = block.findBTerm(f"scan_in[{chain}]")
    net = port.getNet() if port else None
    elements = []
    stop = None
    while net is not None:
        found = next_elements(net, set())
        if len(found) != 1:
            errors.append(f"chain {chain} after {len(elements)} elements reaches {len(found)} scan inputs")
            break
        kind, item = found[0]
        if kind == "PIN":
            stop = item
            break
        if kind == "FLOP":
            elements.append((item.getName(), "SI", "QN", 1, clock_group(item.findITerm("CLK"))))
            net = item.findITerm("QN").getNet()
        elif kind == "LATCH":
            elements.append((item.getName(), "D", "Q", 0, clock_group(item.findITerm("CLK"))))
            net = item.findITerm("Q").getNet()
        else:
            inst = item.getInst()
            segment = int(re.search(r"\[(\d+)\]", item.getMTerm().getName()).group(1))
            elements.append((inst.getName(), f"scan_in[{segment}]", f"scan_out[{segment}]", bits[segment],
                             clock_group(inst.findITerm("clk"))))
            net = inst.findITerm(f"scan_out[{segment}]").getNet()
    if stop != f"scan_out[{chain}]":
        errors.append(f"chain {chain} ends at {stop}, not scan_out[{chain}]")
    traced.append(elements)

# ===========================================================================
# Rules
# ===========================================================================

# A chain may pass to the next later group only through a lockup latch of
# the launching group, and to an earlier group directly. Every scan flop
# and every partition segment is on exactly one chain.
for chain, elements in enumerate(traced):
    for (name, _, _, _, group), (next_name, _, _, _, next_group) in zip(elements, elements[1:]):
        if group is None or next_group is None:
            errors.append(f"chain {chain}: {name} or {next_name} is on no shift group")
        elif next_group == group:
            continue
        elif next_group == group + 1:
            if not latch_cell.match(block.findInst(name).getMaster().getName()):
                errors.append(f"chain {chain}: {name} (group {group}) feeds {next_name} (group {next_group}) "
                              "without a lockup latch")
        elif next_group > group:
            errors.append(f"chain {chain}: {name} skips from group {group} to {next_group}")
    for (name, _, _, _, group), (next_name, _, _, _, next_group) in zip(elements, elements[1:]):
        inst = block.findInst(name)
        if latch_cell.match(inst.getMaster().getName()) and next_group != group + 1:
            errors.append(f"chain {chain}: lockup latch {name} does not feed the next later group")

flops = [inst.getName() for inst in block.getInsts() if scan_flop.match(inst.getMaster().getName())]
on_chains = [name for elements in traced for (name, pin, _, _, _) in elements if pin == "SI"]
if sorted(flops) != sorted(on_chains):
    errors.append(f"{len(on_chains)} chain positions for {len(flops)} top scan flops")
segments = [(name, pin) for elements in traced for (name, pin, _, _, _) in elements if pin.startswith("scan_in")]
partitions = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == partition_master]
expected = sorted((name, f"scan_in[{k}]") for name in partitions for k in sorted(bits))
if sorted(segments) != expected:
    errors.append(f"{len(segments)} partition segments on the chains, {len(expected)} exist")

lengths = [sum(element[3] for element in elements) for elements in traced]
if lengths and max(lengths) - min(lengths) > 0.02 * max(lengths):
    errors.append(f"chains are unbalanced: {min(lengths)} to {max(lengths)} bits")

# ===========================================================================
# Scan definitions
# ===========================================================================

# DEF SCANCHAINS syntax. A partition segment is one element with its bit
# count. The comment at the end of each element gives its shift group.
with open(target, "w") as out:
    out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
    out.write(f"DESIGN {block.getName()} ;\n\nSCANCHAINS {chains} ;\n")
    for chain, elements in enumerate(traced):
        out.write(f"\n- chain_{chain}\n  + PARTITION shift_groups MAXBITS {max(lengths)}\n")
        out.write(f"  + START PIN scan_in[{chain}]\n  + ORDERED\n")
        for name, pin_in, pin_out, count, group in elements:
            extra = f" + BITS {count}" if pin_in.startswith("scan_in") else ""
            kind = " lockup" if pin_in == "D" else ""
            out.write(f"    {name} ( IN {pin_in} ) ( OUT {pin_out} ){extra} # group {group}{kind}\n")
        out.write(f"  + STOP PIN scan_out[{chain}] ;\n")
    out.write("\nEND SCANCHAINS\n\nEND DESIGN\n")

for chain, elements in enumerate(traced):
    latches = sum(1 for element in elements if element[1] == "D")
    groups = sorted({element[4] for element in elements if element[4] is not None})
    print(f"chain {chain:2}: {lengths[chain]:5} bits, {len(elements):4} elements, groups {groups}, "
          f"{latches} lockup latch{'es' if latches != 1 else ''}")
for error in errors:
    print(f"write_top_scandef: {error}")
sys.exit(1 if errors else 0)
