#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

from pnr_status import REQUIRED as IMAGE_CLOCKS

SOURCE_PERIOD_NS = 8.0
PLL_CLOCKS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
METHODS = ("dual-clock RAM", "held word", "synchronous input")


class CheckError(Exception):
    pass


def parameter(cell, name, default=""):
    value = cell.get("parameters", {}).get(name, default)
    return value.strip() if isinstance(value, str) else value


def integer(value):
    """A parameter as yosys writes it, a string of 32 binary digits, or a plain number."""
    text = str(value).strip()
    return int(text, 2) if len(text) == 32 and set(text) <= {"0", "1"} else int(text)


def true_attribute(value):
    if isinstance(value, str):
        return value.strip().lower() in ("true", "1", "yes") or (set(value) <= {"0", "1"} and "1" in value)
    return bool(value)


# CELL MODELS

def ebr_groups(cell):
    """Clock, inputs and outputs of each port of a block RAM."""
    kind = cell["type"]
    groups = defaultdict(lambda: {"clock": None, "data": [], "out": [], "writes": False})
    # At 36 bits a DP16KD is a pseudo dual port: port A writes through the
    # data inputs of both ports and port B reads through both data outputs.
    wide = kind == "DP16KD" and integer(parameter(cell, "DATA_WIDTH_A", 18)) == 36
    for port, direction in cell["port_directions"].items():
        if kind == "DP16KD":
            match = re.fullmatch(r"(DI|AD|DO|CS)([AB])\d+", port) or re.fullmatch(r"(CE|OCE|WE|RST|CLK)([AB])", port)
            if not match:
                continue
            group, role = match.group(2), match.group(1)
            if wide and role == "DI":
                group = "A"
            elif wide and role == "DO":
                group = "B"
        else:
            if re.fullmatch(r"DI\d+|ADW\d+|BE\d+|CSW\d+|CEW|CLKW", port):
                group = "W"
            elif re.fullmatch(r"DO\d+|ADR\d+|CSR\d+|CER|OCER|RST|CLKR", port):
                group = "R"
            else:
                continue
            role = re.sub(r"\d+$", "", port)
        if role.startswith("CLK"):
            groups[group]["clock"] = port
        elif direction == "output":
            groups[group]["out"].append(port)
        else:
            groups[group]["data"].append(port)
    if kind == "DP16KD":
        for group in "AB":
            write_enable = cell["connections"].get(f"WE{group}", ["0"])
            groups[group]["writes"] = write_enable != ["0"]
    else:
        groups["W"]["writes"] = True
    return dict(groups)


def dsp_clock(cell):
    """The clock pin of a registered multiplier or ALU, or None when it is combinational."""
    used = sorted({parameter(cell, name) for name in cell.get("parameters", {})
                   if name.startswith("REG_") and name.endswith("_CLK")} - {"NONE", ""})
    if not used:
        return None
    if len(used) > 1:
        raise CheckError(f"{cell['type']} with registers on several clocks ({', '.join(used)}) is not supported")
    return used[0]


class Netlist:
    def __init__(self, path, top=None):
        try:
            with open(path) as handle:
                design = json.load(handle)
            modules = design["modules"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        if top is None:
            tops = [name for name, module in modules.items()
                    if true_attribute(module.get("attributes", {}).get("top", "0"))]
            if len(tops) != 1:
                raise CheckError(f"{path}: expected one top module, found {len(tops)}")
            top = tops[0]
        if top not in modules:
            raise CheckError(f"{path}: no module {top}")
        module = modules[top]
        self.cells = module.get("cells", {})
        if not self.cells:
            raise CheckError(f"{path}: module {top} has no cells")

        # NAMES
        self.names = defaultdict(list)
        self.async_reg = set()
        for name, net in module.get("netnames", {}).items():
            public = not net.get("hide_name", 0) and "$" not in name
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                number = offset + (len(bits) - 1 - index if upto else index)
                label = name if len(bits) == 1 else f"{name}[{number}]"
                self.names[bit].append((0 if public else 1, -name.count("."), label))
                if public and true_attribute(net.get("attributes", {}).get("async_reg", "0")):
                    self.async_reg.add(bit)
        for bit in self.names:
            self.names[bit].sort()

        # PORTS
        self.pins = {}
        for name, port in module.get("ports", {}).items():
            bits = port["bits"]
            for index, bit in enumerate(bits):
                if port["direction"] in ("input", "inout") and not isinstance(bit, str):
                    self.pins[bit] = name if len(bits) == 1 else f"{name}[{index}]"

        # DRIVERS
        self.driver = {}
        for name, cell in self.cells.items():
            if "port_directions" not in cell:
                raise CheckError(f"{path}: cell {name} has no port directions")
            for port, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                for index, bit in enumerate(cell["connections"].get(port, [])):
                    if not isinstance(bit, str):
                        self.driver[bit] = (name, port, index)

    def name(self, bit):
        if bit in self.pins:
            return self.pins[bit]
        if self.names.get(bit):
            return self.names[bit][0][2]
        return f"net {bit}"

    def all_names(self, bit):
        names = [label for _, _, label in self.names.get(bit, [])]
        if bit in self.pins:
            names.append(self.pins[bit])
        return names or [f"net {bit}"]

    def bits(self, cell_name, ports):
        cell = self.cells[cell_name]
        result = []
        for port in ports:
            result += [bit for bit in cell["connections"].get(port, []) if not isinstance(bit, str)]
        return result


# CLOCK DOMAINS

class Domains:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}

    def of_bit(self, bit, seen=()):
        if bit in self.cache:
            return self.cache[bit]
        netlist = self.netlist
        if bit in netlist.pins:
            domain = netlist.pins[bit]
        elif bit not in netlist.driver:
            raise CheckError(f"clock net {netlist.name(bit)} has no driver")
        else:
            cell_name, port, _ = netlist.driver[bit]
            cell = netlist.cells[cell_name]
            kind = cell["type"]
            if kind == "EHXPLLL" and port in PLL_CLOCKS:
                names = [label for public, _, label in netlist.names.get(bit, []) if public == 0]
                domain = min(names, key=lambda label: (label.count("."), len(label))) if names else cell_name + "." + port
            elif (kind in ("TRELLIS_IO", "BB") and port == "O") or (kind in ("DCCA", "DCSC") and port == "CLKO"):
                inputs = netlist.bits(cell_name, ["B"] if kind in ("TRELLIS_IO", "BB") else ["CLKI", "CLK0"])
                if len(inputs) != 1 or bit in seen:
                    raise CheckError(f"clock net {netlist.name(bit)} cannot be traced through {cell_name}")
                domain = self.of_bit(inputs[0], seen + (bit,))
            elif kind == "LUT4":
                inputs = netlist.bits(cell_name, ["A", "B", "C", "D"])
                if len(inputs) != 1 or bit in seen:
                    raise CheckError(f"clock net {netlist.name(bit)} is made by logic in {cell_name}")
                domain = self.of_bit(inputs[0], seen + (bit,))
            else:
                raise CheckError(f"clock net {netlist.name(bit)} comes from {kind} {cell_name}, "
                                 "not from a PLL output or a clock pin")
        self.cache[bit] = domain
        return domain

    def of_pin(self, cell_name, port):
        bits = self.netlist.cells[cell_name]["connections"].get(port, [])
        if len(bits) != 1 or isinstance(bits[0], str):
            raise CheckError(f"{cell_name}: clock pin {port} is not connected")
        return self.of_bit(bits[0])


# SEQUENTIAL VIEW

class Design:
    """Sinks and sources of every sequential cell, and the combinational arcs between them."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.domains = Domains(netlist)
        self.sinks = []          # (cell, group, domain, data bits, reset bits)
        self.sources = {}        # bit -> (domain, kind, cell)
        self.arcs = {}           # bit -> input bits, for combinational outputs
        self.ram_content = {}    # distributed RAM output bit -> (domain, cell)
        self.ram_crossings = []  # (cell, write domain, read domain)
        self.clock_bits = set()
        self.flops = {}          # flop cell -> (domain, Q bit, D bits, reset bits)
        for name, cell in netlist.cells.items():
            self.add(name, cell)
        self.find_chains()

    def find_chains(self):
        """Flops of synchronizer chains.

        A chain starts at a flop whose output net carries async_reg. Synthesis
        renames the output of a stage that feeds logic, so a later stage is also
        taken as one when its data input is the output of a chain flop of the same
        clock and it has the same asynchronous reset.
        """
        self.readers = defaultdict(set)
        for cell_name, cell in self.netlist.cells.items():
            for port, direction in cell["port_directions"].items():
                if direction != "output":
                    for bit in self.netlist.bits(cell_name, [port]):
                        self.readers[bit].add(cell_name)
        enabled = {name for name in self.flops if self.netlist.bits(name, ["CE"])}
        by_output = {q_bit: name for name, (_, q_bit, _, _) in self.flops.items()}
        self.chain = {name for name, (_, q_bit, _, _) in self.flops.items() if q_bit in self.netlist.async_reg}
        grown = True
        while grown:
            grown = False
            for name, (domain, q_bit, d_bits, reset) in self.flops.items():
                if name in self.chain or name in enabled or len(d_bits) != 1 or d_bits[0] not in by_output:
                    continue
                if self.readers[d_bits[0]] != {name}:
                    continue
                previous = by_output[d_bits[0]]
                if previous in self.chain and self.flops[previous][0] == domain and self.flops[previous][3] == reset:
                    self.chain.add(name)
                    grown = True
        self.chain_outputs = {self.flops[name][1] for name in self.chain}

        # Each chain flop is named after the first stage of its chain.
        self.chain_root = {}
        for name in self.chain:
            root, seen = name, {name}
            while True:
                domain, _, d_bits, reset = self.flops[root]
                previous = by_output.get(d_bits[0]) if len(d_bits) == 1 else None
                if previous is None or previous not in self.chain or previous in seen:
                    break
                if self.flops[previous][0] != domain:
                    break
                root = previous
                seen.add(root)
            self.chain_root[self.flops[name][1]] = self.netlist.name(self.flops[root][1])

    def add(self, name, cell):
        netlist = self.netlist
        kind = cell["type"]

        if kind == "TRELLIS_FF":
            domain = self.domains.of_pin(name, "CLK")
            self.clock_bits.update(netlist.bits(name, ["CLK"]))
            asynchronous = parameter(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC"
            data = netlist.bits(name, ["DI", "M", "CE"] + ([] if asynchronous else ["LSR"]))
            reset = netlist.bits(name, ["LSR"]) if asynchronous else []
            self.sinks.append((name, "", domain, data, reset))
            for bit in netlist.bits(name, ["Q"]):
                self.sources[bit] = (domain, "flop", name)
                self.flops[name] = (domain, bit, netlist.bits(name, ["DI", "M"]), netlist.bits(name, ["LSR"]))
        elif kind in ("DP16KD", "PDPW16KD"):
            groups = ebr_groups(cell)
            domains = {}
            for group, ports in groups.items():
                if ports["clock"] is None:
                    continue
                domain = self.domains.of_pin(name, ports["clock"])
                self.clock_bits.update(netlist.bits(name, [ports["clock"]]))
                domains[group] = domain
                self.sinks.append((name, group, domain, netlist.bits(name, ports["data"]), []))
                for bit in netlist.bits(name, ports["out"]):
                    self.sources[bit] = (domain, "ram", name)
            writers = {domains[group] for group, ports in groups.items() if ports["writes"] and group in domains}
            readers = {domains[group] for group, ports in groups.items()
                       if group in domains and netlist.bits(name, ports["out"])}
            for write in writers:
                for read in readers - {write}:
                    self.ram_crossings.append((name, write, read))
        elif kind == "TRELLIS_DPR16X4":
            domain = self.domains.of_pin(name, "WCK")
            self.clock_bits.update(netlist.bits(name, ["WCK"]))
            self.sinks.append((name, "W", domain, netlist.bits(name, ["DI", "WAD", "WRE"]), []))
            read_address = netlist.bits(name, ["RAD"])
            for bit in netlist.bits(name, ["DO"]):
                self.arcs[bit] = read_address
                self.ram_content[bit] = (domain, name)
        elif kind in ("ODDRX1F", "IDDRX1F"):
            domain = self.domains.of_pin(name, "SCLK")
            self.clock_bits.update(netlist.bits(name, ["SCLK"]))
            self.sinks.append((name, "", domain, netlist.bits(name, ["D0", "D1", "D"]), netlist.bits(name, ["RST"])))
            for bit in netlist.bits(name, ["Q0", "Q1"]):
                self.sources[bit] = (domain, "flop", name)
        elif kind in ("MULT18X18D", "ALU54B") and dsp_clock(cell):
            domain = self.domains.of_pin(name, dsp_clock(cell))
            inputs = [port for port, direction in cell["port_directions"].items()
                      if direction == "input" and not port.startswith("CLK")]
            outputs = [port for port, direction in cell["port_directions"].items() if direction == "output"]
            self.sinks.append((name, "", domain, netlist.bits(name, inputs), []))
            for bit in netlist.bits(name, outputs):
                self.sources[bit] = (domain, "flop", name)
        elif kind == "EHXPLLL":
            for port in ("LOCK", "INTLOCK"):
                for bit in netlist.bits(name, [port]):
                    self.sources[bit] = ("pll_lock", "pin", name)
        elif kind in ("TRELLIS_IO", "BB"):
            for bit in netlist.bits(name, ["O"]):
                self.arcs[bit] = netlist.bits(name, ["B"])
        else:
            clocked = [port for port in cell["port_directions"] if re.fullmatch(r"(CLK|SCLK|WCK|ECLK)\w*", port)]
            if clocked and kind not in ("MULT18X18D", "ALU54B", "DCCA", "DCSC"):
                raise CheckError(f"cell {name} of type {kind} has a clock pin and is not supported")
            inputs = [port for port, direction in cell["port_directions"].items() if direction != "output"]
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in netlist.bits(name, [port]):
                        self.arcs[bit] = netlist.bits(name, inputs)


# CONES

class Cones:
    """For every net, the set of (domain, kind) pairs of the registers and pins behind it."""

    def __init__(self, design):
        self.design = design
        self.netlist = design.netlist
        self.cache = {}

    def leaf(self, bit):
        design, netlist = self.design, self.netlist
        if bit in design.sources:
            domain, kind, cell = design.sources[bit]
            marks = {(domain, kind)}
            if kind == "flop" and bit in design.chain_outputs:
                marks.add((domain, "synchronizer"))
            return frozenset(marks)
        if bit in netlist.pins:
            return frozenset({("pins", "pin")})
        if bit in design.clock_bits and bit not in design.arcs:
            return frozenset()
        return None

    def of(self, bit):
        """Iterative walk, so that long carry chains need no deep recursion."""
        if bit in self.cache:
            return self.cache[bit]
        stack = [(bit, False)]
        busy = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.cache:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.cache[current] = leaf
                continue
            inputs = self.design.arcs.get(current)
            if inputs is None:
                if current in self.netlist.driver:
                    cell = self.netlist.driver[current][0]
                    raise CheckError(f"net {self.netlist.name(current)} driven by {cell} has no model")
                self.cache[current] = frozenset()
                continue
            if expanded:
                marks = set()
                for bit_in in inputs:
                    marks |= self.cache.get(bit_in, frozenset())
                if current in self.design.ram_content:
                    domain, _ = self.design.ram_content[current]
                    marks.add((domain, "ram"))
                self.cache[current] = frozenset(marks)
                busy.discard(current)
                continue
            if current in busy:
                self.cache[current] = frozenset()
                continue
            busy.add(current)
            stack.append((current, True))
            stack += [(bit_in, False) for bit_in in inputs if bit_in not in self.cache]
        return self.cache[bit]

    def union(self, bits):
        marks = set()
        for bit in bits:
            marks |= self.of(bit)
        return marks

    def qualifiers(self, bits, domain):
        """First stages of the synchronizers of this domain that reach the bits through logic."""
        found, seen, stack = set(), set(), list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if (domain, "synchronizer") not in self.of(bit):
                continue
            if bit in self.design.chain_outputs:
                found.add(self.design.chain_root[bit])
                continue
            if bit in self.design.sources:
                continue
            stack += self.design.arcs.get(bit, [])
        return found

    def foreign_sources(self, bits, domain):
        """Every register, RAM or pin of another domain behind the bits: (source bit, domain, kind, cell)."""
        found, seen, stack = set(), set(), list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if not any(mark[0] != domain and mark[1] != "synchronizer" for mark in self.of(bit)):
                continue
            if bit in self.design.sources:
                source_domain, kind, cell = self.design.sources[bit]
                found.add((bit, source_domain, kind, cell))
                continue
            if bit in self.netlist.pins:
                found.add((bit, "pins", "pin", None))
                continue
            if bit in self.design.ram_content:
                source_domain, cell = self.design.ram_content[bit]
                if source_domain != domain:
                    found.add((bit, source_domain, "ram", cell))
            stack += self.design.arcs.get(bit, [])
        return found


# CROSSINGS TABLE

def glob(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_table(path):
    entries = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read crossings table: {error}")
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 3)
        if len(fields) != 4 or fields[3] not in METHODS:
            raise CheckError(f"{path}:{number}: expected 'from to pattern method' with a method of "
                             f"{', '.join(METHODS)}: '{line}'")
        entries.append({"where": f"{path}:{number}", "from": glob(fields[0]), "to": glob(fields[1]),
                        "pattern": glob(fields[2]), "text": line, "method": fields[3], "found": 0})
    return entries


def match(entries, method, source_domain, sink_domain, names):
    for entry in entries:
        if entry["method"] != method:
            continue
        if not (entry["from"].match(source_domain) and entry["to"].match(sink_domain)):
            continue
        if any(entry["pattern"].match(name) for name in names):
            entry["found"] += 1
            return entry
    return None


# CHECK

def ram_name(cell_name):
    """Memory name without the block indices that RAM mapping appends."""
    return re.sub(r"(\.\d+)+$", "", cell_name)


def bus(name):
    """Signal name with its indices replaced, so the bits of a bus and the copies of a unit group together."""
    return re.sub(r"\[\d+\]", "[*]", name)


def check(netlist, entries):
    design = Design(netlist)
    cones = Cones(design)
    groups = defaultdict(set)     # (from, to, method, signal) -> sink names
    errors = []
    synchronizers = []            # (first stage, its foreign sources)
    held = []                     # (source bit, its domain, sink cell, its domain, qualifiers)

    def sink_label(cell_name, group):
        if cell_name in design.flops:
            return netlist.name(design.flops[cell_name][1])
        return f"{cell_name}{'.' + group if group else ''}"

    # RAM CROSSINGS
    for cell_name, write, read in design.ram_crossings:
        entry = match(entries, "dual-clock RAM", write, read, [cell_name])
        key = (write, read, "dual-clock RAM" if entry else "UNLISTED", bus(ram_name(cell_name)))
        groups[key].add(cell_name)
        if entry is None:
            errors.append(f"unlisted dual-clock RAM {cell_name} from {write} to {read}")

    # DATA AND RESET CONES
    for cell_name, group, domain, data, reset in design.sinks:
        label = sink_label(cell_name, group)
        is_synchronizer = cell_name in design.chain
        data_marks = cones.union(data)
        foreign = {mark for mark in data_marks if mark[0] != domain and mark[1] != "synchronizer"}
        if foreign:
            sources = cones.foreign_sources(data, domain)
            if is_synchronizer:
                synchronizers.append((cell_name, sources))
            qualifiers = cones.qualifiers(data, domain)
            for bit, source_domain, kind, source_cell in sorted(sources, key=lambda item: str(item)):
                if is_synchronizer:
                    groups[(source_domain, domain, "synchronizer", bus(label))].add(label)
                    continue
                if kind == "ram":
                    names = [source_cell]
                    method = "dual-clock RAM"
                elif kind == "pin":
                    names = netlist.all_names(bit)
                    method = "synchronous input"
                else:
                    # Synthesis renames some registers, so a held word is also known by
                    # the register that takes it and by the synchronizer that qualifies it.
                    names = netlist.all_names(bit) + [label] + sorted(qualifiers)
                    method = "held word"
                entry = match(entries, method, source_domain, domain, names)
                if kind == "ram":
                    signal = bus(ram_name(source_cell))
                elif method == "held word" and qualifiers:
                    signal = "via " + ", ".join(sorted({bus(name) for name in qualifiers}))
                else:
                    signal = bus(netlist.name(bit))
                groups[(source_domain, domain, method if entry else "UNLISTED", signal)].add(label)
                if entry is None:
                    via = f" (qualified by {', '.join(sorted(qualifiers))})" if qualifiers and kind == "flop" else ""
                    errors.append(f"unlisted crossing from {source_domain} to {domain}: "
                                  f"{source_cell if kind == 'ram' else netlist.name(bit)} reaches {label}{via}")
                elif method == "held word" and not qualifiers:
                    errors.append(f"held word {netlist.name(bit)} is taken by {label} without a synchronized "
                                  f"toggle of {domain} in its enable or data cone")
                elif method == "held word" and source_cell in design.flops and not netlist.bits(source_cell, ["CE"]):
                    errors.append(f"held word {netlist.name(bit)} has no clock enable, so it changes in every "
                                  f"cycle of {source_domain} and is not held")
                if method == "held word" and entry and qualifiers and kind == "flop":
                    held.append((bit, source_domain, cell_name, domain, qualifiers))
        if reset:
            reset_marks = cones.union(reset)
            if any(mark[0] != domain and mark[1] != "synchronizer" for mark in reset_marks):
                if is_synchronizer:
                    for bit, source_domain, _, _ in cones.foreign_sources(reset, domain):
                        groups[(source_domain, domain, "reset synchronizer", bus(label))].add(label)
                else:
                    for bit, source_domain, _, _ in cones.foreign_sources(reset, domain):
                        errors.append(f"asynchronous reset of {label} in {domain} is released by "
                                      f"{netlist.name(bit)} of {source_domain} without a reset synchronizer")

    # SYNCHRONIZER SHAPE
    readers = design.readers
    for cell_name, sources in synchronizers:
        domain, q_bit, _, _ = design.flops[cell_name]
        label = netlist.name(q_bit)
        second = [reader for reader in readers[q_bit] if reader in design.chain and design.flops[reader][0] == domain]
        if not second:
            errors.append(f"synchronizer {label} in {domain} has no second stage")
        elif readers[q_bit] - set(second):
            others = ", ".join(sorted(readers[q_bit] - set(second)))
            errors.append(f"first synchronizer stage {label} in {domain} also feeds {others}")
        flops = {bit for bit, _, kind, _ in sources if kind != "pin"}
        if len(flops) > 1:
            errors.append(f"synchronizer {label} is fed by logic of {len(flops)} source registers, which can glitch")

    # TABLE ENTRIES
    for entry in entries:
        if entry["found"] == 0:
            errors.append(f"{entry['where']}: listed crossing not found in the netlist: {entry['text']}")
    design.held_words = held
    design.toggles = {design.chain_root[design.flops[cell_name][1]]: (cell_name, sources)
                      for cell_name, sources in synchronizers}
    return groups, errors, design, cones


def report(groups):
    # The eight receive clocks print as one group.
    by_pair = defaultdict(lambda: defaultdict(int))
    for (source, sink, method, signal), sinks in groups.items():
        by_pair[(bus(source), bus(sink))][(method, signal)] += len(sinks)
    for source, sink in sorted(by_pair):
        print(f"{source} -> {sink}")
        for (method, signal), count in sorted(by_pair[(source, sink)].items()):
            print(f"  {method:20s} {signal}  ({count} {'sink' if count == 1 else 'sinks'})")


# ROUTED REPORT

# nextpnr packs a carry cell and a distributed RAM into parts named after the cell.
PACKED_PART = re.compile(r"\$(CCU2_COMB[01]|DPRAM_COMB[0-3]|RAMW_SLICE)$")


class Routed:
    """Arrival times of a nextpnr report written with --detailed-timing-report.

    Every endpoint of a net is a register input, and its delay is the fastest
    and slowest arrival after the launching clock edge, clock to output, logic
    and routing included. An input reached from two clocks is listed twice, and
    the report does not say which entry belongs to which clock.
    """

    def __init__(self, path):
        try:
            with open(path) as handle:
                report = json.load(handle)
            timings = report["detailed_net_timings"]
            paths = report["critical_paths"]
            self.fmax = report["fmax"]
            self.delay = {}       # (driver cell, sink cell) -> (fast, slow)
            self.arrival = {}     # sink cell -> (fast, slow) over its inputs
            for net in timings:
                driver = PACKED_PART.sub("", net["driver"])
                for endpoint in net.get("endpoints", []):
                    sink = PACKED_PART.sub("", endpoint["cell"])
                    value = endpoint["delay"]
                    fast, slow = (float(value[0]), float(value[-1])) if isinstance(value, list) else (float(value),) * 2
                    for table, key in ((self.delay, (driver, sink)), (self.arrival, sink)):
                        old_fast, old_slow = table.get(key, (fast, slow))
                        table[key] = (min(fast, old_fast), max(slow, old_slow))
            steps = [step for critical in paths for step in critical["path"]]
            self.setup = max((float(step["delay"]) for step in steps if step["type"] == "setup"), default=0.0)
        except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
            raise CheckError(f"cannot read routed report {path}: {error}; "
                             "it must come from nextpnr --report with --detailed-timing-report")

    def period(self, domain):
        """Constrained period in ns of the clock that nextpnr names after the domain."""
        found = [name for name in self.fmax if name == domain or domain in name.split("$")]
        if len(found) != 1:
            raise CheckError(f"routed report has {len(found)} clocks named like {domain}"
                             + (f": {', '.join(found)}" if found else ""))
        return 1000.0 / float(self.fmax[found[0]]["constraint"])


# ROUTED SKEW

def gray_buses(netlist, design, cones):
    """First-stage synchronizer bits grouped by bus: name -> [(bit label, sink cell, source bit, source cell)]."""
    buses = defaultdict(list)
    for cell_name, (domain, q_bit, d_bits, _) in design.flops.items():
        if cell_name not in design.chain:
            continue
        sources = [item for item in cones.foreign_sources(d_bits, domain) if item[2] == "flop"]
        if len(sources) != 1:
            continue
        label = netlist.name(q_bit)
        buses[re.sub(r"\[\d+\]$", "", label)].append((label, cell_name, sources[0][0], sources[0][3]))
    return {name: bits for name, bits in buses.items() if len(bits) > 1}


def check_skew(routed, netlist, design, cones):
    errors, rows = [], []
    for name, bits in sorted(gray_buses(netlist, design, cones).items()):
        delays = []
        for label, sink, source_bit, source_cell in bits:
            if (source_cell, sink) not in routed.delay:
                errors.append(f"routed report has no direct net from {source_cell} to {sink} ({label})")
                continue
            delays.append(routed.delay[(source_cell, sink)])
        if not delays:
            continue
        low = min(fast for fast, _ in delays)
        high = max(slow for _, slow in delays)
        skew = high - low
        rows.append((name, len(bits), low, high, skew))
        if skew >= SOURCE_PERIOD_NS:
            errors.append(f"Gray bus {name} has a routed skew of {skew:.3f} ns, not below {SOURCE_PERIOD_NS} ns")
    if not rows and not errors:
        errors.append("no Gray bus found for the skew check")
    print("routed skew of the synchronized buses (ns)")
    for name, width, low, high, skew in rows:
        print(f"  {name:60s} {width:3d} bits  {low:6.3f} to {high:6.3f}  skew {skew:6.3f}")
    return errors


# ROUTED HELD WORDS

def check_held(routed, netlist, design):
    errors = []
    rows = {}                     # toggle -> [sinks, slowest word, its bound]
    for source_bit, source_domain, sink_cell, domain, qualifiers in design.held_words:
        name = netlist.name(source_bit)
        firsts = sorted({design.toggles[qualifier][0] for qualifier in qualifiers if qualifier in design.toggles
                         and any(item[1] == source_domain and item[2] == "flop"
                                 for item in design.toggles[qualifier][1])})
        if not firsts:
            errors.append(f"held word {name} into {sink_cell} has no toggle synchronizer from {source_domain}")
            continue
        missing = [cell for cell in [sink_cell] + firsts if cell not in routed.arrival]
        if missing:
            errors.append(f"held word {name} into {sink_cell} cannot be bounded: the routed report has no "
                          f"arrival at {', '.join(missing)}")
            continue

        # The word and its toggle leave their registers on one source edge. The first stage takes
        # the toggle at the earliest on the first destination edge after the toggle's arrival, the
        # second stage one period later, and the edge detect loads the word one period after that.
        # So the word's slowest arrival must lie below the toggle's fastest arrival plus two
        # destination periods, less the largest setup time of the report's critical paths. Clock to
        # output is in both arrivals and cancels. The report does not tell the clocks of an input
        # apart, so the slowest arrival at any input of the word's register is taken.
        toggle = min(routed.arrival[cell][0] for cell in firsts)
        word = routed.arrival[sink_cell][1]
        bound = toggle + 2 * routed.period(domain) - routed.setup

        row = rows.setdefault(" ".join(netlist.name(design.flops[cell][1]) for cell in firsts), [0, None, None])
        row[0] += 1
        if row[1] is None or word - bound > row[1] - row[2]:
            row[1], row[2] = word, bound
        if word >= bound:
            errors.append(f"held word {name} arrives at {sink_cell} after {word:.3f} ns, not below {bound:.3f} ns "
                          f"(toggle {toggle:.3f} ns plus two {domain} periods less {routed.setup:.3f} ns setup)")
    print("routed arrival of the held words against their toggles (ns)")
    for toggle, (count, word, bound) in sorted(rows.items()):
        print(f"  {toggle:60s} {count:4d} sinks  slowest {word:7.3f}  bound {bound:7.3f}")
    if not rows:
        print("  none")
    return errors


def run(args):
    netlist = Netlist(args.netlist, args.top)
    entries = read_table(args.crossings)
    groups, errors, design, cones = check(netlist, entries)
    report(groups)
    if args.routed:
        routed = Routed(args.routed)
        errors += check_skew(routed, netlist, design, cones)
        errors += check_held(routed, netlist, design)
    else:
        print("routed delays: not checked, no routed report given")
    errors = list(dict.fromkeys(errors))
    sys.stdout.flush()
    for error in errors:
        print(f"cdc_check: {error}", file=sys.stderr, flush=True)
    print(f"cdc_check: {sum(len(sinks) for sinks in groups.values())} crossing sinks, "
          f"{len(entries)} table entries, {len(errors)} errors")
    return verdict(len(errors), bool(args.routed))


def verdict(errors, routed):
    """The last line of every run, which the release gate reads."""
    if errors:
        print(f"cdc_check: failed, {errors} {'error' if errors == 1 else 'errors'}", flush=True)
        return 1
    print(f"cdc_check: {'passed with routed delays' if routed else 'passed on the netlist only'}", flush=True)
    return 0


# SELF-TEST
# Each case folder holds case.txt with the lines 'files', 'top', 'define',
# 'crossings', 'route' and 'expect'. Every case is synthesized here.

def self_test(folders, work):
    failures = 0
    for folder in folders:
        settings = defaultdict(list)
        for raw in open(os.path.join(folder, "case.txt")):
            line = raw.split("#", 1)[0].split()
            if line:
                settings[line[0]] += line[1:]
        name = os.path.basename(folder.rstrip("/"))
        out = os.path.join(work, name)
        os.makedirs(out, exist_ok=True)
        netlist = os.path.join(out, "netlist.json")
        defines = " ".join(f"-D{define}" for define in settings["define"])
        top = settings["top"][0]
        script = f"read_slang {defines} --top {top} {' '.join(settings['files'])}; " \
                 f"synth_ecp5 -nowidelut -top {top} -json {netlist}"
        if "empty" in settings["netlist"]:
            open(netlist, "w").close()
        elif subprocess.run(["yosys", "-q", "-l", os.path.join(out, "synth.log"), "-p", script]).returncode:
            print(f"FAIL {name}: synthesis failed")
            failures += 1
            continue
        command = [sys.executable, __file__, "--netlist", netlist, "--crossings", settings["crossings"][0]]
        if settings["route"]:
            routed = os.path.join(out, "report.json")
            # A case clock named like a clock of the image is timed at its constraint, and any other at 125 MHz.
            clocks = os.path.join(out, "clocks.py")
            with open(clocks, "w") as handle:
                for clock, frequency in IMAGE_CLOCKS.items():
                    handle.write(f"if {clock!r} in ctx.nets:\n    ctx.addClock({clock!r}, {frequency})\n")
            subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--out-of-context",
                            "--placer", "heap", "--seed", "1", "--freq", "125", "--pre-pack", clocks,
                            "--json", netlist, "--report", routed,
                            "--detailed-timing-report", "-l", os.path.join(out, "pnr.log"), "--quiet"],
                           check=False)
            if settings["route"][0] == "delay":
                routed = delay_one_bit(routed, float(settings["route"][1]), settings["route"][2], out)
            command += ["--routed", routed]
        result = subprocess.run(command, capture_output=True, text=True)
        expect = settings["expect"]
        output = result.stdout + result.stderr
        if expect[0] == "pass":
            good = result.returncode == 0
        else:
            good = result.returncode != 0 and " ".join(expect[1:]) in output
        print(f"{'PASS' if good else 'FAIL'} {name}: exit {result.returncode}, expected {' '.join(expect)}")
        if not good:
            print(output)
            failures += 1
    print(f"{len(folders) - failures} passed, {failures} failed")
    return 1 if failures else 0


def delay_one_bit(routed, extra, net_name, out):
    """A copy of the report with one net arriving later at its first endpoint, the bad input of the routed checks."""
    report = json.load(open(routed))
    nets = [net for net in report["detailed_net_timings"] if net_name in net["net"]]
    if not nets:
        raise CheckError(f"{routed} has no net named like {net_name} to delay")
    nets[0]["endpoints"][0]["delay"] = [value + extra for value in nets[0]["endpoints"][0]["delay"]]
    path = os.path.join(out, "report_delayed.json")
    json.dump(report, open(path, "w"))
    return path


def main():
    parser = argparse.ArgumentParser(description="Find every clock crossing in a synthesized netlist.")
    parser.add_argument("--netlist", help="yosys JSON after synth_ecp5")
    parser.add_argument("--top")
    parser.add_argument("--crossings", default="scripts/cdc_crossings.txt")
    parser.add_argument("--routed", help="nextpnr report written with --detailed-timing-report")
    parser.add_argument("--self-test", nargs="+", metavar="CASE", help="case folders to synthesize and check")
    parser.add_argument("--work", default="build/cdc")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args.self_test, args.work)
        if not args.netlist:
            raise CheckError("no netlist given")
        return run(args)
    except CheckError as error:
        sys.stdout.flush()
        print(f"cdc_check: {error}", file=sys.stderr, flush=True)
        return verdict(1, bool(args.routed))


if __name__ == "__main__":
    sys.exit(main())
