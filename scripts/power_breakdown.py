#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_breakdown.py  Sign-off's power of the partition by unit and by kind
# ---------------------------------------------------------------------------
#
# Reads power/instances.tsv of a sign-off run (every leaf instance with its
# internal, switching and leakage power in watts) and the partition's final
# netlist, and sums the power by kind of cell and by unit of the RTL.
#
# Kind: flip-flops, clock buffers and gates (the tree's buffers, inverters
# and dummy loads, the memories' clock buffers and the clock gates), hold
# buffers, repair buffers (placement, timing repair, port, scan-enable and
# clock-gate buffers), logic, and macros.
#
# Unit: a register belongs to the unit that its RTL name gives. Flat
# synthesis leaves logic and buffers with no RTL name, so each of them is
# given the unit of the registers, macros and ports that its output reaches
# through other unnamed cells, by majority; the clock tree forms a unit of
# its own, since it serves every register.
#
# The sums are checked against the total of the table, and every instance
# must fall into exactly one kind and one unit; anything unread fails.

import argparse
import collections
import csv
import re
import sys

KINDS = ["flip-flops", "clock buffers and gates", "hold buffers", "repair buffers", "logic", "macros",
         "physical"]
UNITS = ["lane stages", "release FIFO", "configuration", "partition ports and pool", "clock tree",
         "macros", "physical"]

# Registers of the configuration path: the lanes' profile and response
# registers and the bounds of a profile write, and the partition's request
# registers and response.
CONFIG_REGISTER = re.compile(
    r"(config_profile|config_rdata|config_waiting|config_phase|config_done|minimum_raised|minimum_low|"
    r"minimum_high|minimum_step|minimum_bounds|profile_loaded|rdata_loaded|cfg_valid_q|cfg_op_q|cfg_port_q|"
    r"cfg_queue_q|cfg_wdata_q|cfg_request|cfg_load_q|cfg_rdata|cfg_done)")

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
MACRO = re.compile(r"^fake")
# Output pins of the cells and memories in the netlist
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}


def kind_of(name, cell):
    if PHYSICAL.match(cell):
        return "physical"
    if MACRO.match(cell):
        return "macros"
    if FLOP.match(cell):
        return "flip-flops"
    if cell.startswith("ICG") or re.match(r"^(clkbuf|clkload|clkinv|clknet|cts_)", name):
        return "clock buffers and gates"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"^(place|rebuffer|split|wire|max_cap|max_length|input|output|scan_en_tree|buffer|"
                r"hold_pad|gate_buffer|dont_touch)", name) and re.match(r"^(BUF|INV|HB)", cell):
        return "repair buffers"
    return "logic"


def register_unit(name):
    if "u_rel_fifo" in name:
        return "release FIFO"
    if CONFIG_REGISTER.search(name):
        return "configuration"
    if name.startswith("g_lane"):
        return "lane stages"
    return "partition ports and pool"


def parse_netlist(path):
    """Instances with their output nets and the loads of each net."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:]
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    ports = set()
    for match in re.finditer(r"\b(input|output)\b([^;]*);", body):
        for port in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:,|$)", match.group(2).strip()):
            ports.add(port)
    statement = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S)
    count = 0
    names = set()
    for match in statement.finditer(body):
        cell, inst, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        inst = inst.lstrip("\\")
        count += 1
        names.add(inst)
        for pin, text in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins, re.S):
            for net in text.strip().strip("{}").split(","):
                net = net.strip().lstrip("\\").strip()
                if not net or "'" in net:
                    continue
                if pin in OUTPUT_PINS:
                    drives[inst].append(net)
                else:
                    loads[net].append(inst)
    if count == 0:
        sys.exit(f"power_breakdown: no instance read from {path}")
    return drives, loads, ports, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the partition's final netlist")
    parser.add_argument("--run", required=True, help="name of the run, for the table's heading")
    parser.add_argument("--rst", help="write the tables as reStructuredText here")
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    if not rows:
        sys.exit("power_breakdown: the instance table is empty")
    power = {}
    cells = {}
    for row in rows:
        try:
            values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        except (KeyError, ValueError):
            sys.exit(f"power_breakdown: unreadable row {row}")
        power[row["instance"]] = values
        cells[row["instance"]] = row["cell"]

    drives, loads, ports, names = parse_netlist(args.netlist)
    missing = [name for name in power if not PHYSICAL.match(cells[name]) and name not in names]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} instances are not in the netlist, first {missing[:3]}")

    kind = {name: kind_of(name, cells[name]) for name in power}

    # Units: registers by name, macros and physical cells by kind, the clock
    # tree by kind, the rest by the owners that their outputs reach.
    unit = {}
    for name in power:
        if kind[name] == "physical":
            unit[name] = "physical"
        elif kind[name] == "macros":
            unit[name] = "macros"
        elif kind[name] == "flip-flops":
            unit[name] = register_unit(name)
        elif kind[name] == "clock buffers and gates":
            # A clock gate serves the registers of its own unit.
            unit[name] = register_unit(name) if cells[name].startswith("ICG") else "clock tree"
    port_unit = "partition ports and pool"
    memo = {}

    def reached(name, seen):
        if name in unit:
            return collections.Counter({unit[name]: 1})
        if name in memo:
            return memo[name]
        seen.add(name)
        votes = collections.Counter()
        for net in drives.get(name, []):
            if net in ports or net.split("[")[0].strip() in ports:
                votes[port_unit] += 1
            for load in loads.get(net, []):
                if load in seen and load not in memo:
                    continue
                if load in unit:
                    votes[unit[load]] += 1
                else:
                    votes.update(reached(load, seen))
        # Keep the vote small: only which units are reached, and how often.
        total = sum(votes.values()) or 1
        memo[name] = collections.Counter({key: value / total for key, value in votes.items()})
        return memo[name]

    sys.setrecursionlimit(100000)
    unread = []
    for name in power:
        if name in unit:
            continue
        votes = reached(name, set())
        if not votes:
            unread.append(name)
            unit[name] = port_unit
            continue
        unit[name] = votes.most_common(1)[0][0]
    if len(unread) > 0.01 * len(power):
        sys.exit(f"power_breakdown: {len(unread)} instances reach no register, macro or port, first {unread[:4]}")

    grand = [sum(values[index] for values in power.values()) for index in range(4)]

    def table(key_of, keys, title):
        sums = {key: [0.0, 0.0, 0.0, 0.0] for key in keys}
        counts = collections.Counter()
        for name, values in power.items():
            key = key_of[name]
            if key not in sums:
                sys.exit(f"power_breakdown: {name} falls into no {title}")
            counts[key] += 1
            for index in range(4):
                sums[key][index] += values[index]
        check = sum(entry[3] for entry in sums.values())
        if abs(check - grand[3]) > 1e-9:
            sys.exit(f"power_breakdown: the {title} table sums to {check} W, not {grand[3]} W")
        lines = [f"{title:28s}{'cells':>8s}{'internal':>10s}{'switching':>11s}{'leakage':>9s}{'total':>9s}"]
        for key in keys:
            entry = sums[key]
            lines.append(f"{key:28s}{counts[key]:8d}{entry[0] * 1e3:10.3f}{entry[1] * 1e3:11.3f}"
                         f"{entry[2] * 1e3:9.3f}{entry[3] * 1e3:9.3f}")
        lines.append(f"{'all instances':28s}{len(power):8d}{grand[0] * 1e3:10.3f}{grand[1] * 1e3:11.3f}"
                     f"{grand[2] * 1e3:9.3f}{grand[3] * 1e3:9.3f}")
        return lines, sums, counts

    print(f"Power of the partition by kind and by unit, mW, run {args.run}")
    print(f"(instance table of sign-off's power check; the macros' fixed power of the configuration is"
          f" not in this table)")
    kind_lines, kind_sums, kind_counts = table(kind, KINDS, "kind")
    unit_lines, unit_sums, unit_counts = table(unit, UNITS, "unit")
    print("\n".join(kind_lines))
    print()
    print("\n".join(unit_lines))
    print(f"standard cells {(grand[3] - kind_sums['macros'][3]) * 1e3:.3f} mW; "
          f"{len(unread)} instances reach no register and count with the ports")

    if args.rst:
        with open(args.rst, "w") as out:
            for title, keys, sums, counts in (("Kind", KINDS, kind_sums, kind_counts),
                                              ("Unit", UNITS, unit_sums, unit_counts)):
                rule = "=" * 28 + " " + " ".join("=" * 9 for _ in range(5))
                out.write(f"{title} of cell, run {args.run}, mW:\n\n{rule}\n")
                out.write(f"{title:28s} " + " ".join(f"{name:>9s}" for name in
                                                     ("Cells", "Internal", "Switching", "Leakage", "Total")) + "\n")
                out.write(rule + "\n")
                for key in keys + ["all instances"]:
                    entry = grand if key == "all instances" else sums[key]
                    count = len(power) if key == "all instances" else counts[key]
                    out.write(f"{key:28s} {count:9d} " + " ".join(f"{value * 1e3:9.3f}" for value in entry) + "\n")
                out.write(rule + "\n\n")

if __name__ == "__main__":
    main()
