#include "timebase.h"

namespace aoip {

namespace {

constexpr uint64_t phase_mask = (uint64_t(1) << 48) - 1;
constexpr uint64_t fraction_one = uint64_t(1) << 32;

// The product needs 65 bits at the ends of the 24-bit trim range, so it is formed in 128 bits.
// The arithmetic shift floors.
int64_t trim_term(int32_t trim_ppb, int64_t k) {
  const int64_t trim = int32_t(uint32_t(trim_ppb) << 8) >> 8;  // sign-extend 24 bits
  const __int128 product = __int128(trim) * k;
  return int64_t(product >> 32);
}

}  // namespace

int64_t wc_increment(int32_t trim_ppb) { return wc_nominal + trim_term(trim_ppb, wc_trim_k); }
int64_t nco_increment(int32_t trim_ppb) { return nco_nominal + trim_term(trim_ppb, nco_trim_k); }

void Timebase::set_trim(int32_t trim_ppb) {
  wc_step_ = wc_increment(trim_ppb);
  nco_step_ = nco_increment(trim_ppb);
}

void Timebase::time_set(uint64_t s, uint64_t ns) {
  set_request_ = true;
  set_seconds_ = s;
  set_ns_ = ns;
}

void Timebase::load_count(uint64_t count) {
  media_count = count;
  tick_in_second = uint32_t(count % 48000);
}

void Timebase::step() {
  const uint64_t old_count = media_count;
  const bool old_msb = phase >> 47 & 1;
  const bool old_first_10ms = nanoseconds < 10000000;
  tick = tick_jump = second_pulse = false;
  ++cycle;

  // NOMINAL POSITION AFTER A TIME SET
  bool load_now = false;
  if (load_pending_) {
    ++load_cycles_;
    position_ += cycle_units;
    load_now = load_cycles_ >= time_set_delay && position_ % sample_units < cycle_units;
  }

  // WALLCLOCK
  if (set_request_) {
    set_request_ = false;
    seconds = set_seconds_ & ((uint64_t(1) << 48) - 1);
    nanoseconds = set_ns_;
    fraction = 0;
    load_now = false;
    load_pending_ = true;
    load_cycles_ = 0;
    position_ = nanoseconds * 3;
  } else {
    uint64_t total = (nanoseconds << 32 | fraction) + uint64_t(wc_step_);
    if (total >> 32 >= ns_per_second) {
      total -= ns_per_second << 32;
      seconds = (seconds + 1) & ((uint64_t(1) << 48) - 1);
      second_pulse = true;
    }
    nanoseconds = total >> 32;
    fraction = total & (fraction_one - 1);
  }

  // NCO
  phase += uint64_t(nco_step_);
  if (phase >> 48) {
    phase &= phase_mask;
    tick = true;
    ++media_count;
    tick_in_second = tick_in_second + 1 == 48000 ? 0 : tick_in_second + 1;
  }

  // RE-ALIGNMENT AT THE SECOND
  // A second before or with the media count load cancels the load.
  if (second_pulse) {
    load_pending_ = false;
    load_now = false;
    const uint64_t target = seconds * 48000;
    phase = 0;
    if (media_count != target) {
      load_count(target);
      tick = true;
      tick_jump = target != old_count + 1;
    }
  }

  // MEDIA COUNT LOAD AFTER A TIME SET
  if (load_now) {
    load_pending_ = false;
    phase = 0;
    load_count(seconds * 48000 + position_ / sample_units);
    tick = true;
    tick_jump = true;
  }

  // OUTPUTS
  ref_48k = !old_msb;
  pps = old_first_10ms;
}

}  // namespace aoip
