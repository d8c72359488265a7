#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# shift_groups.py  Shift-group shares and clock offsets at the flops
# ---------------------------------------------------------------------------

import argparse
import collections
import math
import re
import sys

GROUP_CLOCK = re.compile(r"^shift_clk(\d)(_fabric)?$")


def read_arrivals(path):
    sinks = collections.defaultdict(list)
    cells = {}
    sources = collections.defaultdict(list)
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "source" and len(fields) == 5:
                sources[fields[1]].append((fields[2], float(fields[3]), float(fields[4])))
            elif len(fields) == 8:
                pin, cell, kind, scan, clock, orientation, early, late = fields
                cells[pin] = (cell, kind, scan == "1")
                if clock != "none":
                    sinks[pin].append((clock, orientation, float(early), float(late)))
            else:
                raise ValueError(f"{path} line {number} is not understood: {line.strip()}")
    return cells, sinks, sources


def common_credit(first, second):
    """Late minus early arrival at the last pin shared by two source paths."""
    credit, shared = 0.0, None
    for (pin_a, early, late), (pin_b, _, _) in zip(first, second):
        if pin_a != pin_b:
            break
        credit, shared = late - early, pin_a
    return credit, shared


def check_corner(path, arguments):
    faults = []
    lines = []
    cells, sinks, sources = read_arrivals(path)

    # =======================================================================
    # Group of every register
    # =======================================================================

    group_of = {}
    timing = {}
    other = collections.Counter()
    unclocked, inverted, mixed = [], [], []
    for pin, (cell, kind, scan) in cells.items():
        if kind not in ("flop", "latch"):
            continue
        entries = sinks.get(pin, [])
        upright = [entry for entry in entries if entry[1] == "upright"]
        if not entries:
            unclocked.append(pin)
            continue
        if not upright:
            inverted.append(pin)
            continue
        clocks = {entry[0] for entry in upright}
        if len(clocks) > 1:
            mixed.append(f"{pin} ({' '.join(sorted(clocks))})")
            continue
        clock, _, early, late = upright[0]
        match = GROUP_CLOCK.match(clock)
        if not match:
            other[clock] += 1
            continue
        group_of[pin] = int(match.group(1))
        timing[pin] = (clock, early, late)

    for name, pins in (("without a clock", unclocked), ("with an inverted clock only", inverted),
                       ("with several clocks", mixed)):
        if pins:
            faults.append(f"{len(pins)} register clock pins {name}, e.g. {pins[0]}")

    # =======================================================================
    # Shares
    # =======================================================================

    groups = range(arguments.groups)
    flops = [pin for pin, (_, kind, _) in cells.items() if kind == "flop"]
    scan_flops = [pin for pin in flops if cells[pin][2]]
    latches = sum(1 for _, kind, _ in cells.values() if kind == "latch")
    memories = sum(1 for _, kind, _ in cells.values() if kind == "memory")
    lines.append(f"{len(flops)} flops, {len(scan_flops)} of them scan flops, {latches} latches, "
                 f"{memories} memories left out; registers on other clocks: "
                 + (", ".join(f"{count} on {clock}" for clock, count in sorted(other.items())) or "none"))
    if not flops or not scan_flops:
        faults.append("no flops or no scan flops found")
    lines.append("")
    lines.append(f"{'Group':<7}{'Flops':>8}{'Share':>9}{'Scan flops':>12}{'Share':>9}")
    for group in groups:
        count = sum(1 for pin in flops if group_of.get(pin) == group)
        scan_count = sum(1 for pin in scan_flops if group_of.get(pin) == group)
        share = 100.0 * count / max(len(flops), 1)
        scan_share = 100.0 * scan_count / max(len(scan_flops), 1)
        lines.append(f"{group:<7}{count:>8}{share:>8.1f}%{scan_count:>12}{scan_share:>8.1f}%")
        if share > arguments.share_limit or scan_share > arguments.share_limit:
            faults.append(f"group {group} holds {share:.1f}% of the flops and {scan_share:.1f}% of the scan flops, "
                          f"limit {arguments.share_limit:g}%")
        if count == 0:
            faults.append(f"group {group} has no flop")

    # =======================================================================
    # Insertion window
    # =======================================================================

    # The window uses the mean of early and late arrival, which is the
    # arrival without derates. The derates are budgeted in the offsets.
    insertion = {pin: (early + late) / 2 - group_of[pin] * arguments.offset
                 for pin, (_, early, late) in timing.items()}
    if not insertion:
        faults.append("no register is clocked by a shift group")
        return faults, lines
    centre = (max(insertion.values()) + min(insertion.values())) / 2
    half = arguments.window / 2
    lines.append("")
    lines.append(f"Common insertion delay {centre:.1f} ps, window {arguments.window:g} ps "
                 f"(+/-{half:g} ps) at every sink of group g from g x {arguments.offset:g} ps")
    lines.append("")
    lines.append(f"{'Group':<7}{'Sinks':>8}{'Earliest':>11}{'Latest':>9}{'Worst':>9}  Worst sink")
    for group in groups:
        members = [pin for pin in insertion if group_of[pin] == group]
        if not members:
            continue
        worst = max(members, key=lambda pin: abs(insertion[pin] - centre))
        deviation = insertion[worst] - centre
        lines.append(f"{group:<7}{len(members):>8}{min(insertion[pin] for pin in members) - centre:>+11.1f}"
                     f"{max(insertion[pin] for pin in members) - centre:>+9.1f}{deviation:>+9.1f}  {worst}")
        if abs(deviation) > half:
            faults.append(f"group {group} sink {worst} lies {deviation:+.1f} ps from the common insertion delay, "
                          f"limit +/-{half:g} ps")

    # =======================================================================
    # Offsets between consecutive groups
    # =======================================================================

    # Every pair of consecutive groups, group 3 to the next group 0 edge
    # included. The latest sink of the later group is taken late and the
    # earliest of the earlier group early, less the derate on the clock
    # path that both share.
    by_clock = collections.defaultdict(list)
    for pin, (clock, early, late) in timing.items():
        by_clock[clock].append((early, late))
    lines.append("")
    lines.append(f"{'Pair':<7}{'Least':>10}{'Most':>10}{'Nominal':>18}{'Credit':>9}  Shared pin")
    period = arguments.groups * arguments.offset
    for group in groups:
        later = (group + 1) % arguments.groups
        wrap = period if later == 0 else 0.0
        least, most = math.inf, -math.inf
        nominal_least, nominal_most = math.inf, -math.inf
        credits = []
        for first, first_times in by_clock.items():
            if int(GROUP_CLOCK.match(first).group(1)) != group:
                continue
            for second, second_times in by_clock.items():
                if int(GROUP_CLOCK.match(second).group(1)) != later:
                    continue
                if first not in sources or second not in sources:
                    faults.append(f"no source path for {first} or {second}")
                    continue
                credit, shared = common_credit(sources[first], sources[second])
                credits.append((credit, shared))
                most = max(most, max(late for _, late in second_times) + wrap - min(early for early, _ in first_times) - credit)
                least = min(least, min(early for early, _ in second_times) + wrap - max(late for _, late in first_times) + credit)
                nominal = [(early + late) / 2 for early, late in first_times]
                nominal_later = [(early + late) / 2 + wrap for early, late in second_times]
                nominal_most = max(nominal_most, max(nominal_later) - min(nominal))
                nominal_least = min(nominal_least, min(nominal_later) - max(nominal))
        if not credits:
            faults.append(f"no sinks for the pair {group}-{later}")
            continue
        credit, shared = min(credits, key=lambda entry: entry[0])
        lines.append(f"{group}-{later:<5}{least:>10.1f}{most:>10.1f}{nominal_least:>9.1f} to {nominal_most:<6.1f}"
                     f"{credit:>9.1f}  {shared or 'none'}")
        low = arguments.offset - arguments.offset_tolerance
        high = arguments.offset + arguments.offset_tolerance
        if least < low or most > high:
            faults.append(f"groups {group} to {later} are offset by {least:.1f} to {most:.1f} ps, "
                          f"limit {low:g} to {high:g} ps")
    return faults, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--sessions", nargs="+", default=["shift_slow", "shift_fast"], help="MODE_CORNER names")
    parser.add_argument("--groups", type=int, default=4)
    parser.add_argument("--share-limit", type=float, default=30.0, help="largest share of flops in one group, percent")
    parser.add_argument("--window", type=float, default=40.0, help="width of the insertion window, ps")
    parser.add_argument("--offset", type=float, default=1600.0, help="planned offset of consecutive groups, ps")
    parser.add_argument("--offset-tolerance", type=float, default=100.0, help="ps")
    arguments = parser.parse_args()

    failed = False
    for session in arguments.sessions:
        corner = session.split("_")[1]
        path = f"{arguments.dir}/{session}.clocks"
        print(f"Shift groups, {corner} corner ({path})")
        print()
        try:
            faults, lines = check_corner(path, arguments)
        except (OSError, ValueError) as error:
            faults, lines = [f"arrivals not read: {error}"], []
        for line in lines:
            print(f"  {line}")
        print()
        for fault in faults:
            print(f"FAIL  {corner}: {fault}")
        if not faults:
            print(f"PASS  {corner}: shares, window and offsets within their limits")
        print()
        failed |= bool(faults)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
