# ---------------------------------------------------------------------------
# four_state_check.py  Icarus check that control outputs leave X
# ---------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tb/calpe_xcheck_tb.sv"

# A planted fault: the descriptor ready register loses its reset and holds
# itself, so desc_ready stays unknown after reset.
FAULT_FILE = "rtl/adm_charge.sv"
FAULT_FROM = re.compile(r"desc_ready_q <= 1'b0;(\s*end else begin\s*)desc_ready_q <= ~admit_hold;")
FAULT_TO = r"desc_ready_q <= desc_ready_q;\1desc_ready_q <= desc_ready_q;"


def kit_models():
    stdcell = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        found = sorted(glob.glob(str(stdcell / f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            sys.exit(f"four_state_check: no {group} cell models under {stdcell}")
        models.append(found[0])
    return models


def run(source_root, work):
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [str(source_root / name) for name in design["files"]]
    memories = sorted(str(path) for path in (source_root / "rtl/macro_models").glob("*.sv"))
    program = work / "xcheck.vvp"
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(program), "-I", str(source_root / "rtl"),
               *kit_models(), *memories, *rtl, str(source_root / BENCH)]
    with open(compile_log, "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode:
        sys.exit(f"four_state_check: iverilog failed, see {compile_log}")
    simulated = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=600)
    (work / "run.log").write_text(simulated.stdout + simulated.stderr)
    verdicts = re.findall(r"^FOUR-STATE (PASS|FAIL).*$", simulated.stdout, re.M)
    if len(verdicts) != 1:
        sys.exit(f"four_state_check: the bench gave no single verdict, see {work / 'run.log'}")
    line = next(text for text in simulated.stdout.splitlines() if text.startswith("FOUR-STATE"))
    print(line)
    return verdicts[0] == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", action="store_true", help="run on a copy with a planted fault, which must fail")
    parser.add_argument("--work", default="build/four_state")
    parser.add_argument("--source", default=".", help="folder that holds rtl/ and tb/, such as a patched copy")
    arguments = parser.parse_args()
    source = (ROOT / arguments.source).resolve()

    work = ROOT / arguments.work / ("planted" if arguments.plant else "design")
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    if not arguments.plant:
        sys.exit(0 if run(source, work) else 1)

    # Planted fault
    copy = work / "source"
    shutil.copytree(source / "rtl", copy / "rtl")
    shutil.copytree(source / "tb", copy / "tb")
    faulty = copy / FAULT_FILE
    text, count = FAULT_FROM.subn(FAULT_TO, faulty.read_text())
    if count != 1:
        sys.exit(f"four_state_check: the fault matched {count} places in {FAULT_FILE}, one is needed")
    faulty.write_text(text)
    if run(copy, work):
        sys.exit("four_state_check: the planted fault was not found")
    print("four_state_check: the planted fault was found, as it must be")


if __name__ == "__main__":
    main()
