#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_margins.py  Derate and slew limits for a partition's timing view
# ---------------------------------------------------------------------------
"""Add the partition's on-chip variation and its pins' slew limits to the
timing view that write_timing_model wrote.

write_timing_model times the partition with its derates set aside, so each
input's setup and hold constraint holds the clock latency and data delay
behind the pin without them. The top then reads hold and setup on those pins
better than flat timing does, by the derate's share of both. The view
session (flow/calpe_adm/quad_views.tcl) measures, for each input pin, the
worst setup and hold slack from the pin with and without the derates, and
this script adds the difference to the pin's constraints.

The same session measures, for each input pin, how much the partition's
wire from the pin to its first cells adds to a transition at the pin, and
gives the pin the library's limit less that, so that the top's repair keeps
the first cells within their own limit.

Usage: view_margins.py [--supplies NAME,NAME] LIB TABLE OUT

TABLE has one line per input pin: name, setup delta, hold delta and slew
limit, in the view's time unit, separated by tabs; '#' starts a comment.
The script fails on a pin of the table that the view does not hold, on an
input pin of the view (other than a clock or a supply named with
--supplies) that the table does not name,
on a negative delta and on a constraint that it cannot read.
"""

import re
import sys


def read_table(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                raise SystemExit(f"{path}:{number}: expected 4 fields, got {len(fields)}")
            name = fields[0]
            setup, hold, limit = (float(value) for value in fields[1:])
            if setup < -0.05 or hold < -0.05:
                raise SystemExit(f"{path}:{number}: negative derate delta on {name}")
            if limit <= 0:
                raise SystemExit(f"{path}:{number}: slew limit {limit} on {name}")
            if name in table:
                raise SystemExit(f"{path}:{number}: {name} twice")
            table[name] = (max(setup, 0.0), max(hold, 0.0), limit)
    if not table:
        raise SystemExit(f"{path}: no pins")
    return table


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$')


def patch(lines, table, supplies):
    out = []
    stack = []          # (group, name) of each open group
    pin = None          # the pin group that is open
    pin_depth = 0
    timing_type = None
    seen = set()
    inputs = set()
    clocks = set()
    counts = {"setup": 0, "hold": 0, "limit": 0}
    for line in lines:
        stripped = line.strip()
        group = GROUP.match(line)
        if group:
            stack.append((group.group(1), group.group(2)))
            if group.group(1) == "pin":
                pin = group.group(2)
                pin_depth = len(stack)
            if group.group(1) == "timing":
                timing_type = None
            out.append(line)
            continue
        if stripped == "}":
            if stack:
                closed = stack.pop()
                if closed[0] == "pin" and len(stack) == pin_depth - 1:
                    pin = None
            out.append(line)
            continue
        attribute = ATTRIBUTE.match(line)
        in_pin = pin is not None and len(stack) == pin_depth
        if attribute and in_pin:
            key, value = attribute.group(1), attribute.group(2)
            if key == "clock" and value == "true":
                clocks.add(pin)
            if key == "direction" and value == "input":
                inputs.add(pin)
                if pin in table:
                    out.append(line)
                    indent = line[: len(line) - len(line.lstrip())]
                    out.append(f"{indent}max_transition : {table[pin][2]:.1f};\n")
                    counts["limit"] += 1
                    seen.add(pin)
                    continue
        if attribute and stack and stack[-1][0] == "timing" and attribute.group(1) == "timing_type":
            timing_type = attribute.group(2)
        values = VALUES.match(line)
        if values and pin in table and len(stack) >= 2 and stack[-2][0] == "timing" \
                and stack[-1][0] in ("rise_constraint", "fall_constraint"):
            kind = {"setup_rising": "setup", "setup_falling": "setup",
                    "hold_rising": "hold", "hold_falling": "hold"}.get(timing_type)
            if kind:
                numbers = values.group(2).split(",")
                if len(numbers) != 1:
                    raise SystemExit(f"{pin}: {kind} constraint is not a scalar: {stripped}")
                delta = table[pin][0] if kind == "setup" else table[pin][1]
                value = float(numbers[0]) + delta
                out.append(f"{values.group(1)}{value:.3f}{values.group(3)}")
                counts[kind] += 1
                continue
        if stripped.startswith("values") and not values and len(stack) >= 2 and stack[-2][0] == "timing" \
                and timing_type in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
            raise SystemExit(f"{pin}: cannot read the constraint: {stripped}")
        out.append(line)
    if stack:
        raise SystemExit(f"unbalanced groups: {len(stack)} left open")
    missing = sorted(set(table) - seen)
    if missing:
        raise SystemExit(f"pins of the table not in the view: {' '.join(missing[:10])}")
    unlisted = sorted(inputs - clocks - supplies - set(table))
    if unlisted:
        raise SystemExit(f"input pins of the view not in the table: {' '.join(unlisted[:10])}")
    return out, counts


def main():
    args = sys.argv[1:]
    supplies = set()
    if len(args) == 5 and args[0] == "--supplies":
        supplies = set(args[1].split(","))
        args = args[2:]
    if len(args) != 3:
        raise SystemExit(__doc__)
    lib, table_path, out_path = args
    table = read_table(table_path)
    with open(lib) as handle:
        lines = handle.readlines()
    unit = next((m.group(1) for m in (re.match(r'\s*time_unit\s*:\s*"([^"]+)"', l) for l in lines) if m), None)
    if unit != "1ps":
        raise SystemExit(f"{lib}: time unit {unit!r}, expected 1ps")
    out, counts = patch(lines, table, supplies)
    if counts["limit"] == 0 or counts["hold"] == 0 or counts["setup"] == 0:
        raise SystemExit(f"nothing patched: {counts}")
    with open(out_path, "w") as handle:
        handle.writelines(out)
    worst_setup = max(value[0] for value in table.values())
    worst_hold = max(value[1] for value in table.values())
    lowest = min(value[2] for value in table.values())
    print(f"view margins: {len(table)} input pins, {counts['setup']} setup and {counts['hold']} hold "
          f"constraints, derate up to {worst_setup:.1f} ps setup and {worst_hold:.1f} ps hold, "
          f"slew limits down to {lowest:.1f} ps")


if __name__ == "__main__":
    main()
