# ---------------------------------------------------------------------------
# check_floorplan_selftest.py  Floorplan check against spoilt inputs
# ---------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--settings", required=True)
args, _ = parser.parse_known_args()
check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")
scratch = tempfile.mkdtemp(prefix="check_floorplan_")


def run(database, settings):
    result = subprocess.run(["openroad", "-no_splash", "-exit", "-python", check, "--odb", database, "--settings", settings],
                            capture_output=True, text=True)
    faults = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    return result.returncode, faults


def spoilt_database(name, change):
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    change(db.getChip().getBlock(), db)
    path = os.path.join(scratch, name + ".odb")
    odb.write_db(db, path)
    return path


def spoilt_settings(name, key, value):
    text = open(args.settings).read()
    path = os.path.join(scratch, name + ".mk")
    with open(path, "w") as settings:
        settings.write(re.sub(rf"^{key}\s*:=.*$", f"{key} := {value}", text, flags=re.MULTILINE))
    return path


# ===========================================================================
# Spoilt inputs
# ===========================================================================

def move_pin_south(block, db):
    term = next(term for term in block.getBTerms() if term.getName() == "cfg_done")
    box = next(iter(next(iter(term.getBPins())).getBoxes()))
    height = box.yMax() - box.yMin()
    pin = next(iter(term.getBPins()))
    layer = box.getTechLayer()
    x_low, x_high = box.xMin(), box.xMax()
    odb.dbBPin.destroy(pin)
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, x_low, block.getDieArea().yMin(), x_high, block.getDieArea().yMin() + height)
    pin.setPlacementStatus("FIRM")


def add_plain_flop(block, db):
    master = next(master for library in db.getLibs() for master in library.getMasters() if master.getName().startswith("DFFHQNx1"))
    odb.dbInst_create(block, master, "selftest_plain_flop")


cases = [
    ("pin_moved", spoilt_database("pin_moved", move_pin_south), args.settings, r"pin cfg_done is not on the north edge"),
    ("plain_flop", spoilt_database("plain_flop", add_plain_flop), args.settings, r"plain flops left"),
    ("orientation", args.odb, spoilt_settings("orientation", "MACRO_ORIENT", "MX"), r"planned MX"),
    ("utilization", args.odb, spoilt_settings("utilization", "CORE_UTILIZATION", "60"), r"specification's figure is 54"),
]

# ===========================================================================
# Verdict
# ===========================================================================

# Each spoilt input must fail with its own fault, which the flow's own
# database and settings do not show.
_, baseline = run(args.odb, args.settings)
failed = 0
for name, database, settings, expected in cases:
    code, faults = run(database, settings)
    new = [line for line in faults if line not in baseline and re.search(expected, line)]
    if code == 1 and new:
        print(f"PASS {name:<12} check failed as it must: {new[0]}")
    else:
        print(f"FAIL {name:<12} check returned {code} without the fault /{expected}/")
        failed += 1
sys.exit(1 if failed else 0)
