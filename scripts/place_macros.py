# ---------------------------------------------------------------------------
# place_macros.py  Lane macro columns, halos and hold-buffer room
# ---------------------------------------------------------------------------

import os
import re
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def snap(value, grid):
    return int(value // grid) * grid


# ===========================================================================
# Macros by lane
# ===========================================================================

# A macro belongs to the lane named in its hierarchy (g_lane[2].u_lane...,
# u_lane2...), and its master's place in MACROS sets its row in the column,
# north first.
lanes = int(os.environ["LANES"])
column_order = os.environ["MACROS"].split()
lane_pattern = re.compile(r"lane[^./\d]*?(\d+)")

columns = {lane: {} for lane in range(lanes)}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    match = lane_pattern.search(inst.getName())
    if match is None or int(match.group(1)) not in columns:
        sys.exit(f"place_macros: {inst.getName()} belongs to no lane")
    if master.getName() not in column_order:
        sys.exit(f"place_macros: {master.getName()} is not among MACROS")
    column = columns[int(match.group(1))]
    if master.getName() in column:
        sys.exit(f"place_macros: lane {match.group(1)} has two {master.getName()}")
    column[master.getName()] = inst

for lane, column in columns.items():
    missing = set(column_order) - set(column)
    if missing:
        sys.exit(f"place_macros: lane {lane} lacks {' '.join(sorted(missing))}")

# ===========================================================================
# Column positions
# ===========================================================================

core = block.getCoreArea()
lane_width = core.dx() // lanes
halo_x, halo_y = (round(float(value) * dbu) for value in os.environ["MACRO_HALO"].split())
site_grid = round(0.054 * dbu)
m4_grid = round(0.048 * dbu)
orient = os.environ["MACRO_ORIENT"]

# Each column stands at its lane's east edge, one halo in, with the pins on
# its west edge facing the lane's logic. Origins sit on the site grid in x
# and on the M4 tracks in y, so every pin lies on a track.
placed = []
for lane, column in columns.items():
    masters = [column[name].getMaster() for name in column_order]
    width = max(master.getWidth() for master in masters)
    height = sum(master.getHeight() for master in masters)
    lane_east = core.xMin() + (lane + 1) * lane_width
    x = snap(lane_east - halo_x - width, site_grid)
    centre = core.yMin() + float(os.environ["MACRO_COLUMN_Y"]) * core.dy()
    top = snap(centre + height / 2, m4_grid)
    for name in column_order:
        inst = column[name]
        top -= inst.getMaster().getHeight()
        y = snap(top, m4_grid)
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        odb.dbBox_create(inst, halo_x, halo_y, halo_x, halo_y)
        placed.append((lane, inst))
        top = y
        print(f"Lane {lane}  {inst.getName():<48} {orient}  ({microns(x):8.3f}, {microns(y):8.3f})")

# ===========================================================================
# Room for hold buffers
# ===========================================================================

# Every macro input needs about HOLD_PINS_BUFFERS hold buffers after the
# clock tree. A partial blockage west of each column keeps that area free
# in placement; the buffers then find rows right beside the pins.
buffer = db.findMaster(os.environ["DRIVER_CELL"])
buffer_area = buffer.getWidth() * buffer.getHeight()
density = float(os.environ["HOLD_BAND_DENSITY"])
per_pin = int(os.environ["HOLD_PINS_BUFFERS"])

for lane, column in columns.items():
    insts = [column[name] for name in column_order]
    inputs = 0
    for inst in insts:
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if iterm.getNet() is None or mterm.getSigType() != "SIGNAL" or mterm.getIoType() != "INPUT":
                continue
            drivers = [term for term in iterm.getNet().getITerms() if term.isOutputSignal()]
            if drivers and drivers[0].getInst().getMaster().getName().startswith(("TIEHI", "TIELO")):
                continue
            inputs += 1
    boxes = [inst.getBBox() for inst in insts]
    bottom = min(box.yMin() for box in boxes) - halo_y
    top = max(box.yMax() for box in boxes) + halo_y
    east = min(box.xMin() for box in boxes) - halo_x
    area = inputs * per_pin * buffer_area
    width = snap(area / ((1.0 - density) * (top - bottom)) + site_grid, site_grid)
    band = odb.dbBlockage_create(block, east - width, bottom, east, top)
    band.setMaxDensity(density * 100.0)
    print(f"Lane {lane}  hold band {microns(width):.3f} um wide for {inputs} macro inputs")

odb.write_db(db, target)
