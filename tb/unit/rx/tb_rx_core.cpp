#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <sys/wait.h>
#include <vector>

#include "Vtb_rx_core.h"
#include "verilated.h"

namespace {

using Bytes = std::vector<uint8_t>;

// REGISTERS
constexpr uint32_t LATENCY_WINDOW = 0x00040;
constexpr uint32_t RX_CLEAR = 0x00041;
constexpr uint32_t RX_STATUS = 0x00042;
constexpr uint32_t RX_SNAPSHOT = 0x00043;
constexpr uint32_t SET_FIRST = 0x00048;  // SET_FRAMES_LO, thirteen words to SET_SEQ_WINDOW
constexpr uint32_t RX_FIRST = 0x00060;   // RX_FRAMES, nine counters to RX_OUTSIDE_WINDOW
constexpr uint32_t TAG_MAP = 0x40000;
constexpr int BUS_OK = 0, BUS_REFUSED = 3;
constexpr uint32_t WINDOW_AT_RESET = 0x3B9ACA00;

enum Counter { FRAMES, FCS_ERRORS, RUNTS, OVERSIZE, ER_FRAMES, DROPPED, UNSIGNED, UNMAPPED, OUTSIDE };
const char* const COUNTER_NAMES[9] = {"RX_FRAMES",  "RX_FCS_ERRORS", "RX_RUNTS",    "RX_OVERSIZE",      "RX_ER_FRAMES",
                                      "RX_DROPPED", "RX_UNSIGNED",   "RX_UNMAPPED", "RX_OUTSIDE_WINDOW"};

int failures = 0;
int answer_limit = 32;  // core cycles from the request to the answer
std::string model_program;
std::string scratch;

void fail(const char* format, ...) __attribute__((format(printf, 1, 2)));
void fail(const char* format, ...) {
  va_list args;
  va_start(args, format);
  std::printf("FAIL: ");
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
  if (++failures > 40) {
    std::printf("FAIL: too many failures\n");
    std::exit(1);
  }
}

// FRAME BUILDING
uint32_t crc32(const Bytes& data, size_t count) {
  uint32_t crc = 0xFFFFFFFF;
  for (size_t i = 0; i < count; ++i) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

void put16(Bytes& data, size_t at, uint32_t value) {
  data.at(at) = static_cast<uint8_t>(value >> 8);
  data.at(at + 1) = static_cast<uint8_t>(value);
}

void put32(Bytes& data, size_t at, uint32_t value) {
  put16(data, at, value >> 16);
  put16(data, at + 2, value & 0xFFFF);
}

Bytes seal(Bytes body) {
  uint32_t fcs = crc32(body, body.size());
  for (int i = 0; i < 4; ++i) body.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
  return body;
}

bool fcs_bad(const Bytes& frame) {
  size_t n = frame.size();
  if (n < 4) return true;
  uint32_t sent = frame[n - 4] | frame[n - 3] << 8 | frame[n - 2] << 16 | uint32_t(frame[n - 1]) << 24;
  return crc32(frame, n - 4) != sent;
}

struct Signature {
  uint32_t tag = 0;
  uint32_t sequence = 0;
  uint32_t stamp = 0;
  uint32_t magic = 0x5447;
};

void put_signature(Bytes& body, size_t at, const Signature& s) {
  put16(body, at, s.magic);
  put16(body, at + 2, s.tag);
  put32(body, at + 4, s.sequence);
  put32(body, at + 8, s.stamp);
}

// Layout: tags 0 to 2 (0x8100 or 0x88A8), IPv4 or IPv6, IHL
struct Layout {
  int tags = 0;
  bool ipv6 = false;
  unsigned ihl = 5;
};

unsigned l3_of(const Layout& layout) { return 14 + 4 * layout.tags; }
unsigned header_end(const Layout& layout) { return l3_of(layout) + (layout.ipv6 ? 40 : 4 * layout.ihl); }

// Transmitted frame of length L (FCS included) without its FCS, the signature last
Bytes signed_body(unsigned length, const Signature& s, const Layout& layout, std::mt19937& random) {
  Bytes body(length - 4);
  for (auto& byte : body) byte = static_cast<uint8_t>(random());
  for (int i = 0; i < 6; ++i) body[i] = static_cast<uint8_t>(i == 0 ? 2 : 0);
  size_t at = 12;
  for (int t = 0; t < layout.tags; ++t) {
    put16(body, at, t == 0 && layout.tags == 2 ? 0x88A8 : 0x8100);
    at += 4;
  }
  unsigned l3 = l3_of(layout);
  if (layout.ipv6) {
    put16(body, at, 0x86DD);
    body[l3] = 0x60 | (body[l3] & 0x0F);
    put16(body, l3 + 4, length - 4 - l3 - 40);
  } else {
    put16(body, at, 0x0800);
    body[l3] = static_cast<uint8_t>(0x40 | layout.ihl);
    put16(body, l3 + 2, length - 4 - l3);
  }
  put_signature(body, length - 16, s);
  return body;
}

// FIFO WORDS AND EXPECTED EVENTS
struct Frame {
  Bytes bytes;          // after the SFD, FCS included, as the log writes them
  unsigned length = 0;  // L, 0 without an SFD
  bool no_sfd = false;
  bool er = false;
  bool drop = false;
  unsigned lost = 0;
  uint64_t receive = 0;  // extended receive cycle
  // expected event
  int event_class = 1;
  uint32_t tag = 0, sequence = 0, latency = 0;
  bool cut = false;     // cut short by a FIFO reset, no event
  int words = 0;        // data words written by the MAC
};

int class_of(const Frame& f, bool signed_frame) {
  if (f.er) return 2;
  if (f.length > 1522) return 3;
  if (f.length > 0 && f.length < 64) return 4;
  if (f.length == 0 || fcs_bad(f.bytes)) return 5;
  if (f.drop) return 6;
  return signed_frame ? 0 : 1;
}

// Parse by the rules of the specification's section Signature checker
bool parse_signature(const Bytes& frame, Signature& s, size_t* position = nullptr) {
  size_t n = frame.size();
  if (n < 64) return false;
  unsigned tags = 0;
  unsigned type = frame[12] << 8 | frame[13];
  while (tags < 2 && (type == 0x8100 || type == 0x88A8)) {
    ++tags;
    type = frame[12 + 4 * tags] << 8 | frame[13 + 4 * tags];
  }
  size_t l3 = 14 + 4 * tags, end, header;
  if (type == 0x0800) {
    if ((frame[l3] >> 4) != 4 || (frame[l3] & 15) < 5) return false;
    end = l3 + (frame[l3 + 2] << 8 | frame[l3 + 3]);
    header = l3 + 4 * (frame[l3] & 15);
  } else if (type == 0x86DD) {
    if ((frame[l3] >> 4) != 6) return false;
    end = l3 + 40 + (frame[l3 + 4] << 8 | frame[l3 + 5]);
    header = l3 + 40;
  } else {
    return false;
  }
  if (end > n - 4 || end < header + 12) return false;
  size_t at = end - 12;
  if (position) *position = at;
  s.magic = frame[at] << 8 | frame[at + 1];
  s.tag = frame[at + 2] << 8 | frame[at + 3];
  s.sequence = uint32_t(frame[at + 4]) << 24 | frame[at + 5] << 16 | frame[at + 6] << 8 | frame[at + 7];
  s.stamp = uint32_t(frame[at + 8]) << 24 | frame[at + 9] << 16 | frame[at + 10] << 8 | frame[at + 11];
  return s.magic == 0x5447 && (s.tag >> 10) == 0;
}

// EPOCH TABLE
// Nominal: 8 ns per cycle. Steered: every epoch has its own rate within 200 ppm.
constexpr uint64_t RATE_NOMINAL = uint64_t(8) << 32;
constexpr int EPOCH_BITS = 17;
bool steered = false;

uint64_t rate_of(uint64_t epoch) {
  if (!steered) return RATE_NOMINAL;
  uint64_t h = (epoch + 11) * 0x9E3779B97F4A7C15ull;
  h ^= h >> 29;
  return RATE_NOMINAL - 6871947 + h % (2 * 6871947 + 1);
}

// T_k in 2^-32 ns; steered epochs follow each other without a step, from an
// offset whose low bits carry into the nanoseconds
unsigned __int128 base_of(uint64_t epoch) {
  if (!steered) return static_cast<unsigned __int128>(epoch) << 52;
  static std::vector<unsigned __int128> known = {(static_cast<unsigned __int128>(0x123456789ull) << 40) | 0xFEDCBA98ull};
  while (known.size() <= epoch)
    known.push_back(known.back() + (static_cast<unsigned __int128>(rate_of(known.size() - 1)) << EPOCH_BITS));
  return known[epoch];
}

uint32_t time_ns(uint64_t cycle) {
  uint64_t epoch = cycle >> EPOCH_BITS;
  unsigned __int128 t = base_of(epoch) + static_cast<unsigned __int128>(cycle & ((1u << EPOCH_BITS) - 1)) * rate_of(epoch);
  return static_cast<uint32_t>(t >> 32);
}

// REFERENCE COUNTERS
struct Set {
  uint64_t frames = 0, bytes = 0;
  uint32_t lost = 0, late = 0, duplicates = 0;
  uint32_t latency_min = 0xFFFFFFFF, latency_max = 0;
  uint64_t latency_sum = 0;
  uint32_t next = 0, window = 0;
  bool used = false;

  void accept(uint32_t length, uint32_t sequence, uint32_t latency) {
    used = true;
    frames = (frames + 1) & ((uint64_t(1) << 40) - 1);
    bytes = (bytes + length) & ((uint64_t(1) << 48) - 1);
    latency_min = std::min(latency_min, latency);
    latency_max = std::max(latency_max, latency);
    latency_sum = (latency_sum + latency) & ((uint64_t(1) << 56) - 1);
    uint32_t d = sequence - next;
    if (d < 0x80000000u) {
      lost += d;
      window = d >= 31 ? 1 : (window << (d + 1)) | 1;
      next = sequence + 1;
      return;
    }
    uint32_t k = next - 1 - sequence;
    if (k < 32) {
      if (window >> k & 1) {
        duplicates = (duplicates + 1) & 0xFFFFFF;
      } else {
        window |= 1u << k;
        ++late;
        --lost;
      }
      return;
    }
    ++late;
  }

  // the thirteen SET_* words
  std::array<uint32_t, 13> words() const {
    return {uint32_t(frames),      uint32_t(frames >> 32), uint32_t(bytes),   uint32_t(bytes >> 32),
            lost,                  late,                   duplicates,        latency_min,
            latency_max,           uint32_t(latency_sum),  uint32_t(latency_sum >> 32), next,
            window};
  }
};

const char* const SET_WORD_NAMES[13] = {"SET_FRAMES_LO", "SET_FRAMES_HI",   "SET_BYTES_LO",       "SET_BYTES_HI",
                                        "SET_LOST",      "SET_LATE",        "SET_DUPLICATES",     "SET_LATENCY_MIN",
                                        "SET_LATENCY_MAX", "SET_LATENCY_SUM_LO", "SET_LATENCY_SUM_HI", "SET_NEXT_SEQ",
                                        "SET_SEQ_WINDOW"};

struct Reference {
  std::array<uint32_t, 9> counters{};
  std::array<Set, 128> sets{};
  std::array<uint8_t, 1024> map{};
  uint32_t window = WINDOW_AT_RESET;

  void apply(const Frame& f, bool clearing) {
    counters[DROPPED] += f.lost;
    switch (f.event_class) {
      case 2: ++counters[ER_FRAMES]; return;
      case 3: ++counters[OVERSIZE]; return;
      case 4: ++counters[RUNTS]; return;
      case 5: ++counters[FCS_ERRORS]; return;
      case 6: ++counters[DROPPED]; return;
      default: break;
    }
    if (clearing) {
      ++counters[DROPPED];
      return;
    }
    ++counters[FRAMES];
    if (f.event_class == 1) {
      ++counters[UNSIGNED];
      return;
    }
    uint8_t entry = map[f.tag];
    if (!(entry & 0x80)) {
      ++counters[UNMAPPED];
      return;
    }
    if (f.latency > window) {
      ++counters[OUTSIDE];
      return;
    }
    sets[entry & 0x7F].accept(f.length, f.sequence, f.latency);
  }
};

// BENCH
struct Bus {
  bool busy = false;
  bool write = false;
  uint32_t address = 0, data = 0;
  uint64_t issued = 0;
  bool done = false;
  int status = 0;
  uint32_t read = 0;
  uint64_t answered = 0;
};

struct Word {
  uint64_t ready_at;
  uint64_t value;  // bit 32 marks the status word
  int frame;
};

class Bench {
 public:
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vtb_rx_core> top;
  std::mt19937 random{12345};

  uint64_t cycle = 0;
  uint64_t c_core = (uint64_t(5) << EPOCH_BITS) - 30000;  // epochs change early in the run
  std::vector<Frame> frames;
  std::deque<Word> source;
  int source_gap = 0;       // percent of cycles without a word offered
  bool presenting = false;
  int flush_left = 0;
  size_t backlog_max = 0;

  bool converting = false;
  int ack_in = 0;
  uint32_t request_cycle = 0;
  uint64_t request_c_core = 0;
  int convert_min = 1, convert_max = 8;
  uint64_t conversions = 0;

  std::deque<int> pending;  // frames whose event is due, in order
  std::vector<int> handled; // frames in the order their events were taken
  std::vector<uint64_t> handled_at;
  std::vector<bool> handled_clearing;
  uint64_t events = 0;

  Bus bus;
  int answer_max = 0;
  uint64_t bus_requests = 0;

  Reference reference;
  bool clear_seen = false;
  uint64_t clear_first = 0, clear_last = 0;
  std::function<void()> on_clear_start;

  Bench() : context(new VerilatedContext), top(new Vtb_rx_core(context.get())) {
    top->clk_core = 0;
    top->rst_n = 0;
    top->rx_flush = 0;
    top->rxf_valid = 0;
    top->bus_req = 0;
    top->time_ack = 0;
    top->cycle_core = c_core;
    top->eval();
    for (int i = 0; i < 5; ++i) tick();
    top->rst_n = 1;
    for (int i = 0; i < 5; ++i) tick();
  }

  void tick() {
    // inputs of this cycle
    bool flushing = flush_left > 0;
    top->rx_flush = flushing;
    if (!presenting && !flushing && !source.empty() && source.front().ready_at <= cycle &&
        int(random() % 100) >= source_gap)
      presenting = true;
    top->rxf_valid = presenting;
    if (presenting) {
      top->rxf_data = static_cast<uint32_t>(source.front().value);
      top->rxf_status = (source.front().value >> 32) & 1;
    }
    bool ack = converting && ack_in == 0;
    top->time_ack = ack;
    if (ack) top->time_ns = time_ns(extend(request_cycle, request_c_core));
    top->cycle_core = c_core;
    top->bus_req = bus.busy && bus.issued == cycle;
    top->bus_write = bus.write;
    top->bus_addr = bus.address;
    top->bus_wdata = bus.data;

    top->clk_core = 0;
    top->eval();

    // observations before the edge
    size_t backlog = 0;
    for (const Word& w : source) backlog += w.ready_at <= cycle;
    backlog_max = std::max(backlog_max, backlog);

    bool taken = presenting && top->rxf_ready;
    if (flushing && top->rxf_ready) fail("rxf_ready during rx_flush at cycle %llu", (unsigned long long)cycle);

    if (converting) {
      if (!top->time_req) fail("time_req dropped before time_ack at cycle %llu", (unsigned long long)cycle);
      else if (top->time_cycle != request_cycle) fail("time_cycle changed before time_ack");
    } else if (top->time_req) {
      converting = true;
      request_cycle = top->time_cycle;
      request_c_core = c_core;
      ack_in = convert_min + int(random() % (convert_max - convert_min + 1));
      ++conversions;
    }

    if (top->clear_running) {
      if (!clear_seen) {
        clear_seen = true;
        clear_first = cycle;
        if (on_clear_start) on_clear_start();
      }
      clear_last = cycle;
    }

    if (top->event_valid && top->event_ready) take_event(top->clear_running);

    if (bus.busy && !bus.done && top->bus_ack) {
      if (cycle == bus.issued) fail("bus answer in the cycle of the request");
      bus.done = true;
      bus.status = top->bus_status;
      bus.read = top->bus_rdata;
      bus.answered = cycle;
      int answer = int(cycle - bus.issued);
      answer_max = std::max(answer_max, answer);
      if (answer > answer_limit)
        fail("bus %s of %05x answered after %d core cycles", bus.write ? "write" : "read", bus.address, answer);
    } else if (bus.busy && !bus.done && cycle - bus.issued > 64) {
      fail("bus %s of %05x never answered", bus.write ? "write" : "read", bus.address);
      bus.done = true;
      bus.status = -1;
    }

    top->clk_core = 1;
    top->eval();

    // state after the edge
    if (taken) {
      source.pop_front();
      presenting = false;
    }
    if (ack) converting = false;
    else if (converting) --ack_in;
    if (flush_left > 0) --flush_left;
    c_core += 2;
    ++cycle;
  }

  static uint64_t extend(uint32_t low19, uint64_t c) {
    // the latest cycle at or before c with these low 19 bits
    uint64_t candidate = (c & ~uint64_t(0x7FFFF)) | low19;
    if (candidate > c) candidate -= uint64_t(1) << 19;
    return candidate;
  }

  void take_event(bool clearing) {
    ++events;
    while (!pending.empty() && frames[pending.front()].cut) pending.pop_front();
    if (pending.empty()) {
      fail("event of class %d with no frame due", int(top->event_class));
      return;
    }
    int number = pending.front();
    pending.pop_front();
    const Frame& f = frames[number];
    if (c_core - f.receive > 65535)
      fail("frame %d reached the checker more than 2^16 cycles after it arrived (bench timing)", number);
    bool same = top->event_class == f.event_class && top->event_lost == f.lost;
    if (f.event_class <= 1) same = same && top->event_length == f.length;
    if (f.event_class == 0)
      same = same && top->event_tag == f.tag && top->event_seq == f.sequence && top->event_latency == f.latency;
    if (!same)
      fail("frame %d event class %d lost %d tag %d seq %u latency %u length %d, want class %d lost %u tag %u seq %u "
           "latency %u length %u",
           number, int(top->event_class), int(top->event_lost), int(top->event_tag), top->event_seq,
           top->event_latency, int(top->event_length), f.event_class, f.lost, f.tag, f.sequence, f.latency,
           f.length);
    handled.push_back(number);
    handled_at.push_back(cycle);
    handled_clearing.push_back(clearing);
    reference.apply(f, clearing);
  }

  // FIFO entries of a frame as the MAC writes them
  void queue_frame(Frame f, uint64_t ready_at, bool paced = false) {
    int number = int(frames.size());
    unsigned stored = std::min<unsigned>(f.length, 1526);
    int full = int((stored + 3) / 4);
    if (f.no_sfd) full = 0;
    if (f.drop) {
      if (full == 0) f.drop = false;
      else f.words = int(random() % full);
    } else {
      f.words = full;
    }
    for (int w = 0; w < f.words; ++w) {
      uint32_t value = 0;
      for (int b = 0; b < 4; ++b) {
        size_t at = 4 * w + b;
        value = value << 8 | (at < f.length ? f.bytes[at] : 0);
      }
      source.push_back({paced ? ready_at + 2 * w : ready_at, value, number});
    }
    uint32_t status = uint32_t(f.receive & 0xFFFF) | std::min<uint32_t>(f.length, 2047) << 16 |
                      uint32_t(f.no_sfd || fcs_bad(f.bytes)) << 27 | uint32_t(f.er) << 28 | f.lost << 29 |
                      uint32_t(f.drop) << 31;
    source.push_back({paced ? ready_at + 2 * f.words + 2 : ready_at, (uint64_t(1) << 32) | status, number});
    frames.push_back(f);
    pending.push_back(number);
  }

  // BUS
  void request(bool write, uint32_t address, uint32_t data) {
    if (bus.busy) fail("bench: bus request while one is outstanding");
    bus = Bus();
    bus.busy = true;
    bus.write = write;
    bus.address = address;
    bus.data = data;
    bus.issued = cycle;
    ++bus_requests;
  }

  bool bus_done() const { return bus.done; }

  Bus finish_bus() {
    while (!bus.done) tick();
    Bus result = bus;
    bus.busy = false;
    tick();
    return result;
  }

  uint32_t read(uint32_t address) {
    request(false, address, 0);
    Bus b = finish_bus();
    if (b.status != BUS_OK) fail("read of %05x answered status %d", address, b.status);
    return b.read;
  }

  int write(uint32_t address, uint32_t data) {
    request(true, address, data);
    return finish_bus().status;
  }

  std::array<uint32_t, 13> snapshot(unsigned set, bool zero = false) {
    int status = write(RX_SNAPSHOT, set | (zero ? 0x80000000u : 0));
    if (status != BUS_OK) fail("RX_SNAPSHOT of set %u answered status %d", set, status);
    std::array<uint32_t, 13> words{};
    for (int i = 0; i < 13; ++i) words[i] = read(SET_FIRST + i);
    return words;
  }

  void map(unsigned tag, unsigned set) {
    if (write(TAG_MAP + tag, 0x80 | set) != BUS_OK) fail("tag map write of tag %u refused", tag);
    reference.map[tag] = static_cast<uint8_t>(0x80 | set);
  }

  size_t live() const {
    size_t left = 0;
    for (int number : pending) left += !frames[number].cut;
    return left;
  }

  void run_until_drained(uint64_t limit = 400000) {
    uint64_t start = cycle;
    while ((!source.empty() || live() || converting) && cycle - start < limit) tick();
    for (int i = 0; i < 100; ++i) tick();
    if (!source.empty()) fail("%zu FIFO words never taken", source.size());
    if (live()) fail("%zu frames gave no event", live());
  }

  void clear(uint32_t bits) {
    clear_seen = false;
    on_clear_start = [this, bits]() {
      if (bits & 2) reference.counters = {};
      if (bits & 1) reference.sets = {};
    };
    int status = write(RX_CLEAR, bits);
    if (status != BUS_OK) fail("RX_CLEAR answered status %d", status);
    uint64_t start = cycle;
    while ((read(RX_STATUS) & 1) && cycle - start < 5000) {}
    // Clearing the per-port counters alone may take effect at once, without a running clear
    if (!clear_seen && (bits & 1)) fail("RX_CLEAR of the sets never raised clear_running");
    if (!clear_seen) on_clear_start();
    int length = int(clear_last - clear_first + 1);
    if (clear_seen && length > 1280 + 32) fail("RX_CLEAR ran %d core cycles", length);
    on_clear_start = nullptr;
  }
};

// FRAME FACTORY
struct Stream {
  uint32_t tag;
  uint32_t next = 0;
};

class Factory {
 public:
  Bench& bench;
  std::mt19937 random{777};

  explicit Factory(Bench& b) : bench(b) {}

  unsigned pick(unsigned low, unsigned high) { return low + random() % (high - low + 1); }

  // receive cycle some time before now, within the reach of the extension
  unsigned behind_max = 3000;
  uint64_t plan = 0;  // core cycle in which the frame's words are due, 0 for now

  uint64_t receive_cycle() {
    uint64_t due = std::max(plan, bench.cycle);
    return bench.c_core + 2 * (due - bench.cycle) - pick(4, behind_max);
  }

  // simple: IPv4 without tags, options or padding
  Frame good_signed(uint32_t tag, uint32_t sequence, uint32_t latency, unsigned length = 0, bool simple = false) {
    Frame f;
    Layout layout;
    if (!simple) {
      layout.tags = int(pick(0, 2));
      layout.ipv6 = pick(0, 3) == 0;
      if (!layout.ipv6 && pick(0, 4) == 0) layout.ihl = pick(6, 15);
    }
    unsigned shortest = header_end(layout) + 8 + 12 + 4;
    if (length == 0) length = pick(0, 5) == 0 ? pick(64, 1522) : pick(64, 200);
    length = std::max(length, std::max(shortest, 64u));
    f.receive = receive_cycle();
    f.latency = latency;
    Signature s{tag, sequence, time_ns(f.receive) - latency};
    Bytes body;
    if (!simple && pick(0, 4) == 0 && length + 20 <= 1522) {
      // padding after the IP payload, added in the network
      body = signed_body(length, s, layout, random);
      unsigned pad = pick(1, 20);
      for (unsigned i = 0; i < pad; ++i) body.push_back(static_cast<uint8_t>(random()));
      length += pad;
    } else {
      body = signed_body(length, s, layout, random);
    }
    f.bytes = seal(body);
    f.length = length;
    f.tag = tag;
    f.sequence = sequence;
    return finish(f);
  }

  Frame unsigned_kind(unsigned kind) {
    Frame f = good_signed(pick(0, 1023), pick(0, 100), 100);
    Bytes body(f.bytes.begin(), f.bytes.end() - 4);
    unsigned n = unsigned(body.size()) + 4;
    unsigned tags = 0;
    while (tags < 2 && ((body[12 + 4 * tags] << 8 | body[13 + 4 * tags]) == 0x8100 ||
                        (body[12 + 4 * tags] << 8 | body[13 + 4 * tags]) == 0x88A8))
      ++tags;
    unsigned l3 = 14 + 4 * tags;
    bool ipv6 = (body[12 + 4 * tags] << 8 | body[13 + 4 * tags]) == 0x86DD;
    switch (kind % 8) {
      case 0: put16(body, n - 16, 0x5448); break;                       // magic
      case 1: body[n - 14] |= 0x04 << (random() % 6); break;            // tag bits
      case 2: put16(body, l3 + (ipv6 ? 4 : 2), (body[l3 + (ipv6 ? 4 : 2)] << 8 | body[l3 + (ipv6 ? 5 : 3)]) + 1); break;
      case 3: put16(body, l3 + (ipv6 ? 4 : 2), ipv6 ? 11 : 4 * (body[l3] & 15) + 11); break;
      case 4: put16(body, 12 + 4 * tags, 0x0806); break;
      case 5: body[l3] = ipv6 ? 0x40 : 0x60 | (body[l3] & 15); break;   // version
      case 6: if (!ipv6) body[l3] = 0x44; else body[l3] = 0x70; break;
      case 7:                                                            // a third tag
        body.insert(body.begin() + 12, {0x81, 0x00, 0x00, 0x01});
        put16(body, 12, 0x88A8);
        put16(body, 16, 0x8100);
        put16(body, 20, 0x8100);
        break;
    }
    f.bytes = seal(body);
    f.length = unsigned(f.bytes.size());
    return finish(f);
  }

  Frame finish(Frame& f) {
    Signature s;
    bool signed_frame = !f.no_sfd && parse_signature(f.bytes, s);
    f.event_class = class_of(f, signed_frame);
    if (f.event_class == 0) {
      f.tag = s.tag & 0x3FF;
      f.sequence = s.sequence;
      f.latency = time_ns(f.receive) - s.stamp;
    } else {
      f.tag = f.sequence = f.latency = 0;
    }
    return f;
  }

  // a frame of one of the classes 2 to 6
  Frame faulty(unsigned kind) {
    Frame f;
    switch (kind % 7) {
      case 0: f = good_signed(pick(0, 1023), 0, 10); f.er = true; break;
      case 1: {
        unsigned length = pick(1523, 2100);
        Bytes body(length - 4);
        for (auto& b : body) b = static_cast<uint8_t>(random());
        f.bytes = seal(body);
        f.length = length;
        f.receive = receive_cycle();
        break;
      }
      case 2: {
        unsigned length = pick(1, 63);
        Bytes body(length);
        for (auto& b : body) b = static_cast<uint8_t>(random());
        f.bytes = length >= 8 && pick(0, 1) ? seal(Bytes(body.begin(), body.end() - 4)) : body;
        f.length = length;
        f.receive = receive_cycle();
        break;
      }
      case 3: f = good_signed(pick(0, 1023), 0, 10); f.bytes[pick(0, f.length - 1)] ^= 1 << pick(0, 7); break;
      case 4: f.no_sfd = true; f.length = 0; f.receive = receive_cycle(); break;
      case 5: f = good_signed(pick(0, 1023), 0, 10); f.drop = true; break;
      case 6: f = unsigned_kind(pick(0, 7)); f.drop = true; break;
    }
    return finish(f);
  }
};

// MODEL COMPARISON
std::string hex_of(const Bytes& data) {
  if (data.empty()) return "-";
  static const char digits[] = "0123456789abcdef";
  std::string text;
  for (uint8_t b : data) {
    text += digits[b >> 4];
    text += digits[b & 15];
  }
  return text;
}

// Log of the frames whose events were taken from index first on, as tgen_model receive reads it
std::string log_of(const Bench& bench, size_t first) {
  std::ostringstream log;
  for (size_t i = first; i < bench.handled.size(); ++i) {
    const Frame& f = bench.frames[bench.handled[i]];
    for (unsigned k = 0; k < f.lost; ++k) log << "0 " << f.receive << " lost -\n";
    std::string flags;
    if (f.er) flags += ",er";
    if (f.drop) flags += ",drop";
    if (bench.handled_clearing[i]) flags += ",clear";
    log << "0 " << f.receive << " " << (flags.empty() ? "-" : flags.substr(1)) << " " << hex_of(f.bytes) << "\n";
  }
  return log.str();
}

struct ModelCounts {
  std::array<uint64_t, 9> counters{};
  std::map<unsigned, std::array<uint64_t, 10>> sets;  // frames bytes lost late duplicates min max sum next window
  bool ok = false;
};

ModelCounts run_model(const std::string& name, const std::string& config, const std::string& log) {
  ModelCounts counts;
  std::string base = scratch + "/" + name;
  std::ofstream(base + ".cfg") << "start 3000000\nrun 1000\n" << config;
  std::ofstream(base + ".log") << log;
  std::string command = model_program + " receive " + base + ".cfg " + base + ".log > " + base + ".out 2> " + base + ".err";
  int status = std::system(command.c_str());
  if (!WIFEXITED(status) || WEXITSTATUS(status) != 0) {
    fail("%s: tgen_model receive failed, see %s.err", name.c_str(), base.c_str());
    return counts;
  }
  std::ifstream in(base + ".out");
  std::string line;
  int lines = 0;
  while (std::getline(in, line)) {
    std::istringstream words(line);
    unsigned port;
    std::string name_word;
    words >> port >> name_word;
    if (port != 0) continue;
    ++lines;
    if (name_word == "set") {
      unsigned set;
      words >> set;
      std::array<uint64_t, 10> values{};
      std::string label;
      for (int i = 0; i < 10; ++i) {
        words >> label;
        if (i == 2) {
          long long lost;
          words >> lost;
          values[i] = static_cast<uint32_t>(lost);
        } else if (i == 9) {
          std::string w;
          words >> w;
          values[i] = std::stoul(w, nullptr, 16);
        } else {
          words >> values[i];
        }
      }
      counts.sets[set] = values;
    } else {
      for (int i = 0; i < 9; ++i)
        if (name_word == COUNTER_NAMES[i]) words >> counts.counters[i];
    }
  }
  counts.ok = lines >= 9;
  if (!counts.ok) fail("%s: unparsed output of tgen_model receive", name.c_str());
  return counts;
}

// Read every counter and the sets given, and compare with the bench's reference and the model
void compare_all(Bench& bench, const std::string& name, const std::vector<unsigned>& sets, const ModelCounts* model) {
  for (int i = 0; i < 9; ++i) {
    uint32_t got = bench.read(RX_FIRST + i);
    if (got != bench.reference.counters[i])
      fail("%s: %s reads %u, reference %u", name.c_str(), COUNTER_NAMES[i], got, bench.reference.counters[i]);
    if (model && model->ok && got != model->counters[i])
      fail("%s: %s reads %u, tgen_model %llu", name.c_str(), COUNTER_NAMES[i], got,
           (unsigned long long)model->counters[i]);
  }
  for (unsigned set : sets) {
    auto words = bench.snapshot(set);
    auto want = bench.reference.sets[set].words();
    for (int i = 0; i < 13; ++i)
      if (words[i] != want[i])
        fail("%s: set %u %s reads %08x, reference %08x", name.c_str(), set, SET_WORD_NAMES[i], words[i], want[i]);
    if (model && model->ok) {
      auto found = model->sets.find(set);
      std::array<uint64_t, 10> m{};
      if (found != model->sets.end()) m = found->second;
      else m[5] = 0xFFFFFFFF;
      uint64_t frames = words[0] | uint64_t(words[1]) << 32, bytes = words[2] | uint64_t(words[3]) << 32;
      uint64_t sum = words[9] | uint64_t(words[10]) << 32;
      std::array<uint64_t, 10> got = {frames, bytes, words[4], words[5], words[6], words[7], words[8], sum, words[11], words[12]};
      if (got != m) fail("%s: set %u differs from tgen_model (frames %llu against %llu)", name.c_str(), set,
                         (unsigned long long)frames, (unsigned long long)m[0]);
    }
  }
}

std::string map_config(const Reference& reference) {
  std::ostringstream config;
  for (unsigned t = 0; t < 1024; ++t)
    if (reference.map[t] & 0x80) config << "rx 0 map " << t / 128 << " " << t % 128 << " " << (reference.map[t] & 0x7F) << "\n";
  if (reference.window != WINDOW_AT_RESET) config << "rx 0 window " << reference.window << "\n";
  return config.str();
}

// TESTS

void test_reset_values(Bench& bench) {
  // The counts are cleared by por, which may take a clear's time; the register table gives RX_STATUS 0 at reset.
  uint64_t start = bench.cycle;
  uint32_t status = bench.read(RX_STATUS);
  if (status != 0) {
    while ((bench.read(RX_STATUS) & 1) && bench.cycle - start < 5000) {}
    std::printf("reset: RX_STATUS read %u after por, clear running for %llu core cycles\n", status,
                (unsigned long long)(bench.cycle - start));
    if (bench.cycle - start > 1280 + 64) fail("the clear after por runs %llu core cycles", (unsigned long long)(bench.cycle - start));
  }
  if (bench.read(LATENCY_WINDOW) != WINDOW_AT_RESET) fail("LATENCY_WINDOW at reset is not 1 s");
  for (int i = 0; i < 9; ++i)
    if (bench.read(RX_FIRST + i) != 0) fail("%s at reset is not 0", COUNTER_NAMES[i]);
  for (unsigned t : {0u, 1u, 133u, 1023u})
    if (bench.read(TAG_MAP + t) != 0) fail("tag map entry %u at reset is not 0", t);
  for (int i = 0; i < 13; ++i)
    if (bench.read(SET_FIRST + i) != 0) fail("%s before any snapshot is not 0", SET_WORD_NAMES[i]);
  auto words = bench.snapshot(77);
  auto empty = Set().words();
  if (words != empty) fail("snapshot of a set after por is not the cleared state");

  // read-only registers refuse writes
  for (uint32_t address : {RX_STATUS, SET_FIRST, SET_FIRST + 12, RX_FIRST, RX_FIRST + 8})
    if (bench.write(address, 1) != BUS_REFUSED) fail("write to read-only %05x not refused", address);

  // register and map write and read back
  if (bench.write(LATENCY_WINDOW, 12345) != BUS_OK || bench.read(LATENCY_WINDOW) != 12345)
    fail("LATENCY_WINDOW does not read back");
  bench.write(LATENCY_WINDOW, WINDOW_AT_RESET);
  if (bench.write(TAG_MAP + 1023, 0x85) != BUS_OK || bench.read(TAG_MAP + 1023) != 0x85)
    fail("tag map entry 1023 does not read back");
  bench.write(TAG_MAP + 1023, 0);
}

// Every kind of frame, with losses, against the reference and tgen_model
void test_mixed(Bench& bench, Factory& factory, const std::string& name, int count) {
  bench.clear(3);
  size_t first = bench.handled.size();
  std::vector<Stream> streams;
  for (unsigned t : {5u, 133u, 2u * 128 + 7, 3u * 128 + 7, 1023u, 640u}) streams.push_back({t});
  for (unsigned i = 0; i < streams.size(); ++i) bench.map(streams[i].tag, i < 3 ? 10 + i : i == 3 ? 12 : 100 + i);
  bench.reference.window = 2000000;
  bench.write(LATENCY_WINDOW, 2000000);

  for (int n = 0; n < count; ++n) {
    unsigned kind = factory.pick(0, 99);
    Frame f;
    if (kind < 55) {
      Stream& s = streams[factory.pick(0, unsigned(streams.size()) - 1)];
      uint32_t sequence = s.next++;
      unsigned twist = factory.pick(0, 19);
      if (twist == 0) sequence += factory.pick(1, 40);               // a gap
      else if (twist == 1 && sequence > 3) sequence -= factory.pick(1, 3);  // late or repeated
      else if (twist == 2) sequence = s.next - 1 + 0x80000000u;      // far behind
      s.next = std::max(s.next, sequence + 1);
      uint32_t latency = factory.pick(0, 9) == 0 ? factory.pick(1999990, 2000010) : factory.pick(0, 200000);
      if (factory.pick(0, 29) == 0) latency = 0xFFFFFFF0u + factory.pick(0, 15);  // stamp from the future
      f = factory.good_signed(s.tag, sequence, latency);
    } else if (kind < 62) {
      f = factory.good_signed(factory.pick(0, 1023) | 0x10, factory.pick(0, 1000), 50);  // mostly unmapped
    } else if (kind < 78) {
      f = factory.unsigned_kind(factory.pick(0, 7));
    } else {
      f = factory.faulty(factory.pick(0, 6));
    }
    if (factory.pick(0, 14) == 0) f.lost = factory.pick(1, 3);
    bench.queue_frame(f, bench.cycle);
    // keep the FIFO side busy but bounded
    while (bench.source.size() > 200) bench.tick();
  }
  bench.run_until_drained();

  std::vector<unsigned> sets = {10, 11, 12, 104, 105, 0, 127};
  if (steered) {
    compare_all(bench, name, sets, nullptr);
  } else {
    ModelCounts model = run_model(name, map_config(bench.reference), log_of(bench, first));
    compare_all(bench, name, sets, &model);
  }

  // each half of RX_CLEAR alone
  bench.clear(2);
  compare_all(bench, name + "_clear_counters", sets, nullptr);
  bench.clear(1);
  compare_all(bench, name + "_clear_sets", sets, nullptr);
}

// The parse cases of the model's tests, each as one frame through the checker
void test_parse(Bench& bench, Factory& factory) {
  bench.clear(3);
  bench.map(133, 9);
  std::vector<std::pair<std::string, Bytes>> cases;
  std::vector<bool> want_signed;
  uint64_t receive = 0;
  auto add = [&](const std::string& name, const Bytes& body, bool signed_frame) {
    cases.push_back({name, seal(body)});
    want_signed.push_back(signed_frame);
  };
  auto base = [&](unsigned length, const Layout& layout) {
    receive = factory.receive_cycle();
    return signed_body(length, {133, uint32_t(cases.size()), time_ns(receive) - 400}, layout, factory.random);
  };
  Signature s{133, 0, 0};

  Layout v4, v6, wide;
  v6.ipv6 = true;
  wide.ihl = 15;
  Bytes b = base(64, v4);
  add("ipv4", b, true);
  b = base(100, v4);
  put16(b, 16, 100 - 4 - 14 + 1);
  b.push_back(0);
  s = {133, uint32_t(cases.size()), 0};
  put_signature(b, 100 - 4 + 1 - 12, s);
  b.pop_back();
  add("ipv4 end one past L - 4", b, false);
  b = base(64, v4);
  put16(b, 16, 32);
  put_signature(b, 34, {133, uint32_t(cases.size()), 0});
  add("ipv4 signature at the header end", b, true);
  b = base(64, v4);
  put16(b, 16, 31);
  put_signature(b, 33, {133, uint32_t(cases.size()), 0});
  add("ipv4 signature in the header", b, false);
  b = base(90, wide);
  add("ipv4 IHL 15", b, true);
  b = base(90, wide);
  put16(b, 16, 59);
  put_signature(b, 61, {133, uint32_t(cases.size()), 0});
  add("ipv4 IHL 15 signature in the header", b, false);
  b = base(78, v6);
  add("ipv6", b, true);
  b = base(100, v6);
  put16(b, 18, 12);
  put_signature(b, 54, {133, uint32_t(cases.size()), 0});
  add("ipv6 signature at the header end", b, true);
  b = base(100, v6);
  put16(b, 18, 11);
  put_signature(b, 53, {133, uint32_t(cases.size()), 0});
  add("ipv6 signature in the header", b, false);
  for (unsigned pad = 1; pad <= 4; ++pad) {
    b = base(64 + 4 * pad, v4);
    put16(b, 16, 64 + 4 * pad - 4 - 14 - pad);
    put_signature(b, 64 + 4 * pad - 4 - pad - 12, {133, uint32_t(cases.size()), 0});
    add("ipv4 padded by " + std::to_string(pad), b, true);
  }
  for (int tags = 0; tags <= 2; ++tags) {
    Layout t;
    t.tags = tags;
    add("tags " + std::to_string(tags), base(66, t), true);
  }
  b = base(70, v4);
  b.insert(b.begin() + 12, {0x81, 0x00, 0x00, 0x01, 0x81, 0x00, 0x00, 0x02, 0x81, 0x00, 0x00, 0x03});
  add("three tags", b, false);
  b = base(66, v4);
  put16(b, 12, 0x9100);
  add("EtherType 0x9100", b, false);

  // stamps follow the receive cycle of each frame
  std::vector<uint64_t> receives;
  for (size_t i = 0; i < cases.size(); ++i) {
    Frame f;
    f.bytes = cases[i].second;
    f.length = unsigned(f.bytes.size());
    f.receive = factory.receive_cycle();
    Signature found;
    size_t at = 0;
    bool is_signed = parse_signature(f.bytes, found, &at);
    if (is_signed != want_signed[i])
      fail("bench: parse case %s is %s by the bench's own parse", cases[i].first.c_str(), is_signed ? "signed" : "unsigned");
    if (is_signed) {
      // place a stamp that gives 400 ns at this receive cycle
      Bytes body(f.bytes.begin(), f.bytes.end() - 4);
      put32(body, at + 8, time_ns(f.receive) - 400);
      f.bytes = seal(body);
    }
    Frame done = factory.finish(f);
    if ((done.event_class == 0) != want_signed[i]) fail("bench: parse case %s misbuilt", cases[i].first.c_str());
    bench.queue_frame(done, bench.cycle);
  }
  bench.run_until_drained();
  compare_all(bench, "parse", {9}, nullptr);
  std::printf("parse: %zu cases\n", cases.size());
}

// One 64-byte frame every 41 core cycles with host reads running
void test_rate(Bench& bench, Factory& factory) {
  bench.clear(3);
  bench.map(42, 3);
  bench.source_gap = 0;
  bench.convert_min = 5;
  bench.convert_max = 11;
  size_t first = bench.handled.size();
  uint64_t start = bench.cycle + 20;
  const int count = 600;
  bench.backlog_max = 0;
  for (int n = 0; n < count; ++n) {
    Frame f = factory.good_signed(42, uint32_t(n), 1000 + n, 64, true);
    f.receive = bench.c_core + 2 * (start + 41 * n - bench.cycle) - 70;
    f = factory.finish(f);
    // the stamp was made for the first receive cycle: recompute for the paced one
    Signature s{42, uint32_t(n), time_ns(f.receive) - (1000 + n)};
    Bytes body(f.bytes.begin(), f.bytes.end() - 4);
    put_signature(body, f.length - 16, s);
    f.bytes = seal(body);
    f = factory.finish(f);
    bench.queue_frame(f, start + 41 * n, true);
  }
  // host traffic while the frames pass: snapshots and counter reads
  // Each copy holds frames 0 to n - 1 whole: 64 bytes and 1000 + k ns for frame k
  int snapshots = 0;
  while (!bench.source.empty()) {
    auto w = bench.snapshot(3);
    uint64_t n = w[0];
    Set want;
    for (uint64_t k = 0; k < n; ++k) want.accept(64, uint32_t(k), 1000 + uint32_t(k));
    if (w != want.words()) fail("rate: snapshot of %llu frames does not hold frames 0 to %llu whole", (unsigned long long)n,
                                (unsigned long long)n - 1);
    bench.read(RX_FIRST);
    ++snapshots;
  }
  bench.run_until_drained();
  std::printf("rate: %d frames at 41 cycles, most FIFO words waiting %zu, %d snapshots in between\n", count,
              bench.backlog_max, snapshots);
  if (bench.backlog_max > 60) fail("rate: %zu FIFO words waiting, the 64-entry FIFO would overflow", bench.backlog_max);
  if (bench.handled.size() - first != size_t(count)) fail("rate: %zu events", bench.handled.size() - first);
  compare_all(bench, "rate", {3}, nullptr);
  bench.convert_min = 1;
  bench.convert_max = 8;
}

// Snapshots that zero the counts under traffic lose no frame and tear no frame
void test_snapshots(Bench& bench, Factory& factory) {
  bench.clear(3);
  bench.map(300, 20);
  bench.source_gap = 30;
  std::vector<uint32_t> lengths, latencies;
  Set total;
  uint64_t due = bench.cycle;
  for (int n = 0; n < 400; ++n) {
    uint32_t latency = 100 + 37 * n;
    factory.plan = due;
    Frame f = factory.good_signed(300, uint32_t(n), latency, 64 + (n * 13) % 400);
    lengths.push_back(f.length);
    latencies.push_back(latency);
    bench.queue_frame(f, due);
    due += f.length / 2 + 20;  // the source offers a word in 70 % of cycles
  }
  factory.plan = 0;
  // Zeroing snapshots at random times, each checked as a whole number of frames
  uint64_t frames = 0, bytes = 0, sum = 0;
  uint32_t lost = 0;
  size_t taken = 0;
  int reads = 0;
  while (!bench.source.empty() || reads < 3) {
    for (int wait = int(factory.pick(0, 300)); wait > 0; --wait) bench.tick();
    auto w = bench.snapshot(20, true);
    ++reads;
    uint64_t n = w[0] | uint64_t(w[1]) << 32;
    uint64_t b = w[2] | uint64_t(w[3]) << 32, s = w[9] | uint64_t(w[10]) << 32;
    uint64_t want_b = 0, want_s = 0;
    uint32_t want_min = 0xFFFFFFFF, want_max = 0;
    for (size_t i = taken; i < taken + n && i < lengths.size(); ++i) {
      want_b += lengths[i];
      want_s += latencies[i];
      want_min = std::min(want_min, latencies[i]);
      want_max = std::max(want_max, latencies[i]);
    }
    if (b != want_b || s != want_s || (n && (w[7] != want_min || w[8] != want_max)))
      fail("snapshot %d of %llu frames is not frames %zu to %llu whole (bytes %llu, want %llu)", reads,
           (unsigned long long)n, taken, (unsigned long long)(taken + n - 1), (unsigned long long)b,
           (unsigned long long)want_b);
    if (n == 0 && (w[7] != 0xFFFFFFFF || w[8] != 0)) fail("zeroed set without frames has latency %u to %u", w[7], w[8]);
    if (taken + n > 0 && w[11] != uint32_t(taken + n)) fail("E %u after %llu frames", w[11], (unsigned long long)(taken + n));
    taken += n;
    frames += n;
    bytes += b;
    sum += s;
    lost += w[4];
  }
  bench.run_until_drained();
  auto last = bench.snapshot(20, true);
  frames += last[0];
  std::printf("snapshots: %d zeroing snapshots over %llu frames\n", reads + 1, (unsigned long long)frames);
  if (frames != 400) fail("zeroing snapshots add up to %llu frames, want 400", (unsigned long long)frames);
  if (last[11] != 400 || last[12] != 0xFFFFFFFF) fail("E %u and window %08x kept across zeroing", last[11], last[12]);
  if (lost != 0) fail("lost %u across zeroing snapshots", lost);
  bench.source_gap = 0;
}

// RX_CLEAR under traffic: frames during the clear go to RX_DROPPED only, then counting resumes
void test_clear(Bench& bench, Factory& factory) {
  bench.clear(3);
  bench.map(7, 1);
  bench.reference.window = WINDOW_AT_RESET;
  bench.write(LATENCY_WINDOW, WINDOW_AT_RESET);
  bench.source_gap = 10;
  uint64_t due = bench.cycle;
  for (int n = 0; n < 300; ++n) {
    factory.plan = due;
    Frame f = n % 5 == 4 ? factory.faulty(factory.pick(0, 6)) : factory.good_signed(7, uint32_t(n), 500);
    bench.queue_frame(f, due);
    due += f.length / 3 + 20;
  }
  factory.plan = 0;
  for (int i = 0; i < 2000; ++i) bench.tick();

  // the clear, with writes during it refused
  bench.clear_seen = false;
  size_t before = bench.handled.size();
  bench.on_clear_start = [&bench]() {
    bench.reference.counters = {};
    bench.reference.sets = {};
  };
  if (bench.write(RX_CLEAR, 3) != BUS_OK) fail("RX_CLEAR under traffic answered not OK");
  size_t first = bench.handled.size();
  // A write refused while the clear runs; one issued after clear_running fell may pass
  int refused = 0, polls = 0;
  if (bench.write(RX_CLEAR, 3) != BUS_REFUSED) fail("RX_CLEAR during a clear not refused");
  else ++refused;
  while (bench.read(RX_STATUS) & 1) {
    ++polls;
    bench.request(true, RX_SNAPSHOT, 1);
    uint64_t issued = bench.cycle;
    int status = bench.finish_bus().status;
    if (status == BUS_REFUSED) ++refused;
    else if (bench.clear_last >= issued) fail("RX_SNAPSHOT during a clear not refused");
  }
  bench.on_clear_start = nullptr;
  uint64_t during = 0;
  for (size_t i = before; i < bench.handled.size(); ++i) during += bench.handled_clearing[i];
  bench.run_until_drained();
  std::printf("clear: ran %llu core cycles, %llu events during it, %d writes refused\n",
              (unsigned long long)(bench.clear_last - bench.clear_first + 1), (unsigned long long)during, refused);
  if (during == 0) fail("clear: no event arrived while the clear ran");
  if (refused == 0) fail("clear: ended before a write could be refused");

  // Frames taken before the clear rose are gone; the model reads the rest
  size_t from = first;
  while (from > 0 && bench.handled_at[from - 1] >= bench.clear_first) --from;
  ModelCounts model = run_model("clear", map_config(bench.reference), log_of(bench, from));
  compare_all(bench, "clear", {1, 2}, &model);
  bench.source_gap = 0;
}

// Tag map and LATENCY_WINDOW written while frames of that tag arrive
void test_map_writes(Bench& bench, Factory& factory) {
  bench.clear(3);
  bench.map(900, 40);
  bench.source_gap = 0;
  std::vector<uint32_t> lengths, latencies;
  uint64_t due = bench.cycle;
  for (int n = 0; n < 200; ++n) {
    factory.plan = due;
    Frame f = factory.good_signed(900, uint32_t(n), 200 + n, 64 + (n * 7) % 300);
    lengths.push_back(f.length);
    latencies.push_back(200 + n);
    bench.queue_frame(f, due);
    due += f.length / 4 + 20;
  }
  factory.plan = 0;
  size_t first = bench.handled.size();
  for (int i = 0; i < 3000; ++i) bench.tick();
  bench.request(true, TAG_MAP + 900, 0x80 | 41);
  uint64_t issued = bench.cycle;
  Bus answer = bench.finish_bus();
  if (answer.status != BUS_OK) fail("tag map write under traffic answered %d", answer.status);
  bench.run_until_drained();

  size_t before_request = 0, by_answer = 0;
  for (size_t i = first; i < bench.handled.size(); ++i) {
    before_request += bench.handled_at[i] < issued;
    by_answer += bench.handled_at[i] <= answer.answered;
  }
  bench.reference.map[900] = 0x80 | 41;
  auto a = bench.snapshot(40), b = bench.snapshot(41);
  uint64_t n_a = a[0];
  if (n_a + b[0] != 200) fail("map write: %u and %u frames in the two sets, want 200 together", a[0], b[0]);
  if (n_a < before_request || n_a > by_answer)
    fail("map write: %llu frames in the old set, want %zu to %zu", (unsigned long long)n_a, before_request, by_answer);
  Set old_set, new_set;
  for (size_t i = 0; i < 200; ++i) (i < n_a ? old_set : new_set).accept(lengths[i], uint32_t(i), latencies[i]);
  if (a != old_set.words()) fail("map write: the old set does not hold frames 0 to %llu whole", (unsigned long long)n_a - 1);
  if (b != new_set.words()) fail("map write: the new set does not hold the frames from %llu whole", (unsigned long long)n_a);
  std::printf("map write: answered in %llu cycles, %llu frames before it took effect\n",
              (unsigned long long)(answer.answered - issued), (unsigned long long)n_a);
  bench.reference.sets[40] = old_set;
  bench.reference.sets[41] = new_set;

  // LATENCY_WINDOW from 1 s to 300 ns while frames of latencies 250 and 350 alternate
  bench.clear(3);
  bench.map(901, 42);
  due = bench.cycle;
  for (int n = 0; n < 200; ++n) {
    factory.plan = due;
    Frame f = factory.good_signed(901, uint32_t(n), n % 2 ? 350 : 250);
    bench.queue_frame(f, due);
    due += f.length / 4 + 20;
  }
  factory.plan = 0;
  first = bench.handled.size();
  for (int i = 0; i < 3000; ++i) bench.tick();
  bench.request(true, LATENCY_WINDOW, 300);
  issued = bench.cycle;
  answer = bench.finish_bus();
  bench.run_until_drained();
  size_t odd_before = 0, odd_by_answer = 0, odd = 0;
  for (size_t i = first; i < bench.handled.size(); ++i) {
    bool high = bench.frames[bench.handled[i]].latency == 350;
    odd += high;
    odd_before += high && bench.handled_at[i] < issued;
    odd_by_answer += high && bench.handled_at[i] <= answer.answered;
  }
  uint32_t outside = bench.read(RX_FIRST + OUTSIDE);
  auto w = bench.snapshot(42);
  if (outside + w[0] != 200) fail("window write: %u outside and %u accepted, want 200", outside, w[0]);
  if (outside > odd - odd_before || outside < odd - odd_by_answer)
    fail("window write: %u outside, want %zu to %zu", outside, odd - odd_by_answer, odd - odd_before);
  std::printf("window write: %u of %zu frames of 350 ns outside\n", outside, odd);
  // the reference kept 1 s, so the next test starts from a clear
  bench.write(LATENCY_WINDOW, WINDOW_AT_RESET);
  bench.reference.window = WINDOW_AT_RESET;
}

// A FIFO reset cuts a frame short: no event for it, the next frames are whole
void test_flush(Bench& bench, Factory& factory) {
  bench.clear(3);
  bench.map(11, 5);
  bench.source_gap = 0;
  int cuts = 0;
  std::vector<unsigned> lengths;
  for (int n = 0; n < 40; ++n) {
    Frame f = factory.good_signed(11, uint32_t(n), 77, 200);
    lengths.push_back(f.length);
    bench.queue_frame(f, bench.cycle);
    if (n % 4 != 1) {
      bench.run_until_drained();
      continue;
    }
    // let some data words of this frame pass, then reset the read side and drop the rest
    int number = int(bench.frames.size()) - 1;
    int words_to_pass = int(factory.pick(1, bench.frames[number].words - 1));
    int passed = 0;
    while (passed < words_to_pass) {
      size_t left = bench.source.size();
      bench.tick();
      passed += bench.source.size() < left;
    }
    bench.presenting = false;
    while (!bench.source.empty() && bench.source.front().frame == number) bench.source.pop_front();
    bench.frames[number].cut = true;
    bench.flush_left = int(factory.pick(2, 10));
    ++cuts;
    bench.run_until_drained();
  }
  // A reset that clears data words the MAC wrote before the frame's status word: the
  // frame was not written whole into the FIFO, so it is dropped even with bit 31 clear.
  int hazards = 0;
  for (int n = 0; n < 6; ++n) {
    Frame f = factory.good_signed(11, 1000 + uint32_t(n), 77, 150);
    f.lost = unsigned(n % 3);
    bench.queue_frame(f, bench.cycle + 40);
    int number = int(bench.frames.size()) - 1;
    int cleared = n < 3 ? bench.frames[number].words : int(factory.pick(1, bench.frames[number].words - 1));
    for (int k = 0; k < cleared; ++k) bench.source.pop_front();
    bench.frames[number].event_class = 6;
    bench.frames[number].tag = bench.frames[number].sequence = bench.frames[number].latency = 0;
    bench.flush_left = 4;
    ++hazards;
    bench.run_until_drained();
  }

  Set s;
  for (int n = 0; n < 40; ++n)
    if (n % 4 != 1) s.accept(lengths[n], uint32_t(n), 77);
  bench.reference.sets[5] = s;
  compare_all(bench, "flush", {5}, nullptr);
  std::printf("flush: %d frames cut by a FIFO reset, %d status words after cleared data words\n", cuts, hazards);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  for (int i = 1; i < argc; ++i) {
    std::string argument = argv[i];
    if (argument.rfind("--model=", 0) == 0) model_program = argument.substr(8);
    else if (argument.rfind("--scratch=", 0) == 0) scratch = argument.substr(10);
    else if (argument == "--steered") steered = true;
    else if (argument.rfind("--answer-limit=", 0) == 0) answer_limit = std::stoi(argument.substr(15));
  }
  if (model_program.empty() || scratch.empty()) {
    std::printf("FAIL: usage: tb_rx_core --model=PROGRAM --scratch=FOLDER [--steered]\n");
    return 1;
  }

  Bench bench;
  Factory factory(bench);
  test_reset_values(bench);
  test_mixed(bench, factory, steered ? "mixed_steered" : "mixed", 800);
  if (!steered) {
    test_parse(bench, factory);
    test_rate(bench, factory);
    test_snapshots(bench, factory);
    test_clear(bench, factory);
    test_map_writes(bench, factory);
    test_flush(bench, factory);
  } else {
    // receive cycles far behind C_core and across epoch ends
    factory.behind_max = 60000;
    test_mixed(bench, factory, "mixed_steered_far", 600);
  }

  std::printf("%llu events, %llu conversions, %llu bus requests, longest answer %d core cycles\n",
              (unsigned long long)bench.events, (unsigned long long)bench.conversions,
              (unsigned long long)bench.bus_requests, bench.answer_max);
  std::printf(failures ? "FAIL\n" : "PASS\n");
  bench.top->final();
  return failures ? 1 : 0;
}
