#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

#include "files.hpp"
#include "packet.hpp"

// Per-port counter kinds and global counters, numbered as in the core package
enum CounterKind {
  CNT_RX_FRAMES = 0,
  CNT_RX_BYTES = 1,
  CNT_RX_FCS = 2,
  CNT_RX_PHY_ERROR = 3,
  CNT_RX_RUNT = 4,
  CNT_RX_GIANT = 5,
  CNT_RX_OVERFLOW = 6,
  CNT_RX_ABORT = 7,
  CNT_RX_CLOCK_LOSS = 8,
  CNT_PUNTED = 9,
  CNT_DROP_NO_BUFFER = 10,
  CNT_DROP_DA = 11,
  CNT_DROP_NOT_IPV4 = 12,
  CNT_DROP_HEADER = 13,
  CNT_DROP_CHECKSUM = 14,
  CNT_DROP_TTL = 15,
  CNT_DROP_DEST = 16,
  CNT_DROP_NO_ROUTE = 17,
  CNT_DROP_NO_TABLE = 18,
  CNT_DROP_SHORT = 19,
  CNT_FORWARDED = 20,
  CNT_DROP_QUEUE_LIMIT = 21,
  CNT_PUNT_POLICED = 22,
  CNT_TX_FRAMES = 23,
  CNT_TX_BYTES = 24,
  CNT_TX_UNDERRUN = 25,
  CNT_TX_BAD_ENDED = 26,
  CNT_PUNT_FULL = 27,
  CNT_TX_ECC = 28,
  CNT_RX_PREAMBLE_ERROR = 29,
  CNT_RX_SFD_ERROR = 30,
  CNT_PUNT_WITHDRAWN = 31,
  NUM_PORT_COUNTER_KINDS = 32
};
constexpr uint32_t PORT_COUNTER_RESERVED = 0;

inline bool port_counter_used(int kind) {
  return kind >= 0 && kind < NUM_PORT_COUNTER_KINDS && !(PORT_COUNTER_RESERVED >> kind & 1);
}

constexpr int PORT_COUNTERS = 32;
constexpr int CNT_ECC_CORRECTED = NUM_PORTS * PORT_COUNTERS + 0;
constexpr int CNT_ECC_UNCORRECTABLE = NUM_PORTS * PORT_COUNTERS + 1;
constexpr int CNT_INJECTED = NUM_PORTS * PORT_COUNTERS + 2;                    // plus the egress port
constexpr int CNT_INJECT_REFUSED = CNT_INJECTED + NUM_PORTS;                    // plus the egress port
constexpr int NUM_COUNTERS = CNT_INJECT_REFUSED + NUM_PORTS;
// Sums kept beside the real counters
constexpr int SUM_CONGESTION = NUM_COUNTERS + 0;   // no buffer + queue limit, all ports
constexpr int SUM_BAD_ENDINGS = NUM_COUNTERS + 1;  // bad ended + underrun, per egress port
constexpr int SUM_CAPTURE = SUM_BAD_ENDINGS + NUM_PORTS;  // receive error counts of a frame captured wrong, per port
constexpr int SUM_PUNT = SUM_CAPTURE + NUM_PORTS;  // punted, policed, punt full and withdrawn, per ingress port
constexpr int NUM_TALLIES = SUM_PUNT + NUM_PORTS;

// Counters among which a frame decided for the host is counted once
constexpr int PUNT_KINDS[] = {CNT_PUNTED, CNT_PUNT_POLICED, CNT_PUNT_FULL, CNT_PUNT_WITHDRAWN};

// Counters among which a frame captured wrong is counted
constexpr int CAPTURE_KINDS[] = {CNT_RX_FCS, CNT_RX_PHY_ERROR, CNT_RX_RUNT, CNT_RX_PREAMBLE_ERROR, CNT_RX_SFD_ERROR};

inline int counter_number(int port, int kind) { return port * PORT_COUNTERS + kind; }
std::string counter_name(int number);

// REGISTERS
constexpr uint32_t REG_ID = 0x0000;
constexpr uint32_t REG_RX_DELAY = 0x0020;
constexpr uint32_t REG_STATUS = 0x0001;
constexpr uint32_t REG_CONTROL = 0x0002;
constexpr uint32_t REG_REFUSED_COUNT = 0x0005;
constexpr uint32_t REG_CORE_FIRST = 0x1000;
constexpr uint32_t REG_FREE_COUNT = 0x1001;
constexpr uint32_t REG_BANK_CONTROL = 0x1004;
constexpr uint32_t REG_BANK_IN_FLIGHT = 0x1005;
constexpr uint32_t REG_ENDPOINT_COUNT_0 = 0x1006;
constexpr uint32_t REG_TABLE_WRITE = 0x100A;
constexpr uint32_t REG_PORT_CONTROL = 0x100B;
constexpr uint32_t REG_ECC_INJECT = 0x100C;
constexpr uint32_t REG_PORT_MAC_LOW = 0x1010;
constexpr uint32_t REG_PUNT_CONTROL = 0x1020;
constexpr uint32_t REG_HOST_PATH_STATUS = 0x1021;
constexpr uint32_t REG_INJECT_WINDOW = 0x1800;
constexpr uint32_t REG_COUNTER_LOW = 0x4000;
constexpr int NUM_CHUNKS = 3072;

// PUNT REASONS, codes and PUNT_CONTROL enable bits
enum PuntReason { PUNT_ARP = 0, PUNT_LINK_LOCAL = 1, PUNT_LOCAL = 2, PUNT_TTL = 3, PUNT_NO_ROUTE = 4, PUNT_REASONS = 5 };
const char* punt_reason_name(int reason);
constexpr int INJECT_MIN_BYTES = 60;  // FCS excluded
constexpr int INJECT_MAX_BYTES = 1518;

struct NextHop {
  int port;
  uint64_t mac;
  bool host = false;  // the router's own address, egress port ignored
};

struct Table {
  std::array<std::unordered_map<uint32_t, int>, 33> prefixes;  // by length, masked address to next hop
  std::map<int, NextHop> nexthops;
  std::array<int, 64> high_class{};
  bool add_route(uint32_t prefix, int length, int nexthop);
  int lookup(uint32_t address) const;  // next hop index or -1
  const NextHop* route(uint32_t address, int* index) const;  // valid next hop or null
};

enum class Core { Up, Rebuilding, Down };

struct Config {
  Core core = Core::Rebuilding;
  bool table_valid = false;
  int bank = 0;
  int table = -1;                     // index into the table snapshots
  uint32_t punt_control = 0;          // reason enables, PUNT_CONTROL bits 4:0
  uint64_t port_mac[NUM_PORTS] = {};  // PORT_MAC registers, 0 after a core reset
};

enum class OutcomeKind { Drop, Forward, Punt, Lost };

struct Outcome {
  OutcomeKind kind = OutcomeKind::Lost;
  int reason = -1;  // counter kind of a drop, punt reason of a punt
  int egress = -1;
  int high_class = 0;
  int nexthop = -1;
  Bytes bytes;  // rewritten frame of a forward
  bool operator==(const Outcome& other) const {
    return kind == other.kind && reason == other.reason && egress == other.egress &&
           high_class == other.high_class && bytes == other.bytes;
  }
};

struct PortMacs {
  uint64_t mac[NUM_PORTS] = {};
};

// Engine decisions for a frame of ingress port PORT with its received bytes; the
// egress source address comes from MACS, the configured addresses
std::vector<Outcome> decide(const Bytes& frame, int port, const Config& config, const std::vector<Table>& tables,
                            const PortMacs& macs, std::string* model_error);

Bytes rewrite(const Bytes& frame, uint64_t nexthop_mac, uint64_t egress_mac, std::string* model_error);
