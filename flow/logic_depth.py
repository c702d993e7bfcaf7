#!/usr/bin/env python3
# ============================================================================
# logic_depth.py : LUT levels into the registers of a synthesized netlist
# ============================================================================
"""usage: logic_depth.py [--clock PATTERN] NETLIST_JSON MODULE PREFIX...

Walks the synthesized netlist of MODULE (Yosys JSON after synth_ecp5) back
from every input of a flip-flop or block RAM whose cell name starts with one
of the prefixes, and prints for each prefix how many endpoints lie at each
depth in LUT levels. An endpoint counts for the first prefix that it
matches. A LUT4 and a carry cell count one level each, so a carry
chain is counted at more than its delay. A path stops at the ports of a
module kept through synthesis, whose own logic is measured by naming that
module. With --clock, an endpoint counts only if the net of its clock pin has
a name matching PATTERN.

The script fails on a netlist it cannot read, a missing module, a cell type
it does not know on a path, or a prefix that matches no endpoint.
"""

import json
import re
import sys

LOGIC = {"LUT4", "CCU2C"}
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4"}
SOURCES = SEQUENTIAL | {"IDDRX1F", "ODDRX1F", "EHXPLLL", "TRELLIS_IO", "DCCA", "DELAYG"}


class DepthError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_module(path, name):
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise DepthError("cannot read %s: %s" % (path, error))
    if name not in modules:
        raise DepthError("module %s is not in %s" % (name, path))
    kept = {other for other, value in modules.items()
            if not value.get("attributes", {}).get("blackbox")}
    module = modules[name]
    names = {}
    for net, value in module["netnames"].items():
        for bit in value["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, []).append(net)
    return module["cells"], names, kept


def clock_pin(cell, port):
    # In the 36-bit mode port A writes both data buses and port B reads both.
    if cell["type"] == "TRELLIS_FF":
        return "CLK"
    if cell["type"] == "TRELLIS_DPR16X4":
        return "WCK"
    width = cell.get("parameters", {}).get("DATA_WIDTH_A", "0")
    if int(str(width), 2) == 36:
        return "CLKA" if port.startswith(("DIA", "DIB", "ADA", "CEA", "CSA", "WEA", "RSTA")) else "CLKB"
    return "CLKA" if re.match(r"(DIA|ADA|CEA|OCEA|CSA|WEA|RSTA)", port) else "CLKB"


# ----------------------------------------------------------------------------
# Depth
# ----------------------------------------------------------------------------
def measure(cells, names, kept, prefixes, clock_pattern):
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        driver[bit] = name

    levels = {}

    def depth(bit):
        if bit in levels:
            return levels[bit]
        levels[bit] = 0
        name = driver.get(bit)
        if name is None:
            return 0
        cell = cells[name]
        if cell["type"] in LOGIC:
            deepest = 0
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "input":
                    continue
                for source in bits:
                    if isinstance(source, int):
                        deepest = max(deepest, depth(source))
            levels[bit] = deepest + 1
        elif cell["type"] not in SOURCES and cell["type"] not in kept:
            raise DepthError("cell %s of type %s on a path is not modelled" % (name, cell["type"]))
        return levels[bit]

    groups = {prefix: {} for prefix in prefixes}
    worst = {prefix: [] for prefix in prefixes}
    for name, cell in cells.items():
        if cell["type"] not in SEQUENTIAL:
            continue
        prefix = next((prefix for prefix in prefixes if name.startswith(prefix)), None)
        if prefix is None:
            continue
        deepest = None
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or port.startswith(("CLK", "WCK")):
                continue
            clock = cell["connections"].get(clock_pin(cell, port), [None])[0]
            if clock_pattern and not any(re.search(clock_pattern, net) for net in names.get(clock, [])):
                continue
            for bit in bits:
                if isinstance(bit, int):
                    value = depth(bit)
                    if deepest is None or value > deepest[0]:
                        deepest = (value, port)
        if deepest is None:
            continue
        groups[prefix][deepest[0]] = groups[prefix].get(deepest[0], 0) + 1
        worst[prefix].append((deepest[0], "%s.%s" % (name, deepest[1])))
    return groups, worst


def main(argv):
    clock_pattern = None
    if len(argv) > 1 and argv[0] == "--clock":
        clock_pattern = argv[1]
        argv = argv[2:]
    if len(argv) < 3:
        sys.exit(__doc__)
    path, module, prefixes = argv[0], argv[1], argv[2:]
    try:
        cells, names, kept = read_module(path, module)
        groups, worst = measure(cells, names, kept, prefixes, clock_pattern)
    except DepthError as error:
        sys.exit("logic_depth: %s" % error)

    print("%-40s %9s %7s  %s" % ("prefix", "endpoints", "deepest", "endpoints by depth, deepest first"))
    missing = []
    for prefix in prefixes:
        counts = groups[prefix]
        if not counts:
            missing.append(prefix)
            continue
        spread = ", ".join("%d: %d" % (level, counts[level]) for level in sorted(counts, reverse=True))
        print("%-40s %9d %7d  %s" % (prefix, sum(counts.values()), max(counts), spread))
    for prefix in prefixes:
        for level, endpoint in sorted(worst[prefix], reverse=True)[:3]:
            print("  %d  %s" % (level, endpoint))
    if missing:
        sys.exit("logic_depth: no endpoint matches %s" % ", ".join(missing))


if __name__ == "__main__":
    main(sys.argv[1:])
