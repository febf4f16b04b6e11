#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "packet.hpp"

using Picoseconds = int64_t;
constexpr Picoseconds NEVER = INT64_MAX / 4;
constexpr int NUM_PORTS = 8;

struct LineError {
  std::string file;
  int line;
  std::string text;
  std::string reason;
};

// STIMULUS
struct StimFrame {
  int port = 0;
  int index = 0;
  Picoseconds at = 0;
  bool lat = false;
  bool hold = false;
  int rxer = -1;
  int cut = -1;
  int skew = 0;          // ps, data later than RXC at the PHY model
  int garble = 0;        // 0 captured whole, 1 may be captured wrong, 2 is captured wrong
  bool counted = false;  // a frame captured wrong is counted once among the capture counters
  Bytes bytes;
  int line = 0;
};

enum class HostKind { Write, Read, WaitReady, Counter, WaitBank, WaitDelay, RxCentre, Inject };

struct HostOp {
  HostKind kind = HostKind::Write;
  Picoseconds at = 0;
  uint32_t address = 0;
  uint64_t data = 0;  // write data, read expectation, counter number or bank
  bool expect_any = false;
  bool after_end = false;
  bool exact = false;  // chip select falls at exactly AT
  int host_index = 0;
  int inject = -1;  // index into the injects of an Inject
  int line = 0;
};

// A frame that the host writes through the inject window, FCS excluded
struct InjectLine {
  int port;
  int high;
  Bytes bytes;
  int host;  // index into the host operations
  int line;
};

struct RouterAddress {
  uint32_t address;
  int port;
  int line;
};

struct RouteLine {
  int bank;
  uint32_t prefix;
  int length;
  int nexthop;
  int line;
};

struct NexthopLine {
  int bank;
  int index;
  int port;
  uint64_t mac;
  bool host;
  int line;
};

struct DscpLine {
  int bank;
  int dscp;
  int high;
  int line;
};

// Elements whose relative order matters: host operations, timed resets, table lines
enum class SeqKind { Host, BoardReset, PllUnlock, Route, Nexthop, Dscp };

struct SeqItem {
  SeqKind kind;
  int index;  // into hosts, resets, routes, nexthops or dscps
};

struct TimedReset {
  Picoseconds at;
  Picoseconds duration;
  bool pll;
  int line;
};

struct ClockStop {
  int port;
  Picoseconds at;
  Picoseconds duration;
  int line;
};

struct Stimulus {
  std::string case_name;
  std::string seed;
  std::vector<StimFrame> frames;
  std::vector<std::vector<int>> port_frames = std::vector<std::vector<int>>(NUM_PORTS);
  std::vector<HostOp> hosts;
  std::vector<TimedReset> resets;
  std::vector<ClockStop> clock_stops;
  std::vector<RouteLine> routes;
  std::vector<NexthopLine> nexthops;
  std::vector<DscpLine> dscps;
  std::vector<SeqItem> sequence;
  std::vector<InjectLine> injects;
  std::vector<RouterAddress> router_addresses;
  bool has_controlplane = false;
  Picoseconds poll = 0;
  bool answer = false;
  int controlplane_line = 0;
  uint64_t port_mac[NUM_PORTS] = {};
  bool port_mac_given[NUM_PORTS] = {};
  double ppm[NUM_PORTS] = {};
  bool has_end = false;
  Picoseconds end_at = 0;
  int lines = 0;
};

// TRACE
struct TraceRx {
  int port;
  int index;
  Picoseconds t;
  int line;
};

struct TraceTx {
  int port;
  Picoseconds t;
  bool fcs_flag_good;
  Bytes bytes;
  int line;
};

// A frame ended before its SFD or met by a TXC runt, in one reading of the
// byte under the runt. Without an SFD the partner sees no frame.
struct TraceCut {
  int port;
  Picoseconds t;
  std::string reading;
  bool has_frame;
  bool fcs_flag_good;
  Bytes bytes;
  int line;
};

struct TraceRead {
  uint32_t address;
  uint64_t value;
  int line;
};

struct TraceHost {
  int index;
  Picoseconds start;
  Picoseconds end;
  int line;
};

struct TracePunt {
  int ingress;
  int reason;
  Picoseconds t;
  Bytes bytes;  // FCS included
  int line;
};

struct TraceInject {
  int port;
  int high;
  Picoseconds t;
  bool accepted;
  Bytes bytes;  // FCS excluded
  int line;
};

struct Trace {
  std::vector<TraceRx> rx;
  std::vector<TracePunt> punts;
  std::vector<TraceInject> injects;
  std::vector<TraceTx> tx;
  std::vector<TraceCut> cuts;
  std::vector<TraceRead> reads;
  std::vector<TraceRead> counters;  // address holds the counter number
  std::vector<TraceHost> host_times;
  std::vector<std::string> errors;
  int refused = 0;
  bool has_collisions = false;
  uint64_t collisions = 0;
  bool has_done = false;
  Picoseconds done = 0;
  int lines = 0;
};

bool read_stimulus(const std::string& path, Stimulus& stimulus, std::vector<LineError>& errors);
bool read_trace(const std::string& path, Trace& trace, std::vector<LineError>& errors);
