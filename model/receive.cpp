#include "model_internal.hpp"

#include <algorithm>
#include <cstdio>
#include <sstream>

namespace tgen {

const char* const RX_COUNTER_NAMES[RX_COUNTERS] = {
    "RX_FRAMES", "RX_FCS_ERRORS", "RX_RUNTS", "RX_OVERSIZE", "RX_ER_FRAMES",
    "RX_DROPPED", "RX_UNSIGNED", "RX_UNMAPPED", "RX_OUTSIDE_WINDOW",
};

namespace {

constexpr size_t RX_LEN_MIN = 64;
constexpr size_t RX_LEN_MAX = 1522;
constexpr uint16_t SIG_MAGIC = 0x5447;
constexpr unsigned LOST_SATURATION = 3;

constexpr uint64_t FRAMES_MASK = (uint64_t(1) << 40) - 1;
constexpr uint64_t BYTES_MASK = (uint64_t(1) << 48) - 1;
constexpr uint64_t SUM_MASK = (uint64_t(1) << 56) - 1;
constexpr uint32_t DUPLICATES_MASK = (uint32_t(1) << 24) - 1;

unsigned read16(const std::vector<uint8_t>& bytes, size_t at)
{
  return unsigned(bytes[at]) << 8 | bytes[at + 1];
}

uint32_t read32(const std::vector<uint8_t>& bytes, size_t at)
{
  return uint32_t(read16(bytes, at)) << 16 | read16(bytes, at + 2);
}

}  // namespace

// FRAME CHECKS
bool fcs_good(const std::vector<uint8_t>& frame)
{
  size_t length = frame.size();
  if (length < 4)
    return false;
  uint32_t sent = uint32_t(frame[length - 4]) | uint32_t(frame[length - 3]) << 8 |
                  uint32_t(frame[length - 2]) << 16 | uint32_t(frame[length - 1]) << 24;
  return crc32(frame.data(), length - 4) == sent;
}

Signature find_signature(const std::vector<uint8_t>& frame)
{
  Signature signature;
  size_t length = frame.size();
  if (length < RX_LEN_MIN)
    return signature;

  // VLAN tags
  unsigned tags = 0;
  unsigned type = read16(frame, 12);
  while (tags < 2 && (type == 0x8100 || type == 0x88A8)) {
    ++tags;
    type = read16(frame, 12 + 4 * tags);
  }
  size_t l3 = 14 + 4 * tags;

  // IP header and payload end
  unsigned version = frame[l3] >> 4;
  size_t end, header_end;
  if (type == 0x0800) {
    unsigned ihl = frame[l3] & 0xF;
    if (version != 4 || ihl < 5)
      return signature;
    end = l3 + read16(frame, l3 + 2);
    header_end = l3 + 4 * ihl;
  } else if (type == 0x86DD) {
    if (version != 6)
      return signature;
    end = l3 + 40 + read16(frame, l3 + 4);
    header_end = l3 + 40;
  } else {
    return signature;
  }
  if (end > length - 4 || end < header_end + 12)
    return signature;

  // last 12 bytes of the IP payload
  size_t at = end - 12;
  signature.tag = static_cast<uint16_t>(read16(frame, at + 2));
  signature.seq = read32(frame, at + 4);
  signature.stamp = read32(frame, at + 8);
  signature.valid = read16(frame, at) == SIG_MAGIC && (signature.tag >> 10) == 0;
  return signature;
}

RxClass classify(const ReceivedFrame& frame, Signature& signature)
{
  signature = Signature();
  size_t length = frame.bytes.size();
  if (frame.lost)
    return RX_CLASS_LOST;
  if (frame.er)
    return RX_CLASS_ER;
  if (length > RX_LEN_MAX)
    return RX_CLASS_OVERSIZE;
  if (length > 0 && length < RX_LEN_MIN)
    return RX_CLASS_RUNT;
  if (length == 0 || !fcs_good(frame.bytes))
    return RX_CLASS_FCS;
  if (frame.drop)
    return RX_CLASS_DROPPED;
  signature = find_signature(frame.bytes);
  return signature.valid ? RX_SIGNED : RX_GOOD_UNSIGNED;
}

// COUNTER SETS
void account_sequence(CounterSet& set, uint32_t seq)
{
  uint32_t ahead = seq - set.next_seq;
  if (ahead < 0x80000000u) {
    set.lost += ahead;
    set.seq_window = ahead >= 31 ? 1 : set.seq_window << (ahead + 1) | 1;
    set.next_seq = seq + 1;
    return;
  }

  uint32_t behind = set.next_seq - 1 - seq;
  if (behind < 32) {
    uint32_t bit = uint32_t(1) << behind;
    if (set.seq_window & bit) {
      set.duplicates = (set.duplicates + 1) & DUPLICATES_MASK;
    } else {
      set.seq_window |= bit;
      set.late += 1;
      set.lost -= 1;
    }
    return;
  }
  set.late += 1;
}

void receive_frame(const ReceiverConfig& config, Receiver& receiver, const ReceivedFrame& frame)
{
  std::array<uint32_t, RX_COUNTERS>& count = receiver.counters;

  // lost whole, reported with the next status word
  if (frame.lost) {
    if (receiver.pending_lost < LOST_SATURATION)
      ++receiver.pending_lost;
    return;
  }
  count[RX_DROPPED] += receiver.pending_lost;
  receiver.pending_lost = 0;

  Signature signature;
  RxClass kind = classify(frame, signature);
  switch (kind) {
  case RX_CLASS_ER: ++count[RX_ER_FRAMES]; return;
  case RX_CLASS_OVERSIZE: ++count[RX_OVERSIZE]; return;
  case RX_CLASS_RUNT: ++count[RX_RUNTS]; return;
  case RX_CLASS_FCS: ++count[RX_FCS_ERRORS]; return;
  case RX_CLASS_DROPPED: ++count[RX_DROPPED]; return;
  case RX_CLASS_LOST: return;
  case RX_SIGNED:
  case RX_GOOD_UNSIGNED: break;
  }

  if (frame.clear) {
    ++count[RX_DROPPED];
    return;
  }
  ++count[RX_FRAMES];
  if (kind == RX_GOOD_UNSIGNED) {
    ++count[RX_UNSIGNED];
    return;
  }

  uint8_t entry = config.tag_map[signature.tag & 0x3FF];
  if (!(entry & TAG_MAPPED)) {
    ++count[RX_UNMAPPED];
    return;
  }
  uint32_t latency = time_ns(frame.cycle) - signature.stamp;
  if (latency > config.latency_window) {
    ++count[RX_OUTSIDE_WINDOW];
    return;
  }

  CounterSet& set = receiver.sets[entry & 0x7F];
  set.used = true;
  set.frames = (set.frames + 1) & FRAMES_MASK;
  set.bytes = (set.bytes + frame.bytes.size()) & BYTES_MASK;
  set.latency_min = std::min(set.latency_min, latency);
  set.latency_max = std::max(set.latency_max, latency);
  set.latency_sum = (set.latency_sum + latency) & SUM_MASK;
  account_sequence(set, signature.seq);
}

// RECEIVE LOG
std::vector<ReceivedFrame> parse_receive_log(std::istream& in, const std::string& file)
{
  std::vector<ReceivedFrame> frames;
  std::string text;
  int line = 0;
  auto fail = [&](const std::string& message) { throw ConfigError(file, line, message); };
  auto hex_digit = [](char c) -> int {
    if (c >= '0' && c <= '9')
      return c - '0';
    if (c >= 'a' && c <= 'f')
      return c - 'a' + 10;
    return -1;
  };

  while (std::getline(in, text)) {
    ++line;
    size_t hash = text.find('#');
    if (hash != std::string::npos)
      text.erase(hash);
    std::istringstream split(text);
    std::vector<std::string> words;
    for (std::string word; split >> word;)
      words.push_back(word);
    if (words.empty())
      continue;
    if (words.size() != 4)
      fail("a received frame takes PORT CYCLE FLAGS HEXBYTES");

    ReceivedFrame frame;
    frame.line = line;
    if (words[0].size() != 1 || words[0][0] < '0' || words[0][0] > '7')
      fail("receiver '" + words[0] + "' is out of 0 to 7");
    frame.port = words[0][0] - '0';

    const std::string& cycle = words[1];
    if (cycle.empty() || cycle.size() > 20 || cycle.find_first_not_of("0123456789") != std::string::npos)
      fail("bad cycle '" + cycle + "'");
    unsigned __int128 value = 0;
    for (char c : cycle)
      value = value * 10 + static_cast<unsigned>(c - '0');
    if (value >> 64)
      fail("cycle " + cycle + " does not fit in 64 bits");
    frame.cycle = static_cast<uint64_t>(value);

    if (words[2] != "-") {
      std::istringstream flags(words[2]);
      for (std::string flag; std::getline(flags, flag, ',');) {
        bool* target = flag == "er" ? &frame.er : flag == "drop" ? &frame.drop : flag == "lost" ? &frame.lost
                     : flag == "clear" ? &frame.clear : nullptr;
        if (!target)
          fail("unknown flag '" + flag + "'");
        if (*target)
          fail("flag '" + flag + "' repeated");
        *target = true;
      }
      if (words[2].back() == ',')
        fail("unknown flag ''");
    }

    const std::string& hex = words[3];
    if (hex != "-") {
      if (hex.size() % 2)
        fail("frame bytes are not a whole number of bytes");
      frame.bytes.reserve(hex.size() / 2);
      for (size_t i = 0; i < hex.size(); i += 2) {
        int high = hex_digit(hex[i]);
        int low = hex_digit(hex[i + 1]);
        if (high < 0 || low < 0)
          fail("frame bytes are not lowercase hexadecimal");
        frame.bytes.push_back(static_cast<uint8_t>(high << 4 | low));
      }
    }
    frames.push_back(std::move(frame));
  }
  return frames;
}

std::array<Receiver, 8> receive_log(const Config& config, const std::vector<ReceivedFrame>& frames)
{
  std::array<Receiver, 8> receivers{};
  for (const ReceivedFrame& frame : frames)
    receive_frame(config.receivers[frame.port], receivers[frame.port], frame);
  return receivers;
}

std::string receive_report(const std::array<Receiver, 8>& receivers)
{
  std::string out;
  char line[320];
  for (int port = 0; port < 8; ++port) {
    const Receiver& receiver = receivers[port];
    for (int i = 0; i < RX_COUNTERS; ++i) {
      std::snprintf(line, sizeof line, "%d %s %u\n", port, RX_COUNTER_NAMES[i], static_cast<unsigned>(receiver.counters[i]));
      out += line;
    }
    for (int s = 0; s < 128; ++s) {
      const CounterSet& set = receiver.sets[s];
      if (!set.used)
        continue;
      std::snprintf(line, sizeof line,
                    "%d set %d frames %llu bytes %llu lost %d late %u duplicates %u latency_min %u latency_max %u "
                    "latency_sum %llu next_seq %u seq_window %08x\n",
                    port, s, static_cast<unsigned long long>(set.frames), static_cast<unsigned long long>(set.bytes),
                    static_cast<int>(static_cast<int32_t>(set.lost)), static_cast<unsigned>(set.late), static_cast<unsigned>(set.duplicates),
                    static_cast<unsigned>(set.latency_min), static_cast<unsigned>(set.latency_max),
                    static_cast<unsigned long long>(set.latency_sum), static_cast<unsigned>(set.next_seq),
                    static_cast<unsigned>(set.seq_window));
      out += line;
    }
  }
  return out;
}

}  // namespace tgen
