# ---------------------------------------------------------------------------
# place_pins.py  Partition pins by edge, bus and data flow
# ---------------------------------------------------------------------------

import os
import re
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()

layer = tech.findLayer(os.environ["PIN_LAYER"])
length = round(float(os.environ["PIN_LENGTH"]) * dbu)
width = layer.getWidth()
die = block.getDieArea()
core = block.getCoreArea()

# ===========================================================================
# Ports by edge
# ===========================================================================

# Each name in the lists is a scalar port or a bus, and buses keep their
# bit order from west to east.
signal_ports = {term.getName(): term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def expand(groups):
    ports = []
    for group in groups:
        members = [name for name in signal_ports if name == group or re.fullmatch(re.escape(group) + r"\[\d+\]", name)]
        if not members:
            sys.exit(f"place_pins: {group} matches no port")
        ports += sorted(members, key=bit_index)
    return ports


edges = {"north": expand(os.environ["PINS_NORTH"].split()), "south": expand(os.environ["PINS_SOUTH"].split())}
assigned = edges["north"] + edges["south"]
unplanned = sorted(set(signal_ports) - set(assigned))
if unplanned:
    sys.exit(f"place_pins: no edge planned for {' '.join(unplanned)}")
if len(assigned) != len(set(assigned)):
    sys.exit("place_pins: a port is planned on two edges")

# ===========================================================================
# Free tracks
# ===========================================================================

# Pins go on tracks that no supply strap of the same layer covers, so each
# one leaves the edge straight into the core.
grid = block.findTrackGrid(layer)
tracks = [x for x in grid.getGridX() if core.xMin() <= x - width // 2 and x + width // 2 <= core.xMax()]
clearance = layer.getSpacing() + width // 2
blocked = []
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() == layer:
                blocked.append((box.xMin() - clearance, box.xMax() + clearance))
free = [x for x in tracks if not any(low < x < high for low, high in blocked)]

# ===========================================================================
# Pins
# ===========================================================================

for edge, ports in edges.items():
    if len(ports) > len(free):
        sys.exit(f"place_pins: {len(ports)} pins on the {edge} edge, but only {len(free)} free tracks")
    step = len(free) / len(ports)
    for index, name in enumerate(ports):
        x = free[int((index + 0.5) * step)]
        if edge == "north":
            y_low, y_high = die.yMax() - length, die.yMax()
        else:
            y_low, y_high = die.yMin(), die.yMin() + length
        term = signal_ports[name]
        for old in list(term.getBPins()):
            odb.dbBPin.destroy(old)
        pin = odb.dbBPin_create(term)
        odb.dbBox_create(pin, layer, x - width // 2, y_low, x + width // 2, y_high)
        pin.setPlacementStatus("FIRM")
    print(f"{edge:<6} {len(ports):4} pins on {layer.getName()} at {(free[-1] - free[0]) / len(ports) / dbu:.3f} um mean pitch")

odb.write_db(db, target)
