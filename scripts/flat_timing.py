#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flat_timing.py  Verdict and table of the flat timing sessions
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

COUNTS = ("unlinked", "unannotated", "partially_unannotated", "unclocked_register_pins", "slew_violations")
SLACKS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")

# Warnings while reading parasitics or constraints mean that part of an
# input was not understood, so they fail the session. One kind is only
# noted: a false or multicycle path to a partition pin, which the flat
# netlist holds as a hierarchical pin and no endpoint. The timer drops
# that exception and keeps timing the paths behind it, which can only
# lower the slack.
READ_WARNING = re.compile(r"^Warning.*\.(spef|sdc)\b", re.IGNORECASE)
DROPPED_TARGET = re.compile(r"^Warning \d+: (\S+\.sdc) line (\d+), '[^']+' is not a valid endpoint\.$")
EXCEPTION = re.compile(r"\b(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|group_path)\b")


def dropped_exception(line):
    """The place of a dropped false or multicycle path, else None."""
    match = DROPPED_TARGET.match(line)
    if not match:
        return None
    try:
        with open(match.group(1)) as sdc:
            lines = sdc.read().splitlines()
    except OSError:
        return None

    # The timer gives the last line of the command that holds the
    # exception, such as the brace that closes an if, so the nearest
    # exception at or above that line is the one dropped.
    number = int(match.group(2))
    for text in reversed(lines[max(0, number - 10):number]):
        found = EXCEPTION.search(text.split("#")[0])
        if found:
            return f"{match.group(1)} line {number}" if found.group(1) in ("set_false_path", "set_multicycle_path") else None
    return None


def read_summary(path):
    values = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            fields = line.split(maxsplit=1)
            if len(fields) != 2:
                raise ValueError(f"{path} line {number} is not understood: {line.strip()}")
            key, value = fields[0], fields[1].strip()
            if key in values and key not in ("unlinked_cell", "unannotated_driver"):
                raise ValueError(f"{path} line {number} repeats {key}")
            values.setdefault(key, []).append(value)
    return values


def judge(directory, session, partitions):
    faults = []
    figures = {}
    summary_path = os.path.join(directory, f"{session}.summary")
    log_path = os.path.join(directory, f"{session}.log")
    report_path = os.path.join(directory, f"{session}.rpt")
    mode, corner = session.split("_")[:2]

    try:
        values = read_summary(summary_path)
    except (OSError, ValueError) as error:
        return [f"the session did not finish: {error}"], figures
    if values.get("complete") != ["1"]:
        return ["the session did not finish: no completion line"], figures
    if values.get("mode") != [mode] or values.get("corner") != [corner]:
        faults.append(f"the summary is for {values.get('mode')} {values.get('corner')}")

    try:
        for key in COUNTS + ("partitions",):
            figures[key] = int(values[key][0])
        for key in SLACKS:
            text = values[key][0]
            figures[key] = None if text == "none" else float(text)
        for key in ("setup_failing_endpoints", "hold_failing_endpoints"):
            figures[key] = int(values[key][0])
    except (KeyError, ValueError) as error:
        return [f"the summary lacks or garbles {error}"], figures

    if figures["partitions"] != partitions:
        faults.append(f"{figures['partitions']} partition copies linked, {partitions} expected")
    if figures["unlinked"]:
        faults.append(f"{figures['unlinked']} unlinked cells, e.g. {values['unlinked_cell'][0]}")
    if figures["unannotated"] or figures["partially_unannotated"]:
        example = values.get("unannotated_driver", ["(partial only)"])[0]
        faults.append(f"{figures['unannotated']} unannotated and {figures['partially_unannotated']} partially "
                      f"annotated drivers, e.g. {example}")
    if figures["unclocked_register_pins"]:
        faults.append(f"{figures['unclocked_register_pins']} register clock pins without a clock")
    if figures["slew_violations"]:
        worst = values.get("slew_worst_pin", ["?"])[0]
        faults.append(f"{figures['slew_violations']} pins over their slew limit, worst {worst} at "
                      f"{values.get('slew_worst_ps', ['?'])[0]} ps")
    for side in ("setup", "hold"):
        worst = figures[f"{side}_wns"]
        if worst is None:
            faults.append(f"no constrained {side} path")
        elif worst < 0:
            faults.append(f"{side} WNS {worst:.1f} ps, TNS {figures[f'{side}_tns']:.1f} ps on "
                          f"{figures[f'{side}_failing_endpoints']} endpoints")

    try:
        with open(log_path) as log:
            warnings = [line.strip() for line in log if READ_WARNING.match(line)]
    except OSError as error:
        warnings = []
        faults.append(f"no session log: {error}")
    dropped = [place for place in map(dropped_exception, warnings) if place]
    others = [line for line in warnings if not dropped_exception(line)]
    if others:
        faults.append(f"{len(others)} warnings while reading SPEF or SDC, e.g. {others[0]}")
    if dropped:
        figures["notes"] = [f"{len(dropped)} false or multicycle path targets that are no endpoint in the flat "
                            f"netlist dropped ({', '.join(sorted(set(dropped)))})"]
    if not os.path.isfile(report_path) or os.path.getsize(report_path) == 0:
        faults.append(f"no path report {report_path}")
    return faults, figures


def cell(value, digits=1):
    return "n/a" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the sessions")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER names")
    parser.add_argument("--partitions", type=int, default=8, help="partition copies in the top")
    arguments = parser.parse_args()

    rows = []
    failures = []
    for session in arguments.sessions:
        faults, figures = judge(arguments.dir, session, arguments.partitions)
        rows.append((session, figures))
        failures += [f"{session}: {fault}" for fault in faults]

    print(f"{'Mode':<7}{'Corner':<8}{'Setup WNS':>11}{'Setup TNS':>14}{'Ends':>7}"
          f"{'Hold WNS':>11}{'Hold TNS':>14}{'Ends':>7}{'Unannotated':>13}{'Unlinked':>10}")
    for session, figures in rows:
        mode, corner = session.split("_")[:2]
        print(f"{mode:<7}{corner:<8}{cell(figures.get('setup_wns')):>11}{cell(figures.get('setup_tns')):>14}"
              f"{cell(figures.get('setup_failing_endpoints'), 0):>7}{cell(figures.get('hold_wns')):>11}"
              f"{cell(figures.get('hold_tns')):>14}{cell(figures.get('hold_failing_endpoints'), 0):>7}"
              f"{cell(figures.get('unannotated'), 0):>13}{cell(figures.get('unlinked'), 0):>10}")
    print("Slack in ps, Ends counts the failing endpoints.")
    print()
    for session, figures in rows:
        for note in figures.get("notes", []):
            print(f"note  {session}: {note}")
    for failure in failures:
        print(f"FAIL  {failure}")
    if not failures:
        print("PASS  flat timing met in every session")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
