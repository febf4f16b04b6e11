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

  std::printf("%ld passed, %ld failed\n", passed, failed);
  return failed ? 1 : 0;
}
