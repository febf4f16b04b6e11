#include <cstdio>
#include <cstring>
#include <random>

#include "forwarding.hpp"
#include "packet.hpp"

namespace {

long passed = 0;
long failed = 0;

void expect(bool ok, const char* what) {
  if (ok) {
    passed++;
  } else {
    failed++;
    std::printf("FAIL %s\n", what);
  }
}

Bytes sample_frame(std::mt19937& random, int ihl, int ttl, uint32_t destination) {
  Bytes frame(14 + 4 * ihl + 30, 0);
  write_be(frame, OFFSET_DA, 6, 0x020000000001ull);
  write_be(frame, OFFSET_SA, 6, 0x02aabbccdd01ull);
  write_be(frame, OFFSET_TYPE, 2, 0x0800);
  frame[OFFSET_IP] = uint8_t(0x40 | ihl);
  frame[OFFSET_TOS] = uint8_t(random() & 0xFC);
  write_be(frame, 16, 2, frame.size() - 18);
  write_be(frame, 18, 2, random() & 0xFFFF);
  frame[OFFSET_TTL] = uint8_t(ttl);
  frame[OFFSET_PROTOCOL] = uint8_t(random() & 0xFF);
  write_be(frame, 26, 4, random());
  write_be(frame, OFFSET_DEST_IP, 4, destination);
  for (int n = 34; n < 14 + 4 * ihl; n++) frame[n] = uint8_t(random());
  write_be(frame, OFFSET_CHECKSUM, 2, header_checksum(frame.data() + OFFSET_IP, 4 * ihl));
  for (size_t n = 14 + 4 * ihl; n < frame.size(); n++) frame[n] = uint8_t(random());
  set_fcs(frame);
  return frame;
}

Bytes arp_frame(uint64_t destination_mac, uint32_t target, int length = 64) {
  Bytes frame(length, 0);
  write_be(frame, OFFSET_DA, 6, destination_mac);
  write_be(frame, OFFSET_SA, 6, 0x02aabbccdd01ull);
  write_be(frame, OFFSET_TYPE, 2, 0x0806);
  write_be(frame, 14, 8, 0x0001080006040001ull);
  write_be(frame, 22, 6, 0x02aabbccdd01ull);
  write_be(frame, 28, 4, 0x0A000063);
  write_be(frame, 38, 4, target);
  if (length >= 46) set_fcs(frame);
  return frame;
}

Bytes link_local_frame(std::mt19937& random, uint32_t group, int ttl) {
  Bytes frame = sample_frame(random, 5, ttl, group);
  write_be(frame, OFFSET_DA, 6, 0x01005E000000ull | (group & 0xFF));
  set_fcs(frame);
  return frame;
}

Bytes with_fault(Bytes frame, const char* fault) {
  std::string name = fault;
  if (name == "checksum") frame[OFFSET_CHECKSUM] ^= 1;
  if (name == "version") frame[OFFSET_IP] = uint8_t(0x60 | (frame[OFFSET_IP] & 15));
  if (name == "type") write_be(frame, OFFSET_TYPE, 2, 0x86DD);
  if (name == "da") frame[5] ^= 0x40;
  if (name == "short") frame.resize(30);
  if (name == "ttl") {
    frame[OFFSET_TTL] = 1;
    write_be(frame, OFFSET_CHECKSUM, 2, header_checksum(frame.data() + OFFSET_IP, 4 * (frame[OFFSET_IP] & 15)));
  }
  set_fcs(frame);
  return frame;
}

}  // namespace

int main() {
  std::mt19937 random(7);

  // CRC-32 and FCS
  const char* check_string = "123456789";
  expect(crc32(reinterpret_cast<const uint8_t*>(check_string), 9) == 0xCBF43926u, "CRC-32 check value");
  Bytes frame = sample_frame(random, 5, 64, 0x0A000001);
  expect(fcs_good(frame), "FCS of a built frame is good");
  Bytes corrupted = frame;
  corrupted[40] ^= 0x10;
  expect(!fcs_good(corrupted), "a flipped payload bit breaks the FCS");

  // Incremental checksum against full recomputation, every TTL and many headers
  bool all_equal = true;
  for (int trial = 0; trial < 20000; trial++) {
    int ihl = 5 + int(random() % 11);
    int ttl = 2 + int(random() % 254);
    Bytes header = sample_frame(random, ihl, ttl, uint32_t(random()));
    uint16_t old_word = uint16_t(ttl << 8 | header[OFFSET_PROTOCOL]);
    uint16_t new_word = uint16_t((ttl - 1) << 8 | header[OFFSET_PROTOCOL]);
    uint16_t updated = checksum_update(uint16_t(read_be(header, OFFSET_CHECKSUM, 2)), old_word, new_word);
    header[OFFSET_TTL] = uint8_t(ttl - 1);
    all_equal = all_equal && updated == header_checksum(header.data() + OFFSET_IP, 4 * ihl);
  }
  expect(all_equal, "RFC 1624 equation 3 equals full recomputation");
  // Equation 2 of the same RFC gives 0xFFFF where recomputation gives 0x0000; the test must see that
  {
    Bytes header = sample_frame(random, 5, 64, 0x0A000001);
    bool seen_difference = false;
    for (uint32_t identification = 0; identification < 0x10000 && !seen_difference; identification++) {
      write_be(header, 18, 2, identification);
      write_be(header, OFFSET_CHECKSUM, 2, header_checksum(header.data() + OFFSET_IP, 20));
      uint16_t old_word = uint16_t(64 << 8 | header[OFFSET_PROTOCOL]);
      uint16_t new_word = uint16_t(63 << 8 | header[OFFSET_PROTOCOL]);
      uint32_t sum = uint32_t(read_be(header, OFFSET_CHECKSUM, 2)) + old_word + uint16_t(~new_word);
      while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
      Bytes updated = header;
      updated[OFFSET_TTL] = 63;
      seen_difference = uint16_t(sum) != header_checksum(updated.data() + OFFSET_IP, 20);
    }
    expect(seen_difference, "a wrong checksum update is told apart from recomputation");
  }

  // Longest-prefix match
  Table table;
  expect(table.add_route(0x0A000000, 8, 1), "route 10/8");
  expect(table.add_route(0x0A010000, 16, 2), "route 10.1/16");
  expect(table.add_route(0x0A010200, 24, 3), "route 10.1.2/24");
  expect(table.add_route(0x0A010203, 32, 4), "route 10.1.2.3/32");
  expect(!table.add_route(0x0A010000, 16, 9), "a repeated prefix is refused");
  expect(table.lookup(0x0A010203) == 4, "host route wins");
  expect(table.lookup(0x0A010204) == 3, "/24 wins over /16");
  expect(table.lookup(0x0A01FF00) == 2, "/16 wins over /8");
  expect(table.lookup(0x0AFF0000) == 1, "/8");
  expect(table.lookup(0x0B000000) == -1, "no route outside");
  table.add_route(0, 0, 7);
  expect(table.lookup(0x0B000000) == 7, "default route");
  expect(table.lookup(0xFFFFFFFF) == 7, "default route at the top");

  // Decisions
  std::vector<Table> tables{table};
  tables[0].nexthops[3] = NextHop{5, 0x02aa00000003ull};
  PortMacs macs;
  for (int port = 0; port < NUM_PORTS; port++) macs.mac[port] = 0x020000000001ull + uint64_t(port) * 0x100;
  Config config;
  config.core = Core::Up;
  config.table_valid = true;
  config.table = 0;
  for (int port = 0; port < NUM_PORTS; port++) config.port_mac[port] = macs.mac[port];
  Bytes packet = sample_frame(random, 5, 64, 0x0A010205);
  std::string error;
  auto result = decide(packet, 0, config, tables, macs, &error);
  expect(result.size() == 1 && result[0].kind == OutcomeKind::Forward && result[0].egress == 5, "forward to port 5");
  if (!result.empty() && result[0].kind == OutcomeKind::Forward) {
    const Bytes& out = result[0].bytes;
    expect(read_be(out, OFFSET_DA, 6) == 0x02aa00000003ull, "next-hop MAC");
    expect(read_be(out, OFFSET_SA, 6) == macs.mac[5], "egress port MAC");
    expect(out[OFFSET_TTL] == 63, "TTL decremented");
    expect(ones_sum(out.data() + OFFSET_IP, 20) == 0xFFFF, "header checksum valid");
    expect(fcs_good(out), "FCS recomputed");
  }
  auto drop_reason = [&](const Bytes& bytes, int port) {
    auto list = decide(bytes, port, config, tables, macs, &error);
    return list.size() == 1 && list[0].kind == OutcomeKind::Drop ? list[0].reason : -1;
  };
  expect(drop_reason(packet, 1) == CNT_DROP_DA, "wrong port MAC is DROP_DA");
  Bytes ttl_one = sample_frame(random, 5, 1, 0x0A010205);
  expect(drop_reason(ttl_one, 0) == CNT_DROP_TTL, "TTL 1 is DROP_TTL");
  Bytes bad_sum = packet;
  bad_sum[OFFSET_CHECKSUM] ^= 1;
  expect(drop_reason(bad_sum, 0) == CNT_DROP_CHECKSUM, "bad checksum is DROP_CHECKSUM");
  Bytes multicast = sample_frame(random, 5, 64, 0xE0000001);
  expect(drop_reason(multicast, 0) == CNT_DROP_DEST, "multicast is DROP_DEST");
  Bytes zero_destination = sample_frame(random, 5, 64, 0);
  expect(drop_reason(zero_destination, 0) == CNT_DROP_DEST, "0.0.0.0 is DROP_DEST");
  Bytes short_total = packet;
  write_be(short_total, 16, 2, 19);
  write_be(short_total, OFFSET_CHECKSUM, 2, 0);
  write_be(short_total, OFFSET_CHECKSUM, 2, header_checksum(short_total.data() + OFFSET_IP, 20));
  expect(drop_reason(short_total, 0) == CNT_DROP_HEADER, "total length below 4 x IHL is DROP_HEADER");
  Bytes two_faults = ttl_one;
  two_faults[OFFSET_CHECKSUM] ^= 1;
  expect(drop_reason(two_faults, 0) == CNT_DROP_CHECKSUM, "checksum is checked before TTL");
  Config unconfigured = config;
  unconfigured.port_mac[0] = 0;
  auto reset_result = decide(packet, 0, unconfigured, tables, macs, &error);
  expect(reset_result.size() == 1 && reset_result[0].reason == CNT_DROP_DA, "PORT_MAC at its reset value 0 is DROP_DA");
  Bytes arp = packet;
  write_be(arp, OFFSET_TYPE, 2, 0x0806);
  expect(drop_reason(arp, 0) == CNT_DROP_NOT_IPV4, "ARP is DROP_NOT_IPV4");
  Bytes version6 = packet;
  version6[OFFSET_IP] = 0x65;
  expect(drop_reason(version6, 0) == CNT_DROP_HEADER, "version 6 is DROP_HEADER");
  Bytes short_header = sample_frame(random, 15, 64, 0x0A010205);
  short_header.resize(64);
  expect(drop_reason(short_header, 0) == CNT_DROP_SHORT, "IHL 15 in 64 bytes is DROP_SHORT");
  expect(drop_reason(short_header, 1) == CNT_DROP_SHORT, "a short frame is DROP_SHORT before its address is checked");
  Bytes unrouted = sample_frame(random, 5, 64, 0x0A01FF00);
  expect(drop_reason(unrouted, 0) == CNT_DROP_NO_ROUTE, "next hop without entry is DROP_NO_ROUTE");
  config.table_valid = false;
  expect(drop_reason(packet, 0) == CNT_DROP_NO_TABLE, "no table is DROP_NO_TABLE");

  // PUNT DECISIONS
  // 10.1.2.3 and 10.1.2.9 are router addresses, 10.1.2.8 has an invalid next hop
  Table host_table;
  host_table.add_route(0x0A000000, 8, 1);
  host_table.add_route(0x0A010203, 32, 5);
  host_table.add_route(0x0A010209, 32, 6);
  host_table.add_route(0x0A010208, 32, 7);
  host_table.nexthops[1] = NextHop{5, 0x02aa00000001ull};
  host_table.nexthops[5] = NextHop{2, 0x02aa00000005ull, true};
  host_table.nexthops[6] = NextHop{7, 0x02aa00000006ull, true};
  std::vector<Table> host_tables{host_table};
  Config host_config = config;
  host_config.table_valid = true;
  host_config.table = 0;
  const uint32_t ALL = 0x1F;
  const uint64_t port_mac = macs.mac[0];
  const uint64_t broadcast = 0xFFFFFFFFFFFFull;

  auto decision = [&](const Bytes& bytes, uint32_t enables, bool table_valid = true) {
    Config local = host_config;
    local.punt_control = enables;
    local.table_valid = table_valid;
    auto list = decide(bytes, 0, local, host_tables, macs, &error);
    if (list.size() != 1) return std::string("several");
    const Outcome& outcome = list[0];
    if (outcome.kind == OutcomeKind::Punt) return "punt " + std::to_string(outcome.reason);
    if (outcome.kind == OutcomeKind::Drop) return "drop " + std::to_string(outcome.reason);
    if (outcome.kind == OutcomeKind::Forward) return "forward " + std::to_string(outcome.egress);
    return std::string("lost");
  };
  auto punted = [](int reason) { return "punt " + std::to_string(reason); };
  auto dropped = [](int kind) { return "drop " + std::to_string(kind); };

  // ARP: after check 1 alone, then the target address is looked up
  Bytes arp_request = arp_frame(broadcast, 0x0A010203);
  expect(decision(arp_request, ALL) == punted(PUNT_ARP), "broadcast ARP for a router address is punted");
  expect(decision(arp_frame(port_mac, 0x0A010209), 1) == punted(PUNT_ARP), "unicast ARP for a router address");
  expect(decision(arp_frame(broadcast, 0x0A050505), ALL) == dropped(CNT_DROP_NOT_IPV4),
         "ARP for a routed address is DROP_NOT_IPV4");
  expect(decision(arp_frame(broadcast, 0x0B000001), ALL) == dropped(CNT_DROP_NOT_IPV4),
         "ARP for an unrouted address is DROP_NOT_IPV4");
  expect(decision(arp_frame(broadcast, 0x0A010208), ALL) == dropped(CNT_DROP_NOT_IPV4),
         "ARP for an address with an invalid next hop is DROP_NOT_IPV4");
  expect(decision(arp_frame(broadcast, 0x0A010203, 41), ALL) == dropped(CNT_DROP_SHORT),
         "ARP of 41 bytes is DROP_SHORT");
  expect(decision(arp_frame(broadcast, 0x0A010203, 42), ALL) == punted(PUNT_ARP),
         "ARP of 42 bytes holds its target address");
  expect(decision(arp_frame(0x02aabbccdd77ull, 0x0A010203), ALL) == dropped(CNT_DROP_DA),
         "ARP to another station is DROP_DA");
  expect(decision(arp_request, ALL, false) == dropped(CNT_DROP_NO_TABLE), "ARP without a table is DROP_NO_TABLE");
  {
    // Bytes 14 to 33 of ARP are no IPv4 header, so checks 3 to 7 must not see them
    Bytes odd = arp_request;
    odd[OFFSET_IP] = 0x0F;
    odd[OFFSET_TTL] = 0;
    write_be(odd, OFFSET_DEST_IP, 4, 0);
    set_fcs(odd);
    expect(decision(odd, ALL) == punted(PUNT_ARP), "ARP passes the version, checksum, TTL and address checks");
  }
  expect(decision(arp_request, ALL & ~1u) == dropped(CNT_DROP_DA), "ARP disabled: broadcast ARP is DROP_DA");
  expect(decision(arp_frame(port_mac, 0x0A010203), ALL & ~1u) == dropped(CNT_DROP_NOT_IPV4),
         "ARP disabled: unicast ARP is DROP_NOT_IPV4");
  // ARP takes its own checks only to the broadcast address or PORT_MAC, so at a link-local MAC the EtherType decides
  expect(decision(arp_frame(0x01005E000005ull, 0x0A010203), ALL) == dropped(CNT_DROP_NOT_IPV4),
         "ARP to a link-local MAC with both enabled is DROP_NOT_IPV4");
  expect(decision(arp_frame(0x01005E000005ull, 0x0A010203), ALL & ~1u) == dropped(CNT_DROP_NOT_IPV4),
         "ARP to a link-local MAC with ARP disabled is DROP_NOT_IPV4");
  expect(decision(arp_frame(0x01005E000005ull, 0x0A010203), ALL & ~2u) == dropped(CNT_DROP_DA),
         "ARP to a link-local MAC with link-local disabled is DROP_DA");
  {
    Bytes broadcast_ip = sample_frame(random, 5, 64, 0x0A010203);
    write_be(broadcast_ip, OFFSET_DA, 6, broadcast);
    set_fcs(broadcast_ip);
    expect(decision(broadcast_ip, ALL) == dropped(CNT_DROP_DA), "broadcast IPv4 is DROP_DA with ARP enabled");
  }

  // Link-local multicast: checks 3 to 5 as usual, then 224.0.0.0/24, no TTL check and no lookup
  Bytes hello = link_local_frame(random, 0xE0000005, 1);
  expect(decision(hello, ALL) == punted(PUNT_LINK_LOCAL), "OSPF hello with TTL 1 is link-local, not TTL");
  expect(decision(hello, 2) == punted(PUNT_LINK_LOCAL), "link-local alone");
  expect(decision(hello, ALL, false) == punted(PUNT_LINK_LOCAL), "link-local needs no table");
  expect(decision(link_local_frame(random, 0xE00000FB, 0), ALL) == punted(PUNT_LINK_LOCAL),
         "link-local with TTL 0 and any group byte");
  expect(decision(link_local_frame(random, 0xE0000105, 64), ALL) == dropped(CNT_DROP_DEST),
         "link-local MAC with a group outside 224.0.0.0/24 is DROP_DEST");
  expect(decision(with_fault(hello, "checksum"), ALL) == dropped(CNT_DROP_CHECKSUM),
         "link-local with a bad checksum is DROP_CHECKSUM");
  expect(decision(with_fault(hello, "version"), ALL) == dropped(CNT_DROP_HEADER),
         "link-local with version 6 is DROP_HEADER");
  expect(decision(with_fault(hello, "type"), ALL) == dropped(CNT_DROP_NOT_IPV4),
         "link-local MAC with another EtherType is DROP_NOT_IPV4");
  expect(decision(with_fault(hello, "short"), ALL) == dropped(CNT_DROP_SHORT), "short link-local is DROP_SHORT");
  expect(decision(hello, ALL & ~2u) == dropped(CNT_DROP_DA), "link-local disabled is DROP_DA");
  {
    Bytes wide_group = hello;
    wide_group[4] = 0x01;
    set_fcs(wide_group);
    expect(decision(wide_group, ALL) == dropped(CNT_DROP_DA), "01:00:5e:00:01:xx is no link-local MAC");
  }
  {
    Bytes group_to_port = sample_frame(random, 5, 64, 0xE0000005);
    expect(decision(group_to_port, ALL) == dropped(CNT_DROP_DEST), "224.0.0.5 to PORT_MAC is DROP_DEST");
  }

  // Local: a host route, whatever the TTL
  Bytes ping = sample_frame(random, 5, 64, 0x0A010203);
  Bytes ping_ttl1 = with_fault(ping, "ttl");
  expect(decision(ping, ALL) == punted(PUNT_LOCAL), "ping to a router address is local");
  expect(decision(ping_ttl1, ALL) == punted(PUNT_LOCAL), "ping with TTL 1 to a router address is local");
  expect(decision(ping_ttl1, 1u << PUNT_LOCAL) == punted(PUNT_LOCAL), "local alone moves the TTL check");
  expect(decision(sample_frame(random, 5, 0, 0x0A010209), ALL) == punted(PUNT_LOCAL), "local with TTL 0");
  expect(decision(with_fault(ping, "checksum"), ALL) == dropped(CNT_DROP_CHECKSUM), "local with a bad checksum");
  expect(decision(with_fault(ping, "version"), ALL) == dropped(CNT_DROP_HEADER), "local with version 6");
  expect(decision(with_fault(ping, "type"), ALL) == dropped(CNT_DROP_NOT_IPV4), "local with another EtherType");
  expect(decision(with_fault(ping, "da"), ALL) == dropped(CNT_DROP_DA), "local to another MAC is DROP_DA");
  expect(decision(with_fault(ping, "short"), ALL) == dropped(CNT_DROP_SHORT), "short local is DROP_SHORT");
  expect(decision(ping, ALL, false) == dropped(CNT_DROP_NO_TABLE), "local without a table is DROP_NO_TABLE");
  expect(decision(ping, ALL & ~4u) == dropped(CNT_DROP_NO_ROUTE), "local disabled: a host route is DROP_NO_ROUTE");
  expect(decision(ping_ttl1, ALL & ~4u) == dropped(CNT_DROP_TTL), "local disabled: TTL 1 to it is DROP_TTL");
  expect(decision(ping, 0) == dropped(CNT_DROP_NO_ROUTE), "all disabled: a host route is DROP_NO_ROUTE");
  expect(decision(ping_ttl1, 0) == dropped(CNT_DROP_TTL), "all disabled: TTL 1 to a host route is DROP_TTL");

  // TTL: routed frames only, after the lookup
  Bytes probe = sample_frame(random, 5, 1, 0x0A050505);
  expect(decision(probe, ALL) == punted(PUNT_TTL), "routed TTL 1 is punted for TTL");
  expect(decision(sample_frame(random, 5, 0, 0x0A050505), 1u << PUNT_TTL) == punted(PUNT_TTL), "routed TTL 0");
  expect(decision(sample_frame(random, 5, 2, 0x0A050505), ALL) == "forward 5", "TTL 2 is forwarded");
  expect(decision(with_fault(probe, "checksum"), ALL) == dropped(CNT_DROP_CHECKSUM), "TTL 1 with a bad checksum");
  expect(decision(with_fault(probe, "version"), ALL) == dropped(CNT_DROP_HEADER), "TTL 1 with version 6");
  expect(decision(with_fault(probe, "da"), ALL) == dropped(CNT_DROP_DA), "TTL 1 to another MAC");
  expect(decision(sample_frame(random, 5, 1, 0xE0000001), ALL) == dropped(CNT_DROP_TTL),
         "TTL 1 to a group address at PORT_MAC is DROP_TTL, since only the lookup can punt it");
  expect(decision(sample_frame(random, 5, 1, 0xE0000001), 0) == dropped(CNT_DROP_TTL),
         "TTL 1 to a group address is DROP_TTL with all disabled");
  expect(decision(probe, ALL, false) == dropped(CNT_DROP_TTL), "TTL 1 without a table is DROP_TTL");
  expect(decision(probe, 1u << PUNT_LOCAL) == dropped(CNT_DROP_TTL), "TTL disabled: routed TTL 1 is DROP_TTL");
  expect(decision(probe, 0) == dropped(CNT_DROP_TTL), "all disabled: routed TTL 1 is DROP_TTL");

  // No route, whatever the TTL
  Bytes stray = sample_frame(random, 5, 64, 0x0B000001);
  Bytes stray_ttl1 = with_fault(stray, "ttl");
  expect(decision(stray, ALL) == punted(PUNT_NO_ROUTE), "unrouted is punted for no route");
  expect(decision(stray_ttl1, ALL) == punted(PUNT_NO_ROUTE), "unrouted with TTL 1 is no route, not TTL");
  expect(decision(sample_frame(random, 5, 64, 0x0A010208), ALL) == punted(PUNT_NO_ROUTE),
         "an invalid next hop is no route");
  expect(decision(with_fault(stray, "checksum"), ALL) == dropped(CNT_DROP_CHECKSUM), "unrouted with a bad checksum");
  expect(decision(with_fault(stray, "type"), ALL) == dropped(CNT_DROP_NOT_IPV4), "unrouted with another EtherType");
  expect(decision(with_fault(stray, "da"), ALL) == dropped(CNT_DROP_DA), "unrouted to another MAC");
  expect(decision(sample_frame(random, 5, 64, 0), ALL) == dropped(CNT_DROP_DEST), "0.0.0.0 is DROP_DEST");
  expect(decision(stray, ALL, false) == dropped(CNT_DROP_NO_TABLE), "unrouted without a table is DROP_NO_TABLE");
  expect(decision(stray, ALL & ~16u) == dropped(CNT_DROP_NO_ROUTE), "no route disabled is DROP_NO_ROUTE");
  expect(decision(stray_ttl1, ALL & ~16u) == dropped(CNT_DROP_TTL), "no route disabled: TTL 1 is DROP_TTL");
  expect(decision(stray_ttl1, 1u << PUNT_NO_ROUTE) == punted(PUNT_NO_ROUTE), "no route alone moves the TTL check");

  // Reasons beyond bit 4 and the interrupt enable change nothing
  expect(decision(stray, 0x100 | 0xE0) == dropped(CNT_DROP_NO_ROUTE), "bits 8 and 7:5 enable no reason");

  std::printf("%ld passed, %ld failed\n", passed, failed);
  return failed ? 1 : 0;
}
