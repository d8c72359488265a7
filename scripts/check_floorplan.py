# ---------------------------------------------------------------------------
# check_floorplan.py  Placed partition against its floorplan settings
# ---------------------------------------------------------------------------

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--settings", required=True)
args, _ = parser.parse_known_args()


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^([A-Z_][A-Z0-9_]*)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


settings = read_settings(args.settings)
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
faults = []


def fault(message):
    faults.append(message)


def um(value):
    return value / dbu


def as_rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


# ===========================================================================
# Utilization
# ===========================================================================

# Cells, taps and macros over the core. The core is sized for the routed
# partition, so the placed design leaves BACKEND_ROOM_PCT points for the
# clock tree and hold buffers, and may stand up to UTILIZATION_TOL above.
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
utilization = 100.0 * used / (core.dx() * core.dy())
target = float(settings["CORE_UTILIZATION"])
tolerance = float(settings["UTILIZATION_TOL"])
room = float(settings["BACKEND_ROOM_PCT"])
if target != 54:
    fault(f"CORE_UTILIZATION is {target:g} %, the specification's figure is 54 %")
if not target - room - tolerance <= utilization <= target + tolerance:
    fault(f"utilization {utilization:.1f} % is outside {target - room - tolerance:g} to {target + tolerance:g} %")
print(f"placed utilization {utilization:.1f} %")

# ===========================================================================
# Macros
# ===========================================================================

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
halo_x, halo_y = (round(float(value) * dbu) for value in settings["MACRO_HALO"].split())
lanes = int(settings["LANES"])
lane_width = core.dx() // lanes
order = settings["MACROS"].split()
grid = tech.getManufacturingGrid()
if len(macros) != 2 * lanes:
    fault(f"{len(macros)} macros, {2 * lanes} planned")

for inst in macros:
    name = inst.getName()
    box = as_rect(inst.getBBox())
    if inst.getOrient() != settings["MACRO_ORIENT"]:
        fault(f"macro {name} is {inst.getOrient()}, planned {settings['MACRO_ORIENT']}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fault(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
    if box[0] < core.xMin() or box[1] < core.yMin() or box[2] > core.xMax() or box[3] > core.yMax():
        fault(f"macro {name} leaves the core")
    if box[0] % grid or box[1] % grid:
        fault(f"macro {name} is off the manufacturing grid")
    halo = inst.getHalo()
    if halo is None or (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) != (halo_x, halo_y, halo_x, halo_y):
        fault(f"macro {name} lacks its halo of {settings['MACRO_HALO']} um")
    lane = (box[0] - core.xMin()) // lane_width
    lane_east = core.xMin() + (lane + 1) * lane_width
    if not 0 <= lane_east - halo_x - box[2] < round(0.054 * dbu):
        fault(f"macro {name} is not at the east edge of lane {lane}")
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"]
    if any(pin.xMin() != box[0] for pin in pins):
        fault(f"macro {name} has signal pins off its west edge")
    halo_box = as_rect(inst.getTransformedHalo())
    for row in block.getRows():
        if overlap(as_rect(row.getBBox()), halo_box):
            fault(f"row {row.getName()} runs into the halo of {name}")
            break
    for other in macros:
        if other is not inst and overlap(as_rect(other.getBBox()), box):
            fault(f"macros {name} and {other.getName()} overlap")

columns = {}
for inst in macros:
    columns.setdefault(inst.getBBox().xMin(), []).append(inst)
for x, column in columns.items():
    names = [inst.getMaster().getName() for inst in sorted(column, key=lambda inst: -inst.getBBox().yMin())]
    if names != order:
        fault(f"column at x {um(x):.3f} um holds {' '.join(names)} from north, planned {' '.join(order)}")

# Each column keeps a band for hold buffers on its pin side, filled no
# further than HOLD_BAND_DENSITY by placement.
density = float(settings["HOLD_BAND_DENSITY"])
bands = list(block.getBlockages())
for x, column in columns.items():
    band = [item for item in bands if item.getBBox().xMax() == x - halo_x]
    if not band:
        fault(f"column at x {um(x):.3f} um has no hold band")
        continue
    band_rect = as_rect(band[0].getBBox())
    filled = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            filled += overlap(as_rect(inst.getBBox()), band_rect)
    share = filled / overlap(band_rect, band_rect)
    if share > density + 0.05:
        fault(f"hold band at x {um(band_rect[0]):.3f} um is {100 * share:.0f} % full, limit {100 * density:.0f} %")

# ===========================================================================
# Pins
# ===========================================================================

# Each listed name is a port or a bus, and the pins follow the list from
# west to east on their edge.
pin_layer = settings["PIN_LAYER"]
signal_terms = {term.getName(): term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


planned = set()
for edge, key in (("north", "PINS_NORTH"), ("south", "PINS_SOUTH")):
    edge_y = die.yMax() if edge == "north" else die.yMin()
    last_x = None
    for group in settings[key].split():
        members = sorted((name for name in signal_terms if name == group or re.fullmatch(re.escape(group) + r"\[\d+\]", name)), key=bit_index)
        if not members:
            fault(f"{group} names no port")
        for name in members:
            planned.add(name)
            boxes = [box for pin in signal_terms[name].getBPins() for box in pin.getBoxes()]
            if len(boxes) != 1:
                fault(f"pin {name} has {len(boxes)} shapes")
                continue
            box = boxes[0]
            if box.getTechLayer().getName() != pin_layer:
                fault(f"pin {name} is on {box.getTechLayer().getName()}, planned {pin_layer}")
            if edge_y not in (box.yMin(), box.yMax()):
                fault(f"pin {name} is not on the {edge} edge")
            if last_x is not None and box.xMin() <= last_x:
                fault(f"pin {name} is out of order on the {edge} edge")
            last_x = box.xMin()

for name in sorted(set(signal_terms) - planned):
    fault(f"pin {name} has no planned edge")

# ===========================================================================
# Routing layers and supply pins
# ===========================================================================

bottom, top = settings["ROUTING_LAYERS"].split()
if (bottom, top) != ("M1", "M6"):
    fault(f"routing layers {bottom}-{top}, the partition owns M1-M6")
top_level = tech.findLayer(top).getRoutingLevel()
if block.getMaxRoutingLayer() != top_level:
    fault(f"the database routes up to level {block.getMaxRoutingLayer()}, not {top}")
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None and layer.getRoutingLevel() > top_level:
                fault(f"net {net.getName()} has a shape on {layer.getName()}")
                break
for term in block.getBTerms():
    layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes() if box.getTechLayer()}
    if term.getSigType() in ("POWER", "GROUND") and layers != {"M6"}:
        fault(f"supply pin {term.getName()} is on {' '.join(sorted(layers)) or 'no layer'}, planned M6")

# ===========================================================================
# Scan flops
# ===========================================================================

masters = [inst.getMaster().getName() for inst in block.getInsts()]
plain = [name for name in masters if name.startswith("DFF")]
scan = [name for name in masters if name.startswith("SDFH")]
if plain:
    fault(f"{len(plain)} plain flops left ({plain[0]})")
if not scan:
    fault("no SDFH scan flops")

# ===========================================================================
# Verdict
# ===========================================================================

print(f"utilization {utilization:.1f} %, {len(macros)} macros, {len(signal_terms)} pins, {len(scan)} scan flops")
for message in faults:
    print(f"FAIL {message}")
if faults:
    sys.exit(1)
print("floorplan check passed")
