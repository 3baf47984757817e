#include "model_internal.hpp"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>

namespace tgen {

ConfigError::ConfigError(std::string f, int l, const std::string& m)
    : std::runtime_error(f + ":" + std::to_string(l) + ": " + m), file(std::move(f)), line(l)
{
}

// FIELD ACCESS
Wide get_field(const std::vector<uint8_t>& bytes, unsigned offset, unsigned width)
{
  Wide value;
  for (unsigned i = 0; i < width; ++i) {
    unsigned bit = offset + i;
    if ((bytes[bit / 8] >> (7 - bit % 8)) & 1) {
      unsigned position = width - 1 - i;
      value.lane[position / 32] |= uint32_t(1) << (position % 32);
    }
  }
  return value;
}

void set_field(std::vector<uint8_t>& bytes, unsigned offset, unsigned width, const Wide& value)
{
  for (unsigned i = 0; i < width; ++i) {
    unsigned bit = offset + i;
    unsigned position = width - 1 - i;
    uint8_t mask = static_cast<uint8_t>(0x80u >> (bit % 8));
    if ((value.lane[position / 32] >> (position % 32)) & 1)
      bytes[bit / 8] |= mask;
    else
      bytes[bit / 8] &= static_cast<uint8_t>(~mask);
  }
}

Wide wide_multiply(const Wide& a, const Wide& b)
{
  return ranged(a, b, 0);
}

unsigned modifier_block_words(const Modifier& m)
{
  unsigned lanes = (m.width + 31) / 32;
  switch (m.kind) {
  case MOD_COUNTER: return 1 + 2 * lanes;
  case MOD_RANDOM: return 2;
  case MOD_WHOLE: return 0;
  case MOD_LIST: return 2;
  }
  return 0;
}

unsigned port_modifier_words(const Config& config, int port)
{
  unsigned words = 0;
  for (const Stream& stream : config.streams) {
    if (stream.port != port)
      continue;
    for (const Modifier& m : stream.modifiers) {
      words += 1 + modifier_block_words(m);
      if (m.kind == MOD_LIST)
        words += static_cast<unsigned>(m.values.size()) * ((m.width + 31) / 32);
    }
  }
  return words;
}

namespace {

constexpr unsigned LEN_MIN = 64;
constexpr unsigned LEN_MAX = 1522;
constexpr unsigned TEMPLATE_BYTES = 128;
constexpr unsigned MODIFIERS = 8;
constexpr unsigned MOD_WORDS = 4096;
constexpr unsigned LIST_ENTRIES = 4096;
constexpr uint64_t START_LEAD = 8192;

struct PendingStream {
  Stream stream;
  int headers_line = 0;
  int template_line = 0;
  int interval_line = 0;
  int length_line = 0;
  int payload_line = 0;
  int offset_line = 0;
};

class Parser {
public:
  Parser(const std::string& file) : file_(file) { config_.file = file; }

  Config run(std::istream& in)
  {
    std::string text;
    int number = 0;
    while (std::getline(in, text)) {
      ++number;
      line_ = number;
      size_t hash = text.find('#');
      if (hash != std::string::npos)
        text.erase(hash);
      std::istringstream split(text);
      std::vector<std::string> words;
      std::string word;
      while (split >> word)
        words.push_back(word);
      if (words.empty())
        continue;
      statement(words);
      previous_ = words[0];
    }
    line_ = number;
    finish();
    return config_;
  }

private:
  [[noreturn]] void fail(const std::string& message) const { throw ConfigError(file_, line_, message); }
  [[noreturn]] void fail_at(int line, const std::string& message) const { throw ConfigError(file_, line, message); }

  // NUMBERS
  Wide number(const std::string& text, unsigned max_bits, const char* what) const
  {
    Wide value;
    bool hex = text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X');
    size_t start = hex ? 2 : 0;
    if (text.size() == start)
      fail(std::string("bad number '") + text + "' for " + what);
    for (size_t i = start; i < text.size(); ++i) {
      char c = text[i];
      unsigned digit;
      if (c >= '0' && c <= '9')
        digit = static_cast<unsigned>(c - '0');
      else if (hex && c >= 'a' && c <= 'f')
        digit = static_cast<unsigned>(c - 'a' + 10);
      else if (hex && c >= 'A' && c <= 'F')
        digit = static_cast<unsigned>(c - 'A' + 10);
      else
        fail(std::string("bad number '") + text + "' for " + what);
      Wide scaled = wide_multiply(value, wide_from(hex ? 16 : 10));
      if (bitlen(value) + 4 >= 160)
        fail(std::string(what) + " " + text + " is too large");
      value = wide_add(scaled, wide_from(digit));
    }
    if (bitlen(value) > max_bits)
      fail(std::string(what) + " " + text + " does not fit in " + std::to_string(max_bits) + " bits");
    return value;
  }

  uint64_t number64(const std::string& text, unsigned max_bits, const char* what) const
  {
    Wide value = number(text, max_bits, what);
    return uint64_t(value.lane[0]) | (uint64_t(value.lane[1]) << 32);
  }

  uint64_t bounded(const std::string& text, uint64_t low, uint64_t high, const char* what) const
  {
    uint64_t value = number64(text, 64, what);
    if (value < low || value > high)
      fail(std::string(what) + " " + text + " is out of range (" + std::to_string(low) + " to " + std::to_string(high) + ")");
    return value;
  }

  void arguments(const std::vector<std::string>& words, size_t count) const
  {
    if (words.size() != count + 1)
      fail("'" + words[0] + "' takes " + std::to_string(count) + " argument" + (count == 1 ? "" : "s"));
  }

  // interval in 2^-16 cycles, rounded to nearest with ties up
  uint64_t interval(const std::string& text) const
  {
    bool hex = text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X');
    if (hex)
      return number64(text, 24, "interval") << 16;

    size_t point = text.find('.');
    std::string whole = text.substr(0, point);
    std::string fraction = point == std::string::npos ? "" : text.substr(point + 1);
    if (whole.empty() && fraction.empty())
      fail("bad interval '" + text + "'");
    for (char c : whole + fraction)
      if (c < '0' || c > '9')
        fail("bad interval '" + text + "'");
    if (whole.size() > 9)
      fail("interval " + text + " does not fit in 24 integer bits");

    Wide numerator;
    Wide denominator = wide_from(1);
    for (char c : fraction) {
      if (bitlen(denominator) > 140)
        fail("interval " + text + " has too many digits");
      numerator = wide_add(wide_multiply(numerator, wide_from(10)), wide_from(static_cast<uint64_t>(c - '0')));
      denominator = wide_multiply(denominator, wide_from(10));
    }

    // floor((2 * numerator * 2^16 + denominator) / (2 * denominator))
    Wide twice = wide_multiply(numerator, wide_from(uint64_t(1) << 17));
    Wide dividend = wide_add(twice, denominator);
    Wide divisor = wide_multiply(denominator, wide_from(2));
    uint64_t quotient = 0;
    while (wide_compare(dividend, divisor) >= 0) {
      dividend = wide_sub(dividend, divisor);
      ++quotient;
    }

    uint64_t integer = whole.empty() ? 0 : std::stoull(whole);
    uint64_t value = (integer << 16) + quotient;
    if (value >> 40)
      fail("interval " + text + " does not fit in 24 integer bits");
    return value;
  }

  // STATEMENTS
  void statement(const std::vector<std::string>& words)
  {
    const std::string& keyword = words[0];
    if (keyword == "tb")
      return;
    if (open_)
      stream_statement(words);
    else
      global_statement(words);
  }

  void global_statement(const std::vector<std::string>& words)
  {
    const std::string& keyword = words[0];

    if (keyword == "start") {
      if (start_line_)
        fail("start repeated, first given on line " + std::to_string(start_line_));
      if (words.size() != 2 && !(words.size() == 4 && words[2] == "ports"))
        fail("start takes TIME_NS [ports MASK]");
      config_.start_ns = number64(words[1], 64, "start time");
      if (words.size() == 4) {
        uint64_t mask = number64(words[3], 64, "port mask");
        if (mask == 0)
          fail("start mask of zero");
        if (mask > 0xFF)
          fail("start mask " + words[3] + " names a port above 7");
        config_.start_mask = static_cast<uint8_t>(mask);
      }
      start_line_ = line_;
    } else if (keyword == "run") {
      arguments(words, 1);
      if (run_line_)
        fail("run repeated, first given on line " + std::to_string(run_line_));
      config_.run = number64(words[1], 64, "run");
      run_line_ = line_;
    } else if (keyword == "cycle_preset") {
      arguments(words, 1);
      if (preset_line_)
        fail("cycle_preset repeated, first given on line " + std::to_string(preset_line_));
      config_.cycle_preset = number64(words[1], 64, "cycle_preset");
      preset_line_ = line_;
    } else if (keyword == "port") {
      arguments(words, 1);
      port_ = static_cast<int>(bounded(words[1], 0, 7, "port"));
    } else if (keyword == "seed") {
      arguments(words, 4);
      if (port_ < 0)
        fail("seed before any port statement");
      static const uint32_t minimum[4] = {2, 8, 16, 128};
      for (int i = 0; i < 4; ++i) {
        uint64_t seed = number64(words[i + 1], 32, "seed");
        if (seed < minimum[i])
          fail("seed z" + std::to_string(i + 1) + " = " + words[i + 1] + " is below its minimum " +
               std::to_string(minimum[i]));
        config_.ports[port_].seed[i] = static_cast<uint32_t>(seed);
      }
    } else if (keyword == "ifg_extra") {
      arguments(words, 1);
      if (port_ < 0)
        fail("ifg_extra before any port statement");
      config_.ports[port_].ifg_extra = static_cast<uint32_t>(bounded(words[1], 0, 0xFFFF, "ifg_extra"));
    } else if (keyword == "stream") {
      arguments(words, 2);
      int port = static_cast<int>(bounded(words[1], 0, 7, "port"));
      int index = static_cast<int>(bounded(words[2], 0, 127, "stream"));
      auto key = std::make_pair(port, index);
      auto seen = opened_.find(key);
      if (seen != opened_.end())
        fail("stream " + words[1] + " " + words[2] + " opened twice, first on line " + std::to_string(seen->second));
      opened_[key] = line_;
      pending_ = PendingStream();
      pending_.stream.line = line_;
      pending_.stream.port = port;
      pending_.stream.index = index;
      open_ = true;
    } else if (keyword == "rx") {
      receiver(words);
    } else if (keyword == "end") {
      fail("end without an open stream");
    } else if (stream_keyword(keyword)) {
      fail("'" + keyword + "' outside a stream");
    } else {
      fail("unknown statement '" + keyword + "'");
    }
  }

  // rx P map TX_PORT STREAM SET, rx P window NS
  void receiver(const std::vector<std::string>& words)
  {
    bool map = words.size() == 6 && words[2] == "map";
    bool window = words.size() == 4 && words[2] == "window";
    if (!map && !window)
      fail("rx takes P map TX_PORT STREAM SET or P window NS");
    int port = static_cast<int>(bounded(words[1], 0, 7, "receiver"));
    ReceiverConfig& settings = config_.receivers[port];

    if (window) {
      int& first = window_line_[port];
      if (first)
        fail("rx " + words[1] + " window repeated, first given on line " + std::to_string(first));
      first = line_;
      settings.latency_window = static_cast<uint32_t>(number64(words[3], 32, "latency window"));
      return;
    }

    unsigned transmit_port = static_cast<unsigned>(bounded(words[3], 0, 7, "transmit port"));
    unsigned stream = static_cast<unsigned>(bounded(words[4], 0, 127, "stream"));
    unsigned set = static_cast<unsigned>(bounded(words[5], 0, 127, "counter set"));
    unsigned tag = 128 * transmit_port + stream;
    int& first = mapped_line_[port][tag];
    if (first)
      fail("tag " + std::to_string(tag) + " (port " + words[3] + " stream " + words[4] + ") mapped twice on receiver " +
           words[1] + ", first on line " + std::to_string(first));
    first = line_;
    settings.tag_map[tag] = static_cast<uint8_t>(TAG_MAPPED | set);
  }

  static bool stream_keyword(const std::string& keyword)
  {
    static const char* const names[] = {"interval", "offset", "length", "payload", "headers", "template",
                                        "counter",  "random", "list",   "values",  "disable"};
    for (const char* name : names)
      if (keyword == name)
        return true;
    return false;
  }

  void once(int& line, const std::string& keyword)
  {
    if (line)
      fail(keyword + " repeated in the stream, first given on line " + std::to_string(line));
    line = line_;
  }

  void stream_statement(const std::vector<std::string>& words)
  {
    const std::string& keyword = words[0];
    Stream& stream = pending_.stream;

    if (keyword == "interval") {
      arguments(words, 1);
      once(pending_.interval_line, keyword);
      uint64_t value = interval(words[1]);
      if (value == 0)
        fail("interval of zero");
      stream.interval_int = static_cast<uint32_t>(value >> 16);
      stream.interval_frac = static_cast<uint16_t>(value);
    } else if (keyword == "offset") {
      arguments(words, 1);
      once(pending_.offset_line, keyword);
      stream.offset = static_cast<uint32_t>(number64(words[1], 32, "offset"));
    } else if (keyword == "length") {
      once(pending_.length_line, keyword);
      length(words, stream);
    } else if (keyword == "payload") {
      once(pending_.payload_line, keyword);
      if (words.size() == 3 && words[1] == "pattern") {
        stream.payload = PAY_PATTERN;
        stream.pattern = static_cast<uint32_t>(number64(words[2], 32, "pattern"));
      } else if (words.size() == 2 && words[1] == "increment") {
        stream.payload = PAY_INCREMENT;
      } else if (words.size() == 2 && words[1] == "prbs31") {
        stream.payload = PAY_PRBS31;
      } else {
        fail("payload takes pattern WORD, increment or prbs31");
      }
    } else if (keyword == "headers") {
      once(pending_.headers_line, keyword);
      headers(words, stream);
    } else if (keyword == "template") {
      if (!pending_.template_line)
        pending_.template_line = line_;
      append_template(words, stream);
    } else if (keyword == "counter" || keyword == "random" || keyword == "list") {
      modifier(words, stream);
    } else if (keyword == "values") {
      if ((previous_ != "list" && previous_ != "values") || stream.modifiers.empty() ||
          stream.modifiers.back().kind != MOD_LIST)
        fail("values does not follow a list");
      list_values(words, 1, stream.modifiers.back());
    } else if (keyword == "disable") {
      arguments(words, 0);
      stream.enabled = false;
    } else if (keyword == "end") {
      arguments(words, 0);
      finish_stream();
      open_ = false;
    } else if (keyword == "stream") {
      fail("stream opened inside stream " + std::to_string(stream.port) + " " + std::to_string(stream.index) +
           " of line " + std::to_string(stream.line));
    } else if (keyword == "start" || keyword == "run" || keyword == "cycle_preset" || keyword == "port" ||
               keyword == "seed" || keyword == "ifg_extra" || keyword == "rx") {
      fail("'" + keyword + "' inside a stream");
    } else {
      fail("unknown statement '" + keyword + "'");
    }
  }

  void length(const std::vector<std::string>& words, Stream& stream)
  {
    if (words.size() == 3 && words[1] == "fixed") {
      stream.length_mode = LEN_FIXED;
      stream.length_min = static_cast<unsigned>(bounded(words[2], 0, 0xFFFF, "length"));
      stream.length_max = stream.length_min;
    } else if (words.size() == 5 && words[1] == "stepped") {
      stream.length_mode = LEN_STEPPED;
      stream.length_min = static_cast<unsigned>(bounded(words[2], 0, 0xFFFF, "minimum length"));
      stream.length_max = static_cast<unsigned>(bounded(words[3], 0, 0xFFFF, "maximum length"));
      stream.length_step = static_cast<unsigned>(bounded(words[4], 0, 2047, "length step"));
    } else if (words.size() == 4 && words[1] == "random") {
      stream.length_mode = LEN_RANDOM;
      stream.length_min = static_cast<unsigned>(bounded(words[2], 0, 0xFFFF, "minimum length"));
      stream.length_max = static_cast<unsigned>(bounded(words[3], 0, 0xFFFF, "maximum length"));
    } else {
      fail("length takes fixed L, stepped MIN MAX STEP or random MIN MAX");
    }

    if (stream.length_min < LEN_MIN)
      fail("length " + std::to_string(stream.length_min) + " is out of 64 to 1,522");
    if (stream.length_max > LEN_MAX)
      fail("length " + std::to_string(stream.length_max) + " is out of 64 to 1,522");
    if (stream.length_max < stream.length_min)
      fail("maximum length " + std::to_string(stream.length_max) + " is below its minimum " +
           std::to_string(stream.length_min));
  }

  void headers(const std::vector<std::string>& words, Stream& stream)
  {
    if (words.size() != 5 || words[2] != "vlan")
      fail("headers takes ipv4|ipv6 vlan N udp|tcp|none");
    if (words[1] == "ipv4")
      stream.ipv6 = false;
    else if (words[1] == "ipv6")
      stream.ipv6 = true;
    else
      fail("unknown network header '" + words[1] + "'");
    stream.vlan = static_cast<unsigned>(bounded(words[3], 0, 2, "VLAN tag count"));
    if (words[4] == "udp")
      stream.l4 = L4_UDP;
    else if (words[4] == "tcp")
      stream.l4 = L4_TCP;
    else if (words[4] == "none")
      stream.l4 = L4_NONE;
    else
      fail("unknown L4 header '" + words[4] + "'");
  }

  void append_template(const std::vector<std::string>& words, Stream& stream)
  {
    for (size_t i = 1; i < words.size(); ++i) {
      const std::string& text = words[i];
      if (text.size() % 2)
        fail("template token '" + text + "' is not a whole number of bytes");
      for (size_t k = 0; k < text.size(); k += 2) {
        unsigned byte = 0;
        for (size_t d = k; d < k + 2; ++d) {
          char c = text[d];
          byte <<= 4;
          if (c >= '0' && c <= '9')
            byte |= static_cast<unsigned>(c - '0');
          else if (c >= 'a' && c <= 'f')
            byte |= static_cast<unsigned>(c - 'a' + 10);
          else if (c >= 'A' && c <= 'F')
            byte |= static_cast<unsigned>(c - 'A' + 10);
          else
            fail("template token '" + text + "' is not hexadecimal");
        }
        stream.templ.push_back(static_cast<uint8_t>(byte));
      }
    }
    if (stream.templ.size() > TEMPLATE_BYTES)
      fail("template is longer than " + std::to_string(TEMPLATE_BYTES) + " bytes");
  }

  // keyword value pairs up to an optional trailing 'values'
  std::map<std::string, std::string> pairs(const std::vector<std::string>& words, size_t& stop,
                                           const std::vector<std::string>& allowed) const
  {
    std::map<std::string, std::string> found;
    size_t i = 1;
    while (i < words.size()) {
      if (words[i] == "values")
        break;
      if (std::find(allowed.begin(), allowed.end(), words[i]) == allowed.end())
        fail("unexpected '" + words[i] + "' in " + words[0]);
      if (i + 1 >= words.size())
        fail("'" + words[i] + "' has no value");
      if (found.count(words[i]))
        fail("'" + words[i] + "' repeated");
      found[words[i]] = words[i + 1];
      i += 2;
    }
    stop = i;
    return found;
  }

  void modifier(const std::vector<std::string>& words, Stream& stream)
  {
    const std::string& keyword = words[0];
    if (stream.modifiers.size() >= MODIFIERS)
      fail("more modifiers than eight in the stream");

    Modifier m;
    m.line = line_;
    size_t stop = 0;
    std::map<std::string, std::string> found;
    if (keyword == "counter")
      found = pairs(words, stop, {"offset", "width", "step", "count"});
    else if (keyword == "random")
      found = pairs(words, stop, {"offset", "width", "range"});
    else
      found = pairs(words, stop, {"offset", "width"});

    for (const char* required : {"offset", "width"})
      if (!found.count(required))
        fail(keyword + " has no " + required);
    m.offset = static_cast<unsigned>(bounded(found["offset"], 0, 1023, "offset"));
    m.width = static_cast<unsigned>(number64(found["width"], 64, "width"));
    if (m.width < 1 || m.width > 128)
      fail("width " + found["width"] + " is out of 1 to 128");

    if (keyword == "counter") {
      if (stop != words.size())
        fail("unexpected 'values' in counter");
      for (const char* required : {"step", "count"})
        if (!found.count(required))
          fail(std::string("counter has no ") + required);
      m.kind = MOD_COUNTER;
      m.step = step(found["step"]);
      m.count = number(found["count"], 129, "count");
      m.free_running = bitlen(m.count) == 0;
      if (!m.free_running) {
        Wide step_wide = wide_mask(sign_extend(m.step), m.width);
        unsigned trailing = 0;
        while (trailing < m.width && !((step_wide.lane[trailing / 32] >> (trailing % 32)) & 1))
          ++trailing;
        if (wide_compare(m.count, wide_power2(m.width - trailing)) > 0)
          fail("count " + found["count"] + " is above the counter's period 2^" + std::to_string(m.width - trailing));
      }
    } else if (keyword == "random") {
      if (stop != words.size())
        fail("unexpected 'values' in random");
      Wide whole = wide_power2(m.width);
      if (!found.count("range")) {
        m.kind = MOD_WHOLE;
      } else {
        m.range = number(found["range"], 129, "range");
        if (bitlen(m.range) == 0)
          fail("range of 0");
        int against = wide_compare(m.range, whole);
        if (against > 0)
          fail("range " + found["range"] + " is above 2^W = 2^" + std::to_string(m.width));
        if (against == 0)
          m.kind = MOD_WHOLE;
        else if (wide_compare(m.range, wide_power2(64)) > 0)
          fail("range " + found["range"] + " is above 2^64 and not the whole field");
        else
          m.kind = MOD_RANDOM;
      }
    } else {
      m.kind = MOD_LIST;
      if (stop >= words.size())
        fail("empty list");
      stream.modifiers.push_back(m);
      list_values(words, stop + 1, stream.modifiers.back());
      return;
    }
    stream.modifiers.push_back(m);
  }

  uint32_t step(const std::string& text) const
  {
    bool negative = !text.empty() && text[0] == '-';
    uint64_t magnitude = number64(negative ? text.substr(1) : text, 33, "step");
    if (negative) {
      if (magnitude > 0x80000000u)
        fail("step " + text + " is below -2^31");
      return static_cast<uint32_t>(0 - magnitude);
    }
    if (magnitude > 0xFFFFFFFFu)
      fail("step " + text + " does not fit in 32 bits");
    return static_cast<uint32_t>(magnitude);
  }

  static Wide sign_extend(uint32_t value)
  {
    Wide x;
    x.lane[0] = value;
    if (value & 0x80000000u)
      for (size_t i = 1; i < x.lane.size(); ++i)
        x.lane[i] = 0xFFFFFFFFu;
    return x;
  }

  void list_values(const std::vector<std::string>& words, size_t first, Modifier& m)
  {
    for (size_t i = first; i < words.size(); ++i) {
      Wide value = number(words[i], 160, "list value");
      if (bitlen(value) > m.width)
        fail("list value " + words[i] + " does not fit in " + std::to_string(m.width) + " bits");
      m.values.push_back(value);
      if (m.values.size() > LIST_ENTRIES)
        fail("list has more than " + std::to_string(LIST_ENTRIES) + " values");
    }
    if (first >= words.size())
      fail(m.values.empty() ? "empty list" : "values line has no values");
  }

  // STREAM CHECKS
  void finish_stream()
  {
    Stream& stream = pending_.stream;
    if (!pending_.headers_line)
      fail("stream has no headers statement");
    if (!pending_.template_line)
      fail("stream has no template");
    if (!pending_.interval_line)
      fail("stream has no interval");
    if (!pending_.length_line)
      fail("stream has no length");

    structure(stream);

    unsigned header = static_cast<unsigned>(stream.templ.size());
    if (stream.length_min < header + 16)
      fail_at(pending_.length_line, "length " + std::to_string(stream.length_min) + " is below H + 16 = " +
                                        std::to_string(header + 16));

    modifier_fields(stream);
    config_.streams.push_back(stream);
  }

  void structure(Stream& stream)
  {
    int at = pending_.headers_line;
    const std::vector<uint8_t>& t = stream.templ;
    size_t header = t.size();
    auto too_short = [&](size_t needed) {
      if (header < needed)
        fail_at(pending_.template_line, "template of " + std::to_string(header) +
                                            " bytes is shorter than its headers (" + std::to_string(needed) + ")");
    };
    auto read16 = [&](size_t at_byte) { return unsigned(t[at_byte]) << 8 | t[at_byte + 1]; };
    auto hex16 = [](unsigned value) {
      char text[8];
      std::snprintf(text, sizeof text, "0x%04X", value);
      return std::string(text);
    };

    // Ethernet and VLAN tags
    stream.l3_offset = 14 + 4 * stream.vlan;
    too_short(stream.l3_offset + (stream.ipv6 ? 40 : 20));
    for (unsigned tag = 0; tag < stream.vlan; ++tag) {
      unsigned type = read16(12 + 4 * tag);
      if (type != 0x8100 && type != 0x88A8)
        fail_at(at, "EtherType " + hex16(type) + " at byte " + std::to_string(12 + 4 * tag) +
                        " is not a VLAN tag (0x8100 or 0x88A8)");
    }
    unsigned ethertype = read16(12 + 4 * stream.vlan);
    unsigned expected = stream.ipv6 ? 0x86DD : 0x0800;
    if (ethertype != expected)
      fail_at(at, "EtherType " + hex16(ethertype) + " at byte " + std::to_string(12 + 4 * stream.vlan) +
                      " is not " + hex16(expected));

    // IP header
    unsigned l3 = stream.l3_offset;
    unsigned version = t[l3] >> 4;
    unsigned protocol;
    if (stream.ipv6) {
      if (version != 6)
        fail_at(at, "IP version " + std::to_string(version) + " in an ipv6 template");
      stream.l4_offset = l3 + 40;
      protocol = t[l3 + 6];
    } else {
      if (version != 4)
        fail_at(at, "IP version " + std::to_string(version) + " in an ipv4 template");
      unsigned ihl = t[l3] & 0xF;
      if (ihl < 5)
        fail_at(at, "IHL " + std::to_string(ihl) + " is below 5");
      stream.l4_offset = l3 + 4 * ihl;
      too_short(stream.l4_offset);
      protocol = t[l3 + 9];
    }

    // L4 header
    unsigned l4 = stream.l4_offset;
    if (stream.l4 == L4_UDP) {
      if (protocol != 17)
        fail_at(at, "protocol " + std::to_string(protocol) + " is not UDP (17)");
      too_short(l4 + 8);
    } else if (stream.l4 == L4_TCP) {
      if (protocol != 6)
        fail_at(at, "protocol " + std::to_string(protocol) + " is not TCP (6)");
      too_short(l4 + 20);
      unsigned data_offset = t[l4 + 12] >> 4;
      if (data_offset < 5)
        fail_at(at, "TCP data offset " + std::to_string(data_offset) + " is below 5");
      if (header < l4 + 4 * data_offset)
        fail_at(at, "TCP data offset " + std::to_string(data_offset) + " does not fit the template of " +
                        std::to_string(header) + " bytes");
    }
  }

  void modifier_fields(Stream& stream)
  {
    unsigned header_bits = static_cast<unsigned>(8 * stream.templ.size());
    unsigned l3 = stream.l3_offset;
    unsigned l4 = stream.l4_offset;

    // fields written by the frame stage, and the IHL that sizes its checksum
    struct Reserved { unsigned first; unsigned bytes; const char* name; };
    std::vector<Reserved> reserved;
    if (stream.ipv6) {
      reserved.push_back({l3 + 4, 2, "the IPv6 payload length"});
    } else {
      reserved.push_back({l3, 1, "the IPv4 version and IHL"});
      reserved.push_back({l3 + 2, 2, "the IPv4 total length"});
      reserved.push_back({l3 + 10, 2, "the IPv4 header checksum"});
    }
    if (stream.l4 == L4_UDP) {
      reserved.push_back({l4 + 4, 2, "the UDP length"});
      reserved.push_back({l4 + 6, 2, "the UDP checksum"});
    } else if (stream.l4 == L4_TCP) {
      reserved.push_back({l4 + 16, 2, "the TCP checksum"});
    }

    unsigned previous_end = 0;
    for (size_t i = 0; i < stream.modifiers.size(); ++i) {
      Modifier& m = stream.modifiers[i];
      unsigned end = m.offset + m.width;
      if (i > 0 && m.offset < previous_end)
        fail_at(m.line, "field at offset " + std::to_string(m.offset) +
                            " overlaps the previous field or is out of offset order");
      previous_end = end;
      if (end > header_bits)
        fail_at(m.line, "field ends at bit " + std::to_string(end) + ", beyond the header of " +
                            std::to_string(header_bits) + " bits");
      for (const Reserved& field : reserved)
        if (m.offset < 8 * (field.first + field.bytes) && end > 8 * field.first)
          fail_at(m.line, field.bytes == 1 ? std::string("field over ") + field.name
                                           : std::string("field over a length or checksum field (") + field.name + ")");

      if (m.kind == MOD_COUNTER && !m.free_running) {
        Wide start = get_field(stream.templ, m.offset, m.width);
        Wide steps = wide_sub(m.count, wide_from(1));
        Wide travel = wide_multiply(steps, sign_extend(m.step));
        m.last = wide_mask(wide_add(start, travel), m.width);
      }
    }
  }

  // FILE CHECKS
  void finish()
  {
    if (open_)
      fail("stream " + std::to_string(pending_.stream.port) + " " + std::to_string(pending_.stream.index) +
           " of line " + std::to_string(pending_.stream.line) + " has no end");
    if (!start_line_)
      fail("no start statement");
    if (!run_line_)
      fail("no run statement");

    std::stable_sort(config_.streams.begin(), config_.streams.end(), [](const Stream& a, const Stream& b) {
      return a.port != b.port ? a.port < b.port : a.index < b.index;
    });

    for (int port = 0; port < 8; ++port) {
      unsigned words = port_modifier_words(config_, port);
      if (words > MOD_WORDS) {
        int last_line = 0;
        for (const Stream& stream : config_.streams)
          if (stream.port == port)
            last_line = std::max(last_line, stream.line);
        fail_at(last_line, "port " + std::to_string(port) + " needs " + std::to_string(words) +
                               " modifier RAM words, above " + std::to_string(MOD_WORDS));
      }
    }

    // the start must be written at least K + 64 cycles ahead of the start cycle
    uint64_t cycle = start_cycle(config_);
    if (cycle < config_.cycle_preset + START_LEAD + 64)
      fail_at(start_line_, "start cycle " + std::to_string(cycle) + " is less than K + 64 cycles after cycle_preset");
  }

  std::string file_;
  Config config_;
  int line_ = 0;
  int port_ = -1;
  int start_line_ = 0;
  int run_line_ = 0;
  int preset_line_ = 0;
  bool open_ = false;
  PendingStream pending_;
  std::string previous_;
  std::map<std::pair<int, int>, int> opened_;
  std::array<int, 8> window_line_{};
  std::array<std::array<int, 1024>, 8> mapped_line_{};
};

}  // namespace

Config parse_config_text(const std::string& text, const std::string& file)
{
  std::istringstream in(text);
  return Parser(file).run(in);
}

Config parse_config_file(const std::string& path)
{
  std::ifstream in(path);
  if (!in)
    throw ConfigError(path, 0, "cannot open the file");
  return Parser(path).run(in);
}

}  // namespace tgen
