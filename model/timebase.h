#pragma once
#include <cstdint>

namespace aoip {

constexpr int64_t wc_nominal = 85899345920;    // 20 ns, 32 fraction bits
constexpr int64_t wc_trim_k = 368934881474;
constexpr int64_t nco_nominal = 270215977642;  // floor(2^48 * 48000 / 50e6)
constexpr int64_t nco_trim_k = 1160568786829;
constexpr int time_set_delay = 40;
constexpr uint64_t sample_units = 62500;  // a sample in thirds of a nanosecond
constexpr uint64_t cycle_units = 60;      // a nominal core cycle in the same units
constexpr uint64_t ns_per_second = 1000000000;
constexpr uint64_t core_hz = 50000000;

int64_t wc_increment(int32_t trim_ppb);
int64_t nco_increment(int32_t trim_ppb);

class Timebase {
 public:
  // State after the cycle last stepped
  uint64_t seconds = 0;      // 48 bits
  uint64_t nanoseconds = 0;  // 30 bits
  uint64_t fraction = 0;     // 32 bits
  uint64_t phase = 0;        // 48 bits
  uint64_t media_count = 0;
  uint32_t tick_in_second = 0;
  bool tick = false;
  bool tick_jump = false;
  bool second_pulse = false;
  bool ref_48k = false;      // registered ~phase[47]
  bool pps = false;
  uint64_t cycle = 0;

  void set_trim(int32_t trim_ppb);
  void time_set(uint64_t s, uint64_t ns);  // applied in the next step
  void step();

 private:
  void load_count(uint64_t count);

  int64_t wc_step_ = wc_nominal;
  int64_t nco_step_ = nco_nominal;
  bool set_request_ = false;
  uint64_t set_seconds_ = 0;
  uint64_t set_ns_ = 0;
  bool load_pending_ = false;
  int load_cycles_ = 0;     // cycles since the write
  uint64_t position_ = 0;   // nominal wallclock in thirds of a nanosecond
};

}  // namespace aoip
