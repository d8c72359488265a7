#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# top_bumps.py  Bump feed points on the top's M9 straps
# ---------------------------------------------------------------------------
"""Write the feed points of every VDD and VSS bump.

Run as: openroad -python top_bumps.py IN.odb OUT_DIR

Each rail's bumps stand on a square grid of BUMP_PITCH, and the VSS grid is
offset from the VDD grid by half a pitch in x and y. A bump feeds the grid
at points spread over its pad on every M9 strap of its own net.
"""

import os
import pathlib
import sys

from openroad import Design, Tech

POINT_STEP = 2.0


def main():
    source, folder = sys.argv[1:3]
    openroad_tech = Tech()
    design = Design(openroad_tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    pitch = float(os.environ["BUMP_PITCH"])
    pad = float(os.environ["BUMP_PAD"])

    # =======================================================================
    # Bump grid
    # =======================================================================

    # The two rails' grids together span the die less one pad, centred.
    offset = pitch / 2
    columns = int((width - pad - offset) // pitch) + 1
    rows = int((height - pad - offset) // pitch) + 1
    x_start = (width - (columns - 1) * pitch - offset) / 2
    y_start = (height - (rows - 1) * pitch - offset) / 2
    bumps = {
        "VDD": [(x_start + i * pitch, y_start + j * pitch) for i in range(columns) for j in range(rows)],
        "VSS": [(x_start + offset + i * pitch, y_start + offset + j * pitch) for i in range(columns) for j in range(rows)],
    }

    # =======================================================================
    # Feed points
    # =======================================================================

    points = {}
    for net_name, centres in bumps.items():
        net = block.findNet(net_name)
        straps = [box for wire in net.getSWires() for box in wire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == "M9"]
        found = []
        for x, y in centres:
            left, right = (x - pad / 2) * dbu, (x + pad / 2) * dbu
            low, high = (y - pad / 2) * dbu, (y + pad / 2) * dbu
            for strap in straps:
                if strap.xMax() <= left or strap.xMin() >= right or strap.yMax() <= low or strap.yMin() >= high:
                    continue
                middle = (strap.xMin() + strap.xMax()) / 2 / dbu
                spot = max(low, strap.yMin()) / dbu + POINT_STEP / 2
                while spot < min(high, strap.yMax()) / dbu:
                    found.append((round(middle, 3), round(spot, 3)))
                    spot += POINT_STEP
        if not found:
            sys.exit(f"no M9 strap of {net_name} lies under a bump")
        points[net_name] = found
        print(f"{net_name}  {len(centres):3d} bumps  {len(found):5d} feed points")

    # =======================================================================
    # Output
    # =======================================================================

    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "sources.tcl", "w") as stream:
        for net_name, found in points.items():
            stream.write(f"set sources({net_name}) {{" + " ".join(f"{{{x} {y}}}" for x, y in found) + "}\n")
    with open(folder / "power_sources.toml", "w") as stream:
        stream.write("[power.sources]\n")
        for net_name, found in points.items():
            stream.write(f"{net_name} = [" + ", ".join(f'["M9", {x}, {y}]' for x, y in found) + "]\n")
    with open(folder / "bumps.txt", "w") as stream:
        for net_name, centres in bumps.items():
            for x, y in centres:
                stream.write(f"{net_name} {x:.3f} {y:.3f}\n")


if __name__ == "__main__":
    main()
