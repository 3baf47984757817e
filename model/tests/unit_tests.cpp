#include "tgen_model.hpp"

#include <algorithm>
#include <cctype>
#include <cstdio>
#include <dirent.h>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <sys/wait.h>
#include <vector>

using namespace tgen;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const std::string& name) {
  if (condition) {
    ++passed;
  } else {
    ++failed;
    std::cout << "FAIL " << name << "\n";
  }
}

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "%llx", static_cast<unsigned long long>(value));
  return text;
}

Wide wide_of(uint64_t high, uint64_t low) {
  Wide w;
  w.lane[0] = static_cast<uint32_t>(low);
  w.lane[1] = static_cast<uint32_t>(low >> 32);
  w.lane[2] = static_cast<uint32_t>(high);
  w.lane[3] = static_cast<uint32_t>(high >> 32);
  return w;
}

std::vector<uint8_t> bytes_of(const std::string& hex_text) {
  std::vector<uint8_t> out;
  std::string digits;
  for (char c : hex_text)
    if (std::isxdigit(static_cast<unsigned char>(c))) digits += c;
  for (size_t i = 0; i + 1 < digits.size(); i += 2)
    out.push_back(static_cast<uint8_t>(std::stoul(digits.substr(i, 2), nullptr, 16)));
  return out;
}

// field of w bits from bit o, most significant bit first
Wide field(const std::vector<uint8_t>& data, unsigned offset, unsigned width) {
  Wide value;
  for (unsigned i = 0; i < width; ++i) {
    unsigned bit = offset + i;
    if ((data[bit / 8] >> (7 - bit % 8)) & 1) {
      unsigned position = width - 1 - i;
      value.lane[position / 32] |= 1u << (position % 32);
    }
  }
  return value;
}

uint64_t field64(const std::vector<uint8_t>& data, unsigned offset, unsigned width) {
  Wide w = field(data, offset, width);
  return w.lane[0] | static_cast<uint64_t>(w.lane[1]) << 32;
}

uint32_t crc32_reference(const std::vector<uint8_t>& data, size_t n) {
  uint32_t crc = 0xFFFFFFFF;
  for (size_t i = 0; i < n; ++i) {
    crc ^= data[i];
    for (int k = 0; k < 8; ++k) crc = (crc >> 1) ^ (0xEDB88320 & (0 - (crc & 1)));
  }
  return ~crc;
}

int run_command(const std::string& command, std::string& output) {
  output.clear();
  FILE* pipe = popen(command.c_str(), "r");
  if (!pipe) return -1;
  char buffer[4096];
  size_t n;
  while ((n = std::fread(buffer, 1, sizeof buffer, pipe)) > 0) output.append(buffer, n);
  int status = pclose(pipe);
  return WIFEXITED(status) ? WEXITSTATUS(status) : -1;
}

bool file_exists(const std::string& path) {
  std::ifstream f(path);
  return f.good();
}

std::string lower(std::string text) {
  std::transform(text.begin(), text.end(), text.begin(),
                 [](unsigned char c) { return static_cast<char>(std::tolower(c)); });
  return text;
}

std::vector<std::string> case_files() {
  std::vector<std::string> names;
  if (DIR* dir = opendir(TGEN_CASES)) {
    while (dirent* entry = readdir(dir)) {
      std::string name = entry->d_name;
      if (name.size() > 4 && name.compare(name.size() - 4, 4, ".cfg") == 0) names.push_back(name);
    }
    closedir(dir);
  }
  std::sort(names.begin(), names.end());
  return names;
}

// IPv4/UDP template, 42 bytes: ID at bit 144, TTL at 176, addresses at 208 and 240, ports at 272 and 288
const char* IPV4_UDP =
    "headers ipv4 vlan 0 udp\n"
    "template 02 00 00 00 00 02 02 00 00 00 00 01 08 00 45 e0\n"
    "template 00 00 00 0a 40 00 40 11 00 00 c0 a8 00 01 c0 a8\n"
    "template 00 02 04 00 05 00 00 00 00 00\n";

std::vector<Frame> frames_of(const std::string& streams, const std::string& top = "start 3000000\nrun 20000\n") {
  try {
    return expected_frames(parse_config_text(top + streams, "unit"));
  } catch (const ConfigError& error) {
    std::cout << "unexpected refusal: " << error.what() << "\n";
    return {};
  }
}

std::string one_stream(const std::string& body, const char* headers = IPV4_UDP) {
  return std::string("stream 0 0\n") + headers + body + "end\n";
}

bool refused(const std::string& streams) {
  try {
    parse_config_text("start 3000000\nrun 20000\n" + streams, "unit");
  } catch (const ConfigError&) {
    return true;
  }
  return false;
}

void check_field_sequence(const std::vector<Frame>& frames, unsigned offset, unsigned width,
                          const std::vector<uint64_t>& expected, const std::string& name) {
  bool ok = frames.size() >= expected.size();
  std::string got;
  for (size_t i = 0; ok && i < expected.size(); ++i) {
    uint64_t value = field64(frames[i].bytes, offset, width);
    got += hex(value) + " ";
    ok = value == expected[i];
  }
  check(ok, name + " (got " + got + ")");
}

// KNOWN ANSWERS

void test_checksums() {
  const std::string digits = "123456789";
  const auto* p = reinterpret_cast<const uint8_t*>(digits.data());
  check(crc32(p, digits.size()) == 0xCBF43926, "CRC-32 of 123456789");
  check(crc8(p, digits.size()) == 0xF4, "CRC-8 of 123456789");

  auto header = bytes_of("45 00 00 73 00 00 40 00 40 11 b8 61 c0 a8 00 01 c0 a8 00 c7");
  check(ipv4_header_checksum(header.data(), 20) == 0xB861, "IPv4 checksum, field present");
  header[10] = header[11] = 0;
  check(ipv4_header_checksum(header.data(), 20) == 0xB861, "IPv4 checksum, field zero");

  // UDP over IPv6, 2001:db8::1 to 2001:db8::2, ports 0x0400 to 0x0500, payload "tgen".
  // Sums of 16-bit words: addresses 0x5b75, L4 length 12 and next header 17 give 0x001d,
  // UDP header 0x0400 + 0x0500 + 0x000c = 0x090c, payload 0x7467 + 0x656e = 0xd9d5.
  // Total 0x13e73 folds to 0x3e74, so the checksum is ~0x3e74 = 0xc18b.
  auto frame = bytes_of(
      "02 00 00 00 00 02 02 00 00 00 00 01 86 dd"
      "60 00 00 00 00 0c 11 40"
      "20 01 0d b8 00 00 00 00 00 00 00 00 00 00 00 01"
      "20 01 0d b8 00 00 00 00 00 00 00 00 00 00 00 02"
      "04 00 05 00 00 0c 5a 5a 74 67 65 6e 00 00 00 00");
  check(l4_checksum(frame, 14, 54, frame.size() - 4, true, 17) == 0xC18B, "UDP over IPv6 checksum");

  // Odd payload "tgen!" with L4 length 13: the pad byte gives 0x2100, total 0x15f75, checksum 0xa089.
  frame = bytes_of(
      "02 00 00 00 00 02 02 00 00 00 00 01 86 dd"
      "60 00 00 00 00 0d 11 40"
      "20 01 0d b8 00 00 00 00 00 00 00 00 00 00 00 01"
      "20 01 0d b8 00 00 00 00 00 00 00 00 00 00 00 02"
      "04 00 05 00 00 0d 00 00 74 67 65 6e 21 00 00 00 00");
  check(l4_checksum(frame, 14, 54, frame.size() - 4, true, 17) == 0xA089, "UDP over IPv6 checksum, odd length");

  // UDP over IPv4 whose sum is 0xffff: payload word 0x7586 was searched for in Python.
  frame = bytes_of(
      "02 00 00 00 00 02 02 00 00 00 00 01 08 00"
      "45 00 00 1e 00 00 40 00 40 11 00 00 c0 a8 00 01 c0 a8 00 02"
      "04 00 05 00 00 0a 12 34 75 86 00 00 00 00");
  check(l4_checksum(frame, 14, 34, frame.size() - 4, false, 17) == 0xFFFF, "UDP checksum 0 sent as 0xffff");
}

// GENERATORS

void test_generators() {
  // first outputs computed in Python from the four component recurrences
  struct Seeds { uint32_t z[4]; uint32_t out[6]; };
  const Seeds table[] = {
      {{2, 8, 16, 128}, {0x00180820, 0x000419c8, 0x42200624, 0x00828214, 0x31412e59, 0x904da602}},
      {{12345, 67890, 13579, 24680}, {0xccfea4a2, 0x0cd18e80, 0x644c0ccc, 0x09086e5e, 0xfc45211e, 0xc7743eba}},
      {{0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF},
       {0x000807e0, 0x0003f747, 0x3e1ffde3, 0xff8181f3, 0x10c0e5c8, 0x703b6201}},
  };
  for (const Seeds& s : table) {
    Lfsr113 g(s.z[0], s.z[1], s.z[2], s.z[3]);
    bool ok = true;
    for (uint32_t want : s.out) ok = ok && g.step() == want;
    check(ok, "LFSR113 first outputs, seeds " + std::to_string(s.z[0]));
  }

  Lfsr113 g16(12345, 67890, 13579, 24680);
  check(draw(g16, 16) == wide_from(0xa4a2), "draw of 16 bits");
  Lfsr113 g48(2, 8, 16, 128);
  check(draw(g48, 48) == wide_from(0x19c800180820ull), "draw of 48 bits, two steps");
  check(g48.step() == 0x42200624, "draw of 48 bits leaves the third output");
  Lfsr113 g80(2, 8, 16, 128);
  check(draw(g80, 80) == wide_of(0x0624, 0x000419c800180820ull), "draw of 80 bits, three steps");

  // x^31 + x^28 + 1 run bit by bit in Python from all ones
  Prbs31 prbs;
  const uint32_t words[] = {0x0000000e, 0x000000fc, 0x00000e38, 0x0000fff0, 0x000e00e0, 0x00fc0fc0};
  bool ok = true;
  for (uint32_t want : words) ok = ok && prbs.word() == want;
  check(ok, "PRBS-31 first words from all ones");
}

void test_ranged() {
  for (unsigned b = 1; b <= 12; ++b) {
    uint64_t wrong = 0;
    for (uint64_t range = 1; range <= (1u << b); ++range)
      for (uint64_t r = 0; r < (1u << b); ++r)
        if (ranged(wide_from(r), wide_from(range), b) != wide_from((r * range) >> b)) ++wrong;
    check(wrong == 0, "ranged exhaustive for b = " + std::to_string(b) + ", " + std::to_string(wrong) + " wrong");
  }

  // every result is hit floor(2^b / R) or ceil(2^b / R) times
  for (uint64_t range : {3ull, 6ull, 7ull, 100ull, 1000ull}) {
    Wide w = wide_from(range - 1);
    unsigned b = bitlen(w) + 16;
    std::vector<uint32_t> hits(range, 0);
    uint64_t wrong = 0;
    for (uint64_t r = 0; r < (1ull << b); ++r) {
      uint64_t brute = (r * range) >> b;
      Wide v = ranged(wide_from(r), wide_from(range), b);
      if (v != wide_from(brute)) ++wrong;
      ++hits[brute];
    }
    uint64_t low = (1ull << b) / range;
    bool even = std::all_of(hits.begin(), hits.end(), [&](uint32_t h) { return h == low || h == low + 1; });
    check(wrong == 0 && even, "ranged exhaustive for R = " + std::to_string(range));
  }

  // spot values from Python big integers, floor(r * R / 2^b) with b = bitlen(R - 1) + 16
  struct Spot { Wide range; unsigned b; Wide r; Wide want; };
  const Spot spots[] = {
      {wide_power2(64), 80, wide_of(0xFFFF, 0xFFFFFFFFFFFFFFFFull), wide_from(0xFFFFFFFFFFFFFFFFull)},
      {wide_power2(64), 80, wide_of(0x1234, 0x56789ABCDEF01234ull), wide_from(0x123456789ABCDEF0ull)},
      {wide_power2(64), 80, wide_of(0xFEDC, 0xBA9876543210ABCDull), wide_from(0xFEDCBA9876543210ull)},
      {wide_power2(64), 80, wide_from(0x8000), wide_from(0)},
      {wide_from(0xFFFFFFFFFFFFFFFFull), 80, wide_of(0xFFFF, 0xFFFFFFFFFFFFFFFFull), wide_from(0xFFFFFFFFFFFFFFFEull)},
      {wide_from(0xFFFFFFFFFFFFFFFFull), 80, wide_from(0xFFFFFFFFFFFFFFFFull), wide_from(0xFFFFFFFFFFFFull)},
      {wide_from(0xFFFFFFFFFFFFFFFFull), 80, wide_of(0x1234, 0x56789ABCDEF01234ull), wide_from(0x123456789ABCDEEFull)},
      {wide_from(12345678901ull), 50, wide_from(0x3FFFFFFFFFFFFull), wide_from(0x2DFDC1C34ull)},
      {wide_from(12345678901ull), 50, wide_from(0x2AAAAAAAAAAAAull), wide_from(0x1EA92BD78ull)},
      {wide_from(12345678901ull), 50, wide_from(0x1F0E1D2C3B4A5ull), wide_from(0x16510E53Cull)},
      {wide_from(0xFFFFFFFBull), 48, wide_from(0xFFFFFFFFFFFFull), wide_from(0xFFFFFFFAull)},
      {wide_from(0xFFFFFFFBull), 48, wide_from(0xDEADBEEFCAFEull), wide_from(0xDEADBEEBull)},
      {wide_from(1), 16, wide_from(0xFFFF), wide_from(0)},
  };
  for (const Spot& s : spots) {
    check(bitlen(wide_sub(s.range, wide_from(1))) + 16 == s.b, "b for R = 0x" + wide_hex(s.range));
    check(ranged(s.r, s.range, s.b) == s.want, "ranged R = 0x" + wide_hex(s.range) + ", r = 0x" + wide_hex(s.r));
  }
}

// MODIFIERS, LENGTHS AND LAUNCHES

void test_counters() {
  auto frames = frames_of(one_stream("interval 500\nlength fixed 64\ncounter offset 144 width 16 step 5 count 3\n"));
  check_field_sequence(frames, 144, 16, {10, 15, 20, 10, 15, 20, 10}, "counter wraps after count");

  frames = frames_of(one_stream("interval 500\nlength fixed 64\ncounter offset 120 width 4 step 5 count 0\n"));
  check_field_sequence(frames, 120, 4, {14, 3, 8, 13, 2, 7}, "free-running counter wraps at 2^w");

  frames = frames_of(one_stream("interval 500\nlength fixed 64\ncounter offset 144 width 16 step -3 count 0\n"));
  check_field_sequence(frames, 144, 16, {10, 7, 4, 1, 0xFFFE, 0xFFFB}, "counter stepping down through zero");

  frames = frames_of(one_stream("interval 500\nlength fixed 64\ncounter offset 48 width 48 step -1 count 0\n"));
  check_field_sequence(frames, 48, 48, {0x020000000001ull, 0x020000000000ull, 0x01FFFFFFFFFFull},
                       "48-bit counter borrows across lanes");

  const char* mac =
      "headers ipv4 vlan 0 udp\n"
      "template 02 00 ff ff ff ff 02 00 00 00 00 01 08 00 45 00\n"
      "template 00 00 00 0a 40 00 40 11 00 00 c0 a8 00 01 c0 a8\n"
      "template 00 02 04 00 05 00 00 00 00 00\n";
  frames = frames_of(one_stream("interval 500\nlength fixed 64\ncounter offset 0 width 48 step 1 count 0\n", mac));
  check_field_sequence(frames, 0, 48, {0x0200FFFFFFFFull, 0x020100000000ull, 0x020100000001ull},
                       "48-bit MAC counter carries out of 32 bits");

  const char* ipv6 =
      "headers ipv6 vlan 0 udp\n"
      "template 02 00 00 00 00 02 02 00 00 00 00 01 86 dd 60 00\n"
      "template 00 00 00 00 11 40 20 01 0d b8 ff ff ff ff ff ff\n"
      "template ff ff ff ff ff ff 20 01 0d b8 00 00 00 00 00 00\n"
      "template 00 00 00 00 00 02 04 00 05 00 00 00 00 00\n";
  frames = frames_of(one_stream("interval 500\nlength fixed 78\ncounter offset 176 width 128 step 2 count 0\n", ipv6));
  bool ok = frames.size() >= 3 &&
            field(frames[0].bytes, 176, 128) == wide_of(0x20010db8ffffffffull, 0xffffffffffffffffull) &&
            field(frames[1].bytes, 176, 128) == wide_of(0x20010db900000000ull, 0x0000000000000001ull) &&
            field(frames[2].bytes, 176, 128) == wide_of(0x20010db900000000ull, 0x0000000000000003ull);
  check(ok, "128-bit counter carries through every lane");

  // period 2^(w - t) for a step divisible by 2^t
  check(!refused(one_stream("interval 500\nlength fixed 64\ncounter offset 144 width 8 step 4 count 64\n")),
        "count equal to the period accepted");
  check(refused(one_stream("interval 500\nlength fixed 64\ncounter offset 144 width 8 step 4 count 65\n")),
        "count above the period refused");
  check(!refused(one_stream("interval 500\nlength fixed 64\ncounter offset 144 width 16 step 6 count 32768\n")),
        "count 2^15 with step 6 accepted");
  check(refused(one_stream("interval 500\nlength fixed 64\ncounter offset 144 width 16 step 6 count 32769\n")),
        "count 2^15 + 1 with step 6 refused");
  check(refused(one_stream("interval 500\nlength fixed 64\ncounter offset 120 width 1 step 1 count 3\n")),
        "count 3 on a 1-bit counter refused");
  check(!refused(one_stream("interval 500\nlength fixed 64\ncounter offset 144 width 16 step 1 count 0\n")),
        "free-running counter accepted");

  frames = frames_of(one_stream("interval 500\nlength fixed 64\ncounter offset 120 width 8 step 4 count 64\n"));
  ok = frames.size() >= 40;
  for (size_t i = 0; ok && i < frames.size(); ++i)
    ok = field64(frames[i].bytes, 120, 8) == ((0xE0 + 4 * (i % 64)) & 0xFF);
  check(ok, "counter with count equal to the period");

  Config config = parse_config_text(
      "start 3000000\nrun 20000\n" +
      one_stream("interval 500\nlength fixed 64\ncounter offset 144 width 16 step 7 count 9\n"
                 "counter offset 272 width 16 step 1 count 0\n"),
      "unit");
  const auto& modifiers = config.streams.at(0).modifiers;
  check(modifiers.size() == 2 && modifiers[0].last == wide_from(10 + 8 * 7) && !modifiers[0].free_running &&
            modifiers[1].free_running,
        "counter last value and free-running bit");
}

void test_lists() {
  auto frames = frames_of(one_stream("interval 500\nlength fixed 64\nlist offset 176 width 8 values 7 8 9\n"));
  check_field_sequence(frames, 176, 8, {7, 8, 9, 7, 8, 9, 7}, "list returns to entry 0");

  frames = frames_of(one_stream("interval 500\nlength fixed 64\nlist offset 176 width 8 values 0x33\n"));
  check_field_sequence(frames, 176, 8, {0x33, 0x33, 0x33}, "list of one entry");

  frames = frames_of(one_stream(
      "interval 500\nlength fixed 64\nlist offset 209 width 5 values 1 2\nvalues 31\n"));
  check_field_sequence(frames, 209, 5, {1, 2, 31, 1, 2, 31}, "list continued on a values line");

  check(refused(one_stream("interval 500\nlength fixed 64\nlist offset 176 width 8 values\n")), "empty list refused");
}

void test_lengths() {
  auto lengths = [](const std::vector<Frame>& frames) {
    std::vector<uint64_t> out;
    for (const Frame& f : frames) out.push_back(f.bytes.size());
    return out;
  };
  auto frames = frames_of(one_stream("interval 2000\nlength stepped 64 164 50\n"));
  auto got = lengths(frames);
  got.resize(std::min<size_t>(got.size(), 5));
  check(got == std::vector<uint64_t>{64, 114, 164, 64, 114}, "stepped length reaching its maximum");

  frames = frames_of(one_stream("interval 2000\nlength stepped 64 200 50\n"));
  got = lengths(frames);
  got.resize(std::min<size_t>(got.size(), 5));
  check(got == std::vector<uint64_t>{64, 114, 164, 64, 114}, "stepped length passing its maximum");

  // 64 bytes is the shortest length of every mode, also where H + 16 is less
  check(refused(one_stream("interval 2000\nlength fixed 63\n")), "fixed length 63 refused");
  check(refused(one_stream("interval 2000\nlength stepped 63 164 50\n")), "stepped minimum 63 refused");
  check(refused(one_stream("interval 2000\nlength random 63 164\n")), "random minimum 63 refused");
  check(!refused(one_stream("interval 2000\nlength stepped 64 64 1\n")), "stepped length of one value 64 accepted");
  frames = frames_of(one_stream("interval 2000\nlength random 64 65\n"));
  got = lengths(frames);
  check(!got.empty() && std::all_of(got.begin(), got.end(), [](uint64_t l) { return l == 64 || l == 65; }) &&
            std::count(got.begin(), got.end(), 64) > 0,
        "random length from 64");

  frames = frames_of(one_stream("interval 2000\nlength random 77 77\n"));
  got = lengths(frames);
  check(!got.empty() && std::all_of(got.begin(), got.end(), [](uint64_t l) { return l == 77; }),
        "random length of one value");
}

void test_draws() {
  // Python with the default seeds, in draw order per frame: the length (R = 1455, b = 27), the whole
  // 32-bit destination address, then the source port (R = 1000, b = 26) on top of its base 0x0400
  auto frames = frames_of(one_stream(
      "interval 2000\nlength random 64 1518\nrandom offset 240 width 32\nrandom offset 272 width 16 range 1000\n"));
  const uint64_t lengths[] = {81, 156, 1156, 1074};
  const uint64_t addresses[] = {0x000419c8, 0x31412e59, 0x40b8c817, 0x11a02440};
  const uint64_t ports[] = {0x0613, 0x044b, 0x0557, 0x06f9};
  bool ok = frames.size() >= 4;
  for (size_t i = 0; ok && i < 4; ++i)
    ok = frames[i].bytes.size() == lengths[i] && field64(frames[i].bytes, 240, 32) == addresses[i] &&
         field64(frames[i].bytes, 272, 16) == ports[i];
  check(ok, "random length and fields in draw order");

  frames = frames_of(std::string("port 0\nseed 12345 67890 13579 24680\n") +
                     one_stream("interval 2000\nlength fixed 64\nrandom offset 272 width 16\n"));
  check(frames.size() >= 1 && field64(frames[0].bytes, 272, 16) == 0xa4a2, "whole-field draw from port seeds");

  check(refused(std::string("port 0\nseed 2 8 15 128\n") + one_stream("interval 500\nlength fixed 64\n")),
        "seed below its minimum refused");
  check(refused(one_stream("interval 500\nlength fixed 64\nrandom offset 176 width 8 range 257\n")),
        "range above 2^w refused");
  check(!refused(one_stream("interval 500\nlength fixed 64\nrandom offset 176 width 8 range 256\n")),
        "range of 2^w accepted");
}

void test_launches() {
  auto frames = frames_of(one_stream("interval 100\nlength fixed 64\n") +
                          "stream 0 1\n" + IPV4_UDP + "interval 100\nlength fixed 64\nend\n");
  bool ok = frames.size() >= 6;
  for (size_t i = 0; ok && i < 6; ++i)
    ok = frames[i].launch == 375000 + 84 * i && frames[i].stream == static_cast<int>(i % 2) &&
         frames[i].seq == i / 2 && frames[i].stamp == static_cast<uint32_t>(8 * (frames[i].launch + 12));
  check(ok, "oversubscribed launches follow the wire, ties to the lower stream");

  frames = frames_of(std::string("port 0\nifg_extra 6\n") + one_stream("interval 50\nlength fixed 64\n"));
  ok = frames.size() >= 4;
  for (size_t i = 0; ok && i < 4; ++i) ok = frames[i].launch == 375000 + 90 * i;
  check(ok, "extra gap added to every launch");

  frames = frames_of(one_stream("interval 100.5\noffset 3\nlength fixed 64\n"), "start 3000001\nrun 405\n");
  std::vector<uint64_t> launches;
  for (const Frame& f : frames) launches.push_back(f.launch);
  check(launches == std::vector<uint64_t>{375004, 375104, 375205, 375305},
        "fractional interval, offset and run boundary (got " + std::to_string(launches.size()) + " frames)");

  Config config = parse_config_text("start 3000001\nrun 10\n" + one_stream("interval 100.5\nlength fixed 64\n"), "unit");
  check(start_cycle(config) == 375001, "start cycle is ceil(S / 8)");
  check(config.streams.at(0).interval_int == 100 && config.streams.at(0).interval_frac == 0x8000,
        "interval 100.5 as 24.16");
  check(stamp_at(0) == 96 && stamp_at(1ull << 29) == 96 && stamp_at((1ull << 48) - 12) == 0,
        "stamp is 8 (launch + 12) mod 2^32");

  frames = frames_of(one_stream("interval 100\nlength fixed 64\ndisable\n"));
  check(frames.empty(), "disabled stream sends nothing");
  frames = frames_of("stream 1 0\n" + std::string(IPV4_UDP) + "interval 100\nlength fixed 64\nend\n",
                     "start 3000000 ports 0xFD\nrun 20000\n");
  check(frames.empty(), "port outside the start mask sends nothing");
}

void test_frame_contents() {
  auto frames = frames_of("stream 5 100\n" + std::string(IPV4_UDP) +
                          "interval 300\nlength stepped 64 90 13\npayload pattern 0xa1b2c3d4\nend\n");
  bool ok = frames.size() >= 3;
  for (size_t i = 0; ok && i < frames.size(); ++i) {
    const auto& b = frames[i].bytes;
    size_t n = b.size();
    uint32_t fcs = b[n - 4] | b[n - 3] << 8 | b[n - 2] << 16 | static_cast<uint32_t>(b[n - 1]) << 24;
    ok = frames[i].port == 5 && fcs == crc32_reference(b, n - 4) && field64(b, 8 * (n - 16), 16) == 0x5447 &&
         field64(b, 8 * (n - 14), 16) == (5 << 7 | 100) && field64(b, 8 * (n - 12), 32) == i &&
         field64(b, 8 * (n - 8), 32) == frames[i].stamp && field64(b, 128, 16) == n - 4 - 14 &&
         field64(b, 304, 16) == n - 4 - 34 && ipv4_header_checksum(&b[14], 20) == field64(b, 192, 16) &&
         b[42] == 0xc3 && b[43] == 0xd4 && b[44] == 0xa1;
  }
  check(ok, "FCS, signature, length fields and pattern payload");

  frames = frames_of(one_stream("interval 300\nlength fixed 70\npayload increment\n"));
  ok = !frames.empty();
  for (size_t j = 42; ok && j < 70 - 16; ++j) ok = frames[0].bytes[j] == j % 256;
  check(ok, "increment payload counts from the frame offset");
}

// COMMAND LINE

std::string first_line(const std::string& path) {
  std::ifstream f(path);
  std::string line;
  std::getline(f, line);
  return line;
}

void test_refusals() {
  const std::string marker = "# expect-refusal: ";
  int count = 0;
  check(file_exists(TGEN_PROGRAM), std::string("command built at ") + TGEN_PROGRAM);
  for (const std::string& name : case_files()) {
    if (name.rfind("refuse_", 0) != 0) continue;
    ++count;
    std::string path = std::string(TGEN_CASES) + "/" + name;
    std::string line = first_line(path);
    if (line.rfind(marker, 0) != 0) {
      check(false, name + " has no expect-refusal line");
      continue;
    }
    std::string expect = line.substr(marker.size());
    std::string output;
    int status = run_command(std::string(TGEN_PROGRAM) + " frames " + path + " 2>&1 >/dev/null", output);
    bool located = output.find(name) != std::string::npos && output.find(".cfg:") != std::string::npos;
    bool worded = lower(output).find(lower(expect)) != std::string::npos;
    check(status != 0 && located && worded,
          name + ": exit " + std::to_string(status) + ", expected \"" + expect + "\", got \"" +
              output.substr(0, output.find('\n')) + "\"");
  }
  check(count >= 20, "refusal cases found: " + std::to_string(count));
}

void test_cases() {
  int count = 0;
  std::string checker = std::string("python3 ") + TGEN_CHECKER;
  std::string kept;
  for (const std::string& name : case_files()) {
    if (name.rfind("refuse_", 0) == 0) continue;
    ++count;
    std::string path = std::string(TGEN_CASES) + "/" + name;
    std::string frames = std::string(TGEN_SCRATCH) + "/" + name.substr(0, name.size() - 4) + ".frames";
    std::string output;
    int status = run_command(std::string(TGEN_PROGRAM) + " frames " + path + " > " + frames + " 2>&1", output);
    check(status == 0, name + ": tgen_model frames exit " + std::to_string(status));
    status = run_command(checker + " " + path + " " + frames + " 2>&1", output);
    check(status == 0, name + ": check_frames exit " + std::to_string(status) + "\n" + output);
    if (name == "payload_modes.cfg") kept = frames;
  }
  check(count >= 15, "frame cases found: " + std::to_string(count));

  // the checker must reject damaged copies
  std::ifstream in(kept);
  std::vector<std::string> lines;
  for (std::string line; std::getline(in, line);) lines.push_back(line);
  check(lines.size() > 20, "frames kept for the damage checks");
  if (lines.size() <= 20) return;
  std::string config = std::string(TGEN_CASES) + "/payload_modes.cfg";
  auto rejects = [&](std::vector<std::string> copy, const std::string& name) {
    std::string path = std::string(TGEN_SCRATCH) + "/damaged.frames";
    std::ofstream out(path);
    for (const auto& line : copy) out << line << "\n";
    out.close();
    std::string output;
    int status = run_command(checker + " " + config + " " + path + " 2>&1", output);
    check(status != 0, "check_frames rejects " + name);
  };
  auto damaged = lines;
  char& digit = damaged[5][damaged[5].size() - 40];
  digit = digit == '0' ? '1' : '0';
  rejects(damaged, "a changed payload digit");
  damaged = lines;
  damaged.erase(damaged.begin() + 7);
  rejects(damaged, "a missing frame");
  damaged = lines;
  std::swap(damaged[3], damaged[4]);
  rejects(damaged, "two frames swapped");
  damaged = lines;
  damaged[9] = damaged[9].substr(0, damaged[9].rfind(' '));
  rejects(damaged, "a line without bytes");
}

}  // namespace

int main() {
  test_checksums();
  test_generators();
  test_ranged();
  test_counters();
  test_lists();
  test_lengths();
  test_draws();
  test_launches();
  test_frame_contents();
  test_refusals();
  test_cases();
  std::cout << passed << " passed, " << failed << " failed\n";
  return failed > 0 ? 1 : 0;
}
