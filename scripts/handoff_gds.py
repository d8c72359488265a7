#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_gds.py  Merge and check the hand-off GDS
# ---------------------------------------------------------------------------

import argparse
import hashlib
import sys

import klayout.db as db

# The kit has no layout for its memories, so both stay empty cells.
NO_LAYOUT = ("fakeram_32x46", "fakeregfile_32x46")


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def def_masters(path):
    """Count of each master placed in a DEF's COMPONENTS section."""
    masters = {}
    inside = False
    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "COMPONENTS":
                inside = True
                continue
            if fields[:2] == ["END", "COMPONENTS"]:
                return masters
            if inside and fields[0] == "-":
                masters[fields[2]] = masters.get(fields[2], 0) + 1
    sys.exit(f"handoff_gds: {path} has no complete COMPONENTS section")


def cell_digest(layout, cell):
    """Hash of a cell's own shapes on every layer and of its placements."""
    digest = hashlib.sha256()
    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    for index in layers:
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(f"{info.layer}/{info.datatype}\n".encode())
            digest.update("\n".join(shapes).encode())
    placements = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.size()}" for inst in cell.each_inst())
    digest.update("\n".join(placements).encode())
    return digest.hexdigest()


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        if cell.shapes(index).size():
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = cell.shapes(index).size()
    return counts


# ===========================================================================
# Merge
# ===========================================================================

def merge(args):
    top = read_layout(args.top)
    partition = read_layout(args.partition)
    if abs(top.dbu - partition.dbu) > 1e-12:
        sys.exit(f"handoff_gds: database units differ, {top.dbu} in {args.top} and {partition.dbu} in {args.partition}")
    placed = top.cell(args.partition_cell)
    if placed is None:
        sys.exit(f"handoff_gds: {args.top} places no {args.partition_cell}")

    # A top streamed with the partition's GDS already holds a copy. It must
    # be the partition being delivered, or the top was built on another one.
    if not placed.is_empty():
        own = cell_digest(top, placed)
        delivered = cell_digest(partition, partition.cell(args.partition_cell))
        if own != delivered:
            sys.exit(f"handoff_gds: the {args.partition_cell} inside {args.top} differs from {args.partition}")
        print(f"merge: {args.top} already holds the same {args.partition_cell}, which is replaced")

    # Cells of the partition's file replace those of the same name, which
    # are the kit's cells and the partition itself.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    top.read(args.partition, options)
    top.write(args.out)
    print(f"merge: {args.partition} into {args.top}, written to {args.out}")


# ===========================================================================
# Check
# ===========================================================================

def problems_of(args):
    layout = read_layout(args.gds)
    found = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top_cell]:
        found.append(f"top cells are {tops}, not [{args.top_cell}]")
    top = layout.cell(args.top_cell)
    if top is None:
        return found

    # Every cell below the top has layout, bar the memories.
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in NO_LAYOUT:
            found.append(f"cell {cell.name} is empty")

    # Every master of each level's DEF stands in the GDS, and the top
    # places each as often as its DEF does.
    for path in args.defs:
        for name, count in sorted(def_masters(path).items()):
            cell = layout.cell(name)
            if cell is None:
                found.append(f"cell {name} of {path} is missing")
            elif cell.is_empty() and name not in NO_LAYOUT:
                found.append(f"cell {name} of {path} is empty")
    if args.defs:
        placed = {}
        for inst in top.each_inst():
            name = layout.cell(inst.cell_index).name
            placed[name] = placed.get(name, 0) + inst.size()
        for name, count in sorted(def_masters(args.defs[0]).items()):
            if layout.cell(name) is not None and placed.get(name, 0) != count:
                found.append(f"{args.top_cell} places {name} {placed.get(name, 0)} times, its DEF {count}")

    # A cell that also stands in the kit's GDS must hold the kit's shapes
    # exactly once. Streaming the top with the partition's GDS added the
    # shared cells a second time.
    for path in args.kit:
        kit = read_layout(path)
        for kit_cell in kit.each_cell():
            cell = layout.cell(kit_cell.name)
            if cell is not None and shape_counts(layout, cell) != shape_counts(kit, kit_cell):
                found.append(f"cell {cell.name} differs from its copy in {path}")

    if args.partition:
        partition = read_layout(args.partition)
        cell = layout.cell(args.partition_cell)
        if cell is None:
            found.append(f"cell {args.partition_cell} is missing")
        elif cell_digest(layout, cell) != cell_digest(partition, partition.cell(args.partition_cell)):
            found.append(f"cell {args.partition_cell} differs from {args.partition}")

    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    print(f"check: {args.gds}, {len(top.called_cells())} cells under {args.top_cell}, empty: {', '.join(empty) or 'none'}")
    return found


def check(args):
    found = problems_of(args)
    for text in found:
        print(f"FAIL  {text}")
    if args.expect_fail:
        caught = [text for text in found if text.startswith(f"cell {args.expect_fail} ")]
        if not caught:
            sys.exit(f"check: planted fault on {args.expect_fail} not caught")
        print(f"check: planted fault caught ({len(caught)} findings on cell {args.expect_fail})")
        return
    if found:
        sys.exit(f"check: {len(found)} findings in {args.gds}")
    print("check: pass")


# ===========================================================================
# Planted fault
# ===========================================================================

# The partition cell is emptied, as in a top streamed without the
# partition's GDS.
def spoil(args):
    layout = read_layout(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"handoff_gds: {args.gds} has no cell {args.cell}")
    cell.prune_subcells()
    cell.clear()
    layout.write(args.out)
    print(f"spoil: {args.cell} emptied in a copy of {args.gds}, written to {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("merge")
    command.add_argument("--top", required=True)
    command.add_argument("--partition", required=True)
    command.add_argument("--partition-cell", default="adm_quad")
    command.add_argument("--out", required=True)
    command.set_defaults(run=merge)

    command = commands.add_parser("check")
    command.add_argument("--gds", required=True)
    command.add_argument("--top-cell", required=True)
    command.add_argument("--defs", nargs="+", default=[], help="DEF of the level first, then its partition's")
    command.add_argument("--partition", help="partition GDS that the top must hold")
    command.add_argument("--kit", nargs="+", default=[], help="the kit's cell GDS files")
    command.add_argument("--partition-cell", default="adm_quad")
    command.add_argument("--expect-fail", help="pass only if a finding is on this cell")
    command.set_defaults(run=check)

    command = commands.add_parser("spoil")
    command.add_argument("--gds", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=spoil)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
