#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flat_timing_selftest.py  Flat timing and shift groups on planted faults
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
parser = argparse.ArgumentParser()
parser.add_argument("--baseline", required=True, help="folder of the unspoilt sessions")
parser.add_argument("--out", required=True, help="folder for the planted sessions")
parser.add_argument("--threads", type=int, default=2, help="threads of each session")
parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)


def spoilt_sdc():
    """The functional SDC with the core clock at half its period."""
    folder = os.path.join(arguments.out, "sdc")
    os.makedirs(folder, exist_ok=True)
    shutil.copy("constraints/calpe_adm_common.sdc", folder)
    text = open("constraints/calpe_adm_func.sdc").read()
    spoilt, count = re.subn(r"(create_clock -name core_clk\s+-period )800\b", r"\g<1>400", text)
    if count != 1:
        raise RuntimeError("the core clock period was not found in constraints/calpe_adm_func.sdc")
    path = os.path.join(folder, "calpe_adm_func.sdc")
    with open(path, "w") as sdc:
        sdc.write(spoilt)
    return path


# name, mode, plant, SDC
cases = [
    ("period", "func", "", spoilt_sdc()),
    ("spef", "func", "spef", "constraints/calpe_adm_func.sdc"),
    ("link", "func", "link", "constraints/calpe_adm_func.sdc"),
    ("latency", "shift", "latency", "constraints/calpe_adm_shift.sdc"),
    ("share", "shift", "share", "constraints/calpe_adm_shift.sdc"),
]


def session(case):
    name, mode, plant, sdc = case
    stem = os.path.join(arguments.out, f"{mode}_slow_{name}")
    for suffix in (".summary", ".clocks", ".rpt"):
        if os.path.exists(stem + suffix):
            os.remove(stem + suffix)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER="slow", FLAT_SDC=sdc, FLAT_PLANT=plant, FLAT_OUT=stem)
    with open(stem + ".log", "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                                 os.path.join(here, "flat_timing.tcl")], env=environment, stdout=log, stderr=subprocess.STDOUT)
    return name, result.returncode


def verdict(script, folder, session_name):
    option = "--sessions"
    result = subprocess.run([sys.executable, os.path.join(here, script), "--dir", folder, option, session_name],
                            capture_output=True, text=True)
    faults = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return result.returncode, faults, result.stdout


def summary_value(folder, session_name, key):
    try:
        for line in open(os.path.join(folder, f"{session_name}.summary")):
            fields = line.split()
            if fields and fields[0] == key:
                return fields[1]
    except OSError:
        pass
    return None


# ===========================================================================
# Planted sessions
# ===========================================================================

with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    for name, code in pool.map(session, cases):
        print(f"session {name:<8} returned {code}")
print()

# ===========================================================================
# Verdicts
# ===========================================================================

# Each planted session must fail its check for the planted cause, with a
# fault that the unspoilt session does not show.
_, timing_baseline, _ = verdict("flat_timing.py", arguments.baseline, "func_slow")
_, shift_baseline, _ = verdict("shift_groups.py", arguments.baseline, "shift_slow")
failed = 0

for name, mode, plant, sdc in cases:
    planted = f"{mode}_slow_{name}"
    if mode == "func":
        code, faults, _ = verdict("flat_timing.py", arguments.out, planted)
        baseline = timing_baseline
    else:
        code, faults, _ = verdict("shift_groups.py", arguments.out, planted)
        baseline = shift_baseline
    new = [line for line in faults if line.split(":", 1)[-1] not in {fault.split(":", 1)[-1] for fault in baseline}]

    if name == "period":
        before = summary_value(arguments.baseline, "func_slow", "setup_wns")
        after = summary_value(arguments.out, planted, "setup_wns")
        worse = before not in (None, "none") and after not in (None, "none") and float(after) < float(before) - 300
        expected = [line for line in new if "setup WNS" in line] if worse else []
        detail = f"setup WNS {before} ps before, {after} ps with a 400 ps period"
    elif name == "spef":
        expected = [line for line in new if "unannotated" in line]
        detail = f"{summary_value(arguments.out, planted, 'unannotated')} unannotated drivers"
    elif name == "link":
        expected = [line for line in new if "unlinked" in line or "did not finish" in line]
        detail = f"{summary_value(arguments.out, planted, 'unlinked')} unlinked cells"
    elif name == "latency":
        sink = summary_value(arguments.out, planted, "planted_sink")
        expected = [line for line in new if sink and sink in line and "offset" in line]
        detail = f"300 ps of wire ahead of {sink}"
    else:
        expected = [line for line in new if "group 0 holds" in line]
        detail = "u_quad4 clocked by group 0"

    if code == 1 and expected:
        print(f"PASS  {name:<8} check failed as it must ({detail}): {expected[0]}")
    else:
        failed += 1
        print(f"FAIL  {name:<8} check returned {code} without the planted fault ({detail})")
        for line in faults[:5]:
            print(f"        {line}")

sys.exit(1 if failed else 0)
