#include "model_internal.hpp"

#include <functional>
#include <limits>
#include <queue>

namespace tgen {

namespace {

constexpr uint64_t OVERHEAD = 20;
constexpr uint64_t STAMP_OFFSET = 8 + 4;
constexpr unsigned EPOCH_BITS = 17;
constexpr uint64_t RATE_NOMINAL = uint64_t(8) << 32;
constexpr uint16_t SIG_MAGIC = 0x5447;

// TIME BASE
using Time = unsigned __int128;   // 2^-32 ns, held mod 2^96 as in the epoch table

struct Epoch {
  Time base;       // T_k
  uint64_t rate;   // R_k, 36 bits
};

Epoch epoch_entry(uint64_t k)
{
  return {Time(k) << 52, RATE_NOMINAL};
}

Time time_at(uint64_t cycle)
{
  Epoch entry = epoch_entry(cycle >> EPOCH_BITS);
  uint64_t inside = cycle & ((uint64_t(1) << EPOCH_BITS) - 1);
  Time value = entry.base + Time(inside) * entry.rate;
  return value & ((Time(1) << 96) - 1);
}

// STREAM STATE
struct StreamState {
  const Stream* stream = nullptr;
  uint64_t due = 0;                // integer cycles
  uint32_t due_fraction = 0;       // 2^-16 cycles
  uint32_t seq = 0;
  unsigned stepped_length = 0;
  std::vector<Wide> start;         // F of each modifier
  std::vector<Wide> counter;       // value the next frame uses
  std::vector<uint32_t> list_index;
};

void put16(std::vector<uint8_t>& bytes, size_t at, uint32_t value)
{
  bytes[at] = static_cast<uint8_t>(value >> 8);
  bytes[at + 1] = static_cast<uint8_t>(value);
}

void put32(std::vector<uint8_t>& bytes, size_t at, uint32_t value)
{
  put16(bytes, at, value >> 16);
  put16(bytes, at + 2, value & 0xFFFF);
}

unsigned frame_length(StreamState& state, Lfsr113& generator)
{
  const Stream& stream = *state.stream;
  switch (stream.length_mode) {
  case LEN_FIXED:
    return stream.length_min;
  case LEN_STEPPED: {
    unsigned length = state.stepped_length;
    unsigned next = length + stream.length_step;
    state.stepped_length = next <= stream.length_max ? next : stream.length_min;
    return length;
  }
  case LEN_RANDOM: {
    Wide range = wide_from(stream.length_max - stream.length_min + 1);
    unsigned bits = bitlen(wide_from(stream.length_max - stream.length_min)) + 16;
    Wide r = draw(generator, bits);
    return stream.length_min + ranged(r, range, bits).lane[0];
  }
  }
  return stream.length_min;
}

Wide modifier_value(StreamState& state, size_t i, Lfsr113& generator)
{
  const Modifier& m = state.stream->modifiers[i];
  switch (m.kind) {
  case MOD_COUNTER: {
    Wide value = state.counter[i];
    Wide step;
    step.lane[0] = m.step;
    if (m.step & 0x80000000u)
      for (size_t lane = 1; lane < step.lane.size(); ++lane)
        step.lane[lane] = 0xFFFFFFFFu;
    if (!m.free_running && value == m.last)
      state.counter[i] = state.start[i];
    else
      state.counter[i] = wide_mask(wide_add(value, step), m.width);
    return value;
  }
  case MOD_RANDOM: {
    unsigned bits = bitlen(wide_sub(m.range, wide_from(1))) + 16;
    Wide r = draw(generator, bits);
    return wide_mask(wide_add(state.start[i], ranged(r, m.range, bits)), m.width);
  }
  case MOD_WHOLE:
    return draw(generator, m.width);
  case MOD_LIST: {
    Wide value = m.values[state.list_index[i]];
    state.list_index[i] = state.list_index[i] + 1 == m.values.size() ? 0 : state.list_index[i] + 1;
    return value;
  }
  }
  return Wide();
}

void payload(const Stream& stream, std::vector<uint8_t>& bytes, size_t end, Prbs31& prbs)
{
  size_t first = stream.templ.size();
  switch (stream.payload) {
  case PAY_PATTERN:
    for (size_t j = first; j < end; ++j)
      bytes[j] = static_cast<uint8_t>(stream.pattern >> (24 - 8 * (j % 4)));
    break;
  case PAY_INCREMENT:
    for (size_t j = first; j < end; ++j)
      bytes[j] = static_cast<uint8_t>(j);
    break;
  case PAY_PRBS31:
    if (first >= end)
      break;
    for (size_t word_start = first & ~size_t(3); word_start < end; word_start += 4) {
      uint32_t word = prbs.word();
      for (size_t j = word_start; j < word_start + 4; ++j)
        if (j >= first && j < end)
          bytes[j] = static_cast<uint8_t>(word >> (24 - 8 * (j % 4)));
    }
    break;
  }
}

void finish_frame(const Stream& stream, std::vector<uint8_t>& bytes)
{
  size_t length = bytes.size();
  size_t end = length - 4;
  size_t l3 = stream.l3_offset;
  size_t l4 = stream.l4_offset;

  // length fields
  if (stream.ipv6) {
    put16(bytes, l3 + 4, static_cast<uint32_t>(end - l3 - 40));
  } else {
    put16(bytes, l3 + 2, static_cast<uint32_t>(end - l3));
    size_t header_bytes = 4 * size_t(bytes[l3] & 0xF);
    put16(bytes, l3 + 10, ipv4_header_checksum(&bytes[l3], header_bytes));
  }
  if (stream.l4 == L4_UDP)
    put16(bytes, l4 + 4, static_cast<uint32_t>(end - l4));

  // L4 checksum
  if (stream.l4 != L4_NONE) {
    uint8_t protocol = stream.ipv6 ? bytes[l3 + 6] : bytes[l3 + 9];
    uint16_t checksum = l4_checksum(bytes, l3, l4, end, stream.ipv6, protocol);
    put16(bytes, stream.l4 == L4_UDP ? l4 + 6 : l4 + 16, checksum);
  }

  // FCS, least significant byte first
  uint32_t fcs = crc32(bytes.data(), end);
  for (size_t i = 0; i < 4; ++i)
    bytes[end + i] = static_cast<uint8_t>(fcs >> (8 * i));
}

}  // namespace

uint64_t start_cycle(const Config& config)
{
  return config.start_ns / 8 + (config.start_ns % 8 != 0);
}

uint32_t stamp_at(uint64_t launch)
{
  return static_cast<uint32_t>(time_at(launch + STAMP_OFFSET) >> 32);
}

uint32_t time_ns(uint64_t cycle)
{
  return static_cast<uint32_t>(time_at(cycle) >> 32);
}

void generate_frames(const Config& config, int port, const std::function<void(const Frame&)>& sink)
{
  if (!((config.start_mask >> port) & 1))
    return;

  uint64_t first_cycle = start_cycle(config);
  uint64_t limit = config.run > std::numeric_limits<uint64_t>::max() - first_cycle ? std::numeric_limits<uint64_t>::max()
                                                                                   : first_cycle + config.run;
  const PortConfig& settings = config.ports[port];

  // start state
  std::vector<StreamState> states;
  for (const Stream& stream : config.streams) {
    if (stream.port != port || !stream.enabled)
      continue;
    StreamState state;
    state.stream = &stream;
    state.due = first_cycle + stream.offset;
    state.stepped_length = stream.length_min;
    for (const Modifier& m : stream.modifiers) {
      Wide start = get_field(stream.templ, m.offset, m.width);
      state.start.push_back(start);
      state.counter.push_back(start);
      state.list_index.push_back(0);
    }
    states.push_back(std::move(state));
  }

  using Key = std::pair<uint64_t, int>;   // due, stream
  std::priority_queue<Key, std::vector<Key>, std::greater<Key>> heap;
  std::vector<StreamState*> by_index(128, nullptr);
  for (StreamState& state : states) {
    heap.push({state.due, state.stream->index});
    by_index[state.stream->index] = &state;
  }

  Lfsr113 generator(settings.seed[0], settings.seed[1], settings.seed[2], settings.seed[3]);
  Prbs31 prbs;
  uint64_t wire_free = 0;
  Frame frame;
  frame.port = port;

  while (!heap.empty()) {
    StreamState& state = *by_index[heap.top().second];
    heap.pop();
    const Stream& stream = *state.stream;

    // launch rule
    uint64_t launch = std::max(state.due, wire_free);
    if (launch >= limit)
      break;

    // draws, length first
    unsigned length = frame_length(state, generator);
    std::vector<uint8_t>& bytes = frame.bytes;
    bytes.assign(length, 0);
    std::copy(stream.templ.begin(), stream.templ.end(), bytes.begin());
    for (size_t i = 0; i < stream.modifiers.size(); ++i) {
      const Modifier& m = stream.modifiers[i];
      set_field(bytes, m.offset, m.width, modifier_value(state, i, generator));
    }

    // payload and signature
    size_t signature = length - 16;
    payload(stream, bytes, signature, prbs);
    frame.stream = stream.index;
    frame.seq = state.seq;
    frame.launch = launch;
    frame.stamp = stamp_at(launch);
    put16(bytes, signature, SIG_MAGIC);
    put16(bytes, signature + 2, static_cast<uint32_t>(port) << 7 | static_cast<uint32_t>(stream.index));
    put32(bytes, signature + 4, frame.seq);
    put32(bytes, signature + 8, frame.stamp);

    finish_frame(stream, bytes);
    sink(frame);

    // next due, 64.16
    wire_free = launch + length + OVERHEAD + settings.ifg_extra;
    state.due_fraction += stream.interval_frac;
    state.due += stream.interval_int + (state.due_fraction >> 16);
    state.due_fraction &= 0xFFFF;
    state.seq += 1;
    heap.push({state.due, stream.index});
  }
}

std::vector<Frame> expected_frames(const Config& config)
{
  std::vector<Frame> frames;
  for (int port = 0; port < 8; ++port)
    generate_frames(config, port, [&frames](const Frame& frame) { frames.push_back(frame); });
  return frames;
}

}  // namespace tgen
