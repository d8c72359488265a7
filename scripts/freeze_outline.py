# ---------------------------------------------------------------------------
# freeze_outline.py  Measured cell area and the outline it gives
# ---------------------------------------------------------------------------

import argparse
import math

import odb

PHYSICAL = ("FILLER", "DECAP")


def areas(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = macros = blocks = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getName().startswith(PHYSICAL):
            continue
        if master.getType() == "BLOCK" and master.getName().startswith("adm_quad"):
            blocks += area
        elif master.isBlock():
            macros += area
        else:
            cells += area
    die = block.getDieArea()
    return cells, macros, blocks, die.dx() / dbu, die.dy() / dbu


parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--copies", type=int, default=8)
parser.add_argument("--utilization", type=float, default=54.0)
parser.add_argument("--ratio", type=float, default=6.0)
arguments = parser.parse_args()

part_cells, part_macros, _, part_width, part_height = areas(arguments.partition)
top_cells, _, _, die_width, die_height = areas(arguments.top)
used = arguments.copies * (part_cells + part_macros) + top_cells
core = used / (arguments.utilization / 100.0)
width = math.sqrt(core * arguments.ratio)
height = core / width

print(f"partition cells and taps    {part_cells:10.1f} um2")
print(f"partition memories          {part_macros:10.1f} um2")
print(f"top cells and taps          {top_cells:10.1f} um2")
print(f"whole design                {used:10.1f} um2")
print(f"outline at {arguments.utilization:g}% and {arguments.ratio:g}:1 "
      f"{width:8.1f} x {height:.1f} um ({core:.0f} um2)")
print(f"routed die                  {die_width:8.1f} x {die_height:.1f} um "
      f"({die_width * die_height:.0f} um2, {die_width / die_height:.2f}:1)")
