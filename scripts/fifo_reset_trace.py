#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fifo_reset_trace.py  Release FIFO assertions against the reset's first edge
# ---------------------------------------------------------------------------
#
# Rebuilds sign-off's gate simulation of the top (the Verilator command in
# its build.log.cmd) with a copy of the release FIFO's RTL in place of the
# project's file, runs one test from one random start, and prints for each
# FIFO whose assertion condition holds the time at which its rst input
# first rises and the state at that edge. The copy lives in the work folder
# only.
#
#   trace  the FIFO as it is, with trace lines (a diagnosis, no verdict)
#   check  the FIFO as it is: passes when the run ends BENCH PASS with no
#          failed assertion
#   plant  a full FIFO takes a push of its own on every edge (a planted
#          overflow): passes when an assertion fails after the FIFO's reset
#          was first high
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

TRACE = """
  // Trace lines of scripts/fifo_reset_trace.py
  logic trace_reset_seen = 1'b0;
  always @(posedge rst) begin
    if (!trace_reset_seen) begin
      $display("TRACE %0.3f ns rst first high in %m", $realtime);
    end
    trace_reset_seen = 1'b1;
  end
  always @(posedge clk) begin
    if (!rst && ((push && count == COUNT_W'(DEPTH)) || (pop && count == '0))) begin
      $display("TRACE %0.3f ns condition holds at a clock edge in %m: rst=%b push=%b pop=%b count=%0d reset_seen=%b",
               $realtime, rst, push, pop, count, trace_reset_seen);
    end
  end
  initial begin
    #0;
    $display("TRACE %0.3f ns start in %m: rst=%b count=%0d", $realtime, rst, count);
  end
"""

COUNT_DECL = "localparam int COUNT_W   = $clog2(DEPTH + 1);"
PLANTED    = "\n  logic push_planted;\n  assign push_planted = push || count == COUNT_W'(DEPTH);\n"


def traced_copy(text, mode):
    if text.count("endmodule") != 1:
        sys.exit("fifo_reset_trace: expected one module in the FIFO's RTL")
    if mode == "plant":
        ports, _, body = text.partition("\n);\n")
        if not body or body.count(COUNT_DECL) != 1:
            sys.exit("fifo_reset_trace: the port list or the count's width is not where the plant expects it")
        body = re.sub(r"\bpush\b", "push_planted", body)
        text = ports + "\n);\n" + body.replace(COUNT_DECL, COUNT_DECL + PLANTED)
    return text.replace("endmodule", TRACE + "\nendmodule")


def report(lines):
    first_rise = {}
    flagged = set()
    failures = []
    for line in lines:
        match = re.search(r"TRACE ([0-9.]+) ns rst first high in (\S+)", line)
        if match:
            first_rise.setdefault(match.group(2), float(match.group(1)))
        match = re.search(r"(?:condition holds at a clock edge in|Assertion failed in) ([^:\s]+)", line)
        if match:
            flagged.add(match.group(1))
        if "Assertion failed" in line:
            failures.append(line)
    for line in lines:
        if "Assertion failed" in line or "condition holds" in line:
            print(line)
        elif "start in" in line and any(f"in {name}:" in line for name in flagged):
            print(line)
    for name in sorted(flagged):
        rise = first_rise.get(name)
        print(f"TRACE {name}: rst first high at " + (f"{rise:.3f} ns" if rise is not None else "no time (never)"))
    print(f"{len(first_rise)} FIFO instances saw rst high; last line: {lines[-1] if lines else ''}")
    return first_rise, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["trace", "check", "plant"])
    parser.add_argument("--gatesim", default="build/signoff/calpe_adm/gatesim/final",
                        help="sign-off's gate simulation folder (build.log.cmd, flat.sv)")
    parser.add_argument("--root", help="checkout whose rtl/ and tb/ stand in for the build's")
    parser.add_argument("--work", default="build/fifo_trace")
    parser.add_argument("--test", default="release")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reuse", action="store_true", help="run the bench built before")
    args = parser.parse_args()

    gatesim = pathlib.Path(args.gatesim).resolve()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    command = (gatesim / "build.log.cmd").read_text().strip()
    if not command.startswith("cd "):
        sys.exit("fifo_reset_trace: build.log.cmd has no cd prefix")
    built_root, _, verilator = command[3:].partition(" && ")
    root = str(pathlib.Path(args.root).resolve()) if args.root else built_root
    words = []
    for word in shlex.split(verilator):
        if word.startswith(built_root + "/"):
            word = root + word[len(built_root):]
        elif word.startswith("-I" + built_root):
            word = "-I" + root + word[len(built_root) + 2:]
        words.append(word)

    source = pathlib.Path(root) / "rtl/adm_rel_fifo.sv"
    traced = work / "adm_rel_fifo.sv"
    traced.write_text(traced_copy(source.read_text(), args.mode))
    named = 0
    for index, word in enumerate(words):
        if word == str(source):
            words[index] = str(traced)
            named += 1
        elif word == "--Mdir":
            words[index + 1] = str(work / "obj")
    if named != 1:
        sys.exit("fifo_reset_trace: the build command does not name the FIFO's RTL once")

    if args.reuse and (work / "obj/bench").is_file():
        print("reusing", work / "obj/bench")
    else:
        subprocess.run(words, cwd=root, check=True, stdout=subprocess.DEVNULL)
        subprocess.run(["make", "-s", "-C", str(work / "obj"), "-f", "Vbench.mk", "-j", "4",
                        "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="], check=True,
                       stdout=subprocess.DEVNULL)

    runs = [("with assertions", [])]
    if args.mode == "trace":
        runs.append(("assertions off, to see past the first", ["+verilator+noassert"]))
    verdict = 0
    for label, extra in runs:
        run = [str(work / "obj/bench"), f"+verilator+seed+{args.seed}", f"+test={args.test}",
               "+period_ns=0.8", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"] + extra
        print(f"run ({label}):", " ".join(run))
        result = subprocess.run(run, cwd=root, capture_output=True, text=True, timeout=600)
        lines = (result.stdout + result.stderr).splitlines()
        first_rise, failures = report(lines)
        if args.mode == "check":
            passed = not failures and any(line.strip() == "BENCH PASS" for line in lines)
            print("FIFO CHECK", "PASS" if passed else "FAIL")
            verdict = 0 if passed else 1
        elif args.mode == "plant":
            late = []
            for line in failures:
                match = re.search(r"\[(\d+)\].*Assertion failed in ([^:\s]+)", line)
                if match and match.group(2) in first_rise:
                    # Verilator prints the failure's $time in ps, rounded to whole ns
                    if int(match.group(1)) / 1000.0 > first_rise[match.group(2)] + 1.0:
                        late.append(line)
            print("FIFO PLANT", "CAUGHT after reset" if late else "NOT CAUGHT")
            verdict = 0 if late else 1
    return verdict


if __name__ == "__main__":
    sys.exit(main())
