# ---------------------------------------------------------------------------
# slvt_share.py  SLVT share of cells at each level and overall
# ---------------------------------------------------------------------------

import argparse
import sys

import odb

FILLER_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(FILLER_PREFIXES):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="placed or routed partition database")
    parser.add_argument("--top", required=True, help="placed or routed top database")
    parser.add_argument("--copies", type=int, default=8, help="partitions in the top")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    partition = count(arguments.partition)
    top = count(arguments.top)
    whole = (arguments.copies * partition[0] + top[0], arguments.copies * partition[1] + top[1])

    failed = False
    for name, (cells, slvt) in (("partition", partition), ("top", top), ("whole design", whole)):
        if cells == 0:
            print(f"FAIL  {name:13s} no cells found")
            failed = True
            continue
        share = 100.0 * slvt / cells
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {name:13s} {slvt:7d} of {cells:7d} cells SLVT, {share:5.1f} %, limit {arguments.limit:.0f} %")
    sys.exit(1 if failed else 0)


main()
