# ---------------------------------------------------------------------------
# scan_groups.py  Shift group of top-level clock sinks
# ---------------------------------------------------------------------------

import re

# Group g's clock leaves the mux g_group[g] of the test clock block, and the
# fabric flops shift on the group 0 edges through their own mux.
GROUP_MUX = re.compile(r"u_test_clock\W+g_group\W+(\d)\W+u_mux\W+u_mux$")
FABRIC_MUX = re.compile(r"u_test_clock\W+u_fabric_mux\W+u_mux$")
PASSING = re.compile(r"^(BUF|CKINV|INV|HB|CLKBUF)")


def mux_group(name):
    match = GROUP_MUX.search(name)
    if match:
        return int(match.group(1))
    if FABRIC_MUX.search(name):
        return 0
    return None


def clock_group(iterm, depth=64):
    """Group of the clock that reaches a clock pin, through tree buffers."""
    net = iterm.getNet()
    for _ in range(depth):
        if net is None:
            return None
        driver = None
        for candidate in net.getITerms():
            if candidate.isOutputSignal():
                driver = candidate
                break
        if driver is None:
            return None
        inst = driver.getInst()
        group = mux_group(inst.getName())
        if group is not None:
            return group
        if not PASSING.match(inst.getMaster().getName()):
            return None
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def partition_bits(path):
    """Flops of each segment in a partition's scan definitions."""
    bits = {}
    segment = None
    for line in open(path):
        words = line.split()
        if line.startswith("- segment_"):
            segment = int(line.split("_")[1])
            bits[segment] = 0
        elif segment is not None and len(words) >= 2 and words[1] == "(" and "SI" in line:
            bits[segment] += 1
    return bits
