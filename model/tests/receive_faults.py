#!/usr/bin/env python3
import concurrent.futures
import os
import shutil
import subprocess
import sys

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(os.environ.get("BUILD", "/var/cache/veering-tgen/model"), "receive_faults")

# FAULTS
# Each fault replaces one exact text of the receive model. A text that is not
# found once fails the run, so a change of the model cannot leave a fault unplanted.
FAULTS = [
    ("shift_32_kept", "set.seq_window = ahead >= 31 ? 1 :", "set.seq_window = ahead >= 32 ? 1 :"),
    ("shift_31_cleared", "set.seq_window = ahead >= 31 ? 1 :", "set.seq_window = ahead >= 30 ? 1 :"),
    ("ahead_half_range", "if (ahead < 0x80000000u) {", "if (ahead <= 0x80000000u) {"),
    ("window_33", "if (behind < 32) {", "if (behind <= 32) {"),
    ("late_keeps_lost", "      set.late += 1;\n      set.lost -= 1;", "      set.late += 1;"),
    ("behind_not_late", "    return;\n  }\n  set.late += 1;\n}", "    return;\n  }\n}"),
    ("duplicate_as_late", "if (set.seq_window & bit) {", "if (false) {"),
    ("oversize_1521", "constexpr size_t RX_LEN_MAX = 1522;", "constexpr size_t RX_LEN_MAX = 1521;"),
    ("runt_64", "if (length > 0 && length < RX_LEN_MIN)", "if (length > 0 && length <= RX_LEN_MIN)"),
    ("runt_after_fcs", "  if (length > 0 && length < RX_LEN_MIN)\n    return RX_CLASS_RUNT;\n  if (length == 0 || !fcs_good(frame.bytes))\n    return RX_CLASS_FCS;",
     "  if (length == 0 || !fcs_good(frame.bytes))\n    return RX_CLASS_FCS;\n  if (length > 0 && length < RX_LEN_MIN)\n    return RX_CLASS_RUNT;"),
    ("er_after_oversize", "  if (frame.er)\n    return RX_CLASS_ER;\n  if (length > RX_LEN_MAX)\n    return RX_CLASS_OVERSIZE;",
     "  if (length > RX_LEN_MAX)\n    return RX_CLASS_OVERSIZE;\n  if (frame.er)\n    return RX_CLASS_ER;"),
    ("drop_before_fcs", "  if (length == 0 || !fcs_good(frame.bytes))\n    return RX_CLASS_FCS;\n  if (frame.drop)\n    return RX_CLASS_DROPPED;",
     "  if (frame.drop)\n    return RX_CLASS_DROPPED;\n  if (length == 0 || !fcs_good(frame.bytes))\n    return RX_CLASS_FCS;"),
    ("no_sfd_good", "if (length == 0 || !fcs_good(frame.bytes))", "if (length != 0 && !fcs_good(frame.bytes))"),
    ("fcs_msb_first", "uint32_t sent = uint32_t(frame[length - 4]) | uint32_t(frame[length - 3]) << 8 |\n                  uint32_t(frame[length - 2]) << 16 | uint32_t(frame[length - 1]) << 24;",
     "uint32_t sent = uint32_t(frame[length - 1]) | uint32_t(frame[length - 2]) << 8 |\n                  uint32_t(frame[length - 3]) << 16 | uint32_t(frame[length - 4]) << 24;"),
    ("lost_four", "constexpr unsigned LOST_SATURATION = 3;", "constexpr unsigned LOST_SATURATION = 4;"),
    ("lost_kept", "  receiver.pending_lost = 0;\n", ""),
    ("clear_counts_frame", "  if (frame.clear) {\n    ++count[RX_DROPPED];\n    return;\n  }", "  if (frame.clear) {\n    ++count[RX_DROPPED];\n  }"),
    ("clear_before_class", "  Signature signature;\n  RxClass kind = classify(frame, signature);",
     "  if (frame.clear) {\n    ++count[RX_DROPPED];\n    return;\n  }\n  Signature signature;\n  RxClass kind = classify(frame, signature);"),
    ("tag_bits_15_11", "(signature.tag >> 10) == 0", "(signature.tag >> 11) == 0"),
    ("magic_ignored", "read16(frame, at) == SIG_MAGIC &&", "read16(frame, at) != 0 &&"),
    ("end_before_frame", "if (end > length - 4 || end < header_end + 12)", "if (end > length || end < header_end + 12)"),
    ("signature_in_header", "if (end > length - 4 || end < header_end + 12)", "if (end > length - 4 || end < header_end + 11)"),
    ("three_tags", "while (tags < 2 && (type == 0x8100 || type == 0x88A8)) {", "while (tags < 3 && (type == 0x8100 || type == 0x88A8)) {"),
    ("no_88a8", "while (tags < 2 && (type == 0x8100 || type == 0x88A8)) {", "while (tags < 2 && type == 0x8100) {"),
    ("ipv4_version_free", "if (version != 4 || ihl < 5)", "if (ihl < 5)"),
    ("ipv4_ihl_4", "if (version != 4 || ihl < 5)", "if (version != 4 || ihl < 4)"),
    ("ipv6_version_free", "    if (version != 6)\n      return signature;\n", ""),
    ("ipv6_header_short", "    header_end = l3 + 40;", "    header_end = l3 + 39;"),
    ("window_open", "if (latency > config.latency_window) {", "if (latency >= config.latency_window) {"),
    ("latency_signed", "if (latency > config.latency_window) {", "if (int32_t(latency) > int32_t(config.latency_window)) {"),
    ("bytes_without_fcs", "set.bytes = (set.bytes + frame.bytes.size()) & BYTES_MASK;", "set.bytes = (set.bytes + frame.bytes.size() - 4) & BYTES_MASK;"),
    ("latency_min_is_max", "set.latency_min = std::min(set.latency_min, latency);", "set.latency_min = std::max(set.latency_min, latency);"),
    ("latency_sum_first", "set.latency_sum = (set.latency_sum + latency) & SUM_MASK;", "set.latency_sum = set.frames == 1 ? latency : set.latency_sum;"),
    ("unmapped_accepted", "if (!(entry & TAG_MAPPED)) {", "if (false) {"),
    ("set_number_low", "receiver.sets[entry & 0x7F]", "receiver.sets[entry & 0x3F]"),
    ("tag_low_bits", "config.tag_map[signature.tag & 0x3FF]", "config.tag_map[signature.tag & 0x7F]"),
    ("one_receiver", "receive_frame(config.receivers[frame.port], receivers[frame.port], frame);",
     "receive_frame(config.receivers[0], receivers[frame.port], frame);"),
    ("lost_unsigned", "lost %d late", "lost %u late"),
    ("names_swapped", '"RX_DROPPED", "RX_UNSIGNED", "RX_UNMAPPED",', '"RX_DROPPED", "RX_UNMAPPED", "RX_UNSIGNED",'),
    ("five_words", "if (words.size() != 4)", "if (words.size() < 4)"),
    ("port_8", "words[0][0] > '7'", "words[0][0] > '8'"),
]


def run(command, cwd=None):
    return subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def plant(fault):
    name, old, new = fault
    folder = os.path.join(BUILD, name)
    source = os.path.join(folder, "model")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(MODEL, source, ignore=shutil.ignore_patterns(".*"))

    path = os.path.join(source, "receive.cpp")
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        return name, "NOT PLANTED", "text found %d times" % text.count(old)
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))

    target = os.path.join(folder, "build", "tests", "receive_tests")
    build = run(["make", "-s", "-C", source, "BUILD=" + os.path.join(folder, "build"), target])
    if build.returncode != 0:
        return name, "NOT BUILT", build.stdout[-2000:]
    result = run([target])
    failing = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    if result.returncode == 0:
        return name, "MISSED", ""
    if not failing:
        return name, "MISSED", "exit status %d without a failed check" % result.returncode
    shown = ", ".join(failing[:4]) + (" and %d more" % (len(failing) - 4) if len(failing) > 4 else "")
    return name, "CAUGHT", "%d checks: %s" % (len(failing), shown)


def main():
    os.makedirs(BUILD, exist_ok=True)
    jobs = int(os.environ.get("JOBS", "3"))
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        outcomes = list(pool.map(plant, FAULTS))
    bad = 0
    for name, verdict, detail in outcomes:
        print("%-12s %-22s %s" % (verdict, name, detail))
        bad += verdict != "CAUGHT"
    print("receive faults: %d of %d caught" % (len(outcomes) - bad, len(outcomes)))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
