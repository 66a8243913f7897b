#pragma once
#include <array>
#include <cstdint>
#include <vector>

namespace aoip {

constexpr int num_flows = 256;
constexpr int num_ports = 2;
constexpr int num_channels = 256;
constexpr int header_bytes = 54;
constexpr int wire_overhead = 78;
constexpr int shadow_words = 10;

struct FlowConfig {
  bool enable = false;
  int port = 0;
  int packet_time = 0;  // P
  int channels = 0;     // C
  int offset = 0;
  int payload_type = 0;
  int dscp = 0;
  int ttl = 0;
  uint16_t initial_seq = 0;
  std::array<uint8_t, 8> channel_map{};
  uint64_t dst_mac = 0;  // 48 bits, byte 0 in bits 47:40
  uint32_t dst_ip = 0;
  uint16_t src_udp_port = 0;
  uint16_t dst_udp_port = 0;
  uint32_t ssrc = 0;

  bool operator==(const FlowConfig &other) const;
};

struct PortConfig {
  uint64_t mac = 0;
  uint32_t ip = 0;
};

enum class Variant { stated = 0, one_bank = 1, two_large = 2 };

// SHADOW AND PORT WORDS
uint32_t encode_flow_word(const FlowConfig &cfg, int word);
FlowConfig decode_flow_words(const std::array<uint32_t, shadow_words> &words);
uint32_t encode_port_word(const PortConfig &cfg, int word);
PortConfig decode_port_words(uint32_t mac_hi, uint32_t mac_lo, uint32_t ip);

// STATED LOAD
std::vector<FlowConfig> stated_load(Variant variant);
PortConfig stated_port(int port);

// RULES
bool packet_time_legal(int packet_time);
bool config_legal(const FlowConfig &cfg);
uint32_t tdm_sample(int channel, uint64_t mc);
inline int wire_bytes(int packet_time, int channels) { return wire_overhead + 3 * packet_time * channels; }
inline int wire_cycles(int bytes) { return (2 * bytes + 4) / 5; }
inline int frame_bytes(int packet_time, int channels) { return header_bytes + 3 * packet_time * channels; }

}  // namespace aoip
