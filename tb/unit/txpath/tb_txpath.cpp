#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vtx_path.h"
#include "verilated.h"
#include "tgen_model.hpp"

namespace {

constexpr uint64_t LEAD = 4096;
constexpr uint64_t PIPE_DEPTH = 4;
constexpr int EPOCH_BITS = 17;
constexpr uint32_t TX_FRAMES_LO = 0x00030;
constexpr uint32_t TX_FRAMES_HI = 0x00031;
constexpr uint32_t LATE_FRAMES = 0x00032;
constexpr int BUS_OK = 0, BUS_UNMAPPED = 1, BUS_REFUSED = 3;

int failures = 0;

void fail(const char* format, ...) __attribute__((format(printf, 1, 2)));
void fail(const char* format, ...) {
  va_list args;
  va_start(args, format);
  std::fprintf(stderr, "FAIL: ");
  std::vfprintf(stderr, format, args);
  std::fprintf(stderr, "\n");
  va_end(args);
  if (++failures > 20) std::exit(1);
}

// Own CRC, so the FCS is not checked with the model's code.
uint32_t fcs_of(const std::vector<uint8_t>& bytes, size_t n) {
  uint32_t crc = 0xFFFFFFFF;
  for (size_t i = 0; i < n; ++i) {
    crc ^= bytes[i];
    for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

struct Options {
  std::string config;
  int port = 0;
  size_t frames = 40;        // per run
  int stall = 25;            // percent of cycles without a header word
  long late = -1;            // frame of the first run held back past its launch
  uint64_t late_by = 64;     // cycles past its launch before the late frame is offered
  bool eager = false;        // release every frame at once, not LEAD ahead
  bool early = false;        // the same, as a scheduler releasing by due ahead of the wire
  long ifg_extra = -1;       // IFG_EXTRA of the port in place of the configured one
  uint64_t start_ns = 0;     // start time in place of the configured one
  uint64_t run = 0;          // run length in place of the configured one
  long restart = -1;         // frames of the first run before a new start without a reset
  std::string reset;         // core or tx
  long reset_frame = -1;     // frame on the wire when the reset is asserted
  unsigned seed = 1;
  bool steered = false;      // epoch table off the nominal rate
};

// EPOCH TABLE
// The nominal table has T_k[31:0] = 0 and R_k * offset a multiple of 2^32, so
// it never carries into the stamp. The steered table gives every epoch a
// rate within 200 ppm of 8 ns and T_k bits below 2^52 of its own.
constexpr uint64_t RATE_NOMINAL = uint64_t(8) << 32;
constexpr int64_t RATE_SPAN = 6871947;

uint64_t mix(uint64_t value) {
  value += 0x9E3779B97F4A7C15ull;
  value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
  value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
  return value ^ (value >> 31);
}

struct Epoch {
  uint64_t base_low;         // T_k[63:0]
  uint32_t base_high;        // T_k[95:64]
  uint64_t rate;             // R_k
};

Epoch epoch_entry(uint64_t k, bool steered) {
  Epoch entry{k << 52, uint32_t(k >> 12), RATE_NOMINAL};
  if (steered) {
    entry.base_low |= mix(k) & ((uint64_t(1) << 52) - 1);
    entry.rate = RATE_NOMINAL + uint64_t(int64_t(mix(~k) % uint64_t(2 * RATE_SPAN + 1)) - RATE_SPAN);
  }
  return entry;
}

uint32_t time_of(uint64_t cycle, bool steered) {
  Epoch entry = epoch_entry(cycle >> EPOCH_BITS, steered);
  uint64_t time = entry.base_low + (cycle & ((uint64_t(1) << EPOCH_BITS) - 1)) * entry.rate;
  return uint32_t(time >> 32);
}

uint32_t stamp_of(uint64_t launch, bool steered) {
  uint64_t cycle = launch + 8 + PIPE_DEPTH;
  Epoch entry = epoch_entry(cycle >> EPOCH_BITS, steered);
  uint64_t time = entry.base_low + (cycle & ((uint64_t(1) << EPOCH_BITS) - 1)) * entry.rate;
  return uint32_t(time >> 32);
}

struct Work {
  tgen::Frame frame;
  tgen::Stream stream;
  bool run_first = false;
  bool late = false;
};

std::string read_text(const std::string& path) {
  std::ifstream in(path);
  if (!in) {
    std::fprintf(stderr, "cannot read %s\n", path.c_str());
    std::exit(2);
  }
  std::stringstream text;
  text << in.rdbuf();
  return text.str();
}

// The configuration with a new value for its start or run statement, so
// that a restart after a reset is compared with frames of its own start.
std::string with_setting(const std::string& text, const std::string& keyword, uint64_t value) {
  std::istringstream in(text);
  std::ostringstream out;
  std::string line;
  while (std::getline(in, line)) {
    std::istringstream words(line);
    std::string first, old_value;
    words >> first >> old_value;
    if (first == keyword) {
      std::string rest;
      std::getline(words, rest);
      out << keyword << " " << value << rest << "\n";
    } else {
      out << line << "\n";
    }
  }
  return out.str();
}

// Puts another stamp into an expected frame and brings the L4 checksum and
// the FCS up to date. A byte at an even distance from the L4 header is the
// high byte of its 16-bit word.
void restamp(tgen::Frame& frame, const tgen::Stream& stream, uint32_t stamp) {
  auto& bytes = frame.bytes;
  size_t length = bytes.size(), position = length - 8;
  if (stream.l4 == tgen::L4_UDP || stream.l4 == tgen::L4_TCP) {
    size_t field = stream.l4_offset + (stream.l4 == tgen::L4_UDP ? 6 : 16);
    uint32_t sum = ~(uint32_t(bytes[field]) << 8 | bytes[field + 1]) & 0xFFFF;
    if (sum == 0) sum = 0xFFFF;
    for (size_t i = 0; i < 4; ++i) {
      uint8_t old_byte = bytes[position + i], new_byte = uint8_t(stamp >> (24 - 8 * i));
      int shift = (position + i - stream.l4_offset) % 2 == 0 ? 8 : 0;
      sum += (uint32_t(new_byte) << shift) + (0xFFFFu - (uint32_t(old_byte) << shift));
      while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    }
    uint32_t checksum = ~sum & 0xFFFF;
    if (stream.l4 == tgen::L4_UDP && checksum == 0) checksum = 0xFFFF;
    bytes[field] = uint8_t(checksum >> 8);
    bytes[field + 1] = uint8_t(checksum);
  }
  for (size_t i = 0; i < 4; ++i) bytes[position + i] = uint8_t(stamp >> (24 - 8 * i));
  uint32_t fcs = fcs_of(bytes, length - 4);
  for (size_t i = 0; i < 4; ++i) bytes[length - 4 + i] = uint8_t(fcs >> (8 * i));
  frame.stamp = stamp;
}

std::deque<Work> build_run(const tgen::Config& config, const Options& options, bool first_run) {
  std::deque<Work> run;
  tgen::generate_frames(config, options.port, [&](const tgen::Frame& frame) {
    if (run.size() >= options.frames) return;
    Work work;
    work.frame = frame;
    for (const auto& stream : config.streams)
      if (stream.port == frame.port && stream.index == frame.stream) work.stream = stream;
    work.run_first = run.empty();
    work.late = first_run && long(run.size()) == options.late;
    if (work.frame.stamp != stamp_of(work.frame.launch, false)) {
      std::fprintf(stderr, "model stamp of seq %u differs from the nominal table\n", work.frame.seq);
      std::exit(2);
    }
    if (options.steered) restamp(work.frame, work.stream, stamp_of(work.frame.launch, true));
    run.push_back(work);
  });
  return run;
}

// Header words as the engine gives them: the fields that the frame stage
// writes and the bytes after the header are spoiled on purpose.
std::vector<uint32_t> header_words(const Work& work) {
  const auto& stream = work.stream;
  std::vector<uint8_t> bytes(work.frame.bytes.begin(), work.frame.bytes.begin() + stream.templ.size());
  auto spoil = [&](size_t position) {
    for (size_t i = position; i < position + 2 && i < bytes.size(); ++i) bytes[i] ^= 0x5A;
  };
  size_t l3 = stream.l3_offset, l4 = stream.l4_offset;
  if (stream.ipv6) {
    spoil(l3 + 4);
  } else {
    spoil(l3 + 2);
    spoil(l3 + 10);
  }
  if (stream.l4 == tgen::L4_UDP) {
    spoil(l4 + 4);
    spoil(l4 + 6);
  } else if (stream.l4 == tgen::L4_TCP) {
    spoil(l4 + 16);
  }
  while (bytes.size() % 4) bytes.push_back(0xC3);
  std::vector<uint32_t> words;
  for (size_t i = 0; i < bytes.size(); i += 4)
    words.push_back(uint32_t(bytes[i]) << 24 | uint32_t(bytes[i + 1]) << 16 | uint32_t(bytes[i + 2]) << 8 | bytes[i + 3]);
  return words;
}

struct SentFrame {
  uint64_t preamble_cycle = 0;   // first preamble nibbles at the pins
  std::vector<uint8_t> octets;   // preamble and SFD included
};

class Bench {
 public:
  explicit Bench(const Options& options) : options_(options), random_(options.seed) {
    top_ = std::make_unique<Vtx_path>();
    text_ = read_text(options.config);
    if (options.start_ns) text_ = with_setting(text_, "start", options.start_ns);
    if (options.run) text_ = with_setting(text_, "run", options.run);
    if (options.ifg_extra >= 0)
      text_ += "port " + std::to_string(options.port) + "\nifg_extra " + std::to_string(options.ifg_extra) + "\n";
    config_ = tgen::parse_config_text(text_, options.config);
    uint64_t start = tgen::start_cycle(config_);
    cycle_ = start > 6000 ? start - 6000 : 0;
    run_ = build_run(config_, options, true);
    if (options.restart > 0 && size_t(options.restart) < run_.size()) run_.resize(options.restart);
    if (run_.empty()) {
      std::fprintf(stderr, "%s gives no frames on port %d\n", options.config.c_str(), options.port);
      std::exit(2);
    }
    top_->rst_core_n = 0;
    top_->rst_receive_n = 0;
    top_->rst_tx_n = 0;
    top_->cycle_tx = cycle_;
    top_->cycle_core = cycle_;
    top_->eval();
  }

  int run();

 private:
  void step();
  void core_edge_before();
  void core_edge_after();
  void tx_edge_after();
  void sample(bool rising);
  void frame_ended(bool truncated);
  void publish_table();
  enum class Rule { hold, exact, epoch_start };
  Rule stamp_rule(uint64_t launch) const;
  void judge_accept();
  uint32_t bus_access(bool write, uint32_t address, int expected_status);
  void restart_run();
  void wait_cycles(uint64_t cycles) {
    for (uint64_t end = cycle_ + cycles; cycle_ < end;) step();
  }

  Options options_;
  std::mt19937 random_;
  std::mt19937 time_random_{7};
  std::unique_ptr<Vtx_path> top_;
  std::string text_;
  tgen::Config config_;
  uint64_t time_ = 0;            // ns
  uint64_t cycle_ = 0;           // C
  uint64_t cycle_core_ = 0;

  // reset control, in core and transmit cycles
  int core_reset_hold_ = 0;
  int tx_reset_hold_ = 0;
  bool reset_done_ = false;
  bool reset_pending_check_ = false;
  bool restarted_ = false;
  uint64_t expected_count_after_reset_ = 0;

  // feeder
  std::deque<Work> run_;
  size_t feed_index_ = 0;
  std::vector<uint32_t> words_;
  size_t word_index_ = 0;
  bool in_header_ = false;
  uint64_t next_offer_ = 0;      // core cycle, early mode only

  // frame stage throughput: core cycles between descriptors taken back to back
  uint64_t core_cycles_ = 0;
  uint64_t last_accept_ = 0;
  size_t last_length_ = 0;
  bool waiting_since_accept_ = false;
  std::map<size_t, uint64_t> longest_interval_;

  // receive time requests on the shared converter
  bool time_pending_ = false;
  uint64_t time_cycle_ = 0;
  uint64_t time_asked_ = 0;
  uint64_t next_time_request_ = 0;
  uint64_t times_checked_ = 0;

  // epoch table publisher, and the epoch that each entry holds as the
  // converter saw it after each core edge, newest first
  std::deque<uint64_t> epochs_to_send_;
  int64_t last_epoch_ = -1;
  std::array<int64_t, 4> slot_{{-1, -1, -1, -1}};
  std::deque<std::array<int64_t, 4>> slot_history_;
  uint64_t previous_core_ = 0;

  // descriptors held for the table
  size_t offered_index_ = SIZE_MAX;
  uint64_t offered_at_ = 0;
  bool held_for_table_ = false;
  bool available_ = false;
  uint64_t available_at_ = 0;
  uint64_t accepted_ = 0;
  uint64_t held_frames_ = 0;
  uint64_t longest_hold_ = 0;
  uint64_t epoch_start_stamps_ = 0;

  // pin monitor
  bool enable_previous_ = false;
  uint8_t low_nibble_ = 0;
  bool low_enable_ = false;
  SentFrame current_;
  size_t checked_index_ = 0;
  uint64_t frames_seen_ = 0;
  uint64_t frames_since_tx_reset_ = 0;
  uint64_t late_since_tx_reset_ = 0;
  uint64_t bytes_checked_ = 0;
  bool expect_truncated_ = false;
};

void Bench::publish_table() {
  int64_t epoch = int64_t(cycle_core_ >> EPOCH_BITS);
  if (epoch != last_epoch_) {
    if (last_epoch_ < 0) {
      if (epoch > 0) epochs_to_send_.push_back(epoch - 1);
      epochs_to_send_.push_back(epoch);
    }
    epochs_to_send_.push_back(epoch + 1);
    last_epoch_ = epoch;
  }
  top_->epoch_wr = 0;
  if (!epochs_to_send_.empty() && top_->rst_receive_n) {
    uint64_t k = epochs_to_send_.front();
    epochs_to_send_.pop_front();
    Epoch entry = epoch_entry(k, options_.steered);
    top_->epoch_wr = 1;
    slot_[k & 3] = int64_t(k);
    top_->epoch_index = k & ((uint64_t(1) << 47) - 1);
    top_->epoch_base[0] = uint32_t(entry.base_low);
    top_->epoch_base[1] = uint32_t(entry.base_low >> 32);
    top_->epoch_base[2] = entry.base_high;
    top_->epoch_rate = entry.rate;
  }
}

// The converter judges a launch from C_core and the table of one core cycle
// before the decision, which saw the entries written up to two edges before.
Bench::Rule Bench::stamp_rule(uint64_t launch) const {
  const auto& slots = slot_history_.size() > 2 ? slot_history_[2] : slot_;
  int64_t epoch = int64_t((launch + 8 + PIPE_DEPTH) >> EPOCH_BITS);
  int64_t current = int64_t(previous_core_ >> EPOCH_BITS);
  bool held = slots[epoch & 3] == epoch;
  if (epoch > current) return epoch == current + 1 && held ? Rule::exact : Rule::hold;
  return epoch >= current - 2 && held ? Rule::exact : Rule::epoch_start;
}

// A descriptor must wait while its launch lies ahead of the table and be
// taken at once otherwise. A frame three or more epochs late, or whose entry
// has left the table, carries the time at the start of the epoch of C_core.
void Bench::judge_accept() {
  Work& work = run_[feed_index_];
  uint64_t previous_accept = last_accept_;
  ++accepted_;
  Rule rule = stamp_rule(work.frame.launch);
  if (rule == Rule::hold)
    fail("seq %u taken at C_core %llu with its launch %llu ahead of the table", work.frame.seq,
         (unsigned long long)previous_core_, (unsigned long long)work.frame.launch);
  if (rule == Rule::epoch_start) {
    uint64_t epoch_start = previous_core_ >> EPOCH_BITS << EPOCH_BITS;
    restamp(work.frame, work.stream, time_of(epoch_start, options_.steered));
    ++epoch_start_stamps_;
  }
  if (held_for_table_) {
    ++held_frames_;
    longest_hold_ = std::max(longest_hold_, core_cycles_ - offered_at_);
  }
  // Once the stage has finished the frame before and the queue has room, the
  // hold must end in the cycle in which the launch becomes acceptable.
  uint64_t allowed = std::max(available_at_, previous_accept + 1600);
  if (options_.early && available_ && accepted_ < frames_seen_ + 12 && core_cycles_ > allowed + 1)
    fail("seq %u held %llu core cycles after the table allowed it", work.frame.seq,
         (unsigned long long)(core_cycles_ - allowed));
}

void Bench::core_edge_before() {
  ++core_cycles_;
  if (top_->time_ack) {
    if (!time_pending_) fail("time_ack without a request, core cycle %llu", (unsigned long long)core_cycles_);
    uint32_t expected = time_of(time_cycle_, options_.steered);
    if (top_->time_ns != expected)
      fail("time of cycle %llu is 0x%08x, 0x%08x expected", (unsigned long long)time_cycle_, top_->time_ns, expected);
    time_pending_ = false;
    ++times_checked_;
  } else if (time_pending_ && core_cycles_ - time_asked_ > 16) {
    fail("time of cycle %llu not answered within 16 core cycles", (unsigned long long)time_cycle_);
    time_pending_ = false;
  }
  if (!top_->rst_core_n) return;
  if (top_->fd_valid && feed_index_ < run_.size()) {
    if (offered_index_ != feed_index_) {
      offered_index_ = feed_index_;
      offered_at_ = core_cycles_;
      available_ = false;
      held_for_table_ = stamp_rule(run_[feed_index_].frame.launch) == Rule::hold;
    }
    if (!available_ && stamp_rule(run_[feed_index_].frame.launch) != Rule::hold) {
      available_ = true;
      available_at_ = core_cycles_;
    }
  }
  if (top_->fd_valid && top_->fd_ready) {
    judge_accept();
    if (waiting_since_accept_) {
      uint64_t interval = core_cycles_ - last_accept_;
      if (interval > longest_interval_[last_length_]) longest_interval_[last_length_] = interval;
    }
    last_accept_ = core_cycles_;
    last_length_ = run_[feed_index_].frame.bytes.size();
    waiting_since_accept_ = true;
    words_ = header_words(run_[feed_index_]);
    word_index_ = 0;
    in_header_ = true;
  } else if (top_->hw_valid && top_->hw_ready) {
    if (++word_index_ == words_.size()) {
      in_header_ = false;
      ++feed_index_;
      // a pause before the next descriptor, so that some arrive at an idle stage
      if (options_.early) next_offer_ = core_cycles_ + random_() % 64;
    }
  }
}

void Bench::core_edge_after() {
  previous_core_ = cycle_core_;
  cycle_core_ = cycle_ >= 4 ? cycle_ - 4 : 0;
  top_->cycle_core = cycle_core_;
  if (!top_->rst_receive_n) slot_.fill(-1);
  publish_table();
  slot_history_.push_front(slot_);
  if (slot_history_.size() > 3) slot_history_.pop_back();

  // A receive conversion is asked every 5 to 60 core cycles for a cycle up
  // to 60,000 cycles behind C_core, inside the epochs that the table holds.
  if (!top_->rst_receive_n) time_pending_ = false;
  if (!time_pending_ && top_->rst_core_n && top_->table_ready && core_cycles_ >= next_time_request_) {
    uint64_t floor = ((cycle_core_ >> EPOCH_BITS) > 0 ? (cycle_core_ >> EPOCH_BITS) - 1 : 0) << EPOCH_BITS;
    uint64_t back = time_random_() % 60000;
    time_cycle_ = cycle_core_ >= floor + back ? cycle_core_ - back : floor;
    time_pending_ = true;
    time_asked_ = core_cycles_;
    next_time_request_ = core_cycles_ + 5 + time_random_() % 56;
  }
  top_->time_req = time_pending_;
  top_->time_cycle = uint32_t(time_cycle_ & 0x7FFFF);

  top_->fd_valid = 0;
  top_->hw_valid = 0;
  top_->hw_last = 0;
  if (!top_->rst_core_n) {
    in_header_ = false;
    waiting_since_accept_ = false;
    return;
  }
  if (in_header_) {
    if (int(random_() % 100) >= options_.stall) {
      top_->hw_valid = 1;
      top_->hw_data = words_[word_index_];
      top_->hw_last = word_index_ + 1 == words_.size();
    }
  } else if (feed_index_ < run_.size() && top_->table_ready && core_cycles_ >= next_offer_) {
    const Work& work = run_[feed_index_];
    int64_t ahead = int64_t(work.frame.launch - cycle_core_);
    bool release = work.late ? ahead < -int64_t(options_.late_by)
                             : options_.eager || options_.early || ahead <= int64_t(LEAD);
    if (!release) waiting_since_accept_ = false;
    if (release) {
      const auto& stream = work.stream;
      top_->fd_valid = 1;
      top_->fd_stream = work.frame.stream;
      top_->fd_seq = work.frame.seq;
      top_->fd_launch = work.frame.launch;
      top_->fd_length = work.frame.bytes.size();
      top_->fd_hdr_len = stream.templ.size();
      top_->fd_vlan = stream.vlan;
      top_->fd_ipv6 = stream.ipv6;
      top_->fd_l4 = stream.l4;
      top_->fd_l4_offset = stream.l4_offset;
      top_->fd_payload = stream.payload;
      top_->fd_pattern = stream.pattern;
      top_->fd_run_first = work.run_first;
    }
  } else if (!in_header_) {
    waiting_since_accept_ = false;
  }
}

void Bench::tx_edge_after() {
  ++cycle_;
  top_->cycle_tx = cycle_;
}

void Bench::sample(bool rising) {
  uint8_t nibble = top_->rgmii_txd & 0xF;
  bool enable = top_->rgmii_tx_ctl;
  if (!top_->rst_tx_n && enable) fail("TX_CTL high during rst_tx, cycle %llu", (unsigned long long)cycle_);
  if (rising) {
    if (!top_->rgmii_txc) fail("TXC low 2 ns after the rising edge of clk_tx, cycle %llu", (unsigned long long)cycle_);
    low_nibble_ = nibble;
    low_enable_ = enable;
    return;
  }
  if (top_->rgmii_txc) fail("TXC high 2 ns after the falling edge of clk_tx, cycle %llu", (unsigned long long)cycle_);
  if (top_->rst_tx_n && enable != low_enable_)
    fail("TX_CTL differs between the edges of cycle %llu", (unsigned long long)cycle_);
  if (low_enable_ && !enable_previous_) {
    current_ = SentFrame{};
    current_.preamble_cycle = cycle_;
  }
  if (low_enable_ && enable) current_.octets.push_back(uint8_t(nibble << 4 | low_nibble_));
  if (!low_enable_ && enable_previous_) frame_ended(!top_->rst_tx_n || expect_truncated_);
  enable_previous_ = low_enable_;
}

void Bench::frame_ended(bool truncated) {
  ++frames_seen_;
  const auto& octets = current_.octets;
  static const uint8_t preamble[8] = {0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5};
  for (size_t i = 0; i < 8 && i < octets.size(); ++i)
    if (octets[i] != preamble[i]) fail("preamble octet %zu is 0x%02x", i, octets[i]);
  if (checked_index_ >= run_.size()) {
    fail("frame at cycle %llu was not expected", (unsigned long long)current_.preamble_cycle);
    return;
  }
  const Work& work = run_[checked_index_++];
  const auto& bytes = work.frame.bytes;
  std::vector<uint8_t> body(octets.begin() + std::min<size_t>(8, octets.size()), octets.end());

  if (truncated) {
    if (body.size() >= bytes.size()) fail("frame cut by rst_tx was sent whole");
    for (size_t i = 0; i < body.size(); ++i)
      if (body[i] != bytes[i]) {
        fail("cut frame differs at byte %zu", i);
        break;
      }
    std::printf("cut frame %u of stream %d after %zu of %zu bytes\n", work.frame.seq, work.frame.stream,
                body.size(), bytes.size());
    expect_truncated_ = false;
    return;
  }

  ++frames_since_tx_reset_;
  if (body.size() != bytes.size()) {
    fail("stream %d seq %u: %zu bytes sent, %zu expected", work.frame.stream, work.frame.seq, body.size(), bytes.size());
    return;
  }
  for (size_t i = 0; i < bytes.size(); ++i)
    if (body[i] != bytes[i]) {
      fail("stream %d seq %u length %zu: byte %zu is 0x%02x, 0x%02x expected", work.frame.stream, work.frame.seq,
           bytes.size(), i, body[i], bytes[i]);
      break;
    }
  size_t length = body.size();
  uint32_t fcs = uint32_t(body[length - 4]) | uint32_t(body[length - 3]) << 8 | uint32_t(body[length - 2]) << 16 |
                 uint32_t(body[length - 1]) << 24;
  if (fcs != fcs_of(body, length - 4)) fail("stream %d seq %u: FCS does not match the bytes", work.frame.stream, work.frame.seq);

  uint64_t first_octet = current_.preamble_cycle + 8;
  uint64_t expected_octet = work.frame.launch + 8 + PIPE_DEPTH;
  if (work.late) {
    ++late_since_tx_reset_;
    if (first_octet <= expected_octet)
      fail("late frame seq %u left at cycle %llu, not after %llu", work.frame.seq, (unsigned long long)first_octet,
           (unsigned long long)expected_octet);
    std::printf("late frame seq %u: first octet %llu cycles after its launch slot\n", work.frame.seq,
                (unsigned long long)(first_octet - expected_octet));
  } else if (first_octet != expected_octet) {
    fail("stream %d seq %u: first octet after the SFD at cycle %llu, %llu expected", work.frame.stream, work.frame.seq,
         (unsigned long long)first_octet, (unsigned long long)expected_octet);
  }
  bytes_checked_ += length;
}

void Bench::step() {
  // 2 ns steps: clk_tx rises at 0, clk_txc at 2, clk_tx falls at 4, clk_txc at 6
  switch (time_ % 8) {
    case 0: {
      bool core_edge = time_ % 16 == 0;
      if (core_edge) core_edge_before();
      top_->clk_tx = 1;
      if (core_edge) top_->clk_core = 1;
      top_->eval();
      tx_edge_after();
      if (core_edge) {
        core_edge_after();
        if (core_reset_hold_ > 0 && --core_reset_hold_ == 0) {
          top_->rst_core_n = 1;
          top_->rst_receive_n = 1;
        }
      }
      if (tx_reset_hold_ > 0 && --tx_reset_hold_ == 0) top_->rst_tx_n = 1;
      top_->eval();
      break;
    }
    case 2:
      top_->clk_txc = 1;
      top_->eval();
      sample(true);
      break;
    case 4:
      top_->clk_tx = 0;
      if (time_ % 16 == 4) top_->clk_core = 0;
      top_->eval();
      break;
    case 6:
      top_->clk_txc = 0;
      top_->eval();
      sample(false);
      break;
  }
  time_ += 2;
}

uint32_t Bench::bus_access(bool write, uint32_t address, int expected_status) {
  // a request is presented just after a core edge
  while (time_ % 16 != 2) step();
  top_->bus_req = 1;
  top_->bus_write = write;
  top_->bus_addr = address;
  top_->bus_wdata = 0x12345678;
  top_->eval();
  for (int cycle = 0; cycle < 32; ++cycle) {
    for (int i = 0; i < 8; ++i) step();
    top_->bus_req = 0;
    top_->eval();
    if (top_->bus_ack) {
      if (int(top_->bus_status) != expected_status)
        fail("%s 0x%05x answered status %d, %d expected", write ? "write" : "read", address, int(top_->bus_status),
             expected_status);
      return top_->bus_rdata;
    }
  }
  fail("%s 0x%05x not answered in 32 core cycles", write ? "write" : "read", address);
  return 0;
}

void Bench::restart_run() {
  uint64_t start = cycle_ + LEAD + 3000;
  tgen::Config later = tgen::parse_config_text(with_setting(text_, "start", start * 8), options_.config);
  run_ = build_run(later, options_, false);
  feed_index_ = 0;
  checked_index_ = 0;
  in_header_ = false;
}

int Bench::run() {
  // power-up: both domains in reset, transmit side released first
  tx_reset_hold_ = 16;
  core_reset_hold_ = 12;
  wait_cycles(40);
  if (bus_access(false, TX_FRAMES_LO, BUS_OK) != 0) fail("TX_FRAMES_LO not zero after reset");

  uint64_t idle_limit = 0;
  size_t progress = 0;
  while (true) {
    step();

    // reset in mid-frame, between the two halves of a transmit cycle, so the
    // falling-edge half shows whether the pins dropped at once
    if (!reset_done_ && !options_.reset.empty() && long(checked_index_) > options_.reset_frame) {
      fail("frame %ld passed without the reset", options_.reset_frame);
      break;
    }
    if (!reset_done_ && !options_.reset.empty() && long(checked_index_) == options_.reset_frame && enable_previous_ &&
        current_.octets.size() >= 8 + run_[checked_index_].frame.bytes.size() / 2 && time_ % 8 == 4) {
      reset_done_ = true;
      std::printf("%s reset asserted in frame %ld at cycle %llu\n", options_.reset.c_str(), options_.reset_frame,
                  (unsigned long long)cycle_);
      top_->rst_core_n = 0;
      core_reset_hold_ = 16;
      // rst_tx holds the slice's core side but not its receive side
      if (options_.reset == "core") top_->rst_receive_n = 0;
      if (options_.reset == "tx") {
        top_->rst_tx_n = 0;
        tx_reset_hold_ = 16;
        core_reset_hold_ = 20;
        expect_truncated_ = true;
      }
      top_->eval();
      // only the frame on the wire may still appear from this run
      run_.resize(checked_index_ + 1);
      reset_pending_check_ = true;
      expected_count_after_reset_ = options_.reset == "tx" ? 0 : frames_since_tx_reset_ + 1;
      if (options_.reset == "tx") {
        frames_since_tx_reset_ = 0;
        late_since_tx_reset_ = 0;
      }
    }

    // first access after the reset ends, then a new start
    if (reset_pending_check_ && top_->rst_core_n && top_->rst_tx_n) {
      reset_pending_check_ = false;
      uint32_t count = bus_access(false, TX_FRAMES_LO, BUS_OK);
      if (count != expected_count_after_reset_)
        fail("TX_FRAMES_LO %u in the first access after the reset, %llu expected", count,
             (unsigned long long)expected_count_after_reset_);
      while (enable_previous_) step();
      last_epoch_ = -1;
      epochs_to_send_.clear();
      restart_run();
      restarted_ = true;
    }

    // a new start while running, so the next frame has the first-frame flag
    if (options_.restart > 0 && !restarted_ && long(checked_index_) == options_.restart && !enable_previous_) {
      std::printf("new start after %ld frames\n", options_.restart);
      restart_run();
      restarted_ = true;
    }

    if (checked_index_ != progress) {
      progress = checked_index_;
      idle_limit = 0;
    }
    uint64_t quiet_cycles = 200000 + (options_.late >= 0 ? options_.late_by : 0);
    if (++idle_limit > 4 * quiet_cycles) {
      fail("no frame for %llu transmit cycles, %zu of %zu checked", (unsigned long long)quiet_cycles, checked_index_,
           run_.size());
      break;
    }
    if (checked_index_ == run_.size() && !enable_previous_ && (options_.reset.empty() || restarted_) &&
        (options_.restart <= 0 || restarted_))
      break;
  }

  wait_cycles(200);
  uint32_t frames_low = bus_access(false, TX_FRAMES_LO, BUS_OK);
  uint32_t frames_high = bus_access(false, TX_FRAMES_HI, BUS_OK);
  uint32_t late = bus_access(false, LATE_FRAMES, BUS_OK);
  uint64_t frames = uint64_t(frames_high) << 32 | frames_low;
  if (frames != frames_since_tx_reset_)
    fail("TX_FRAMES reads %llu, %llu frames were sent", (unsigned long long)frames,
         (unsigned long long)frames_since_tx_reset_);
  if (late != late_since_tx_reset_) fail("LATE_FRAMES reads %u, %llu expected", late, (unsigned long long)late_since_tx_reset_);
  bus_access(true, TX_FRAMES_LO, BUS_REFUSED);
  bus_access(false, 0x00033, BUS_UNMAPPED);

  // The frame stage must take a frame no longer than the wire does, and a
  // 64-byte frame within the engine's 40 cycles.
  if (options_.eager) {
    if (longest_interval_.empty()) fail("no frame was taken with the next one waiting");
    for (const auto& [length, interval] : longest_interval_) {
      uint64_t limit = length <= 64 ? 40 : (length + 20) / 2;
      std::printf("frame stage: a %zu-byte frame took up to %llu core cycles with the next one waiting, limit %llu\n",
                  length, (unsigned long long)interval, (unsigned long long)limit);
      if (interval > limit) fail("a %zu-byte frame took %llu core cycles", length, (unsigned long long)interval);
    }
  }
  if (options_.early && held_frames_ == 0) fail("no descriptor waited for the table");
  std::printf("stamp rule: %llu descriptors waited for the table, the longest %llu core cycles; %llu stamps from the "
              "start of the epoch\n",
              (unsigned long long)held_frames_, (unsigned long long)longest_hold_,
              (unsigned long long)epoch_start_stamps_);
  if (times_checked_ == 0) fail("no receive time was converted");
  std::printf("receive times: %llu checked\n", (unsigned long long)times_checked_);
  std::printf("launches %llu to %llu\n", (unsigned long long)run_.front().frame.launch,
              (unsigned long long)run_.back().frame.launch);
  std::printf("%s: %zu frames, %llu bytes checked, TX_FRAMES %llu, LATE_FRAMES %u, %d failures\n",
              options_.config.c_str(), checked_index_, (unsigned long long)bytes_checked_, (unsigned long long)frames,
              late, failures);
  return failures ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Options options;
  for (int i = 1; i < argc; ++i) {
    std::string argument = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        std::fprintf(stderr, "%s needs a value\n", argument.c_str());
        std::exit(2);
      }
      return argv[++i];
    };
    if (argument == "--config") options.config = value();
    else if (argument == "--port") options.port = std::stoi(value());
    else if (argument == "--frames") options.frames = std::stoul(value());
    else if (argument == "--stall") options.stall = std::stoi(value());
    else if (argument == "--late") options.late = std::stol(value());
    else if (argument == "--late-by") options.late_by = std::stoull(value());
    else if (argument == "--eager") options.eager = true;
    else if (argument == "--early") options.early = true;
    else if (argument == "--ifg-extra") options.ifg_extra = std::stol(value());
    else if (argument == "--start-ns") options.start_ns = std::stoull(value());
    else if (argument == "--run") options.run = std::stoull(value());
    else if (argument == "--restart") options.restart = std::stol(value());
    else if (argument == "--reset") options.reset = value();
    else if (argument == "--reset-frame") options.reset_frame = std::stol(value());
    else if (argument == "--seed") options.seed = std::stoul(value());
    else if (argument == "--steered") options.steered = true;
    else if (argument[0] != '+') {
      std::fprintf(stderr, "unknown option %s\n", argument.c_str());
      return 2;
    }
  }
  if (options.config.empty()) {
    std::fprintf(stderr, "usage: tb_txpath --config FILE [--port P] [--frames N] [--stall PERCENT] [--late K [--late-by CYCLES]] "
                         "[--eager | --early] [--ifg-extra N] [--start-ns NS] [--run CYCLES] [--restart K] "
                         "[--reset core|tx --reset-frame K] [--seed S] [--steered]\n");
    return 2;
  }
  try {
    Bench bench(options);
    return bench.run();
  } catch (const tgen::ConfigError& error) {
    std::fprintf(stderr, "%s\n", error.what());
    return 2;
  }
}
