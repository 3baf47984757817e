#!/usr/bin/env python3
import argparse
import itertools
import os
import struct
import subprocess
import sys
import zlib

PORTS = 8
COUNTERS = ["RX_FRAMES", "RX_FCS_ERRORS", "RX_RUNTS", "RX_OVERSIZE", "RX_ER_FRAMES", "RX_DROPPED",
            "RX_UNSIGNED", "RX_UNMAPPED", "RX_OUTSIDE_WINDOW"]
SET_FIELDS = ["frames", "bytes", "lost", "late", "duplicates", "latency_min", "latency_max",
              "latency_sum", "next_seq", "seq_window"]
COUNTS = ["frames", "bytes", "lost", "late", "duplicates", "latency_sum"]
EMPTY_SET = {"frames": 0, "bytes": 0, "lost": 0, "late": 0, "duplicates": 0,
             "latency_min": 0xFFFFFFFF, "latency_max": 0, "latency_sum": 0, "next_seq": 0,
             "seq_window": 0}
WIDTH = {"frames": 40, "bytes": 48, "lost": 32, "late": 32, "duplicates": 24, "latency_min": 32,
         "latency_max": 32, "latency_sum": 56, "next_seq": 32, "seq_window": 32}
LOOKUP_GUARD = 400           # cycles from the end of a frame on the pins to its tag lookup, at most (about 200 by the receive path's latencies)
SPLIT_LIMIT = 4096           # model runs tried for the frames around tag map writes


class CompareError(Exception):
    pass


# TESTBENCH FILES

def set_words(words):
    value = [int(w, 16) for w in words]
    if len(value) != 13:
        raise CompareError("a counter set needs 13 words")
    return {"frames": value[0] | (value[1] & 0xFF) << 32, "bytes": value[2] | (value[3] & 0xFFFF) << 32,
            "lost": value[4], "late": value[5], "duplicates": value[6] & 0xFFFFFF,
            "latency_min": value[7], "latency_max": value[8],
            "latency_sum": value[9] | (value[10] & 0xFFFFFF) << 32, "next_seq": value[11],
            "seq_window": value[12]}


def read_counters(path):
    counters, sets, problems = {}, {}, []
    if not os.path.exists(path):
        raise CompareError(f"{os.path.basename(path)} missing, the testbench did not read the counters")
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "unreadable":
            problems.append(f"{' '.join(words[1:])} could not be read")
        elif words[0] == "counters" and len(words) == 2 + len(COUNTERS):
            counters[int(words[1])] = [int(w, 16) for w in words[2:]]
        elif words[0] == "set" and len(words) == 16:
            sets[(int(words[1]), int(words[2]))] = set_words(words[3:])
        else:
            raise CompareError(f"{os.path.basename(path)} line {number} not understood")
    return counters, sets, problems


def read_snapshots(path):
    snapshots, problems = [], []
    if not os.path.exists(path):
        return snapshots, problems
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "unreadable":
            problems.append(f"{' '.join(words[1:])} could not be read")
        elif words[0] == "snapshot" and len(words) == 18:
            snapshots.append((int(words[1]), int(words[2]), int(words[3]), int(words[4]),
                              set_words(words[5:])))
        else:
            raise CompareError(f"rx_snapshots.txt line {number} not understood")
    return snapshots, problems


def read_map_writes(path):
    writes = []
    if os.path.exists(path):
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if len(words) != 6:
                raise CompareError(f"map_writes.txt line {number} not understood")
            if words[5] == "done":
                writes.append(tuple(int(w) for w in words[:5]))
    return writes


# MODEL OUTPUT

def parse_model(text):
    # "PORT NAME VALUE" and "PORT set SET frames F ... seq_window W", the window in hexadecimal
    counters = {p: {} for p in range(PORTS)}
    sets = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        try:
            port = int(words[0])
            if not 0 <= port < PORTS:
                raise ValueError
            if len(words) == 3 and words[1] in COUNTERS:
                counters[port][words[1]] = int(words[2])
            elif len(words) == 3 + 2 * len(SET_FIELDS) and words[1] == "set" and \
                    words[3::2] == SET_FIELDS:
                fields = {}
                for key, value in zip(words[3::2], words[4::2]):
                    fields[key] = int(value, 16 if key == "seq_window" else 10) & ((1 << WIDTH[key]) - 1)
                sets[(port, int(words[2]))] = fields
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CompareError(f"model output line {number} not understood: {line!r}")
    for port in range(PORTS):
        missing = [name for name in COUNTERS if name not in counters[port]]
        if missing:
            raise CompareError(f"model output lacks {', '.join(missing)} of port {port}")
    return counters, sets


def run_model(model, config, log):
    try:
        result = subprocess.run([model, "receive", config, log], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CompareError(f"tgen_model receive could not run: {error}")
    if result.returncode != 0:
        raise CompareError(f"tgen_model receive failed ({result.returncode}): {result.stderr.strip()}")
    return parse_model(result.stdout)


# TAG MAP WRITES
# A frame uses the tag map entry that the counter unit reads for it. The testbench knows
# when a write was sent and answered but not when each frame's event reaches the counter
# unit, so the frames of that tag between the two bounds are tried at every split. The
# frames after the split are given a spare tag mapped as the new entry.

def signature_offset(frame):
    at = 12
    for _ in range(2):
        if frame[at:at + 2] in (b"\x81\x00", b"\x88\xa8"):
            at += 4
    ethertype = frame[at:at + 2]
    l3 = at + 2
    if ethertype == b"\x08\x00" and len(frame) >= l3 + 20:
        end = l3 + int.from_bytes(frame[l3 + 2:l3 + 4], "big")
        header_end = l3 + 4 * (frame[l3] & 0xF)
    elif ethertype == b"\x86\xdd" and len(frame) >= l3 + 40:
        end = l3 + 40 + int.from_bytes(frame[l3 + 4:l3 + 6], "big")
        header_end = l3 + 40
    else:
        return None
    if end > len(frame) - 4 or end - 12 < header_end:
        return None
    return end - 12


def frame_tag(frame):
    at = signature_offset(frame)
    if at is None or frame[at:at + 2] != b"\x54\x47" or frame[at + 2] & 0xFC:
        return None
    return int.from_bytes(frame[at + 2:at + 4], "big")


def retag(frame, tag):
    at = signature_offset(frame)
    body = bytearray(frame[:-4])
    body[at + 2:at + 4] = tag.to_bytes(2, "big")
    return bytes(body) + struct.pack("<I", zlib.crc32(bytes(body)))


def read_log(path):
    entries = []
    if not os.path.exists(path):
        raise CompareError("receive.log missing")
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 4:
            raise CompareError(f"receive.log line {number} not understood")
        data = b"" if words[3] == "-" else bytes.fromhex(words[3])
        entries.append([int(words[0]), int(words[1]), words[2], data])
    return entries


def derived_inputs(directory, config_text, entries, writes, used_tags):
    # One (config, log) pair for every split of the frames that meet a write
    if not writes:
        yield config_text, entries, "no tag map write"
        return
    spare = [t for t in range(1023, -1, -1) if t not in used_tags]
    choices = []
    for index, (port, tag, value, sent, answered) in enumerate(writes):
        good = lambda e: e[0] == port and e[2] == "-" and len(e[3]) >= 64 and \
            zlib.crc32(e[3][:-4]) == struct.unpack("<I", e[3][-4:])[0] and frame_tag(e[3]) == tag
        frames = [i for i, e in enumerate(entries) if good(e)]
        ends = [entries[i][1] + len(entries[i][3]) for i in frames]
        first = sum(1 for end in ends if end + LOOKUP_GUARD < sent)
        last = sum(1 for end in ends if end <= answered)
        choices.append([(index, frames, split) for split in range(first, last + 1)])
    combinations = list(itertools.product(*choices))
    if len(combinations) > SPLIT_LIMIT:
        raise CompareError(f"{len(combinations)} ways to split the frames around the tag map writes, "
                           f"more than {SPLIT_LIMIT}")
    for combination in combinations:
        log = [list(e) for e in entries]
        config = config_text
        text = []
        # Later writes of the same tag apply on top of earlier ones
        for index, frames, split in combination:
            port, tag, value, _, _ = writes[index]
            new_tag = spare[index]
            for i in frames[split:]:
                log[i][3] = retag(log[i][3], new_tag)
            if value & 0x80:
                config += f"\nrx {port} map {new_tag >> 7} {new_tag & 0x7F} {value & 0x7F}\n"
            text.append(f"write {index}: {split} of {len(frames)} frames before it")
        yield config, log, ", ".join(text)


# CLEARS
# RX_CLEAR empties the counters and the sets, and a good frame whose event reaches the
# counter unit while the clear runs counts in RX_DROPPED. The switch holds the receiver's
# frames near both ends of the clear, so every frame falls clearly before, inside or after it.

def read_clears(path):
    clears = []
    if os.path.exists(path):
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if len(words) != 5:
                raise CompareError(f"clears.txt line {number} not understood")
            clears.append(tuple(int(w) for w in words))
    return clears


def apply_clears(entries, clears):
    for port, sent, answered, running_seen, idle_answered in clears:
        if running_seen < 0 or idle_answered < 0:
            raise CompareError(f"the clear of port {port} was not seen running and ending")
        kept = []
        for entry in entries:
            if entry[0] != port:
                kept.append(entry)
                continue
            end = entry[1] + len(entry[3])
            if end + LOOKUP_GUARD < sent:
                continue
            if answered < end and end + LOOKUP_GUARD < running_seen:
                flags = [] if entry[2] == "-" else entry[2].split(",")
                entry = [entry[0], entry[1], ",".join(flags + ["clear"]), entry[3]]
            elif end <= idle_answered:
                raise CompareError(f"frame of port {port} ending in cycle {end} may meet either end of the clear "
                                   f"sent in cycle {sent}")
            kept.append(entry)
        entries = kept
    return entries


def write_log(path, entries):
    with open(path, "w") as handle:
        for port, cycle, flags, data in entries:
            handle.write(f"{port} {cycle} {flags} {data.hex() if data else '-'}\n")


def mapped_tags(config_text):
    tags = set()
    for line in config_text.splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) == 6 and words[0] == "rx" and words[2] == "map":
            tags.add(128 * int(words[3], 0) + int(words[4], 0))
        if len(words) >= 3 and words[0] == "stream":
            tags.add(128 * int(words[1], 0) + int(words[2], 0))
    return tags


# COMPARISON

def after_clears(snapshots, clears):
    # Snapshots before the last clear of their port no longer carry counts
    last_clear = {}
    for port, sent, *_ in clears:
        last_clear[port] = max(last_clear.get(port, -1), sent)
    return [s for s in snapshots if s[3] > last_clear.get(s[0], -1)]


def compare(expected_counters, expected_sets, counters, sets, snapshots):
    errors = []
    for port in range(PORTS):
        if port not in counters:
            errors.append(f"port {port}: counters not read")
            continue
        for name, value in zip(COUNTERS, counters[port]):
            if value != expected_counters[port][name]:
                errors.append(f"port {port} {name} reads {value}, model {expected_counters[port][name]}")

    zeroed = {}
    for port, counter_set, zero, _, fields in snapshots:
        if zero:
            total = zeroed.setdefault((port, counter_set), {k: 0 for k in COUNTS} |
                                      {"latency_min": 0xFFFFFFFF, "latency_max": 0, "count": 0})
            for key in COUNTS:
                total[key] = (total[key] + fields[key]) & ((1 << WIDTH[key]) - 1)
            if fields["frames"]:
                total["latency_min"] = min(total["latency_min"], fields["latency_min"])
                total["latency_max"] = max(total["latency_max"], fields["latency_max"])

    for key in sorted(set(expected_sets) | set(sets)):
        port, counter_set = key
        if key not in sets:
            errors.append(f"port {port} set {counter_set}: listed by the model but not read")
            continue
        expected = expected_sets.get(key, EMPTY_SET)
        read = dict(sets[key])
        earlier = zeroed.get(key)
        if earlier:
            for name in COUNTS:
                read[name] = (read[name] + earlier[name]) & ((1 << WIDTH[name]) - 1)
            if earlier["frames"]:
                read["latency_min"] = min(read["latency_min"], earlier["latency_min"])
                read["latency_max"] = max(read["latency_max"], earlier["latency_max"])
        for name in SET_FIELDS:
            if read[name] != expected[name]:
                errors.append(f"port {port} set {counter_set} {name} reads {read[name]}"
                              f"{' with the zeroed snapshots' if earlier else ''}, model {expected[name]}")
    return errors


def snapshot_checks(snapshots, sets, clears):
    # Each copy is whole: lengths and latencies of its frames bound its sums
    errors = []
    last = {}
    events = sorted([(s[3], 0, s) for s in snapshots] + [(c[1], 1, c) for c in clears], key=lambda e: e[:2])
    for _, is_clear, item in events:
        if is_clear:
            last = {key: value for key, value in last.items() if key[0] != item[0]}
            continue
        port, counter_set, zero, cycle, fields = item
        frames = fields["frames"]
        where = f"snapshot of port {port} set {counter_set} at cycle {cycle}"
        if frames:
            if not 64 * frames <= fields["bytes"] <= 1522 * frames:
                errors.append(f"{where}: {fields['bytes']} bytes in {frames} frames")
            if not frames * fields["latency_min"] <= fields["latency_sum"] <= frames * fields["latency_max"]:
                errors.append(f"{where}: latency sum {fields['latency_sum']} outside {frames} x min and max")
        previous = last.get((port, counter_set))
        if previous is not None and frames < previous:
            errors.append(f"{where}: {frames} frames, {previous} in the copy before")
        last[(port, counter_set)] = 0 if zero else frames
    for key, frames in last.items():
        if key in sets and sets[key]["frames"] < frames:
            errors.append(f"port {key[0]} set {key[1]}: {sets[key]['frames']} frames at the end, "
                          f"{frames} in a copy before")
    return errors


def expectation_checks(path, expected_counters, expected_sets, counters, sets):
    # Values the case itself names, for the model and the reading alike
    errors = []
    if not os.path.exists(path):
        return errors
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        port = int(words[0])
        if len(words) == 3 and words[1] in COUNTERS:
            index = COUNTERS.index(words[1])
            values = [("model", expected_counters[port][words[1]]),
                      ("reading", counters[port][index] if port in counters else None)]
            name = f"port {port} {words[1]}"
        elif len(words) == 5 and words[1] == "set" and words[3] in SET_FIELDS:
            key = (port, int(words[2]))
            values = [("model", expected_sets.get(key, EMPTY_SET)[words[3]]),
                      ("reading", sets[key][words[3]] if key in sets else None)]
            name = f"port {port} set {words[2]} {words[3]}"
        else:
            raise CompareError(f"expect.txt line {number} not understood")
        for source, value in values:
            wanted = words[-1]
            if value is None or (wanted == "nonzero" and value == 0) or \
                    (wanted != "nonzero" and value != int(wanted, 0) & 0xFFFFFFFFFFFFFF):
                errors.append(f"{name}: {source} {value}, the case expects {wanted}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("directory")
    arguments = parser.parse_args()
    directory = arguments.directory

    counters, sets, problems = read_counters(os.path.join(directory, "rx_counters.txt"))
    snapshots, more = read_snapshots(os.path.join(directory, "rx_snapshots.txt"))
    problems += more
    if problems:
        raise CompareError("; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else ""))
    config_text = open(os.path.join(directory, "case.cfg")).read()
    entries = read_log(os.path.join(directory, "receive.log"))
    writes = read_map_writes(os.path.join(directory, "map_writes.txt"))
    clears = read_clears(os.path.join(directory, "clears.txt"))
    entries = apply_clears(entries, clears)
    errors = snapshot_checks(snapshots, sets, clears)
    snapshots = after_clears(snapshots, clears)

    best = None
    for config, log, description in derived_inputs(directory, config_text, entries, writes,
                                                   mapped_tags(config_text)):
        config_path = os.path.join(directory, "receive_model.cfg")
        log_path = os.path.join(directory, "receive_model.log")
        with open(config_path, "w") as handle:
            handle.write(config)
        write_log(log_path, log)
        expected_counters, expected_sets = run_model(arguments.model, config_path, log_path)
        found = compare(expected_counters, expected_sets, counters, sets, snapshots)
        found += expectation_checks(os.path.join(directory, "expect.txt"), expected_counters,
                                    expected_sets, counters, sets)
        if best is None or len(found) < len(best[0]):
            best = (found, description)
        if not found:
            break
    errors += best[0]
    for error in errors[:20]:
        print(f"ERROR {error}")
    lines = len(entries)
    if errors:
        print(f"RXCHECK FAIL {len(errors)} differences over {lines} received frames ({best[1]})")
        return 1
    print(f"RXCHECK PASS {lines} received frames, {len(sets)} counter sets ({best[1]})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CompareError, OSError, ValueError) as error:
        print(f"RXCHECK FAIL {error}")
        sys.exit(1)
