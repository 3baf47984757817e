#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# EDITS OF A SCRATCH COPY

def edit_expect(port, frame, field, change=None, phase=1):
    # field: 0 stream, 1 seq, 2 launch, 3 stamp, 4 length, or "byte N"
    def apply(directory):
        path = os.path.join(directory, f"expect_{phase}_{port}.txt")
        lines = open(path).read().split("\n")
        header = 1 + 2 * frame
        if isinstance(field, int):
            words = lines[header].split()
            words[field] = change(words[field])
            lines[header] = " ".join(words)
        else:
            data = lines[header + 1].split()
            index = int(field.split()[1])
            data[index] = f"{int(data[index], 16) ^ 0x01:02x}"
            lines[header + 1] = " ".join(data)
        open(path, "w").write("\n".join(lines))
    return apply


def edit_length(port, frame, extra):
    # The expected frame grows by `extra` zero bytes, so that the file still parses
    def apply(directory):
        path = os.path.join(directory, f"expect_1_{port}.txt")
        lines = open(path).read().split("\n")
        header = 1 + 2 * frame
        words = lines[header].split()
        words[4] = str(int(words[4]) + extra)
        lines[header] = " ".join(words)
        lines[header + 1] += " 00" * extra
        open(path, "w").write("\n".join(lines))
    return apply


def edit_count(port, change):
    def apply(directory):
        path = os.path.join(directory, f"expect_1_{port}.txt")
        lines = open(path).read().split("\n")
        total, required, window = (int(w) for w in lines[0].split())
        total, required = change(total, required)
        lines = [f"{total} {required} {window}"] + lines[1:1 + 2 * total]
        open(path, "w").write("\n".join(lines) + "\n")
    return apply


def edit_line(name, line, column, value):
    def apply(directory):
        path = os.path.join(directory, name)
        lines = open(path).read().split("\n")
        words = lines[line].split()
        words[column] = value
        lines[line] = " ".join(words)
        open(path, "w").write("\n".join(lines))
    return apply


def edit_plusarg(key, value):
    def apply(directory):
        path = os.path.join(directory, "plusargs.txt")
        lines = [f"+{key}={value}" if l.startswith(f"+{key}=") else l
                 for l in open(path).read().split("\n")]
        open(path, "w").write("\n".join(lines))
    return apply


def edit_text(name, old, new):
    def apply(directory):
        path = os.path.join(directory, name)
        text = open(path).read()
        if old not in text:
            raise RuntimeError(f"{old!r} not in {name}")
        open(path, "w").write(text.replace(old, new, 1))
    return apply


def remove(name):
    return lambda directory: os.remove(os.path.join(directory, name))


# PLANTED FAULTS
# Wire bytes count from the first preamble byte, so frame byte k is byte 8 + k.
# line_rate_64: IPv4/UDP, 64 bytes, no VLAN. headers_ipv6: IPv6 on port 0, frame 0 UDP.
PLANTS = [
    ("preamble", "line_rate_64", None, "+plant=0,5,3", r"preamble byte 3"),
    ("SFD", "line_rate_64", None, "+plant=0,5,7", r"SFD is"),
    ("FCS", "line_rate_64", None, "+plant=1,5,71", r"FCS .* computed"),
    ("IPv4 header checksum", "line_rate_64", None, "+plant=2,5,23", r"IPv4 header checksum"),
    ("IPv4 total length", "line_rate_64", None, "+plant=2,6,25", r"IPv4 total length"),
    ("EtherType", "line_rate_64", None, "+plant=3,5,21", r"not IPv4"),
    ("protocol", "line_rate_64", None, "+plant=3,5,31", r"protocol .* does not match"),
    ("UDP length", "line_rate_64", None, "+plant=4,5,47", r"UDP length"),
    ("UDP checksum", "line_rate_64", None, "+plant=4,5,53", r"UDP checksum wrong"),
    ("signature magic", "line_rate_64", None, "+plant=5,5,56", r"signature magic"),
    ("signature port", "line_rate_64", None, "+plant=5,5,58", r"names another port"),
    ("sequence number", "line_rate_64", None, "+plant=6,5,63", r"is stream 30 seq"),
    ("stamp at the pins", "line_rate_64", None, "+plant=6,5,67", r"first octet after the SFD"),
    ("IPv6 payload length", "headers_ipv6", None, "+plant=0,0,27", r"IPv6 payload length"),
    ("expected byte", "line_rate_64", edit_expect(1, 3, "byte 20"), "", r"byte 20 is"),
    ("expected launch", "line_rate_64", edit_expect(2, 7, 2, lambda w: str(int(w) + 1)), "", r"launched at"),
    ("expected stamp", "line_rate_64", edit_expect(4, 2, 3, lambda w: f"{int(w, 16) ^ 1:08x}"), "",
     r"stamp .*, expected"),
    ("expected length", "line_rate_64", edit_length(5, 2, 4), "", r"frame 2 is 64 bytes, expected 68"),
    ("extra frame", "line_rate_64", edit_count(0, lambda total, required: (required - 1, required - 1)), "",
     r"extra frame"),
    ("missing frames", "line_rate_64", edit_count(0, lambda total, required: (total, total + 1)), "",
     r"frames missing"),
    ("gap", "line_rate_64", edit_line("ports.txt", 0, 1, "1"), "", r"gap of 12 cycles"),
    ("engine bound", "line_rate_64", edit_line("ports.txt", 3, 2, "1"), "", r"ENGINE_MAX_CYCLES \d+ above 1 "),
    ("stream structure", "line_rate_64", edit_line("streams.txt", 1, 2, "1"), "", r"VLAN tag 0 has TPID"),
    ("readback", "line_rate_64", edit_line("readback.txt", 3, 2, "00000bad"), "", r"readback at"),
    ("response sync", "line_rate_64", None, "+plant_response=3,0", r"response sync"),
    ("response tag", "line_rate_64", None, "+plant_response=3,1", r"response tag"),
    ("response status", "line_rate_64", None, "+plant_response=3,2", r"status 01, expected 00"),
    ("response count", "line_rate_64", None, "+plant_response=3,3", r"response count"),
    ("response CRC", "line_rate_64", None, "+plant_response=3,4", r"response CRC"),
    ("ID", "line_rate_64", None, "+plant_read=000000", r"ID and CONFIG read"),
    ("START_STATUS", "line_rate_64", None, "+plant_read=00010b", r"START_STATUS after delivery"),
    ("PORT_STATUS", "line_rate_64", None, "+plant_read=100000", r"PORT_STATUS running after the start"),
    ("TX_FRAMES", "line_rate_64", None, "+plant_read=200030", r"port 1: TX_FRAMES"),
    ("LATE_FRAMES", "line_rate_64", None, "+plant_read=300032", r"port 2: 1 late frames"),
    ("time-out", "line_rate_64", edit_plusarg("cycle_limit", "200000"), "", r"time-out of the case"),
    ("missing input", "line_rate_64", remove("load.txt"), "", r"load.txt missing"),
    ("probe after reset", "tb_reset_core", edit_line("probe.txt", 2, 1, "00000bad"), "", r"probe word 1 reads"),
    ("frames before the reset", "tb_reset_core", edit_expect(0, 0, 2, lambda w: str(int(w) - 1)), "",
     r"launched at"),
    ("restart frames", "tb_reset_core", edit_expect(3, 1, "byte 700", phase=2), "", r"byte 700 is"),
    ("receive pin margin", "tb_rx_line_rate", None, "+plant_phy=skew,3",
     r"port 3: RXD or RX_CTL changed .* before an RXC edge"),
    ("receive clock rate", "tb_rx_line_rate", None, "+plant_phy=ppm,5", r"port 5: RXC runs at"),
    ("receive preamble", "tb_rx_line_rate", None, "+plant_phy=preamble,2", r"port 2: preamble of 2 bytes, 1 set"),
    ("receive gap", "tb_rx_line_rate", None, "+plant_phy=gap,2", r"port 2: gap of 7 bytes"),
    ("receive byte", "tb_rx_line_rate", None, "+plant_phy=byte,6", r"port 6: byte 0 on the pins"),
    ("receive SFD", "tb_rx_line_rate", None, "+plant_phy=sfd,4", r"port 4: SFD missing"),
    ("receive RX_ER", "tb_rx_impairments", None, "+plant_phy=er,1", r"port 1: RX_ER missing"),
    ("switch action", "tb_rx_review", edit_text("switch.txt", "action drop 6 2 0", "action drop 6 999 0"), "",
     r"action drop of port 6 frame 999 applied 0 times"),
    ("injected frame", "tb_rx_impairments", edit_text("switch.txt", "inject 4 376000", "inject 4 99376000"), "",
     r"frame injected at 99376000 into port 4 never sent"),
    ("false carrier sent", "tb_rx_impairments", edit_text("switch.txt", "carrier 4 384000", "carrier 4 99384000"), "",
     r"false carrier at 99384000 on port 4 never sent"),
    ("false carrier on the pins", "tb_rx_impairments", None, "+plant_phy=carrier,4",
     r"port 4: 0 false carrier events on the pins, 1 sent"),
    ("start reads", "tb_start_reads", None, "+plant_read=110000", r"port 0 stream 0 word 0 reads"),
    ("first access after a reset", "tb_reset_bus", None, "+plant_bus=early",
     r"rst_core: first access to port 0 IFG_EXTRA after the reset answered 2"),
    ("access in reset", "tb_reset_bus", None, "+plant_bus=after",
     r"rst_core: time base REF_CONTROL answered 0 in reset"),
    ("value after a reset", "tb_reset_bus", None, "+plant_bus=value",
     r"rst_core: first access to port 0 stream table after the reset reads"),
]

# COMPARATOR
# tb/top/rx_compare.py is run on the receive log of a clean run with readings made from the
# model's own count, then with one reading, expectation or log line changed.
COUNTER_NAMES = ["RX_FRAMES", "RX_FCS_ERRORS", "RX_RUNTS", "RX_OVERSIZE", "RX_ER_FRAMES", "RX_DROPPED",
                 "RX_UNSIGNED", "RX_UNMAPPED", "RX_OUTSIDE_WINDOW"]


def model_readings(build, directory):
    text = subprocess.run([os.path.join(build, "model", "tgen_model"), "receive",
                           os.path.join(directory, "case.cfg"), os.path.join(directory, "receive.log")],
                          capture_output=True, text=True, check=True).stdout
    counters = {p: {} for p in range(8)}
    sets = {}
    for line in text.splitlines():
        words = line.split()
        if words[1] == "set":
            sets[(int(words[0]), int(words[2]))] = dict(zip(words[3::2], words[4::2]))
        else:
            counters[int(words[0])][words[1]] = int(words[2])
    lines = []
    for line in open(os.path.join(directory, "rx.txt")):
        port, _, *wanted = (int(w) for w in line.split())
        lines.append(f"counters {port} " + " ".join(f"{counters[port][n] & 0xFFFFFFFF:08x}" for n in COUNTER_NAMES))
        for counter_set in wanted:
            f = sets.get((port, counter_set))
            if f is None:
                words = [0] * 7 + [0xFFFFFFFF] + [0] * 5
            else:
                frames, size, total = int(f["frames"]), int(f["bytes"]), int(f["latency_sum"])
                words = [frames & 0xFFFFFFFF, frames >> 32, size & 0xFFFFFFFF, size >> 32,
                         int(f["lost"]) & 0xFFFFFFFF, int(f["late"]), int(f["duplicates"]),
                         int(f["latency_min"]), int(f["latency_max"]), total & 0xFFFFFFFF, total >> 32,
                         int(f["next_seq"]), int(f["seq_window"], 16)]
            lines.append(f"set {port} {counter_set} " + " ".join(f"{w:08x}" for w in words))
    return "\n".join(lines) + "\n"


SET_LINE = "set 1 1 "
COMPARES = [
    ("comparator clean", "tb_rx_impairments", None, r"^RXCHECK PASS"),
    ("comparator counter", "tb_rx_impairments", ("word", "counters 1", 4), r"port 1 RX_RUNTS reads 2, model 1"),
    ("comparator set field", "tb_rx_impairments", ("word", SET_LINE, 8), r"port 1 set 1 late reads 2, model 1"),
    ("comparator expectation", "tb_rx_impairments", ("expect",), r"the case expects 3"),
    ("comparator log", "tb_rx_impairments", ("log",), r"RX_FRAMES reads \d+, model \d+"),
    ("comparator unreadable", "tb_rx_impairments", ("unreadable",), r"could not be read"),
    ("comparator zeroed snapshot", "tb_rx_impairments", ("snapshot", 1, True), r"^RXCHECK PASS"),
    ("comparator zeroed counts lost", "tb_rx_impairments", ("snapshot", 1, False),
     r"port 1 set 1 frames reads \d+ with the zeroed snapshots, model"),
    ("comparator torn snapshot", "tb_rx_impairments", ("snapshot", 0, False), r"100 bytes in 5 frames"),
    ("comparator tag map split", "tb_rx_map_writes", ("split", 0), r"^RXCHECK PASS .*write 0: \d+ of"),
    ("comparator tag map reading", "tb_rx_map_writes", ("split", 1), r"port 0 set 11 frames reads"),
]


def split_inputs(scratch):
    # Map writes marked done, and the log and configuration of one split of their frames
    sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
    import rx_compare
    if os.path.exists(os.path.join(scratch, "rx_snapshots.txt")):
        os.remove(os.path.join(scratch, "rx_snapshots.txt"))
    path = os.path.join(scratch, "map_writes.txt")
    text = open(path).read()
    open(path, "w").write(text.replace("refused", "done"))

    # Clears as a receive path would show them, inside the holds of the PHY
    clears = []
    for line in open(os.path.join(scratch, "host.txt")).read().split("\n")[1:]:
        words = [int(w) for w in line.split()]
        if words and words[1] == 4:
            clears.append(f"{words[2]} {words[0]} {words[0] + 70} {words[0] + 2400} {words[0] + 2700}")
    open(os.path.join(scratch, "clears.txt"), "w").write("".join(c + "\n" for c in clears))

    config = open(os.path.join(scratch, "case.cfg")).read()
    entries = rx_compare.apply_clears(rx_compare.read_log(os.path.join(scratch, "receive.log")),
                                      rx_compare.read_clears(os.path.join(scratch, "clears.txt")))
    options = list(rx_compare.derived_inputs(scratch, config, entries, rx_compare.read_map_writes(path),
                                             rx_compare.mapped_tags(config)))
    derived = os.path.join(scratch, "derived")
    os.makedirs(derived)
    derived_config, log, _ = options[len(options) // 2]
    open(os.path.join(derived, "case.cfg"), "w").write(derived_config)
    rx_compare.write_log(os.path.join(derived, "receive.log"), log)
    shutil.copy(os.path.join(scratch, "rx.txt"), derived)
    return derived


def run_compares(build, compares):
    results = []
    for name, case, change, pattern in compares:
        scratch = os.path.join(build, "selftest", re.sub(r"\W+", "_", name))
        shutil.rmtree(scratch, ignore_errors=True)
        shutil.copytree(os.path.join(build, "cases", case), scratch)
        try:
            source = split_inputs(scratch) if change and change[0] == "split" else scratch
            lines = model_readings(build, source).split("\n")
        except (OSError, subprocess.CalledProcessError, KeyError, IndexError, ValueError) as error:
            results.append((name, f"readings from the model failed: {error}", pattern, False))
            continue
        kind = change[0] if change else None
        if kind == "word" or (kind == "split" and change[1]):
            # One word of a counter line or a set line, plus one
            prefix, column = (change[1], change[2]) if kind == "word" else ("set 0 11 ", 3)
            index = [i for i, l in enumerate(lines) if l.startswith(prefix)][0]
            words = lines[index].split()
            words[column] = f"{int(words[column], 16) + 1:08x}"
            lines[index] = " ".join(words)
        if kind == "unreadable":
            lines[0] = "unreadable counters 0"
        if kind == "snapshot":
            # A copy of five 64-byte frames taken from the final reading of set 1, or a torn one
            index = [i for i, l in enumerate(lines) if l.startswith(SET_LINE)][0]
            words = lines[index].split()
            latency = int(words[10], 16)
            copy = [5, 0, 320 if change[1] else 100, 0, 0, 0, 0, latency, latency, 5 * latency, 0, 0, 0]
            open(os.path.join(scratch, "rx_snapshots.txt"), "w").write(
                f"snapshot 1 1 {change[1]} 0 " + " ".join(f"{w:08x}" for w in copy) + "\n")
            if change[2]:
                for column, amount in ((3, 5), (5, 320), (12, 5 * latency)):
                    words[column] = f"{int(words[column], 16) - amount:08x}"
                lines[index] = " ".join(words)
        open(os.path.join(scratch, "rx_counters.txt"), "w").write("\n".join(lines))
        if kind == "expect":
            edit_text("expect.txt", "1 set 1 duplicates 2", "1 set 1 duplicates 3")(scratch)
        if kind == "log":
            log = open(os.path.join(scratch, "receive.log")).read().split("\n")
            open(os.path.join(scratch, "receive.log"), "w").write("\n".join(log[:3] + log[4:]))
        result = subprocess.run([sys.executable, os.path.join(ROOT, "tb", "top", "rx_compare.py"), "--model",
                                 os.path.join(build, "model", "tgen_model"), scratch],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        expected_pass = pattern.startswith("^RXCHECK PASS")
        ok = (result.returncode == 0) == expected_pass and re.search(pattern, output, re.M) is not None
        shown = [l for l in output.strip().split("\n") if re.search(pattern, l)] or output.strip().split("\n")
        results.append((name, shown[0], pattern, ok))
    return results


def run_plant(build, plant, stop_early):
    name, case, edit, extra, pattern = plant
    scratch = os.path.join(build, "selftest", re.sub(r"\W+", "_", name))
    shutil.rmtree(scratch, ignore_errors=True)
    shutil.copytree(os.path.join(build, "cases", case), scratch)
    edit_plusarg("dir", scratch)(scratch)
    if edit:
        edit(scratch)
    options = open(os.path.join(scratch, "plusargs.txt")).read().split()
    preset = next(o.split("=")[1] for o in options if o.startswith("+preset="))
    if "+top=bus" in options:
        preset += "_bus"
    options += extra.split() + (["+stop_on_error"] if stop_early else [])
    try:
        result = subprocess.run([os.path.join(build, f"obj_{preset}", "Vtb_top")] + options,
                                capture_output=True, text=True, timeout=1200)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        log = "wall-clock time-out"
    open(scratch + ".log", "w").write(log)
    return log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("TB_BUILD", os.path.join(ROOT, "build", "tb")))
    parser.add_argument("--only", help="comma-separated texts, runs the plants whose name contains one")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    build = arguments.build
    wanted = arguments.only.split(",") if arguments.only else [""]
    plants = [p for p in PLANTS if any(w in p[0] for w in wanted)]

    # Clean runs first. A case that fails clean still serves, but then its plant counts only
    # with an error that the clean run does not give, and every run goes to the end.
    compares = [c for c in COMPARES if any(w in c[0] for w in wanted)]
    cases = sorted({p[1] for p in plants} | {c[1] for c in compares})
    if not cases:
        print("selftest: no plant matches", file=sys.stderr)
        return 1
    subprocess.run([os.path.join(ROOT, "tb", "run_cases.sh")] + cases,
                   env=dict(os.environ, TB_BUILD=build))
    clean_log = {}
    for case in cases:
        path = os.path.join(build, f"{case}.log")
        if not os.path.exists(path) or not os.path.isdir(os.path.join(build, "cases", case)):
            print(f"selftest: case {case} did not run", file=sys.stderr)
            return 1
        clean_log[case] = open(path).read()
    clean_pass = {case: "RESULT PASS" in log for case, log in clean_log.items()}

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        logs = list(pool.map(lambda plant: run_plant(build, plant, clean_pass[plant[1]]), plants))

    caught = 0
    missed = 0
    if compares:
        for name, line, pattern, ok in run_compares(build, compares):
            if ok:
                caught += 1
                print(f"caught {name}: {line}")
            else:
                missed += 1
                print(f"MISSED {name}: {line}")
    for (name, case, _, _, pattern), log in zip(plants, logs):
        found = [l for l in log.split("\n") if re.search(pattern, l)]
        if "RESULT FAIL" in log and found and not re.search(pattern, clean_log[case]):
            caught += 1
            print(f"caught {name}: {found[0].strip()}")
        else:
            missed += 1
            print(f"MISSED {name} (see {build}/selftest)")
    print(f"{caught} caught, {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
