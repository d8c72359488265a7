# ---------------------------------------------------------------------------
# eco_cones.py  Functional ECO of changed register cones
# ---------------------------------------------------------------------------

import argparse
import random
import re
import sys

import odb

PATTERN_BITS = 4096


# ===========================================================================
# Liberty functions
# ===========================================================================

def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced Liberty group")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            # A macro's outputs have no function, so it counts as state.
            if any(direction == "output" and function is None for direction, function in pins.values()):
                sequential = True
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return compile(expression, function, "eval")


# ===========================================================================
# Netlists
# ===========================================================================

def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = open(path).read()
    header_end = text.index(");")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    body = text[header_end + 2:]
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ("wire", "input", "output", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)", connections, re.S):
            net = net.strip()
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        missing = sorted({master for master, _ in self.instances.values() if master not in cells})
        if missing:
            raise ValueError(f"{path}: no Liberty for {' '.join(missing)}")
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)

    def direction(self, master, pin):
        cell = self.cells.get(master)
        pin = pin.split("[")[0]
        if cell is None or pin not in cell["pins"]:
            return "black"
        return cell["pins"][pin][0]

    def is_state(self, name):
        master = self.instances[name][0]
        return master not in self.cells or self.cells[master]["sequential"]

    def source(self, net):
        """Name of the value that a net carries when it is a cone leaf."""
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if self.is_state(name):
            return ("state", name, pin)
        return None

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_state(name):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) != "output" and not pin.startswith("CLK") \
                        and pin not in ("VDD", "VSS"):
                    points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


# ===========================================================================
# Random-pattern simulation
# ===========================================================================

def simulate(netlist, points, leaf_values, ones):
    values = {}
    compiled = {}

    def leaf(key):
        if key not in leaf_values:
            leaf_values[key] = random.getrandbits(PATTERN_BITS)
        return leaf_values[key]

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = netlist.source(current)
            if key is not None:
                values[current] = leaf(key)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.instances[name]
            missing = [pins[input_pin] for input_pin, (direction, _) in netlist.cells[master]["pins"].items()
                       if direction == "input" and input_pin in pins and pins[input_pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            function = netlist.cells[master]["pins"][pin][1]
            if function is None:
                raise ValueError(f"{master}/{pin} has no function")
            if function not in compiled:
                compiled[function] = python_expression(function)
            scope = {input_pin: values[pins[input_pin]] for input_pin, (direction, _)
                     in netlist.cells[master]["pins"].items() if direction == "input" and input_pin in pins}
            scope["ONES"] = ones
            values[current] = eval(compiled[function], {}, scope) & ones
            stack.pop()

    for net in points.values():
        evaluate(net)
    return values


def changed_endpoints(old, new, seed):
    random.seed(seed)
    ones = (1 << PATTERN_BITS) - 1
    leaf_values = {}
    old_points = old.endpoints()
    new_points = new.endpoints()
    common = sorted(set(old_points) & set(new_points))
    only = sorted(set(old_points) ^ set(new_points))
    old_values = simulate(old, old_points, leaf_values, ones)
    new_values = simulate(new, new_points, leaf_values, ones)
    changed = [key for key in common if old_values[old_points[key]] != new_values[new_points[key]]]
    return changed, only, len(common), old_values, new_values


# ===========================================================================
# Cone of the new netlist
# ===========================================================================

def cone(netlist, net, reuse):
    """Combinational cells behind a net, and the leaves where it stops.

    The copy stops at a net whose value an old net already carries (reuse),
    so that only logic that is new in function is copied.
    """
    cells, leaves, reused = [], set(), {}
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = netlist.source(current)
        if key is not None:
            leaves.add(current)
            continue
        if current != net and current in reuse:
            reused[current] = reuse[current]
            continue
        name, _ = netlist.driver[current]
        if name in cells:
            continue
        cells.append(name)
        master, pins = netlist.instances[name]
        for pin, input_net in pins.items():
            if netlist.direction(master, pin) == "input":
                stack.append(input_net)
    return cells, leaves, reused


# ===========================================================================
# Database
# ===========================================================================

def db_name(name):
    """Database names escape the brackets inside hierarchical names."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def find_inst(block, name):
    inst = block.findInst(db_name(name))
    if inst is None:
        inst = block.findInst(name)
    return inst


def find_net(block, name):
    net = block.findNet(db_name(name))
    if net is None:
        net = block.findNet(name)
    return net


def is_buffer(inst):
    master = inst.getMaster().getName()
    return master.startswith("BUF") or master.startswith("HB")


def driver_iterm(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def buffered_copies(net):
    """The net and every net behind buffers on it, which carry its value."""
    copies, stack = [], [net]
    while stack:
        current = stack.pop()
        copies.append(current)
        for iterm in current.getITerms():
            if iterm.isInputSignal() and is_buffer(iterm.getInst()):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        stack.append(output.getNet())
    return copies


def leaf_net(block, netlist, net):
    key = netlist.source(net)
    if key[0] == "port":
        bterm = block.findBTerm(key[1])
        if bterm is None or bterm.getNet() is None:
            raise ValueError(f"port {key[1]} is not in the database")
        return bterm.getNet()
    if key[0] == "state":
        inst = find_inst(block, key[1])
        if inst is None:
            raise ValueError(f"{key[1]} is not in the database")
        iterm = inst.findITerm(key[2])
        if iterm is None or iterm.getNet() is None:
            raise ValueError(f"{key[1]}/{key[2]} has no net in the database")
        return iterm.getNet()
    raise ValueError(f"cone leaf {net} has no driver")


def old_cone(block, net):
    """Combinational cells that only this net's cone uses in the database."""
    cells = set()
    stack = [net]
    while stack:
        current = stack.pop()
        driver = driver_iterm(current)
        if driver is None:
            continue
        inst = driver.getInst()
        master = inst.getMaster()
        if master.isSequential() or master.getType() != "CORE" or inst.getName() in cells:
            continue
        cells.add(inst.getName())
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None \
                    and iterm.getNet().getSigType() == "SIGNAL":
                stack.append(iterm.getNet())
    return cells


def sweep(block, nets, protected):
    """Remove combinational cells whose outputs drive nothing, from nets backwards."""
    removed = []
    stack = [net.getName() for net in nets]
    while stack:
        net = block.findNet(stack.pop())
        if net is None or net.getSigType() != "SIGNAL":
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if loads or net.getBTerms():
            continue
        driver = driver_iterm(net)
        if driver is None:
            continue
        inst = driver.getInst()
        master = inst.getMaster()
        if master.isSequential() or master.getType() != "CORE" or inst.getName() in protected:
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if any(output is not None and (any(load.isInputSignal() for load in output.getITerms())
                                       or output.getBTerms()) for output in outputs):
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
        removed.append((inst.getName(), master.getName(), [net.getName() for net in inputs if net is not None]))
        odb.dbInst_destroy(inst)
        for output in outputs:
            if output is not None and output.getITermCount() == 0 and output.getBTermCount() == 0:
                odb.dbNet_destroy(output)
        stack.extend(removed[-1][2])
    return removed


def pin_centre(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def place_new(block, new_insts, prefix, rounds=20):
    """Each new cell goes to the mean of its connected cells, repeated."""
    position = {}
    fixed = {}
    for inst in new_insts:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            for other in net.getITerms():
                other_inst = other.getInst()
                if other_inst.getName().startswith(prefix) and other_inst in new_insts:
                    continue
                fixed.setdefault(inst.getName(), []).append(pin_centre(other))
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    box = pin.getBBox()
                    fixed.setdefault(inst.getName(), []).append(((box.xMin() + box.xMax()) // 2,
                                                                 (box.yMin() + box.yMax()) // 2))
    names = {inst.getName(): inst for inst in new_insts}
    for name in names:
        points = fixed.get(name, [])
        position[name] = (sum(x for x, _ in points) // max(1, len(points)),
                          sum(y for _, y in points) // max(1, len(points)))
    for _ in range(rounds):
        for name, inst in names.items():
            points = list(fixed.get(name, []))
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() != "SIGNAL":
                    continue
                for other in net.getITerms():
                    other_name = other.getInst().getName()
                    if other_name in names and other_name != name:
                        points.append(position[other_name])
            if points:
                position[name] = (sum(x for x, _ in points) // len(points),
                                  sum(y for _, y in points) // len(points))
    for name, inst in names.items():
        inst.setLocation(*position[name])
        inst.setPlacementStatus("PLACED")


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--old-netlist", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True, help="list of nets whose pins changed")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
    parser.add_argument("--expect", nargs="*", default=None,
                        help="endpoints that must be the changed ones, as INSTANCE/PIN")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Netlist(args.old_netlist, cells)
    new = Netlist(args.new_netlist, cells)
    changed, unmatched, compared, old_values, new_values = changed_endpoints(old, new, args.seed)
    lines = [f"endpoints compared       {compared:8d}",
             f"endpoints in one netlist {len(unmatched):8d}",
             f"endpoints changed        {len(changed):8d}"]
    lines += [f"changed endpoint         {name}/{pin}" for name, pin in changed]
    lines += [f"unmatched endpoint       {name}/{pin}" for name, pin in unmatched]
    if unmatched or not changed or (args.expect is not None
                                    and sorted(f"{name}/{pin}" for name, pin in changed) != sorted(args.expect)):
        print("\n".join(lines))
        sys.exit("ECO: the changed endpoints are not the expected ones, or the netlists differ in registers")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    start_count = len(block.getInsts())

    # Copy each changed cone
    copied = {}
    new_insts = []
    old_nets = []
    old_cells = set()
    for name, pin in changed:
        if name == "port":
            raise ValueError("an output port changed, which this ECO does not handle")
        target = find_inst(block, name)
        if target is None:
            raise ValueError(f"{name} is not in the database")
        target_iterm = target.findITerm(pin)
        old_net = target_iterm.getNet()
        old_cells |= old_cone(block, old_net)
        # Old nets of the same value, driven by logic that stays
        root = new.endpoints()[(name, pin)]
        reuse = {}
        by_value = {}
        for candidate, value in old_values.items():
            if old.source(candidate) is None and find_net(block, candidate) is not None:
                by_value.setdefault(value, candidate)
        for new_net, value in new_values.items():
            if new.source(new_net) is None and value in by_value:
                reuse[new_net] = by_value[value]
        cone_cells, leaves, reused = cone(new, root, reuse)
        for new_net, kept in reused.items():
            driver = driver_iterm(find_net(block, kept))
            if driver is None:
                raise ValueError(f"old net {kept} has no driver in the database")

        # Each leaf joins the buffered copy of its value that the old cone's
        # logic read, so that the buffering and hold padding stay and no
        # long wire is added to a register output or a port. A leaf that
        # the old cone did not read joins its own net.
        net_map = {}
        for leaf in leaves:
            source = leaf_net(block, new, leaf)
            chosen = source
            for copy in buffered_copies(source):
                if any(iterm.getInst().getName() in old_cells and not is_buffer(iterm.getInst())
                       for iterm in copy.getITerms() if iterm.isInputSignal()):
                    chosen = copy
                    break
            net_map[leaf] = chosen
            lines.append(f"leaf                     {leaf} as {chosen.getName()}")
        for new_net, kept in reused.items():
            net_map[new_net] = find_net(block, kept)
        lines.append(f"reused nets              {len(reused):8d}")
        lines += [f"reused net               {new_net} as {kept}" for new_net, kept in sorted(reused.items())]

        for cell in cone_cells:
            if cell in copied:
                continue
            master_name, pins = new.instances[cell]
            master = db.findMaster(master_name)
            if master is None:
                raise ValueError(f"no master {master_name} in the database")
            index = len(copied) + 1
            inst = odb.dbInst_create(block, master, f"{args.prefix}{index}")
            copied[cell] = inst
            new_insts.append(inst)
        for cell in cone_cells:
            master_name, pins = new.instances[cell]
            inst = copied[cell]
            for cell_pin, net in pins.items():
                if net in net_map:
                    db_net = net_map[net]
                else:
                    db_net = block.findNet(f"{args.prefix}net_{net.strip('_')}")
                    if db_net is None:
                        db_net = odb.dbNet_create(block, f"{args.prefix}net_{net.strip('_')}")
                        net_map[net] = db_net
                inst.findITerm(cell_pin).connect(db_net)
        new_output = net_map[new.endpoints()[(name, pin)]]
        target_iterm.disconnect()
        target_iterm.connect(new_output)
        old_nets.append(old_net)

    # Supplies of the new cells
    for inst in new_insts:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = block.findNet("VDD" if iterm.getSigType() == "POWER" else "VSS")
                iterm.connect(net)

    old_names = [net.getName() for net in old_nets]
    removed = sweep(block, old_nets, set())
    place_new(block, new_insts, args.prefix)
    odb.write_db(db, args.out)

    # Nets whose pins changed, for the router
    touched = set()
    for inst in new_insts:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
                touched.add(iterm.getNet().getName())
    for name in old_names + [net for _, _, inputs in removed for net in inputs]:
        if block.findNet(name) is not None:
            touched.add(name)
    with open(args.nets, "w") as nets:
        nets.write("\n".join(sorted(touched)) + "\n")

    lines += [f"cells in the new cones   {len(new_insts):8d}",
              f"cells removed            {len(removed):8d}",
              f"instances before         {start_count:8d}",
              f"instances after          {len(block.getInsts()):8d}"]
    lines += [f"added                    {inst.getName()} {inst.getMaster().getName()}" for inst in new_insts]
    lines += [f"removed                  {name} {master}" for name, master, _ in removed]
    lines.append(f"nets with changed pins   {len(touched):8d}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
