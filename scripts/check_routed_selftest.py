#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_routed_selftest.py  Routed checks against spoilt databases
# ---------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--allow-unrouted", action="store_true", help="placed databases, for trials only")
arguments = parser.parse_args()
check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_routed.py")


def run(plant):
    command = ["openroad", "-no_splash", "-exit", "-python", check, "--partition", arguments.partition, "--top", arguments.top]
    if arguments.allow_unrouted:
        command.append("--allow-unrouted")
    if plant:
        command += ["--plant", plant]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


# ===========================================================================
# Spoilt databases
# ===========================================================================

# Each plant is made in memory by check_routed.py: every macro of the
# partition removed, u_quad3 moved 5 um east, u_quad0 lifted 10 um, and
# the wires of one net taken away.
cases = [
    ("macros", r"FAIL  utilization "),
    ("moved", r"FAIL  channel .*u_quad2 to u_quad3 is "),
    ("lifted", r"FAIL  south .*u_quad0 stands"),
]

# One net's wires removed must fail the routing test, which a placed
# database skips.
if not arguments.allow_unrouted:
    cases.append(("unrouted", r"FAIL  partition routed "))

_, baseline = run(None)
print(f"unspoilt databases: {len(baseline)} failing items" + "".join(f"\n    {line}" for line in baseline))
failed = 0
for plant, expected in cases:
    code, faults = run(plant)
    new = [line for line in faults if line not in baseline and re.search(expected, line)]
    if code == 1 and new:
        print(f"PASS  {plant:<7} check failed as it must: {new[0]}")
    else:
        failed += 1
        print(f"FAIL  {plant:<7} check returned {code} without the fault /{expected}/")
sys.exit(1 if failed else 0)
