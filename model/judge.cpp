#include "judge.hpp"

#include <algorithm>
#include <cstdio>
#include <map>
#include <set>
#include <sstream>
#include <unordered_map>

#include "forwarding.hpp"

namespace {

// TIMING ALLOWANCES
constexpr Picoseconds NS = 1000;
constexpr Picoseconds US = 1000 * NS;
constexpr Picoseconds BYTE_TIME = 8 * NS;
constexpr Picoseconds SPI_BIT = 160 * NS;  // 6.25 MHz, the fastest SCK allowed
constexpr Picoseconds PREAMBLE = 64 * NS;
constexpr Picoseconds SETTLE = 1 * US;        // a frame this long after a write's last SCK edge sees it
constexpr Picoseconds RESIDENCE = 200 * US;   // longest stay of a frame that is not flagged hold
constexpr Picoseconds PORT_RELEASE = 2 * US + PREAMBLE;
constexpr Picoseconds CLOCK_RECOVERY = 14 * US + PREAMBLE;
constexpr Picoseconds CUT_STOP = 20 * US;
constexpr Picoseconds LATENCY_LIMIT = 2 * US;
constexpr Picoseconds LOSS_NEVER = 740 * NS;  // a receive clock stop this short is never declared lost
constexpr Picoseconds LOSS_SURE = 850 * NS;   // and one longer than this always is

Picoseconds later(Picoseconds time, Picoseconds delta) {
  return time >= NEVER || delta >= NEVER ? NEVER : time + delta;
}

struct Range {
  int64_t lo = 0;
  int64_t hi = 0;
};

using Alternative = std::map<int, Range>;

void put(Alternative& alternative, int tally, int64_t lo, int64_t hi) {
  Range& range = alternative[tally];
  range.lo += lo;
  range.hi += hi;
}

void put(Alternative& alternative, int tally, int64_t value) { put(alternative, tally, value, value); }

std::vector<Alternative> combine(const std::vector<Alternative>& left, const std::vector<Alternative>& right) {
  std::vector<Alternative> out;
  for (const Alternative& a : left)
    for (const Alternative& b : right) {
      Alternative sum = a;
      for (const auto& [tally, range] : b) put(sum, tally, range.lo, range.hi);
      out.push_back(std::move(sum));
    }
  return out;
}

// A transmitted frame finds its stimulus frame by the bytes from the EtherType
// to the FCS, with TTL and checksum masked
std::string transmit_key(const Bytes& bytes) {
  if (bytes.size() < 16) return std::string();
  std::string key(bytes.begin() + OFFSET_TYPE, bytes.end() - FCS_BYTES);
  for (int offset : {OFFSET_TTL, OFFSET_CHECKSUM, OFFSET_CHECKSUM + 1})
    if (offset - OFFSET_TYPE < int(key.size())) key[offset - OFFSET_TYPE] = 0;
  return key;
}

// A second key (addresses, identification and frame id) names altered or truncated copies
std::string identity_key(const Bytes& bytes) {
  if (bytes.size() < 38 || read_be(bytes, OFFSET_TYPE, 2) != 0x0800) return std::string();
  size_t payload = size_t(OFFSET_IP + 4 * (bytes[OFFSET_IP] & 15));
  if (bytes.size() < payload + 4) return std::string();
  std::string key(bytes.begin() + 18, bytes.begin() + 20);
  key.append(bytes.begin() + 26, bytes.begin() + 34);
  key.append(bytes.begin() + payload, bytes.begin() + payload + 4);
  return key;
}

struct Event {
  SeqKind kind;
  int index;
  Picoseconds start;
  Picoseconds end;
};

struct Window {
  Picoseconds start;
  Picoseconds end;
};

struct EccInject {
  int port;
  Picoseconds start;
  int corrected_lo, corrected_hi, uncorrectable;
};

enum Epoch { OUTSIDE = 0, MAYBE = 1, INSIDE = 2 };

// HOST PATH
struct StatusChange {
  Picoseconds start;
  Picoseconds end;
  bool set;  // the reset status bit of HOST_PATH_STATUS
};

struct InjectContext {
  bool status_set = true;  // the reset status bit when the descriptor is written
  bool refused_access = false;
  Picoseconds start = 0;
  Picoseconds end = NEVER;
};

struct InjectCheck {
  int stimulus = -1;  // stimulus inject, or -1 for a reply
  int reply_to = -1;  // punt line answered
  int tx = -1;
  bool altered = false;
};

struct FrameState {
  Picoseconds t_rx = -1;
  int rx_lines = 0;
  bool bad = false;
  int status = -1;  // receive counter of a bad frame
  bool garbled = false;  // captured wrong at the pins, so its bytes are unknown
  Range rx_bytes;
  bool rx_frame_sure = true;
  Bytes received;
  int delivered = -1;
  int punted = -1;  // punt line
  bool disrupted = false;
  bool core_disrupted = false;
  bool ecc_loss = false;
  int epoch = INSIDE;
  int k_lo = 0, k_hi = 0, chosen = -1, chosen_hi = -1;
  int high_class = 0;
  bool judged_ok = false;
};

class Judge {
 public:
  Judge(std::ostream& report, bool verbose) : report_(report), verbose_(verbose) {}
  Verdict run(const std::string& stimulus_path, const std::string& trace_path);

 private:
  std::ostream& report_;
  bool verbose_;
  Verdict verdict_;
  int shown_ = 0;
  Stimulus stim_;
  Trace trace_;
  PortMacs macs_;
  std::vector<Table> tables_;
  std::vector<Event> events_;
  std::vector<Picoseconds> starts_, prefix_ends_;
  std::vector<Config> configs_;  // by version
  std::vector<int> version_;     // by k, the state after k events
  std::vector<Window> core_windows_;
  std::vector<std::vector<Window>> port_windows_ = std::vector<std::vector<Window>>(NUM_PORTS);
  std::vector<EccInject> injects_;
  int ecc_budget_[NUM_PORTS] = {};
  Picoseconds ecc_from_[NUM_PORTS] = {NEVER, NEVER, NEVER, NEVER, NEVER, NEVER, NEVER, NEVER};
  int refused_sure_ = 0, refused_maybe_ = 0;
  bool host_times_traced_ = false;
  bool capture_port_[NUM_PORTS] = {};  // the port has frames that may be captured wrong
  int last_reset_event_ = -1;
  Window last_core_window_{NEVER, NEVER};
  std::vector<FrameState> state_;
  std::vector<int> punt_frame_;            // by punt line
  std::vector<InjectContext> inject_contexts_;  // by stimulus inject
  std::vector<InjectCheck> inject_checks_;  // by trace inject line
  std::vector<bool> tx_inject_;            // tx lines that carry an inject
  std::vector<StatusChange> status_changes_;
  bool congested_ = false;                 // some frame may wait on buffer space
  std::unordered_map<long long, std::vector<Outcome>> decisions_;
  std::vector<Range> tallies_ = std::vector<Range>(NUM_TALLIES);
  std::vector<int> tx_epoch_;
  std::unordered_map<std::string, std::vector<int>> by_key_;
  std::unordered_map<std::string, int> by_identity_;
  std::string model_error_;

  void check(bool ok, const std::string& what);
  void check_cuts();
  void build_sequence();
  void place_frames();
  void match_tx();
  void settle_captures();
  void match_punts();
  void match_injects();
  std::string reply_fault(int punt, const Bytes& reply);
  bool answerable(int punt) const;
  int status_at(Picoseconds time) const;
  bool in_core_window(Picoseconds from, Picoseconds to) const;
  void check_injects();
  int altered_inject(int tx) const;
  void judge_cut_frames();
  const std::vector<Outcome>& outcomes(int frame, int version);
  bool consistent(int frame, const Outcome& outcome, bool allow_ecc);
  void judge_port(int port);
  void describe_failure(int frame, int from_k, int to_k);
  void add_contribution(int frame);
  void check_order_and_latency();
  void check_counters();
  void check_reads();

  Picoseconds frame_time(int frame) const {
    return Picoseconds(stim_.frames[frame].bytes.size()) * BYTE_TIME;
  }
  std::string frame_label(int frame) const {
    const StimFrame& f = stim_.frames[frame];
    return "frame " + std::to_string(f.port) + "/" + std::to_string(f.index) + " (line " + std::to_string(f.line) +
           ")";
  }
};

void Judge::check(bool ok, const std::string& what) {
  if (ok) {
    verdict_.passed++;
    if (verbose_) report_ << "pass " << what << "\n";
    return;
  }
  verdict_.failed++;
  if (shown_ < 200) report_ << "FAIL " << what << "\n";
  else if (shown_ == 200) report_ << "FAIL (further failures not shown)\n";
  shown_++;
}

// EVENTS, CONFIGURATION STATES AND WINDOWS
void Judge::build_sequence() {
  for (int port = 0; port < NUM_PORTS; port++) {
    macs_.mac[port] = stim_.port_mac[port];
    bool used = !stim_.port_frames[port].empty();
    for (const NexthopLine& nexthop : stim_.nexthops) used = used || nexthop.port == port;
    if (used) check(stim_.port_mac_given[port], "stimulus: no portmac line for port " + std::to_string(port));
  }

  // Traced host times, when the testbench gives them
  std::vector<TraceHost> traced(stim_.hosts.size(), TraceHost{-1, 0, 0, 0});
  if (!trace_.host_times.empty()) {
    host_times_traced_ = true;
    bool ok = trace_.host_times.size() == stim_.hosts.size();
    for (const TraceHost& host : trace_.host_times) {
      if (host.index < 0 || host.index >= int(traced.size()) || traced[host.index].index >= 0) ok = false;
      else traced[host.index] = host;
    }
    check(ok, "trace: host lines must cover every host operation once (" + std::to_string(trace_.host_times.size()) +
                  " lines for " + std::to_string(stim_.hosts.size()) + " operations)");
  }

  Config config;
  std::vector<Config> by_k{config};
  Table pending[2];
  bool pending_open[2] = {false, false};
  size_t group_events[2] = {size_t(-1), size_t(-1)};
  int snapshot[2] = {-1, -1};
  uint32_t control = 0, port_control = 0;
  bool reset_status = true;  // set by the power-up reset of the core
  inject_contexts_.resize(stim_.injects.size());
  Picoseconds chain_start = 0, chain_duration = 0;
  Picoseconds port_reset_start[NUM_PORTS];
  int open_core_window = -1;
  bool bank_busy[2] = {false, false};  // a bank that may still have frames in flight
  Picoseconds core_access_end = -1;    // last SCK edge of the latest core access, NEVER if unknown
  int table_writes = 0;
  std::vector<int> busy_lines[2];

  auto close_table = [&](int bank) {
    if (pending_open[bank]) {
      tables_.push_back(pending[bank]);
      snapshot[bank] = int(tables_.size()) - 1;
      pending_open[bank] = false;
    }
    if (snapshot[bank] < 0) {
      tables_.push_back(Table{});
      snapshot[bank] = int(tables_.size()) - 1;
    }
  };
  // Table lines that stand together, with no event between them, give a bank's whole contents
  auto open_table = [&](int bank) {
    if (!pending_open[bank] || group_events[bank] != events_.size()) {
      pending[bank] = Table{};
      pending_open[bank] = true;
    }
    group_events[bank] = events_.size();
  };
  auto core_down = [&](Picoseconds start) {
    config.core = Core::Down;
    config.table_valid = false;
    config.punt_control = 0;
    reset_status = true;
    status_changes_.push_back({start, start, true});
    // Control-plane polls meet the reset too
    if (stim_.has_controlplane) refused_maybe_++;
    bank_busy[0] = bank_busy[1] = false;
    for (uint64_t& mac : config.port_mac) mac = 0;
    core_windows_.push_back({start, NEVER});
    open_core_window = int(core_windows_.size()) - 1;
    last_reset_event_ = int(events_.size());
  };

  for (const SeqItem& item : stim_.sequence) {
    switch (item.kind) {
      case SeqKind::Route: {
        const RouteLine& route = stim_.routes[item.index];
        open_table(route.bank);
        check(pending[route.bank].add_route(route.prefix, route.length, route.nexthop),
              "stimulus line " + std::to_string(route.line) + ": prefix given twice in one bank");
        continue;
      }
      case SeqKind::Nexthop: {
        const NexthopLine& line = stim_.nexthops[item.index];
        open_table(line.bank);
        check(pending[line.bank].nexthops.emplace(line.index, NextHop{line.port, line.mac, line.host}).second,
              "stimulus line " + std::to_string(line.line) + ": next hop given twice in one bank");
        continue;
      }
      case SeqKind::Dscp: {
        const DscpLine& line = stim_.dscps[item.index];
        open_table(line.bank);
        pending[line.bank].high_class[line.dscp] = line.high;
        continue;
      }
      case SeqKind::BoardReset:
      case SeqKind::PllUnlock: {
        const TimedReset& reset = stim_.resets[item.index];
        Picoseconds start = std::max(reset.at, events_.empty() ? 0 : events_.back().start);
        if (item.kind == SeqKind::BoardReset) control = 0;
        // An access still in flight when the core goes down may be abandoned and refused
        if (core_access_end >= start) refused_maybe_++;
        core_down(start);
        config.core = Core::Rebuilding;
        events_.push_back({item.kind, item.index, start, start + reset.duration});
        // The host is reset with the board, but keeps running through a PLL unlock
        if (item.kind == SeqKind::BoardReset) {
          chain_start = std::max(chain_start + chain_duration, start + reset.duration);
          chain_duration = 0;
        }
        by_k.push_back(config);
        continue;
      }
      case SeqKind::Host:
        break;
    }

    // Host operation timing: a lower bound from the SPI bit time, or the traced time
    const HostOp& op = stim_.hosts[item.index];
    Picoseconds start = std::max(op.at, chain_start + chain_duration);
    if (op.after_end) start = std::max(start, stim_.end_at);
    Picoseconds end = NEVER;
    const TraceHost& times = traced[op.host_index];
    if (times.index >= 0) {
      start = times.start;
      end = times.end;
    }
    chain_start = start;
    chain_duration = op.kind == HostKind::Write ? 56 * SPI_BIT : op.kind == HostKind::Counter ? 128 * SPI_BIT : 64 * SPI_BIT;
    if (op.kind == HostKind::Inject) {
      // Window burst, descriptor write and status read
      Picoseconds words = Picoseconds(stim_.injects[op.inject].bytes.size() + 3) / 4;
      chain_duration = (24 + 32 * words + 56 + 64) * SPI_BIT;
    }
    events_.push_back({SeqKind::Host, item.index, start, end});

    // Refused accesses
    bool core_access = op.kind == HostKind::Counter || (op.kind != HostKind::WaitReady && op.address >= REG_CORE_FIRST);
    if (core_access && config.core == Core::Down) refused_sure_++;
    else if (core_access && config.core == Core::Rebuilding) refused_maybe_++;
    bool refused = core_access && config.core == Core::Down;
    if (core_access) core_access_end = end >= NEVER ? NEVER : std::max(end, start + chain_duration);
    if (op.kind == HostKind::Inject)
      inject_contexts_[op.inject] = {reset_status, config.core != Core::Up, start, later(start, chain_duration)};

    if (op.kind == HostKind::WaitBank && !refused) {
      int bank = int(op.data);
      if (!(config.table_valid && config.bank == bank)) bank_busy[bank] = false;
    }
    if (op.kind == HostKind::WaitReady && config.core == Core::Rebuilding) {
      config.core = Core::Up;
      if (open_core_window >= 0) core_windows_[open_core_window].end = later(end, PREAMBLE);
      open_core_window = -1;
    }
    if (op.kind == HostKind::Write && !refused) {
      uint32_t data = uint32_t(op.data);
      if (op.address == REG_CONTROL) {
        if ((data & 1) && !(control & 1)) core_down(start);
        if (!(data & 1) && (control & 1)) config.core = Core::Rebuilding;
        control = data;
      } else if (op.address == REG_BANK_CONTROL && (data >> 31)) {
        int bank = data & 1;
        close_table(bank);
        config.table_valid = true;
        config.bank = bank;
        config.table = snapshot[bank];
        bank_busy[bank] = true;
      } else if (op.address == REG_TABLE_WRITE || op.address == REG_ENDPOINT_COUNT_0 ||
                 op.address == REG_ENDPOINT_COUNT_0 + 1) {
        // The host rule of a table change: a bank is written only once the host has
        // seen its in-flight count at zero after it stopped being the active bank.
        int bank = op.address == REG_TABLE_WRITE ? (data >> 16) & 1 : int(op.address - REG_ENDPOINT_COUNT_0);
        table_writes++;
        if (bank_busy[bank] || (config.table_valid && config.bank == bank)) busy_lines[bank].push_back(op.line);
      } else if (op.address >= REG_PORT_MAC_LOW && op.address < REG_PORT_MAC_LOW + 2 * NUM_PORTS) {
        int port = (op.address - REG_PORT_MAC_LOW) / 2;
        bool high = (op.address - REG_PORT_MAC_LOW) & 1;
        uint64_t expect = high ? (macs_.mac[port] >> 32) & 0xFFFF : macs_.mac[port] & 0xFFFFFFFFu;
        check(data == expect, "stimulus line " + std::to_string(op.line) + ": port MAC write differs from portmac " +
                                  std::to_string(port));
        uint64_t& value = config.port_mac[port];
        value = high ? (value & 0xFFFFFFFFull) | uint64_t(data & 0xFFFF) << 32 : (value & ~0xFFFFFFFFull) | data;
      } else if (op.address == REG_PUNT_CONTROL) {
        config.punt_control = data & 0x1F;
      } else if (op.address == REG_HOST_PATH_STATUS && (data & 1)) {
        reset_status = false;
        status_changes_.push_back({start, end >= NEVER ? start + chain_duration : end, false});
      } else if (op.address == REG_PORT_CONTROL) {
        for (int port = 0; port < NUM_PORTS; port++) {
          bool was = (port_control >> port) & 1;
          bool now = (data >> port) & 1;
          if (now && !was) port_reset_start[port] = start;
          if (!now && was) port_windows_[port].push_back({port_reset_start[port], later(end, PORT_RELEASE)});
        }
        port_control = data & 0xFF;
      } else if (op.address == REG_ECC_INJECT && (data >> 31)) {
        // One count per word read, in one counter or the other
        EccInject inject{int(data >> 16) & 7, start, 1, 1, 0};
        int first = data & 0xFF;
        int second = (data >> 8) & 0xFF;
        if (((data >> 30) & 1) && first != second && first / 64 == second / 64) inject = {inject.port, start, 0, 0, 1};
        injects_.push_back(inject);
        ecc_budget_[inject.port] += inject.uncorrectable;
        if (inject.uncorrectable) ecc_from_[inject.port] = std::min(ecc_from_[inject.port], start);
      }
    }
    by_k.push_back(config);
  }
  for (int port = 0; port < NUM_PORTS; port++)
    if ((port_control >> port) & 1) port_windows_[port].push_back({port_reset_start[port], NEVER});
  for (int bank = 0; bank < 2; bank++)
    if (!busy_lines[bank].empty())
      check(false, "stimulus lines " + std::to_string(busy_lines[bank].front()) + " to " +
                       std::to_string(busy_lines[bank].back()) + ": " + std::to_string(busy_lines[bank].size()) +
                       " writes to bank " + std::to_string(bank) + " while frames may be in flight on it (no waitbank " +
                       std::to_string(bank) + " since it was active)");
  if (table_writes > 0 && busy_lines[0].empty() && busy_lines[1].empty())
    check(true, "stimulus: every table write goes to a bank with no frames in flight");

  // Versions: runs of equal configuration share one
  auto same = [](const Config& a, const Config& b) {
    if (a.core != b.core || a.table_valid != b.table_valid || a.table != b.table || a.punt_control != b.punt_control)
      return false;
    for (int port = 0; port < NUM_PORTS; port++)
      if (a.port_mac[port] != b.port_mac[port]) return false;
    return true;
  };
  for (size_t k = 0; k < by_k.size(); k++) {
    if (k == 0 || !same(by_k[k], configs_.back())) configs_.push_back(by_k[k]);
    version_.push_back(int(configs_.size()) - 1);
  }
  Picoseconds running_end = 0;
  for (const Event& event : events_) {
    starts_.push_back(event.start);
    running_end = std::max(running_end, event.end);
    prefix_ends_.push_back(running_end);
  }
  if (!core_windows_.empty()) last_core_window_ = core_windows_.back();
  std::stable_sort(status_changes_.begin(), status_changes_.end(),
                   [](const StatusChange& a, const StatusChange& b) { return a.start < b.start; });
}

// CUT FRAMES
// Only a transmit reset ends a frame before its SFD, and only a PLL unlock
// leaves a TXC runt. Both come with a core reset.
void Judge::check_cuts() {
  for (const TraceCut& cut : trace_.cuts) {
    std::string where = "trace line " + std::to_string(cut.line) + ": port " + std::to_string(cut.port);
    bool inside = false;
    for (const Window& window : core_windows_)
      if (window.start <= cut.t && cut.t <= window.end) inside = true;
    check(inside, where + " cut a frame outside a core reset");
    if (cut.has_frame)
      check(fcs_good(cut.bytes) == cut.fcs_flag_good, where + ": cut frame FCS marked " +
                                                          (cut.fcs_flag_good ? "good" : "bad") +
                                                          " but the bytes say otherwise");
  }
}

// A reading with a good FCS is a frame that the link partner takes as whole.
// It must be exactly the forward of a frame that no other line delivered.
void Judge::judge_cut_frames() {
  std::vector<const TraceCut*> taken(stim_.frames.size(), nullptr);
  for (const TraceCut& cut : trace_.cuts) {
    if (!cut.has_frame || !fcs_good(cut.bytes)) continue;
    std::string where = "cut line " + std::to_string(cut.line) + " on port " + std::to_string(cut.port) + " (" +
                        cut.reading + ")";
    int match = -1;
    auto found = by_key_.find(transmit_key(cut.bytes));
    if (found != by_key_.end())
      for (int frame : found->second) {
        const FrameState& state = state_[frame];
        if (state.t_rx < 0 || match >= 0) continue;
        for (int k = state.k_lo; k <= std::max(state.k_hi, state.k_lo) && match < 0; k++)
          for (const Outcome& outcome : outcomes(frame, version_[k]))
            if (outcome.kind == OutcomeKind::Forward && outcome.egress == cut.port && outcome.bytes == cut.bytes)
              match = frame;
      }
    if (match < 0) {
      std::string what = ": left with a good FCS but is no forwarded frame";
      auto similar = by_identity_.find(identity_key(cut.bytes));
      if (similar != by_identity_.end())
        what = ": an altered or truncated copy of " + frame_label(similar->second) + " with a good FCS";
      check(false, where + what);
      continue;
    }
    if (state_[match].bad) {
      check(false, frame_label(match) + " has an ingress error but left port " + std::to_string(cut.port) +
                       " whole with a good FCS in a cut (" + where + ")");
      continue;
    }
    // Readings of one cut agree where the byte under the runt has equal nibbles
    const TraceCut* earlier = taken[match];
    bool same_cut = earlier && earlier->port == cut.port && earlier->t == cut.t;
    if (state_[match].delivered >= 0 || (earlier && !same_cut)) {
      check(false, where + ": " + frame_label(match) + " delivered twice");
      continue;
    }
    taken[match] = &cut;
    check(true, where + ": " + frame_label(match) + " left whole");
  }
}

// FRAMES: RECEIVE TIMES, STATUS, WINDOWS
void Judge::place_frames() {
  state_.resize(stim_.frames.size());
  for (const TraceRx& rx : trace_.rx) {
    const auto& list = stim_.port_frames[rx.port];
    if (rx.index >= int(list.size())) {
      check(false, "trace line " + std::to_string(rx.line) + ": rx of a frame the stimulus does not have");
      continue;
    }
    FrameState& state = state_[list[rx.index]];
    state.rx_lines++;
    state.t_rx = rx.t;
  }

  // A cut frame stops its port's clock for CUT_STOP
  std::vector<std::vector<Window>> clock_windows(NUM_PORTS);
  for (const ClockStop& stop : stim_.clock_stops)
    clock_windows[stop.port].push_back({stop.at, stop.at + stop.duration + CLOCK_RECOVERY});
  for (size_t f = 0; f < stim_.frames.size(); f++) {
    const StimFrame& frame = stim_.frames[f];
    if (frame.cut < 0 || state_[f].t_rx < 0) continue;
    Picoseconds cut_at = state_[f].t_rx + Picoseconds(frame.cut + 1) * BYTE_TIME;
    clock_windows[frame.port].push_back({cut_at, cut_at + CUT_STOP + CLOCK_RECOVERY});
  }

  for (size_t f = 0; f < stim_.frames.size(); f++) {
    const StimFrame& frame = stim_.frames[f];
    FrameState& state = state_[f];
    int size = int(frame.bytes.size());

    // Ingress status: a cut frame ends with clock loss, else GIANT, PHY_ERROR, RUNT, FCS in that order
    state.received = frame.bytes;
    state.rx_bytes = {size, size};
    if (frame.cut >= 0 && frame.cut < size) {
      state.status = CNT_RX_CLOCK_LOSS;
      state.received.resize(frame.cut + 1);
      state.rx_bytes = {0, frame.cut + 1};
      state.rx_frame_sure = frame.cut >= 64;
    } else if (size > MAX_FRAME) {
      state.status = CNT_RX_GIANT;
      state.received.resize(MAX_FRAME);
      state.rx_bytes = {MAX_FRAME, MAX_FRAME};
    } else if (frame.rxer >= 0 && frame.rxer < size) {
      state.status = CNT_RX_PHY_ERROR;
    } else if (size < MIN_FRAME) {
      state.status = CNT_RX_RUNT;
    } else if (!fcs_good(frame.bytes)) {
      state.status = CNT_RX_FCS;
    }
    state.bad = state.status >= 0;
    if (frame.garble > 0) capture_port_[frame.port] = true;
    if (frame.garble == 2) state.garbled = state.bad = true;
    if (state.t_rx < 0) continue;

    // Which events may have taken effect by the decision
    state.k_lo = int(std::upper_bound(prefix_ends_.begin(), prefix_ends_.end(), state.t_rx - SETTLE) -
                     prefix_ends_.begin());
    state.k_hi = int(std::upper_bound(starts_.begin(), starts_.end(), state.t_rx) - starts_.begin());
    if (state.k_lo > state.k_hi) state.k_lo = state.k_hi;

    // Disruption by resets and clock stops
    Picoseconds rx_end = state.t_rx + frame_time(int(f)) + SETTLE;
    auto overlaps = [](Picoseconds a0, Picoseconds a1, const Window& w) { return a0 <= w.end && w.start <= a1; };
    for (const Window& window : port_windows_[frame.port])
      if (overlaps(state.t_rx, rx_end, window)) state.disrupted = true;
    for (const Window& window : clock_windows[frame.port])
      if (overlaps(state.t_rx, rx_end, window) && !(frame.cut >= 0 && window.start > state.t_rx)) state.disrupted = true;
    Picoseconds lifetime_end = later(rx_end, frame.hold ? NEVER : RESIDENCE);
    for (const Window& window : core_windows_)
      if (overlaps(state.t_rx, lifetime_end, window)) state.disrupted = state.core_disrupted = true;
  }
}

void Judge::match_tx() {
  for (size_t f = 0; f < stim_.frames.size(); f++) {
    by_key_[transmit_key(stim_.frames[f].bytes)].push_back(int(f));
    std::string identity = identity_key(stim_.frames[f].bytes);
    if (!identity.empty()) by_identity_.emplace(identity, int(f));
  }

  Picoseconds reset_start = last_core_window_.start, reset_end = last_core_window_.end;
  for (size_t n = 0; n < trace_.tx.size(); n++) {
    const TraceTx& tx = trace_.tx[n];
    bool good = fcs_good(tx.bytes);
    check(good == tx.fcs_flag_good, "trace line " + std::to_string(tx.line) + ": FCS marked " +
                                        (tx.fcs_flag_good ? "good" : "bad") + " but the bytes say otherwise");
    Picoseconds tx_end = tx.t + Picoseconds(tx.bytes.size()) * BYTE_TIME;
    tx_epoch_.push_back(reset_start >= NEVER ? INSIDE : tx.t > reset_end ? INSIDE : tx_end < reset_start ? OUTSIDE : MAYBE);
    if (!good || tx_inject_[n]) continue;

    auto found = by_key_.find(transmit_key(tx.bytes));
    int frame = -1;
    bool duplicate = false;
    if (found != by_key_.end()) {
      for (int candidate : found->second)
        if (state_[candidate].delivered < 0) {
          frame = candidate;
          break;
        }
      duplicate = frame < 0;
    }
    if (frame < 0) {
      std::string what = duplicate ? ": frame delivered twice" : ": matches no frame of the stimulus";
      auto similar = by_identity_.find(identity_key(tx.bytes));
      if (!duplicate && similar != by_identity_.end())
        what = ": an altered or truncated copy of " + frame_label(similar->second) +
               (state_[similar->second].bad ? ", which has an ingress error," : "") + " with a good FCS";
      int inject = duplicate ? -1 : altered_inject(int(n));
      if (inject >= 0) {
        const Bytes& sent = trace_.injects[inject].bytes;
        std::ostringstream text;
        text << ": an altered copy of inject line " << trace_.injects[inject].line << ":";
        int shown = 0;
        for (size_t b = 0; b < sent.size() && shown < 4; b++)
          if (sent[b] != tx.bytes[b]) {
            char values[64];
            std::snprintf(values, sizeof values, " byte %zu is 0x%02x, expected 0x%02x;", b, tx.bytes[b], sent[b]);
            text << values;
            shown++;
          }
        what = text.str();
        inject_checks_[inject].altered = true;
      }
      check(false, "tx line " + std::to_string(tx.line) + " on port " + std::to_string(tx.port) + what);
      continue;
    }
    state_[frame].delivered = int(n);
    if (state_[frame].punted >= 0)
      check(false, frame_label(frame) + " left port " + std::to_string(tx.port) + " (tx line " +
                       std::to_string(tx.line) + ") and was punted too (punt line " +
                       std::to_string(trace_.punts[state_[frame].punted].line) + ")");
    if (state_[frame].bad)
      check(false, frame_label(frame) + " has an ingress error but left port " + std::to_string(tx.port) +
                       " with a good FCS (tx line " + std::to_string(tx.line) + ")");
  }
}

// A frame that may be captured wrong is judged as captured wrong unless it
// was delivered whole
void Judge::settle_captures() {
  for (size_t f = 0; f < stim_.frames.size(); f++)
    if (stim_.frames[f].garble == 1 && state_[f].delivered < 0 && state_[f].punted < 0)
      state_[f].garbled = state_[f].bad = true;
}

// PUNT LINES
// Each punt line takes the next frame of its ingress with the same bytes, so
// a line that finds its frame only behind the last one taken is out of order.
void Judge::match_punts() {
  punt_frame_.assign(trace_.punts.size(), -1);
  if (!trace_.punts.empty())
    check(stim_.has_controlplane, "trace has " + std::to_string(trace_.punts.size()) +
                                      " punt lines but the stimulus has no controlplane line to read the ring");
  for (int port = 0; port < NUM_PORTS; port++) {
    std::vector<int> lines;
    for (size_t n = 0; n < trace_.punts.size(); n++)
      if (trace_.punts[n].ingress == port) lines.push_back(int(n));
    std::stable_sort(lines.begin(), lines.end(),
                     [this](int a, int b) { return trace_.punts[a].t < trace_.punts[b].t; });
    const std::vector<int>& list = stim_.port_frames[port];
    size_t cursor = 0;
    int previous = -1;
    for (int n : lines) {
      const TracePunt& punt = trace_.punts[n];
      std::string where = "punt line " + std::to_string(punt.line) + " (ingress " + std::to_string(port) + ", " +
                          punt_reason_name(punt.reason) + ")";
      size_t found = list.size();
      for (size_t i = cursor; i < list.size() && found == list.size(); i++)
        if (state_[list[i]].punted < 0 && state_[list[i]].t_rx >= 0 && state_[list[i]].received == punt.bytes)
          found = i;
      if (found < list.size()) {
        int frame = list[found];
        state_[frame].punted = n;
        punt_frame_[n] = frame;
        cursor = found + 1;
        previous = n;
        if (state_[frame].bad)
          check(false, frame_label(frame) + " has an ingress error but was punted (" + where + ")");
        continue;
      }

      int earlier = -1;
      for (size_t i = 0; i < cursor && i < list.size(); i++)
        if (state_[list[i]].received == punt.bytes) earlier = list[i];
      if (earlier >= 0) {
        if (state_[earlier].punted >= 0)
          check(false, where + ": " + frame_label(earlier) + " punted twice (also punt line " +
                           std::to_string(trace_.punts[state_[earlier].punted].line) + ")");
        else
          check(false, where + ": out of order, " + frame_label(earlier) + " was read after " +
                           frame_label(punt_frame_[previous]) + " (punt line " +
                           std::to_string(trace_.punts[previous].line) + ")");
        continue;
      }

      // Nearest frame of the same length, for a readable report
      int nearest = -1;
      size_t nearest_differences = 17;
      for (int frame : list) {
        const Bytes& bytes = state_[frame].received;
        if (bytes.size() != punt.bytes.size() || state_[frame].punted >= 0) continue;
        size_t differences = 0;
        for (size_t b = 0; b < bytes.size(); b++) differences += bytes[b] != punt.bytes[b];
        if (differences < nearest_differences) {
          nearest = frame;
          nearest_differences = differences;
        }
      }
      if (nearest < 0) {
        check(false, where + ": matches no frame received on port " + std::to_string(port));
        continue;
      }
      std::ostringstream text;
      text << where << ": an altered copy of " << frame_label(nearest) << ":";
      const Bytes& expected = state_[nearest].received;
      int shown = 0;
      for (size_t b = 0; b < expected.size() && shown < 4; b++)
        if (expected[b] != punt.bytes[b]) {
          char values[64];
          std::snprintf(values, sizeof values, " byte %zu is 0x%02x, expected 0x%02x;", b, punt.bytes[b], expected[b]);
          text << values;
          shown++;
        }
      check(false, text.str());
    }
  }
}

// A punted ARP request or echo request for a router address, which the
// control plane answers when the stimulus asks it to
bool Judge::answerable(int punt) const {
  const TracePunt& line = trace_.punts[punt];
  const Bytes& bytes = line.bytes;
  auto router = [this](uint32_t address) {
    for (const RouterAddress& entry : stim_.router_addresses)
      if (entry.address == address) return true;
    return false;
  };
  if (bytes.size() < 42) return false;
  uint64_t type = read_be(bytes, OFFSET_TYPE, 2);
  if (line.reason == PUNT_ARP)
    return type == 0x0806 && read_be(bytes, 20, 2) == 1 && router(uint32_t(read_be(bytes, 38, 4)));
  if (line.reason != PUNT_LOCAL || type != 0x0800 || bytes[OFFSET_PROTOCOL] != 1) return false;
  size_t icmp = size_t(OFFSET_IP + 4 * (bytes[OFFSET_IP] & 15));
  size_t total = size_t(read_be(bytes, 16, 2));
  if (total < icmp - OFFSET_IP + 8 || bytes.size() < OFFSET_IP + total + FCS_BYTES) return false;
  return bytes[icmp] == 8 && bytes[icmp + 1] == 0 && router(uint32_t(read_be(bytes, OFFSET_DEST_IP, 4)));
}

// Empty when REPLY answers punt line PUNT; the fields that the host may choose
// freely (IPv4 identification, TTL, options, padding) are not compared
std::string Judge::reply_fault(int punt, const Bytes& reply) {
  const TracePunt& line = trace_.punts[punt];
  const Bytes& request = line.bytes;
  uint64_t own = macs_.mac[line.ingress];
  if (reply.size() < size_t(INJECT_MIN_BYTES)) return "shorter than 60 bytes";
  if (read_be(reply, OFFSET_DA, 6) != read_be(request, OFFSET_SA, 6)) return "destination MAC is not the requester";
  if (read_be(reply, OFFSET_SA, 6) != own) return "source MAC is not PORT_MAC of the ingress port";
  if (line.reason == PUNT_ARP) {
    Bytes expected(42);
    write_be(expected, OFFSET_DA, 6, read_be(request, OFFSET_SA, 6));
    write_be(expected, OFFSET_SA, 6, own);
    write_be(expected, OFFSET_TYPE, 2, 0x0806);
    write_be(expected, 14, 8, 0x0001080006040002ull);
    write_be(expected, 22, 6, own);
    write_be(expected, 28, 4, read_be(request, 38, 4));
    write_be(expected, 32, 6, read_be(request, 22, 6));
    write_be(expected, 38, 4, read_be(request, 28, 4));
    for (size_t b = 0; b < expected.size(); b++)
      if (reply[b] != expected[b]) return "ARP reply byte " + std::to_string(b) + " is wrong";
    return "";
  }

  // Echo reply
  size_t request_ihl = 4 * (request[OFFSET_IP] & 15);
  size_t icmp_length = size_t(read_be(request, 16, 2)) - request_ihl;
  const uint8_t* echo = request.data() + OFFSET_IP + request_ihl;
  if (read_be(reply, OFFSET_TYPE, 2) != 0x0800 || reply[OFFSET_IP] >> 4 != 4) return "not IPv4";
  size_t ihl = 4 * (reply[OFFSET_IP] & 15);
  if (ihl < 20 || reply.size() < OFFSET_IP + ihl + icmp_length) return "too short for the echo data";
  if (ones_sum(reply.data() + OFFSET_IP, ihl) != 0xFFFF) return "bad IPv4 header checksum";
  if (read_be(reply, 16, 2) != ihl + icmp_length) return "IPv4 total length differs from the request's echo data";
  if (reply[OFFSET_PROTOCOL] != 1) return "not ICMP";
  if (read_be(reply, 26, 4) != read_be(request, OFFSET_DEST_IP, 4) ||
      read_be(reply, OFFSET_DEST_IP, 4) != read_be(request, 26, 4))
    return "addresses are not those of the request swapped";
  const uint8_t* answer = reply.data() + OFFSET_IP + ihl;
  if (answer[0] != 0 || answer[1] != 0) return "not an echo reply";
  if (ones_sum(answer, icmp_length) != 0xFFFF) return "bad ICMP checksum";
  if (!std::equal(echo + 4, echo + icmp_length, answer + 4)) return "identifier, sequence or data differ";
  return "";
}

// The reset status bit at TIME: 0 clear, 1 set, 2 either
int Judge::status_at(Picoseconds time) const {
  int value = 1;
  for (const StatusChange& change : status_changes_) {
    if (change.start > time) break;
    value = change.end < time ? (change.set ? 1 : 0) : 2;
  }
  return value;
}

bool Judge::in_core_window(Picoseconds from, Picoseconds to) const {
  for (const Window& window : core_windows_)
    if (from <= window.end && window.start <= to) return true;
  return false;
}

// INJECTS
// Inject lines take the host injects of the stimulus in order; any other line
// must answer a punted request. Accepted injects then take their tx lines.
void Judge::match_injects() {
  for (const StimFrame& frame : stim_.frames) congested_ = congested_ || frame.hold;
  inject_checks_.assign(trace_.injects.size(), InjectCheck{});
  tx_inject_.assign(trace_.tx.size(), false);
  std::vector<int> order(trace_.injects.size());
  for (size_t n = 0; n < order.size(); n++) order[n] = int(n);
  std::stable_sort(order.begin(), order.end(),
                   [this](int a, int b) { return trace_.injects[a].t < trace_.injects[b].t; });

  size_t next = 0;
  std::vector<bool> answered(trace_.punts.size(), false);
  for (int n : order) {
    const TraceInject& line = trace_.injects[n];
    std::string where = "inject line " + std::to_string(line.line);
    if (next < stim_.injects.size()) {
      const InjectLine& wanted = stim_.injects[next];
      if (wanted.port == line.port && wanted.high == line.high && wanted.bytes == line.bytes) {
        inject_checks_[n].stimulus = int(next++);
        continue;
      }
      if (wanted.port == line.port && wanted.high == line.high && wanted.bytes.size() == line.bytes.size()) {
        check(false, where + ": bytes differ from the host inject of stimulus line " + std::to_string(wanted.line));
        inject_checks_[n].stimulus = int(next++);
        continue;
      }
    }

    // Replies of the control plane, on the request's ingress port in the low class
    std::string fault = "no punted request of port " + std::to_string(line.port) + " waits for an answer";
    for (size_t p = 0; p < trace_.punts.size() && stim_.answer && inject_checks_[n].reply_to < 0; p++) {
      if (answered[p] || trace_.punts[p].ingress != line.port || trace_.punts[p].t > line.t || !answerable(int(p)))
        continue;
      std::string reason = line.high ? "in the high class" : reply_fault(int(p), line.bytes);
      if (reason.empty()) {
        answered[p] = true;
        inject_checks_[n].reply_to = int(p);
        check(true, where + " answers punt line " + std::to_string(trace_.punts[p].line));
      } else if (fault.rfind("no punted", 0) == 0) {
        fault = "as the answer to punt line " + std::to_string(trace_.punts[p].line) + ": " + reason;
      }
    }
    if (inject_checks_[n].reply_to < 0)
      check(false, where + " is no host inject of the stimulus (" +
                       (next < stim_.injects.size() ? "next is line " + std::to_string(stim_.injects[next].line)
                                                    : std::string("none left")) +
                       ") and no reply (" + (stim_.answer ? fault : std::string("the control plane does not answer")) +
                       ")");
  }
  for (size_t i = next; i < stim_.injects.size(); i++)
    check(false, "host inject of stimulus line " + std::to_string(stim_.injects[i].line) + " has no inject line");
  if (stim_.answer)
    for (size_t p = 0; p < trace_.punts.size(); p++)
      if (answerable(int(p)) && !answered[p])
        check(false, "punt line " + std::to_string(trace_.punts[p].line) + " asks for a router address but got no reply");

  // Transmitted copies: the inject's bytes and a good FCS
  for (int n : order) {
    const TraceInject& line = trace_.injects[n];
    if (!line.accepted) continue;
    int bad_copy = -1;
    for (size_t t = 0; t < trace_.tx.size() && inject_checks_[n].tx < 0; t++) {
      const TraceTx& tx = trace_.tx[t];
      if (tx_inject_[t] || tx.port != line.port || tx.bytes.size() != line.bytes.size() + FCS_BYTES) continue;
      if (!std::equal(line.bytes.begin(), line.bytes.end(), tx.bytes.begin())) continue;
      if (!fcs_good(tx.bytes)) {
        if (bad_copy < 0) bad_copy = int(t);
        continue;
      }
      tx_inject_[t] = true;
      inject_checks_[n].tx = int(t);
    }
    if (inject_checks_[n].tx < 0 && bad_copy >= 0) {
      const TraceTx& tx = trace_.tx[bad_copy];
      tx_inject_[bad_copy] = true;
      inject_checks_[n].altered = true;
      check(in_core_window(tx.t, tx.t + Picoseconds(tx.bytes.size()) * BYTE_TIME),
            "inject line " + std::to_string(line.line) + " left port " + std::to_string(tx.port) +
                " with a bad FCS outside a core reset (tx line " + std::to_string(tx.line) + ")");
    }
  }
}

// An accepted inject that did not leave, of the tx line's port and length
// and differing from it in a few bytes
int Judge::altered_inject(int tx) const {
  const TraceTx& line = trace_.tx[tx];
  for (size_t n = 0; n < trace_.injects.size(); n++) {
    const TraceInject& inject = trace_.injects[n];
    if (!inject.accepted || inject_checks_[n].tx >= 0 || inject_checks_[n].altered || inject.port != line.port ||
        inject.bytes.size() + FCS_BYTES != line.bytes.size())
      continue;
    size_t differences = 0;
    for (size_t b = 0; b < inject.bytes.size(); b++) differences += inject.bytes[b] != line.bytes[b];
    if (differences <= 16) return int(n);
  }
  return -1;
}

void Judge::check_injects() {
  std::map<std::pair<int, int>, std::pair<Picoseconds, int>> last;  // (port, class) to tx time and inject line
  std::vector<int> order(trace_.injects.size());
  for (size_t n = 0; n < order.size(); n++) order[n] = int(n);
  std::stable_sort(order.begin(), order.end(),
                   [this](int a, int b) { return trace_.injects[a].t < trace_.injects[b].t; });
  for (int n : order) {
    const TraceInject& line = trace_.injects[n];
    const InjectCheck& inject = inject_checks_[n];
    if (inject.stimulus < 0 && inject.reply_to < 0) continue;
    std::string where = "inject line " + std::to_string(line.line);
    if (inject.stimulus >= 0) where += " (stimulus line " + std::to_string(stim_.injects[inject.stimulus].line) + ")";
    int length = int(line.bytes.size());
    bool legal = length >= INJECT_MIN_BYTES && length <= INJECT_MAX_BYTES;

    // Status and access refusals
    int status;
    bool uncertain;
    if (inject.stimulus >= 0) {
      const InjectContext& context = inject_contexts_[inject.stimulus];
      status = context.status_set ? 1 : 0;
      uncertain = context.refused_access || in_core_window(context.start, context.end);
    } else {
      status = status_at(line.t);
      uncertain = in_core_window(line.t - 1 * US, line.t);
    }
    if (!line.accepted) {
      bool reason = !legal || status != 0 || uncertain || congested_;
      check(reason, where + ": refused, but its " + std::to_string(length) +
                        " bytes are legal, the reset status bit is clear and nothing holds the inject ring");
      continue;
    }
    check(legal, where + ": accepted with " + std::to_string(length) + " bytes, outside " +
                     std::to_string(INJECT_MIN_BYTES) + " to " + std::to_string(INJECT_MAX_BYTES));
    check(status != 1 || uncertain, where + ": accepted while the reset status bit was set");

    // Delivery and order per port and class
    if (inject.altered) continue;
    if (inject.tx < 0) {
      bool excused = congested_ || in_core_window(line.t - 1 * US, later(line.t, RESIDENCE));
      check(excused, where + ": accepted, but never left port " + std::to_string(line.port));
      continue;
    }
    const TraceTx& tx = trace_.tx[inject.tx];
    auto group = std::make_pair(line.port, line.high);
    auto found = last.find(group);
    if (found != last.end() && found->second.first > tx.t)
      check(false, "order of injects on port " + std::to_string(line.port) + " class " + std::to_string(line.high) +
                       ": " + where + " left before inject line " + std::to_string(found->second.second));
    else
      check(true, where + " left port " + std::to_string(line.port));
    last[group] = {tx.t, line.line};
  }

  // Router addresses need their host routes
  if (!configs_.empty() && configs_.back().table_valid)
    for (const RouterAddress& router : stim_.router_addresses) {
      const NextHop* nexthop = tables_[configs_.back().table].route(router.address, nullptr);
      check(nexthop && nexthop->host, "stimulus line " + std::to_string(router.line) + ": router address " +
                                          ip_text(router.address) + " has no host route in the active table");
    }
}

// DECISIONS
const std::vector<Outcome>& Judge::outcomes(int frame, int version) {
  long long key = (long long)frame * (long long)configs_.size() + version;
  auto found = decisions_.find(key);
  if (found != decisions_.end()) return found->second;
  std::string error;
  std::vector<Outcome> list =
      decide(state_[frame].received, stim_.frames[frame].port, configs_[version], tables_, macs_, &error);
  if (!error.empty() && model_error_.empty()) model_error_ = frame_label(frame) + ": " + error;
  return decisions_.emplace(key, std::move(list)).first->second;
}

bool Judge::consistent(int frame, const Outcome& outcome, bool allow_ecc) {
  const FrameState& state = state_[frame];
  if (state.bad) return true;
  if (state.delivered >= 0) {
    const TraceTx& tx = trace_.tx[state.delivered];
    return outcome.kind == OutcomeKind::Forward && outcome.egress == tx.port && outcome.bytes == tx.bytes;
  }
  if (state.punted >= 0) return outcome.kind == OutcomeKind::Punt && outcome.reason == trace_.punts[state.punted].reason;
  // A punt that no line shows is left to the punt counters
  if (outcome.kind != OutcomeKind::Forward) return true;
  const StimFrame& f = stim_.frames[frame];
  if (f.hold || state.disrupted) return true;
  if (!allow_ecc) return false;
  return state.ecc_loss || (ecc_budget_[f.port] > 0 && state.t_rx + frame_time(frame) >= ecc_from_[f.port]);
}

void Judge::describe_failure(int frame, int from_k, int to_k) {
  const FrameState& state = state_[frame];
  const StimFrame& f = stim_.frames[frame];
  std::string label = frame_label(frame);

  // A match with a configuration older than one already used by the port
  for (int k = state.k_lo; k < from_k; k++)
    for (const Outcome& outcome : outcomes(frame, version_[k]))
      if (consistent(frame, outcome, true)) {
        check(false, label + " matches only a table older than one an earlier frame of port " +
                         std::to_string(f.port) + " used");
        return;
      }

  std::vector<Outcome> expected;
  for (int k = from_k; k <= to_k; k++)
    if (k == from_k || version_[k] != version_[k - 1])
      for (const Outcome& outcome : outcomes(frame, version_[k])) expected.push_back(outcome);
  std::set<int> reasons, punt_reasons;
  const Outcome* forward = nullptr;
  for (const Outcome& outcome : expected) {
    if (outcome.kind == OutcomeKind::Drop) reasons.insert(outcome.reason);
    if (outcome.kind == OutcomeKind::Punt) punt_reasons.insert(outcome.reason);
    if (outcome.kind == OutcomeKind::Forward && (!forward || (state.delivered >= 0 &&
                                                              outcome.egress == trace_.tx[state.delivered].port)))
      forward = &outcome;
  }

  std::string drops;
  for (int reason : reasons) drops += " " + counter_name(counter_number(f.port, reason));
  std::string punts;
  for (int reason : punt_reasons) punts += std::string(punts.empty() ? "" : " or ") + punt_reason_name(reason);
  if (state.punted >= 0) {
    const TracePunt& punt = trace_.punts[state.punted];
    std::string what = label + " was punted for " + punt_reason_name(punt.reason) + " (punt line " +
                       std::to_string(punt.line) + ")";
    if (!punt_reasons.empty()) check(false, what + ", expected reason " + punts);
    else if (forward) check(false, what + " but must leave port " + std::to_string(forward->egress));
    else check(false, what + " but must be dropped:" + drops);
    return;
  }
  if (state.delivered < 0) {
    check(false, label + " was not delivered; expected on port " + std::to_string(forward ? forward->egress : -1));
    return;
  }
  const TraceTx& tx = trace_.tx[state.delivered];
  std::string where = " (tx line " + std::to_string(tx.line) + ")";
  if (!forward) {
    if (!punt_reasons.empty())
      check(false, label + " left port " + std::to_string(tx.port) + " but must be punted for " + punts + where);
    else
      check(false, label + " left port " + std::to_string(tx.port) + " but must be dropped:" + drops + where);
    return;
  }
  if (forward->egress != tx.port) {
    check(false, label + " left port " + std::to_string(tx.port) + ", expected port " + std::to_string(forward->egress) +
                     where);
    return;
  }
  if (forward->bytes.size() != tx.bytes.size()) {
    check(false, label + " left with " + std::to_string(tx.bytes.size()) + " bytes, expected " +
                     std::to_string(forward->bytes.size()) + where);
    return;
  }
  std::ostringstream text;
  text << label << " rewritten wrongly" << where << ":";
  int shown = 0;
  for (size_t n = 0; n < tx.bytes.size() && shown < 4; n++)
    if (tx.bytes[n] != forward->bytes[n]) {
      char values[64];
      std::snprintf(values, sizeof values, " byte %zu (%s) is 0x%02x, expected 0x%02x;", n,
                    field_name(int(n), int(tx.bytes.size())), tx.bytes[n], forward->bytes[n]);
      text << values;
      shown++;
    }
  check(false, text.str());
}

void Judge::judge_port(int port) {
  const std::vector<int>& list = stim_.port_frames[port];
  int k_min = 0;
  for (int frame : list) {
    FrameState& state = state_[frame];
    std::string label = frame_label(frame);
    if (state.rx_lines != 1) {
      check(false, label + ": " + std::to_string(state.rx_lines) + " rx lines in the trace, expected 1");
      continue;
    }
    int from_k = std::max(k_min, state.k_lo);
    int to_k = std::max(state.k_hi, from_k);
    if (from_k > state.k_hi) to_k = from_k;

    int chosen = -1;
    bool needs_budget = false;
    int last_version = -1;
    for (int k = from_k; k <= to_k && chosen < 0; k++) {
      if (version_[k] == last_version) continue;
      last_version = version_[k];
      bool plain = false, with_budget = false;
      for (const Outcome& outcome : outcomes(frame, version_[k])) {
        if (consistent(frame, outcome, false)) plain = true;
        else if (consistent(frame, outcome, true)) with_budget = true;
      }
      if (plain || with_budget) {
        chosen = k;
        needs_budget = !plain;
      }
    }
    if (chosen < 0) {
      describe_failure(frame, from_k, to_k);
      continue;
    }
    if (needs_budget) {
      ecc_budget_[port]--;
      state.ecc_loss = true;
    }
    state.chosen = chosen;
    state.judged_ok = true;
    k_min = chosen;
    if (state.delivered >= 0)
      for (const Outcome& outcome : outcomes(frame, version_[chosen]))
        if (consistent(frame, outcome, false)) state.high_class = outcome.high_class;
    check(true, label);
  }

  // Latest configuration each frame may have used, for the counter ranges
  int k_max = int(version_.size()) - 1;
  for (auto it = list.rbegin(); it != list.rend(); ++it) {
    FrameState& state = state_[*it];
    if (!state.judged_ok) continue;
    int top = std::max(std::min(state.k_hi, k_max), state.chosen);
    state.chosen_hi = state.chosen;
    for (int k = top; k > state.chosen; k--) {
      bool ok = false;
      for (const Outcome& outcome : outcomes(*it, version_[k]))
        ok = ok || consistent(*it, outcome, state.ecc_loss || ecc_budget_[port] > 0);
      if (ok) {
        state.chosen_hi = k;
        break;
      }
    }
    k_max = state.chosen_hi;
  }
}

// COUNTER CONTRIBUTIONS
void Judge::add_contribution(int frame) {
  const FrameState& state = state_[frame];
  const StimFrame& f = stim_.frames[frame];
  int port = f.port;
  int64_t size = int64_t(f.bytes.size());
  auto at = [port](int kind) { return counter_number(port, kind); };

  bool ecc_allowed = state.ecc_loss || ecc_budget_[port] > 0;
  std::vector<Outcome> possible;
  for (int k = state.chosen; k <= state.chosen_hi; k++)
    for (const Outcome& outcome : outcomes(frame, version_[k]))
      if (consistent(frame, outcome, ecc_allowed) &&
          std::find(possible.begin(), possible.end(), outcome) == possible.end())
        possible.push_back(outcome);

  std::set<int> egresses;
  std::set<int> reasons;
  bool punts = false;
  for (const Outcome& outcome : possible) {
    if (outcome.kind == OutcomeKind::Forward) egresses.insert(outcome.egress);
    if (outcome.kind == OutcomeKind::Drop) reasons.insert(outcome.reason);
    if (outcome.kind == OutcomeKind::Punt) punts = true;
  }
  // One of the punt counters, with the sum of the four
  auto punt_counted = [&](Alternative base, int kind) {
    put(base, at(kind), 1);
    put(base, SUM_PUNT + port, 1);
    return base;
  };
  auto any_punt_count = [&](Alternative& alternative) {
    for (int kind : PUNT_KINDS) put(alternative, at(kind), 0, 1);
    put(alternative, SUM_PUNT + port, 0, 1);
  };
  Alternative wildcard;
  for (int kind : {CNT_RX_FRAMES, CNT_FORWARDED, CNT_RX_ABORT, CNT_RX_CLOCK_LOSS, CNT_RX_OVERFLOW, CNT_DROP_SHORT})
    put(wildcard, at(kind), 0, 1);
  if (state.core_disrupted) {
    put(wildcard, at(CNT_DROP_NO_BUFFER), 0, 1);
    put(wildcard, SUM_CONGESTION, 0, 1);
  }
  put(wildcard, at(CNT_RX_BYTES), 0, size);
  for (int reason : reasons) put(wildcard, at(reason), 0, 1);
  if (punts) any_punt_count(wildcard);
  for (int egress : egresses) {
    for (int kind : {CNT_TX_BAD_ENDED, CNT_TX_UNDERRUN})
      put(wildcard, counter_number(egress, kind), 0, 1);
    put(wildcard, SUM_BAD_ENDINGS + egress, 0, 1);
  }

  std::vector<Alternative> alternatives;
  Alternative received;
  put(received, at(CNT_RX_FRAMES), state.rx_frame_sure ? 1 : 0, 1);
  put(received, at(CNT_RX_BYTES), state.rx_bytes.lo, state.rx_bytes.hi);
  Alternative no_buffer;
  put(no_buffer, at(CNT_RX_FRAMES), 1);
  put(no_buffer, at(CNT_RX_BYTES), state.rx_bytes.lo, state.rx_bytes.hi);
  put(no_buffer, at(CNT_DROP_NO_BUFFER), 1);
  put(no_buffer, SUM_CONGESTION, 1);

  if (state.garbled) {
    // Any receive outcome and any forward, but at most one capture count
    Alternative alternative;
    put(alternative, at(CNT_RX_FRAMES), 0, 1);
    put(alternative, at(CNT_RX_BYTES), 0, size + 2);
    for (int kind : CAPTURE_KINDS) put(alternative, at(kind), 0, 1);
    put(alternative, SUM_CAPTURE + port, f.counted ? 1 : 0, 1);
    for (int kind = CNT_DROP_DA; kind <= CNT_FORWARDED; kind++) put(alternative, at(kind), 0, 1);
    bool punt_enabled = false;
    for (int k = state.chosen; k <= state.chosen_hi; k++) punt_enabled = punt_enabled || configs_[version_[k]].punt_control;
    if (punt_enabled) any_punt_count(alternative);
    for (int egress = 0; egress < NUM_PORTS; egress++) {
      for (int kind : {CNT_TX_BAD_ENDED, CNT_TX_UNDERRUN}) put(alternative, counter_number(egress, kind), 0, 1);
      put(alternative, SUM_BAD_ENDINGS + egress, 0, 1);
    }
    alternatives.push_back(alternative);
  } else if (state.bad) {
    // Ingress status counter, then what the engine and egress did with the frame
    Alternative with_status = received;
    put(with_status, at(state.status), state.status != CNT_RX_CLOCK_LOSS || state.rx_frame_sure ? 1 : 0, 1);
    std::vector<Alternative> status_alternatives{with_status};
    std::vector<Alternative> engine;
    for (const Outcome& outcome : possible) {
      if (outcome.kind == OutcomeKind::Drop) {
        Alternative alternative;
        put(alternative, at(outcome.reason), 1);
        engine.push_back(alternative);
      } else if (outcome.kind == OutcomeKind::Punt) {
        // A bad frame is withdrawn from the ring unless it never got there
        for (int kind : {CNT_PUNT_WITHDRAWN, CNT_PUNT_POLICED, CNT_PUNT_FULL})
          engine.push_back(punt_counted(Alternative{}, kind));
      } else if (outcome.kind == OutcomeKind::Forward) {
        for (int ending : {CNT_TX_BAD_ENDED, CNT_TX_UNDERRUN}) {
          Alternative alternative;
          put(alternative, at(CNT_FORWARDED), 1);
          put(alternative, counter_number(outcome.egress, ending), 1);
          put(alternative, SUM_BAD_ENDINGS + outcome.egress, 1);
          engine.push_back(alternative);
        }
      } else {
        engine.push_back(Alternative{});
        engine.push_back(wildcard);
      }
    }
    if (engine.empty()) engine.push_back(Alternative{});
    alternatives = combine(status_alternatives, engine);
    if (f.hold) alternatives.push_back(no_buffer);
    if (state.disrupted) {
      alternatives.push_back(Alternative{});
      alternatives.push_back(wildcard);
    }
  } else if (state.delivered >= 0) {
    Alternative alternative = received;
    put(alternative, at(CNT_FORWARDED), 1);
    alternatives.push_back(alternative);
  } else if (state.punted >= 0) {
    alternatives.push_back(punt_counted(received, CNT_PUNTED));
  } else {
    for (const Outcome& outcome : possible) {
      if (outcome.kind == OutcomeKind::Punt) {
        // Without a reader a punted frame stays in the ring
        alternatives.push_back(punt_counted(received, CNT_PUNT_POLICED));
        alternatives.push_back(punt_counted(received, CNT_PUNT_FULL));
        if (!stim_.has_controlplane) alternatives.push_back(punt_counted(received, CNT_PUNTED));
        if (f.hold) alternatives.push_back(no_buffer);
      } else if (outcome.kind == OutcomeKind::Drop) {
        Alternative alternative = received;
        put(alternative, at(outcome.reason), 1);
        alternatives.push_back(alternative);
        if (f.hold) alternatives.push_back(no_buffer);
      } else if (outcome.kind == OutcomeKind::Forward) {
        if (f.hold) {
          alternatives.push_back(no_buffer);
          Alternative alternative = received;
          put(alternative, at(CNT_FORWARDED), 1);
          put(alternative, counter_number(outcome.egress, CNT_DROP_QUEUE_LIMIT), 1);
          put(alternative, SUM_CONGESTION, 1);
          alternatives.push_back(alternative);
        }
        if (ecc_allowed && state.t_rx + frame_time(frame) >= ecc_from_[port]) {
          Alternative alternative = received;
          put(alternative, at(CNT_FORWARDED), 1);
          put(alternative, counter_number(outcome.egress, CNT_TX_ECC), 1);
          alternatives.push_back(alternative);
        }
      }
    }
    bool lost = std::any_of(possible.begin(), possible.end(),
                            [](const Outcome& outcome) { return outcome.kind == OutcomeKind::Lost; });
    if (alternatives.empty() && !state.disrupted && !lost)
      check(false, "model: " + frame_label(frame) + " is missing but no outcome allows it");
    if (state.disrupted || lost) {
      alternatives.push_back(Alternative{});
      alternatives.push_back(wildcard);
    }
  }

  // Capture sum of each alternative that does not set it
  for (Alternative& alternative : alternatives) {
    if (alternative.count(SUM_CAPTURE + port)) continue;
    Range sum;
    for (int kind : CAPTURE_KINDS) {
      auto found = alternative.find(at(kind));
      if (found == alternative.end()) continue;
      sum.lo += found->second.lo;
      sum.hi += found->second.hi;
    }
    if (sum.hi > 0) put(alternative, SUM_CAPTURE + port, sum.lo, sum.hi);
  }

  // Lower and upper bounds over the alternatives
  std::map<int, Range> bounds;
  std::set<int> touched;
  for (const Alternative& alternative : alternatives)
    for (const auto& entry : alternative) touched.insert(entry.first);
  for (int tally : touched) {
    int64_t lo = INT64_MAX, hi = 0;
    for (const Alternative& alternative : alternatives) {
      auto found = alternative.find(tally);
      Range range = found == alternative.end() ? Range{} : found->second;
      lo = std::min(lo, range.lo);
      hi = std::max(hi, range.hi);
    }
    if (state.epoch == MAYBE) lo = 0;
    if (state.epoch == OUTSIDE) lo = hi = 0;
    tallies_[tally].lo += lo;
    tallies_[tally].hi += hi;
  }
}

// ORDER AND LATENCY
void Judge::check_order_and_latency() {
  for (int egress = 0; egress < NUM_PORTS; egress++) {
    std::vector<std::pair<Picoseconds, int>> sent;
    for (size_t f = 0; f < state_.size(); f++)
      if (state_[f].judged_ok && state_[f].delivered >= 0 && trace_.tx[state_[f].delivered].port == egress)
        sent.push_back({trace_.tx[state_[f].delivered].t, int(f)});
    std::sort(sent.begin(), sent.end());
    std::map<std::pair<int, int>, int> last;  // (ingress, class) to frame
    std::map<std::pair<int, int>, bool> in_order;
    for (const auto& [time, frame] : sent) {
      auto group = std::make_pair(stim_.frames[frame].port, state_[frame].high_class);
      auto found = last.find(group);
      if (found != last.end() && stim_.frames[found->second].index > stim_.frames[frame].index) {
        if (in_order[group])
          check(false, "order on port " + std::to_string(egress) + ": " + frame_label(frame) + " left after " +
                           frame_label(found->second) + " (ingress " + std::to_string(group.first) + ", class " +
                           std::to_string(group.second) + ")");
        in_order[group] = false;
      } else if (found == last.end()) {
        in_order[group] = true;
      }
      last[group] = frame;
    }
    for (const auto& [group, ok] : in_order)
      if (ok)
        check(true, "order on port " + std::to_string(egress) + " from port " + std::to_string(group.first));
  }

  Picoseconds worst = 0;
  Picoseconds total = 0;
  int measured = 0;
  for (size_t f = 0; f < state_.size(); f++) {
    const StimFrame& frame = stim_.frames[f];
    if (!frame.lat || state_[f].t_rx < 0) continue;
    const FrameState& state = state_[f];
    if (state.delivered < 0) {
      check(false, frame_label(int(f)) + " is flagged lat but was not delivered");
      continue;
    }
    Picoseconds latency = trace_.tx[state.delivered].t - state.t_rx;
    check(latency <= LATENCY_LIMIT, frame_label(int(f)) + " first-byte latency " + std::to_string(latency / NS) +
                                        " ns, limit " + std::to_string(LATENCY_LIMIT / NS) + " ns");
    worst = std::max(worst, latency);
    total += latency;
    measured++;
  }
  if (measured > 0)
    report_ << "latency: " << measured << " frames flagged lat, worst " << worst / NS << " ns, mean "
            << total / measured / NS << " ns\n";
}

// COUNTERS
void Judge::check_counters() {
  // Counter values read after the end and after the last core reset
  std::map<int, uint64_t> final_values;
  std::vector<std::pair<int, uint64_t>> early_values;
  size_t next = 0;
  for (size_t e = 0; e < events_.size(); e++) {
    if (events_[e].kind != SeqKind::Host) continue;
    const HostOp& op = stim_.hosts[events_[e].index];
    if (op.kind != HostKind::Counter) continue;
    if (next >= trace_.counters.size()) break;
    const TraceRead& read = trace_.counters[next++];
    if (read.address != op.data) continue;
    bool after_reset = last_reset_event_ < 0 || int(e) > last_reset_event_;
    if (op.after_end && after_reset) final_values[int(op.data)] = read.value;
    else if (after_reset) early_values.push_back({int(op.data), read.value});
  }

  // Frame contributions
  Picoseconds reset_start = last_core_window_.start, reset_end = last_core_window_.end;
  for (size_t f = 0; f < state_.size(); f++) {
    FrameState& state = state_[f];
    if (!state.judged_ok) continue;
    if (reset_start < NEVER) {
      Picoseconds finish = state.delivered >= 0 ? trace_.tx[state.delivered].t + frame_time(int(f))
                           : state.punted >= 0 ? trace_.punts[state.punted].t
                           : later(state.t_rx + frame_time(int(f)), stim_.frames[f].hold ? NEVER : RESIDENCE);
      state.epoch = state.t_rx > reset_end ? INSIDE : finish < reset_start ? OUTSIDE : MAYBE;
    }
    add_contribution(int(f));
  }

  // ECC injections
  for (const EccInject& inject : injects_) {
    int epoch = reset_start >= NEVER || inject.start > reset_end ? INSIDE : MAYBE;
    bool sure = epoch == INSIDE;
    bool any = false;
    for (int frame : stim_.port_frames[inject.port]) {
      const FrameState& state = state_[frame];
      if (state.t_rx < 0 || state.t_rx + frame_time(frame) < inject.start) continue;
      any = true;
      bool forwarded = state.judged_ok && !state.bad && !state.disrupted &&
                       (state.delivered >= 0 || state.ecc_loss);
      sure = sure && forwarded;
    }
    sure = sure && any;
    tallies_[CNT_ECC_CORRECTED].lo += sure ? inject.corrected_lo : 0;
    tallies_[CNT_ECC_CORRECTED].hi += inject.corrected_hi;
    tallies_[CNT_ECC_UNCORRECTABLE].lo += sure ? inject.uncorrectable : 0;
    tallies_[CNT_ECC_UNCORRECTABLE].hi += inject.uncorrectable;
  }

  // Injects: accepted ones count on their egress port when the crossbar takes them
  for (size_t n = 0; n < trace_.injects.size(); n++) {
    const TraceInject& line = trace_.injects[n];
    const InjectCheck& inject = inject_checks_[n];
    if (inject.stimulus < 0 && inject.reply_to < 0) continue;
    Picoseconds finish = inject.tx >= 0 ? trace_.tx[inject.tx].t : later(line.t, RESIDENCE);
    int epoch = reset_start >= NEVER || line.t > reset_end ? INSIDE : finish < reset_start ? OUTSIDE : MAYBE;
    bool access_refused = inject.stimulus >= 0 && inject_contexts_[inject.stimulus].refused_access;
    int64_t lo = epoch == INSIDE ? 1 : 0;
    int64_t hi = epoch == OUTSIDE ? 0 : 1;
    if (!line.accepted) {
      tallies_[CNT_INJECT_REFUSED + line.port].lo += access_refused ? 0 : lo;
      tallies_[CNT_INJECT_REFUSED + line.port].hi += hi;
      continue;
    }
    bool sent = inject.tx >= 0 || inject.altered;
    tallies_[CNT_INJECTED + line.port].lo += sent ? lo : 0;
    tallies_[CNT_INJECTED + line.port].hi += hi;
    if (!sent) {
      tallies_[counter_number(line.port, CNT_DROP_QUEUE_LIMIT)].hi += hi;
      tallies_[SUM_CONGESTION].hi += hi;
    }
  }

  // Receive clock stops: each one declared lost counts once on its port
  for (const ClockStop& stop : stim_.clock_stops) {
    int64_t lo = stop.duration > LOSS_SURE ? 1 : 0;
    int64_t hi = stop.duration >= LOSS_NEVER ? 1 : 0;
    if (reset_start < NEVER && stop.at <= reset_end) {
      lo = 0;
      if (stop.at + stop.duration < reset_start) hi = 0;
    }
    tallies_[counter_number(stop.port, CNT_RX_CLOCK_LOSS)].lo += lo;
    tallies_[counter_number(stop.port, CNT_RX_CLOCK_LOSS)].hi += hi;
  }

  // The PHY models send every frame with a whole preamble and its SFD, and a
  // reset or clock stop leaves the MAC waiting for the line to go idle, so
  // the preamble and SFD error counters keep a tally of zero on every port.

  // Transmit counters come from the trace itself
  Range tx_frames[NUM_PORTS], tx_bytes[NUM_PORTS], bad_lines[NUM_PORTS];
  for (size_t n = 0; n < trace_.tx.size(); n++) {
    const TraceTx& tx = trace_.tx[n];
    int64_t sure = tx_epoch_[n] == INSIDE ? 1 : 0;
    int64_t maybe = tx_epoch_[n] == OUTSIDE ? 0 : 1;
    Range* range = fcs_good(tx.bytes) ? &tx_frames[tx.port] : &bad_lines[tx.port];
    range->lo += sure;
    range->hi += maybe;
    if (fcs_good(tx.bytes)) {
      tx_bytes[tx.port].lo += sure * int64_t(tx.bytes.size());
      tx_bytes[tx.port].hi += maybe * int64_t(tx.bytes.size());
    }
  }
  for (int port = 0; port < NUM_PORTS; port++) {
    tallies_[counter_number(port, CNT_TX_FRAMES)] = tx_frames[port];
    tallies_[counter_number(port, CNT_TX_BYTES)] = tx_bytes[port];
  }

  // Single counters
  auto required = [](int number) {
    if (number >= NUM_COUNTERS) return false;
    if (number == CNT_ECC_CORRECTED || number == CNT_ECC_UNCORRECTABLE) return true;
    int kind = number % PORT_COUNTERS;
    if (number >= CNT_INJECTED) return true;
    return (kind >= CNT_RX_FCS && kind <= CNT_RX_CLOCK_LOSS) ||
           (kind >= CNT_DROP_NO_BUFFER && kind <= CNT_DROP_SHORT) || kind == CNT_DROP_QUEUE_LIMIT ||
           kind == CNT_TX_ECC || kind == CNT_RX_PREAMBLE_ERROR || kind == CNT_RX_SFD_ERROR || kind == CNT_PUNTED ||
           kind == CNT_PUNT_POLICED || kind == CNT_PUNT_FULL || kind == CNT_PUNT_WITHDRAWN;
  };
  auto value_of = [&](int number, bool& missing) -> int64_t {
    auto found = final_values.find(number);
    if (found != final_values.end()) return int64_t(found->second);
    if (tallies_[number].hi > 0) missing = true;
    return 0;
  };
  for (int number = 0; number < NUM_COUNTERS; number++) {
    int kind = number % PORT_COUNTERS;
    bool real = number >= NUM_PORTS * PORT_COUNTERS || port_counter_used(kind);
    auto found = final_values.find(number);
    if (!real) {
      if (found != final_values.end())
        check(found->second == 0, "counter " + counter_name(number) + " is reserved but read " +
                                      std::to_string(found->second) + ", expected 0");
      continue;
    }
    const Range& range = tallies_[number];
    if (found == final_values.end()) {
      if (required(number) && range.lo > 0)
        check(false, "counter " + counter_name(number) + " must be read after the end (expected at least " +
                         std::to_string(range.lo) + ")");
      continue;
    }
    int64_t value = int64_t(found->second);
    std::string expect = range.lo == range.hi ? std::to_string(range.lo)
                                              : std::to_string(range.lo) + " to " + std::to_string(range.hi);
    check(value >= range.lo && value <= range.hi,
          "counter " + counter_name(number) + " is " + std::to_string(value) + ", expected " + expect);
  }
  for (const auto& [number, value] : early_values) {
    auto found = final_values.find(number);
    if (found != final_values.end())
      check(value <= found->second, "counter " + counter_name(number) + " read " + std::to_string(value) +
                                        " before the end, more than its final " + std::to_string(found->second));
  }

  // Sums: congestion drops over all ports, bad endings per egress port
  struct Sum {
    int tally;
    std::vector<int> numbers;
  };
  std::vector<Sum> sums;
  Sum congestion{SUM_CONGESTION, {}};
  for (int port = 0; port < NUM_PORTS; port++) {
    for (int kind : {CNT_DROP_NO_BUFFER, CNT_DROP_QUEUE_LIMIT})
      congestion.numbers.push_back(counter_number(port, kind));
    sums.push_back({SUM_BAD_ENDINGS + port,
                    {counter_number(port, CNT_TX_BAD_ENDED), counter_number(port, CNT_TX_UNDERRUN)}});
  }
  sums.insert(sums.begin(), congestion);
  for (int port = 0; port < NUM_PORTS; port++) {
    if (!capture_port_[port]) continue;
    Sum capture{SUM_CAPTURE + port, {}};
    for (int kind : CAPTURE_KINDS) capture.numbers.push_back(counter_number(port, kind));
    sums.push_back(capture);
  }
  for (int port = 0; port < NUM_PORTS; port++) {
    Sum punted{SUM_PUNT + port, {}};
    for (int kind : PUNT_KINDS) punted.numbers.push_back(counter_number(port, kind));
    sums.push_back(punted);
  }
  for (const Sum& sum : sums) {
    const Range& range = tallies_[sum.tally];
    bool any_read = false, missing = false;
    int64_t total = 0;
    for (int number : sum.numbers) {
      any_read = any_read || final_values.count(number);
      total += value_of(number, missing);
    }
    if (range.hi == 0 && !any_read) continue;
    if (missing) {
      check(false, "the " + counter_name(sum.tally) + " needs every member that may be nonzero read after the end");
      continue;
    }
    check(total >= range.lo && total <= range.hi, "the " + counter_name(sum.tally) + " is " + std::to_string(total) +
                                                      ", expected " + std::to_string(range.lo) + " to " +
                                                      std::to_string(range.hi));
  }

  // Counter identities of the specification, where every term was read. A
  // host path counter that no event can have moved may stay unread.
  auto term = [&](int number, bool& complete) -> uint64_t {
    auto found = final_values.find(number);
    if (found != final_values.end()) return found->second;
    bool host_path = number >= CNT_INJECTED || std::find(std::begin(PUNT_KINDS), std::end(PUNT_KINDS),
                                                         number % PORT_COUNTERS) != std::end(PUNT_KINDS);
    if (!host_path || tallies_[number].hi > 0) complete = false;
    return 0;
  };
  for (int port = 0; port < NUM_PORTS; port++) {
    std::vector<int> terms = {CNT_DROP_NO_BUFFER, CNT_FORWARDED};
    for (int kind = CNT_DROP_DA; kind <= CNT_DROP_SHORT; kind++) terms.push_back(kind);
    for (int kind : PUNT_KINDS) terms.push_back(kind);
    bool complete = final_values.count(counter_number(port, CNT_RX_FRAMES));
    uint64_t total = 0;
    for (int kind : terms) total += term(counter_number(port, kind), complete);
    if (complete)
      check(total == final_values[counter_number(port, CNT_RX_FRAMES)],
            "identity: port " + std::to_string(port) + " RX_FRAMES is " +
                std::to_string(final_values[counter_number(port, CNT_RX_FRAMES)]) +
                ", NO_BUFFER, the engine drops, FORWARDED and the punt counters add up to " + std::to_string(total));
  }
  {
    bool complete = true;
    uint64_t forwarded = 0, outcomes = 0;
    for (int port = 0; port < NUM_PORTS && complete; port++) {
      auto found = final_values.find(counter_number(port, CNT_FORWARDED));
      complete = found != final_values.end();
      if (complete) forwarded += found->second;
      forwarded += term(CNT_INJECTED + port, complete);
      for (int kind : {CNT_DROP_QUEUE_LIMIT, CNT_TX_FRAMES, CNT_TX_UNDERRUN, CNT_TX_BAD_ENDED, CNT_TX_ECC}) {
        auto value = final_values.find(counter_number(port, kind));
        complete = complete && value != final_values.end();
        if (complete) outcomes += value->second;
      }
    }
    if (complete)
      check(forwarded == outcomes, "identity: FORWARDED and INJECTED over ports is " + std::to_string(forwarded) +
                                       ", the egress drops and transmit outcomes add up to " +
                                       std::to_string(outcomes));
  }

  // Frames that left with a bad FCS against the transmit counters
  for (int port = 0; port < NUM_PORTS; port++) {
    bool missing = false, any_read = false;
    int64_t ended = 0;
    for (int kind : {CNT_TX_BAD_ENDED, CNT_TX_UNDERRUN}) {
      any_read = any_read || final_values.count(counter_number(port, kind));
      ended += value_of(counter_number(port, kind), missing);
    }
    int64_t ecc = value_of(counter_number(port, CNT_TX_ECC), missing);
    if (bad_lines[port].hi == 0 && !any_read) continue;
    if (missing || !any_read) {
      check(false, "port " + std::to_string(port) + " sent frames with a bad FCS; TX_BAD_ENDED and TX_UNDERRUN " +
                       "must be read after the end");
      continue;
    }
    check(ended <= bad_lines[port].hi && ended + ecc >= bad_lines[port].lo,
          "port " + std::to_string(port) + " sent " + std::to_string(bad_lines[port].lo) + " to " +
              std::to_string(bad_lines[port].hi) + " frames with a bad FCS, its counters give " +
              std::to_string(ended) + " (and " + std::to_string(ecc) + " ECC)");
  }
}

// HOST READS, CHUNK ACCOUNTING, REFUSED ACCESSES
void Judge::check_reads() {
  std::vector<const HostOp*> reads, counters;
  for (const HostOp& op : stim_.hosts) {
    if (op.kind == HostKind::Read) reads.push_back(&op);
    if (op.kind == HostKind::Counter) counters.push_back(&op);
  }
  check(reads.size() == trace_.reads.size(), "trace has " + std::to_string(trace_.reads.size()) +
                                                  " read lines for " + std::to_string(reads.size()) + " host reads");
  check(counters.size() == trace_.counters.size(), "trace has " + std::to_string(trace_.counters.size()) +
                                                        " counter lines for " + std::to_string(counters.size()) +
                                                        " counter reads");
  const HostOp* last_free = nullptr;
  uint64_t last_free_value = 0;
  for (size_t n = 0; n < reads.size() && n < trace_.reads.size(); n++) {
    const HostOp& op = *reads[n];
    const TraceRead& read = trace_.reads[n];
    std::string where = "read of 0x" + [](uint32_t a) {
      char text[16];
      std::snprintf(text, sizeof text, "%04x", a);
      return std::string(text);
    }(op.address) + " (line " + std::to_string(op.line) + ")";
    if (read.address != op.address) {
      check(false, where + ": the trace answers another address (trace line " + std::to_string(read.line) + ")");
      continue;
    }
    auto hex = [](uint64_t value) {
      char text[24];
      std::snprintf(text, sizeof text, "0x%llx", (unsigned long long)value);
      return std::string(text);
    };
    if (!op.expect_any)
      check(read.value == op.data, where + " returned " + hex(read.value) + ", expected " + hex(op.data));
    if (op.address == REG_FREE_COUNT && op.after_end) {
      last_free = &op;
      last_free_value = read.value;
    }
  }
  for (size_t n = 0; n < counters.size() && n < trace_.counters.size(); n++)
    if (trace_.counters[n].address != counters[n]->data)
      check(false, "counter read at line " + std::to_string(counters[n]->line) +
                       ": the trace answers another counter (trace line " + std::to_string(trace_.counters[n].line) +
                       ")");

  if (!last_free) check(false, "chunk accounting: no FREE_COUNT read after the end");
  else
    check(last_free_value == NUM_CHUNKS,
          "chunk accounting: FREE_COUNT after the drain is " + std::to_string(last_free_value) + ", expected " +
              std::to_string(NUM_CHUNKS));

  if (refused_sure_ > 0)
    check(trace_.refused > 0, "refused accesses: " + std::to_string(refused_sure_) +
                                  " core accesses while the core was held in reset, but no refused line");
  else if (refused_maybe_ == 0)
    check(trace_.refused == 0, "refused accesses: " + std::to_string(trace_.refused) +
                                   " refused lines, but no access could be refused");
}

Verdict Judge::run(const std::string& stimulus_path, const std::string& trace_path) {
  std::vector<LineError> errors;
  bool have_stimulus = read_stimulus(stimulus_path, stim_, errors);
  bool have_trace = read_trace(trace_path, trace_, errors);
  for (const LineError& error : errors)
    check(false, "unparsed line " + error.file + ":" + std::to_string(error.line) + ": " + error.reason + ": " +
                     error.text);
  if (!have_stimulus || !have_trace) return verdict_;
  if (errors.empty()) check(true, "every line parsed");
  report_ << "judge: case " << stim_.case_name << " seed " << stim_.seed << ", " << stim_.frames.size()
          << " frames, " << trace_.tx.size() << " transmitted\n";

  // Trace health
  check(trace_.has_done, "trace: no done line");
  check(trace_.has_collisions, "trace: no collisions line");
  if (trace_.has_collisions)
    check(trace_.collisions == 0, "trace: " + std::to_string(trace_.collisions) + " block RAM collisions");
  for (const std::string& error : trace_.errors) check(false, "trace error: " + error);
  check(stim_.has_end, "stimulus: no end line");

  build_sequence();
  check_cuts();
  if (!host_times_traced_ && !events_.empty())
    report_ << "note: the trace has no host times; configuration changes are bounded from below only\n";
  place_frames();
  match_punts();
  match_injects();
  match_tx();
  settle_captures();
  for (int port = 0; port < NUM_PORTS; port++) judge_port(port);
  judge_cut_frames();
  check(model_error_.empty(), "model: " + model_error_);
  check_order_and_latency();
  check_injects();
  check_counters();
  check_reads();
  return verdict_;
}

}  // namespace

Verdict judge_case(const std::string& stimulus_path, const std::string& trace_path, std::ostream& report,
                   bool verbose) {
  Judge judge(report, verbose);
  return judge.run(stimulus_path, trace_path);
}
