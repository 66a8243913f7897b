#include <cmath>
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
TEST(timebase_trim_product_exact) {
  // At the ends of the range the product needs 65 bits, where a 64-bit one wraps
  for (const int32_t trim : {8388607, -8388608}) {
    const int64_t wrapped = int64_t(uint64_t(int64_t(trim)) * uint64_t(nco_trim_k)) >> 32;
    CHECK_EQ(nco_increment(trim), nco_nominal + reference_term(trim, nco_trim_k));
    CHECK(nco_increment(trim) != nco_nominal + wrapped);
  }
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
namespace {

struct SetCase {
  uint64_t ns;
  int32_t trim;
  uint64_t load_delay;  // cycles from the write to the media count load, zero where the second comes first
  uint64_t sample;      // sample within the second that the load sets
};

// Shift of the reference edge at a second, in core cycles, from the state before the second's cycle.
double second_shift(const Timebase &before, int32_t trim, uint64_t target) {
  const uint64_t sum = before.phase + uint64_t(nco_increment(trim));
  const int64_t carried = int64_t(before.media_count + (sum >> 48));
  const double units = double(carried - int64_t(target)) * 281474976710656.0 + double(sum & ((uint64_t(1) << 48) - 1));
  return units / double(nco_increment(trim));
}

}  // namespace

// The load comes at the first nominal sample boundary at least 40 cycles after the write, so the next
// second finds the NCO within a cycle of its wrap.
TEST(timebase_time_set) {
  const SetCase cases[] = {
      {997000000, 0, 1042, 47857},     // 3 N on a boundary at the write
      {997010000, 0, 542, 47857},
      {997020833, 0, 1042, 47858},
      {61700, 0, 40, 3},               // boundary in the fortieth cycle
      {61720, 0, 1081, 4},             // boundary in the thirty-ninth cycle
      {999812292, 0, 1053, 47992},
      {997000000, 25000, 1042, 47857},
      {999999600, 0, 0, 0},            // the second comes first
      {999990000, 25000, 0, 0},        // the second comes in the load cycle
  };
  for (const SetCase &c : cases) {
    Monitor m;
    m.tb.set_trim(c.trim);
    for (int i = 0; i < 1000; ++i) m.step();
    m.tb.time_set(1000, c.ns);
    m.step();
    CHECK_EQ(m.tb.seconds, uint64_t(1000));
    CHECK_EQ(m.tb.nanoseconds, c.ns);
    CHECK_EQ(m.tb.fraction, uint64_t(0));

    // Until the load the old count runs on
    uint64_t cycles = 0;
    int64_t edges_missing = 0;
    bool loaded = false;
    Timebase before = m.tb;
    while (m.seconds == 0) {
      before = m.tb;
      m.step();
      ++cycles;
      if (m.tb.tick_jump && !m.tb.second_pulse) {
        CHECK(!loaded);
        loaded = true;
        CHECK_EQ(cycles, c.load_delay);
        CHECK_EQ(m.tb.media_count, 1000 * 48000 + c.sample);
        CHECK_EQ(m.tb.tick_in_second, uint32_t(c.sample));
        CHECK_EQ(m.tb.phase, uint64_t(0));
        m.bad_count = m.jumps = 0;
        m.last_count = m.tb.media_count;
        m.step();  // the load tick's own edge, if any, is seen here
        ++cycles;
        edges_missing = m.ticks_without_edge;
      }
      if (!loaded) CHECK(!m.tb.tick || m.tb.media_count == before.media_count + 1 || m.tb.second_pulse);
    }
    CHECK_EQ(loaded, c.load_delay != 0);

    // The second after a load moves the reference edge by less than one cycle plus the trim over the load
    // delay, and its tick is no jump.
    if (loaded) {
      const double shift = second_shift(before, c.trim, 1001 * 48000);
      const double bound = 1.0 + double(time_set_delay + 1042) * std::abs(double(c.trim)) * 1e-9;
      CHECK(std::abs(shift) <= bound);
      CHECK_EQ(m.jumps, 0);
      CHECK_EQ(m.bad_count, 0);
      m.step();
      CHECK_EQ(m.ticks_without_edge, edges_missing);
    }
    CHECK_EQ(m.tb.media_count, uint64_t(1001 * 48000));
    CHECK_EQ(m.bad_second, 0);
  }
}

// A second time set while a load is pending restarts the count of cycles and the nominal position.
TEST(timebase_time_set_restart) {
  Timebase tb;
  for (int i = 0; i < 100; ++i) tb.step();
  tb.time_set(4000, 500000000);
  for (int i = 0; i < 10; ++i) tb.step();
  tb.time_set(4100, 61700);
  uint64_t cycles = 0;
  do {
    tb.step();
    ++cycles;
  } while (!tb.tick_jump && cycles < 5000);
  CHECK_EQ(cycles, uint64_t(41));
  CHECK_EQ(tb.media_count, uint64_t(4100) * 48000 + 3);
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
