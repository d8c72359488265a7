# ---------------------------------------------------------------------------
# eco_census.py  ECO changes against the released database
# ---------------------------------------------------------------------------

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True, help="routed database of the release")
parser.add_argument("--eco", required=True, help="routed database after the ECO")
parser.add_argument("--endpoint", action="append", required=True, help="changed register pin, as INSTANCE/PIN")
parser.add_argument("--fill", default="FILLER", help="name prefix of fill cells")
parser.add_argument("--plant", action="store_true", help="move one connection outside the cones in memory")
args = parser.parse_args()


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def connections(inst):
    return {iterm.getMTerm().getName(): (iterm.getNet().getName() if iterm.getNet() else None)
            for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")}


def fan_in(block, endpoints):
    """Combinational cells in the fan-in of register pins, up to state."""
    cells = set()
    stack = []
    for endpoint in endpoints:
        name, pin = endpoint.rsplit("/", 1)
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"census: {name} is not in {block.getName()}")
        stack.append(inst.findITerm(pin).getNet())
    while stack:
        net = stack.pop()
        if net is None:
            continue
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isSequential() or master.getType() != "CORE" or inst.getName() in cells:
                continue
            cells.add(inst.getName())
            stack.extend(other.getNet() for other in inst.getITerms()
                         if other.isInputSignal() and other.getNet() is not None
                         and other.getNet().getSigType() == "SIGNAL")
    return cells


released = load(args.released)
eco = load(args.eco)

# ===========================================================================
# Cells
# ===========================================================================

before = {inst.getName(): inst for inst in released.getInsts()}
after = {inst.getName(): inst for inst in eco.getInsts()}
figures = {}
problems = []


def is_fill(name, inst):
    return inst.getMaster().getName().startswith(args.fill)


for kind in ("logic", "fill"):
    added = [name for name, inst in after.items() if name not in before and is_fill(name, inst) == (kind == "fill")]
    removed = [name for name, inst in before.items() if name not in after and is_fill(name, inst) == (kind == "fill")]
    resized = [name for name, inst in after.items() if name in before and is_fill(name, inst) == (kind == "fill")
               and inst.getMaster().getName() != before[name].getMaster().getName()]
    moved = [name for name, inst in after.items() if name in before and is_fill(name, inst) == (kind == "fill")
             and (inst.getLocation() != before[name].getLocation() or inst.getOrient() != before[name].getOrient())]
    figures[kind] = (added, removed, resized, moved)

# ===========================================================================
# Netlist against the changed cones
# ===========================================================================

old_cone = fan_in(released, args.endpoint)
new_cone = fan_in(eco, args.endpoint)

if args.plant:
    victim = next(inst for inst in eco.getInsts()
                  if inst.getMaster().getName().startswith("NAND2") and inst.getName() not in new_cone)
    first, second = victim.findITerm("A"), victim.findITerm("B")
    first_net, second_net = first.getNet(), second.getNet()
    first.disconnect()
    second.disconnect()
    first.connect(second_net)
    second.connect(first_net)
    print(f"census: planted a pin swap on {victim.getName()}")

added, removed, resized, moved = figures["logic"]
for name in added:
    if name not in new_cone:
        problems.append(f"added cell {name} is outside the new cones")
for name in removed:
    if name not in old_cone:
        problems.append(f"removed cell {name} is outside the released cones")
for name in resized + moved:
    if name not in new_cone:
        problems.append(f"cell {name} changed outside the new cones")

endpoint_pins = {tuple(endpoint.rsplit("/", 1)) for endpoint in args.endpoint}
for name, inst in after.items():
    if name not in before or is_fill(name, inst) or name in new_cone:
        continue
    old_pins = connections(before[name])
    for pin, net in connections(inst).items():
        if (name, pin) in endpoint_pins:
            continue
        if old_pins.get(pin) == net:
            continue
        problems.append(f"{name}/{pin} moved from net {old_pins.get(pin)} to {net}")

# ===========================================================================
# Report
# ===========================================================================

print(f"{'endpoints':28s}{' '.join(args.endpoint)}")
print(f"{'released cone cells':28s}{len(old_cone):8d}")
print(f"{'new cone cells':28s}{len(new_cone):8d}")
for kind in ("logic", "fill"):
    added, removed, resized, moved = figures[kind]
    print(f"{kind + ' cells added':28s}{len(added):8d}")
    print(f"{kind + ' cells removed':28s}{len(removed):8d}")
    print(f"{kind + ' cells resized':28s}{len(resized):8d}")
    print(f"{kind + ' cells moved':28s}{len(moved):8d}")
for name in sorted(figures["logic"][0]):
    print(f"{'added':28s}{name} {after[name].getMaster().getName()}")
for name in sorted(figures["logic"][1]):
    print(f"{'removed':28s}{name} {before[name].getMaster().getName()}")
for problem in problems:
    print(f"census: {problem}")
if problems:
    sys.exit(f"census: {len(problems)} changes outside the changed cones")
print("census: every change lies in the changed cones")
