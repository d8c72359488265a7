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
    # Insertion by group
    # =======================================================================

    # The arrival without derates is the mean of early and late. Every
    # group's sinks are shown against the common centre, split into the
    # partitions' flops and the top's, with the planned window for a
    # comparison. The window is a budget, so only the offsets below fail.
    insertion = {pin: (early + late) / 2 - group_of[pin] * arguments.offset
                 for pin, (_, early, late) in timing.items()}
    if not insertion:
        faults.append("no register is clocked by a shift group")
        return faults, lines
    centre = (max(insertion.values()) + min(insertion.values())) / 2
    lines.append("")
    lines.append(f"Common insertion delay {centre:.1f} ps; planned window {arguments.window:g} ps "
                 f"(+/-{arguments.window / 2:g} ps) about it for every sink of group g, counted from g x "
                 f"{arguments.offset:g} ps")
    lines.append("")
    lines.append(f"{'Group':<7}{'Part':<11}{'Sinks':>7}{'Earliest':>10}{'Latest':>9}  Latest sink")
    for group in groups:
        for part in ("partitions", "top"):
            members = [pin for pin in insertion if group_of[pin] == group
                       and (pin.startswith(arguments.partition_prefix)) == (part == "partitions")]
            if not members:
                continue
            latest = max(members, key=lambda pin: insertion[pin])
            lines.append(f"{group:<7}{part:<11}{len(members):>7}"
                         f"{min(insertion[pin] for pin in members) - centre:>+10.1f}"
                         f"{insertion[latest] - centre:>+9.1f}  {latest}")

    # =======================================================================
    # Offsets between consecutive groups
    # =======================================================================

    # Every pair of consecutive groups, group 3 to the next group 0 edge
    # included, and every flop of the one against every flop of the other.
    # The offset is judged on the arrivals without derates, which is when
    # the edges reach the flops at the corner. The derated bounds, less the
    # derate on the clock path that both share, are shown beside them.
    by_clock = collections.defaultdict(list)
    for pin, (clock, early, late) in timing.items():
        by_clock[clock].append((early, late, pin))
    lines.append("")
    lines.append(f"{'Pair':<7}{'Least':>9}{'Most':>9}{'Derated':>20}{'Credit':>9}  Pins of the least and most")
    period = arguments.groups * arguments.offset
    low = arguments.offset - arguments.offset_tolerance
    high = arguments.offset + arguments.offset_tolerance
    for group in groups:
        later = (group + 1) % arguments.groups
        wrap = period if later == 0 else 0.0
        least, most = math.inf, -math.inf
        least_pins, most_pins = None, None
        derated_least, derated_most = math.inf, -math.inf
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
                derated_most = max(derated_most, max(late for _, late, _ in second_times) + wrap
                                   - min(early for early, _, _ in first_times) - credit)
                derated_least = min(derated_least, min(early for early, _, _ in second_times) + wrap
                                    - max(late for _, late, _ in first_times) + credit)
                earliest_first = min(first_times, key=lambda entry: entry[0] + entry[1])
                latest_first = max(first_times, key=lambda entry: entry[0] + entry[1])
                earliest_second = min(second_times, key=lambda entry: entry[0] + entry[1])
                latest_second = max(second_times, key=lambda entry: entry[0] + entry[1])
                pair_most = (latest_second[0] + latest_second[1]) / 2 + wrap - (earliest_first[0] + earliest_first[1]) / 2
                pair_least = (earliest_second[0] + earliest_second[1]) / 2 + wrap - (latest_first[0] + latest_first[1]) / 2
                if pair_most > most:
                    most, most_pins = pair_most, (earliest_first[2], latest_second[2])
                if pair_least < least:
                    least, least_pins = pair_least, (latest_first[2], earliest_second[2])
        if not credits:
            faults.append(f"no sinks for the pair {group}-{later}")
            continue
        credit, shared = min(credits, key=lambda entry: entry[0])
        lines.append(f"{group}-{later:<5}{least:>9.1f}{most:>9.1f}{derated_least:>10.1f} to {derated_most:<7.1f}"
                     f"{credit:>9.1f}  {least_pins[0]} to {least_pins[1]}; {most_pins[0]} to {most_pins[1]}")
        if least < low or most > high:
            pins = least_pins if least < low else most_pins
            faults.append(f"groups {group} to {later} are offset by {least:.1f} to {most:.1f} ps at the flops, "
                          f"limit {low:g} to {high:g} ps ({pins[0]} to {pins[1]})")
    return faults, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--sessions", nargs="+", default=["shift_slow", "shift_fast"], help="MODE_CORNER names")
    parser.add_argument("--groups", type=int, default=4)
    parser.add_argument("--share-limit", type=float, default=30.0, help="largest share of flops in one group, percent")
    parser.add_argument("--window", type=float, default=80.0, help="planned width of each group's window, ps")
    parser.add_argument("--partition-prefix", default="u_quad", help="instance prefix of the partitions' pins")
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
            print(f"PASS  {corner}: shares and offsets within their limits")
        print()
        failed |= bool(faults)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
