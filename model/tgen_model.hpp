#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <functional>
#include <istream>
#include <stdexcept>
#include <string>
#include <vector>

namespace tgen {

// ARITHMETIC
struct Wide { std::array<uint32_t, 5> lane{}; };   // 160 bits, lane 0 least significant

bool operator==(const Wide& a, const Wide& b);
bool operator!=(const Wide& a, const Wide& b);
Wide wide_from(uint64_t value);
Wide wide_add(const Wide& a, const Wide& b);        // mod 2^160
Wide wide_sub(const Wide& a, const Wide& b);        // mod 2^160
Wide wide_mask(const Wide& x, unsigned bits);       // x mod 2^bits
Wide wide_power2(unsigned bits);                    // 2^bits, bits below 160
int wide_compare(const Wide& a, const Wide& b);     // -1, 0 or 1
unsigned bitlen(const Wide& x);
std::string wide_hex(const Wide& x);                // no prefix, at least one digit

// RANDOM AND PAYLOAD GENERATORS
struct Lfsr113 {
  uint32_t z1, z2, z3, z4;
  Lfsr113(uint32_t s1, uint32_t s2, uint32_t s3, uint32_t s4);
  uint32_t step();
};

Wide draw(Lfsr113& g, unsigned bits);                       // ceil(bits/32) steps, value mod 2^bits
Wide ranged(const Wide& r, const Wide& range, unsigned b);  // floor(r * range / 2^b), exact

struct Prbs31 {
  uint32_t s = 0x7FFFFFFF;
  uint32_t word();
};

// CHECKSUMS
uint32_t crc32(const uint8_t* p, size_t n);   // IEEE 802.3 FCS value
uint8_t crc8(const uint8_t* p, size_t n);     // poly 0x07, init 0
uint16_t ipv4_header_checksum(const uint8_t* ip, size_t header_bytes);  // checksum field taken as zero
uint16_t l4_checksum(const std::vector<uint8_t>& frame, size_t l3, size_t l4, size_t end,
                     bool ipv6, uint8_t protocol);  // field taken as zero, UDP 0 sent as 0xFFFF, end = L - 4

// CONFIGURATION
struct ConfigError : std::runtime_error {
  std::string file;
  int line;
  ConfigError(std::string f, int l, const std::string& m);
};

enum ModifierKind { MOD_COUNTER = 0, MOD_RANDOM = 1, MOD_WHOLE = 2, MOD_LIST = 3 };
enum LengthMode { LEN_FIXED = 0, LEN_STEPPED = 1, LEN_RANDOM = 2 };
enum PayloadMode { PAY_PATTERN = 0, PAY_INCREMENT = 1, PAY_PRBS31 = 2 };
enum L4Kind { L4_NONE = 0, L4_UDP = 1, L4_TCP = 2 };

struct Modifier {
  int line = 0;
  unsigned offset = 0;             // bits from the most significant bit of byte 0
  unsigned width = 0;              // 1 to 128
  ModifierKind kind = MOD_COUNTER;
  uint32_t step = 0;               // counter, two's complement
  bool free_running = false;       // counter with count 0
  Wide count;                      // counter
  Wide last;                       // counter, F + (count - 1) * step mod 2^w
  Wide range;                      // ranged random R
  std::vector<Wide> values;        // list entries
};

struct Stream {
  int line = 0;
  int port = 0;
  int index = 0;
  bool enabled = true;
  uint32_t interval_int = 0;       // 24 bits
  uint16_t interval_frac = 0;      // 2^-16 cycles
  uint32_t offset = 0;
  LengthMode length_mode = LEN_FIXED;
  unsigned length_min = 0;
  unsigned length_max = 0;
  unsigned length_step = 0;
  PayloadMode payload = PAY_PATTERN;
  uint32_t pattern = 0;
  bool ipv6 = false;
  unsigned vlan = 0;
  L4Kind l4 = L4_NONE;
  unsigned l3_offset = 0;          // 14 + 4 * vlan
  unsigned l4_offset = 0;          // derived from the template
  std::vector<uint8_t> templ;      // H bytes
  std::vector<Modifier> modifiers; // ascending offset
};

struct PortConfig {
  std::array<uint32_t, 4> seed{{2, 8, 16, 128}};
  uint32_t ifg_extra = 0;
};

constexpr uint32_t LATENCY_WINDOW_RESET = 0x3B9ACA00;   // 1 s
constexpr uint8_t TAG_MAPPED = 0x80;

struct ReceiverConfig {
  uint32_t latency_window = LATENCY_WINDOW_RESET;
  std::array<uint8_t, 1024> tag_map{};   // as the register, [6:0] set and [7] mapped
};

struct Config {
  std::string file;
  uint64_t start_ns = 0;
  uint8_t start_mask = 0xFF;
  uint64_t run = 0;
  uint64_t cycle_preset = 0;
  std::array<PortConfig, 8> ports{};
  std::array<ReceiverConfig, 8> receivers{};
  std::vector<Stream> streams;     // ordered by port, then stream
};

Config parse_config_file(const std::string& path);   // throws ConfigError on every refusal
Config parse_config_text(const std::string& text, const std::string& file);

// REGISTER IMAGE
struct RegWrite { uint32_t addr, data; };
std::vector<RegWrite> register_image(const Config&);

// EXPECTED FRAMES
struct Frame {
  int port, stream;
  uint32_t seq;
  uint64_t launch;
  uint32_t stamp;
  std::vector<uint8_t> bytes;      // L bytes, FCS included
};

uint64_t start_cycle(const Config&);                    // ceil(S / 8) at the nominal rate
uint32_t stamp_at(uint64_t launch);                     // floor(time(launch + 12)) mod 2^32, nominal rate
uint32_t time_ns(uint64_t cycle);                       // floor(time(cycle)) mod 2^32, nominal rate
std::vector<Frame> expected_frames(const Config&);      // every port, each port in launch order
void generate_frames(const Config&, int port, const std::function<void(const Frame&)>& sink);

// RECEIVE ACCOUNTING
enum RxCounter {
  RX_FRAMES = 0, RX_FCS_ERRORS, RX_RUNTS, RX_OVERSIZE, RX_ER_FRAMES,
  RX_DROPPED, RX_UNSIGNED, RX_UNMAPPED, RX_OUTSIDE_WINDOW, RX_COUNTERS
};
extern const char* const RX_COUNTER_NAMES[RX_COUNTERS];

enum RxClass {
  RX_SIGNED = 0, RX_GOOD_UNSIGNED, RX_CLASS_ER, RX_CLASS_OVERSIZE, RX_CLASS_RUNT,
  RX_CLASS_FCS, RX_CLASS_DROPPED, RX_CLASS_LOST
};

struct ReceivedFrame {
  int line = 0;
  int port = 0;
  uint64_t cycle = 0;              // extended receive cycle
  bool er = false, drop = false, lost = false, clear = false;
  std::vector<uint8_t> bytes;      // after the SFD, FCS included
};

struct Signature {
  bool valid = false;              // headers parse and the signature passes
  uint16_t tag = 0;
  uint32_t seq = 0, stamp = 0;
};

struct CounterSet {
  bool used = false;               // has taken a frame since it was cleared
  uint64_t frames = 0;             // 40 bits
  uint64_t bytes = 0;              // 48 bits
  uint32_t lost = 0;               // two's complement
  uint32_t late = 0;
  uint32_t duplicates = 0;         // 24 bits
  uint32_t latency_min = 0xFFFFFFFFu;
  uint32_t latency_max = 0;
  uint64_t latency_sum = 0;        // 56 bits
  uint32_t next_seq = 0;           // E
  uint32_t seq_window = 0;         // W
};

struct Receiver {
  std::array<uint32_t, RX_COUNTERS> counters{};
  std::array<CounterSet, 128> sets{};
  unsigned pending_lost = 0;       // frames lost whole since the last status word, at most 3
};

bool fcs_good(const std::vector<uint8_t>& frame);
Signature find_signature(const std::vector<uint8_t>& frame);   // frame of 64 to 1,522 bytes
RxClass classify(const ReceivedFrame& frame, Signature& signature);
void account_sequence(CounterSet& set, uint32_t seq);
void receive_frame(const ReceiverConfig& config, Receiver& receiver, const ReceivedFrame& frame);

std::vector<ReceivedFrame> parse_receive_log(std::istream& in, const std::string& file);   // throws ConfigError
std::array<Receiver, 8> receive_log(const Config& config, const std::vector<ReceivedFrame>& frames);
std::string receive_report(const std::array<Receiver, 8>& receivers);

}  // namespace tgen
