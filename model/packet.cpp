#include "packet.hpp"

#include <array>
#include <cstdio>

namespace {

std::array<uint32_t, 256> make_crc_table() {
  std::array<uint32_t, 256> table{};
  for (uint32_t n = 0; n < 256; n++) {
    uint32_t value = n;
    for (int bit = 0; bit < 8; bit++) value = (value & 1) ? (value >> 1) ^ 0xEDB88320u : value >> 1;
    table[n] = value;
  }
  return table;
}

const std::array<uint32_t, 256> crc_table = make_crc_table();

int hex_digit(char c) {
  if (c >= '0' && c <= '9') return c - '0';
  if (c >= 'a' && c <= 'f') return c - 'a' + 10;
  if (c >= 'A' && c <= 'F') return c - 'A' + 10;
  return -1;
}

}  // namespace

uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t n = 0; n < length; n++) crc = crc_table[(crc ^ data[n]) & 0xFF] ^ (crc >> 8);
  return crc ^ 0xFFFFFFFFu;
}

bool fcs_good(const Bytes& frame) {
  if (frame.size() < FCS_BYTES) return false;
  size_t body = frame.size() - FCS_BYTES;
  uint32_t crc = crc32(frame.data(), body);
  for (int n = 0; n < FCS_BYTES; n++)
    if (frame[body + n] != ((crc >> (8 * n)) & 0xFF)) return false;
  return true;
}

void set_fcs(Bytes& frame) {
  size_t body = frame.size() - FCS_BYTES;
  uint32_t crc = crc32(frame.data(), body);
  for (int n = 0; n < FCS_BYTES; n++) frame[body + n] = (crc >> (8 * n)) & 0xFF;
}

uint16_t ones_sum(const uint8_t* data, size_t length, uint32_t start) {
  uint32_t sum = start;
  for (size_t n = 0; n + 1 < length; n += 2) sum += (uint32_t(data[n]) << 8) | data[n + 1];
  if (length & 1) sum += uint32_t(data[length - 1]) << 8;
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(sum);
}

// Checksum field taken as zero
uint16_t header_checksum(const uint8_t* header, size_t length) {
  uint32_t sum = 0;
  for (size_t n = 0; n + 1 < length; n += 2) {
    if (n == 10) continue;
    sum += (uint32_t(header[n]) << 8) | header[n + 1];
  }
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

// RFC 1624 equation 3: HC' = ~(~HC + ~m + m')
uint16_t checksum_update(uint16_t checksum, uint16_t old_word, uint16_t new_word) {
  uint32_t sum = uint16_t(~checksum);
  sum += uint16_t(~old_word);
  sum += new_word;
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

uint64_t read_be(const Bytes& frame, int offset, int count) {
  uint64_t value = 0;
  for (int n = 0; n < count; n++) value = (value << 8) | frame[offset + n];
  return value;
}

void write_be(Bytes& frame, int offset, int count, uint64_t value) {
  for (int n = count - 1; n >= 0; n--) {
    frame[offset + n] = value & 0xFF;
    value >>= 8;
  }
}

bool parse_hex(const std::string& text, Bytes& out) {
  out.clear();
  if (text.size() % 2) return false;
  out.reserve(text.size() / 2);
  for (size_t n = 0; n < text.size(); n += 2) {
    int high = hex_digit(text[n]);
    int low = hex_digit(text[n + 1]);
    if (high < 0 || low < 0) return false;
    out.push_back(uint8_t(high << 4 | low));
  }
  return true;
}

std::string to_hex(const Bytes& bytes) {
  static const char digits[] = "0123456789abcdef";
  std::string text;
  text.reserve(bytes.size() * 2);
  for (uint8_t b : bytes) {
    text.push_back(digits[b >> 4]);
    text.push_back(digits[b & 15]);
  }
  return text;
}

std::string mac_text(uint64_t mac) {
  char text[32];
  std::snprintf(text, sizeof text, "%02x:%02x:%02x:%02x:%02x:%02x", unsigned(mac >> 40) & 0xFF,
                unsigned(mac >> 32) & 0xFF, unsigned(mac >> 24) & 0xFF, unsigned(mac >> 16) & 0xFF,
                unsigned(mac >> 8) & 0xFF, unsigned(mac) & 0xFF);
  return text;
}

bool parse_mac(const std::string& text, uint64_t& mac) {
  if (text.size() != 17) return false;
  mac = 0;
  for (int n = 0; n < 6; n++) {
    int high = hex_digit(text[3 * n]);
    int low = hex_digit(text[3 * n + 1]);
    if (high < 0 || low < 0) return false;
    if (n < 5 && text[3 * n + 2] != ':') return false;
    mac = (mac << 8) | uint64_t(high << 4 | low);
  }
  return true;
}

std::string ip_text(uint32_t address) {
  char text[20];
  std::snprintf(text, sizeof text, "%u.%u.%u.%u", address >> 24, (address >> 16) & 0xFF,
                (address >> 8) & 0xFF, address & 0xFF);
  return text;
}

const char* field_name(int offset, int length) {
  if (offset >= length - FCS_BYTES) return "FCS";
  if (offset < 6) return "destination MAC";
  if (offset < 12) return "source MAC";
  if (offset < 14) return "EtherType";
  if (offset == OFFSET_TTL) return "TTL";
  if (offset == OFFSET_CHECKSUM || offset == OFFSET_CHECKSUM + 1) return "header checksum";
  if (offset < 34) return "IPv4 header";
  return "payload";
}
