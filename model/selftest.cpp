#include "tgen_model.hpp"

#include <cstdio>
#include <string>

namespace {

int failures = 0;

void expect(bool condition, const std::string& what)
{
  if (!condition) {
    std::printf("FAIL %s\n", what.c_str());
    ++failures;
  }
}

std::string hex(uint64_t value)
{
  char text[24];
  std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
  return text;
}

// 42-byte IPv4/UDP template, destination address at bytes 30 to 33
const char* const HEADER =
    "headers ipv4 vlan 0 udp\n"
    "template 02 00 00 00 00 02 02 00 00 00 00 01 08 00 45 00\n"
    "template 00 00 12 34 40 00 40 11 00 00 c0 a8 00 01 c0 a8\n"
    "template 00 02 04 00 05 00 00 00 00 00\n";

std::string config_with(const std::string& stream_body, const std::string& global = "")
{
  return "start 3000000\nrun 20000\n" + global + "stream 0 0\n" + HEADER + stream_body + "end\n";
}

std::string refusal(const std::string& text)
{
  try {
    tgen::parse_config_text(text, "case");
  } catch (const tgen::ConfigError& error) {
    return error.what();
  }
  return "";
}

// CHECK VALUES
void known_answers()
{
  const uint8_t digits[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
  expect(tgen::crc32(digits, 9) == 0xCBF43926u, "crc32 of 123456789");
  expect(tgen::crc8(digits, 9) == 0xF4, "crc8 of 123456789");

  const uint8_t ip[20] = {0x45, 0x00, 0x00, 0x73, 0x00, 0x00, 0x40, 0x00, 0x40, 0x11,
                          0x12, 0x34, 0xc0, 0xa8, 0x00, 0x01, 0xc0, 0xa8, 0x00, 0xc7};
  uint16_t checksum = tgen::ipv4_header_checksum(ip, 20);
  expect(checksum == 0xB861, "IPv4 header checksum " + hex(checksum));

  // 10^6 steps from 12345 in every component end on the published value
  tgen::Lfsr113 generator(12345, 12345, 12345, 12345);
  uint32_t out = 0;
  for (int i = 0; i < 1000000; ++i)
    out = generator.step();
  expect(out == 1205173390u, "lfsr113 output 10^6 is " + std::to_string(out));
}

// RANDOM DRAWS
void draws()
{
  tgen::Lfsr113 reference(2, 8, 16, 128);
  tgen::Lfsr113 generator(2, 8, 16, 128);
  uint32_t low = reference.step();
  uint32_t high = reference.step();
  tgen::Wide value = tgen::draw(generator, 40);
  expect(value.lane[0] == low && value.lane[1] == (high & 0xFF) && value.lane[2] == 0, "draw of 40 bits");
  expect(generator.z1 == reference.z1 && generator.z4 == reference.z4, "draw of 40 bits takes two steps");

  // every result is hit floor or ceil(2^b / R) times
  for (uint64_t range : {1u, 3u, 5u, 6u, 7u, 48u, 64u}) {
    unsigned bits = tgen::bitlen(tgen::wide_from(range - 1)) + 16;
    std::vector<uint64_t> hits(range, 0);
    bool inside = true;
    for (uint64_t r = 0; r < (uint64_t(1) << bits); ++r) {
      uint64_t result = tgen::ranged(tgen::wide_from(r), tgen::wide_from(range), bits).lane[0];
      if (result >= range)
        inside = false;
      else
        ++hits[result];
    }
    uint64_t floor_hits = (uint64_t(1) << bits) / range;
    bool even = inside;
    for (uint64_t count : hits)
      even = even && (count == floor_hits || count == floor_hits + 1);
    expect(even, "spread of ranged results for R = " + std::to_string(range));
  }

  // exact product against 128-bit arithmetic, ranges of 1 to 32 bits
  tgen::Lfsr113 source(7, 11, 19, 131);
  for (int i = 0; i < 100000; ++i) {
    uint64_t range = (uint64_t(source.step()) >> (i % 32)) | 1;
    unsigned bits = tgen::bitlen(tgen::wide_from(range - 1)) + 16;
    tgen::Wide r = tgen::draw(source, bits);
    unsigned __int128 product = (unsigned __int128)(uint64_t(r.lane[0]) | uint64_t(r.lane[1]) << 32) * range;
    uint64_t want = static_cast<uint64_t>(product >> bits);
    tgen::Wide got = tgen::ranged(r, tgen::wide_from(range), bits);
    if ((uint64_t(got.lane[0]) | uint64_t(got.lane[1]) << 32) != want) {
      expect(false, "ranged against 128-bit product, range " + hex(range));
      break;
    }
  }

  expect(tgen::bitlen(tgen::Wide()) == 0, "bitlen of 0");
  expect(tgen::bitlen(tgen::wide_power2(128)) == 129, "bitlen of 2^128");
}

// PAYLOAD GENERATOR
void prbs()
{
  // from all ones the first 28 outputs are 0, the next three 1
  tgen::Prbs31 generator;
  uint32_t first = generator.word();
  expect(first == 0x0000000Eu, "first PRBS-31 word " + hex(first));

  // every later bit obeys x(n) = x(n-31) ^ x(n-28)
  std::vector<uint8_t> bits;
  tgen::Prbs31 again;
  for (int w = 0; w < 1000; ++w) {
    uint32_t word = again.word();
    for (int i = 31; i >= 0; --i)
      bits.push_back((word >> i) & 1);
  }
  bool recurrence = true;
  for (size_t n = 31; n < bits.size(); ++n)
    recurrence = recurrence && bits[n] == (bits[n - 31] ^ bits[n - 28]);
  expect(recurrence, "PRBS-31 recurrence");
}

// CONFIGURATION
void intervals()
{
  struct Case { const char* text; uint32_t integer; uint16_t fraction; };
  const Case cases[] = {
      {"84", 84, 0},
      {"100.5", 100, 0x8000},
      {"0.00000762939453125", 0, 1},     // exactly half of 2^-16, rounds up
      {"0.0000152587890625", 0, 1},      // 2^-16
      {"2.99999237060546875", 3, 0},     // 3 - 2^-17, rounds up
      {"2.999992370605468", 2, 0xFFFF},  // just below the tie
      {"16777215.9999923", 16777215, 0xFFFF},
      {"0x100", 256, 0},
  };
  for (const Case& c : cases) {
    std::string error = refusal(config_with(std::string("interval ") + c.text + "\nlength fixed 64\n"));
    if (!error.empty()) {
      expect(false, std::string("interval ") + c.text + " refused: " + error);
      continue;
    }
    tgen::Config config = tgen::parse_config_text(config_with(std::string("interval ") + c.text + "\nlength fixed 64\n"), "case");
    const tgen::Stream& stream = config.streams.at(0);
    expect(stream.interval_int == c.integer && stream.interval_frac == c.fraction,
           std::string("interval ") + c.text + " gives " + std::to_string(stream.interval_int) + " + " +
               std::to_string(stream.interval_frac) + "/65536");
  }

  for (const char* text : {"0", "0.0000076293945312", "16777216", "16777215.99999237060546875", "1.2.3", "-4"})
    expect(!refusal(config_with(std::string("interval ") + text + "\nlength fixed 64\n")).empty(),
           std::string("interval ") + text + " accepted");
}

void refusals()
{
  struct Case { std::string text; const char* message; };
  const std::string body = "interval 100\nlength fixed 64\n";
  const Case cases[] = {
      {config_with(body + "counter offset 112 width 8 step 1 count 2\n"), "case:10: field over the IPv4 version and IHL"},
      {config_with(body + "counter offset 240 width 8 step 2 count 129\n"), "case:10: count 129 is above the counter's period 2^7"},
      {config_with(body + "list offset 240 width 8 values 1 256\n"), "case:10: list value 256 does not fit in 8 bits"},
      {config_with(body + "list offset 240 width 8 values 1\nrandom offset 248 width 8\nvalues 2\n"),
       "case:12: values does not follow a list"},
      {config_with(body + "list offset 240 width 8 values 1\npayload increment\nvalues 2\n"),
       "case:12: values does not follow a list"},
      {config_with(body, "cycle_preset 370000\n"), "case:1: start cycle 375000 is less than K + 64 cycles after cycle_preset"},
      {"start 3000000\nstream 0 0\n" + std::string(HEADER) + body + "end\n", "case:9: no run statement"},
      {config_with(body + "seed 3 9 17 129\n"), "case:10: 'seed' inside a stream"},
      {config_with("interval 100\nlength fixed 63\n"), "case:9: length 63 is out of 64 to 1,522"},
      {config_with("interval 100\nlength stepped 63 200 10\n"), "case:9: length 63 is out of 64 to 1,522"},
      {config_with("interval 100\nlength random 63 200\n"), "case:9: length 63 is out of 64 to 1,522"},
      {config_with("interval 100\nlength random 64 1523\n"), "case:9: length 1523 is out of 64 to 1,522"},
      {config_with("length fixed 64\n"), "case:9: stream has no interval"},
  };
  for (const Case& c : cases) {
    std::string got = refusal(c.text);
    expect(got == c.message, "refusal '" + got + "', expected '" + c.message + "'");
  }

  // the shortest and longest lengths of every mode
  for (const char* length : {"fixed 64", "fixed 1522", "stepped 64 1522 1458", "random 64 1522"}) {
    std::string got = refusal(config_with(std::string("interval 2000\nlength ") + length + "\n"));
    expect(got.empty(), std::string("length ") + length + " refused: " + got);
  }
}

// RECEIVER STATEMENTS
void receivers()
{
  const std::string body = "interval 100\nlength fixed 64\n";
  struct Case { std::string global; const char* message; };
  const Case cases[] = {
      {"rx 8 map 0 0 1\n", "case:3: receiver 8 is out of range (0 to 7)"},
      {"rx 0 map 8 0 1\n", "case:3: transmit port 8 is out of range (0 to 7)"},
      {"rx 0 map 0 128 1\n", "case:3: stream 128 is out of range (0 to 127)"},
      {"rx 0 map 0 0 128\n", "case:3: counter set 128 is out of range (0 to 127)"},
      {"rx 3 map 1 2 3\nrx 4 map 1 2 3\nrx 3 map 1 2 4\n",
       "case:5: tag 130 (port 1 stream 2) mapped twice on receiver 3, first on line 3"},
      {"rx 0 window 0x100000000\n", "case:3: latency window 0x100000000 does not fit in 32 bits"},
      {"rx 0 window 5\nrx 0 window 6\n", "case:4: rx 0 window repeated, first given on line 3"},
      {"rx 0 map 1 2\n", "case:3: rx takes P map TX_PORT STREAM SET or P window NS"},
  };
  for (const Case& c : cases) {
    std::string got = refusal(config_with(body, c.global));
    expect(got == c.message, "refusal '" + got + "', expected '" + c.message + "'");
  }
  std::string inside = refusal(config_with(body + "rx 0 window 5\n"));
  expect(inside == "case:10: 'rx' inside a stream", "refusal '" + inside + "' of rx inside a stream");

  // tag map at 0x40000 + t and LATENCY_WINDOW at 0x40 of the receiver's window, before the start
  tgen::Config config = tgen::parse_config_text(
      config_with(body, "rx 2 map 1 3 5\nrx 7 map 7 127 127\nrx 2 window 100000\nrx 5 window 0x3B9ACA00\n"), "case");
  std::vector<tgen::RegWrite> image = tgen::register_image(config);
  auto written = [&](uint32_t addr, uint32_t data) {
    for (size_t i = 0; i + 3 < image.size(); ++i)
      if (image[i].addr == addr)
        return image[i].data == data;
    return false;
  };
  expect(written(0x300040, 100000), "LATENCY_WINDOW of receiver 2");
  expect(written(0x340083, 0x85), "tag map entry 131 of receiver 2");
  expect(written(0x8403FF, 0xFF), "tag map entry 1023 of receiver 7");
  bool reset_value_left_out = true;
  size_t receive_writes = 0;
  for (const tgen::RegWrite& write : image) {
    if (write.addr == 0x600040)
      reset_value_left_out = false;
    if ((write.addr & 0xFFFFF) == 0x40 || (write.addr & 0xFFC00) == 0x40000)
      ++receive_writes;
  }
  expect(reset_value_left_out, "LATENCY_WINDOW at its reset value left out");
  expect(receive_writes == 3, "receive writes in the image: " + std::to_string(receive_writes));
}

// FRAMES AND IMAGE
void counter_sequence()
{
  // byte 33 holds 2, so a downward count of three from 2 runs 2 1 0 2 1 0
  tgen::Config config =
      tgen::parse_config_text(config_with("interval 100\nlength fixed 64\ncounter offset 264 width 8 step -1 count 3\n"), "case");
  std::vector<tgen::Frame> frames = tgen::expected_frames(config);
  const int want[] = {2, 1, 0, 2, 1, 0, 2};
  bool same = frames.size() >= 7;
  for (size_t i = 0; same && i < 7; ++i)
    same = frames[i].bytes[33] == want[i];
  expect(same, "counter step -1 count 3 wraps on last");

  // launch, stamp and FCS of the first frame
  uint64_t start = tgen::start_cycle(config);
  expect(start == 375000, "start cycle " + std::to_string(start));
  expect(!frames.empty() && frames[0].launch == start, "first launch at the start cycle");
  expect(!frames.empty() && frames[0].stamp == static_cast<uint32_t>(8 * (start + 12)), "first stamp");
  if (!frames.empty()) {
    const std::vector<uint8_t>& bytes = frames[0].bytes;
    uint32_t fcs = tgen::crc32(bytes.data(), bytes.size() - 4);
    uint32_t sent = uint32_t(bytes[60]) | uint32_t(bytes[61]) << 8 | uint32_t(bytes[62]) << 16 | uint32_t(bytes[63]) << 24;
    expect(fcs == sent, "FCS sent least significant byte first");
  }

  std::vector<tgen::RegWrite> image = tgen::register_image(config);
  expect(image.size() >= 3 && image.back().addr == 0x00010A && image.back().data == 0xFF, "START written last");
}

}  // namespace

int main()
{
  known_answers();
  draws();
  prbs();
  intervals();
  refusals();
  receivers();
  counter_sequence();
  std::printf("model selftest: %d failures\n", failures);
  return failures ? 1 : 0;
}
