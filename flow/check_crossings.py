#!/usr/bin/env python3
# ============================================================================
# check_crossings.py : clock crossings of a routed design
# ============================================================================
"""usage: check_crossings.py ROUTED_JSON NEXTPNR_LOG"""

import json
import re
import sys

sys.setrecursionlimit(100000)

# ----------------------------------------------------------------------------
# Domains, by clock net, and periods in ns
# ----------------------------------------------------------------------------
DOMAINS = [
    ("core",         r"core_clock",            20.0),
    ("transmit",     r"tx_clock",              8.0),
    ("transmit 90",  r"tx90_clock",            8.0),
    ("sdram",        r"sdram_clock",           10.0),
    ("sdram out",    r"sdram_out_clock",       10.0),
    ("bridge",       r"bridge_clock",          10.0),
    ("receive 0",    r"rgmii_rx_clock\[0\]",   8.0),
    ("receive 1",    r"rgmii_rx_clock\[1\]",   8.0),
    ("receive 2",    r"rgmii_rx_clock\[2\]",   8.0),
    ("receive 3",    r"rgmii_rx_clock\[3\]",   8.0),
]
PERIOD = {name: period for name, _, period in DOMAINS}
PINS = "pin"
LOCK = "pll lock"

# ----------------------------------------------------------------------------
# Listed crossings, with the kinds each may carry
# ----------------------------------------------------------------------------
# A foreign input is accepted only as one of three kinds. A synchronizer is a
# flip-flop whose data cone holds the foreign source alone and whose output
# feeds only the data inputs of flip-flops of its own domain. A reset is a
# stage of a reset synchronizer chain (reset_chain). Storage is read data of
# a crossing FIFO RAM whose pointers pass synchronizers in both domains.
RECEIVE = ["receive %d" % port for port in range(4)]
LISTED = {
    ("core", "transmit"):   {"synchronizer", "reset", "storage"},
    ("transmit", "core"):   {"synchronizer", "reset"},
    ("core", "sdram"):      {"synchronizer", "reset", "storage"},
    ("sdram", "core"):      {"synchronizer", "reset", "storage"},
    ("core", "bridge"):     {"synchronizer", "reset", "storage"},
    ("bridge", "core"):     {"synchronizer", "reset", "storage"},
    (PINS, "core"):         {"synchronizer"},
    (LOCK, "core"):         {"synchronizer", "reset"},
    (LOCK, "transmit"):     {"reset"},
    (LOCK, "sdram"):        {"reset"},
}
for receive in RECEIVE:
    LISTED[("core", receive)] = {"synchronizer", "reset"}
    LISTED[(receive, "core")] = {"synchronizer", "reset", "storage"}

# Pairs of an earlier reset plan. Each is printed with its reason, and is an
# unlisted crossing if it is found again.
REMOVED = {
    (PINS, "transmit"): "reset pin now resets the core alone",
}

# ----------------------------------------------------------------------------
# Planned reset synchronizers, with the domains their reset may come from
# ----------------------------------------------------------------------------
# Each domain's reset synchronizer is found by the name of its instance. The
# requests of the reset control block, the reset pin's and the core bit of
# DOMAIN_RESET among them, are core flip-flops loaded on the core clock, so
# they reach these chains as core sources and are same-domain paths, not
# crossings of their own. A chain whose reset comes from its own domain
# alone is not reached by the foreign input pass, and one that no plan
# lists fails.
PLANNED = [
    ("control",         "control_reset.",        "core",     {LOCK}),
    ("core",            "core_reset.",           "core",     {LOCK, "core"}),
    ("transmit",        "tx_reset.",             "transmit", {LOCK, "core"}),
    ("SDRAM",           "sdram_reset.",          "sdram",    {LOCK, "sdram"}),
    ("SDRAM crossings", "sdram_crossing_reset.", "sdram",    {LOCK, "core", "sdram"}),
    ("bridge",          "bridge_reset.",         "bridge",   {"core"}),
] + [("receive %d" % port, "ports[%d].mac.receive_reset." % port, "receive %d" % port, {"core"})
     for port in range(4)]

# nextpnr's cell pins, by role
READ_ADDRESS = ("A", "B", "C", "D")
LUT_INPUTS = ("A", "B", "C", "D")
WRITE_PORT = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")
DATA = ("M", "DI")
DELAY_CELLS = ("DELAYG", "DELAYF")
CONSTANT_NETS = {"$PACKER_VCC_NET": 1, "$PACKER_GND_NET": 0}


def domain_of(names):
    for name, pattern, _ in DOMAINS:
        for net in names:
            if re.search(r"(^|[$.])" + pattern + r"($|[$])", net):
                return name
    return None


class Design:
    def __init__(self, path):
        module = next(iter(json.load(open(path))["modules"].values()))
        self.cells = module["cells"]
        self.names = {}
        for net, value in module["netnames"].items():
            for bit in value["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(net)
        self.driver = {}
        self.users = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                for bit in cell["connections"].get(port, []):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users.setdefault(bit, []).append((name, port))
        self.memo = {}

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits else None

    def net_name(self, bit):
        names = [name for name in self.names.get(bit, []) if not name.startswith("$")]
        return min(names, key=len) if names else "net %s" % bit

    def constant(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        for name in self.names.get(bit, []):
            if name in CONSTANT_NETS:
                return CONSTANT_NETS[name]
        return None

    def clock_domain(self, cell, port="CLK"):
        bit = self.bit(cell, port)
        return domain_of(self.names.get(bit, [])) if isinstance(bit, int) else None

    def mode(self, cell):
        return self.cells[cell].get("parameters", {}).get("MODE", "LOGIC")

    def flop_output(self, bit):
        cell, port = self.driver.get(bit, (None, None))
        return cell is not None and self.cells[cell]["type"] == "TRELLIS_FF" and port == "Q"

    def lock_output(self, bit):
        cell, port = self.driver.get(bit, (None, None))
        return cell is not None and self.cells[cell]["type"] == "EHXPLLL" and port == "LOCK"

    def pseudo_dual_port(self, cell):
        width = self.cells[cell].get("parameters", {}).get("DATA_WIDTH_A", "0")
        return int(width, 2) == 36

    def ram_side(self, cell, port):
        # In the 36-bit mode port A writes both data buses and port B reads
        # both, so the bus letter no longer names the clock.
        if self.pseudo_dual_port(cell):
            if port.startswith(("DIA", "DIB", "ADA", "CEA", "CSA", "WEA", "RSTA")):
                return "CLKA"
            return "CLKB"
        return "CLKA" if re.match(r"(DOA|DIA|ADA|CEA|OCEA|CSA|WEA|RSTA)", port) else "CLKB"

    # ------------------------------------------------------------------------
    # Sources of a net: (kind, domain, cell) for every register, RAM, pin or
    # lock output in its combinational fan-in
    # ------------------------------------------------------------------------
    def sources(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()
        found = set()
        if bit in self.driver:
            cell, port = self.driver[bit]
            kind = self.cells[cell]["type"]
            if kind == "TRELLIS_FF":
                found.add(("register", self.clock_domain(cell), cell))
            elif kind in ("IOLOGIC", "SIOLOGIC"):
                # INDD is the pad after the cell's own input delay
                if port == "INDD":
                    found |= self.inputs_of(cell, ("PADDI",))
                else:
                    found.add(("register", self.clock_domain(cell), cell))
            elif kind in DELAY_CELLS:
                found |= self.inputs_of(cell, ("A",))
            elif kind == "DCCA":
                # a reset on a primary clock line passes its buffer unchanged
                found |= self.inputs_of(cell, ("CLKI",))
            elif kind == "DP16KD":
                found.add(("register", self.clock_domain(cell, self.ram_side(cell, port)), cell))
            elif kind == "TRELLIS_COMB" and self.mode(cell) == "DPRAM":
                found.add(("storage", self.clock_domain(cell, "WCK"), cell))
                found |= self.inputs_of(cell, READ_ADDRESS)
            elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                found |= self.inputs_of(cell, None)
            elif kind == "TRELLIS_IO":
                found.add(("async", PINS, cell))
            elif kind == "EHXPLLL" and port == "LOCK":
                found.add(("async", LOCK, cell))
            else:
                found.add(("clock", domain_of(self.names.get(bit, [])) or kind, cell))
        self.memo[bit] = frozenset(found)
        return self.memo[bit]

    def inputs_of(self, cell, ports):
        found = set()
        directions = self.cells[cell]["port_directions"]
        for port, bits in self.cells[cell]["connections"].items():
            if directions.get(port) != "input" or port in WRITE_PORT or port == "WCK":
                continue
            if ports is not None and port not in ports:
                continue
            for bit in bits:
                if isinstance(bit, int):
                    found |= self.sources(bit)
        return found

    def own_pad(self, cell, bit):
        # An I/O register fed by its own pad, directly or through the input
        # delay, is an I/O input and timed as one.
        pad = self.bit(cell, "PADDI")
        if not isinstance(pad, int) or pad not in self.driver:
            return False
        return self.sources(bit) == frozenset({("async", PINS, self.driver[pad][0])})

    # ------------------------------------------------------------------------
    # Asynchronous reset inputs: the flip-flop and lock outputs behind an LSR,
    # which may pass one LUT, or a reason for refusing them
    # ------------------------------------------------------------------------
    def reset_inputs(self, bit):
        if self.flop_output(bit) or self.lock_output(bit):
            return [bit], None
        cell, port = self.driver.get(bit, (None, None))
        if cell is None:
            return None, "an undriven net"
        kind = self.cells[cell]["type"]
        if kind == "DCCA" and port == "CLKO":
            return self.reset_inputs(self.bit(cell, "CLKI"))
        if kind != "TRELLIS_COMB" or self.mode(cell) != "LOGIC" or port != "F":
            return None, "%s.%s (%s), which is no flip-flop, PLL lock or single LUT" % (cell, port, kind)
        inputs = []
        for lut_port in LUT_INPUTS:
            input_bit = self.bit(cell, lut_port)
            if input_bit is None or self.constant(input_bit) is not None:
                continue
            if not (self.flop_output(input_bit) or self.lock_output(input_bit)):
                source = self.driver.get(input_bit, ("nothing", ""))
                return None, ("LUT %s, whose input %s comes from %s.%s, which is no flip-flop "
                              "or PLL lock" % (cell, lut_port, source[0], source[1]))
            inputs.append(input_bit)
        return inputs, None

    def source_domain(self, bit):
        cell = self.driver[bit][0]
        return LOCK if self.cells[cell]["type"] == "EHXPLLL" else self.clock_domain(cell)

    def describe(self, bit):
        return "%s (%s)" % (self.net_name(bit), self.source_domain(bit))

    # ------------------------------------------------------------------------
    # Reset synchronizer chain of a flip-flop, found by structure: flip-flops
    # of one clock sharing one asynchronous reset, the first loading the
    # constant opposite of its reset value and each later one the stage
    # before it, at least two stages, the first feeding the next alone
    # ------------------------------------------------------------------------
    def reset_chain(self, name):
        lsr = self.bit(name, "LSR")
        domain = self.clock_domain(name)
        members = {cell for cell, port in self.users.get(lsr, [])
                   if port == "LSR" and self.cells[cell]["type"] == "TRELLIS_FF"
                   and self.clock_domain(cell) == domain}
        outputs = {self.bit(cell, "Q"): cell for cell in members}
        starts = set()
        previous = {}
        for cell in members:
            parameters = self.cells[cell].get("parameters", {})
            reset_value = 1 if parameters.get("REGSET") == "SET" else 0
            data = [bit for port in DATA for bit in self.cells[cell]["connections"].get(port, [])]
            if len(data) != 1:
                continue
            if self.constant(data[0]) == 1 - reset_value:
                starts.add(cell)
            elif data[0] in outputs:
                source = outputs[data[0]]
                source_set = self.cells[source].get("parameters", {}).get("REGSET") == "SET"
                if source_set == bool(reset_value):
                    previous[cell] = source
        cell = name
        seen = set()
        while cell not in starts:
            if cell not in previous or cell in seen:
                return None
            seen.add(cell)
            cell = previous[cell]
        start = cell
        followers = [member for member, source in previous.items() if source == start]
        readers = self.users.get(self.bit(start, "Q"), [])
        if not followers or any(previous.get(reader) != start or port not in DATA
                                for reader, port in readers):
            return None
        return start, sorted(members)


def routed_delays(path, text, problems):
    # Only the block after routing counts, because the one after placement
    # is an estimate.
    pattern = re.compile(r"Info: Max delay ((?:pos|neg)edge \S+|<async>)\s+-> "
                         r"((?:pos|neg)edge \S+|<async>)\s*: ([0-9.]+) ns\s*$")
    lines = text.splitlines()
    finished = [number for number, line in enumerate(lines) if "Info: Routing complete." in line]
    if not finished:
        problems.append("%s has no 'Routing complete' line, so it is no routed log" % path)
        return {}
    pairs = {}
    for number in range(finished[-1] + 1, len(lines)):
        line = lines[number]
        if "Max delay" not in line:
            continue
        match = pattern.search(line)
        if not match:
            problems.append("%s line %d not parsed: %s" % (path, number + 1, line.strip()))
            continue
        source, target, delay = match.groups()
        first = domain_of([source.split()[-1]]) if source != "<async>" else PINS
        second = domain_of([target.split()[-1]]) if target != "<async>" else "output"
        if first is None or second is None or "negedge" in source + target:
            problems.append("%s line %d names an unknown clock edge: %s" % (path, number + 1, line.strip()))
            continue
        pairs[(first, second)] = max(float(delay), pairs.get((first, second), 0.0))
    if not pairs:
        problems.append("%s has no cross-domain delay after routing" % path)
    return pairs


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    json_path, log_path = sys.argv[1:]
    try:
        log = open(log_path).read()
    except OSError as error:
        sys.exit("check_crossings: cannot read the log: %s" % error)
    try:
        design = Design(json_path)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit("check_crossings: cannot read the routed design %s: %s" % (json_path, error))
    cells = design.cells
    problems = []
    found = {}
    chains = {}

    def note(pair, kind):
        found.setdefault(pair, {}).setdefault(kind, 0)
        found[pair][kind] += 1

    # ------------------------------------------------------------------------
    # Registers on unknown clocks
    # ------------------------------------------------------------------------
    registers = [name for name, cell in cells.items()
                 if cell["type"] in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC", "DP16KD")
                 or (cell["type"] == "TRELLIS_COMB" and design.mode(name) == "DPRAM")]
    for name in registers:
        ports = ("CLKA", "CLKB") if cells[name]["type"] == "DP16KD" else (
            ("WCK",) if cells[name]["type"] == "TRELLIS_COMB" else ("CLK",))
        for port in ports:
            if isinstance(design.bit(name, port), int) and design.clock_domain(name, port) is None:
                problems.append("%s has its %s on no known clock" % (name, port))

    # ------------------------------------------------------------------------
    # Foreign inputs of every register and RAM
    # ------------------------------------------------------------------------
    pending_storage = []
    first_stages = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
            destination = design.clock_domain(name)
            ports = [port for port, direction in cell["port_directions"].items()
                     if direction == "input" and port not in ("CLK", "PADDI")]
        elif kind == "TRELLIS_COMB" and design.mode(name) == "DPRAM":
            destination = design.clock_domain(name, "WCK")
            ports = WRITE_PORT
        elif kind == "DP16KD":
            ports = None
        else:
            continue
        if kind == "DP16KD":
            inputs = [port for port, direction in cell["port_directions"].items()
                      if direction == "input" and port not in ("CLKA", "CLKB")]
            groups = [(design.clock_domain(name, side),
                       [port for port in inputs if design.ram_side(name, port) == side])
                      for side in ("CLKA", "CLKB")]
        else:
            groups = [(destination, ports)]
        for destination, port_list in groups:
            if destination is None:
                continue
            for port in port_list:
                for bit in cell["connections"].get(port, []):
                    if not isinstance(bit, int):
                        continue
                    if kind in ("IOLOGIC", "SIOLOGIC") and port == "DI" and design.own_pad(name, bit):
                        continue
                    sources = design.sources(bit)
                    foreign = [s for s in sources if s[1] != destination]
                    if not foreign:
                        continue
                    classify(design, name, kind, port, bit, destination, sources, foreign,
                             problems, note, pending_storage, first_stages, chains)

    # ------------------------------------------------------------------------
    # Reset synchronizers fed from their own domain
    # ------------------------------------------------------------------------
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        lsr = design.bit(name, "LSR")
        domain = design.clock_domain(name)
        if not isinstance(lsr, int) or design.constant(lsr) is not None or domain is None \
                or (domain, lsr) in chains or any(source[1] != domain for source in design.sources(lsr)):
            continue
        # a first stage loads a constant in every cycle, so a clock enable
        # marks some other register
        data = [bit for port in DATA for bit in cell["connections"].get(port, [])]
        enable = design.bit(name, "CE")
        if len(data) != 1 or design.constant(data[0]) is None \
                or (isinstance(enable, int) and design.constant(enable) is None):
            continue
        chain = design.reset_chain(name)
        if chain is None or chain[0] != name:
            continue
        inputs, reason = design.reset_inputs(lsr)
        if inputs is None:
            problems.append("%s takes an asynchronous reset through %s" % (name, reason))
            continue
        chains[(domain, lsr)] = (name, domain, len(chain[1]), inputs)

    # ------------------------------------------------------------------------
    # Crossing FIFO storage
    # ------------------------------------------------------------------------
    for ram, destination, origin in sorted(set(pending_storage)):
        prefix = ram.split(".storage")[0]
        ends = {first_stages.get((prefix, domain)) for domain in (destination, origin)}
        if ".storage" not in ram or None in ends:
            problems.append("%s (%s) is read in %s with no pointer synchronizers of %s in both domains"
                            % (ram, origin, destination, prefix))
        else:
            note((origin, destination), "storage")
    for name, cell in cells.items():
        if cell["type"] != "DP16KD":
            continue
        writer = design.clock_domain(name, "CLKA")
        reader = design.clock_domain(name, "CLKB")
        if writer == reader:
            continue
        prefix = name.split(".storage")[0]
        if not design.pseudo_dual_port(name):
            problems.append("block RAM %s takes two clocks on two write ports" % name)
        elif ".storage" not in name or any(first_stages.get((prefix, side)) is None
                                           for side in (writer, reader)):
            problems.append("block RAM %s on two clocks has no pointer synchronizers in both" % name)
        else:
            note((writer, reader), "storage")

    # ------------------------------------------------------------------------
    # Listed pairs and routed delays
    # ------------------------------------------------------------------------
    routed = routed_delays(log_path, log, problems)
    print("%-10s %-10s %6s %6s %8s %6s %8s %8s  %s"
          % ("from", "to", "sync", "reset", "storage", "other", "delay", "bound", "result"))
    for pair in sorted(set(found) | set(LISTED) | set(REMOVED)):
        kinds = found.get(pair, {})
        source, target = pair
        if pair not in LISTED:
            if not kinds:
                print("%-10s %-10s %6d %6d %8d %6d %8s %8s  removed, %s"
                      % (source, target, 0, 0, 0, 0, "-", "-", REMOVED[pair]))
                continue
            result = "UNLISTED"
            problems.append("unlisted crossing %s to %s" % pair)
        elif not kinds:
            result = "MISSING"
            problems.append("listed crossing %s to %s not found in the netlist" % pair)
        elif "unsynchronized" in kinds:
            result = "UNSYNCHRONIZED"
        elif set(kinds) - LISTED[pair]:
            result = "UNLISTED"
            problems.append("%s to %s carries %s, listed for %s"
                            % (source, target, ", ".join(sorted(set(kinds) - LISTED[pair])),
                               ", ".join(sorted(LISTED[pair]))))
        else:
            result = "listed"
        if source in (PINS, LOCK):
            delay, bound = "-", "-"
            if result == "listed":
                result = "asynchronous, structure only"
        else:
            bound = min(PERIOD[source], PERIOD[target])
            value = routed.get(pair)
            if value is None:
                delay = "-"
                if result == "listed":
                    result = "NO DELAY"
                problems.append("no routed delay reported for %s to %s" % pair)
            else:
                delay = "%.2f" % value
                if value >= bound:
                    result = "OVER"
                    problems.append("%s to %s routed at %.2f ns, bound %.2f ns" % (source, target, value, bound))
                elif result == "listed":
                    result = "bounded"
            bound = "%.2f" % bound
        print("%-10s %-10s %6d %6d %8d %6d %8s %8s  %s"
              % (source, target, kinds.get("synchronizer", 0), kinds.get("reset", 0),
                 kinds.get("storage", 0), kinds.get("unsynchronized", 0), delay, bound, result))
    for pair in sorted(routed):
        if pair[1] != "output" and pair not in found and pair[0] != PINS:
            problems.append("nextpnr reports a path %s to %s that the netlist trace did not find" % pair)

    # ------------------------------------------------------------------------
    # Planned reset synchronizers and their sources
    # ------------------------------------------------------------------------
    planned = {}
    for label, prefix, domain, kinds in PLANNED:
        matches = [chain for chain in chains.values() if chain[0].startswith(prefix)]
        if len(matches) != 1:
            problems.append("%d reset synchronizers named %s*, planned one for the %s reset"
                            % (len(matches), prefix, label))
            continue
        start, found_domain, _, inputs = matches[0]
        origins = {design.source_domain(bit) for bit in inputs}
        if found_domain != domain or origins != kinds:
            problems.append("%s reset synchronizer %s in %s takes its reset from %s, planned in %s from %s"
                            % (label, start, found_domain, ", ".join(sorted(origins)), domain,
                               ", ".join(sorted(kinds))))
        planned[start] = label
    for start, domain, _, inputs in chains.values():
        if start not in planned and all(design.source_domain(bit) == domain for bit in inputs):
            problems.append("reset synchronizer %s takes its reset from %s alone and is in no plan"
                            % (start, domain))

    print()
    heading = "reset synchronizer first stage"
    width = max([len(heading)] + [len(chain[0]) for chain in chains.values()])
    print("%-*s %-10s %6s %-15s  %s" % (width, heading, "domain", "stages", "planned", "reset sources"))
    for start, domain, stages, inputs in sorted(chains.values(), key=lambda chain: (chain[1], chain[0])):
        sources = ", ".join(design.describe(bit) for bit in inputs)
        print("%-*s %-10s %6d %-15s  %s" % (width, start, domain, stages, planned.get(start, "-"), sources))

    total = sum(sum(kinds.values()) for kinds in found.values())
    print()
    print("check_crossings: %d crossing inputs in %d domain pairs, %d reset synchronizers"
          % (total, len(found), len(chains)))
    for problem in problems[:40]:
        print("check_crossings: %s" % problem)
    if len(problems) > 40:
        print("check_crossings: %d more" % (len(problems) - 40))
    print("check_crossings: %s" % ("FAIL, %d problems" % len(problems) if problems else "pass"))
    sys.exit(1 if problems else 0)


def classify(design, name, kind, port, bit, destination, sources, foreign,
             problems, note, pending_storage, first_stages, chains):
    cells = design.cells
    origins = {s[1] for s in foreign}
    described = ", ".join(sorted("%s (%s)" % (s[2], s[1]) for s in foreign)[:3])

    def refuse(message):
        problems.append(message)
        for origin in origins:
            note((origin, destination), "unsynchronized")

    # clocks used as data
    if any(s[0] == "clock" for s in foreign):
        refuse("%s.%s takes a clock as data: %s" % (name, port, described))
        return

    # storage read through the read address only
    if all(s[0] == "storage" for s in foreign) and kind == "TRELLIS_FF" and port in DATA:
        for source in foreign:
            pending_storage.append((source[2], destination, source[1]))
        return

    # reset synchronizer stage
    if port == "LSR" and kind == "TRELLIS_FF":
        inputs, reason = design.reset_inputs(bit)
        if inputs is None:
            refuse("%s takes an asynchronous reset from %s through %s" % (name, described, reason))
            return
        chain = design.reset_chain(name)
        if chain is None:
            refuse("%s takes an asynchronous reset from %s and is no reset synchronizer stage"
                   % (name, described))
            return
        for origin in origins:
            note((origin, destination), "reset")
        start, members = chain
        chains[(destination, bit)] = (start, destination, len(members), inputs)
        return

    if len(origins) != 1:
        refuse("%s.%s mixes domains %s" % (name, port, described))
        return
    origin = next(iter(origins))

    # synchronizer first stage
    if port in DATA and kind == "TRELLIS_FF" and len(sources) == 1:
        output = design.bit(name, "Q")
        readers = design.users.get(output, [])
        same = [reader for reader, reader_port in readers
                if cells[reader]["type"] == "TRELLIS_FF" and reader_port in DATA
                and design.clock_domain(reader) == destination]
        if readers and len(same) == len(readers):
            note((origin, destination), "synchronizer")
            prefix = re.split(r"\.(write|read)_gray_meta", name)
            if len(prefix) > 1:
                first_stages[(prefix[0], destination)] = name
            return
        refuse("%s samples %s but its output also feeds logic, so it is no synchronizer stage"
               % (name, described))
        return

    refuse("%s.%s takes %s through logic with no synchronizer" % (name, port, described))


if __name__ == "__main__":
    main()
