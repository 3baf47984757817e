#include "model_internal.hpp"

namespace tgen {

namespace {

// GLOBAL REGISTERS
constexpr uint32_t START_TIME_LO = 0x000108;
constexpr uint32_t START_TIME_HI = 0x000109;
constexpr uint32_t START = 0x00010A;

// PORT WINDOW OFFSETS
constexpr uint32_t STREAM_ENABLE = 0x00010;
constexpr uint32_t SEED0 = 0x00020;
constexpr uint32_t IFG_EXTRA = 0x00024;
constexpr uint32_t STREAM_TABLE = 0x10000;
constexpr uint32_t TEMPLATE_RAM = 0x20000;
constexpr uint32_t MODIFIER_RAM = 0x30000;
constexpr uint32_t LATENCY_WINDOW = 0x00040;
constexpr uint32_t TAG_MAP = 0x40000;

constexpr unsigned MOD_WORDS = 4096;
constexpr uint32_t SEED_RESET[4] = {2, 8, 16, 128};

uint32_t port_base(int port) { return static_cast<uint32_t>(port + 1) << 20; }

uint32_t engine_ctrl(const Stream& stream, uint32_t descriptor_pointer)
{
  uint32_t word = static_cast<uint32_t>(stream.templ.size() - 1);
  word |= static_cast<uint32_t>(stream.modifiers.size()) << 7;
  word |= descriptor_pointer << 11;
  word |= stream.vlan << 23;
  word |= uint32_t(stream.ipv6) << 25;
  word |= uint32_t(stream.l4) << 26;
  word |= uint32_t(stream.payload) << 28;
  return word;
}

// one port's modifier RAM, laid out as descriptors, then blocks, then list entries
std::vector<uint32_t> modifier_ram(const std::vector<const Stream*>& streams, std::vector<uint32_t>& descriptor_pointer)
{
  std::vector<uint32_t> ram(MOD_WORDS, 0);
  uint32_t next = 0;

  descriptor_pointer.clear();
  for (const Stream* stream : streams) {
    descriptor_pointer.push_back(stream->modifiers.empty() ? 0 : next);
    next += static_cast<uint32_t>(stream->modifiers.size());
  }

  std::vector<uint32_t> block_pointer;
  for (const Stream* stream : streams) {
    for (const Modifier& m : stream->modifiers) {
      unsigned size = modifier_block_words(m);
      block_pointer.push_back(size ? next : 0);
      next += size;
    }
  }

  std::vector<uint32_t> entry_pointer;
  for (const Stream* stream : streams) {
    for (const Modifier& m : stream->modifiers) {
      if (m.kind != MOD_LIST)
        continue;
      entry_pointer.push_back(next);
      next += static_cast<uint32_t>(m.values.size() * ((m.width + 31) / 32));
    }
  }

  size_t position = 0;
  size_t list = 0;
  uint32_t descriptor = 0;
  for (const Stream* stream : streams) {
    for (const Modifier& m : stream->modifiers) {
      uint32_t block = block_pointer[position++];
      unsigned lanes = (m.width + 31) / 32;

      // descriptor
      uint32_t word = m.offset | (m.width - 1) << 10 | uint32_t(m.kind) << 17 | block << 19;
      if (m.kind == MOD_COUNTER && m.free_running)
        word |= 0x80000000u;
      ram[descriptor++] = word;

      // block
      switch (m.kind) {
      case MOD_COUNTER:
        ram[block] = m.step;
        for (unsigned lane = 0; lane < lanes; ++lane)
          ram[block + 1 + lane] = m.last.lane[lane];
        break;
      case MOD_RANDOM: {
        Wide limit = wide_sub(m.range, wide_from(1));
        ram[block] = limit.lane[0];
        ram[block + 1] = limit.lane[1];
        break;
      }
      case MOD_WHOLE:
        break;
      case MOD_LIST: {
        uint32_t entries = entry_pointer[list++];
        ram[block] = static_cast<uint32_t>(m.values.size() - 1) | entries << 12;
        for (size_t i = 0; i < m.values.size(); ++i)
          for (unsigned lane = 0; lane < lanes; ++lane)
            ram[entries + i * lanes + lane] = m.values[i].lane[lane];
        break;
      }
      }
    }
  }
  return ram;
}

}  // namespace

std::vector<RegWrite> register_image(const Config& config)
{
  std::vector<RegWrite> writes;

  for (int port = 0; port < 8; ++port) {
    uint32_t base = port_base(port);
    std::vector<const Stream*> streams;
    for (const Stream& stream : config.streams)
      if (stream.port == port)
        streams.push_back(&stream);

    // port registers
    std::array<uint32_t, 4> enable{};
    for (const Stream* stream : streams)
      if (stream->enabled)
        enable[stream->index / 32] |= uint32_t(1) << (stream->index % 32);
    for (int i = 0; i < 4; ++i)
      if (enable[i])
        writes.push_back({base + STREAM_ENABLE + i, enable[i]});

    const PortConfig& settings = config.ports[port];
    for (int i = 0; i < 4; ++i)
      if (settings.seed[i] != SEED_RESET[i])
        writes.push_back({base + SEED0 + i, settings.seed[i]});
    if (settings.ifg_extra)
      writes.push_back({base + IFG_EXTRA, settings.ifg_extra});

    std::vector<uint32_t> descriptor_pointer;
    std::vector<uint32_t> ram = modifier_ram(streams, descriptor_pointer);

    // stream table
    for (size_t k = 0; k < streams.size(); ++k) {
      const Stream& stream = *streams[k];
      std::array<uint32_t, 9> word{};
      word[0] = engine_ctrl(stream, descriptor_pointer[k]);
      word[1] = stream.l4_offset;
      word[2] = stream.pattern;
      word[4] = stream.interval_int;
      word[5] = stream.interval_frac;
      word[6] = stream.offset;
      word[7] = stream.length_min | stream.length_max << 11 | uint32_t(stream.length_mode) << 22;
      word[8] = stream.length_step;
      uint32_t row = base + STREAM_TABLE + 16 * static_cast<uint32_t>(stream.index);
      for (uint32_t i = 0; i < word.size(); ++i)
        if (word[i])
          writes.push_back({row + i, word[i]});
    }

    // templates
    for (const Stream* stream : streams) {
      uint32_t row = base + TEMPLATE_RAM + 32 * static_cast<uint32_t>(stream->index);
      size_t size = stream->templ.size();
      for (size_t k = 0; 4 * k < size; ++k) {
        uint32_t word = 0;
        for (size_t b = 0; b < 4; ++b) {
          size_t at = 4 * k + b;
          word = word << 8 | (at < size ? stream->templ[at] : 0);
        }
        if (word)
          writes.push_back({row + static_cast<uint32_t>(k), word});
      }
    }

    // modifier RAM
    for (uint32_t a = 0; a < ram.size(); ++a)
      if (ram[a])
        writes.push_back({base + MODIFIER_RAM + a, ram[a]});

    // receiver
    const ReceiverConfig& receiver = config.receivers[port];
    if (receiver.latency_window != LATENCY_WINDOW_RESET)
      writes.push_back({base + LATENCY_WINDOW, receiver.latency_window});
    for (uint32_t tag = 0; tag < receiver.tag_map.size(); ++tag)
      if (receiver.tag_map[tag])
        writes.push_back({base + TAG_MAP + tag, receiver.tag_map[tag]});
  }

  // start, always written and always last
  writes.push_back({START_TIME_LO, static_cast<uint32_t>(config.start_ns)});
  writes.push_back({START_TIME_HI, static_cast<uint32_t>(config.start_ns >> 32)});
  writes.push_back({START, config.start_mask});
  return writes;
}

}  // namespace tgen
