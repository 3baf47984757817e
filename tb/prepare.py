#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import struct
import subprocess
import sys
import zlib

START_LEAD = 8192
TAIL_CYCLES = 16384          # frames past the window that may still leave after STOP
PORTS = 8
SCRATCH_PORT = 0
SCRATCH_STREAM = 127

# Readable field masks of the stream table words, None for words not read back
STREAM_WORD_MASK = [0x3FFFFFFF, 0x7F, 0xFFFFFFFF, None, 0xFFFFFF, 0xFFFF, 0xFFFFFFFF,
                    0xFFFFFF, 0x7FF, None, None, None, None, None, None, None]


class CaseError(Exception):
    pass


def number(text, where):
    try:
        return int(text, 0)
    except ValueError:
        raise CaseError(f"{where}: not a number: {text}")


# CASE FILE

def read_case(path):
    case = {
        "start_ns": None, "mask": 0xFF, "run": None, "preset": 0,
        "ifg_extra": [0] * PORTS, "streams": {}, "directives": [],
        "rx_maps": [], "lines": [],
    }
    port = None
    stream = None
    with open(path) as handle:
        raw_lines = handle.read().split("\n")
    case["lines"] = raw_lines

    for number_of_line, raw in enumerate(raw_lines, 1):
        where = f"{path}:{number_of_line}"
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        key = words[0]

        if key == "tb":
            case["directives"].append((where, words[1:]))
        elif key == "start":
            case["start_ns"] = number(words[1], where)
            if len(words) >= 4 and words[2] == "ports":
                case["mask"] = number(words[3], where)
        elif key == "run":
            case["run"] = number(words[1], where)
        elif key == "rx" and len(words) == 6 and words[2] == "map":
            case["rx_maps"].append(tuple(number(w, where) for w in (words[1], words[3], words[4], words[5])))
        elif key == "cycle_preset":
            case["preset"] = number(words[1], where)
        elif key == "port":
            port = number(words[1], where)
        elif key == "ifg_extra":
            if port is None:
                raise CaseError(f"{where}: ifg_extra outside a port")
            case["ifg_extra"][port] = number(words[1], where)
        elif key == "stream":
            stream = {"port": number(words[1], where), "index": number(words[2], where),
                      "vlan": 0, "ipv6": 0, "l4": 0, "header": 0, "length_min": None, "enabled": 1}
        elif stream is not None and key == "headers":
            stream["ipv6"] = 1 if words[1] == "ipv6" else 0
            stream["vlan"] = number(words[3], where)
            stream["l4"] = {"none": 0, "udp": 1, "tcp": 2}[words[4]]
        elif stream is not None and key == "template":
            stream["header"] += sum(len(token) // 2 for token in words[1:])
        elif stream is not None and key == "length" and len(words) >= 3:
            stream["length_min"] = number(words[2], where)
        elif stream is not None and key == "disable":
            stream["enabled"] = 0
        elif stream is not None and key == "end":
            case["streams"][(stream["port"], stream["index"])] = stream
            stream = None

    if case["start_ns"] is None or case["run"] is None:
        raise CaseError(f"{path}: no start or run statement")
    return case


def scratch_copy(case, path, start_ns=None, run=None):
    lines = []
    for raw in case["lines"]:
        words = raw.split("#", 1)[0].split()
        if words and words[0] == "start" and start_ns is not None:
            words[1] = str(start_ns)
            raw = " ".join(words)
        if words and words[0] == "run" and run is not None:
            raw = f"run {run}"
        lines.append(raw)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# DIRECTIVES

def read_directives(case):
    settings = {"stall": 0, "bridge_errors": 0, "abandon": 0, "host_reset": 0,
                "second_start": 0, "reference": 0, "reset_kind": 0,
                "reset_at": 0, "restart_ns": 0, "start_reads": 0, "bus_top": 0, "tag_map_reads": 0, "drain": 0,
                "chain_from": None, "chain_to": 0,
                "switch": [], "phy": {}, "host": [], "expect": [], "receive": 0}
    for where, words in case["directives"]:
        if not words:
            raise CaseError(f"{where}: empty tb directive")
        name = words[0]
        if name == "stall" and len(words) == 2:
            settings["stall"] = number(words[1], where)
            if not 0 < settings["stall"] < 100:
                raise CaseError(f"{where}: stall percentage out of 1 to 99")
        elif name in ("bridge_errors", "abandon", "host_reset", "second_start", "reference",
                      "start_reads", "bus_top", "tag_map_reads") \
                and len(words) == 1:
            settings[name] = 1
        elif name == "drain" and len(words) == 2:
            settings["drain"] = number(words[1], where)
        elif name == "reset" and len(words) == 4 and words[1] == "tx_chain":
            first, last = number(words[2], where), number(words[3], where)
            if not 0 <= first < last:
                raise CaseError(f"{where}: rst_tx chain needs 0 <= FROM < TO")
            if first >= case["run"]:
                raise CaseError(f"{where}: rst_tx chain after the end of the run")
            if settings["chain_from"] is not None:
                raise CaseError(f"{where}: second rst_tx chain")
            settings["chain_from"], settings["chain_to"] = first, last
            settings["host"].append((first, "tx_chain", 0, last - first, 0))
            settings["receive"] = 1
        elif receive_directive(settings, where, words):
            pass
        elif name == "reset" and len(words) == 5 and words[1] in ("core", "tx") \
                and words[3] == "restart":
            settings["reset_kind"] = 1 if words[1] == "core" else 2
            settings["reset_at"] = number(words[2], where)
            settings["restart_ns"] = number(words[4], where)
            if settings["reset_at"] >= case["run"]:
                raise CaseError(f"{where}: reset after the end of the run")
        else:
            raise CaseError(f"{where}: unknown tb directive: {' '.join(words)}")
    if settings["reset_kind"] and settings["chain_from"] is not None:
        raise CaseError("a case takes either a reset with restart or an rst_tx chain")
    return settings


# RECEIVE DIRECTIVES
# Frames are counted per transmit port from 0 in the order in which they leave its pins.

ACTIONS = {"drop": 0, "fcs": 0, "rx_er": 1, "truncate": 1, "strip_vlan": 0, "reorder": 1,
           "duplicate": 1}
INJECTIONS = ("unsigned", "foreign", "unmapped", "future", "runt", "oversize", "no_sfd", "bad_ihl")


def check_port(value, where):
    if not 0 <= value < PORTS:
        raise CaseError(f"{where}: port {value} out of 0 to 7")
    return value


def receive_directive(settings, where, words):
    name = words[0]
    values = words[1:]
    if name == "route" and len(values) in (2, 4) and (len(values) == 2 or values[2] == "delay"):
        transmit, receiver = (check_port(number(v, where), where) for v in values[:2])
        delay = number(values[3], where) if len(values) == 4 else 0
        settings["switch"].append(f"route {transmit} {receiver} {delay}")
    elif name in ACTIONS and len(values) == 2 + ACTIONS[name]:
        transmit = check_port(number(values[0], where), where)
        frame = number(values[1], where)
        argument = number(values[2], where) if ACTIONS[name] else 0
        if name in ("reorder", "duplicate") and argument < frame:
            raise CaseError(f"{where}: {name} must name a later frame or the same one")
        settings["switch"].append(f"action {name} {transmit} {frame} {argument}")
    elif name == "phy" and len(values) == 5 and values[1] == "preamble" and values[3] == "gap":
        receiver = check_port(number(values[0], where), where)
        preamble, gap = number(values[2], where), number(values[4], where)
        if not 0 <= preamble <= 15 or gap < 1:
            raise CaseError(f"{where}: preamble out of 0 to 15 or gap below 1")
        settings["phy"][receiver] = (preamble, gap)
    elif name == "reset" and len(values) == 3 and values[0] == "rx":
        # The receiver's PHY holds its frames while the reset is requested and released
        port, at = check_port(number(values[1], where), where), number(values[2], where)
        settings["host"].append((at, "reset_rx", port, 0, 0))
        settings["switch"].append(("pause", port, at - 400, at + 1600))
    elif name == "clear" and len(values) == 2:
        # Frames reach the receiver well inside the clear or well outside it. The
        # clear runs about 2,060 cycles from its write, and the testbench sees
        # its end only at its next status read, so the frames inside it come
        # early in it.
        port, at = check_port(number(values[0], where), where), number(values[1], where)
        settings["host"].append((at, "clear", port, 0, 0))
        settings["switch"].append(("pause", port, at - 1200, at + 700))
        settings["switch"].append(("pause", port, at + 1100, at + 4500))
    elif name == "reset" and len(values) == 2 and values[0] == "host":
        settings["host"].append((number(values[1], where), "reset_host", 0, 0, 0))
    elif name == "pause" and len(values) == 3:
        settings["switch"].append(("pause", check_port(number(values[0], where), where),
                                   number(values[1], where), number(values[2], where)))
    elif name == "false_carrier" and len(values) == 2:
        settings["switch"].append(("carrier", check_port(number(values[0], where), where),
                                   number(values[1], where)))
    elif name == "signed" and len(values) in (6, 8) and (len(values) == 6 or values[6] == "every"):
        receiver = check_port(number(values[0], where), where)
        first, last, transmit, stream, latency = (number(v, where) for v in values[1:6])
        check_port(transmit, where)
        spacing = number(values[7], where) if len(values) == 8 else 0
        if not first < last or not 0 <= stream < 128 or not 0 <= latency < 2 ** 32:
            raise CaseError(f"{where}: signed needs FROM < TO, a stream of 0 to 127 and a latency of 32 bits")
        settings["switch"].append(("signed", receiver, first, last, 128 * transmit + stream, latency, spacing,
                                   where))
    elif name == "inject" and len(values) >= 3 and values[2] in INJECTIONS:
        receiver = check_port(number(values[0], where), where)
        extra = [number(v, where) for v in values[3:]]
        settings["switch"].append(("inject", receiver, number(values[1], where), values[2], extra, where))
    elif name == "map" and len(values) == 5:
        at, port, transmit, stream = (number(v, where) for v in values[:4])
        check_port(port, where)
        check_port(transmit, where)
        entry = 0 if values[4] == "none" else 0x80 | number(values[4], where)
        settings["host"].append((at, "map", port, 128 * transmit + stream, entry))
    elif name == "expect" and len(values) in (3, 5) and (len(values) == 3 or values[1] == "set"):
        check_port(number(values[0], where), where)
        if values[-1] != "nonzero":
            number(values[-1], where)
        settings["expect"].append(" ".join(values))
    elif name == "snapshot" and len(values) in (3, 4) and (len(values) == 3 or values[3] == "zero"):
        at, port, counter_set = (number(v, where) for v in values[:3])
        check_port(port, where)
        settings["host"].append((at, "snapshot", port, counter_set, 1 if len(values) == 4 else 0))
    else:
        return False
    settings["receive"] = 1
    return True


def fcs_bytes(data):
    return struct.pack("<I", zlib.crc32(bytes(data)))


def ipv4_frame(length, ethertype=0x0800, ihl=5, signature=None):
    # 14-byte Ethernet header, IPv4 and UDP with zero payload, signature at the end of the IP payload
    frame = bytearray(length - 4)
    frame[0:12] = bytes.fromhex("020000000001" "02000000000f")
    frame[12:14] = ethertype.to_bytes(2, "big")
    if ethertype == 0x0800:
        frame[14] = 0x40 | ihl
        frame[16:18] = (length - 4 - 14).to_bytes(2, "big")
        frame[22] = 64
        frame[23] = 17
        frame[26:30] = bytes([192, 168, 0, 9])
        frame[30:34] = bytes([192, 168, 0, 10])
        header = frame[14:34]
        total = sum(int.from_bytes(header[i:i + 2], "big") for i in range(0, 20, 2))
        while total >> 16:
            total = (total & 0xFFFF) + (total >> 16)
        frame[24:26] = (0xFFFF - total).to_bytes(2, "big")
        frame[34:36] = (1024).to_bytes(2, "big")
        frame[36:38] = (1280).to_bytes(2, "big")
        frame[38:40] = (length - 4 - 34).to_bytes(2, "big")
    if signature is not None:
        frame[length - 16:length - 4] = signature
    return bytes(frame) + fcs_bytes(frame)


def signature(tag, sequence, stamp):
    return struct.pack(">HHII", 0x5447, tag, sequence & 0xFFFFFFFF, stamp & 0xFFFFFFFF)


def injected_frame(kind, extra, at_ns, where):
    if kind == "unsigned":
        return ipv4_frame(64)
    if kind == "foreign":
        return ipv4_frame(64, ethertype=0x0806)
    if kind == "bad_ihl":
        return ipv4_frame(64, ihl=4, signature=signature(0, 0, at_ns))
    if kind == "runt":
        return ipv4_frame(63)
    if kind == "oversize":
        return ipv4_frame(1523)
    if kind == "no_sfd":
        return ipv4_frame(64)
    if len(extra) != 3:
        raise CaseError(f"{where}: inject {kind} takes TX_PORT STREAM SEQ")
    tag = 128 * extra[0] + extra[1]
    if kind == "unmapped":
        return ipv4_frame(64, signature=signature(tag, extra[2], at_ns))
    # A stamp 1 ms ahead of the receive time gives a latency near 2^32 ns
    return ipv4_frame(64, signature=signature(tag, extra[2], at_ns + 1000000))


def write_switch(directory, case, settings, start_cycle):
    # Receivers hold their frames around a reset of the core or transmit domain
    if settings["reset_kind"]:
        for item in list(settings["switch"]):
            if isinstance(item, str) and item.startswith("route "):
                receiver = int(item.split()[2])
                settings["switch"].append(("pause", receiver, settings["reset_at"] - 1500,
                                           settings["reset_at"] + 4000))
    lines = []
    for receiver in range(PORTS):
        preamble, gap = settings["phy"].get(receiver, (7, 12))
        lines.append(f"phy {receiver} {preamble} {gap}")
    sequences = {}
    for item in settings["switch"]:
        if isinstance(item, str):
            lines.append(item)
        elif item[0] == "signed":
            # 64-byte frames due back to back or every `spacing` cycles. A frame that waits
            # behind another, or meets a slow receive clock, shows a longer latency than
            # the one given, which the model takes from the log.
            _, receiver, first, last, tag, latency, spacing, where = item
            preamble, gap = settings["phy"].get(receiver, (7, 12))
            period = 64 + preamble + 1 + gap
            if spacing and spacing < period:
                raise CaseError(f"{where}: frames every {spacing} cycles overlap, {period} at the least")
            sequence = sequences.get((receiver, tag), 0)
            for at in range(start_cycle + first, start_cycle + last, spacing or period):
                stamp = 8 * (at + preamble + 1) - latency
                data = ipv4_frame(64, signature=signature(tag, sequence, stamp))
                lines.append(f"inject {receiver} {at} 0 {data.hex()}")
                sequence += 1
            sequences[(receiver, tag)] = sequence
        elif item[0] == "pause":
            lines.append(f"pause {item[1]} {start_cycle + item[2]} {start_cycle + item[3]}")
        elif item[0] == "carrier":
            lines.append(f"carrier {item[1]} {start_cycle + item[2]}")
        else:
            _, receiver, at, kind, extra, where = item
            data = injected_frame(kind, extra, 8 * (start_cycle + at), where)
            lines.append(f"inject {receiver} {start_cycle + at} {1 if kind == 'no_sfd' else 0} {data.hex()}")
    with open(os.path.join(directory, "switch.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))

    # Counter sets read at the end: every set that a map statement or a map write names
    if settings["receive"] or case["rx_maps"]:
        sets = {port: set() for port in range(PORTS)}
        for port, _, _, counter_set in case["rx_maps"]:
            sets[port].add(counter_set)
        for _, kind, port, first, second in settings["host"]:
            if kind == "map" and second & 0x80:
                sets[port].add(second & 0x7F)
            if kind == "snapshot":
                sets[port].add(first)
        with open(os.path.join(directory, "rx.txt"), "w") as handle:
            for port in range(PORTS):
                handle.write(" ".join(str(v) for v in [port, len(sets[port])] + sorted(sets[port])) + "\n")
    with open(os.path.join(directory, "expect.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in settings["expect"]))
    host = sorted(settings["host"])
    with open(os.path.join(directory, "host.txt"), "w") as handle:
        handle.write(f"{len(host)}\n")
        for at, kind, port, first, second in host:
            code = {"map": 0, "snapshot": 1, "reset_rx": 2, "reset_host": 3, "clear": 4, "tx_chain": 5}[kind]
            handle.write(f"{start_cycle + at} {code} {port} {first} {second}\n")


# MODEL

def run_model(model, command, path):
    result = subprocess.run([model, command, path], capture_output=True, text=True)
    if result.returncode != 0:
        raise CaseError(f"tgen_model {command} {path} failed ({result.returncode}): "
                        f"{result.stderr.strip()}")
    return result.stdout


def parse_image(text):
    writes = []
    for line_number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not all(re.fullmatch(r"(0x)?[0-9a-fA-F]+", f) for f in fields):
            raise CaseError(f"image line {line_number} not understood: {line!r}")
        writes.append((int(fields[0], 16), int(fields[1], 16)))
    return writes


def parse_frames(text):
    frames = []
    for line_number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if len(fields) != 7:
            raise CaseError(f"frames line {line_number} not understood")
        try:
            port, stream, seq, launch = (int(f) for f in fields[:4])
            stamp = int(fields[4], 16)
            length = int(fields[5])
            data = bytes.fromhex(fields[6])
        except ValueError:
            raise CaseError(f"frames line {line_number} not understood")
        if len(data) != length or not 0 <= port < PORTS:
            raise CaseError(f"frames line {line_number}: length or port wrong")
        frames.append((port, stream, seq, launch, stamp, data))
    return frames


def model_frames(model, case, directory, name, start_ns, run, tail):
    base = os.path.join(directory, f"{name}.cfg")
    scratch_copy(case, base, start_ns=start_ns, run=run)
    window = parse_frames(run_model(model, "frames", base))

    longer = os.path.join(directory, f"{name}_tail.cfg")
    scratch_copy(case, longer, start_ns=start_ns, run=run + tail)
    extended = parse_frames(run_model(model, "frames", longer))

    for port in range(PORTS):
        short = [f for f in window if f[0] == port]
        full = [f for f in extended if f[0] == port]
        if full[:len(short)] != short:
            raise CaseError(f"model frames of port {port} differ between run {run} and a longer run")
    return window, extended


def write_expect(directory, phase, window, extended, required_before):
    for port in range(PORTS):
        frames = [f for f in extended if f[0] == port]
        in_window = sum(1 for f in window if f[0] == port)
        required = in_window if required_before is None else \
            sum(1 for f in frames if f[3] < required_before)
        with open(os.path.join(directory, f"expect_{phase}_{port}.txt"), "w") as handle:
            handle.write(f"{len(frames)} {required} {in_window}\n")
            for _, stream, seq, launch, stamp, data in frames:
                handle.write(f"{stream} {seq} {launch} {stamp:08x} {len(data)}\n")
                handle.write(" ".join(f"{b:02x}" for b in data) + "\n")


# REGISTER TRAFFIC

def group_writes(writes):
    commands = []
    for address, data in writes:
        if commands and commands[-1][0] + len(commands[-1][1]) == address \
                and len(commands[-1][1]) < 16:
            commands[-1][1].append(data)
        else:
            commands.append((address, [data]))
    return commands


def readback_mask(address):
    window = address >> 20
    if window == 0:
        return None
    region = (address >> 16) & 0xF
    offset = address & 0xFFFF
    if region == 0:
        if 0x10 <= offset <= 0x13 or 0x20 <= offset <= 0x23:
            return 0xFFFFFFFF
        if offset == 0x24:
            return 0xFFFF
        return None
    if region == 1:
        return STREAM_WORD_MASK[offset & 0xF]
    if region in (2, 3):
        return 0xFFFFFFFF
    return None


def probe_words(writes):
    # Longest run of nonzero template words on a port, read while a reset ends
    best = []
    run = []
    for address, data in writes:
        if (address >> 16) & 0xF == 2 and data != 0 and (address >> 20) >= 1:
            if run and run[-1][0] + 1 == address and len(run) < 16:
                run.append((address, data))
            else:
                run = [(address, data)]
            if len(run) > len(best):
                best = list(run)
        else:
            run = []
    return best


def engine_bound(case, port):
    # 40 core cycles for headers of 48 bytes or less, else 5% under the shortest frame's time
    if not (case["mask"] >> port) & 1:
        return 0
    bounds = []
    for (p, index), s in case["streams"].items():
        if p != port or not s["enabled"]:
            continue
        if s["header"] <= 48:
            bounds.append(40)
        elif s["length_min"] is None:
            raise CaseError(f"stream {p} {index}: no length statement for the engine bound")
        else:
            bounds.append((19 * (s["length_min"] + 20) + 39) // 40)
    return max(bounds, default=0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("case")
    parser.add_argument("directory")
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    settings = read_directives(case)
    directory = arguments.directory
    os.makedirs(directory, exist_ok=True)

    writes = parse_image(run_model(arguments.model, "image", arguments.case))
    if len(writes) < 3 or [a for a, _ in writes[-3:]] != [0x000108, 0x000109, 0x00010A]:
        raise CaseError("image does not end with START_TIME_LO, START_TIME_HI and START")
    start_ns = (writes[-3][1] | writes[-2][1] << 32)
    if start_ns != case["start_ns"] or writes[-1][1] != case["mask"]:
        raise CaseError("start writes of the image differ from the start statement")
    start_cycle = (start_ns + 7) // 8

    # Load and readback
    with open(os.path.join(directory, "load.txt"), "w") as handle:
        commands = group_writes(writes[:-3])
        handle.write(f"{len(commands)}\n")
        for address, data in commands:
            handle.write(f"{address:06x} {len(data)} " + " ".join(f"{d:08x}" for d in data) + "\n")
    # Port registers, written again after a reset of the core or transmit domain
    registers = [(a, d) for a, d in writes[:-3] if a >> 20 and (a >> 16) & 0xF == 0]
    with open(os.path.join(directory, "reload.txt"), "w") as handle:
        commands = group_writes(registers)
        handle.write(f"{len(commands)}\n")
        for address, data in commands:
            handle.write(f"{address:06x} {len(data)} " + " ".join(f"{d:08x}" for d in data) + "\n")
    sample = [(a, d, readback_mask(a)) for a, d in writes[:-3]]
    sample = [(a, d, m) for a, d, m in sample if m is not None]
    stride = max(1, len(sample) // 64)
    sample = sample[::stride]
    with open(os.path.join(directory, "readback.txt"), "w") as handle:
        handle.write(f"{len(sample)}\n")
        for address, data, mask in sample:
            handle.write(f"{address:06x} {mask:08x} {data & mask:08x}\n")
    probe = probe_words(writes[:-3])
    with open(os.path.join(directory, "probe.txt"), "w") as handle:
        handle.write(f"{len(probe)}\n")
        for address, data in probe:
            handle.write(f"{address:06x} {data:08x}\n")

    # Expected frames
    # Released frames still leave after STOP, for longer than TAIL_CYCLES where
    # a large IFG_EXTRA spaces them, so a case can name its own drain time.
    tail = max(TAIL_CYCLES, settings["drain"])
    window, extended = model_frames(arguments.model, case, directory, "phase_1",
                                    case["start_ns"], case["run"], tail)
    plain = parse_frames(run_model(arguments.model, "frames", arguments.case))
    if plain != window:
        raise CaseError("model frames of the case and of its scratch copy differ")
    restart_cycle = 0
    if settings["reset_kind"]:
        # Frames that started before the reset was requested must all be seen
        write_expect(directory, 1, window, window,
                     start_cycle + settings["reset_at"] - 4)
        restart_cycle = (settings["restart_ns"] + 7) // 8
        window, extended = model_frames(arguments.model, case, directory, "phase_2",
                                        settings["restart_ns"], case["run"], tail)
        write_expect(directory, 2, window, extended, None)
    elif settings["chain_from"] is not None:
        # The chain stops every port, so no frame follows the window
        write_expect(directory, 1, window, window, start_cycle + settings["chain_from"] - 4)
    else:
        write_expect(directory, 1, window, extended, None)

    with open(os.path.join(directory, "streams.txt"), "w") as handle:
        handle.write(f"{len(case['streams'])}\n")
        for (port, index), s in sorted(case["streams"].items()):
            handle.write(f"{port} {index} {s['vlan']} {s['ipv6']} {s['l4']} {s['header']}\n")
    with open(os.path.join(directory, "ports.txt"), "w") as handle:
        for port in range(PORTS):
            enabled = sum(1 for (p, _), s in case["streams"].items() if p == port and s["enabled"])
            started = enabled if (case["mask"] >> port) & 1 else 0
            handle.write(f"{port} {case['ifg_extra'][port]} {engine_bound(case, port)} {started}\n")

    write_switch(directory, case, settings, start_cycle)
    shutil.copyfile(arguments.case, os.path.join(directory, "case.cfg"))

    # Simulation arguments
    last_cycle = (restart_cycle if settings["reset_kind"] else start_cycle) + max(case["run"], settings["chain_to"])
    options = {
        "dir": directory,
        "preset": case["preset"],
        "start_ns": start_ns,
        "start_cycle": start_cycle,
        "window_end": start_cycle + case["run"],
        "start_mask": case["mask"],
        "reset_kind": settings["reset_kind"],
        "reset_at": start_cycle + settings["reset_at"],
        "restart_ns": settings["restart_ns"],
        "restart_cycle": restart_cycle,
        "restart_window_end": restart_cycle + case["run"],
        "stall": settings["stall"],
        "bridge_errors": settings["bridge_errors"],
        "abandon": settings["abandon"],
        "host_reset": settings["host_reset"],
        "second_start": settings["second_start"],
        "reference": settings["reference"],
        "start_reads": settings["start_reads"],
        "tag_map_reads": settings["tag_map_reads"],
        "drain": settings["drain"],
        "receive": 1 if settings["receive"] or case["rx_maps"] else 0,
        "top": "bus" if settings["bus_top"] else "pins",
        "scratch_address": 0x100000 * (SCRATCH_PORT + 1) + 0x20000 + 32 * SCRATCH_STREAM,
        "cycle_limit": last_cycle + 3 * TAIL_CYCLES + settings["drain"],
    }
    with open(os.path.join(directory, "plusargs.txt"), "w") as handle:
        for key, value in options.items():
            handle.write(f"+{key}={value}\n")
    print(f"{case['preset']}_bus" if settings["bus_top"] else case["preset"])


if __name__ == "__main__":
    try:
        main()
    except (CaseError, OSError, KeyError, IndexError) as error:
        print(f"prepare: {error}", file=sys.stderr)
        sys.exit(1)
