#include "files.hpp"

#include <cmath>
#include <cstdlib>
#include <fstream>
#include <sstream>

#include "forwarding.hpp"

namespace {

std::vector<std::string> split_words(const std::string& line) {
  std::vector<std::string> words;
  std::istringstream stream(line);
  std::string word;
  while (stream >> word) words.push_back(word);
  return words;
}

std::string strip_comment(const std::string& line) {
  size_t hash = line.find('#');
  return hash == std::string::npos ? line : line.substr(0, hash);
}

bool parse_uint(const std::string& text, uint64_t& value) {
  if (text.empty()) return false;
  int base = 10;
  size_t start = 0;
  if (text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X')) {
    base = 16;
    start = 2;
  }
  if (start >= text.size()) return false;
  value = 0;
  for (size_t n = start; n < text.size(); n++) {
    char c = text[n];
    int digit;
    if (c >= '0' && c <= '9') digit = c - '0';
    else if (base == 16 && c >= 'a' && c <= 'f') digit = c - 'a' + 10;
    else if (base == 16 && c >= 'A' && c <= 'F') digit = c - 'A' + 10;
    else return false;
    if (value > (UINT64_MAX - digit) / base) return false;
    value = value * base + digit;
  }
  return true;
}

bool parse_int(const std::string& text, int low, int high, int& value) {
  uint64_t wide;
  if (!parse_uint(text, wide) || wide < uint64_t(low) || wide > uint64_t(high)) return false;
  value = int(wide);
  return true;
}

bool parse_real(const std::string& text, double& value) {
  if (text.empty()) return false;
  char* end = nullptr;
  value = std::strtod(text.c_str(), &end);
  return end && *end == 0 && std::isfinite(value);
}

bool parse_ns(const std::string& text, Picoseconds& value) {
  double ns;
  if (!parse_real(text, ns) || ns < 0 || ns > 1e12) return false;
  value = Picoseconds(std::llround(ns * 1000.0));
  return true;
}

bool parse_ps(const std::string& text, Picoseconds& value) {
  uint64_t wide;
  if (!parse_uint(text, wide) || wide >= uint64_t(NEVER)) return false;
  value = Picoseconds(wide);
  return true;
}

bool parse_prefix(const std::string& text, uint32_t& prefix, int& length) {
  size_t slash = text.find('/');
  if (slash == std::string::npos) return false;
  if (!parse_int(text.substr(slash + 1), 0, 32, length)) return false;
  std::string address = text.substr(0, slash);
  uint32_t value = 0;
  int parts = 0;
  size_t start = 0;
  while (parts < 4) {
    size_t dot = address.find('.', start);
    std::string part = address.substr(start, dot == std::string::npos ? std::string::npos : dot - start);
    int octet;
    if (part.empty() || part.size() > 3 || !parse_int(part, 0, 255, octet) || part.find('x') != std::string::npos)
      return false;
    value = (value << 8) | uint32_t(octet);
    parts++;
    if (dot == std::string::npos) break;
    start = dot + 1;
  }
  if (parts != 4 || address.find('.', start) != std::string::npos) return false;
  prefix = value;
  return true;
}

struct LineReader {
  std::string path;
  std::vector<LineError>& errors;
  void fail(int line, const std::string& text, const std::string& reason) {
    errors.push_back({path, line, text, reason});
  }
};

}  // namespace

bool read_stimulus(const std::string& path, Stimulus& stimulus, std::vector<LineError>& errors) {
  std::ifstream input(path);
  if (!input) {
    errors.push_back({path, 0, "", "cannot open the stimulus file"});
    return false;
  }
  LineReader reader{path, errors};
  std::string raw;
  int number = 0;
  int next_host = 0;
  int frame_count[NUM_PORTS] = {};
  bool first = true;
  while (std::getline(input, raw)) {
    number++;
    std::vector<std::string> w = split_words(strip_comment(raw));
    if (w.empty()) continue;
    stimulus.lines++;
    const std::string& key = w[0];
    bool ok = false;
    std::string reason = "not a stimulus line";

    if (first) {
      first = false;
      if (key != "case" || w.size() != 3) {
        reader.fail(number, raw, "the first line must be: case NAME SEED");
        continue;
      }
      stimulus.case_name = w[1];
      stimulus.seed = w[2];
      continue;
    }

    if (key == "ppm" && w.size() == 3) {
      int port;
      double ppm;
      ok = parse_int(w[1], 0, NUM_PORTS - 1, port) && parse_real(w[2], ppm) && std::fabs(ppm) <= 100.0;
      if (ok) stimulus.ppm[port] = ppm;
      else reason = "ppm PORT PPM with |PPM| <= 100";
    } else if (key == "drift" && w.size() == 3) {
      int port;
      double rate;
      ok = parse_int(w[1], 0, NUM_PORTS - 1, port) && parse_real(w[2], rate);
    } else if (key == "host" && w.size() >= 3) {
      HostOp op;
      op.line = number;
      op.after_end = stimulus.has_end;
      bool time_ok = parse_ns(w[1], op.at);
      if (w.size() >= 4 && w[2] == "exact" && (w[3] == "read" || w[3] == "write")) {
        op.exact = true;
        w.erase(w.begin() + 2);
      }
      const std::string& verb = w[2];
      if (verb == "write" && w.size() == 5) {
        int address;
        ok = time_ok && parse_int(w[3], 0, 0xFFFF, address) && parse_uint(w[4], op.data) && op.data <= 0xFFFFFFFFu;
        op.kind = HostKind::Write;
        op.address = uint32_t(address);
      } else if (verb == "read" && w.size() == 5) {
        int address;
        op.kind = HostKind::Read;
        ok = time_ok && parse_int(w[3], 0, 0xFFFF, address);
        op.address = uint32_t(address);
        if (w[4] == "any") op.expect_any = true;
        else ok = ok && parse_uint(w[4], op.data) && op.data <= 0xFFFFFFFFu;
      } else if (verb == "waitready" && w.size() == 3) {
        op.kind = HostKind::WaitReady;
        ok = time_ok;
      } else if (verb == "waitbank" && w.size() == 4) {
        int bank;
        op.kind = HostKind::WaitBank;
        op.address = REG_BANK_IN_FLIGHT;
        ok = time_ok && parse_int(w[3], 0, 1, bank);
        op.data = uint64_t(bank);
      } else if (verb == "waitdelay" && w.size() == 4) {
        int port;
        op.kind = HostKind::WaitDelay;
        ok = time_ok && parse_int(w[3], 0, NUM_PORTS - 1, port);
        op.address = REG_RX_DELAY + uint32_t(port);
      } else if (verb == "rxcentre" && w.size() == 6) {
        int port, low, high;
        op.kind = HostKind::RxCentre;
        ok = time_ok && parse_int(w[3], 0, NUM_PORTS - 1, port) && parse_int(w[4], 0, 127, low) &&
             parse_int(w[5], low, 127, high);
        op.address = REG_RX_DELAY + uint32_t(port);
        op.data = uint64_t(low) | uint64_t(high) << 8;
      } else if (verb == "inject" && w.size() == 6) {
        InjectLine inject{};
        inject.line = number;
        inject.host = int(stimulus.hosts.size());
        op.kind = HostKind::Inject;
        op.address = REG_INJECT_WINDOW;
        ok = time_ok && parse_int(w[3], 0, NUM_PORTS - 1, inject.port) && parse_int(w[4], 0, 1, inject.high) &&
             parse_hex(w[5], inject.bytes) && !inject.bytes.empty() && inject.bytes.size() <= 1520;
        if (!ok) reason = "host T inject PORT CLASS BYTES, 1 to 1520 bytes without FCS";
        if (ok) {
          op.inject = int(stimulus.injects.size());
          stimulus.injects.push_back(std::move(inject));
        }
      } else if (verb == "counter" && w.size() == 4) {
        int counter;
        op.kind = HostKind::Counter;
        ok = time_ok && parse_int(w[3], 0, 511, counter);
        op.data = uint64_t(counter);
      }
      if (ok) {
        op.host_index = next_host++;
        stimulus.sequence.push_back({SeqKind::Host, int(stimulus.hosts.size())});
        stimulus.hosts.push_back(op);
      }
    } else if (key == "frame" && w.size() == 5) {
      StimFrame frame;
      frame.line = number;
      ok = parse_int(w[1], 0, NUM_PORTS - 1, frame.port) && parse_ns(w[2], frame.at) &&
           parse_hex(w[4], frame.bytes) && frame.bytes.size() >= 1;
      if (ok && w[3] != "-") {
        std::istringstream flags(w[3]);
        std::string flag;
        while (ok && std::getline(flags, flag, ',')) {
          if (flag == "lat") frame.lat = true;
          else if (flag == "hold") frame.hold = true;
          else if (flag.rfind("rxer=", 0) == 0) ok = parse_int(flag.substr(5), 0, 100000, frame.rxer);
          else if (flag.rfind("cut=", 0) == 0) ok = parse_int(flag.substr(4), 0, 100000, frame.cut);
          else if (flag.rfind("skew=", 0) == 0) {
            bool negative = flag.size() > 5 && flag[5] == '-';
            ok = parse_int(flag.substr(negative ? 6 : 5), 0, 4000, frame.skew);
            if (negative) frame.skew = -frame.skew;
          } else if (flag == "garble=maybe") frame.garble = 1;
          else if (flag == "garble=sure") frame.garble = 2;
          else if (flag == "counted") frame.counted = true;
          else ok = false;
        }
        if (!ok) reason = "unknown frame flag";
      }
      if (ok) {
        frame.index = frame_count[frame.port]++;
        stimulus.port_frames[frame.port].push_back(int(stimulus.frames.size()));
        stimulus.frames.push_back(std::move(frame));
      }
    } else if (key == "clock" && w.size() == 5 && w[3] == "stop") {
      ClockStop stop;
      stop.line = number;
      ok = parse_int(w[1], 0, NUM_PORTS - 1, stop.port) && parse_ns(w[2], stop.at) && parse_ns(w[4], stop.duration);
      if (ok) stimulus.clock_stops.push_back(stop);
    } else if (key == "boardreset" && w.size() == 3) {
      TimedReset reset{0, 0, false, number};
      ok = parse_ns(w[1], reset.at) && parse_ns(w[2], reset.duration);
      if (ok) {
        stimulus.sequence.push_back({SeqKind::BoardReset, int(stimulus.resets.size())});
        stimulus.resets.push_back(reset);
      }
    } else if (key == "pll" && w.size() == 4 && w[2] == "unlock") {
      TimedReset reset{0, 0, true, number};
      ok = parse_ns(w[1], reset.at) && parse_ns(w[3], reset.duration);
      if (ok) {
        stimulus.sequence.push_back({SeqKind::PllUnlock, int(stimulus.resets.size())});
        stimulus.resets.push_back(reset);
      }
    } else if (key == "end" && w.size() == 2) {
      ok = !stimulus.has_end && parse_ns(w[1], stimulus.end_at);
      if (stimulus.has_end) reason = "second end line";
      stimulus.has_end = true;
    } else if (key == "route" && w.size() == 4) {
      RouteLine route{};
      route.line = number;
      ok = parse_int(w[1], 0, 1, route.bank) && parse_prefix(w[2], route.prefix, route.length) &&
           parse_int(w[3], 0, 255, route.nexthop);
      if (ok && route.length < 32 && (route.prefix & (0xFFFFFFFFu >> route.length))) {
        ok = false;
        reason = "prefix has host bits set";
      }
      if (ok) {
        stimulus.sequence.push_back({SeqKind::Route, int(stimulus.routes.size())});
        stimulus.routes.push_back(route);
      }
    } else if (key == "nexthop" && (w.size() == 5 || (w.size() == 6 && w[5] == "host"))) {
      NexthopLine nexthop{};
      nexthop.line = number;
      nexthop.host = w.size() == 6;
      ok = parse_int(w[1], 0, 1, nexthop.bank) && parse_int(w[2], 0, 255, nexthop.index) &&
           parse_int(w[3], 0, NUM_PORTS - 1, nexthop.port) && parse_mac(w[4], nexthop.mac);
      if (ok) {
        stimulus.sequence.push_back({SeqKind::Nexthop, int(stimulus.nexthops.size())});
        stimulus.nexthops.push_back(nexthop);
      }
    } else if (key == "dscp" && w.size() == 4) {
      DscpLine dscp{};
      dscp.line = number;
      ok = parse_int(w[1], 0, 1, dscp.bank) && parse_int(w[2], 0, 63, dscp.dscp) && parse_int(w[3], 0, 1, dscp.high);
      if (ok) {
        stimulus.sequence.push_back({SeqKind::Dscp, int(stimulus.dscps.size())});
        stimulus.dscps.push_back(dscp);
      }
    } else if (key == "controlplane" && w.size() == 3) {
      int answer = 0;
      ok = !stimulus.has_controlplane && parse_ns(w[1], stimulus.poll) && stimulus.poll > 0 &&
           parse_int(w[2], 0, 1, answer);
      if (stimulus.has_controlplane) reason = "second controlplane line";
      stimulus.has_controlplane = true;
      stimulus.answer = answer == 1;
      stimulus.controlplane_line = number;
    } else if (key == "routeraddr" && w.size() == 3) {
      RouterAddress router{};
      router.line = number;
      int length;
      ok = w[1].find('/') == std::string::npos && parse_prefix(w[1] + "/32", router.address, length) &&
           parse_int(w[2], 0, NUM_PORTS - 1, router.port);
      if (ok) stimulus.router_addresses.push_back(router);
    } else if (key == "portmac" && w.size() == 3) {
      int port;
      uint64_t mac;
      ok = parse_int(w[1], 0, NUM_PORTS - 1, port) && parse_mac(w[2], mac);
      if (ok) {
        stimulus.port_mac[port] = mac;
        stimulus.port_mac_given[port] = true;
      }
    } else if (key == "case") {
      reason = "case line is not first";
    }
    if (!ok) reader.fail(number, raw, reason);
  }
  if (first) reader.fail(0, "", "empty stimulus file");
  return true;
}

bool read_trace(const std::string& path, Trace& trace, std::vector<LineError>& errors) {
  std::ifstream input(path);
  if (!input) {
    errors.push_back({path, 0, "", "cannot open the trace file"});
    return false;
  }
  LineReader reader{path, errors};
  std::string raw;
  int number = 0;
  while (std::getline(input, raw)) {
    number++;
    std::string text = strip_comment(raw);
    std::vector<std::string> w = split_words(text);
    if (w.empty()) continue;
    trace.lines++;
    const std::string& key = w[0];
    bool ok = false;
    if (key == "rx" && w.size() == 4) {
      TraceRx rx{};
      rx.line = number;
      ok = parse_int(w[1], 0, NUM_PORTS - 1, rx.port) && parse_int(w[2], 0, 1 << 30, rx.index) && parse_ps(w[3], rx.t);
      if (ok) trace.rx.push_back(rx);
    } else if (key == "tx" && w.size() == 5) {
      TraceTx tx{};
      tx.line = number;
      ok = parse_int(w[1], 0, NUM_PORTS - 1, tx.port) && parse_ps(w[2], tx.t) && (w[3] == "good" || w[3] == "bad") &&
           parse_hex(w[4], tx.bytes) && !tx.bytes.empty();
      tx.fcs_flag_good = w[3] == "good";
      if (ok) trace.tx.push_back(std::move(tx));
    } else if (key == "cut" && w.size() == 6) {
      TraceCut cut{};
      cut.line = number;
      cut.reading = w[3];
      cut.has_frame = w[4] != "none";
      cut.fcs_flag_good = w[4] == "good";
      ok = parse_int(w[1], 0, NUM_PORTS - 1, cut.port) && parse_ps(w[2], cut.t) &&
           (w[3] == "-" || w[3] == "sampled" || w[3] == "intact" || w[3] == "missed") &&
           (w[4] == "good" || w[4] == "bad" || w[4] == "none") &&
           (w[5] == "-" || (cut.has_frame && parse_hex(w[5], cut.bytes)));
      if (ok) trace.cuts.push_back(std::move(cut));
    } else if (key == "punt" && w.size() == 5) {
      TracePunt punt{};
      punt.line = number;
      ok = parse_int(w[1], 0, NUM_PORTS - 1, punt.ingress) && parse_int(w[2], 0, 7, punt.reason) &&
           parse_ps(w[3], punt.t) && parse_hex(w[4], punt.bytes) && !punt.bytes.empty();
      if (ok) trace.punts.push_back(std::move(punt));
    } else if (key == "inject" && w.size() == 6) {
      TraceInject inject{};
      inject.line = number;
      inject.accepted = w[4] == "accepted";
      ok = parse_int(w[1], 0, NUM_PORTS - 1, inject.port) && parse_int(w[2], 0, 1, inject.high) &&
           parse_ps(w[3], inject.t) && (w[4] == "accepted" || w[4] == "refused") && parse_hex(w[5], inject.bytes) &&
           !inject.bytes.empty();
      if (ok) trace.injects.push_back(std::move(inject));
    } else if ((key == "read" || key == "counter") && w.size() == 3) {
      TraceRead read{};
      read.line = number;
      uint64_t address;
      ok = parse_uint(w[1], address) && address <= 0xFFFF && parse_uint(w[2], read.value);
      read.address = uint32_t(address);
      if (ok) (key == "read" ? trace.reads : trace.counters).push_back(read);
    } else if (key == "refused" && w.size() == 1) {
      ok = true;
      trace.refused++;
    } else if (key == "collisions" && w.size() == 2) {
      ok = !trace.has_collisions && parse_uint(w[1], trace.collisions);
      trace.has_collisions = true;
    } else if (key == "error") {
      ok = true;
      size_t start = text.find("error") + 5;
      size_t first = text.find_first_not_of(" \t", start);
      trace.errors.push_back(first == std::string::npos ? "" : text.substr(first));
    } else if (key == "done" && w.size() == 2) {
      ok = !trace.has_done && parse_ps(w[1], trace.done);
      trace.has_done = true;
    } else if (key == "host" && w.size() == 4) {
      TraceHost host{};
      host.line = number;
      ok = parse_int(w[1], 0, 1 << 30, host.index) && parse_ps(w[2], host.start) && parse_ps(w[3], host.end) &&
           host.end >= host.start;
      if (ok) trace.host_times.push_back(host);
    }
    if (!ok) reader.fail(number, raw, "not a trace line");
  }
  return true;
}
