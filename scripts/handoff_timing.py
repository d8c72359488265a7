#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_timing.py  Partition timing model against flat timing
# ---------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

KEYS = ("setup_wns", "setup_tns", "setup_failing_endpoints", "hold_wns", "hold_tns", "hold_failing_endpoints")
PATH_SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def read_summary(path, partitions):
    if not path.is_file():
        sys.exit(f"handoff_timing: {path} is missing")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) < 2:
            sys.exit(f"handoff_timing: {path} line {number} is not understood: {line}")
        values.setdefault(fields[0], fields[1])
    for key in KEYS + ("complete", "unlinked", "partitions"):
        if key not in values:
            sys.exit(f"handoff_timing: {path} has no {key}")
    if values["complete"] != "1" or values["unlinked"] != "0" or values["partitions"] != str(partitions):
        sys.exit(f"handoff_timing: {path} is incomplete, or its design has unlinked cells or not {partitions} partitions")
    return values


def instance_of(pin):
    """A register pin's instance, a partition's pin, or a port, as named in a flat report."""
    if pin.startswith("u_quad") or "/" not in pin:
        return pin
    return pin.rsplit("/", 1)[0]


def read_endpoints(path):
    """(side, endpoint, startpoint, slack) of the worst path to each endpoint."""
    if not path.is_file():
        sys.exit(f"handoff_timing: {path} is missing")
    ends = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("max", "min"):
            sys.exit(f"handoff_timing: {path} line {number} is not understood: {line}")
        ends.append((fields[0], instance_of(fields[1]), instance_of(fields[2]), float(fields[3])))
    if not ends:
        sys.exit(f"handoff_timing: {path} holds no endpoint")
    return ends


def read_worst_paths(path):
    """(side, startpoint, endpoint, slack) of each path in a flat report."""
    if not path.is_file():
        sys.exit(f"handoff_timing: {path} is missing")
    paths = []
    side = start = end = None
    for line in path.read_text().splitlines():
        if line.startswith("Setup,"):
            side = "max"
        elif line.startswith("Hold,"):
            side = "min"
        elif line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif PATH_SLACK.match(line):
            if side is None or start is None or end is None:
                sys.exit(f"handoff_timing: {path} has a slack line outside a path")
            paths.append((side, start, end, float(PATH_SLACK.match(line).group(1))))
            start = end = None
    if not paths:
        sys.exit(f"handoff_timing: {path} holds no path")
    return paths


def counterpart(ends, side, start, end):
    """The model's slack for a flat path, and where the model checks it.

    A path that ends in the top has the same endpoint in the model. A path
    from the top into a partition is checked at the partition's pin, so it
    is the model's worst path from the same startpoint into that partition.
    """
    partition = re.match(r"^(u_quad\d+)/", end)
    found = None
    for model_side, model_end, model_start, slack in ends:
        if model_side != side:
            continue
        if partition:
            same_start = model_start == start or (start.startswith("u_quad") and model_start.startswith(start.split("/")[0] + "/"))
            if not (model_end.startswith(partition.group(1) + "/") and same_start):
                continue
        elif model_end != end:
            continue
        if found is None or slack < found[0]:
            found = (slack, model_end)
    return found


def number(text):
    return "none" if text == "none" else f"{float(text):.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, type=pathlib.Path)
    parser.add_argument("--flat", required=True, type=pathlib.Path)
    parser.add_argument("--sessions", nargs="+", required=True)
    parser.add_argument("--partitions", type=int, default=8)
    args = parser.parse_args()

    # =======================================================================
    # Totals
    # =======================================================================

    print(f"{'Session':12s} {'Timing':6s} {'Setup WNS':>10s} {'Setup TNS':>12s} {'Ends':>5s} "
          f"{'Hold WNS':>9s} {'Hold TNS':>9s} {'Ends':>5s}")
    for session in args.sessions:
        flat = read_summary(args.flat / f"{session}.summary", args.partitions)
        model = read_summary(args.model / f"model_{session}.summary", args.partitions)
        for label, values in (("flat", flat), ("model", model)):
            print(f"{session:12s} {label:6s} {number(values['setup_wns']):>10s} {number(values['setup_tns']):>12s} "
                  f"{values['setup_failing_endpoints']:>5s} {number(values['hold_wns']):>9s} "
                  f"{number(values['hold_tns']):>9s} {values['hold_failing_endpoints']:>5s}")
    print("Slack in ps, Ends counts the failing endpoints.")

    # =======================================================================
    # Flat worst endpoints on the model
    # =======================================================================

    print()
    print(f"{'Session':12s} {'Side':5s} {'Flat':>7s} {'Model':>7s} {'Diff':>6s}  Endpoint")
    for session in args.sessions:
        ends = read_endpoints(args.model / f"model_{session}.endpoints")
        for side, start, end, slack in read_worst_paths(args.flat / f"{session}.rpt"):
            label = "setup" if side == "max" else "hold"
            found = counterpart(ends, side, start, end)
            if found is None:
                print(f"{session:12s} {label:5s} {slack:7.1f} {'':>7s} {'':>6s}  {end} (no check in the model)")
                continue
            model, where = found
            print(f"{session:12s} {label:5s} {slack:7.1f} {model:7.1f} {model - slack:+6.1f}  {end}"
                  + (f" at {where}" if where != end else ""))


if __name__ == "__main__":
    main()
