#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vmodifier_engine.h"
#include "verilated.h"
#include "tgen_model.hpp"

namespace {

struct Options {
  bool stall = false;            // random fd_ready and hw_ready
  bool oversubscribe = false;    // release frames early so that launch comes from wire_free
  bool host = false;             // host reads of static words during traffic
  size_t max_frames = 4000;
  int budget = 0;                // 0 takes the budget from the header lengths
  unsigned seed = 1;
};

struct Release {
  int stream;
  uint64_t due;
  uint32_t seq;
  bool first, run_first;
  int len_mode;
  unsigned len, len_max;
};

class Bench {
 public:
  Bench(const tgen::Config& config, int port, const Options& options)
      : config_(config), port_(port), options_(options), random_(options.seed * 7919u + port) {
    dut_ = std::make_unique<Vmodifier_engine>();
    for (int i = 0; i < 4; i++) dut_->stream_drained[i] = 0xFFFFFFFFu;
    dut_->port_drained = 1;
    dut_->rst_n = 0;
    dut_->clk = 0;
    dut_->eval();
    for (int i = 0; i < 4; i++) tick();
    dut_->rst_n = 1;
    tick();
  }

  int run();

 private:
  void tick();
  bool bus(bool write, uint32_t addr, uint32_t wdata, int& status, uint32_t& rdata);
  void fail(const std::string& message) {
    if (errors_ < 20) std::printf("  port %d: %s\n", port_, message.c_str());
    errors_++;
  }
  const tgen::Stream* stream_of(int index) const {
    for (const auto& s : config_.streams)
      if (s.port == port_ && s.index == index) return &s;
    return nullptr;
  }
  int check_bus_rules();

  const tgen::Config& config_;
  int port_;
  Options options_;
  std::mt19937 random_;
  std::unique_ptr<Vmodifier_engine> dut_;
  uint64_t cycle_ = 0;
  int errors_ = 0;
};

void Bench::tick() {
  dut_->clk = 1;
  dut_->eval();
  dut_->clk = 0;
  dut_->eval();
  cycle_++;
}

bool Bench::bus(bool write, uint32_t addr, uint32_t wdata, int& status, uint32_t& rdata) {
  dut_->bus_req = 1;
  dut_->bus_write = write;
  dut_->bus_addr = addr & 0xFFFFF;
  dut_->bus_wdata = wdata;
  tick();
  dut_->bus_req = 0;
  for (int wait = 0; wait < 32; wait++) {
    if (dut_->bus_ack) {
      status = dut_->bus_status;
      rdata = dut_->bus_rdata;
      tick();
      return true;
    }
    tick();
  }
  fail("bus request to " + std::to_string(addr) + " not answered within 32 cycles");
  return false;
}

bool engine_owns(uint32_t local) {
  uint32_t region = local >> 16, offset = local & 0xFFFF;
  switch (region) {
    case 0: return offset >= 0x20 && offset <= 0x24;
    case 1: return (offset & 0xF) < 4 && offset < 0x800;
    case 2: case 3: return offset < 0x1000;
    default: return false;
  }
}

// Bytes that the frame stage writes later: length fields and checksums.
std::vector<bool> later_bytes(const tgen::Stream& s, size_t header) {
  std::vector<bool> mask(header, false);
  auto mark = [&](size_t from, size_t count) {
    for (size_t i = from; i < from + count && i < header; i++) mask[i] = true;
  };
  size_t l3 = 14 + 4 * s.vlan;
  if (s.ipv6) mark(l3 + 4, 2);
  else { mark(l3 + 2, 2); mark(l3 + 10, 2); }
  if (s.l4 == tgen::L4_UDP) mark(s.l4_offset + 4, 4);
  if (s.l4 == tgen::L4_TCP) mark(s.l4_offset + 16, 2);
  return mask;
}

int Bench::check_bus_rules() {
  int status; uint32_t rdata;
  const tgen::Stream* any = nullptr;
  for (const auto& s : config_.streams) if (s.port == port_) { any = &s; break; }
  if (!any) return 0;
  uint32_t template_addr = 0x20000 + 32 * any->index;

  // refused while not drained
  dut_->stream_drained[any->index / 32] &= ~(1u << (any->index % 32));
  if (bus(true, template_addr, 0xDEADBEEF, status, rdata) && status != 3) fail("template write to an undrained stream not refused");
  if (bus(true, 0x10000 + 16 * any->index, 0x1, status, rdata) && status != 3) fail("stream word write to an undrained stream not refused");
  if (bus(false, template_addr, 0, status, rdata) && status != 0) fail("template read refused");
  uint32_t expected = (uint32_t(any->templ[0]) << 24) | (uint32_t(any->templ[1]) << 16) |
                      (uint32_t(any->templ.size() > 2 ? any->templ[2] : 0) << 8) | (any->templ.size() > 3 ? any->templ[3] : 0);
  if (rdata != expected) fail("template word 0 reads back wrong");
  for (int i = 0; i < 4; i++) dut_->stream_drained[i] = 0xFFFFFFFFu;
  dut_->port_drained = 0;
  if (bus(true, 0x30000 + 17, 5, status, rdata) && status != 3) fail("modifier RAM write with the port running not refused");
  if (bus(true, 0x00021, 5, status, rdata) && status != 3) fail("SEED1 write with the port running not refused");
  if (bus(true, 0x00024, 5, status, rdata) && status != 3) fail("IFG_EXTRA write with the port running not refused");
  dut_->port_drained = 1;
  if (bus(true, 0x00025, 5, status, rdata) && status != 3) fail("ENGINE_MAX_CYCLES write not refused");
  unsigned ifg = config_.ports[port_].ifg_extra;
  if (bus(true, 0x00024, 0xFFFF0000u | ifg, status, rdata) && status != 0) fail("IFG_EXTRA write refused with the port drained");
  if (bus(false, 0x00024, 0, status, rdata) && rdata != ifg) fail("IFG_EXTRA bits 31:16 do not read 0");
  if (bus(false, 0x10000 + 16 * any->index + 3, 0, status, rdata) && (status != 0 || rdata != 0)) fail("reserved stream word 3 does not read 0");
  if (bus(false, 0x00020, 0, status, rdata) && rdata != config_.ports[port_].seed[0]) fail("SEED0 reads back wrong");

  // unused bits of stream words 0 and 1, written as ones, read 0
  for (uint32_t word = 0; word < 2; word++) {
    uint32_t addr = 0x10000 + 16 * any->index + word, unused = word == 0 ? 0xC0000000u : 0xFFFFFF80u, loaded = 0;
    if (!bus(false, addr, 0, status, loaded) || status != 0) fail("stream word read refused");
    if (!bus(true, addr, loaded | unused, status, rdata) || status != 0) fail("stream word write refused");
    if (!bus(false, addr, 0, status, rdata) || rdata != (loaded & ~unused))
      fail("unused bits of stream word " + std::to_string(word) + " do not read 0");
    bus(true, addr, loaded, status, rdata);
  }
  return 0;
}

int Bench::run() {
  // LOAD
  int status; uint32_t rdata;
  std::map<uint32_t, uint32_t> image;
  for (const auto& w : tgen::register_image(config_)) {
    if ((w.addr >> 20) != uint32_t(port_ + 1)) continue;
    uint32_t local = w.addr & 0xFFFFF;
    if (!engine_owns(local)) continue;
    image[local] = w.data;
    if (bus(true, local, w.data, status, rdata) && status != 0)
      fail("load write to " + std::to_string(local) + " answered " + std::to_string(status));
  }
  check_bus_rules();

  // Words that stay fixed during traffic: everything loaded except the state
  // words that the engine writes back (counter current values, list indices).
  std::vector<std::pair<uint32_t, uint32_t>> fixed;
  {
    std::map<uint32_t, bool> state;
    for (const auto& [addr, data] : image) {
      if ((addr >> 16) != 1 || (addr & 0xF) != 0) continue;
      uint32_t pointer = (data >> 11) & 0xFFF, count = (data >> 7) & 0xF;
      for (uint32_t d = 0; d < count; d++) {
        auto it = image.find(0x30000 + pointer + d);
        uint32_t desc = it == image.end() ? 0 : it->second;
        uint32_t kind = (desc >> 17) & 3, block = (desc >> 19) & 0xFFF, lanes = ((desc >> 10) & 0x7F) / 32 + 1;
        if (kind == 0)
          for (uint32_t j = 0; j < lanes; j++) state[0x30000 + block + 1 + lanes + j] = true;
        if (kind == 3) state[0x30000 + block + 1] = true;
      }
    }
    for (const auto& [addr, data] : image)
      if (!state.count(addr)) fixed.push_back({addr, data});
  }

  // EXPECTED FRAMES
  std::vector<tgen::Frame> frames;
  tgen::generate_frames(config_, port_, [&](const tgen::Frame& f) {
    if (frames.size() < options_.max_frames) frames.push_back(f);
  });
  if (frames.empty()) return errors_;

  // RELEASES
  std::deque<Release> releases;
  std::map<int, bool> seen;
  uint64_t wire_free = 0;
  unsigned ifg = config_.ports[port_].ifg_extra;
  unsigned budget = 0;
  for (size_t n = 0; n < frames.size(); n++) {
    const auto& f = frames[n];
    const tgen::Stream* s = stream_of(f.stream);
    if (!s) { fail("frame of an unknown stream"); return errors_; }
    Release r{};
    r.stream = f.stream;
    r.seq = f.seq;
    r.first = !seen[f.stream];
    seen[f.stream] = true;
    r.run_first = (n == 0);
    r.len_mode = s->length_mode;
    r.len = s->length_mode == tgen::LEN_STEPPED ? f.bytes.size() : s->length_min;
    r.len_max = s->length_max;
    r.due = f.launch;
    if (options_.oversubscribe && n > 0 && f.launch == wire_free)
      r.due = f.launch - std::min<uint64_t>(f.launch, random_() % 3000);
    wire_free = f.launch + f.bytes.size() + 20 + ifg;
    releases.push_back(r);
    // 40 core cycles up to 48 header bytes, else 5% under the shortest frame
    size_t h = s->templ.size();
    unsigned stream_budget = h <= 48 ? 40u : (19u * (s->length_min + 20) + 39) / 40;
    budget = std::max(budget, stream_budget);
  }
  if (options_.budget) budget = options_.budget;

  // RUN
  size_t frame_index = 0, word_index = 0, descriptor_count = 0, wb_count = 0;
  uint64_t last_accept = 0, max_interval = 0;
  bool in_frame = false;
  size_t accepted = 0;
  uint64_t idle = 0;
  std::deque<int> wb_expected;
  int host_wait = -1;                    // cycles since the host request, -1 when idle
  std::pair<uint32_t, uint32_t> host_word{0, 0};
  bool host_write = false;
  size_t host_reads = 0, host_writes = 0;

  // Host writes during traffic go to the pattern word of a stream that this
  // port does not use, and later reads check it.
  uint32_t scratch_addr = 0, scratch_value = 0;
  bool scratch_written = false;
  for (int u = 0; u < 128 && !scratch_addr; u++)
    if (!stream_of(u)) scratch_addr = 0x10000 + 16 * u + 2;
  while (frame_index < frames.size() && errors_ < 20) {
    if (!releases.empty()) {
      const Release& r = releases.front();
      dut_->rel_valid = 1;
      dut_->rel_stream = r.stream;
      dut_->rel_due = r.due;
      dut_->rel_seq = r.seq;
      dut_->rel_first = r.first;
      dut_->rel_run_first = r.run_first;
      dut_->rel_len_mode = r.len_mode;
      dut_->rel_len = r.len;
      dut_->rel_len_max = r.len_max;
    } else {
      dut_->rel_valid = 0;
    }
    dut_->bus_req = 0;
    if (options_.host && !fixed.empty()) {
      if (host_wait < 0 && random_() % 8 == 0) {
        host_write = scratch_addr && random_() % 4 == 0;
        if (host_write) {
          scratch_value = random_();
          host_word = {scratch_addr, scratch_value};
        } else if (scratch_written && random_() % 4 == 0) {
          host_word = {scratch_addr, scratch_value};
        } else {
          host_word = fixed[random_() % fixed.size()];
        }
        dut_->bus_req = 1;
        dut_->bus_write = host_write;
        dut_->bus_addr = host_word.first;
        dut_->bus_wdata = host_word.second;
        host_wait = 0;
      }
    }
    dut_->fd_ready = options_.stall ? (random_() % 4 != 0) : 1;
    dut_->hw_ready = options_.stall ? (random_() % 3 != 0) : 1;
    dut_->eval();

    bool accept = dut_->rel_valid && dut_->rel_ready;
    if (accept) {
      if (accepted > 0) max_interval = std::max(max_interval, cycle_ - last_accept);
      last_accept = cycle_;
      accepted++;
      wb_expected.push_back(releases.front().stream);
      releases.pop_front();
    }

    if (dut_->fd_valid && dut_->fd_ready) {
      if (in_frame || descriptor_count != frame_index) fail("descriptor before the previous header finished");
      const auto& f = frames[frame_index];
      const tgen::Stream* s = stream_of(f.stream);
      char text[256];
      auto expect = [&](const char* name, uint64_t got, uint64_t want) {
        if (got != want) {
          std::snprintf(text, sizeof text, "frame %zu (stream %d seq %u): %s is %llu, expected %llu", frame_index,
                        f.stream, f.seq, name, (unsigned long long)got, (unsigned long long)want);
          fail(text);
        }
      };
      expect("fd_stream", dut_->fd_stream, f.stream);
      expect("fd_seq", dut_->fd_seq, f.seq);
      expect("fd_launch", dut_->fd_launch, f.launch);
      expect("fd_length", dut_->fd_length, f.bytes.size());
      expect("fd_hdr_len", dut_->fd_hdr_len, s->templ.size());
      expect("fd_vlan", dut_->fd_vlan, s->vlan);
      expect("fd_ipv6", dut_->fd_ipv6, s->ipv6);
      expect("fd_l4", dut_->fd_l4, s->l4);
      expect("fd_l4_offset", dut_->fd_l4_offset, s->l4_offset);
      expect("fd_payload", dut_->fd_payload, s->payload);
      expect("fd_pattern", dut_->fd_pattern, s->payload == tgen::PAY_PATTERN ? s->pattern : dut_->fd_pattern);
      expect("fd_run_first", dut_->fd_run_first, frame_index == 0);
      in_frame = true;
      word_index = 0;
      descriptor_count++;
    }

    if (dut_->hw_valid && dut_->hw_ready) {
      if (!in_frame) {
        fail("header word without a descriptor");
      } else {
        const auto& f = frames[frame_index];
        const tgen::Stream* s = stream_of(f.stream);
        size_t h = s->templ.size(), words = (h + 3) / 4;
        auto later = later_bytes(*s, h);
        uint32_t got = dut_->hw_data;
        for (int b = 0; b < 4; b++) {
          size_t at = 4 * word_index + b;
          if (at >= h || later[at]) continue;
          uint8_t g = got >> (24 - 8 * b);
          if (g != f.bytes[at]) {
            char text[200];
            std::snprintf(text, sizeof text, "frame %zu (stream %d seq %u): header byte %zu is %02x, expected %02x",
                          frame_index, f.stream, f.seq, at, g, f.bytes[at]);
            fail(text);
          }
        }
        bool last = (word_index + 1 == words);
        if (bool(dut_->hw_last) != last) fail("hw_last wrong at word " + std::to_string(word_index));
        word_index++;
        if (last) { in_frame = false; frame_index++; }
      }
    }

    if (host_wait >= 0 && !dut_->bus_req) {
      if (dut_->bus_ack) {
        if (dut_->bus_status != 0 || (!host_write && dut_->bus_rdata != host_word.second)) {
          char text[160];
          std::snprintf(text, sizeof text, "host %s of %05x during traffic gave %08x status %u, expected %08x",
                        host_write ? "write" : "read", host_word.first, dut_->bus_rdata, dut_->bus_status,
                        host_word.second);
          fail(text);
        }
        if (host_write) {
          scratch_written = true;
          host_writes++;
        } else {
          host_reads++;
        }
        host_wait = -1;
      } else if (++host_wait > 32) {
        fail(std::string("host ") + (host_write ? "write" : "read") + " during traffic not answered within 32 cycles");
        host_wait = -1;
      }
    }

    if (dut_->wb_done) {
      if (wb_expected.empty() || dut_->wb_stream != wb_expected.front()) fail("wb_done for the wrong stream");
      if (!wb_expected.empty()) wb_expected.pop_front();
      wb_count++;
    }

    tick();
    if (++idle > 200000 + 2000 * frames.size()) { fail("time-out"); break; }
  }
  for (int i = 0; i < 8; i++) {
    if (dut_->wb_done) wb_count++;
    tick();
  }
  if (wb_count != frames.size() && errors_ == 0)
    fail("wb_done count " + std::to_string(wb_count) + " for " + std::to_string(frames.size()) + " frames");

  // ENGINE CYCLES
  if (bus(false, 0x00025, 0, status, rdata)) {
    std::printf("  port %d: %zu frames, ENGINE_MAX_CYCLES %u, measured %llu%s%s\n", port_, frames.size(), rdata,
                (unsigned long long)max_interval, options_.stall ? ", stalled output" : "",
                options_.host ? (", " + std::to_string(host_reads) + " host reads, " + std::to_string(host_writes) +
                                 " host writes").c_str() : "");
    if (options_.host && host_reads == 0) fail("no host read was made");
    if (options_.host && scratch_addr && host_writes == 0) fail("no host write was made");
    if (!options_.stall && !options_.host && frames.size() > 1 && rdata != max_interval)
      fail("ENGINE_MAX_CYCLES differs from the measured interval");
    if (!options_.stall && !options_.host && budget && rdata > budget)
      fail("engine budget of " + std::to_string(budget) + " cycles exceeded");
  }
  return errors_;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Options options;
  std::vector<std::string> files;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    if (a == "--stall") options.stall = true;
    else if (a == "--oversubscribe") options.oversubscribe = true;
    else if (a == "--host") options.host = true;
    else if (a == "--frames" && i + 1 < argc) options.max_frames = std::stoul(argv[++i]);
    else if (a == "--budget" && i + 1 < argc) options.budget = std::stoi(argv[++i]);
    else if (a == "--seed" && i + 1 < argc) options.seed = std::stoul(argv[++i]);
    else if (a.rfind("+", 0) == 0) continue;
    else files.push_back(a);
  }
  if (files.empty()) {
    std::fprintf(stderr, "usage: engine_tb [--stall] [--oversubscribe] [--frames N] [--budget C] CONFIG...\n");
    return 2;
  }
  int failed = 0;
  for (const auto& file : files) {
    int errors = 0;
    try {
      tgen::Config config = tgen::parse_config_file(file);
      bool any = false;
      for (int port = 0; port < 8; port++) {
        bool used = false;
        for (const auto& s : config.streams) used |= (s.port == port && s.enabled);
        if (!used) continue;
        any = true;
        Bench bench(config, port, options);
        errors += bench.run();
      }
      if (!any) { std::printf("  no enabled stream\n"); errors++; }
    } catch (const std::exception& e) {
      std::printf("  %s\n", e.what());
      errors++;
    }
    std::printf("%s %s\n", errors ? "FAIL" : "PASS", file.c_str());
    failed += errors ? 1 : 0;
  }
  return failed ? 1 : 0;
}
