#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift_sim.py  Scan shift simulation of the routed netlists
# ---------------------------------------------------------------------------

import argparse
import glob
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
    "quad": {
        "netlist": "build/adm_quad/6_final.v",
        "scandef": "build/adm_quad/adm_quad.scandef",
        "top": "adm_quad",
        "chains": 4,
    },
    "top": {
        "netlist": "build/calpe_adm/6_final.v",
        "scandef": "build/calpe_adm/calpe_adm.scandef",
        "top": "calpe_adm",
        "chains": 16,
    },
}

PARTITION = "adm_quad"
MACRO_MODELS = ["rtl/macro_models/fakeram_32x46.sv", "rtl/macro_models/fakeregfile_32x46.sv"]
BENCH = "tb/scan_shift_tb.sv"
PASSING = re.compile(r"^(BUF|HB|INV)")


class ScanError(Exception):
    pass


# ===========================================================================
# Liberty functions
# ===========================================================================

LIBERTY_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def liberty_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ScanError(f"cannot read Liberty expression '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


# The kit writes its functions with !, * or &, + and parentheses. A space
# between two operands is an AND. Exclusive OR and postfix negation have
# precedences that differ from both targets, so they stop the run.
def convert_expression(text, style):
    words = {"sv": ("~", "&", "|", "1'b0", "1'b1"), "py": (" not ", " and ", " or ", "False", "True")}
    negate, conjoin, disjoin, zero, one = words[style]
    out = []
    previous = None
    for token in liberty_tokens(text):
        if token in "'^":
            raise ScanError(f"operator {token} in '{text}' is not handled")
        operand_start = token not in "*&+|)"
        if previous is not None and (previous not in "!*&+|(") and operand_start:
            out.append(conjoin)
        if token == "!":
            out.append(negate)
        elif token in "*&":
            out.append(conjoin)
        elif token in "+|":
            out.append(disjoin)
        elif token == "0":
            out.append(zero)
        elif token == "1":
            out.append(one)
        else:
            out.append(token)
        previous = token
    return "".join(out)


def evaluate(text, values):
    return bool(eval(convert_expression(text, "py"), {"__builtins__": {}}, dict(values)))


# ===========================================================================
# Liberty cells
# ===========================================================================

GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def kit_liberty_files():
    pattern = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*")
    files = [name for name in sorted(glob.glob(pattern)) if "SRAM" not in name and "FAKE" not in name]
    if not files:
        raise ScanError(f"no ASAP7 Liberty files match {pattern}")
    return files


def parse_cell(text):
    cell = {"pins": {}, "functions": {}, "ff": None, "latch": None, "gating": None, "state": {}}
    stack = []
    for line in text.splitlines():
        opened = GROUP_OPEN.match(line)
        if opened:
            stack.append((opened.group(1), opened.group(2).strip()))
            if len(stack) == 2 and stack[1][0] in ("ff", "latch"):
                cell[stack[1][0]] = {"vars": [name.strip() for name in stack[1][1].split(",")]}
        if opened or "}" in line:
            for _ in range(min(line.count("}"), len(stack))):
                stack.pop()
            continue
        attribute = ATTRIBUTE.match(line)
        if not attribute:
            continue
        key, value = attribute.group(1), attribute.group(2).strip()
        if len(stack) == 1 and key == "clock_gating_integrated_cell":
            cell["gating"] = value
        elif len(stack) == 2 and stack[1][0] == "pin":
            pin = stack[1][1]
            if key == "direction":
                cell["pins"][pin] = value
            elif key == "function":
                cell["functions"][pin] = value
            elif key == "state_function":
                cell["state"][pin] = value
            elif key in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
                cell.setdefault(key, []).append(pin)
        elif len(stack) == 2 and stack[1][0] in ("ff", "latch"):
            cell[stack[1][0]][key] = value
    return cell


def read_cells(names):
    wanted = set(names)
    cells = {}
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", re.M)
    for path in kit_liberty_files():
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in cell_start.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cell = parse_cell(text[start:end])
            if name in cells and cells[name]["functions"] != cell["functions"]:
                raise ScanError(f"cell {name} has two different functions in the kit's Liberty")
            cells[name] = cell
    return cells


# ===========================================================================
# Cell models
# ===========================================================================

def edge_of(condition):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", condition)
    if not match:
        raise ScanError(f"asynchronous condition '{condition}' is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def cell_model(name, cell):
    pins = {pin: direction for pin, direction in cell["pins"].items() if direction in ("input", "output")}
    ports = [f"input logic {pin}" for pin, direction in pins.items() if direction == "input"]
    ports += [f"output logic {pin}" for pin, direction in pins.items() if direction == "output"]
    body = []

    if cell["ff"]:
        ff = cell["ff"]
        state, state_n = ff["vars"]
        clock = ff["clocked_on"].strip()
        edges = [("negedge " + clock[1:].strip()) if clock.startswith("!") else ("posedge " + clock)]
        branches = []
        clear, preset = ff.get("clear"), ff.get("preset")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(ff.get("clear_preset_var1", "L"), "1'b0")
            branches.append(f"if (({convert_expression(clear, 'sv')}) && ({convert_expression(preset, 'sv')})) {state} <= {both};")
        if clear:
            edges.append(edge_of(clear))
            branches.append(f"if ({convert_expression(clear, 'sv')}) {state} <= 1'b0;")
        if preset:
            edges.append(edge_of(preset))
            branches.append(f"if ({convert_expression(preset, 'sv')}) {state} <= 1'b1;")
        branches.append(f"{state} <= {convert_expression(ff['next_state'], 'sv')};")
        body.append(f"  logic {state}, {state_n};")
        body.append(f"  always_ff @({' or '.join(edges)}) begin")
        body.append("    " + "\n    else ".join(branches))
        body.append("  end")
        body.append(f"  assign {state_n} = ~{state};")

    if cell["latch"]:
        latch = cell["latch"]
        state, state_n = latch["vars"]
        body.append(f"  logic {state}, {state_n};")
        body.append(f"  always_latch if ({convert_expression(latch['enable'], 'sv')}) "
                    f"{state} <= {convert_expression(latch['data_in'], 'sv')};")
        body.append(f"  assign {state_n} = ~{state};")

    # The kit describes its clock gates by a state table. Only the
    # positive-edge gate with its enables ORed ahead of the latch is used.
    if cell["gating"]:
        if cell["gating"] != "latch_posedge_precontrol":
            raise ScanError(f"clock gate {name} is of type {cell['gating']}")
        enables = cell.get("clock_gate_enable_pin", []) + cell.get("clock_gate_test_pin", [])
        clock = [pin for pin in pins if pins[pin] == "input" and pin not in enables]
        internal = [pin for pin, direction in cell["pins"].items() if direction == "internal"]
        if len(clock) != 1 or not enables or len(internal) != 1:
            raise ScanError(f"clock gate {name} has pins {sorted(cell['pins'])}")
        body.append(f"  logic {internal[0]};")
        body.append(f"  always_latch if (!{clock[0]}) {internal[0]} <= {' | '.join(enables)};")

    for pin, direction in pins.items():
        if direction != "output":
            continue
        function = cell["functions"].get(pin) or cell["state"].get(pin)
        if function is None:
            raise ScanError(f"output {pin} of {name} has no function")
        body.append(f"  assign {pin} = {convert_expression(function, 'sv')};")

    return f"module {name} ({', '.join(ports)});\n" + "\n".join(body) + "\nendmodule\n"


# ===========================================================================
# Netlist
# ===========================================================================

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Instance:
    __slots__ = ("kind", "name", "pins", "raw", "span")

    def __init__(self, kind, name, span):
        self.kind = kind
        self.name = name
        self.pins = {}
        self.raw = {}
        self.span = span


class Module:
    def __init__(self, name, path, text):
        self.name = name
        self.path = path
        self.text = text
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.by_name = {}
        self.assigns = []
        self.end = None


def tokenize(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped, match.start(), match.end()))
        elif word is not None:
            tokens.append(("id", word, match.start(), match.end()))
        elif constant is not None:
            tokens.append(("const", constant, match.start(), match.end()))
        elif number is not None:
            tokens.append(("num", number, match.start(), match.end()))
        else:
            tokens.append(("sym", symbol, match.start(), match.end()))
    return tokens


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    return re.sub(r"(?m)(^|\s)//[^\n]*", lambda match: " " * len(match.group(0)), text)


def read_netlist(path):
    text = Path(path).read_text()
    tokens = tokenize(strip_comments(text))
    modules = {}
    index = 0

    def expect(symbol):
        nonlocal index
        if tokens[index][1] != symbol:
            raise ScanError(f"{path}: expected '{symbol}' at offset {tokens[index][2]}, found '{tokens[index][1]}'")
        index += 1

    def expression():
        nonlocal index
        kind, value, start, _ = tokens[index]
        if value == "{" and kind == "sym":
            index += 1
            parts = [expression()]
            while tokens[index][1] == ",":
                index += 1
                parts.append(expression())
            expect("}")
            return ("cat", parts)
        if kind == "const":
            index += 1
            return ("const", value)
        if kind != "id":
            raise ScanError(f"{path}: unexpected '{value}' at offset {start}")
        index += 1
        if tokens[index][1] == "[":
            index += 1
            high = int(tokens[index][1])
            index += 1
            low = high
            if tokens[index][1] == ":":
                low = int(tokens[index + 1][1])
                index += 2
            expect("]")
            return ("ref", value, high, low)
        return ("ref", value, None, None)

    while index < len(tokens):
        if tokens[index][1] != "module":
            raise ScanError(f"{path}: expected a module at offset {tokens[index][2]}")
        name = tokens[index + 1][1]
        module = Module(name, path, text)
        index += 2
        while tokens[index][1] != ";":
            index += 1
        index += 1
        while tokens[index][1] != "endmodule":
            kind, word, start, _ = tokens[index]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                if tokens[index][1] == "wire":
                    index += 1
                high = low = None
                if tokens[index][1] == "[":
                    high, low = int(tokens[index + 1][1]), int(tokens[index + 3][1])
                    index += 5
                while True:
                    net = tokens[index][1]
                    module.ranges[net] = (high, low)
                    if word != "wire":
                        module.ports[net] = word
                    index += 1
                    if tokens[index][1] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                index += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                module.assigns.append((left, right))
            elif kind == "id":
                instance = Instance(word, tokens[index + 1][1], [start, None])
                index += 2
                expect("(")
                while tokens[index][1] == ".":
                    pin = tokens[index + 1][1]
                    index += 2
                    expect("(")
                    if tokens[index][1] == ")":
                        connection = None
                        raw = ""
                    else:
                        first = tokens[index][2]
                        connection = expression()
                        # A trailing space ends an escaped name when the text is reused
                        raw = text[first:tokens[index - 1][3]] + " "
                    expect(")")
                    instance.pins[pin] = connection
                    instance.raw[pin] = raw
                    if tokens[index][1] == ",":
                        index += 1
                expect(")")
                instance.span[1] = tokens[index][3]
                expect(";")
                module.by_name[instance.name] = len(module.instances)
                module.instances.append(instance)
            else:
                raise ScanError(f"{path}: unexpected '{word}' at offset {start}")
        module.end = tokens[index][2]
        index += 1
        modules[name] = module
    return modules


def bits(module, expression):
    kind = expression[0]
    if kind == "cat":
        found = []
        for part in expression[1]:
            found += bits(module, part)
        return found
    if kind == "const":
        size, value = expression[1].split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"const{(number >> position) & 1}" for position in reversed(range(int(size)))]
    _, name, high, low = expression
    if high is None:
        high, low = module.ranges.get(name, (None, None))
        if high is None:
            return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{position}]" for position in range(high, low + step, step)]


# ===========================================================================
# Connectivity
# ===========================================================================

class Connectivity:
    def __init__(self, module, cells, macros):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for one, other in zip(bits(module, left), bits(module, right)):
                self.join(one, other)
        self.loads = {}
        self.outputs = {}
        for position, instance in enumerate(module.instances):
            directions = self.directions(instance.kind, cells, macros)
            for pin, connection in instance.pins.items():
                if connection is None:
                    continue
                nets = bits(module, connection)
                names = [pin] if len(nets) == 1 and pin in directions else \
                    [f"{pin}[{bit}]" for bit in reversed(range(len(nets)))]
                for pin_bit, net in zip(names, nets):
                    direction = directions.get(pin, directions.get(pin_bit))
                    if direction == "input":
                        self.loads.setdefault(self.find(net), []).append((position, pin_bit))
                    elif direction == "output":
                        self.outputs[(position, pin_bit)] = self.find(net)

    @staticmethod
    def directions(kind, cells, macros):
        if kind in cells:
            return cells[kind]["pins"]
        return macros.get(kind, {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.parent[one] = other

    def net_of(self, instance_name, pin):
        position = self.module.by_name.get(instance_name)
        if position is None:
            raise ScanError(f"{self.module.name}: no instance {instance_name}")
        instance = self.module.instances[position]
        base = pin.split("[")[0]
        connection = instance.pins.get(base)
        if connection is None:
            raise ScanError(f"{self.module.name}: {instance_name} has no connection on {pin}")
        nets = bits(self.module, connection)
        if pin == base:
            return self.find(nets[0])
        bit = int(pin[len(base) + 1:-1])
        return self.find(nets[len(nets) - 1 - bit])

    def trace(self, start, target, cells):
        """Inverters between net start and target, an (instance, pin) pair or a port bit."""
        goal_net = self.find(target[1]) if target[0] is None else None
        frontier = [(self.find(start), 0)]
        seen_nets = set()
        parities = set()
        while frontier:
            net, inverters = frontier.pop()
            if (net, inverters % 2) in seen_nets:
                continue
            seen_nets.add((net, inverters % 2))
            if goal_net is not None and net == goal_net:
                parities.add(inverters)
                continue
            for position, pin in self.loads.get(net, []):
                instance = self.module.instances[position]
                if target[0] is not None and instance.name == target[0] and pin == target[1]:
                    parities.add(inverters)
                elif PASSING.match(instance.kind) and instance.kind in cells:
                    output = [(position, name) for name, direction in cells[instance.kind]["pins"].items()
                              if direction == "output"]
                    if len(output) != 1 or output[0] not in self.outputs:
                        continue
                    frontier.append((self.outputs[output[0]], inverters + cells[instance.kind]["inverts"]))
        if not parities:
            return None
        if len({count % 2 for count in parities}) > 1:
            raise ScanError(f"{self.module.name}: {start} reaches {target} through both polarities")
        return min(parities)


def classify_buffers(cells):
    for name, cell in cells.items():
        cell["inverts"] = 0
        if not PASSING.match(name):
            continue
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise ScanError(f"{name} is taken as a buffer but has pins {sorted(cell['pins'])}")
        function = cell["functions"].get(outputs[0], "")
        low, high = (evaluate(function, {inputs[0]: value}) for value in (False, True))
        if low == high:
            raise ScanError(f"{name} is taken as a buffer but has function {function}")
        cell["inverts"] = int(high is False)


def element_inverts(cell, in_pin, out_pin):
    """Whether a scan flop or latch inverts from in_pin to out_pin, with scan enabled."""
    storage = cell["ff"] or cell["latch"]
    state, state_n = storage["vars"]
    function = cell["functions"][out_pin]
    values = []
    for data in (False, True):
        inputs = {pin: False for pin, direction in cell["pins"].items() if direction == "input"}
        inputs.update({"SE": True, in_pin: data})
        stored = evaluate(storage["next_state"] if cell["ff"] else storage["data_in"], inputs)
        values.append(evaluate(function, {state: stored, state_n: not stored}))
    if values[0] == values[1]:
        raise ScanError(f"{out_pin} does not follow {in_pin}")
    return int(values[1] is False)


# ===========================================================================
# Scan definitions
# ===========================================================================

ELEMENT = re.compile(r"^\s*(\S+)\s*\(\s*IN\s+(\S+)\s*\)\s*\(\s*OUT\s+(\S+)\s*\)\s*(?:\+\s*BITS\s+(\d+))?\s*;?\s*$")


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_scandef(path):
    chains = []
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        group = None
        if "#" in line:
            line, comment = line.split("#", 1)
            found = re.search(r"group\s+(\d+)", comment)
            group = int(found.group(1)) if found else None
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            chain = None
        elif words[0] == "-" and len(words) >= 2:
            chain = {"name": words[1], "start": None, "stop": None, "elements": []}
            chains.append(chain)
        elif chain is None:
            continue
        elif words[:2] == ["+", "START"]:
            chain["start"] = def_name(words[-1])
        elif words[:2] == ["+", "STOP"]:
            chain["stop"] = def_name(words[-2] if words[-1] == ";" else words[-1].rstrip(";"))
        elif words[:2] == ["+", "FLOATING"]:
            raise ScanError(f"{path}:{number}: floating elements have no order to check")
        elif words[0] == "+":
            continue
        else:
            element = ELEMENT.match(line)
            if not element:
                raise ScanError(f"{path}:{number}: cannot read '{line.strip()}'")
            name, in_pin, out_pin, count = element.groups()
            chain["elements"].append({"name": def_name(name), "in": in_pin, "out": out_pin,
                                      "bits": int(count) if count else None, "group": group})
    for chain in chains:
        for end in ("start", "stop"):
            if not chain[end] or not re.fullmatch(r"scan_(in|out)\[\d+\]", chain[end]):
                raise ScanError(f"{path}: chain {chain['name']} has {end} {chain[end]}, not a scan port")
        if not chain["elements"]:
            raise ScanError(f"{path}: chain {chain['name']} is empty")
    return chains


def port_index(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


# ===========================================================================
# Expected chains
# ===========================================================================

def expect_chains(chains, module, connectivity, cells, segments, level):
    """Length and polarity of every chain from its definition and the netlist."""
    expected = []
    for chain in chains:
        length = 0
        inverters = 0
        broken = []
        net = connectivity.find(chain["start"])
        start_name = chain["start"]
        for element in chain["elements"]:
            position = module.by_name.get(element["name"])
            if position is None:
                raise ScanError(f"chain {chain['name']}: {element['name']} is not in the netlist")
            kind = module.instances[position].kind
            if kind == PARTITION:
                if element["bits"] is None:
                    raise ScanError(f"chain {chain['name']}: {element['name']} has no BITS")
                segment = segments.get(port_index(element["in"]))
                if segment is None or port_index(element["in"]) != port_index(element["out"]):
                    raise ScanError(f"chain {chain['name']}: {element['name']} has no segment "
                                    f"{element['in']} to {element['out']}")
                if segment["length"] != element["bits"]:
                    raise ScanError(f"chain {chain['name']}: {element['name']} has BITS {element['bits']}, "
                                    f"its segment holds {segment['length']} flops")
                length += element["bits"]
                inside = segment["inverters"]
                if segment["inverts"] is None:
                    broken.append(f"segment {element['in']} of {PARTITION} does not trace")
            elif kind in cells and (cells[kind]["ff"] or cells[kind]["latch"]):
                inside = element_inverts(cells[kind], element["in"], element["out"])
                length += 1 if cells[kind]["ff"] else 0
            else:
                raise ScanError(f"chain {chain['name']}: {element['name']} is a {kind}, not a scan element")
            found = connectivity.trace(net, (element["name"], element["in"]), cells)
            if found is None:
                broken.append(f"no path from {start_name} to {element['name']} {element['in']}")
            inverters += (found or 0) + inside
            net = connectivity.net_of(element["name"], element["out"])
            start_name = f"{element['name']} {element['out']}"
        found = connectivity.trace(net, (None, chain["stop"]), cells)
        if found is None:
            broken.append(f"no path from {start_name} to {chain['stop']}")
        inverters += found or 0
        groups = [element["group"] for element in chain["elements"]]
        if level == "top" and None in groups:
            raise ScanError(f"chain {chain['name']}: an element has no group comment")
        # A chain that the trace cannot follow has no expected polarity, and
        # fails whatever the simulation shows.
        expected.append({"name": chain["name"], "index": port_index(chain["start"]), "length": length,
                         "inverters": inverters, "inverts": None if broken else inverters % 2, "broken": broken,
                         "first": groups[0] or 0, "last": groups[-1] or 0})
        if port_index(chain["start"]) != port_index(chain["stop"]):
            raise ScanError(f"chain {chain['name']} runs from {chain['start']} to {chain['stop']}")
    return expected


# ===========================================================================
# Planted faults
# ===========================================================================

# The chain's definition loses the latch as well, as a stitcher that forgot
# it would write it, so the trace passes and only the simulation can fail.
def plant_latch(module, chains, chain_index, cells):
    """Netlist text without the first lockup latch of a chain."""
    chain = [chain for chain in chains if port_index(chain["start"]) == chain_index][0]
    for element in chain["elements"]:
        position = module.by_name.get(element["name"])
        if position is not None and cells.get(module.instances[position].kind, {}).get("latch"):
            instance = module.instances[position]
            start, end = instance.span
            text = module.text[:start] + module.text[end:module.end] + \
                f"assign {instance.raw['Q']} = {instance.raw['D']};\n" + module.text[module.end:]
            chain["elements"].remove(element)
            return text, f"lockup latch {instance.name} of chain {chain_index} removed, D joined to Q"
    raise ScanError(f"chain {chain_index} has no lockup latch to remove")


def plant_bypass(module, chains, chain_index, cells):
    """Netlist text with one flop's SI taken from its predecessor's SI net."""
    chain = [chain for chain in chains if port_index(chain["start"]) == chain_index][0]
    flops = [element for element in chain["elements"] if element["in"] == "SI"]
    if len(flops) < 3:
        raise ScanError(f"chain {chain_index} is too short for a planted fault")
    victim, previous = flops[len(flops) // 2], flops[len(flops) // 2 - 1]
    instance = module.instances[module.by_name[victim["name"]]]
    source = module.instances[module.by_name[previous["name"]]].raw["SI"]
    start, end = instance.span
    statement = module.text[start:end]
    changed = re.sub(r"\.SI\s*\((.*?)\)(?=\s*[,)])", lambda match: f".SI({source})", statement, count=1, flags=re.S)
    if changed == statement:
        raise ScanError(f"cannot rewire SI of {instance.name}")
    return module.text[:start] + changed + module.text[end:], \
        f"SI of {instance.name} on chain {chain_index} taken from the SI net of {previous['name']}"


def plant_retime(module, chains, chain_index, cells):
    """Netlist text with the scan enable's retiming flop on the group 1 clock."""
    flops = [instance for instance in module.instances if "scan_en_retime" in instance.name]
    if len(flops) != 1 or "CLK" not in flops[0].raw:
        raise ScanError(f"{len(flops)} retiming flops of scan_en in the netlist, one is needed")
    source = module.instances[module.by_name["u_quad2"]].raw["clk"]
    start, end = flops[0].span
    statement = module.text[start:end]
    changed = re.sub(r"\.CLK\s*\((.*?)\)(?=\s*[,)])", lambda match: f".CLK({source})", statement, count=1, flags=re.S)
    return module.text[:start] + changed + module.text[end:], \
        f"{flops[0].name} clocked by the group 1 clock of u_quad2"


# ===========================================================================
# Simulation
# ===========================================================================

def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise ScanError(f"{command[0]} exited with {result.returncode}, see {log}")


def compare(sent, received, length, inverts, window_start):
    """Mismatches at the expected delay, and the delay and polarity that match."""
    shifts = len(sent)
    width = shifts - window_start
    mask = (1 << width) - 1
    sent_bits = int(sent[::-1], 2)
    received_bits = (int(received[::-1], 2) >> window_start) & mask

    def errors(delay):
        return bin(((sent_bits >> (window_start - delay)) & mask) ^ received_bits).count("1")

    delay = length + 1
    expected_errors = errors(delay)
    if inverts is None:
        expected_errors = min(expected_errors, width - expected_errors)
    elif inverts:
        expected_errors = width - expected_errors
    best = None
    for candidate in range(window_start + 1):
        wrong = errors(candidate)
        for polarity, count in ((0, wrong), (1, width - wrong)):
            if best is None or count < best[0]:
                best = (count, candidate - 1, polarity)
    return expected_errors, best, width


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--scandef")
    parser.add_argument("--partition-netlist", default=LEVELS["quad"]["netlist"])
    parser.add_argument("--partition-scandef", default=LEVELS["quad"]["scandef"])
    parser.add_argument("--plant", action="store_true")
    parser.add_argument("--plant-chain", type=int, default=0)
    parser.add_argument("--plant-retime", action="store_true")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()

    level = LEVELS[args.level]
    netlist = Path(args.netlist or level["netlist"])
    scandef = Path(args.scandef or level["scandef"])
    if args.plant_retime and (args.plant or args.level != "top"):
        raise ScanError("--plant-retime is a fault of the top alone")
    planting = args.plant or args.plant_retime
    out = Path(args.out or f"build/scan_sim/{args.level}{'_plant' if planting else ''}")
    out.mkdir(parents=True, exist_ok=True)
    began = time.time()

    # Netlists and definitions
    inputs = [netlist, scandef]
    if args.level == "top":
        inputs += [Path(args.partition_netlist), Path(args.partition_scandef)]
    for path in inputs:
        if not path.is_file():
            raise ScanError(f"{path} is missing")
    modules = read_netlist(netlist)
    if level["top"] not in modules:
        raise ScanError(f"{netlist} has no module {level['top']}")
    partition_modules = read_netlist(args.partition_netlist) if args.level == "top" else {}
    if args.level == "top" and PARTITION not in partition_modules:
        raise ScanError(f"{args.partition_netlist} has no module {PARTITION}")
    everything = {**partition_modules, **modules}
    chains = read_scandef(scandef)
    if len(chains) != level["chains"] or sorted(port_index(chain["start"]) for chain in chains) != \
            list(range(level["chains"])):
        raise ScanError(f"{scandef} defines chains from {[chain['start'] for chain in chains]}, "
                        f"not scan_in[0] to scan_in[{level['chains'] - 1}]")

    # Cell functions
    macro_ports = {}
    for path in MACRO_MODELS:
        text = (ROOT / path).read_text()
        name = re.search(r"module\s+(\w+)", text).group(1)
        macro_ports[name] = {match.group(2): match.group(1) for match in
                             re.finditer(r"\b(input|output)\s+logic\s*(?:\[[^]]*\])?\s*(\w+)", text)}
    for name, module in everything.items():
        macro_ports[name] = {port: direction for port, direction in module.ports.items()}
    kinds = {instance.kind for module in everything.values() for instance in module.instances}
    cells = read_cells(kinds - set(macro_ports))
    classify_buffers(cells)

    # Taps and fillers have no Liberty cell and no signal pins
    physical = kinds - set(macro_ports) - set(cells)
    for module in everything.values():
        for instance in module.instances:
            if instance.kind in physical and any(instance.pins.values()):
                raise ScanError(f"no Liberty model for {instance.kind} ({instance.name})")

    # Partition segments, for the top
    segments = {}
    if args.level == "top":
        partition = partition_modules[PARTITION]
        inner = Connectivity(partition, cells, macro_ports)
        for item in expect_chains(read_scandef(args.partition_scandef), partition, inner, cells, {}, "quad"):
            segments[item["index"]] = item

    # Planted fault
    top = modules[level["top"]]
    note = None
    if planting:
        planter = plant_retime if args.plant_retime else plant_latch if args.level == "top" else plant_bypass
        text, note = planter(top, chains, args.plant_chain, cells)
        netlist = out / f"{level['top']}_planted.v"
        netlist.write_text(text)
        top = read_netlist(netlist)[level["top"]]
        print(f"planted: {note}")

    connectivity = Connectivity(top, cells, macro_ports)
    expected = sorted(expect_chains(chains, top, connectivity, cells, segments, args.level),
                      key=lambda item: item["index"])
    longest = max(item["length"] for item in expected)
    print(f"{len(expected)} chains from {scandef}, longest {longest} flops, "
          f"netlists read in {time.time() - began:.0f} s")

    # Models and build
    models = out / "cells.v"
    models.write_text("".join(cell_model(name, cells[name]) for name in sorted(cells)) +
                      "".join(f"module {name} ();\nendmodule\n" for name in sorted(physical)))
    sources = [str(models)] + [str(ROOT / path) for path in MACRO_MODELS]
    if args.level == "top":
        sources.append(str(Path(args.partition_netlist).resolve()))
    sources += [str(netlist.resolve()), str(ROOT / BENCH)]
    # Every partition instance shares one compiled model of the partition,
    # because inlining eight copies makes the build take several times longer.
    if args.level == "top":
        control = out / "partition.vlt"
        control.write_text(f"`verilator_config\nno_inline -module \"{PARTITION}\"\n")
        sources.insert(0, str(control))
    # The C++ is compiled without optimization. The run then takes seconds
    # and the build several minutes less.
    build = out / "obj"
    if build.exists():
        shutil.rmtree(build)
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
               "--Mdir", str(build), "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-PINMISSING", "-CFLAGS", "-O0",
               "-o", "scan_shift"] + (["+define+SCAN_TOP"] if args.level == "top" else []) + sources
    started = time.time()
    run(command, out / "build.log", args.timeout)
    print(f"built in {time.time() - started:.0f} s")

    # Run. The compared window is longer than the longest chain, and every
    # length up to 64 flops beyond the longest is tried.
    window = max(256, longest + 1)
    window_start = longest + 1 + 64
    shifts = window_start + window
    first = "".join(str(item["first"]) for item in expected)
    last = "".join(str(item["last"]) for item in expected)
    started = time.time()
    run([str(build / "scan_shift"), f"+shifts={shifts}", f"+seed={args.seed}", f"+first={first}", f"+last={last}"],
        out / "sim.log", args.timeout)
    print(f"simulated {shifts} shifts in {time.time() - started:.0f} s")

    # Streams
    log = (out / "sim.log").read_text()
    sent, received = {}, {}
    for match in re.finditer(r"^SCAN (IN|OUT) (\d+) ([01]*)$", log, re.M):
        (sent if match.group(1) == "IN" else received)[int(match.group(2))] = match.group(3)
    if f"SCAN DONE {shifts} shifts" not in log:
        raise ScanError(f"the bench did not finish, see {out / 'sim.log'}")
    problems = re.findall(r"^SCAN (?:RETIME )?ERROR.*$", log, re.M)
    if args.level == "top" and not re.search(r"^SCAN RETIME (PASS|FAIL)", log, re.M):
        problems.append("the bench did not check the scan enable's retiming")

    # Verdict
    rows = []
    failed = []
    shift_failed = []
    for item in expected:
        chain = item["index"]
        if len(sent.get(chain, "")) != shifts or len(received.get(chain, "")) != shifts:
            raise ScanError(f"chain {chain}: the bench gave {len(sent.get(chain, ''))} and "
                            f"{len(received.get(chain, ''))} bits, not {shifts}")
        errors, best, width = compare(sent[chain], received[chain], item["length"], item["inverts"], window_start)
        measured = best[1] if best[0] == 0 else None
        shifts_right = errors == 0 and measured == item["length"]
        good = shifts_right and best[2] == item["inverts"]
        if not shifts_right:
            shift_failed.append(chain)
        if not good:
            failed.append(chain)
        polarity = {None: "unknown", 0: "true", 1: "inverted"}[item["inverts"]]
        rows.append(f"{chain:5}  {item['first']}->{item['last']}  {item['length']:8}  "
                    f"{'none' if measured is None else measured:>8}  {item['inverters']:9}  {polarity:>8}  "
                    f"{'inverted' if best[2] else 'true':>8}  {errors:10}  {'pass' if good else 'FAIL'}")
        for reason in item["broken"]:
            problems.append(f"chain {chain}: {reason}")

    report = [f"scan shift simulation of {netlist}", f"definitions {scandef}",
              f"{shifts} shifts, {width} compared bits a chain, seed {args.seed}"]
    if note:
        report.append(f"planted fault: {note}")
    report += ["", "chain  groups  expected  measured  inverting  expected  measured  mismatches  result",
               "                length    length      cells  polarity  polarity"] + rows
    report += [f"problem: {line}" for line in problems]
    report += re.findall(r"^SCAN RETIME (?:PASS|FAIL).*$", log, re.M)
    passed = not failed and not problems
    report.append(f"{len(expected) - len(failed)} of {len(expected)} chains pass")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))

    # Planted faults
    if args.plant_retime:
        retime = [line for line in problems if "RETIME" in line]
        caught = bool(retime) and len(retime) == len(problems) and not failed
        print(f"SCAN PLANT {'CAUGHT' if caught else 'MISSED'}: {len(retime)} retiming errors, failing chains {failed}")
        return 0 if caught else 1
    # The planted chain must fail in simulation, on its length or its bits,
    # whatever the trace found, and every other chain must pass.
    if args.plant:
        planted = args.plant_chain
        others = [line for line in problems if not line.startswith(f"chain {planted}:")]
        caught = shift_failed == [planted] and failed == [planted] and not others
        print(f"SCAN PLANT {'CAUGHT' if caught else 'MISSED'}: chain {planted} "
              f"{'fails' if planted in shift_failed else 'passes'} in simulation, failing chains {failed}")
        return 0 if caught else 1
    print(f"SCAN SHIFT {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(2)
