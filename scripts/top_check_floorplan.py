#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# top_check_floorplan.py  Top floorplan held to its plan
# ---------------------------------------------------------------------------
"""Check the placed top against the floorplan targets.

Run as: openroad -python top_check_floorplan.py PLACED.odb

Exits with 1 when any check fails.
"""

import os
import re
import sys

from openroad import Design, Tech

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    openroad_tech = Tech()
    design = Design(openroad_tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    failures = []

    def check(name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name:12s} {detail}")
        if not good:
            failures.append(name)

    # =======================================================================
    # Partitions in one row
    # =======================================================================

    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == os.environ["PARTITION"]]
    partitions.sort(key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in partitions]
    expected = [f"u_quad{index}" for index in range(int(os.environ["PARTITION_COUNT"]))]
    check("order", names == expected, "west to east: " + " ".join(names))

    fixed = [inst.getName() for inst in partitions if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    check("fixed", not fixed, f"{len(partitions) - len(fixed)} of {len(partitions)} partitions fixed")

    rows = {inst.getBBox().yMin() for inst in partitions}
    orients = {inst.getOrient() for inst in partitions}
    check("row", len(rows) == 1 and len(orients) == 1,
          f"bottom edges at {sorted(y / dbu for y in rows)} um, orientations {sorted(orients)}")

    # =======================================================================
    # Channels
    # =======================================================================

    limit = float(os.environ["CHANNEL_LIMIT"])
    channels = [(right.getBBox().xMin() - left.getBBox().xMax()) / dbu
                for left, right in zip(partitions, partitions[1:])]
    worst = max(channels) if channels else 0.0
    check("channels", channels and all(0 < width <= limit for width in channels),
          f"{min(channels, default=0):.3f} to {worst:.3f} um, limit {limit:g} um")

    # =======================================================================
    # North strip
    # =======================================================================

    # Cells that drive or load a port may stand beside its pin. Every other
    # top cell belongs in the strip above the partitions.
    strip = max(inst.getBBox().yMax() for inst in partitions)
    beside_pins = set()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net:
            beside_pins |= {iterm.getInst().getName() for iterm in net.getITerms()}
    stray = [inst.getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(PHYSICAL)
             and inst.getName() not in beside_pins and inst.getBBox().yMin() < strip]
    check("strip", not stray, f"{len(stray)} top cells below {strip / dbu:.3f} um" +
          (f" ({' '.join(stray[:5])})" if stray else ""))

    # =======================================================================
    # Pin edges
    # =======================================================================

    def edge_of(box):
        if box.yMax() == die.yMax():
            return "north"
        if box.yMin() == die.yMin():
            return "south"
        if box.xMin() == die.xMin():
            return "west"
        if box.xMax() == die.xMax():
            return "east"
        return "inside"

    def base_name(name):
        return re.sub(r"\[\d+\]$", "", name)

    plan = {base: "north" for base in os.environ["PINS_NORTH"].split()}
    plan |= {base: "west" for base in os.environ["PINS_WEST"].split()}
    south = [re.compile(pattern.replace("%", r"(\d+)") + "$") for pattern in os.environ["PINS_SOUTH"].split()]
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        box = pins[0].getBBox()
        quad = next((match.group(1) for pattern in south if (match := pattern.match(base_name(name)))), None)
        if quad is not None:
            below = block.findInst(f"u_quad{quad}")
            under = below and below.getBBox().xMin() <= box.xMin() and box.xMax() <= below.getBBox().xMax()
            if edge_of(box) != "south" or not under:
                wrong.append(f"{name} not on the south edge beneath u_quad{quad}")
        elif plan.get(base_name(name)) != edge_of(box):
            wrong.append(f"{name} on the {edge_of(box)} edge, planned {plan.get(base_name(name), 'nowhere')}")
        elif plan[base_name(name)] == "north":
            middle = (die.xMin() + die.xMax()) / 2
            if abs((box.xMin() + box.xMax()) / 2 - middle) > die.dx() / 8:
                wrong.append(f"{name} outside the middle of the north edge")
    check("pins", not wrong, f"{len(wrong)} pins off their planned edge" + (f" ({'; '.join(wrong[:4])})" if wrong else ""))

    # =======================================================================
    # Routing layers
    # =======================================================================

    top = tech.findLayer(os.environ["SIGNAL_LAYERS"].split()[-1]).getRoutingLevel()
    level = block.getMaxRoutingLayer()
    high = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top and bterm.getSigType() not in ("POWER", "GROUND"):
                    high.add(bterm.getName())
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or not wire:
            continue
        if any(shape.getTechLayer().getRoutingLevel() > top for shape in wire.getShapes() if not shape.isVia()):
            high.add(net.getName())
    check("layers", level <= top and not high,
          f"routing up to level {level} (M{level}), limit {top}; {len(high)} signals above it")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
