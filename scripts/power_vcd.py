#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_vcd.py  Workload VCD of one partition's gate netlist
# ---------------------------------------------------------------------------

import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

from scan_shift_sim import ROOT, ScanError, cell_model, read_cells, read_netlist, run

MACRO_MODELS = ["rtl/macro_models/fakeram_32x46.sv", "rtl/macro_models/fakeregfile_32x46.sv"]
WINDOW_BENCH = "flow/power_window.sv"
CELL_NAME = re.compile(r"\b(\w+_ASAP7_75t_\w+)\b")


def replace_once(text, pattern, replacement, where):
    changed, count = re.subn(pattern, replacement, text)
    if count != 1:
        raise ScanError(f"{where}: {count} matches of '{pattern}', one is needed")
    return changed


def figure(log, name):
    match = re.search(rf"^FIGURE {name} (\d+)$", log, re.M)
    if not match:
        raise ScanError(f"the bench printed no {name}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/adm_quad.json")
    parser.add_argument("--netlist", default="build/adm_quad/1_synth.v")
    parser.add_argument("--vcd", default="build/adm_quad/workload.vcd")
    parser.add_argument("--out", default="build/adm_quad/power_vcd")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period-ns", default="0.8")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--optimize", default="-O0")
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    partition = design["top"]
    scope = f"{bench['top']}.{bench['instance']}"
    instance = bench["instance"].split(".")[-1]
    gate_module = f"{partition}_netlist"
    netlist = Path(args.netlist)
    out = Path(args.out).absolute()
    vcd = Path(args.vcd).absolute()
    partial = out / vcd.name
    if not netlist.is_file():
        raise ScanError(f"{netlist} is missing")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    began = time.time()

    # Sources of the bench
    rtl = design["files"] + [path for path in bench["files"] if path.startswith("rtl/")]
    benches = [path for path in bench["files"] if not path.startswith("rtl/")]
    parent = [path for path in rtl if re.search(rf"^\s*{partition}\s+{instance}\s*\(",
                                                 (ROOT / path).read_text(), re.M)]
    if len(parent) != 1:
        raise ScanError(f"{len(parent)} RTL files instantiate {partition} {instance}, one is needed")

    # Gate netlist under its own module name
    text = netlist.read_text()
    text = replace_once(text, rf"\bmodule\s+{partition}\s*\(", f"module {gate_module}(", str(netlist))
    gates = out / f"{gate_module}.v"
    gates.write_text(text)

    # Parent with that one instance taken from the netlist
    text = (ROOT / parent[0]).read_text()
    text = replace_once(text, rf"(?m)^(\s*){partition}(\s+{instance}\s*\()", rf"\1{gate_module}\2", parent[0])
    parent_copy = out / Path(parent[0]).name
    parent_copy.write_text(text)

    # Cell models from the kit's Liberty
    gate_netlist = read_netlist(gates)[gate_module]
    kinds = {item.kind for item in gate_netlist.instances}
    for path in rtl:
        kinds |= set(CELL_NAME.findall((ROOT / path).read_text()))
    macros = {re.search(r"module\s+(\w+)", (ROOT / path).read_text()).group(1) for path in MACRO_MODELS}
    cells = read_cells(kinds - macros)
    missing = kinds - macros - set(cells)
    if missing:
        raise ScanError(f"no Liberty function for {sorted(missing)}")
    models = out / "cells.v"
    models.write_text("".join(cell_model(name, cells[name]) for name in sorted(cells)))
    print(f"{len(cells)} cell models, netlist and sources prepared in {time.time() - began:.0f} s")

    # Only the gate-level partition's ports and cell pins are traced. Its
    # internal wires only repeat the cell pins. The rule covers the wire
    # declarations alone, because a file rule also stops tracing in every
    # instance made within its lines.
    lines = gates.read_text().splitlines()
    internal = []
    for number, line in enumerate(lines, 1):
        declared = re.match(r"\s*wire\b(?:\s*\[[^]]*\])?\s*\\?(\S+?)\s*;", line)
        if declared and declared.group(1) not in gate_netlist.ports:
            internal.append(number)
    if not internal or internal[-1] - internal[0] + 1 != len(internal):
        raise ScanError(f"{gates} does not declare its internal wires in one block")
    control = out / "trace.vlt"
    control.write_text("`verilator_config\n"
                       f"tracing_off -scope \"{bench['top']}\"\n"
                       f"tracing_on -scope \"{scope}\"\n"
                       f"tracing_off -file \"*/{gates.name}\" -lines {internal[0]}-{internal[-1]}\n")

    # Build. With the cell pins traced, Verilator 5.046 stops with an
    # internal error in V3Localize ("AstVarRef not under function") unless
    # its gate optimization is off. The C++ is compiled without optimization,
    # since each run takes seconds.
    sources = [str(control), str(models)] + [str(ROOT / path) for path in MACRO_MODELS]
    sources += [str(ROOT / path) for path in rtl if path != parent[0]]
    sources += [str(parent_copy), str(gates)]
    sources += [str(ROOT / path) for path in benches] + [str(ROOT / WINDOW_BENCH)]
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", str(args.threads),
               "--top-module", bench["top"], "--Mdir", str(out / "obj"), "--timescale", bench["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-PINMISSING", "-Wno-TIMESCALEMOD", "-fno-gate", "-CFLAGS", args.optimize, "-o", "bench"] + sources
    started = time.time()
    run(command, out / "build.log", args.timeout)
    print(f"built in {time.time() - started:.0f} s")

    # The first run finds the window, and the second repeats it and dumps
    binary = str(out / "obj" / "bench")
    plusargs = [f"+test={args.test}", f"+period_ns={args.period_ns}"]
    started = time.time()
    run([binary] + plusargs, out / "run.log", args.timeout)
    log = (out / "run.log").read_text()
    if "BENCH PASS" not in log:
        raise ScanError(f"the bench did not pass with {scope} at gate level, see {out / 'run.log'}")
    start_ns = figure(log, "power_window_start_ns")
    end_ns = figure(log, "power_window_end_ns")
    print(f"bench passed in {time.time() - started:.0f} s, power window {start_ns} to {end_ns} ns")

    started = time.time()
    run([binary] + plusargs + [f"+power_vcd={partial}", f"+power_from_ns={start_ns}", f"+power_to_ns={end_ns}"],
        out / "dump.log", args.timeout)
    log = (out / "dump.log").read_text()
    if not re.search(r"^POWER WINDOW ", log, re.M) or re.search(r"^ERROR ", log, re.M):
        raise ScanError(f"the second run did not repeat the first, see {out / 'dump.log'}")
    shutil.move(partial, vcd)
    print(f"{vcd} written in {time.time() - started:.0f} s, {vcd.stat().st_size / 1e6:.0f} MB, scope {scope}")
    print(f"POWER VCD DONE in {time.time() - began:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"POWER VCD FAIL: {error}")
        sys.exit(2)
