#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# top_floorplan.py  Top outline, partition row and cell rows
# ---------------------------------------------------------------------------
"""Size the top from the partition's abstract and place the partitions.

Run as: openroad -python top_floorplan.py IN.odb OUT.odb
"""

import math
import os
import re
import sys

import odb
from openroad import Design, Tech


def setting(name):
    return float(os.environ[name])


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def span(centre, width, um):
    return um(centre - width / 2), um(centre + width / 2)


def main():
    source, target = sys.argv[1:3]
    openroad_tech = Tech()
    design = Design(openroad_tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return int(round(value * dbu))

    # =======================================================================
    # Partitions
    # =======================================================================

    partitions = [inst for inst in block.getInsts()
                  if inst.getMaster().isBlock() and inst.getMaster().getName() == os.environ["PARTITION"]]
    partitions.sort(key=lambda inst: int(re.search(r"(\d+)$", inst.getName()).group(1)))
    if len(partitions) != int(os.environ["PARTITION_COUNT"]):
        sys.exit(f"found {len(partitions)} partitions, expected {os.environ['PARTITION_COUNT']}")
    master = partitions[0].getMaster()
    width = master.getWidth() / dbu
    height = master.getHeight() / dbu

    # =======================================================================
    # Outline
    # =======================================================================

    # Partition origins fall on the common grid of sites and M5 tracks, so
    # every channel is the same width, at least the planned one.
    grid = setting("MACRO_GRID")
    row = setting("ROW_HEIGHT")
    pitch = snap_up(width + setting("CHANNEL_WIDTH"), grid)
    channel = pitch - width
    west = snap_up(setting("WEST_MARGIN"), grid)
    south = round(setting("SOUTH_STRIP") / row) * row
    die_width = snap_up(west + (len(partitions) - 1) * pitch + width + setting("EAST_MARGIN"), grid)
    north_base = snap_up(south + height + setting("NORTH_HALO"), row)
    die_height = snap_up(north_base + setting("NORTH_STRIP"), row)

    print(f"Partition      {width:8.3f} x {height:.3f} um")
    print(f"Channel        {channel:8.3f} um")
    print(f"Die            {die_width:8.3f} x {die_height:.3f} um")
    print(f"North strip    {north_base:8.3f} to {die_height:.3f} um")

    # The core stands back from the die edge, so no strap of the grid
    # reaches the pins.
    margin = setting("CORE_MARGIN")
    design.evalTclString(
        f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
        f" -core_area {{{margin:.3f} {margin:.3f} {die_width - margin:.3f} {die_height - margin:.3f}}}"
        f" -site {os.environ['SITE']}")
    design.evalTclString(f"source {os.environ['TRACKS_TCL']}")

    # =======================================================================
    # Partition row
    # =======================================================================

    for index, inst in enumerate(partitions):
        inst.setOrient("R0")
        inst.setLocation(um(west + index * pitch), um(south))
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        print(f"{inst.getName():14s} {box.xMin() / dbu:8.3f} {box.yMin() / dbu:8.3f}"
              f" {box.xMax() / dbu:8.3f} {box.yMax() / dbu:8.3f}")

    # =======================================================================
    # Cell rows
    # =======================================================================

    # Top cells go in the north strip, the release buffers in the south
    # strip and the west pins' buffers in the west margin. Rows beside and
    # between the partitions are cut back to the west margin, so the
    # channels stay free for wiring.
    west_end = um(west - setting("PARTITION_HALO"))
    band = (um(south), um(north_base))
    for old in list(block.getRows()):
        origin = old.getOrigin()
        if not band[0] <= origin[1] < band[1]:
            continue
        site = old.getSite()
        count = (west_end - origin[0]) // site.getWidth()
        name, orient = old.getName(), old.getOrient()
        odb.dbRow_destroy(old)
        if count > 0:
            odb.dbRow_create(block, name, site, origin[0], origin[1], orient, "HORIZONTAL",
                             count, site.getWidth())

    # =======================================================================
    # Unit regions
    # =======================================================================

    # The AHB slave and the configuration engine are held above u_quad0,
    # the spines at a quarter and three quarters of the width, and the
    # clock dividers, reset synchronizers and decision output registers at
    # the middle beside the clock and decision pins. Left free, the decision
    # registers followed the charge logic 350 um east of their pins. The configuration registers that the admission path reads every
    # cycle, and the charge and pool logic, are left free. They draw on the
    # middle pins and on every partition, and a region of their own only
    # stretched their paths. Gates carry no unit name after synthesis and
    # follow their registers.
    strip = (um(north_base), um(die_height - margin))
    first = partitions[0].getBBox()
    regions = {
        "clock": (span(die_width / 2, setting("CLOCK_SPAN"), um), ("u_test_clock.", "u_core_reset.", "u_charge.dec_")),
        "west": ((um(margin), first.xMax()),
                 ("u_ahb.", "u_fabric_reset.", "u_cfg.wdata_q", "u_cfg.rsp_rdata", "u_cfg.addr_q", "u_cfg.op_q",
                  "u_cfg.state", "u_cfg.u_req_sync", "u_cfg.ack", "u_cfg.busy", "u_cfg.down")),
        "spine_west": (span(die_width / 4, setting("SPINE_SPAN"), um), ("u_spine_west.",)),
        "spine_east": (span(3 * die_width / 4, setting("SPINE_SPAN"), um), ("u_spine_east.",)),
    }
    # The release ports' reset synchronizers stand in the south strip
    # under their partitions, beside the ports that they close. Synthesis
    # merges the equal ones of a group's two partitions. Left free, the one
    # of u_quad7 went to the reset pin at the middle, 370 um from its port,
    # and rel7_ready missed its budget by 77 ps. The core's own synchronizer
    # runs on group 2 and is merged with that group's pair when it has no
    # flops of its own left. That pair also gates the decision outputs at
    # the middle, so it joins the clock region there. Left free, it went
    # 250 um west of its ports, and dec_valid missed setup by 109 ps (run T6).
    heights = {name: strip for name in regions}
    core_merged = not any(inst.getName().startswith("u_core_reset.release") for inst in block.getInsts())
    for group in range(len(partitions) // 2):
        if group == 2 and core_merged:
            span_box, prefixes = regions["clock"]
            regions["clock"] = (span_box, prefixes + tuple(f"g_rel_reset\\[{index}\\]." for index in (4, 5)))
            continue
        west_box, east_box = partitions[2 * group].getBBox(), partitions[2 * group + 1].getBBox()
        name = f"release_{group}"
        regions[name] = ((west_box.xMin(), east_box.xMax()),
                         tuple(f"g_rel_reset\\[{index}\\]." for index in (2 * group, 2 * group + 1)))
        heights[name] = (um(margin), um(south))

    for name, ((left, right), prefixes) in regions.items():
        region = odb.dbRegion_create(block, name)
        region.setRegionType("INCLUSIVE")
        odb.dbBox_create(region, left, heights[name][0], right, heights[name][1])
        group = odb.dbGroup_create(region, name)
        members = [inst for inst in block.getInsts()
                   if inst.getName().startswith(prefixes) and inst.getGroup() is None]
        for inst in members:
            group.addInst(inst)
        print(f"region {name:11s} {left / dbu:8.3f} to {right / dbu:8.3f} um  {len(members):4d} registers")

    # =======================================================================
    # Routing layers
    # =======================================================================

    tech = block.getTech()
    bottom, top = os.environ["SIGNAL_LAYERS"].split()
    block.setMinRoutingLayer(tech.findLayer(bottom).getRoutingLevel())
    block.setMaxRoutingLayer(tech.findLayer(top).getRoutingLevel())

    design.writeDb(target)


if __name__ == "__main__":
    main()
