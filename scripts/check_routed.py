# ---------------------------------------------------------------------------
# check_routed.py  Routed partition utilization and top channel widths
# ---------------------------------------------------------------------------

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--partition", help="routed partition database")
parser.add_argument("--top", help="routed top database")
parser.add_argument("--partition-name", default="adm_quad")
parser.add_argument("--copies", type=int, default=8, help="partition copies in the top")
parser.add_argument("--utilization", type=float, default=54.0, help="target in percent")
parser.add_argument("--tolerance", type=float, default=1.0, help="points either side of the target")
parser.add_argument("--channel-limit", type=float, default=12.0, help="widest channel in um")
parser.add_argument("--allow-unrouted", action="store_true", help="judge a placed database, for trials only")
parser.add_argument("--plant", choices=["macros", "moved", "lifted", "unrouted"], help="spoil the database in memory")
arguments, _ = parser.parse_known_args()
faults = []


def check(name, good, detail):
    print(f"{'PASS' if good else 'FAIL'}  {name:13s} {detail}")
    if not good:
        faults.append(name)


def load(path):
    db = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(db, path) is None or db.getChip() is None:
        check("database", False, f"{path} could not be read")
        sys.exit(1)
    return db.getChip().getBlock()


def routing(name, block):
    nets = [net for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and net.getITermCount() + net.getBTermCount() > 1]
    if arguments.plant == "unrouted":
        wired = next((net for net in nets if net.getWire() is not None), None)
        if wired:
            odb.dbWire.destroy(wired.getWire())
    bare = [net.getName() for net in nets if net.getWire() is None]
    if arguments.allow_unrouted:
        print(f"note  {name:13s} {len(bare)} of {len(nets)} nets without wires, judged as placed")
        return
    check(f"{name} routed", nets and not bare,
          f"{len(nets) - len(bare)} of {len(nets)} signal nets routed" + (f" ({bare[0]} is not)" if bare else ""))


if not arguments.partition and not arguments.top:
    parser.error("give --partition, --top or both")

# ===========================================================================
# Partition utilization
# ===========================================================================

# Cells, taps and macros over the core. Fill and decap cells are spacers
# in the kit's LEF and are left out.
if arguments.partition:
    block = load(arguments.partition)
    dbu = block.getDbUnitsPerMicron()
    routing("partition", block)
    if arguments.plant == "macros":
        for inst in [inst for inst in block.getInsts() if inst.getMaster().isBlock()]:
            odb.dbInst.destroy(inst)
    core = block.getCoreArea()
    used = 0
    spacers = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            spacers += 1
            continue
        used += master.getWidth() * master.getHeight()
    utilization = 100.0 * used / (core.dx() * core.dy()) if core.dx() * core.dy() else 0.0
    low = arguments.utilization - arguments.tolerance
    high = arguments.utilization + arguments.tolerance
    check("utilization", low <= utilization <= high,
          f"{utilization:.2f} % of a {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um core "
          f"({spacers} fill cells left out), limit {low:g} to {high:g} %")

# ===========================================================================
# Top channels
# ===========================================================================

# Channels between neighbouring partitions, west to east, and from each
# partition down to the south edge of the die.
if arguments.top:
    block = load(arguments.top)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    routing("top", block)
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == arguments.partition_name),
                        key=lambda inst: inst.getBBox().xMin())
    if arguments.plant in ("moved", "lifted") and partitions:
        target = partitions[3] if arguments.plant == "moved" else partitions[0]
        x, y = target.getLocation()
        shift = (5 * dbu, 0) if arguments.plant == "moved" else (0, 10 * dbu)
        target.setPlacementStatus("PLACED")
        target.setLocation(x + shift[0], y + shift[1])
        print(f"note  plant         {target.getName()} moved by {shift[0] / dbu:g}, {shift[1] / dbu:g} um")
    check("partitions", len(partitions) == arguments.copies,
          f"{len(partitions)} copies of {arguments.partition_name}, {arguments.copies} planned")

    limit = arguments.channel_limit
    gaps = []
    for west, east in zip(partitions, partitions[1:]):
        west_box, east_box = west.getBBox(), east.getBBox()
        facing = min(west_box.yMax(), east_box.yMax()) - max(west_box.yMin(), east_box.yMin())
        if facing <= 0:
            check("neighbours", False, f"{west.getName()} and {east.getName()} do not face each other")
            continue
        gaps.append((west.getName(), east.getName(), (east_box.xMin() - west_box.xMax()) / dbu))
    for west, east, gap in gaps:
        if not 0 <= gap <= limit:
            check("channel", False, f"{west} to {east} is {gap:.3f} um, limit 0 to {limit:g} um")
    if gaps:
        check("channels", all(0 <= gap <= limit for _, _, gap in gaps),
              f"{min(gap for _, _, gap in gaps):.3f} to {max(gap for _, _, gap in gaps):.3f} um "
              f"between {len(gaps) + 1} partitions, limit {limit:g} um")

    south = [(inst.getName(), (inst.getBBox().yMin() - die.yMin()) / dbu) for inst in partitions]
    for name, gap in south:
        if not 0 <= gap <= limit:
            check("south", False, f"{name} stands {gap:.3f} um above the south edge, limit 0 to {limit:g} um")
    if south:
        check("south edge", all(0 <= gap <= limit for _, gap in south),
              f"{min(gap for _, gap in south):.3f} to {max(gap for _, gap in south):.3f} um "
              f"from the partitions to the die edge, limit {limit:g} um")

sys.exit(1 if faults else 0)
