#include "forwarding.hpp"

#include <algorithm>

namespace {

const char* const kind_names[NUM_PORT_COUNTER_KINDS] = {
    "RX_FRAMES",     "RX_BYTES",      "RX_FCS",           "RX_PHY_ERROR",  "RX_RUNT",
    "RX_GIANT",      "RX_OVERFLOW",   "RX_ABORT",         "RX_CLOCK_LOSS", "PUNTED",
    "DROP_NO_BUFFER", "DROP_DA",      "DROP_NOT_IPV4",    "DROP_HEADER",   "DROP_CHECKSUM",
    "DROP_TTL",      "DROP_DEST",     "DROP_NO_ROUTE",    "DROP_NO_TABLE", "DROP_SHORT",
    "FORWARDED",     "DROP_QUEUE_LIMIT", "PUNT_POLICED",  "TX_FRAMES",     "TX_BYTES",
    "TX_UNDERRUN",   "TX_BAD_ENDED",  "PUNT_FULL",        "TX_ECC",        "RX_PREAMBLE_ERROR",
    "RX_SFD_ERROR",  "PUNT_WITHDRAWN"};

const char* const punt_names[PUNT_REASONS] = {"ARP", "link-local multicast", "local", "TTL", "no route"};

constexpr uint64_t BROADCAST = 0xFFFFFFFFFFFFull;
constexpr uint64_t LINK_LOCAL_MAC = 0x01005E000000ull;  // bits 7:0 free
constexpr int ARP_END = 42;                             // target address ends at byte 41
constexpr int OFFSET_ARP_TARGET = 38;

uint32_t prefix_mask(int length) { return length == 0 ? 0 : 0xFFFFFFFFu << (32 - length); }

Outcome drop(int reason) {
  Outcome outcome;
  outcome.kind = OutcomeKind::Drop;
  outcome.reason = reason;
  return outcome;
}

Outcome punt(int reason) {
  Outcome outcome;
  outcome.kind = OutcomeKind::Punt;
  outcome.reason = reason;
  return outcome;
}

}  // namespace

const char* punt_reason_name(int reason) {
  return reason >= 0 && reason < PUNT_REASONS ? punt_names[reason] : "unknown";
}

std::string counter_name(int number) {
  if (number >= CNT_INJECTED && number < CNT_INJECT_REFUSED)
    return "INJECTED of port " + std::to_string(number - CNT_INJECTED) + " (" + std::to_string(number) + ")";
  if (number >= CNT_INJECT_REFUSED && number < NUM_COUNTERS)
    return "INJECT_REFUSED of port " + std::to_string(number - CNT_INJECT_REFUSED) + " (" + std::to_string(number) +
           ")";
  if (number >= SUM_PUNT)
    return "sum of PUNTED, PUNT_POLICED, PUNT_FULL and PUNT_WITHDRAWN of port " + std::to_string(number - SUM_PUNT);
  if (number == CNT_ECC_CORRECTED) return "ECC_CORRECTED (" + std::to_string(number) + ")";
  if (number == CNT_ECC_UNCORRECTABLE) return "ECC_UNCORRECTABLE (" + std::to_string(number) + ")";
  if (number == SUM_CONGESTION) return "sum of DROP_NO_BUFFER and DROP_QUEUE_LIMIT over ports";
  if (number >= SUM_CAPTURE)
    return "sum of the capture counters of port " + std::to_string(number - SUM_CAPTURE);
  if (number >= SUM_BAD_ENDINGS)
    return "sum of TX_BAD_ENDED and TX_UNDERRUN of port " + std::to_string(number - SUM_BAD_ENDINGS);
  int port = number / PORT_COUNTERS;
  int kind = number % PORT_COUNTERS;
  std::string name = port_counter_used(kind) ? kind_names[kind] : "unused";
  return "port " + std::to_string(port) + " " + name + " (" + std::to_string(number) + ")";
}

bool Table::add_route(uint32_t prefix, int length, int nexthop) {
  return prefixes[length].emplace(prefix & prefix_mask(length), nexthop).second;
}

int Table::lookup(uint32_t address) const {
  for (int length = 32; length >= 0; length--) {
    auto found = prefixes[length].find(address & prefix_mask(length));
    if (found != prefixes[length].end()) return found->second;
  }
  return -1;
}

const NextHop* Table::route(uint32_t address, int* index) const {
  int found = lookup(address);
  if (index) *index = found;
  auto entry = found < 0 ? nexthops.end() : nexthops.find(found);
  return entry == nexthops.end() ? nullptr : &entry->second;
}

Bytes rewrite(const Bytes& frame, uint64_t nexthop_mac, uint64_t egress_mac, std::string* model_error) {
  Bytes out = frame;
  write_be(out, OFFSET_DA, 6, nexthop_mac);
  write_be(out, OFFSET_SA, 6, egress_mac);

  // TTL and checksum
  uint8_t ttl = frame[OFFSET_TTL];
  uint16_t old_word = uint16_t(ttl << 8 | frame[OFFSET_PROTOCOL]);
  uint16_t new_word = uint16_t((ttl - 1) << 8 | frame[OFFSET_PROTOCOL]);
  uint16_t checksum = uint16_t(read_be(frame, OFFSET_CHECKSUM, 2));
  uint16_t updated = checksum_update(checksum, old_word, new_word);
  out[OFFSET_TTL] = uint8_t(ttl - 1);
  write_be(out, OFFSET_CHECKSUM, 2, updated);
  int header_bytes = 4 * (frame[OFFSET_IP] & 15);
  uint16_t full = header_checksum(out.data() + OFFSET_IP, header_bytes);
  if (full != updated && model_error)
    *model_error = "incremental checksum " + std::to_string(updated) + " differs from full recomputation " +
                   std::to_string(full);

  set_fcs(out);
  return out;
}

std::vector<Outcome> decide(const Bytes& frame, int port, const Config& config, const std::vector<Table>& tables,
                            const PortMacs& macs, std::string* model_error) {
  std::vector<Outcome> out;
  if (config.core == Core::Down) return {Outcome{}};
  if (config.core == Core::Rebuilding) out.push_back(Outcome{});
  auto finish = [&out](Outcome outcome) {
    out.push_back(std::move(outcome));
    return out;
  };
  size_t size = frame.size();
  auto enabled = [&config](int reason) { return (config.punt_control >> reason & 1) != 0; };
  uint64_t da = size >= 6 ? read_be(frame, OFFSET_DA, 6) : 0;
  // ARP takes its own checks only when sent to the broadcast address or to the port.
  bool arp = enabled(PUNT_ARP) && size >= 14 && read_be(frame, OFFSET_TYPE, 2) == 0x0806 &&
             (da == config.port_mac[port] || da == BROADCAST);
  bool link_local = enabled(PUNT_LINK_LOCAL) && (da & ~0xFFull) == LINK_LOCAL_MAC;

  // Checks 1 and 2. ARP is captured to its target address, whatever byte 14 says.
  int ihl = size < 15 ? 5 : std::max(frame[OFFSET_IP] & 15, 5);
  size_t header_end = arp ? size_t(ARP_END) : size_t(OFFSET_IP + 4 * ihl);
  if (size < header_end) return finish(drop(CNT_DROP_SHORT));
  bool da_ok = da == config.port_mac[port] || (arp && da == BROADCAST) || link_local;
  if (!da_ok) return finish(drop(CNT_DROP_DA));

  // ARP: the target address is the lookup key
  if (arp) {
    if (!config.table_valid) return finish(drop(CNT_DROP_NO_TABLE));
    const NextHop* nexthop = tables[config.table].route(uint32_t(read_be(frame, OFFSET_ARP_TARGET, 4)), nullptr);
    return finish(nexthop && nexthop->host ? punt(PUNT_ARP) : drop(CNT_DROP_NOT_IPV4));
  }

  // Checks 3 to 5
  if (read_be(frame, OFFSET_TYPE, 2) != 0x0800) return finish(drop(CNT_DROP_NOT_IPV4));
  if (frame[OFFSET_IP] >> 4 != 4 || (frame[OFFSET_IP] & 15) < 5 || read_be(frame, 16, 2) < uint64_t(4 * ihl))
    return finish(drop(CNT_DROP_HEADER));
  if (ones_sum(frame.data() + OFFSET_IP, 4 * ihl) != 0xFFFF) return finish(drop(CNT_DROP_CHECKSUM));
  uint32_t destination = uint32_t(read_be(frame, OFFSET_DEST_IP, 4));

  // Link-local multicast: no TTL check and no lookup
  if (link_local) {
    bool local_group = (destination & 0xFFFFFF00u) == 0xE0000000u;
    return finish(local_group ? punt(PUNT_LINK_LOCAL) : drop(CNT_DROP_DEST));
  }

  // Unicast. Only the lookup can turn an expired frame into a punt, so the TTL check keeps its place
  // unless a reason after the lookup is enabled and checks 7 and 8 pass.
  bool expired = frame[OFFSET_TTL] <= 1;
  bool late_ttl = enabled(PUNT_LOCAL) || enabled(PUNT_TTL) || enabled(PUNT_NO_ROUTE);
  bool destination_bad = destination == 0 || destination >= 0xE0000000u;
  if (expired && (!late_ttl || destination_bad || !config.table_valid)) return finish(drop(CNT_DROP_TTL));
  if (destination_bad) return finish(drop(CNT_DROP_DEST));
  if (!config.table_valid) return finish(drop(CNT_DROP_NO_TABLE));

  // Lookup
  int index = -1;
  const NextHop* nexthop = tables[config.table].route(destination, &index);
  int refusal = expired ? CNT_DROP_TTL : CNT_DROP_NO_ROUTE;
  if (nexthop && nexthop->host) return finish(enabled(PUNT_LOCAL) ? punt(PUNT_LOCAL) : drop(refusal));
  if (!nexthop) return finish(enabled(PUNT_NO_ROUTE) ? punt(PUNT_NO_ROUTE) : drop(refusal));
  if (expired) return finish(enabled(PUNT_TTL) ? punt(PUNT_TTL) : drop(CNT_DROP_TTL));

  Outcome forward;
  forward.kind = OutcomeKind::Forward;
  forward.egress = nexthop->port;
  forward.nexthop = index;
  forward.high_class = tables[config.table].high_class[frame[OFFSET_TOS] >> 2];
  forward.bytes = rewrite(frame, nexthop->mac, macs.mac[forward.egress], model_error);
  return finish(std::move(forward));
}
