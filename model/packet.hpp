#pragma once

#include <cstdint>
#include <string>
#include <vector>

using Bytes = std::vector<uint8_t>;

// FRAME FIELD OFFSETS
constexpr int OFFSET_DA = 0;
constexpr int OFFSET_SA = 6;
constexpr int OFFSET_TYPE = 12;
constexpr int OFFSET_IP = 14;
constexpr int OFFSET_TOS = 15;
constexpr int OFFSET_TTL = 22;
constexpr int OFFSET_PROTOCOL = 23;
constexpr int OFFSET_CHECKSUM = 24;
constexpr int OFFSET_DEST_IP = 30;
constexpr int FCS_BYTES = 4;
constexpr int MIN_FRAME = 64;
constexpr int MAX_FRAME = 1522;

uint32_t crc32(const uint8_t* data, size_t length);
bool fcs_good(const Bytes& frame);
void set_fcs(Bytes& frame);

uint16_t ones_sum(const uint8_t* data, size_t length, uint32_t start = 0);
uint16_t header_checksum(const uint8_t* header, size_t length);
uint16_t checksum_update(uint16_t checksum, uint16_t old_word, uint16_t new_word);

uint64_t read_be(const Bytes& frame, int offset, int count);
void write_be(Bytes& frame, int offset, int count, uint64_t value);

bool parse_hex(const std::string& text, Bytes& out);
std::string to_hex(const Bytes& bytes);
std::string mac_text(uint64_t mac);
bool parse_mac(const std::string& text, uint64_t& mac);
std::string ip_text(uint32_t address);
const char* field_name(int offset, int length);
