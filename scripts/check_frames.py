#!/usr/bin/env python3
import argparse
import heapq
import sys
import zlib
from fractions import Fraction

SIG_MAGIC = 0x5447
OVERHEAD = 20
STAMP_OFFSET = 12
SEED_DEFAULT = (2, 8, 16, 128)
MASK32 = 0xFFFFFFFF


class ParseError(Exception):
    pass


# CONFIGURATION

class Modifier:
    def __init__(self, kind, offset, width):
        self.kind = kind
        self.offset = offset
        self.width = width
        self.step = 0
        self.count = 0
        self.range = 0
        self.values = []


class Stream:
    def __init__(self, port, number):
        self.port = port
        self.number = number
        self.enabled = True
        self.interval = None
        self.offset = 0
        self.length = ("fixed", 0, 0, 0)
        self.payload = ("pattern", 0)
        self.headers = None
        self.template = []
        self.modifiers = []


class Config:
    def __init__(self):
        self.start_ns = None
        self.mask = 0xFF
        self.run = None
        self.seeds = {p: list(SEED_DEFAULT) for p in range(8)}
        self.ifg_extra = {p: 0 for p in range(8)}
        self.streams = {}


def number(text):
    try:
        return int(text, 16) if text.lower().startswith("0x") else int(text, 10)
    except ValueError:
        raise ParseError("not a number: %r" % text)


def signed_number(text):
    return -number(text[1:]) if text.startswith("-") else number(text)


def keywords(tokens, names):
    if len(tokens) != 2 * len(names) or tokens[0::2] != list(names):
        raise ParseError("expected %s" % " ".join(n + " N" for n in names))
    return [number(v) for v in tokens[1::2]]


def parse_config(path):
    config = Config()
    current = None
    port = None
    with open(path) as f:
        lines = f.readlines()
    for line_number, raw in enumerate(lines, 1):
        tokens = raw.split("#", 1)[0].split()
        if not tokens:
            continue
        word, args = tokens[0], tokens[1:]
        try:
            if word == "tb":
                continue

            # top level
            if current is None:
                if word == "start":
                    config.start_ns = number(args[0])
                    if len(args) == 3 and args[1] == "ports":
                        config.mask = number(args[2])
                    elif len(args) != 1:
                        raise ParseError("bad start statement")
                elif word == "run" and len(args) == 1:
                    config.run = number(args[0])
                elif word == "cycle_preset" and len(args) == 1:
                    number(args[0])
                elif word == "port" and len(args) == 1:
                    port = number(args[0])
                elif word == "seed" and len(args) == 4 and port is not None:
                    config.seeds[port] = [number(a) for a in args]
                elif word == "ifg_extra" and len(args) == 1 and port is not None:
                    config.ifg_extra[port] = number(args[0])
                elif word == "stream" and len(args) == 2:
                    current = Stream(number(args[0]), number(args[1]))
                elif word == "rx":
                    pass   # receive statements leave the frames unchanged
                else:
                    raise ParseError("unknown statement")
                continue

            # inside a stream
            if word == "end" and not args:
                config.streams[(current.port, current.number)] = current
                current = None
            elif word == "interval" and len(args) == 1:
                current.interval = int(Fraction(args[0]) * 65536 + Fraction(1, 2))
            elif word == "offset" and len(args) == 1:
                current.offset = number(args[0])
            elif word == "length" and args[:1] == ["fixed"] and len(args) == 2:
                current.length = ("fixed", number(args[1]), number(args[1]), 0)
            elif word == "length" and args[:1] == ["stepped"] and len(args) == 4:
                current.length = ("stepped", number(args[1]), number(args[2]), number(args[3]))
            elif word == "length" and args[:1] == ["random"] and len(args) == 3:
                current.length = ("random", number(args[1]), number(args[2]), 0)
            elif word == "payload" and args[:1] == ["pattern"] and len(args) == 2:
                current.payload = ("pattern", number(args[1]))
            elif word == "payload" and args in (["increment"], ["prbs31"]):
                current.payload = (args[0], 0)
            elif word == "headers" and len(args) == 4 and args[0] in ("ipv4", "ipv6") and args[1] == "vlan" \
                    and args[3] in ("udp", "tcp", "none"):
                current.headers = (args[0], number(args[2]), args[3])
            elif word == "template":
                for pair in args:
                    if len(pair) != 2:
                        raise ParseError("template byte %r" % pair)
                    current.template.append(int(pair, 16))
            elif word == "counter":
                if len(args) != 8 or args[4] != "step":
                    raise ParseError("expected offset O width W step S count N")
                offset, width, count = keywords(args[:4] + args[6:], ["offset", "width", "count"])
                modifier = Modifier("counter", offset, width)
                modifier.step = signed_number(args[5])
                modifier.count = count
                current.modifiers.append(modifier)
            elif word == "random":
                if len(args) == 4:
                    offset, width = keywords(args, ["offset", "width"])
                    modifier = Modifier("random", offset, width)
                    modifier.range = 1 << width
                else:
                    offset, width, value_range = keywords(args, ["offset", "width", "range"])
                    modifier = Modifier("random", offset, width)
                    modifier.range = value_range
                current.modifiers.append(modifier)
            elif word == "list":
                if len(args) < 5 or args[4] != "values":
                    raise ParseError("list without values")
                offset, width = keywords(args[:4], ["offset", "width"])
                modifier = Modifier("list", offset, width)
                modifier.values = [number(v) for v in args[5:]]
                current.modifiers.append(modifier)
            elif word == "values" and current.modifiers and current.modifiers[-1].kind == "list":
                current.modifiers[-1].values += [number(v) for v in args]
            elif word == "disable" and not args:
                current.enabled = False
            else:
                raise ParseError("unknown statement")
        except (ParseError, IndexError, ValueError, ZeroDivisionError) as error:
            raise ParseError("%s:%d: %s" % (path, line_number, error))

    if current is not None:
        raise ParseError("%s: stream %d %d has no end" % (path, current.port, current.number))
    if config.start_ns is None or config.run is None:
        raise ParseError("%s: start or run missing" % path)
    for stream in config.streams.values():
        if stream.interval is None or stream.headers is None or not stream.template:
            raise ParseError("%s: stream %d %d lacks interval, headers or template"
                             % (path, stream.port, stream.number))
    return config


# GENERATORS

class Lfsr113:
    def __init__(self, seeds):
        self.z = list(seeds)

    def step(self):
        z1, z2, z3, z4 = self.z
        b = (((z1 << 6) ^ z1) & MASK32) >> 13
        z1 = (((z1 & 0xFFFFFFFE) << 18) & MASK32) ^ b
        b = (((z2 << 2) ^ z2) & MASK32) >> 27
        z2 = (((z2 & 0xFFFFFFF8) << 2) & MASK32) ^ b
        b = (((z3 << 13) ^ z3) & MASK32) >> 21
        z3 = (((z3 & 0xFFFFFFF0) << 7) & MASK32) ^ b
        b = (((z4 << 3) ^ z4) & MASK32) >> 12
        z4 = (((z4 & 0xFFFFFF80) << 13) & MASK32) ^ b
        self.z = [z1, z2, z3, z4]
        return z1 ^ z2 ^ z3 ^ z4

    def draw(self, bits):
        value = 0
        for k in range((bits + 31) // 32):
            value |= self.step() << (32 * k)
        return value & ((1 << bits) - 1)

    def ranged(self, value_range):
        bits = (value_range - 1).bit_length() + 16
        return (self.draw(bits) * value_range) >> bits


class Prbs31:
    def __init__(self):
        self.state = 0x7FFFFFFF

    def word(self):
        value = 0
        for _ in range(32):
            bit = ((self.state >> 30) ^ (self.state >> 27)) & 1
            self.state = ((self.state << 1) | bit) & 0x7FFFFFFF
            value = (value << 1) | bit
        return value


# CHECKSUMS

def ones_sum(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = 0
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | data[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def fcs_bytes(data):
    return (zlib.crc32(data) & MASK32).to_bytes(4, "little")


# EXPECTED SCHEDULE

def stream_length(stream, previous, generator):
    mode, low, high, step = stream.length
    if mode == "random":
        return low + generator.ranged(high - low + 1)
    if mode == "stepped" and previous is not None and previous + step <= high:
        return previous + step
    return low


def schedule(config, port, start):
    streams = [s for s in config.streams.values() if s.port == port and s.enabled]
    if not streams or not (config.mask >> port) & 1:
        return []
    heap = [(start + s.offset, s.number, (start + s.offset) << 16) for s in streams]
    heapq.heapify(heap)
    by_number = {s.number: s for s in streams}
    sequence = {s.number: 0 for s in streams}
    previous = {s.number: None for s in streams}
    wire_free = 0
    frames = []
    generator = Lfsr113(config.seeds[port])
    prbs = Prbs31()
    end = start + config.run
    while heap:
        due, stream_number, due_fixed = heapq.heappop(heap)
        stream = by_number[stream_number]
        launch = max(due, wire_free)
        if launch >= end:
            break

        # draws: length first, then random fields in offset order
        seq = sequence[stream_number]
        length = stream_length(stream, previous[stream_number], generator)
        previous[stream_number] = length
        draws = []
        for modifier in stream.modifiers:
            if modifier.kind == "random":
                if modifier.range == 1 << modifier.width:
                    draws.append(generator.draw(modifier.width))
                else:
                    draws.append(generator.ranged(modifier.range))

        # one PRBS-31 word per frame word holding payload
        words = {}
        if stream.payload[0] == "prbs31":
            for k in range(len(stream.template) // 4, (length - 16 + 3) // 4):
                words[k] = prbs.word()

        frames.append((stream, seq, launch, length, draws, words))
        wire_free = launch + length + OVERHEAD + config.ifg_extra[port]
        sequence[stream_number] = seq + 1
        due_fixed += stream.interval
        heapq.heappush(heap, (due_fixed >> 16, stream_number, due_fixed))
    return frames


# FRAME CHECK

def field_get(data, offset, width):
    whole = int.from_bytes(data, "big")
    return (whole >> (8 * len(data) - offset - width)) & ((1 << width) - 1)


def field_put(data, offset, width, value):
    total = 8 * len(data)
    whole = int.from_bytes(data, "big")
    shift = total - offset - width
    mask = ((1 << width) - 1) << shift
    whole = (whole & ~mask) | ((value << shift) & mask)
    return bytearray(whole.to_bytes(len(data), "big"))


def modifier_value(modifier, base, seq, draw):
    modulus = 1 << modifier.width
    if modifier.kind == "counter":
        step = modifier.step & MASK32
        if step >> 31:
            step -= 1 << 32
        index = seq if modifier.count == 0 else seq % modifier.count
        return (base + index * step) % modulus
    if modifier.kind == "list":
        return modifier.values[seq % len(modifier.values)] % modulus
    if modifier.range == modulus:
        return draw
    return (base + draw) % modulus


def l4_header_offset(stream):
    l3 = 14 + 4 * stream.headers[1]
    if stream.headers[0] == "ipv6":
        return l3, l3 + 40
    return l3, l3 + 4 * (stream.template[l3] & 0x0F)


def expected_header(stream, seq, draws):
    header = bytearray(stream.template)
    draw_index = 0
    for modifier in stream.modifiers:
        draw = 0
        if modifier.kind == "random":
            draw = draws[draw_index]
            draw_index += 1
        base = field_get(stream.template, modifier.offset, modifier.width)
        value = modifier_value(modifier, base, seq, draw)
        header = field_put(header, modifier.offset, modifier.width, value)
    return header


def check_frame(errors, where, stream, seq, launch, stamp, length, data, expected):
    ipv6 = stream.headers[0] == "ipv6"
    l4_kind = stream.headers[2]
    l3, l4 = l4_header_offset(stream)
    header_length = len(stream.template)
    want_stream, want_seq, want_launch, want_length, draws, words = expected

    def fail(what, got, want):
        errors.append("%s: %s is %s, expected %s" % (where, what, got, want))

    # identity and timing
    if stream is not want_stream or seq != want_seq:
        fail("stream and sequence", (stream.number, seq), (want_stream.number, want_seq))
        return
    if launch != want_launch:
        fail("launch", launch, want_launch)
    want_stamp = (8 * (launch + STAMP_OFFSET)) & MASK32
    if stamp != want_stamp:
        fail("stamp column", "%08x" % stamp, "%08x" % want_stamp)

    # length
    mode, low, high, _ = stream.length
    if len(data) != length:
        fail("byte count", len(data), length)
        return
    if not low <= length <= high:
        fail("length outside %s %d..%d" % (mode, low, high), length, "inside")
    if length != want_length:
        fail("length", length, want_length)
        return

    # FCS
    if data[-4:] != fcs_bytes(data[:-4]):
        fail("FCS", data[-4:].hex(), fcs_bytes(data[:-4]).hex())

    # template and modifiers
    header = expected_header(stream, seq, draws)
    skip = set()
    if ipv6:
        skip |= {l3 + 4, l3 + 5}
    else:
        skip |= {l3 + 2, l3 + 3, l3 + 10, l3 + 11}
    if l4_kind == "udp":
        skip |= {l4 + 4, l4 + 5, l4 + 6, l4 + 7}
    elif l4_kind == "tcp":
        skip |= {l4 + 16, l4 + 17}
    for i in range(header_length):
        if i not in skip and data[i] != header[i]:
            fail("header byte %d" % i, "%02x" % data[i], "%02x" % header[i])

    # length fields and checksums
    if ipv6:
        got = int.from_bytes(data[l3 + 4:l3 + 6], "big")
        if got != length - 4 - l3 - 40:
            fail("IPv6 payload length", got, length - 4 - l3 - 40)
    else:
        got = int.from_bytes(data[l3 + 2:l3 + 4], "big")
        if got != length - 4 - l3:
            fail("IPv4 total length", got, length - 4 - l3)
        ip_header = bytearray(data[l3:l4])
        ip_header[10:12] = b"\x00\x00"
        want = (~ones_sum(bytes(ip_header))) & 0xFFFF
        got = int.from_bytes(data[l3 + 10:l3 + 12], "big")
        if got != want:
            fail("IPv4 header checksum", "%04x" % got, "%04x" % want)
    if l4_kind != "none":
        l4_length = length - 4 - l4
        if l4_kind == "udp":
            got = int.from_bytes(data[l4 + 4:l4 + 6], "big")
            if got != l4_length:
                fail("UDP length", got, l4_length)
        position = l4 + (6 if l4_kind == "udp" else 16)
        segment = bytearray(data[l4:length - 4])
        segment[position - l4:position - l4 + 2] = b"\x00\x00"
        if ipv6:
            pseudo = data[l3 + 8:l3 + 40] + l4_length.to_bytes(4, "big") + bytes([0, 0, 0, data[l3 + 6]])
        else:
            pseudo = data[l3 + 12:l3 + 20] + bytes([0, data[l3 + 9]]) + l4_length.to_bytes(2, "big")
        want = (~ones_sum(bytes(pseudo) + bytes(segment))) & 0xFFFF
        if l4_kind == "udp" and want == 0:
            want = 0xFFFF
        got = int.from_bytes(data[position:position + 2], "big")
        if got != want:
            fail("%s checksum" % l4_kind.upper(), "%04x" % got, "%04x" % want)

    # payload
    kind, pattern = stream.payload
    for j in range(header_length, length - 16):
        if kind == "pattern":
            want = (pattern >> (24 - 8 * (j % 4))) & 0xFF
        elif kind == "increment":
            want = j % 256
        else:
            want = (words[j // 4] >> (24 - 8 * (j % 4))) & 0xFF
        if data[j] != want:
            fail("%s payload byte %d" % (kind, j), "%02x" % data[j], "%02x" % want)
            break

    # signature
    signature = data[length - 16:length - 4]
    tag = (stream.port << 7) | stream.number
    fields = [("magic", int.from_bytes(signature[0:2], "big"), SIG_MAGIC),
              ("tag", int.from_bytes(signature[2:4], "big"), tag),
              ("signature sequence", int.from_bytes(signature[4:8], "big"), seq),
              ("signature stamp", int.from_bytes(signature[8:12], "big"), want_stamp)]
    for name, got, want in fields:
        if got != want:
            fail(name, "%x" % got, "%x" % want)


def parse_frame_line(text):
    fields = text.split()
    if len(fields) != 7:
        raise ParseError("expected 7 fields, found %d" % len(fields))
    try:
        port, stream, seq, launch = (int(v, 10) for v in fields[:4])
        stamp = int(fields[4], 16)
        length = int(fields[5], 10)
        data = bytes.fromhex(fields[6])
    except ValueError as error:
        raise ParseError(str(error))
    if not 0 <= stamp <= MASK32 or min(port, stream, seq, launch) < 0:
        raise ParseError("field out of range")
    return port, stream, seq, launch, stamp, length, data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("frames", help="output of tgen_model frames, - for standard input")
    parser.add_argument("--show", type=int, default=20, help="mismatches printed")
    options = parser.parse_args()

    try:
        config = parse_config(options.config)
    except (OSError, ParseError) as error:
        print("check_frames: %s" % error, file=sys.stderr)
        return 2

    start = (config.start_ns + 7) // 8
    expected = {p: schedule(config, p, start) for p in range(8)}
    position = {p: 0 for p in range(8)}
    last = {p: None for p in range(8)}
    next_seq = {}
    errors = []
    checked = 0
    previous_port = -1

    source = sys.stdin if options.frames == "-" else open(options.frames)
    for line_number, text in enumerate(source, 1):
        if not text.strip():
            continue
        where = "%s:%d" % (options.frames, line_number)
        try:
            port, stream_number, seq, launch, stamp, length, data = parse_frame_line(text)
        except ParseError as error:
            print("check_frames: %s: cannot parse: %s" % (where, error), file=sys.stderr)
            return 2
        checked += 1

        # port order, stream and sequence continuity
        if port < previous_port or port > 7:
            errors.append("%s: port %d out of order or range" % (where, port))
            continue
        previous_port = port
        stream = config.streams.get((port, stream_number))
        if stream is None or not stream.enabled or not (config.mask >> port) & 1:
            errors.append("%s: port %d stream %d sends no frames" % (where, port, stream_number))
            continue
        if seq != next_seq.get((port, stream_number), 0):
            errors.append("%s: sequence %d of stream %d, expected %d"
                          % (where, seq, stream_number, next_seq.get((port, stream_number), 0)))
        next_seq[(port, stream_number)] = seq + 1

        # launch order and gap rule
        if launch < start + stream.offset or launch >= start + config.run:
            errors.append("%s: launch %d outside %d..%d" % (where, launch, start + stream.offset,
                                                            start + config.run - 1))
        if last[port] is not None:
            earliest = last[port][0] + last[port][1] + OVERHEAD + config.ifg_extra[port]
            if launch < earliest:
                errors.append("%s: launch %d before the wire is free at %d" % (where, launch, earliest))
        last[port] = (launch, length)

        if position[port] >= len(expected[port]):
            errors.append("%s: frame beyond the %d expected on port %d" % (where, len(expected[port]), port))
            continue
        check_frame(errors, where, stream, seq, launch, stamp, length, data,
                    expected[port][position[port]])
        position[port] += 1

    # missing frames
    for port in range(8):
        if position[port] < len(expected[port]):
            errors.append("port %d: %d frames listed, %d expected"
                          % (port, position[port], len(expected[port])))

    for error in errors[:options.show]:
        print(error)
    print("%d frames checked, %d mismatches" % (checked, len(errors)))
    return 1 if errors or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
