#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>
#include <string>
#include <sys/stat.h>
#include <sys/wait.h>
#include <vector>

namespace {

using Bytes = std::vector<uint8_t>;

int passed = 0;
int failed = 0;

void check(bool condition, const std::string& name, const std::string& detail = "") {
  if (condition) {
    ++passed;
    return;
  }
  ++failed;
  std::cout << "FAIL " << name << "\n" << detail;
}

// FRAME BUILDING

uint32_t crc32(const Bytes& data) {
  uint32_t crc = 0xFFFFFFFF;
  for (uint8_t byte : data) {
    crc ^= byte;
    for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

void put16(Bytes& data, size_t offset, uint32_t value) {
  data.at(offset) = static_cast<uint8_t>(value >> 8);
  data.at(offset + 1) = static_cast<uint8_t>(value);
}

void put32(Bytes& data, size_t offset, uint32_t value) {
  put16(data, offset, value >> 16);
  put16(data, offset + 2, value & 0xFFFF);
}

// FCS least significant byte first
Bytes seal(Bytes body) {
  uint32_t fcs = crc32(body);
  for (int i = 0; i < 4; ++i) body.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
  return body;
}

struct Signature {
  uint32_t tag = 0;
  uint32_t sequence = 0;
  uint32_t stamp = 0;
  uint32_t magic = 0x5447;
};

struct Layout {
  std::vector<uint16_t> vlans;  // tag protocol identifiers in order
  bool ipv6 = false;
  unsigned ihl = 5;
};

unsigned l3_of(const Layout& layout) { return 14 + 4 * static_cast<unsigned>(layout.vlans.size()); }

unsigned header_end_of(const Layout& layout) {
  return l3_of(layout) + (layout.ipv6 ? 40 : 4 * layout.ihl);
}

void put_signature(Bytes& body, size_t offset, const Signature& signature) {
  put16(body, offset, signature.magic);
  put16(body, offset + 2, signature.tag);
  put32(body, offset + 4, signature.sequence);
  put32(body, offset + 8, signature.stamp);
}

// Frame of length L without its FCS, as the transmit side builds it: the IP
// length fields cover everything up to the FCS and the signature is last.
Bytes signed_body(unsigned length, const Signature& signature, const Layout& layout = {}) {
  Bytes body(length - 4);
  for (size_t i = 0; i < body.size(); ++i) body[i] = static_cast<uint8_t>(i);

  const uint8_t addresses[12] = {2, 0, 0, 0, 0, 2, 2, 0, 0, 0, 0, 1};
  for (int i = 0; i < 12; ++i) body[i] = addresses[i];
  size_t at = 12;
  for (uint16_t vlan : layout.vlans) {
    put16(body, at, vlan);
    put16(body, at + 2, 10);
    at += 4;
  }
  unsigned l3 = l3_of(layout);
  unsigned l4 = header_end_of(layout);
  if (layout.ipv6) {
    put16(body, at, 0x86DD);
    put32(body, l3, 0x60000000);
    put16(body, l3 + 4, length - 4 - l3 - 40);
    body[l3 + 6] = 17;
    body[l3 + 7] = 64;
  } else {
    put16(body, at, 0x0800);
    body[l3] = static_cast<uint8_t>(0x40 | layout.ihl);
    body[l3 + 1] = 0;
    put16(body, l3 + 2, length - 4 - l3);
    body[l3 + 8] = 64;
    body[l3 + 9] = 17;
    for (unsigned i = l3 + 20; i < l4; ++i) body[i] = 0;
  }
  if (l4 + 8 <= length - 16) {
    put16(body, l4, 1024);
    put16(body, l4 + 2, 1280);
    put16(body, l4 + 4, length - 4 - l4);
    put16(body, l4 + 6, 0);
  }
  put_signature(body, length - 16, signature);
  return body;
}

Bytes good_frame(unsigned length, const Signature& signature, const Layout& layout = {}) {
  return seal(signed_body(length, signature, layout));
}

// Transmitted frame of length L0, then padding added in the network up to L
Bytes padded_frame(unsigned transmitted, unsigned length, const Signature& signature,
                   const Layout& layout = {}) {
  Bytes body = signed_body(transmitted, signature, layout);
  while (body.size() < length - 4) body.push_back(0);
  return seal(body);
}

Bytes unsigned_frame(unsigned length) {
  Bytes body(length - 4);
  for (size_t i = 0; i < body.size(); ++i) body[i] = static_cast<uint8_t>(0x11 * i);
  put16(body, 12, 0x0806);
  return seal(body);
}

// Frame too short for the headers, with a good FCS
Bytes short_frame(unsigned length) {
  Bytes body(length - 4);
  for (size_t i = 0; i < body.size(); ++i) body[i] = static_cast<uint8_t>(0x31 + i);
  return seal(body);
}

Bytes bad_fcs(Bytes frame) {
  frame.back() ^= 0x01;
  return frame;
}

std::string hex_of(const Bytes& data) {
  if (data.empty()) return "-";
  static const char digits[] = "0123456789abcdef";
  std::string text;
  for (uint8_t byte : data) {
    text += digits[byte >> 4];
    text += digits[byte & 15];
  }
  return text;
}

// EXPECTED COUNTERS

struct SetCounts {
  uint64_t frames = 0;
  uint64_t bytes = 0;
  int32_t lost = 0;
  uint32_t late = 0;
  uint32_t duplicates = 0;
  uint32_t latency_min = 0xFFFFFFFF;
  uint32_t latency_max = 0;
  uint64_t latency_sum = 0;
  uint32_t next_seq = 0;
  uint32_t seq_window = 0;
};

struct PortCounts {
  uint32_t frames = 0;
  uint32_t fcs_errors = 0;
  uint32_t runts = 0;
  uint32_t oversize = 0;
  uint32_t er_frames = 0;
  uint32_t dropped = 0;
  uint32_t unsigned_frames = 0;
  uint32_t unmapped = 0;
  uint32_t outside_window = 0;
  std::map<unsigned, SetCounts> sets;
};

using Expected = std::array<PortCounts, 8>;

// A set of accepted frames all of one length, given its latencies
SetCounts accepted(unsigned length, const std::vector<uint32_t>& latencies) {
  SetCounts set;
  for (uint32_t latency : latencies) {
    ++set.frames;
    set.bytes += length;
    set.latency_min = std::min(set.latency_min, latency);
    set.latency_max = std::max(set.latency_max, latency);
    set.latency_sum += latency;
  }
  return set;
}

std::string render(const Expected& expected) {
  std::ostringstream out;
  for (unsigned port = 0; port < 8; ++port) {
    const PortCounts& p = expected[port];
    out << port << " RX_FRAMES " << p.frames << "\n";
    out << port << " RX_FCS_ERRORS " << p.fcs_errors << "\n";
    out << port << " RX_RUNTS " << p.runts << "\n";
    out << port << " RX_OVERSIZE " << p.oversize << "\n";
    out << port << " RX_ER_FRAMES " << p.er_frames << "\n";
    out << port << " RX_DROPPED " << p.dropped << "\n";
    out << port << " RX_UNSIGNED " << p.unsigned_frames << "\n";
    out << port << " RX_UNMAPPED " << p.unmapped << "\n";
    out << port << " RX_OUTSIDE_WINDOW " << p.outside_window << "\n";
    for (const auto& [number, s] : p.sets) {
      char window[16];
      std::snprintf(window, sizeof window, "%08x", s.seq_window);
      out << port << " set " << number << " frames " << s.frames << " bytes " << s.bytes << " lost "
          << s.lost << " late " << s.late << " duplicates " << s.duplicates << " latency_min "
          << s.latency_min << " latency_max " << s.latency_max << " latency_sum " << s.latency_sum
          << " next_seq " << s.next_seq << " seq_window " << window << "\n";
    }
  }
  return out.str();
}

// RUNNING THE MODEL

struct Log {
  std::ostringstream text;
  void frame(unsigned port, uint64_t cycle, const std::string& flags, const Bytes& bytes) {
    text << port << " " << cycle << " " << flags << " " << hex_of(bytes) << "\n";
  }
  void line(const std::string& raw) { text << raw << "\n"; }
};

const std::string scratch = TGEN_SCRATCH;

void write_file(const std::string& path, const std::string& text) {
  std::ofstream out(path);
  out << text;
}

std::string read_file(const std::string& path) {
  std::ifstream in(path);
  std::ostringstream text;
  text << in.rdbuf();
  return text.str();
}

int run_receive(const std::string& name, const std::string& config, const std::string& log,
                std::string& output, std::string& errors) {
  std::string base = scratch + "/" + name;
  write_file(base + ".cfg", config);
  write_file(base + ".log", log);
  std::string command = std::string(TGEN_PROGRAM) + " receive " + base + ".cfg " + base + ".log > " +
                        base + ".out 2> " + base + ".err";
  int status = std::system(command.c_str());
  output = read_file(base + ".out");
  errors = read_file(base + ".err");
  return WIFEXITED(status) ? WEXITSTATUS(status) : -1;
}

std::string difference(const std::string& want, const std::string& got) {
  std::istringstream a(want), b(got);
  std::string line_want, line_got, report;
  int shown = 0;
  for (int line = 1;; ++line) {
    bool more_want = static_cast<bool>(std::getline(a, line_want));
    bool more_got = static_cast<bool>(std::getline(b, line_got));
    if (!more_want && !more_got) break;
    if (!more_want) line_want = "(none)";
    if (!more_got) line_got = "(none)";
    if (line_want != line_got && shown < 12) {
      report += "  line " + std::to_string(line) + " want: " + line_want + "\n";
      report += "  line " + std::to_string(line) + " got:  " + line_got + "\n";
      ++shown;
    }
  }
  return report;
}

const std::string base_config = "start 3000000\nrun 1000\n";

void expect_counts(const std::string& name, const std::string& config, const Log& log,
                   const Expected& expected) {
  std::string output, errors;
  int status = run_receive(name, base_config + config, log.text.str(), output, errors);
  if (status != 0) {
    check(false, name, "  exit status " + std::to_string(status) + ": " + errors);
    return;
  }
  std::string want = render(expected);
  check(output == want, name, difference(want, output));
}

void expect_refusal(const std::string& name, const std::string& config, const std::string& log,
                    const std::string& where) {
  std::string output, errors;
  int status = run_receive(name, base_config + config, log, output, errors);
  bool named = errors.find(where) != std::string::npos;
  check(status == 2 && named, name,
        "  exit status " + std::to_string(status) + ", want 2 naming " + where + ": " + errors);
}

// Receive time of CYCLE at the nominal rate, low 32 bits in ns
uint32_t time_ns(uint64_t cycle) { return static_cast<uint32_t>(8 * cycle); }

// Stamp that gives a frame received in CYCLE the latency given
uint32_t stamp_for(uint64_t cycle, uint32_t latency) { return time_ns(cycle) - latency; }

// SEQUENCE ACCOUNTING

void run_sequences(const std::string& name, const std::vector<uint32_t>& sequences,
                   const SetCounts& want_accounting) {
  const unsigned length = 64;
  Log log;
  std::vector<uint32_t> latencies;
  uint64_t cycle = 1000000;
  for (size_t i = 0; i < sequences.size(); ++i) {
    uint32_t latency = 1000 + static_cast<uint32_t>(i);
    log.frame(0, cycle, "-", good_frame(length, {133, sequences[i], stamp_for(cycle, latency)}));
    latencies.push_back(latency);
    cycle += 100;
  }
  Expected expected;
  SetCounts set = accepted(length, latencies);
  set.lost = want_accounting.lost;
  set.late = want_accounting.late;
  set.duplicates = want_accounting.duplicates;
  set.next_seq = want_accounting.next_seq;
  set.seq_window = want_accounting.seq_window;
  expected[0].frames = static_cast<uint32_t>(sequences.size());
  expected[0].sets[3] = set;
  expect_counts(name, "rx 0 map 1 5 3\n", log, expected);
}

SetCounts accounting(int32_t lost, uint32_t late, uint32_t duplicates, uint32_t next_seq,
                     uint32_t window) {
  SetCounts set;
  set.lost = lost;
  set.late = late;
  set.duplicates = duplicates;
  set.next_seq = next_seq;
  set.seq_window = window;
  return set;
}

void sequence_cases() {
  // 0, 1, 2, 4, 5, 3: the gap at 4 counts one loss and 3 fills it (bit 2 of 0x3b)
  run_sequences("sequence_review_late", {0, 1, 2, 4, 5, 3}, accounting(0, 1, 0, 6, 0x3f));

  // 0, 1, 3, 4, 5, 3: 2 never arrives, the second 3 finds bit 2 of 0x37 set
  run_sequences("sequence_review_duplicate", {0, 1, 3, 4, 5, 3}, accounting(1, 0, 1, 6, 0x37));

  // Without the leading 0 from a cleared set (E = 0), sequence 0 stays missing:
  // 1 gives d = 1, so each of these ends with one loss more than the review's case.
  run_sequences("sequence_from_one_late", {1, 2, 4, 5, 3}, accounting(1, 1, 0, 6, 0x1f));
  run_sequences("sequence_from_one_duplicate", {1, 3, 4, 5, 3}, accounting(2, 0, 1, 6, 0x17));

  // in order from 0
  run_sequences("sequence_in_order", {0, 1, 2, 3, 4, 5, 6, 7}, accounting(0, 0, 0, 8, 0xff));

  // first frame of 100 after a clear loses 0 to 99
  run_sequences("sequence_first_ahead", {100}, accounting(100, 0, 0, 101, 0x1));

  // repeated next sequence: 0 then 0 is a duplicate at k = 0
  run_sequences("sequence_repeat", {0, 0, 0}, accounting(0, 0, 2, 1, 0x1));

  // Shift of 31 (d = 30) keeps the old bit 0 in bit 31, and 32 (d = 31) leaves bit 0 alone
  run_sequences("sequence_shift_31", {0, 31}, accounting(30, 0, 0, 32, 0x80000001));
  run_sequences("sequence_shift_32", {0, 1, 2, 3, 35}, accounting(31, 0, 0, 36, 0x00000001));

  // gap of 39 beyond the window, then 9 at k = 31 (inside) and 8 at k = 32 (behind)
  run_sequences("sequence_gap_beyond_window", {0, 40, 9, 8}, accounting(38, 2, 0, 41, 0x80000001));

  // a frame behind the window is late and never a duplicate, even when repeated
  run_sequences("sequence_behind_window_repeat", {0, 40, 8, 8, 0},
                accounting(39, 3, 0, 41, 0x00000001));

  // The window follows E: after 0..33 sequence 1 is at k = 32, behind it, and 2 at k = 31 is a duplicate
  {
    std::vector<uint32_t> run;
    for (uint32_t s = 0; s <= 33; ++s) run.push_back(s);
    run.push_back(1);
    run.push_back(2);
    run_sequences("sequence_window_edge", run, accounting(0, 1, 1, 34, 0xFFFFFFFF));
  }

  // d = 2^31 - 1 is ahead, d = 2^31 is behind and far outside the window
  run_sequences("sequence_ahead_limit", {0, 0x80000000u},
                accounting(0x7FFFFFFF, 0, 0, 0x80000001u, 0x1));
  run_sequences("sequence_behind_limit", {4, 0x80000005u}, accounting(4, 1, 0, 5, 0x1));

  // lost wraps at 32 bits and is printed signed: 2^31 - 1 + 5 = -2^31 + 4
  run_sequences("sequence_lost_signed", {0, 0x80000000u, 0x80000006u},
                accounting(static_cast<int32_t>(0x80000004u), 0, 0, 0x80000007u, 0x41));

  // From a cleared set 0xFFFFFFFF is d = 2^32 - 1 behind, at k = 0: late, and lost falls to -1
  run_sequences("sequence_behind_cleared", {0xFFFFFFFFu, 0}, accounting(-1, 1, 0, 1, 0x3));

  // E wraps: two gaps of 2^31 - 1 leave lost at -2 and E at 0, and 0 is then the next sequence
  run_sequences("sequence_next_wraps", {0x7FFFFFFFu, 0xFFFFFFFFu, 0}, accounting(-2, 0, 0, 1, 0x3));

  // a restart of the sequence without a clear: 0 and 1 again fall in the window as duplicates
  run_sequences("sequence_restart", {0, 1, 2, 0, 1}, accounting(0, 0, 2, 3, 0x7));
}

// FRAME CLASSES

const uint64_t T0 = 5000000;  // receive cycle of the first frame

void class_cases() {
  const std::string map = "rx 0 map 1 5 3\n";
  const Signature good{133, 0, stamp_for(T0, 400)};

  // each class alone on a good signed and mapped frame
  {
    Log log;
    log.frame(0, T0, "er", good_frame(64, good));
    Expected e;
    e[0].er_frames = 1;
    expect_counts("class_rx_er", map, log, e);
  }
  {
    Log log;
    log.frame(0, T0, "drop", good_frame(64, good));
    Expected e;
    e[0].dropped = 1;
    expect_counts("class_dropped", map, log, e);
  }
  {
    Log log;
    log.frame(0, T0, "clear", good_frame(64, good));
    Expected e;
    e[0].dropped = 1;
    expect_counts("class_clear_signed", map, log, e);
  }
  {
    Log log;
    log.frame(0, T0, "clear", unsigned_frame(64));
    Expected e;
    e[0].dropped = 1;
    expect_counts("class_clear_unsigned", map, log, e);
  }
  {
    Log log;
    log.frame(0, T0, "-", bad_fcs(good_frame(64, good)));
    Expected e;
    e[0].fcs_errors = 1;
    expect_counts("class_fcs_error", map, log, e);
  }
  {
    // a data bit flipped after the FCS was computed
    Bytes frame = good_frame(100, good);
    frame[40] ^= 0x80;
    Log log;
    log.frame(0, T0, "-", frame);
    Expected e;
    e[0].fcs_errors = 1;
    expect_counts("class_fcs_data_bit", map, log, e);
  }
  {
    // FCS sent most significant byte first is bad
    Bytes body = signed_body(64, good);
    uint32_t fcs = crc32(body);
    for (int i = 3; i >= 0; --i) body.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
    Log log;
    log.frame(0, T0, "-", body);
    Expected e;
    e[0].fcs_errors = 1;
    expect_counts("class_fcs_byte_order", map, log, e);
  }
  {
    Log log;
    log.frame(0, T0, "-", Bytes{});
    Expected e;
    e[0].fcs_errors = 1;
    expect_counts("class_no_sfd", map, log, e);
  }

  // length limits with a good FCS
  {
    Log log;
    log.frame(0, T0, "-", good_frame(63, good));
    log.frame(0, T0 + 1000, "-", good_frame(1523, good));
    log.frame(0, T0 + 2000, "-", good_frame(64, {133, 0, stamp_for(T0 + 2000, 10)}));
    log.frame(0, T0 + 3000, "-", good_frame(1522, {133, 1, stamp_for(T0 + 3000, 20)}));
    Expected e;
    e[0].runts = 1;
    e[0].oversize = 1;
    e[0].frames = 2;
    e[0].sets[3] = accepted(64, {10});
    SetCounts& set = e[0].sets[3];
    set.frames = 2;
    set.bytes = 64 + 1522;
    set.latency_max = 20;
    set.latency_sum = 30;
    set.next_seq = 2;
    set.seq_window = 0x3;
    expect_counts("class_length_limits", map, log, e);
  }

  // Frames of 1 to 3 bytes have a bad FCS by definition but are runts first
  {
    Log log;
    log.frame(0, T0, "-", Bytes{0x55});
    log.frame(0, T0 + 10, "-", Bytes{0xd5, 0x00});
    log.frame(0, T0 + 20, "-", Bytes{0x01, 0x02, 0x03});
    log.frame(0, T0 + 30, "-", seal(Bytes{}));  // four bytes, an FCS of nothing
    Expected e;
    e[0].runts = 4;
    expect_counts("class_tiny_runts", map, log, e);
  }

  // order of the tests: the first that holds decides
  {
    Log log;
    log.frame(0, T0, "er", bad_fcs(good_frame(1600, good)));  // er before oversize
    log.frame(0, T0 + 100, "er,drop", short_frame(40));  // er before runt
    log.frame(0, T0 + 200, "er,clear", Bytes{});              // er before no SFD
    Expected e;
    e[0].er_frames = 3;
    expect_counts("order_er_first", map, log, e);
  }
  {
    Log log;
    log.frame(0, T0, "-", bad_fcs(good_frame(1523, good)));      // oversize before FCS
    log.frame(0, T0 + 100, "drop", good_frame(2100, good));      // oversize before dropped
    log.frame(0, T0 + 200, "-", bad_fcs(good_frame(63, good)));  // runt before FCS
    log.frame(0, T0 + 300, "drop,clear", short_frame(20));  // runt before dropped
    log.frame(0, T0 + 400, "drop", bad_fcs(good_frame(64, good)));  // FCS before dropped
    log.frame(0, T0 + 500, "clear", bad_fcs(good_frame(64, good)));  // clear moves good frames only
    log.frame(0, T0 + 600, "clear", good_frame(1523, good));
    Expected e;
    e[0].oversize = 3;
    e[0].runts = 2;
    e[0].fcs_errors = 2;
    expect_counts("order_after_er", map, log, e);
  }
  {
    // a dropped frame is not parsed, so neither unsigned nor unmapped
    Log log;
    log.frame(0, T0, "drop", unsigned_frame(64));
    log.frame(0, T0 + 100, "drop", good_frame(64, {7, 0, stamp_for(T0 + 100, 1)}));
    log.frame(0, T0 + 200, "drop,clear", good_frame(64, good));
    Expected e;
    e[0].dropped = 3;
    expect_counts("order_dropped_before_parse", map, log, e);
  }

  // lost frames go to RX_DROPPED with the next frame that is not lost, at most three
  {
    Log log;
    log.frame(0, T0, "lost", good_frame(64, good));
    log.frame(0, T0 + 100, "-", good_frame(64, {133, 1, stamp_for(T0 + 100, 50)}));
    Expected e;
    e[0].dropped = 1;
    e[0].frames = 1;
    e[0].sets[3] = accepted(64, {50});
    e[0].sets[3].lost = 1;  // sequence 0 was lost in the FIFO
    e[0].sets[3].next_seq = 2;
    e[0].sets[3].seq_window = 0x1;
    expect_counts("lost_one", map, log, e);
  }
  {
    // the bytes and other flags of a lost frame are not used
    Log log;
    for (int i = 0; i < 5; ++i) log.frame(0, T0 + i, i == 0 ? "lost,er" : "lost", Bytes{});
    log.frame(0, T0 + 100, "-", bad_fcs(good_frame(64, good)));
    log.frame(0, T0 + 200, "lost,drop", good_frame(64, good));
    log.frame(0, T0 + 300, "drop", good_frame(64, good));
    log.frame(0, T0 + 400, "lost,clear", unsigned_frame(64));
    log.frame(0, T0 + 500, "lost", unsigned_frame(64));
    log.frame(0, T0 + 600, "er", good_frame(64, good));
    log.frame(0, T0 + 700, "lost", unsigned_frame(64));  // at the end, never counted
    Expected e;
    e[0].dropped = 3 + 1 + 1 + 2;  // five saturate at 3, one lost and one dropped, two lost
    e[0].fcs_errors = 1;
    e[0].er_frames = 1;
    expect_counts("lost_saturate", map, log, e);
  }
  {
    // lost frames of one receiver are not carried to another
    Log log;
    log.frame(1, T0, "lost", unsigned_frame(64));
    log.frame(1, T0 + 1, "lost", unsigned_frame(64));
    log.frame(0, T0 + 100, "-", unsigned_frame(64));
    log.frame(2, T0 + 150, "lost", unsigned_frame(64));
    log.frame(1, T0 + 200, "-", unsigned_frame(80));
    Expected e;
    e[0].frames = 1;
    e[0].unsigned_frames = 1;
    e[1].frames = 1;
    e[1].unsigned_frames = 1;
    e[1].dropped = 2;
    expect_counts("lost_per_receiver", map, log, e);
  }
}

// UNSIGNED FRAMES

void unsigned_cases() {
  const std::string map = "rx 0 map 1 5 3\n";
  const Signature good{133, 0, stamp_for(T0, 400)};
  const unsigned ipv4_l3 = 14;

  struct Variant {
    std::string name;
    Bytes frame;
    bool signed_frame;
  };
  std::vector<Variant> variants;
  auto body_of = [&](unsigned length, const Layout& layout = {}) { return signed_body(length, good, layout); };

  // signature checks
  {
    Signature s = good;
    s.magic = 0x5446;
    variants.push_back({"magic_low", good_frame(64, s), false});
    s.magic = 0xD447;
    variants.push_back({"magic_high", good_frame(64, s), false});
    s = good;
    s.tag = 133 | 0x0400;
    variants.push_back({"tag_bit_10", good_frame(64, s), false});
    s.tag = 133 | 0x8000;
    variants.push_back({"tag_bit_15", good_frame(64, s), false});
  }

  // IPv4 payload end against L - 4: total length + 1 ends one byte past it
  {
    // with a signature at end - 12 whose last byte is the first of the FCS
    Bytes body = body_of(100);
    put16(body, ipv4_l3 + 2, 100 - 4 - ipv4_l3 + 1);
    body.push_back(0);
    put_signature(body, 100 - 4 + 1 - 12, good);
    body.pop_back();
    variants.push_back({"ipv4_end_past_fcs", seal(body), false});
  }
  {
    // Signature of a 58-byte frame padded to 64: end = l3 + 40 lies 6 bytes before L - 4
    variants.push_back({"ipv4_padded", padded_frame(58, 64, good), true});
    variants.push_back({"ipv4_padded_long", padded_frame(58, 300, good), true});
  }
  {
    // shortest IPv4 payload that holds a signature after a 20-byte header: total length 32
    Bytes body = body_of(64);
    put16(body, ipv4_l3 + 2, 32);
    put_signature(body, ipv4_l3 + 20, good);
    variants.push_back({"ipv4_signature_at_header_end", seal(body), true});
    put16(body, ipv4_l3 + 2, 31);
    put_signature(body, ipv4_l3 + 19, good);
    variants.push_back({"ipv4_signature_in_header", seal(body), false});
  }
  {
    // total length of 0 puts the signature before l3
    Bytes body = body_of(64);
    put16(body, ipv4_l3 + 2, 0);
    variants.push_back({"ipv4_length_zero", seal(body), false});
  }
  {
    Bytes body = body_of(64);
    body[ipv4_l3] = 0x55;
    variants.push_back({"ipv4_version_5", seal(body), false});
    body[ipv4_l3] = 0x65;
    variants.push_back({"ipv4_version_6", seal(body), false});
    body[ipv4_l3] = 0x44;
    variants.push_back({"ipv4_ihl_4", seal(body), false});
    body[ipv4_l3] = 0x40;
    variants.push_back({"ipv4_ihl_0", seal(body), false});
  }
  {
    // IHL 15: header of 60 bytes ends at 74, a 90-byte frame's signature starts at 74
    Layout wide;
    wide.ihl = 15;
    variants.push_back({"ipv4_ihl_15", good_frame(90, good, wide), true});
    Bytes body = signed_body(90, good, wide);
    put16(body, ipv4_l3 + 2, 59);  // end = 73, signature from 61, inside the header
    put_signature(body, 61, good);
    variants.push_back({"ipv4_ihl_15_in_header", seal(body), false});
  }

  // IPv6
  {
    Layout v6;
    v6.ipv6 = true;
    variants.push_back({"ipv6", good_frame(78, good, v6), true});
    variants.push_back({"ipv6_padded", padded_frame(78, 200, good, v6), true});
    Bytes body = signed_body(100, good, v6);
    put16(body, ipv4_l3 + 4, 100 - 4 - ipv4_l3 - 40 + 1);
    body.push_back(0);
    put_signature(body, 100 - 4 + 1 - 12, good);
    body.pop_back();
    variants.push_back({"ipv6_end_past_fcs", seal(body), false});
    body = signed_body(100, good, v6);
    body[ipv4_l3] = 0x40;
    variants.push_back({"ipv6_version_4", seal(body), false});
    body[ipv4_l3] = 0x70;
    variants.push_back({"ipv6_version_7", seal(body), false});

    // payload length 12 puts the signature at l3 + 40, 11 puts it inside the header
    body = signed_body(100, good, v6);
    put16(body, ipv4_l3 + 4, 12);
    put_signature(body, ipv4_l3 + 40, good);
    variants.push_back({"ipv6_signature_at_header_end", seal(body), true});
    put16(body, ipv4_l3 + 4, 11);
    put_signature(body, ipv4_l3 + 39, good);
    variants.push_back({"ipv6_signature_in_header", seal(body), false});

    // Two tags and IPv6 in 64 bytes: the header alone runs past L - 4
    Layout v6_tagged = v6;
    v6_tagged.vlans = {0x88A8, 0x8100};
    body = Bytes(60, 0);
    for (int i = 0; i < 12; ++i) body[i] = static_cast<uint8_t>(i + 1);
    put16(body, 12, 0x88A8);
    put16(body, 16, 0x8100);
    put16(body, 20, 0x86DD);
    body[22] = 0x60;
    put_signature(body, 48, good);
    variants.push_back({"ipv6_header_past_frame", seal(body), false});
    variants.push_back({"ipv6_two_tags", good_frame(86, good, v6_tagged), true});
  }

  // EtherTypes and tags
  {
    Layout one;
    one.vlans = {0x8100};
    variants.push_back({"vlan_8100", good_frame(64, good, one), true});
    one.vlans = {0x88A8};
    variants.push_back({"vlan_88a8", good_frame(64, good, one), true});
    Layout two;
    two.vlans = {0x88A8, 0x8100};
    variants.push_back({"vlan_88a8_8100", good_frame(66, good, two), true});
    two.vlans = {0x8100, 0x8100};
    variants.push_back({"vlan_8100_8100", good_frame(66, good, two), true});
    two.vlans = {0x8100, 0x88A8};
    variants.push_back({"vlan_8100_88a8", good_frame(66, good, two), true});
    two.vlans = {0x9100, 0x8100};
    variants.push_back({"vlan_9100", good_frame(66, good, two), false});
    Layout three;
    three.vlans = {0x88A8, 0x8100, 0x8100};
    variants.push_back({"vlan_three", good_frame(70, good, three), false});

    Bytes body = body_of(64);
    put16(body, 12, 0x0806);
    variants.push_back({"ethertype_arp", seal(body), false});
    put16(body, 12, 0x86DD);  // IPv4 header under the IPv6 EtherType
    variants.push_back({"ethertype_ipv6_on_ipv4", seal(body), false});
  }

  // the checker tests no IP or L4 checksum and no protocol
  {
    Bytes body = body_of(64);
    body[ipv4_l3 + 9] = 6;
    put16(body, ipv4_l3 + 10, 0xBEEF);
    put16(body, 40, 0x1234);
    variants.push_back({"ignores_protocol_and_checksums", seal(body), true});
  }

  for (const Variant& variant : variants) {
    Log log;
    log.frame(0, T0, "-", variant.frame);
    Expected e;
    e[0].frames = 1;
    if (variant.signed_frame) {
      e[0].sets[3] = accepted(static_cast<unsigned>(variant.frame.size()), {400});
      e[0].sets[3].next_seq = 1;
      e[0].sets[3].seq_window = 0x1;
    } else {
      e[0].unsigned_frames = 1;
    }
    expect_counts("parse_" + variant.name, map, log, e);
  }
}

// TAG MAP AND LATENCY WINDOW

void map_cases() {
  {
    // tag 133 is mapped on receiver 0 only, tag 5 nowhere
    Log log;
    log.frame(0, T0, "-", good_frame(64, {5, 0, stamp_for(T0, 1)}));
    log.frame(1, T0, "-", good_frame(64, {133, 0, stamp_for(T0, 1)}));
    log.frame(0, T0 + 100, "-", good_frame(64, {133 + 128, 0, stamp_for(T0, 1)}));
    log.frame(0, T0 + 200, "-", good_frame(64, {1023, 0, stamp_for(T0, 1)}));
    Expected e;
    e[0].frames = 3;
    e[0].unmapped = 3;
    e[1].frames = 1;
    e[1].unmapped = 1;
    expect_counts("unmapped", "rx 0 map 1 5 3\n", log, e);
  }
  {
    // streams 7 of transmit ports 0 and 3 (tags 7 and 391) share set 9 of receiver 2,
    // and their sequences meet in one window: the second 0 and 1 are duplicates
    Log log;
    const std::vector<std::pair<uint32_t, uint32_t>> frames = {{7, 0}, {391, 0}, {7, 1}, {391, 1}, {7, 2}};
    std::vector<uint32_t> latencies;
    uint64_t cycle = T0;
    for (auto [tag, sequence] : frames) {
      uint32_t latency = 300 + static_cast<uint32_t>(latencies.size()) * 7;
      log.frame(2, cycle, "-", good_frame(128, {tag, sequence, stamp_for(cycle, latency)}));
      latencies.push_back(latency);
      cycle += 50;
    }
    Expected e;
    e[2].frames = 5;
    e[2].sets[9] = accepted(128, latencies);
    e[2].sets[9].duplicates = 2;
    e[2].sets[9].next_seq = 3;
    e[2].sets[9].seq_window = 0x7;
    expect_counts("two_ports_one_set", "rx 2 map 0 7 9\nrx 2 map 3 7 9\n", log, e);
  }
  {
    // sets are printed in set order, each receiver with its own map
    Log log;
    log.frame(5, T0, "-", good_frame(64, {1 * 128 + 2, 0, stamp_for(T0, 11)}));
    log.frame(5, T0 + 100, "-", good_frame(80, {7 * 128 + 127, 0, stamp_for(T0 + 100, 12)}));
    log.frame(7, T0 + 200, "-", good_frame(96, {1 * 128 + 2, 4, stamp_for(T0 + 200, 13)}));
    Expected e;
    e[5].frames = 2;
    e[5].sets[0] = accepted(80, {12});
    e[5].sets[127] = accepted(64, {11});
    e[7].frames = 1;
    e[7].sets[64] = accepted(96, {13});
    for (auto* set : {&e[5].sets[0], &e[5].sets[127]}) {
      set->next_seq = 1;
      set->seq_window = 0x1;
    }
    e[7].sets[64].next_seq = 5;
    e[7].sets[64].seq_window = 0x1;
    e[7].sets[64].lost = 4;
    expect_counts("set_order", "rx 5 map 1 2 127\nrx 5 map 7 127 0\nrx 7 map 1 2 64\n", log, e);
  }

  // window at reset is 1 s: 1,000,000,000 ns is inside, one more is outside
  {
    Log log;
    log.frame(0, 200000000, "-", good_frame(64, {133, 0, stamp_for(200000000, 1000000000)}));
    log.frame(0, 200000100, "-", good_frame(64, {133, 1, stamp_for(200000100, 1000000001)}));
    log.frame(0, 200000200, "-", good_frame(64, {133, 2, stamp_for(200000200, 0)}));
    // stamp 8 ns after the receive time: latency 2^32 - 8
    log.frame(0, 200000300, "-", good_frame(64, {133, 3, time_ns(200000300) + 8}));
    Expected e;
    e[0].frames = 4;
    e[0].outside_window = 2;
    e[0].sets[3] = accepted(64, {1000000000, 0});
    e[0].sets[3].next_seq = 3;
    e[0].sets[3].seq_window = 0x5;  // 1 never reached the set
    e[0].sets[3].lost = 1;
    expect_counts("window_default", "rx 0 map 1 5 3\n", log, e);
  }
  {
    Log log;
    log.frame(0, T0, "-", good_frame(64, {133, 0, stamp_for(T0, 1000)}));
    log.frame(0, T0 + 100, "-", good_frame(64, {133, 1, stamp_for(T0 + 100, 1001)}));
    log.frame(3, T0 + 100, "-", good_frame(64, {133, 0, stamp_for(T0 + 100, 1001)}));
    Expected e;
    e[0].frames = 1 + 1;
    e[0].outside_window = 1;
    e[0].sets[3] = accepted(64, {1000});
    e[0].sets[3].next_seq = 1;
    e[0].sets[3].seq_window = 0x1;
    e[3].frames = 1;  // receiver 3 keeps 1 s
    e[3].sets[3] = accepted(64, {1001});
    e[3].sets[3].next_seq = 1;
    e[3].sets[3].seq_window = 0x1;
    expect_counts("window_set", "rx 0 map 1 5 3\nrx 0 window 1000\nrx 3 map 1 5 3\n", log, e);
  }
  {
    // with the widest window a stamp from the future is accepted as a latency near 2^32
    Log log;
    log.frame(0, T0, "-", good_frame(64, {133, 0, time_ns(T0) + 8}));
    log.frame(1, T0, "-", good_frame(64, {133, 0, time_ns(T0) + 8}));
    Expected e;
    e[0].frames = 1;
    e[0].sets[3] = accepted(64, {0xFFFFFFF8u});
    e[0].sets[3].next_seq = 1;
    e[0].sets[3].seq_window = 0x1;
    e[1].frames = 1;
    e[1].outside_window = 1;
    expect_counts("window_widest", "rx 0 map 1 5 3\nrx 0 window 0xFFFFFFFF\nrx 1 map 1 5 3\nrx 1 window 0\n",
                  log, e);
  }
  {
    // window 0 accepts a latency of 0 only
    Log log;
    log.frame(0, T0, "-", good_frame(64, {133, 0, time_ns(T0)}));
    log.frame(0, T0 + 1, "-", good_frame(64, {133, 1, time_ns(T0)}));
    Expected e;
    e[0].frames = 2;
    e[0].outside_window = 1;
    e[0].sets[3] = accepted(64, {0});
    e[0].sets[3].next_seq = 1;
    e[0].sets[3].seq_window = 0x1;
    expect_counts("window_zero", "rx 0 map 1 5 3\nrx 0 window 0\n", log, e);
  }
}

// LATENCY AND TIME

void latency_cases() {
  {
    // minimum, maximum and sum over frames of several lengths
    Log log;
    const std::vector<std::pair<unsigned, uint32_t>> frames = {
        {64, 5000}, {1522, 17}, {300, 999999999}, {65, 123456}, {64, 17}};
    uint64_t cycle = T0;
    uint32_t sequence = 0;
    uint64_t bytes = 0, sum = 0;
    for (auto [length, latency] : frames) {
      log.frame(0, cycle, "-", good_frame(length, {133, sequence++, stamp_for(cycle, latency)}));
      bytes += length;
      sum += latency;
      cycle += 2000;
    }
    Expected e;
    e[0].frames = 5;
    SetCounts& set = e[0].sets[3];
    set.frames = 5;
    set.bytes = bytes;  // 2015, FCS included
    set.latency_min = 17;
    set.latency_max = 999999999;
    set.latency_sum = sum;  // 1,000,128,489
    set.next_seq = 5;
    set.seq_window = 0x1F;
    expect_counts("latency_min_max_sum", "rx 0 map 1 5 3\n", log, e);
  }
  {
    // The receive time is 8 x CYCLE mod 2^32: at cycle 2^40 + 5 it is 40 ns,
    // so a stamp of 30 gives 10 ns and a stamp of 0xFFFFFFF0 gives 56 ns.
    Log log;
    uint64_t cycle = (uint64_t{1} << 40) + 5;
    log.frame(0, cycle, "-", good_frame(64, {133, 0, 30}));
    log.frame(0, cycle, "-", good_frame(64, {133, 1, 0xFFFFFFF0u}));
    uint64_t high = 0xFFFFFFFFFFFFFFF0ull;  // 8 x cycle wraps 64 bits: low word 0xFFFFFF80
    log.frame(0, high, "-", good_frame(64, {133, 2, 0xFFFFFF00u}));
    Expected e;
    e[0].frames = 3;
    e[0].sets[3] = accepted(64, {10, 56, 0x80});
    e[0].sets[3].next_seq = 3;
    e[0].sets[3].seq_window = 0x7;
    expect_counts("latency_time_wraps", "rx 0 map 1 5 3\n", log, e);
  }
  {
    // the cycle preset moves C at power-up, not the time of a cycle
    Log log;
    log.frame(0, T0, "-", good_frame(64, {133, 0, stamp_for(T0, 77)}));
    Expected e;
    e[0].frames = 1;
    e[0].sets[3] = accepted(64, {77});
    e[0].sets[3].next_seq = 1;
    e[0].sets[3].seq_window = 0x1;
    expect_counts("latency_cycle_preset", "cycle_preset 1000\nrx 0 map 1 5 3\n", log, e);
  }
}

// EVERY RECEIVER AND COUNTER TOGETHER

void mixed_case() {
  // Each receiver p takes p + 1 frames of each kind, so a counter printed under
  // the wrong name or the wrong receiver shows as a wrong number.
  std::string config;
  Log log;
  Expected e;
  for (unsigned port = 0; port < 8; ++port) {
    config += "rx " + std::to_string(port) + " map " + std::to_string(7 - port) + " 1 " +
              std::to_string(port) + "\n";
    uint32_t tag = (7 - port) * 128 + 1;
    uint32_t foreign = port * 128 + 2;
    std::vector<uint32_t> latencies;
    for (unsigned n = 0; n <= port; ++n) {
      uint64_t c = T0 + 100 * n;
      latencies.push_back(900 + n);
      log.frame(port, c, "-", good_frame(70, {tag, n, stamp_for(c, 900 + n)}));
      log.frame(port, c + 1, "-", bad_fcs(good_frame(64, {tag, 0, 0})));
      log.frame(port, c + 2, "-", short_frame(30));
      log.frame(port, c + 3, "-", good_frame(1600, {tag, 0, 0}));
      log.frame(port, c + 4, "er", good_frame(64, {tag, 0, 0}));
      log.frame(port, c + 5, "drop", good_frame(64, {tag, 0, 0}));
      log.frame(port, c + 6, "-", unsigned_frame(64));
      log.frame(port, c + 7, "-", good_frame(64, {foreign, 0, stamp_for(c + 7, 1)}));
      log.frame(port, c + 8, "-", good_frame(64, {tag, 1000, stamp_for(c + 8, 1000000001)}));
    }
    PortCounts& p = e[port];
    uint32_t count = port + 1;
    p.frames = 4 * count;
    p.fcs_errors = p.runts = p.oversize = p.er_frames = p.dropped = count;
    p.unsigned_frames = p.unmapped = p.outside_window = count;
    p.sets[port] = accepted(70, latencies);
    p.sets[port].next_seq = count;
    p.sets[port].seq_window = (1u << count) - 1;
  }
  expect_counts("every_receiver", config, log, e);
}

// FRAMES OF THE TRANSMIT SIDE

const std::string transmit_config =
    "rx 6 map 0 1 4\n"
    "rx 6 map 0 3 5\n"
    "stream 0 1\n"
    "headers ipv4 vlan 1 udp\n"
    "template 02 00 00 00 00 02 02 00 00 00 00 01 81 00 00 0a\n"
    "template 08 00 45 00 00 00 12 34 40 00 40 11 00 00 c0 a8\n"
    "template 00 01 c0 a8 00 02 04 00 05 00 00 00 00 00 ab cd\n"
    "interval 400\n"
    "length random 64 1522\n"
    "payload prbs31\n"
    "end\n"
    "stream 0 3\n"
    "headers ipv6 vlan 0 udp\n"
    "template 02 00 00 00 00 02 02 00 00 00 00 01 86 dd 60 00\n"
    "template 00 00 00 00 11 40 20 01 0d b8 00 00 00 00 00 00\n"
    "template 00 00 00 00 00 01 20 01 0d b8 00 00 00 00 00 00\n"
    "template 00 00 00 00 00 02 04 00 05 00 00 00 00 00\n"
    "interval 400\n"
    "offset 300\n"
    "length stepped 78 1000 101\n"
    "end\n";

Bytes bytes_of(const std::string& text) {
  Bytes out;
  for (size_t i = 0; i + 1 < text.size(); i += 2)
    out.push_back(static_cast<uint8_t>(std::stoul(text.substr(i, 2), nullptr, 16)));
  return out;
}

void transmit_case() {
  // Frames of port 0 from tgen_model frames, received on receiver 6 with a delay of 250 cycles.
  // Their FCS must be our CRC-32, and each stream fills its set with sequences 0 to n - 1.
  const std::string name = "transmitted_frames";
  std::string path = scratch + "/" + name + "_tx.cfg";
  write_file(path, "start 3000000\nrun 60000\n" + transmit_config);
  std::string listing = scratch + "/" + name + "_tx.frames";
  int status = std::system((std::string(TGEN_PROGRAM) + " frames " + path + " > " + listing).c_str());
  if (!WIFEXITED(status) || WEXITSTATUS(status) != 0) {
    check(false, name, "  tgen_model frames failed\n");
    return;
  }

  std::istringstream in(read_file(listing));
  std::string text;
  Log log;
  Expected e;
  unsigned count = 0, fcs_wrong = 0;
  std::map<unsigned, uint32_t> next;
  while (std::getline(in, text)) {
    std::istringstream fields(text);
    unsigned port, stream, length;
    uint32_t sequence;
    uint64_t launch;
    std::string stamp_text, hex;
    if (!(fields >> port >> stream >> sequence >> launch >> stamp_text >> length >> hex)) {
      check(false, name, "  unparsed frame line: " + text + "\n");
      return;
    }
    Bytes frame = bytes_of(hex);
    Bytes body(frame.begin(), frame.end() - 4);
    if (seal(body) != frame || frame.size() != length) ++fcs_wrong;
    uint64_t cycle = launch + 250;
    uint32_t latency = time_ns(cycle) - static_cast<uint32_t>(std::stoul(stamp_text, nullptr, 16));
    log.frame(6, cycle, "-", frame);

    unsigned set_number = stream == 1 ? 4 : 5;
    SetCounts& set = e[6].sets[set_number];
    if (sequence != next[stream]++) {
      check(false, name, "  transmitted sequences are not 0, 1, 2: " + text.substr(0, 40) + "\n");
      return;
    }
    ++set.frames;
    set.bytes += length;
    set.latency_min = std::min(set.latency_min, latency);
    set.latency_max = std::max(set.latency_max, latency);
    set.latency_sum += latency;
    set.next_seq = sequence + 1;
    set.seq_window = set.seq_window << 1 | 1;
    ++e[6].frames;
    ++count;
  }
  check(count > 50 && next[1] > 20 && next[3] > 20, name + "_count",
        "  only " + std::to_string(count) + " frames\n");
  check(fcs_wrong == 0, name + "_fcs", "  " + std::to_string(fcs_wrong) + " frames with another FCS\n");
  expect_counts(name, transmit_config, log, e);
}

// REFUSALS

void refusal_cases() {
  const std::string map = "rx 0 map 1 5 3\n";
  const std::string frame = hex_of(good_frame(64, {133, 0, 0}));
  expect_refusal("log_port_8", map, "0 10 - " + frame + "\n8 10 - " + frame + "\n", "log_port_8.log:2");
  expect_refusal("log_flag", map, "0 10 late " + frame + "\n", "log_flag.log:1");
  expect_refusal("log_odd_digits", map, "# comment\n\n0 10 - " + frame + "0\n", "log_odd_digits.log:3");
  expect_refusal("log_not_hex", map, "0 10 - 00zz" + frame + "\n", "log_not_hex.log:1");
  expect_refusal("log_cycle", map, "0 1x - " + frame + "\n", "log_cycle.log:1");
  expect_refusal("log_short_line", map, "0 10 -\n", "log_short_line.log:1");
  expect_refusal("log_long_line", map, "0 10 - " + frame + " 00\n", "log_long_line.log:1");

  expect_refusal("config_receiver", "rx 8 map 1 5 3\n", "", "config_receiver.cfg:3");
  expect_refusal("config_transmit_port", "rx 0 map 8 5 3\n", "", "config_transmit_port.cfg:3");
  expect_refusal("config_stream", "rx 0 map 1 128 3\n", "", "config_stream.cfg:3");
  expect_refusal("config_set", "rx 0 map 1 5 128\n", "", "config_set.cfg:3");
  expect_refusal("config_mapped_twice", "rx 0 map 1 5 3\nrx 0 map 1 5 4\n", "", "config_mapped_twice.cfg:4");
  expect_refusal("config_window_wide", "rx 0 window 4294967296\n", "", "config_window_wide.cfg:3");
  expect_refusal("config_window_twice", "rx 0 window 10\nrx 0 window 10\n", "", "config_window_twice.cfg:4");
  expect_refusal("config_inside_stream",
                 "stream 0 0\nheaders ipv4 vlan 0 udp\n"
                 "template 02 00 00 00 00 02 02 00 00 00 00 01 08 00 45 00\n"
                 "template 00 00 12 34 40 00 40 11 00 00 c0 a8 00 01 c0 a8\n"
                 "template 00 02 04 00 05 00 00 00 00 00\n"
                 "interval 400\nlength fixed 64\nrx 0 map 1 5 3\nend\n",
                 "", "config_inside_stream.cfg:10");

  // one tag on two receivers is not mapped twice
  {
    Log log;
    Expected e;
    expect_counts("config_tag_on_two_receivers", "rx 0 map 1 5 3\nrx 1 map 1 5 3\n", log, e);
  }
}

}  // namespace

int main() {
  mkdir(scratch.c_str(), 0777);

  // CRC-32 check value of "123456789"
  Bytes digits = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
  check(crc32(digits) == 0xCBF43926u, "crc32_check_value");

  sequence_cases();
  class_cases();
  unsigned_cases();
  map_cases();
  latency_cases();
  mixed_case();
  transmit_case();
  refusal_cases();

  std::cout << "receive tests: " << passed << " passed, " << failed << " failed\n";
  return failed == 0 ? 0 : 1;
}
