#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_select_proof.py  Scan selects proved low in functional mode
# ---------------------------------------------------------------------------

# With the level's enable input at 0 (scan_en in the partition, test_mode at
# the top), the proof shows these pins constant for every value of the other
# inputs:
#   SE of every cell that has one, which in the kit are the SDF scan flops
#   and the ICG clock gates (release FIFO entries), expected 0
#   scan_en of the eight adm_quad instances at the top, expected 0
#   A2 and B2 of the six AO22 clock muxes of the test clock block, expected
#   1 and 0, so that each mux passes its functional clock
# That is every select the design has. The scan swap ties only SE, the
# chain stitching and scan definition scripts join only SI, QN and the scan
# ports, and the RTL's other test selects are the clock gate's test enable
# and the clock mux select. The constraints set case analysis on scan_en
# and test_mode alone.
#
# Registers, latches, clock gates and black boxes are removed before the
# proof, so their outputs are free inputs and no reset or induction is
# needed. The partition proof assumes only that its scan_en is 0, which
# the top proof shows for every instance, so the two proofs together hold
# every select of the chip, provided the top instantiates the partition
# netlist that was proved.

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEVELS = {
    "quad": {"top": "adm_quad", "netlist": "build/adm_quad/6_final.v", "enable": "scan_en",
             "black_boxes": {"fakeram_32x46": 4, "fakeregfile_32x46": 4}, "muxes": 0},
    "top": {"top": "calpe_adm", "netlist": "build/calpe_adm/6_final.v", "enable": "test_mode",
            "black_boxes": {"adm_quad": 8}, "muxes": 6},
}

PARTITION = "adm_quad"
CLOCK_MUX = re.compile(r"u_test_clock\W+(g_group\W+\d\W+u_mux|u_fabric_mux|u_shift_out_mux)\W+u_mux$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "tri", "supply0", "supply1", "reg"}
PROBE = "scan_select_probe"
ROUNDS = 8


class ProofError(Exception):
    pass


# ===========================================================================
# Liberty views
# ===========================================================================

# The flow's run-time copies when they are there, else the kit's files
# unpacked into the output folder.
LIBERTY_GROUPS = ["AO_{}_SS_nldm_211120", "INVBUF_{}_SS_nldm_220122", "OA_{}_SS_nldm_211120",
                  "SIMPLE_{}_SS_nldm_211120", "SEQ_{}_SS_nldm_220123"]
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
SEQUENTIAL = re.compile(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell")


def liberty_files(scratch):
    names = [f"asap7sc7p5t_{group.format(vt)}.lib" for vt in ("LVT", "RVT", "SLVT") for group in LIBERTY_GROUPS]
    copies = [ROOT / "build/platform/lib" / name for name in names]
    if all(path.is_file() for path in copies):
        return copies
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lib/NLDM"
    files = []
    for name in names:
        target = scratch / name
        if not target.is_file():
            source = kit / name if (kit / name).is_file() else kit / (name + ".gz")
            if not source.is_file():
                raise ProofError(f"Liberty view {name} is neither in build/platform/lib nor in {kit}")
            scratch.mkdir(parents=True, exist_ok=True)
            opener = gzip.open if source.suffix == ".gz" else open
            with opener(source, "rb") as packed, open(target, "wb") as plain:
                shutil.copyfileobj(packed, plain)
        files.append(target)
    return files


def liberty_cells(files):
    cells = {}
    for path in files:
        text = path.read_text()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            kind = "sequential" if SEQUENTIAL.search(text, start, end) else "combinational"
            cells[name] = (kind, path)
    return cells


# ===========================================================================
# Netlist
# ===========================================================================

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


def connections(text):
    pins = {}
    position = 0
    while True:
        match = PIN.search(text, position)
        if not match:
            return pins
        index, depth = match.end(), 1
        while depth:
            if index >= len(text):
                raise ProofError(f"unbalanced connection list: {text[:80]}")
            char = text[index]
            if char == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(char, 0)
            index += 1
        pins[match.group(1)] = text[match.end():index - 1].strip()
        position = index


def read_netlist(path, top):
    if not path.is_file():
        raise ProofError(f"netlist {path} is missing")
    text = path.read_text()
    match = re.search(rf"^\s*module\s+{top}\b", text, re.M)
    if not match:
        raise ProofError(f"module {top} is not in {path}")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, match.end())
    if not end:
        raise ProofError(f"module {top} in {path} has no endmodule")
    statements = text[match.start():end.start()].split(";")
    header, body = statements[0], [statement.strip() for statement in statements[1:] if statement.strip()]
    instances = []
    for statement in body:
        word = statement.split(None, 1)[0]
        if word in KEYWORDS:
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise ProofError(f"cannot read statement in {top}: {statement[:80]}")
        instances.append({"master": found.group(1), "name": found.group(2).lstrip("\\"),
                          "pins": connections(found.group(3)), "text": statement})
    return text, header, body, instances


# ===========================================================================
# Cut and select pins
# ===========================================================================


def cut(level, header, body, instances, cells):
    config = LEVELS[level]
    removed, selects, errors = set(), [], []
    tally = {"sequential cells": 0, "black boxes": 0, "physical cells": 0}
    black_boxes = {master: 0 for master in config["black_boxes"]}
    unknown = {}
    muxes = 0
    for inst in instances:
        master, name, pins = inst["master"], inst["name"], inst["pins"]
        kind = cells.get(master, (None,))[0]
        if master in black_boxes:
            black_boxes[master] += 1
            tally["black boxes"] += 1
            removed.add(inst["text"])
        elif kind == "sequential":
            tally["sequential cells"] += 1
            removed.add(inst["text"])
        elif kind is None and PHYSICAL.match(master):
            if any(net for pin, net in pins.items() if pin not in ("VDD", "VSS")):
                errors.append(f"physical cell {name} ({master}) has a signal connection")
            tally["physical cells"] += 1
            removed.add(inst["text"])
        elif kind is None:
            unknown[master] = unknown.get(master, 0) + 1

        if "SE" in pins or master.startswith(("SDF", "ICG")):
            family = {"SDF": "scan flop SE", "ICG": "clock gate SE"}.get(master[:3], "other SE")
            selects.append((family, f"{name}/SE", pins.get("SE", ""), 0))
        if master == PARTITION and level == "top":
            selects.append(("partition scan_en", f"{name}/scan_en", pins.get("scan_en", ""), 0))
        if CLOCK_MUX.search(name) and master.startswith("AO22"):
            muxes += 1
            selects.append(("clock mux select", f"{name}/A2", pins.get("A2", ""), 1))
            selects.append(("clock mux select", f"{name}/B2", pins.get("B2", ""), 0))

    # Inventory
    for master, count in sorted(unknown.items()):
        errors.append(f"{count} instances of {master}, which is neither a Liberty cell nor an expected black box")
    for master, count in black_boxes.items():
        if count != config["black_boxes"][master]:
            errors.append(f"{count} black boxes {master}, {config['black_boxes'][master]} expected")
    if level == "top":
        names = sorted(inst["name"] for inst in instances if inst["master"] == PARTITION)
        if names != [f"u_quad{k}" for k in range(8)]:
            errors.append(f"partition instances {names}, u_quad0 to u_quad7 expected")
    if muxes != config["muxes"]:
        errors.append(f"{muxes} test clock muxes, {config['muxes']} expected")
    open_pins = [pin for _, pin, net, _ in selects if not net]
    if open_pins:
        errors.append(f"{len(open_pins)} select pins unconnected, among them {', '.join(open_pins[:5])}")
    if not any(family == "scan flop SE" for family, *_ in selects):
        errors.append("no scan flop SE pin found")
    if errors:
        raise ProofError("; ".join(errors))

    # One probe bit for each distinct net and expected value
    probes = {}
    for family, pin, net, expected in selects:
        probes.setdefault((net, expected), []).append((family, pin))
    lines = [header + ";"]
    lines += [f"  {statement} ;" for statement in body if statement not in removed]
    lines.append(f"  (* keep *) wire [{len(probes) - 1}:0] {PROBE};")
    for index, (net, expected) in enumerate(probes):
        lines.append(f"  assign {PROBE}[{index}] = {'~' if expected else ''}({net} );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", selects, list(probes.values()), tally


# ===========================================================================
# Proof
# ===========================================================================


def prove(level, netlist, out, timeout):
    config = LEVELS[level]
    out.mkdir(parents=True, exist_ok=True)
    _, header, body, instances = read_netlist(netlist, config["top"])
    cells = liberty_cells(liberty_files(out.parent / "lib"))
    if not any(re.match(rf"input\b.*\b{config['enable']}\b", statement, re.S) for statement in body):
        raise ProofError(f"{config['top']} has no input {config['enable']}")
    cut_text, selects, probes, tally = cut(level, header, body, instances, cells)
    (out / "cut.v").write_text(cut_text)

    used = {inst["master"] for inst in instances if cells.get(inst["master"], ("",))[0] == "combinational"}
    setup = [f"read_liberty {path}" for path in sorted({str(cells[master][1]) for master in used})]
    setup += [f"read_verilog {out / 'cut.v'}",
              f"hierarchy -check -top {config['top']}",
              "flatten",
              "select -assert-none t:* t:$* %d",
              f"write_rtlil {out / 'cut.il'}"]

    # A counterexample shows some failing bits, not all of them, so the
    # proof is repeated on the bits still open until it holds.
    remaining, failing = list(range(len(probes))), []
    for attempt in range(ROUNDS):
        bits = run_sat(out, config, setup if attempt == 0 else [f"read_rtlil {out / 'cut.il'}"],
                       remaining, timeout, attempt)
        if bits is None:
            break
        found = [index for index in remaining if bits[index] == "1"]
        if not found:
            raise ProofError("the counterexample sets no open select net")
        failing += [pin for index in found for _, pin in probes[index]]
        remaining = [index for index in remaining if index not in found]
        if not remaining:
            break
    else:
        raise ProofError(f"{len(failing)} select pins not held and {len(remaining)} nets still open "
                         f"after {ROUNDS} counterexamples")
    return {"selects": selects, "probes": len(probes), "tally": tally, "failing": failing}


def run_sat(out, config, setup, remaining, timeout, attempt):
    proofs = " ".join(f"-prove {PROBE}[{index}] 0" for index in remaining)
    script = setup + [f"sat -set {config['enable']} 0 {proofs} -show {PROBE} -timeout {timeout}"]
    (out / f"proof_{attempt}.ys").write_text("\n".join(script) + "\n")
    try:
        run = subprocess.run(["yosys", "-s", str(out / f"proof_{attempt}.ys")], capture_output=True, text=True,
                             timeout=timeout + 300)
    except subprocess.TimeoutExpired:
        raise ProofError(f"yosys did not finish within {timeout + 300} s")
    (out / f"yosys_{attempt}.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        lines = [line for line in (run.stdout + run.stderr).splitlines() if "ERROR" in line]
        raise ProofError(f"yosys stopped: {lines[-1] if lines else 'exit code ' + str(run.returncode)}")

    if "SAT proof finished - no model found: SUCCESS!" in run.stdout:
        return None
    if "TIMEOUT!" in run.stdout:
        raise ProofError(f"the SAT solver stopped at its {timeout} s limit")
    shown = re.search(rf"^\s*\\{PROBE}\s+\S+\s+\S+\s+([01]+)\s*$", run.stdout, re.M)
    if "SAT proof finished - model found: FAIL!" not in run.stdout or not shown:
        raise ProofError("the SAT solver gave no result")
    return shown.group(1)[::-1]


def counts(selects):
    families = {}
    for family, *_ in selects:
        families[family] = families.get(family, 0) + 1
    return ", ".join(f"{count} {family}" for family, count in families.items())


# ===========================================================================
# Planted fault
# ===========================================================================

# Partition: the first scan flop's SE moves to the QN net of the next one,
# a register output and so never constant under the cut. Top: u_quad5
# takes scan_en straight from the port, past the retiming flop and the
# test_mode gate.


def plant(level, netlist, out):
    config = LEVELS[level]
    text, _, _, instances = read_netlist(netlist, config["top"])
    if level == "quad":
        flops = [inst for inst in instances if inst["master"].startswith("SDF") and inst["pins"].get("QN")]
        victim = flops[0] if flops else None
        source = next((inst for inst in flops[1:] if inst["pins"]["QN"] != victim["pins"].get("SE")), None)
        if source is None:
            raise ProofError("the netlist has no two scan flops to plant the fault on")
        pin, net = "SE", source["pins"]["QN"]
    else:
        victim = next((inst for inst in instances if inst["name"] == "u_quad5"), None)
        if victim is None:
            raise ProofError("u_quad5 is not in the top netlist")
        pin, net = "scan_en", "scan_en"
    old = victim["pins"].get(pin, "")
    edited, replaced = re.subn(rf"\.{pin}\s*\(\s*{re.escape(old)}\s*\)", f".{pin}({net} )", victim["text"], count=1)
    if not replaced:
        raise ProofError(f"cannot find pin {pin} of {victim['name']} to plant the fault")
    out.mkdir(parents=True, exist_ok=True)
    planted = out / "planted.v"
    planted.write_text(text.replace(victim["text"], edited, 1))
    return planted, f"{victim['name']}/{pin}", net


# ===========================================================================
# Main
# ===========================================================================


def main():
    parser = argparse.ArgumentParser(description="Prove every scan select low in functional mode")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--out")
    parser.add_argument("--timeout", type=int, default=240, help="SAT time limit in seconds")
    parser.add_argument("--plant", action="store_true", help="prove a copy with one broken select, expecting FAIL")
    args = parser.parse_args()
    config = LEVELS[args.level]
    netlist = Path(args.netlist or ROOT / config["netlist"])
    out = Path(args.out or ROOT / "build/scan_proof" / args.level)
    condition = f"{config['enable']} at 0"
    start = time.time()

    try:
        if args.plant:
            netlist, planted, net = plant(args.level, netlist, out)
            print(f"planted: {planted} moved to {net.strip()} in {netlist}")
        result = prove(args.level, netlist, out, args.timeout)
    except ProofError as error:
        print(f"scan_select_proof: {error}")
        print(f"FAIL {config['top']}: proof could not run ({time.time() - start:.1f} s)")
        return 1

    selects, failing = result["selects"], result["failing"]
    print(f"{config['top']}: {len(selects)} select pins ({counts(selects)}) on {result['probes']} nets, "
          f"cut at {', '.join(f'{count} {name}' for name, count in result['tally'].items())}")
    for pin in failing[:20]:
        print(f"not held: {pin}")
    elapsed = f"{time.time() - start:.1f} s"
    if args.plant:
        if failing == [planted]:
            print(f"PASS {config['top']} plant: the proof fails on the planted copy at {planted} alone "
                  f"and holds the other {len(selects) - 1} select pins ({elapsed})")
            return 0
        print(f"FAIL {config['top']} plant: {len(failing)} pins not held, {planted} alone expected ({elapsed})")
        return 1
    if failing:
        print(f"FAIL {config['top']}: {len(failing)} of {len(selects)} select pins not held with {condition} "
              f"({counts(selects)}, {elapsed})")
        return 1
    print(f"PASS {config['top']}: {len(selects)} select pins held with {condition} ({counts(selects)}, {elapsed})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
