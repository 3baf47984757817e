#include "tgen_model.hpp"

#include <cstdio>
#include <fstream>
#include <string>

namespace {

const char* const USAGE = "usage: tgen_model image|frames|check CONFIG\n       tgen_model receive CONFIG LOG\n";

// OUTPUT
class Output {
public:
  ~Output() { flush(); }

  void text(const char* p, size_t n)
  {
    if (buffer_.size() + n > capacity)
      flush();
    buffer_.append(p, n);
  }

  void flush()
  {
    if (!buffer_.empty() && std::fwrite(buffer_.data(), 1, buffer_.size(), stdout) != buffer_.size())
      failed_ = true;
    buffer_.clear();
  }

  bool failed() const { return failed_ || std::ferror(stdout); }

private:
  static constexpr size_t capacity = 1 << 20;
  std::string buffer_;
  bool failed_ = false;
};

void write_image(const tgen::Config& config, Output& out)
{
  char line[32];
  for (const tgen::RegWrite& write : tgen::register_image(config)) {
    int n = std::snprintf(line, sizeof line, "%06x %08x\n", static_cast<unsigned>(write.addr),
                          static_cast<unsigned>(write.data));
    out.text(line, static_cast<size_t>(n));
  }
}

void write_frames(const tgen::Config& config, Output& out)
{
  static const char digits[] = "0123456789abcdef";
  std::string line;
  for (int port = 0; port < 8; ++port) {
    tgen::generate_frames(config, port, [&](const tgen::Frame& frame) {
      char head[96];
      int n = std::snprintf(head, sizeof head, "%d %d %u %llu %08x %zu ", frame.port, frame.stream,
                            static_cast<unsigned>(frame.seq), static_cast<unsigned long long>(frame.launch),
                            static_cast<unsigned>(frame.stamp), frame.bytes.size());
      line.assign(head, static_cast<size_t>(n));
      for (uint8_t byte : frame.bytes) {
        line.push_back(digits[byte >> 4]);
        line.push_back(digits[byte & 15]);
      }
      line.push_back('\n');
      out.text(line.data(), line.size());
    });
  }
}

}  // namespace

int main(int argc, char** argv)
{
  std::string command = argc > 1 ? argv[1] : "";
  bool known = command == "image" || command == "frames" || command == "check";
  if (!(known && argc == 3) && !(command == "receive" && argc == 4)) {
    std::fputs(USAGE, stderr);
    return 2;
  }

  tgen::Config config;
  try {
    config = tgen::parse_config_file(argv[2]);
  } catch (const tgen::ConfigError& error) {
    std::fprintf(stderr, "%s\n", error.what());
    return 2;
  }

  std::vector<tgen::ReceivedFrame> received;
  if (command == "receive") {
    std::ifstream log(argv[3]);
    try {
      if (!log)
        throw tgen::ConfigError(argv[3], 0, "cannot open the file");
      received = tgen::parse_receive_log(log, argv[3]);
    } catch (const tgen::ConfigError& error) {
      std::fprintf(stderr, "%s\n", error.what());
      return 2;
    }
  }

  Output out;
  if (command == "receive") {
    std::string report = tgen::receive_report(tgen::receive_log(config, received));
    out.text(report.data(), report.size());
  } else if (command == "image")
    write_image(config, out);
  else if (command == "frames")
    write_frames(config, out);
  out.flush();
  if (out.failed() || std::fflush(stdout) != 0) {
    std::fputs("tgen_model: write error\n", stderr);
    return 1;
  }
  return 0;
}
