#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import defaultdict, deque

TOKEN = re.compile(r'[()]|"(?:[^"\\]|\\.)*"|(?:\\.|[^\s()"\\])+|\S', re.S)
UNESCAPE = re.compile(r"\\(.)", re.S)
EDGES = {"posedge", "negedge", "01", "10", "0z", "z1", "1z", "z0"}
UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
HEADER = {"SDFVERSION", "DESIGN", "DATE", "VENDOR", "PROGRAM", "VERSION", "VOLTAGE", "PROCESS", "TEMPERATURE"}
PAD_CELLS = {"TRELLIS_IO"}
PAD = "<input pad>"
UNTIMED = "<untimed>"


class SdfError(Exception):
    pass


def unescape(name):
    if "\\" not in name:
        return name
    if "\\\\" not in name:
        return name.replace("\\", "")
    return UNESCAPE.sub(lambda match: match.group(1), name)


# SDF READER

class Reader:
    def __init__(self, text):
        self.text = text
        self.tokens = TOKEN.findall(text)
        self.index = 0

    def fail(self, message):
        # Tokens carry no position, so the line is found again only on error.
        count = 0
        for match in TOKEN.finditer(self.text):
            count += 1
            if count >= self.index:
                raise SdfError(f"line {self.text.count(chr(10), 0, match.start()) + 1}: {message}")
        raise SdfError(message)

    def take(self):
        if self.index >= len(self.tokens):
            self.index = len(self.tokens)
            self.fail("unexpected end of file")
        token = self.tokens[self.index]
        self.index += 1
        if token in ('"', "\\"):
            self.fail(f"stray character {token!r}")
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            self.fail(f"expected {wanted!r}, found {token!r}")

    def keyword(self):
        self.expect("(")
        return self.take().upper()

    def rest(self):
        """Items of the list whose opening parenthesis and keyword were read."""
        tokens, index = self.tokens, self.index
        items, stack = [], []
        try:
            while True:
                token = tokens[index]
                index += 1
                if token == "(":
                    inner = []
                    items.append(inner)
                    stack.append(items)
                    items = inner
                elif token == ")":
                    if not stack:
                        self.index = index
                        return items
                    items = stack.pop()
                elif token in ('"', "\\"):
                    self.index = index
                    self.fail(f"stray character {token!r}")
                else:
                    items.append(token)
        except IndexError:
            self.index = len(tokens)
            self.fail("unexpected end of file")

    def end(self):
        if self.index != len(self.tokens):
            self.index += 1
            self.fail("text after the end of DELAYFILE")


class Design:
    def __init__(self):
        self.timescale = 1000.0  # SDF default of 1 ns when no TIMESCALE is given
        self.divider = "/"
        self.header = {}
        self.celltype = {}
        self.fanout = defaultdict(list)         # driver pin -> [(sink pin, min)]
        self.driver = {}                        # sink pin -> (driver pin, min, max)
        self.arcs = defaultdict(list)           # cell -> [(from port, to port, min, max)]
        self.checks = {}                        # (cell, data port, clock port) -> record
        self.counts = defaultdict(int)
        self.values = {}                        # delay text -> (min, max) in ps


def read_sdf(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SdfError(f"cannot read {path}: {error}")
    reader = Reader(text)
    design = Design()
    if reader.keyword() != "DELAYFILE":
        reader.fail("file does not begin with DELAYFILE")
    seen_cell = False
    while True:
        token = reader.take()
        if token == ")":
            break
        if token != "(":
            reader.fail(f"unexpected {token!r} in DELAYFILE")
        word = reader.take().upper()
        if word == "CELL":
            seen_cell = True
            read_cell(reader, design)
            continue
        if seen_cell:
            reader.fail(f"{word} after the first CELL")
        items = reader.rest()
        if word in HEADER:
            design.header[word] = " ".join(item for item in items if isinstance(item, str)).strip('"')
        elif word == "DIVIDER":
            if items not in (["/"], ["."]):
                reader.fail(f"DIVIDER {items} is not / or .")
            design.divider = items[0]
        elif word == "TIMESCALE":
            design.timescale = timescale(reader, items)
        else:
            reader.fail(f"unknown header entry {word}")
    reader.end()
    if design.header.get("SDFVERSION") not in ("3.0", "2.1", "2.0", "1.0"):
        raise SdfError(f"SDFVERSION {design.header.get('SDFVERSION')!r} is not supported")
    return design


def timescale(reader, items):
    text = "".join(items)
    match = re.fullmatch(r"(1|10|100|1\.0|10\.0|100\.0)\s*([munpf]?s)", text)
    if not match:
        reader.fail(f"TIMESCALE {text!r} not understood")
    return float(match.group(1)) * UNITS[match.group(2)]


def read_cell(reader, design):
    celltype = instance = None
    while True:
        token = reader.take()
        if token == ")":
            return
        if token != "(":
            reader.fail(f"unexpected {token!r} in CELL")
        word = reader.take().upper()
        if word == "CELLTYPE":
            items = reader.rest()
            if len(items) != 1 or not isinstance(items[0], str):
                reader.fail("CELLTYPE takes one name")
            celltype = items[0].strip('"')
        elif word == "INSTANCE":
            items = reader.rest()
            if len(items) > 1 or (items and not isinstance(items[0], str)):
                reader.fail("INSTANCE takes at most one name")
            instance = unescape(items[0]) if items else ""
            if instance == "*":
                reader.fail("wildcard INSTANCE is not supported")
            if celltype is None:
                reader.fail("INSTANCE before CELLTYPE")
            known = design.celltype.setdefault(instance, celltype)
            if known != celltype:
                reader.fail(f"instance {instance} given as {known} and as {celltype}")
        elif word == "DELAY":
            if instance is None:
                reader.fail("DELAY before INSTANCE")
            read_delay(reader, design, instance)
        elif word == "TIMINGCHECK":
            if instance is None:
                reader.fail("TIMINGCHECK before INSTANCE")
            read_checks(reader, design, instance)
        else:
            reader.fail(f"{word} in CELL is not supported")


def read_delay(reader, design, instance):
    while True:
        token = reader.take()
        if token == ")":
            return
        if token != "(":
            reader.fail(f"unexpected {token!r} in DELAY")
        word = reader.take().upper()
        if word != "ABSOLUTE":
            reader.fail(f"{word} delays are not supported, only ABSOLUTE")
        while True:
            token = reader.take()
            if token == ")":
                break
            if token != "(":
                reader.fail(f"unexpected {token!r} in ABSOLUTE")
            word = reader.take().upper()
            delay_entry(reader, design, instance, word, reader.rest())


def delay_entry(reader, design, instance, word, items):
    # A conditional path is timed as if its condition always held, which
    # keeps its smallest delay.
    if word == "COND":
        if not items or not isinstance(items[-1], list) or not items[-1] or items[-1][0].upper() != "IOPATH":
            reader.fail("COND without an IOPATH")
        design.counts["conditional IOPATH"] += 1
        word, items = "IOPATH", items[-1][1:]
    if word == "IOPATH":
        if len(items) < 3:
            reader.fail("IOPATH needs two ports and a delay")
        source, target = port_of(reader, items[0]), port_of(reader, items[1])
        low, high = delay_values(reader, design, items[2:], "IOPATH")
        design.arcs[instance].append((source, target, low, high))
        design.counts["IOPATH"] += 1
    elif word == "INTERCONNECT":
        if instance != "":
            reader.fail("INTERCONNECT inside a cell instance is not supported")
        if len(items) < 3 or not isinstance(items[0], str) or not isinstance(items[1], str):
            reader.fail("INTERCONNECT needs two pins and a delay")
        source, sink = pin_of(reader, design, items[0]), pin_of(reader, design, items[1])
        low, high = delay_values(reader, design, items[2:], "INTERCONNECT")
        known = design.driver.get(sink)
        if known and known[0] != source:
            reader.fail(f"{sink} has two drivers, {known[0]} and {source}")
        if known:
            low, high = min(low, known[1]), max(high, known[2])
            design.fanout[source] = [(pin, value) for pin, value in design.fanout[source] if pin != sink]
        design.driver[sink] = (source, low, high)
        design.fanout[source].append((sink, low))
        design.counts["INTERCONNECT"] += 1
    else:
        reader.fail(f"{word} delays are not supported")


def port_of(reader, item):
    if isinstance(item, list):
        if len(item) != 2 or item[0].lower() not in EDGES or not isinstance(item[1], str):
            reader.fail(f"port {item} not understood")
        item = item[1]
    return unescape(item)


def pin_of(reader, design, text):
    divider = design.divider
    cut = text.rfind(divider)
    while cut > 0 and text[cut - 1] == "\\":
        cut = text.rfind(divider, 0, cut - 1)
    if cut <= 0:
        reader.fail(f"pin {text} has no instance")
    return unescape(text[:cut]) + "/" + unescape(text[cut + 1:])


def delay_values(reader, design, values, what):
    """Smallest and largest value over every transition of a delay."""
    low = high = None
    for value in values:
        if not isinstance(value, list) or len(value) > 1 or (value and not isinstance(value[0], str)):
            reader.fail(f"{what} delay {value} not understood")
        if not value:
            continue
        numbers = design.values.get(value[0])
        if numbers is None:
            fields = value[0].split(":")
            if len(fields) == 1:
                fields = fields * 3
            if len(fields) != 3 or "" in fields:
                reader.fail(f"{what} delay ({value[0]}) is not a full min:typ:max triple")
            try:
                numbers = (float(fields[0]) * design.timescale, float(fields[2]) * design.timescale)
            except ValueError:
                reader.fail(f"{what} delay ({value[0]}) is not numeric")
            design.values[value[0]] = numbers
        low = numbers[0] if low is None else min(low, numbers[0])
        high = numbers[1] if high is None else max(high, numbers[1])
    if low is None:
        reader.fail(f"{what} has no delay value")
    return low, high


# TIMING CHECKS

def read_checks(reader, design, instance):
    while True:
        token = reader.take()
        if token == ")":
            return
        if token != "(":
            reader.fail(f"unexpected {token!r} in TIMINGCHECK")
        word = reader.take().upper()
        items = reader.rest()
        design.counts[word] += 1
        if word in ("SETUPHOLD", "RECREM"):
            if len(items) < 4:
                reader.fail(f"{word} needs two ports and two values")
            for extra in items[4:]:
                if not (isinstance(extra, list) and extra and extra[0].upper() in ("SCOND", "CCOND")):
                    reader.fail(f"{word} entry {extra} not understood")
            hold = items[3]
            values = [items[2]]
        elif word in ("HOLD", "REMOVAL"):
            if len(items) != 3:
                reader.fail(f"{word} needs two ports and one value")
            hold, values = items[2], []
        elif word in ("SETUP", "RECOVERY"):
            if len(items) != 3:
                reader.fail(f"{word} needs two ports and one value")
            hold, values = None, [items[2]]
        elif word in ("WIDTH", "PERIOD"):
            if len(items) != 2:
                reader.fail(f"{word} needs a port and one value")
            continue
        else:
            reader.fail(f"timing check {word} is not supported")
        data, data_edge, data_conditional = check_port(reader, items[0])
        clock, clock_edge, clock_conditional = check_port(reader, items[1])
        for value in values:
            delay_values(reader, design, [value], word)
        key = (instance, data, clock)
        record = design.checks.get(key)
        if record is None:
            record = design.checks[key] = {"hold": None, "kinds": set(), "edges": set(), "conditional": False}
        record["kinds"].add(word)
        record["edges"].add(clock_edge)
        record["conditional"] |= data_conditional or clock_conditional or len(items) > 4
        if hold is not None and hold != []:
            value = delay_values(reader, design, [hold], word)[1]
            record["hold"] = value if record["hold"] is None else max(record["hold"], value)


def check_port(reader, item):
    """Port, edge and whether a condition was given."""
    conditional = False
    if isinstance(item, list) and item and isinstance(item[0], str) and item[0].upper() == "COND":
        if len(item) < 3:
            reader.fail(f"COND {item} has no condition")
        conditional, item = True, item[-1]
    if isinstance(item, str):
        return unescape(item), None, conditional
    if len(item) == 2 and isinstance(item[0], str) and item[0].lower() in EDGES and isinstance(item[1], str):
        return unescape(item[1]), item[0].lower(), conditional
    reader.fail(f"timing check port {item} not understood")


# CLOCK DOMAINS

class Domain:
    def __init__(self, origin, origin_type):
        self.origin = origin        # pin where the clock enters the SDF: PLL output, pad or logic
        self.origin_type = origin_type
        self.buffers = set()        # global buffer outputs between origin and clock pins
        self.offset = (0.0, 0.0)    # origin to buffer output, min and max
        self.pins = 0
        self.earliest = None
        self.latest = 0.0

    @property
    def buffer(self):
        return next(iter(self.buffers)) if len(self.buffers) == 1 else None

    @property
    def name(self):
        # nextpnr calls a global buffer $gbuf$NET and a pad PORT$tr_io
        if self.buffer is not None:
            cell = self.buffer.rsplit("/", 1)[0]
            return re.sub(r"\$TRELLIS_IO_IN$", "", re.sub(r"^\$gbuf\$", "", cell))
        if self.origin_type in PAD_CELLS:
            return re.sub(r"\$tr_io$", "", self.origin.rsplit("/", 1)[0])
        return self.origin


def trace_clocks(design, clock_pins):
    """Domain of every clock pin and its clock arrival, min and max."""
    into = defaultdict(list)
    for cell, arcs in design.arcs.items():
        for source, target, low, high in arcs:
            into[cell + "/" + target].append((cell + "/" + source, low, high))

    upstream = {}

    def walk(output):
        # Back through cells with a single input arc (global buffers) to the
        # pin where the clock enters.
        chain, current = [], output
        while current not in upstream:
            arcs = into.get(current, [])
            if len(arcs) != 1:
                upstream[current] = (current, 0.0, 0.0)
                break
            source, arc_low, arc_high = arcs[0]
            driver = design.driver.get(source)
            if driver is None:
                upstream[current] = (source, arc_low, arc_high)
                break
            chain.append((current, arc_low + driver[1], arc_high + driver[2]))
            current = driver[0]
            if len(chain) > 64:
                raise SdfError(f"clock path through {output} does not end")
        for node, low, high in reversed(chain):
            origin, above_low, above_high = upstream[current]
            upstream[node] = (origin, low + above_low, high + above_high)
            current = node
        return upstream[output]

    domains, local = {}, {}
    undriven = 0
    for pin in clock_pins:
        driver = design.driver.get(pin)
        if driver is None:
            undriven += 1
            continue
        source, low, high = driver
        origin, offset_low, offset_high = walk(source)
        buffered = source != origin
        domain = domains.get(origin)
        if domain is None:
            domain = domains[origin] = Domain(origin, design.celltype.get(origin.rsplit("/", 1)[0]))
        domain.pins += 1
        if buffered:
            domain.buffers.add(source)
            domain.offset = (offset_low, offset_high)
        else:
            domain.buffers.add(None)
        local[pin] = (origin, buffered, low, high, offset_low, offset_high)

    # Clock arrival counts from the domain's buffer output, which every pin
    # of the domain shares, so the common path cancels. A domain whose pins
    # are not all behind one buffer counts from its origin instead.
    pin_clock = {}
    for pin, (origin, buffered, low, high, offset_low, offset_high) in local.items():
        domain = domains[origin]
        if domain.buffer is None:
            low, high = low + offset_low, high + offset_high
        domain.earliest = low if domain.earliest is None else min(domain.earliest, low)
        domain.latest = max(domain.latest, high)
        pin_clock[pin] = (origin, low, high)
    for domain in domains.values():
        if domain.buffer is None:
            domain.offset = (0.0, 0.0)
    return domains, pin_clock, undriven


# ARRIVAL TIMES

def propagate(design, clock_pins, pin_clock):
    successors = defaultdict(list)
    for source, sinks in design.fanout.items():
        for sink, low in sinks:
            if sink not in clock_pins:
                successors[source].append((sink, low))
    arrivals = {}
    launches = 0
    for cell, arcs in design.arcs.items():
        for source, target, low, high in arcs:
            source_pin, target_pin = cell + "/" + source, cell + "/" + target
            if source_pin in clock_pins:
                clock = pin_clock.get(source_pin)
                if clock is None:
                    continue
                origin, clock_low, _ = clock
                entry = arrivals.setdefault(target_pin, {})
                value = clock_low + low
                if origin not in entry or value < entry[origin][0]:
                    entry[origin] = (value, source_pin)
                launches += 1
            else:
                successors[source_pin].append((target_pin, low))

    indegree = defaultdict(int)
    for sinks in successors.values():
        for sink, _ in sinks:
            indegree[sink] += 1
    nodes = list(dict.fromkeys([*successors, *indegree]))
    for node in nodes:
        if indegree[node] == 0 and node not in arrivals:
            cell = node.rsplit("/", 1)[0]
            tag = PAD if design.celltype.get(cell) in PAD_CELLS else UNTIMED
            arrivals[node] = {tag: (0.0, None)}

    queue = deque(node for node in nodes if indegree[node] == 0)
    done = 0
    while queue:
        node = queue.popleft()
        done += 1
        here = arrivals.get(node)
        for sink, low in successors.get(node, ()):
            if here:
                there = arrivals.get(sink)
                if there is None:
                    arrivals[sink] = {tag: (value + low, node) for tag, (value, _) in here.items()}
                else:
                    for tag, (value, _) in here.items():
                        value += low
                        known = there.get(tag)
                        if known is None or value < known[0]:
                            there[tag] = (value, node)
            indegree[sink] -= 1
            if indegree[sink] == 0:
                queue.append(sink)
    if done != len(nodes):
        stuck = sorted(node for node in nodes if indegree[node] > 0)[:5]
        raise SdfError(f"combinational loop through {len(nodes) - done} pins, for example {', '.join(stuck)}")
    return arrivals, launches


def path_of(arrivals, pin, tag):
    pins = []
    while pin is not None:
        entry = arrivals.get(pin, {}).get(tag)
        pins.append((pin, entry[0] if entry else None))
        pin = entry[1] if entry else None
    return pins[::-1]


# SLACK

def names_clock(name, domain):
    return domain.name == name or domain.name.endswith("." + name)


def related_origins(design, domains, pairs):
    related = set()
    for pair in pairs:
        origins = []
        for name in pair.split(","):
            found = [origin for origin, domain in domains.items() if names_clock(name, domain)]
            if len(found) != 1:
                shown = ", ".join(domains[origin].name for origin in found)
                raise SdfError(f"related clock {name} matches {len(found)} domains {shown}")
            origins.append(found[0])
        if len(origins) != 2:
            raise SdfError(f"--related takes two clocks, not {pair}")
        cells = {origin.rsplit("/", 1)[0] for origin in origins}
        if len(cells) != 1 or design.celltype.get(cells.pop()) != "EHXPLLL":
            raise SdfError(f"related clocks {pair} do not come from the outputs of one PLL")
        related.add((origins[0], origins[1]))
        related.add((origins[1], origins[0]))
    return related


class Result:
    def __init__(self):
        self.pairs = defaultdict(lambda: {"count": 0, "failing": 0, "worst": None})
        self.untimed = []
        self.unclocked = 0
        self.no_hold = 0
        self.falling = 0
        self.conditional = 0
        self.undriven = 0
        self.by_celltype = defaultdict(int)
        self.listing = []


def slacks(design, domains, pin_clock, arrivals, related):
    result = Result()
    for (cell, data, clock), record in design.checks.items():
        if record["hold"] is None:
            result.no_hold += 1
            continue
        pin = cell + "/" + data
        capture = pin_clock.get(cell + "/" + clock)
        reached = arrivals.get(pin, {})
        if capture is None:
            result.unclocked += bool(reached)
            continue
        starts = [tag for tag in reached if tag != UNTIMED]
        if not starts:
            result.untimed.append(pin)
            continue
        capture_origin, _, capture_high = capture
        result.by_celltype[design.celltype[cell]] += 1
        result.falling += "negedge" in record["edges"]
        result.conditional += record["conditional"]
        for tag in starts:
            arrival = reached[tag][0]
            required = capture_high + record["hold"]
            if (tag, capture_origin) in related:
                arrival += domains[tag].offset[0]
                required += domains[capture_origin].offset[1]
            slack = arrival - required
            entry = result.pairs[(tag, capture_origin)]
            entry["count"] += 1
            entry["failing"] += slack < 0
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, pin, tag, record, cell + "/" + clock)
            result.listing.append((pin, tag, capture_origin, arrival, required, slack))
    return result


# REPORT

def report(arguments, design, domains, pin_clock, arrivals, related, result, launches, parsed):
    names = {origin: domain.name for origin, domain in domains.items()}
    names[PAD] = "input pads"
    pairs = result.pairs
    same = {key: entry for key, entry in pairs.items() if key[0] == key[1]}
    linked = {key: entry for key, entry in pairs.items() if key in related}
    pads = {key: entry for key, entry in pairs.items() if key[0] == PAD}
    crossing = {key: entry for key, entry in pairs.items()
                if key[0] != key[1] and key not in related and key[0] != PAD}

    failures = []
    for key, entry in sorted([*same.items(), *linked.items()]):
        slack, pin = entry["worst"][:2]
        if slack < 0:
            failures.append(f"negative hold slack {slack:.0f} ps at {pin} ({names[key[0]]} to {names[key[1]]}), "
                            f"{entry['failing']} endpoints negative")
    if not same:
        failures.append("no register endpoint is launched and captured by one clock"
                        + (f", and {result.undriven} clock pins have no driver" if result.undriven else ""))
    for name in arguments.require:
        if not any(names_clock(name, domains[key[0]]) for key in same):
            failures.append(f"required clock {name} has no same-domain hold endpoint")

    lines = []
    write = lines.append
    write(f"Hold check of {arguments.sdf}")
    program = f" from {design.header['PROGRAM']}" if "PROGRAM" in design.header else ""
    write(f"SDF {design.header.get('SDFVERSION')}{program}, {len(design.celltype)} cells, "
          f"{design.counts['INTERCONNECT']} INTERCONNECT, {design.counts['IOPATH']} IOPATH, parsed in {parsed:.1f} s")
    write("")

    # METHOD
    write("Method")
    write("- Arrival is the smallest delay of each IOPATH and INTERCONNECT, over rise and fall.")
    write("- The hold requirement is the largest value of the hold triple of each check, over both data edges.")
    write("- Launch and capture edges are taken to coincide, which is pessimistic for paths between edges "
          "of opposite sense.")
    write("- Conditional checks and paths are applied as if their condition always held.")
    largest = max((domain.latest for domain in domains.values() if domain.buffer is not None), default=0.0)
    write("- Clock arrival counts from each domain's global buffer output, so the path its pins share cancels.")
    if largest == 0:
        write("- The SDF gives every path from a global buffer to a clock pin zero delay, so clock skew is zero "
              "in this model.")
    else:
        write(f"- Paths from a global buffer to a clock pin take up to {largest:.0f} ps, with the smallest delay "
              "at launch and the largest at capture.")
    for domain in sorted(domains.values(), key=lambda domain: domain.name):
        if domain.buffer is None:
            write(f"- {domain.name} is not on one global buffer. Its clock arrival counts from {domain.origin}, "
                  "with the smallest delay at launch and the largest at capture.")
    for first, second in sorted(related):
        if names[first] < names[second]:
            write(f"- {names[first]} and {names[second]} are timed as related clocks. They come from one PLL, "
                  "and their rising edges are assumed aligned at its outputs, which the SDF cannot show.")
    write("")

    # DOMAINS
    write("Clock domains")
    write(f"{'domain':<28} {'clock pins':>10} {'clock arrival ps':>17}  source")
    for origin, domain in sorted(domains.items(), key=lambda item: item[1].name):
        via = f" via {domain.buffer.rsplit('/', 1)[0]}" if domain.buffer else " (no global buffer)"
        spread = f"{domain.earliest:.0f} to {domain.latest:.0f}"
        write(f"{domain.name:<28} {domain.pins:>10} {spread:>17}  {origin}{via}")
    if result.undriven:
        write(f"{'no driver in the SDF':<28} {result.undriven:>10}")
    write("")

    # PAIRS
    def ordered(group):
        return sorted(group.items(), key=lambda item: (item[1]["worst"][0], item[1]["worst"][1]))

    groups = (("Same-domain hold", same),
              ("Related clocks", linked),
              ("Asynchronous crossings, synchronized and not timed (slack if the edges coincided)", crossing),
              ("Input pads, not a result (external input delay taken as zero)", pads))
    for title, group in groups:
        write(title)
        if not group:
            write("  none")
        else:
            write(f"{'launch -> capture':<40} {'endpoints':>9} {'negative':>8} {'worst slack ps':>14}  worst endpoint")
        for key, entry in ordered(group):
            pair = f"{names[key[0]]} -> {names[key[1]]}"
            write(f"{pair:<40} {entry['count']:>9} {entry['failing']:>8} {entry['worst'][0]:>14.0f}  "
                  f"{entry['worst'][1]}")
        write("")
    summary = len(lines)

    # ENDPOINTS
    write("Endpoints")
    timed = sum(entry["count"] for entry in [*same.values(), *linked.values()])
    write(f"- timed in same-domain and related pairs: {timed}")
    for celltype, count in sorted(result.by_celltype.items()):
        write(f"- on {celltype} cells, from any start: {count}")
    write(f"- captured on a falling clock edge: {result.falling}")
    write(f"- with a conditional check, timed as unconditional: {result.conditional}")
    write(f"- reached only from constants or cells without delay arcs, not timed: {len(result.untimed)}")
    sources = defaultdict(int)
    for pin in result.untimed:
        sources[path_of(arrivals, pin, UNTIMED)[0][0]] += 1
    for source, count in sorted(sources.items(), key=lambda item: (-item[1], item[0]))[:8]:
        write(f"    {count} from {source} ({design.celltype.get(source.rsplit('/', 1)[0], 'no cell')})")
    write(f"- clock pin without a driver, not timed: {result.unclocked}")
    write(f"- checks without a hold value: {result.no_hold}")
    write(f"- clock-to-output arcs that launch paths: {launches}")
    write("")

    # PATHS
    write("Worst paths")
    for title, group in groups:
        for key, entry in ordered(group):
            slack, pin, tag, record, clock = entry["worst"]
            write(f"{names[key[0]]} -> {names[key[1]]}: slack {slack:.0f} ps")
            for node, arrival in path_of(arrivals, pin, tag):
                if arrival is None and node in pin_clock:
                    arrival = pin_clock[node][1]
                stamp = f"{arrival:8.0f}" if arrival is not None else f"{'':>8}"
                write(f"  {stamp}  {node} ({design.celltype.get(node.rsplit('/', 1)[0], 'no cell')})")
            write(f"  {'':>8}  hold {record['hold']:.0f} ps against {clock}, {'/'.join(sorted(record['kinds']))}")
            write("")

    if arguments.endpoints:
        with open(arguments.endpoints, "w") as handle:
            handle.write("endpoint launch capture arrival_ps required_ps slack_ps\n")
            for pin, tag, capture, arrival, required, slack in sorted(result.listing):
                handle.write(f"{pin} {names[tag]} {names[capture]} {arrival:.0f} {required:.0f} {slack:.0f}\n")
    return lines, summary, failures


def main():
    parser = argparse.ArgumentParser(description="Hold slack per clock domain from a routed SDF.")
    parser.add_argument("sdf")
    parser.add_argument("--report", metavar="FILE")
    parser.add_argument("--require", action="append", default=[], metavar="NAME",
                        help="clock that must have same-domain endpoints")
    parser.add_argument("--related", action="append", default=[], metavar="CLOCK,CLOCK",
                        help="two outputs of one PLL with aligned edges")
    parser.add_argument("--endpoints", metavar="FILE", help="every endpoint with its slack")
    arguments = parser.parse_args()

    started = time.time()
    try:
        design = read_sdf(arguments.sdf)
        parsed = time.time() - started
        if not design.driver:
            raise SdfError("no INTERCONNECT entries, so the connections between cells are unknown")
        clock_pins = {cell + "/" + clock for cell, _, clock in design.checks}
        for source, sinks in design.fanout.items():
            if design.celltype.get(source.rsplit("/", 1)[0]) == "DCCA":
                clock_pins.update(sink for sink, _ in sinks)
        domains, pin_clock, undriven = trace_clocks(design, clock_pins)
        arrivals, launches = propagate(design, clock_pins, pin_clock)
        related = related_origins(design, domains, arguments.related)
        result = slacks(design, domains, pin_clock, arrivals, related)
        result.undriven = undriven
        lines, summary, failures = report(arguments, design, domains, pin_clock, arrivals, related, result, launches,
                                          parsed)
    except SdfError as error:
        print(f"hold_check: {arguments.sdf}: {error}", file=sys.stderr)
        sys.exit(2)

    verdict = [f"Run time {time.time() - started:.1f} s", "hold met" if not failures else "hold failed"]
    verdict += [f"FAIL: {failure}" for failure in failures]
    # With a report file the terminal gets the tables and the verdict only.
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines + verdict) + "\n")
        lines = lines[:summary]
    print("\n".join(lines + verdict))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
