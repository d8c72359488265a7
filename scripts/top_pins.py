#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# top_pins.py  Top pins placed by interface and edge
# ---------------------------------------------------------------------------
"""Place the top's pins on their planned edges.

Run as: openroad -python top_pins.py IN.odb OUT.odb
"""

import os
import re
import sys

import odb
from openroad import Design, Tech


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def ordered(bterms, bases):
    """The ports of the named buses, bus by bus in the given order, bits high to low."""
    found = []
    for base in bases:
        bits = [bterm for bterm in bterms if base_name(bterm.getName()) == base]
        if not bits:
            sys.exit(f"no port matches {base}")
        found += sorted(bits, key=lambda bterm: -bit_index(bterm.getName()))
    return found


def main():
    source, target = sys.argv[1:3]
    openroad_tech = Tech()
    design = Design(openroad_tech)
    design.readDb(source)
    block = design.getBlock()
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    length = int(round(float(os.environ["PIN_LENGTH"]) * dbu))
    bterms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]

    def tracks(layer, axis):
        grid = block.findTrackGrid(layer)
        return grid.getGridX() if axis == "x" else grid.getGridY()

    def place(bterm, layer, edge, position):
        half = layer.getWidth() // 2
        for old in list(bterm.getBPins()):
            odb.dbBPin_destroy(old)
        pin = odb.dbBPin_create(bterm)
        if edge == "north":
            odb.dbBox_create(pin, layer, position - half, die.yMax() - length, position + half, die.yMax())
        elif edge == "south":
            odb.dbBox_create(pin, layer, position - half, die.yMin(), position + half, die.yMin() + length)
        else:
            odb.dbBox_create(pin, layer, die.xMin(), position - half, die.xMin() + length, position + half)
        pin.setPlacementStatus("FIRM")

    def spread(pins, layer, edge, centre, step):
        """Pins step um apart on tracks, centred on centre, in order west to east or north to south."""
        axis = "y" if edge == "west" else "x"
        grid = tracks(layer, axis)
        spacing = max(1, round(step * dbu / (grid[1] - grid[0])))
        nearest = min(range(len(grid)), key=lambda index: abs(grid[index] - centre))
        first = nearest - spacing * (len(pins) - 1) // 2
        if first < 0 or first + spacing * (len(pins) - 1) >= len(grid):
            sys.exit(f"{len(pins)} pins do not fit on the {edge} edge around {centre / dbu:.3f} um")
        for index, bterm in enumerate(pins):
            slot = index if axis == "x" else len(pins) - 1 - index
            place(bterm, layer, edge, grid[first + spacing * slot])
        return [grid[first], grid[first + spacing * (len(pins) - 1)]]

    # =======================================================================
    # North edge, middle
    # =======================================================================

    # The descriptor enters west of the middle and the decision leaves east
    # of it, with the core clock at the exact middle.
    north_layer = tech.findLayer(os.environ["NORTH_PIN_LAYER"])
    north_bases = os.environ["PINS_NORTH"].split()
    clock = [base for base in north_bases if base == "core_clk"]
    inbound = [base for base in north_bases if base.startswith("desc") or base == "core_rst_n"]
    outbound = [base for base in north_bases if base.startswith("dec")]
    north = ordered(bterms, inbound) + ordered(bterms, clock) + ordered(bterms, outbound)
    # The row is shifted so that core_clk lands on the middle track.
    middle = (die.xMin() + die.xMax()) // 2
    clock_index = len(ordered(bterms, inbound))
    step = float(os.environ["NORTH_PIN_STEP"])
    shift = int(round((len(north) - 1) / 2 - clock_index)) * int(round(step * dbu))
    span = spread(north, north_layer, "north", middle + shift, step)
    print(f"north          {len(north):4d} pins {span[0] / dbu:9.3f} to {span[1] / dbu:.3f} um")

    # =======================================================================
    # South edge, beneath each partition
    # =======================================================================

    south_layer = tech.findLayer(os.environ["SOUTH_PIN_LAYER"])
    south = []
    partitions = {int(re.search(r"(\d+)$", inst.getName()).group(1)): inst for inst in block.getInsts()
                  if inst.getMaster().getName() == os.environ["PARTITION"]}
    for quad, inst in sorted(partitions.items()):
        names = [pattern.replace("%", str(quad)) for pattern in os.environ["PINS_SOUTH"].split()]
        pins = ordered(bterms, names)
        south += pins

        # The link lines up with the partition's own release pins.
        targets = [iterm.getBBox() for iterm in inst.getITerms()
                   if iterm.getMTerm().getName().startswith("rel_")]
        if targets:
            centre = sum((box.xMin() + box.xMax()) // 2 for box in targets) // len(targets)
        else:
            centre = (inst.getBBox().xMin() + inst.getBBox().xMax()) // 2
        span = spread(pins, south_layer, "south", centre, float(os.environ["SOUTH_PIN_STEP"]))
        print(f"south {inst.getName():8s} {len(pins):4d} pins {span[0] / dbu:9.3f} to {span[1] / dbu:.3f} um")

    # =======================================================================
    # West edge
    # =======================================================================

    # The AHB-Lite pins stand at the top of the edge beside the slave in the
    # north strip, and the test pins below them.
    west_layer = tech.findLayer(os.environ["WEST_PIN_LAYER"])
    west = ordered(bterms, os.environ["PINS_WEST"].split())
    step = float(os.environ["WEST_PIN_STEP"])
    top = die.yMax() - int(round(2.0 * dbu))
    centre = top - int(round(step * dbu * (len(west) - 1) / 2))
    span = spread(west, west_layer, "west", centre, step)
    print(f"west           {len(west):4d} pins {span[0] / dbu:9.3f} to {span[1] / dbu:.3f} um")

    placed = {bterm.getName() for bterm in north + south + west}
    missing = [bterm.getName() for bterm in bterms if bterm.getName() not in placed]
    if missing:
        sys.exit(f"ports without a planned edge: {' '.join(missing[:10])}")

    design.writeDb(target)


if __name__ == "__main__":
    main()
