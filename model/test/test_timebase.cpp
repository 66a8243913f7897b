#include <map>

#include "timebase.h"
#include "unit_test.h"

using namespace aoip;

namespace {

int64_t reference_term(int32_t trim, int64_t k) {
  const __int128 product = __int128(trim) * k;
  __int128 q = product / (__int128(1) << 32);
  if (product < 0 && q * (__int128(1) << 32) != product) --q;
  return int64_t(q);
}

// Steps the timebase and checks what must hold on every cycle.
struct Monitor {
  Timebase tb;
  uint64_t last_count = 0;
  uint64_t last_tick_cycle = 0;
  bool tick_before = false;
  bool ref_before = false;
  int64_t ticks = 0, jumps = 0, edges = 0, edges_without_tick = 0, ticks_without_edge = 0;
  int64_t seconds = 0, pps_cycles = 0, bad_count = 0, bad_second = 0, bad_tis = 0;
  std::map<uint64_t, int64_t> intervals;
  std::vector<uint64_t> second_cycles;

  void step() {
    tb.step();
    const bool edge = tb.ref_48k && !ref_before;
    if (edge) {
      ++edges;
      if (!tick_before) ++edges_without_tick;
    } else if (tick_before) {
      ++ticks_without_edge;
    }
    ref_before = tb.ref_48k;
    tick_before = tb.tick;
    pps_cycles += tb.pps;
    if (tb.tick) {
      ++ticks;
      jumps += tb.tick_jump;
      if (tb.media_count != last_count + 1) ++bad_count;
      if (last_tick_cycle) ++intervals[tb.cycle - last_tick_cycle];
      last_tick_cycle = tb.cycle;
      last_count = tb.media_count;
      if (tb.tick_in_second != tb.media_count % 48000) ++bad_tis;
    }
    if (tb.second_pulse) {
      ++seconds;
      second_cycles.push_back(tb.cycle);
      if (tb.media_count != tb.seconds * 48000 || tb.phase != 0) ++bad_second;
    }
  }

  void run_seconds(int64_t n) {
    while (seconds < n) step();
    for (int i = 0; i < 2000; ++i) step();
  }
};

void check_steady(const Monitor &m) {
  CHECK_EQ(m.bad_count, 0);
  CHECK_EQ(m.jumps, 0);
  CHECK_EQ(m.bad_second, 0);
  CHECK_EQ(m.bad_tis, 0);
  CHECK_EQ(m.ticks_without_edge, 0);
  CHECK_EQ(m.edges_without_tick, 1);  // the first cycle after reset, phase 0
  for (const auto &interval : m.intervals) CHECK(interval.first == 1041 || interval.first == 1042);
}

}  // namespace

// INCREMENTS
TEST(timebase_constants) {
  CHECK_EQ(nco_nominal, int64_t((__int128(1) << 48) * 48000 / 50000000));
  CHECK_EQ(wc_nominal, int64_t(20) << 32);
  const __int128 scale = __int128(1) << 32;
  CHECK_EQ(wc_trim_k, int64_t((__int128(wc_nominal) * scale + 500000000) / 1000000000));
  CHECK_EQ(nco_trim_k, int64_t((__int128(nco_nominal) * scale + 500000000) / 1000000000));
}

TEST(timebase_increments) {
  CHECK_EQ(wc_increment(0), wc_nominal);
  CHECK_EQ(nco_increment(0), nco_nominal);
  CHECK_EQ(wc_increment(-1), wc_nominal - 86);  // floor, not truncation
  CHECK_EQ(wc_increment(1), wc_nominal + 85);
  for (int32_t trim : {-7900000, -100000, -25000, -1, 1, 25000, 100000, 7900000}) {
    CHECK_EQ(wc_increment(trim), wc_nominal + reference_term(trim, wc_trim_k));
    CHECK_EQ(nco_increment(trim), nco_nominal + reference_term(trim, nco_trim_k));
  }
  // Only the low 24 bits of the register count
  CHECK_EQ(nco_increment(0x1000000 | 25000), nco_increment(25000));
  CHECK_EQ(nco_increment(0xffffff), nco_increment(-1));
}

// The 64-bit product of the specification wraps for |trim| above 7,947,000 ppb.
TEST(timebase_trim_product_wraps) {
  const int32_t trim = 8388607;
  const int64_t wrapped = int64_t(uint64_t(int64_t(trim)) * uint64_t(nco_trim_k)) >> 32;
  CHECK_EQ(nco_increment(trim), nco_nominal + wrapped);
  CHECK(nco_increment(trim) != nco_nominal + reference_term(trim, nco_trim_k));
}

// STEADY RUNS
TEST(timebase_zero_trim) {
  Monitor m;
  m.run_seconds(3);
  check_steady(m);
  CHECK_EQ(m.seconds, 3);
  CHECK_EQ(m.second_cycles.at(0), uint64_t(50000000));
  CHECK_EQ(m.second_cycles.at(2), uint64_t(150000000));
  CHECK_EQ(m.ticks, int64_t(3 * 48000 + 1));  // the 2000 cycles after the third second hold one more
  // Tick interval statistics: a second of 50e6 cycles holds 16,000 of 1041 and 32,000 of 1042.
  CHECK_EQ(m.intervals[1041], 3 * 16000);
  CHECK_EQ(m.intervals[1042], 3 * 32000);
  CHECK_EQ(m.pps_cycles, int64_t(3 * 500000 + 2000));
}

// With zero trim the 48,000th wrap would come one cycle after the second, so the re-alignment issues it.
TEST(timebase_zero_trim_wrap_after_second) {
  Timebase tb;
  while (!tb.second_pulse) tb.step();
  CHECK(tb.tick);
  CHECK(!tb.tick_jump);
  CHECK_EQ(tb.media_count, uint64_t(48000));
  tb.step();
  CHECK(!tb.tick);
  // Without the re-alignment the NCO would have wrapped in the next cycle.
  CHECK_EQ(int64_t(__int128(nco_increment(0)) * 50000001 >> 48), int64_t(48000));
  CHECK_EQ(int64_t(__int128(nco_increment(0)) * 50000000 >> 48), int64_t(47999));
}

TEST(timebase_trims) {
  for (int32_t trim : {-100000, -25000, 1, 25000, 100000}) {
    Monitor m;
    m.tb.set_trim(trim);
    m.run_seconds(2);
    check_steady(m);
    // Every second holds exactly 48,000 ticks.
    CHECK_EQ(m.ticks, int64_t(2 * 48000 + 1));
    const double expected = 50e6 / (1 + trim * 1e-9);
    const double measured = double(m.second_cycles.at(1) - m.second_cycles.at(0));
    CHECK(measured > expected - 1.5 && measured < expected + 1.5);
  }
}

// RE-ALIGNMENT CASES
TEST(timebase_second_wrap_before) {
  Timebase tb;
  tb.seconds = 4;
  tb.nanoseconds = ns_per_second - 20;  // the next cycle is the second
  tb.media_count = 5 * 48000;
  tb.tick_in_second = 0;
  tb.phase = 1000;
  tb.step();
  CHECK(tb.second_pulse);
  CHECK(!tb.tick);
  CHECK_EQ(tb.phase, uint64_t(0));
  CHECK_EQ(tb.media_count, uint64_t(5 * 48000));
}

TEST(timebase_second_wrap_in) {
  Timebase tb;
  tb.seconds = 4;
  tb.nanoseconds = ns_per_second - 20;
  tb.media_count = 5 * 48000 - 1;
  tb.tick_in_second = 47999;
  tb.phase = (uint64_t(1) << 48) - 1000;
  tb.step();
  CHECK(tb.second_pulse && tb.tick && !tb.tick_jump);
  CHECK_EQ(tb.media_count, uint64_t(5 * 48000));
  CHECK_EQ(tb.tick_in_second, 0u);
  CHECK_EQ(tb.phase, uint64_t(0));
}

// A carry in the second's cycle that leaves the count two short is a step of two: tick_jump is asserted.
TEST(timebase_second_carry_two_short) {
  Timebase tb;
  tb.seconds = 4;
  tb.nanoseconds = ns_per_second - 20;
  tb.media_count = 5 * 48000 - 2;
  tb.tick_in_second = 47998;
  tb.phase = (uint64_t(1) << 48) - 1000;
  tb.step();
  CHECK(tb.second_pulse && tb.tick && tb.tick_jump);
  CHECK_EQ(tb.media_count, uint64_t(5 * 48000));
}

TEST(timebase_second_far_behind) {
  Timebase tb;
  tb.seconds = 4;
  tb.nanoseconds = ns_per_second - 20;
  tb.media_count = 5 * 48000 - 7;
  tb.tick_in_second = 47993;
  tb.phase = 12345;
  tb.step();
  CHECK(tb.tick && tb.tick_jump);
  CHECK_EQ(tb.media_count, uint64_t(5 * 48000));
  CHECK_EQ(tb.tick_in_second, 0u);
}

// TIME SET
TEST(timebase_time_set) {
  for (uint64_t ns : {997000000ull, 997010000ull, 997020833ull}) {
    Monitor m;
    for (int i = 0; i < 1000; ++i) m.step();
    m.tb.time_set(1000, ns);
    m.step();
    CHECK_EQ(m.tb.seconds, uint64_t(1000));
    CHECK_EQ(m.tb.nanoseconds, ns);
    CHECK_EQ(m.tb.fraction, uint64_t(0));
    const uint64_t before = m.tb.media_count;
    for (int i = 1; i < time_set_delay; ++i) {
      m.step();
      CHECK(!m.tb.tick_jump);
    }
    CHECK(m.tb.media_count - before <= 1);
    m.step();
    const uint64_t loaded = 1000 * 48000 + ns * 3 / 62500;
    CHECK(m.tb.tick && m.tb.tick_jump);
    CHECK_EQ(m.tb.media_count, loaded);
    CHECK_EQ(m.tb.tick_in_second, uint32_t(loaded % 48000));
    CHECK_EQ(m.tb.phase, uint64_t(0));

    // The count starts up to one tick plus 40 cycles behind the wallclock, so the second finds it one
    // or two short. Two short is a step of two with tick_jump. Either way 1001 * 48000 comes once.
    const double lag = double(ns * 3 % 62500) / 62500 + time_set_delay * 48000.0 / 50e6;
    const int64_t jumps = lag >= 1 ? 1 : 0;
    m.bad_count = m.jumps = 0;
    m.last_count = loaded;
    int64_t target_ticks = 0;
    while (m.seconds == 0) {
      m.step();
      target_ticks += m.tb.tick && m.tb.media_count == 1001 * 48000;
    }
    for (int i = 0; i < 5000; ++i) {
      m.step();
      target_ticks += m.tb.tick && m.tb.media_count == 1001 * 48000;
    }
    CHECK_EQ(m.bad_count, jumps);
    CHECK_EQ(m.jumps, jumps);
    CHECK_EQ(m.bad_second, 0);
    CHECK_EQ(target_ticks, 1);

    // With about half a tick of lag the phase is below 2^47 at the second, so its tick has no
    // ref_48k edge.
    CHECK_EQ(m.ticks_without_edge, ns == 997010000 ? 1 : 0);
  }
}

TEST(timebase_outputs) {
  Timebase tb;
  for (int i = 0; i < 3000; ++i) {
    const bool msb = tb.phase >> 47 & 1;
    tb.step();
    CHECK_EQ(tb.ref_48k, !msb);
  }
  CHECK(tb.pps);
}
