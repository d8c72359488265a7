# ---------------------------------------------------------------------------
# floorplan_shapes.py  Partitions, macros and top cells as JSON
# ---------------------------------------------------------------------------

import argparse
import json

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True, help="routed partition database")
parser.add_argument("--top", required=True, help="routed top database")
parser.add_argument("--out", required=True)
args = parser.parse_args()

CELL_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def rect(box):
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


# ===========================================================================
# Macros inside the partition
# ===========================================================================

# Macro corners are taken from the partition's die corner, which is the
# origin of the abstract that the top places.
partition = load(args.partition)
origin = partition.getDieArea()
macros = []
for inst in partition.getInsts():
    if inst.getMaster().isBlock():
        x_low, y_low, x_high, y_high = rect(inst.getBBox())
        corners = (x_low - origin.xMin(), y_low - origin.yMin(), x_high - origin.xMin(), y_high - origin.yMin())
        macros.append((inst.getMaster().getName(), corners))

# ===========================================================================
# Partition instances and top cells
# ===========================================================================

top = load(args.top)
units = top.getDbUnitsPerMicron()
if partition.getDbUnitsPerMicron() != units:
    raise SystemExit("floorplan_shapes: the two databases use different units")


def microns(box):
    return [round(value / units, 3) for value in box]


shapes = {
    "design": top.getName(),
    "die": microns(rect(top.getDieArea())),
    "partitions": [],
    "macros": [],
    "cells": [],
}

for inst in top.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        shapes["partitions"].append({
            "name": inst.getName(),
            "master": master.getName(),
            "box": microns(rect(inst.getBBox())),
        })
        transform = inst.getTransform()
        for name, corners in macros:
            low = odb.Point(corners[0], corners[1])
            high = odb.Point(corners[2], corners[3])
            transform.apply(low)
            transform.apply(high)
            box = [min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y())]
            shapes["macros"].append({"partition": inst.getName(), "master": name, "box": microns(box)})
    elif master.getType() in CELL_TYPES:
        shapes["cells"].append(microns(rect(inst.getBBox())))

with open(args.out, "w") as out:
    json.dump(shapes, out)
print(f"floorplan_shapes: {len(shapes['partitions'])} partitions, {len(shapes['macros'])} macros, "
      f"{len(shapes['cells'])} top cells to {args.out}")
