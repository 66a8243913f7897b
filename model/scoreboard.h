#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <tuple>
#include <vector>

#include "flow.h"
#include "frame.h"
#include "schedule.h"

namespace aoip {

constexpr int64_t ps_per_us = 1000000;
constexpr int64_t deadline_ps = 25 * ps_per_us;
constexpr int64_t missing_ps = deadline_ps + 30 * ps_per_us;
constexpr int64_t commit_window_ps = 1 * ps_per_us;
constexpr int64_t tick_ps = 1000000000000 / 48000;  // nominal, rounded down

enum FrameError : unsigned {
  error_runt = 1u << 0,
  error_fcs = 1u << 1,
  error_unknown = 1u << 2,
  error_port = 1u << 3,
  error_first_sample = 1u << 4,
  error_sequence = 1u << 5,
  error_duplicate = 1u << 6,
  error_bytes = 1u << 7,
  error_order = 1u << 8,
  error_late = 1u << 9,
  error_early = 1u << 10,
};

std::string describe(unsigned errors);
int count_errors(unsigned errors);

class Scoreboard {
 public:
  struct PortStats {
    int64_t frames = 0;
    int64_t passed = 0;
    int64_t failed = 0;
    int64_t late = 0;
    int64_t missing = 0;
    int64_t mismatched = 0;
    int64_t other = 0;
    int64_t zero_tail = 0;              // frames accepted with a zero-filled end after a loss or jump
    int64_t worst_ticks = 0;            // ticks with three plus three frames seen
    int64_t margin_all = INT64_MAX;     // ps to D + 25 us, smallest
    int64_t margin_worst = INT64_MAX;   // same, over ticks with three plus three frames
  };

  explicit Scoreboard(Variant variant = Variant::stated, int trim_ppb = 0);

  void commit(int64_t t);
  void tick(uint64_t mc, int64_t t, bool jump);
  void audio(bool valid, uint64_t valid_from, int64_t t);
  void frame_begin(int port, int64_t t);
  void frame_byte(int value, int64_t t);
  unsigned frame_end(int64_t t);  // error bits of the frame
  int finish(int64_t t);          // prints the summary, returns the total error count

  const std::vector<FlowConfig> &flows() const { return flows_; }
  const PortConfig &port(int p) const { return ports_[p]; }
  const PortStats &stats(int p) const { return stats_[p]; }
  int64_t interface_errors() const { return interface_errors_; }
  int64_t passed() const { return stats_[0].passed + stats_[1].passed; }
  int64_t failed() const;
  const std::vector<std::string> &messages() const { return messages_; }
  void set_quiet(bool quiet) { quiet_ = quiet; }
  int trim_ppb() const { return trim_ppb_; }

 private:
  struct FlowTrack {
    std::deque<ScheduledPacket> expected;
    bool seen = false;
    bool gap = false;  // a required packet was reported missing since the last frame
    uint16_t last_seq = 0;
  };
  struct OpenFrame {
    bool open = false;
    int64_t begin = 0;
    Bytes bytes;
    std::vector<int64_t> times;
  };
  struct OrderKey {
    bool valid = false;
    int epoch = 0;
    uint64_t due = 0;
    int wire = 0;
    int flow = 0;
  };

  struct Deferred {  // a frame that ended before any tick at or after its due tick was reported
    int port;
    int flow;
    int epoch;
    uint64_t first_mc;
    uint64_t due;
    int64_t last_payload;
    bool passed;
  };

  uint64_t extend(uint64_t value) const;  // 32-bit count to 64 bits near the last tick
  unsigned judge_deadline(int port, int flow, int epoch, uint64_t first_mc, uint64_t due, int64_t due_time,
                          int64_t last_payload);
  void resolve_deferred(bool at_finish);
  bool due_time(int epoch, uint64_t due, int64_t &time, bool *exact = nullptr) const;
  void allow_zero_tail(const char *event);
  bool zero_tail_matches(const ScheduledPacket &packet, int port, uint16_t seq, const Bytes &bytes, int &from) const;
  void step_calendar(uint64_t mc, bool jump);
  void expire(int64_t now);
  unsigned check_frame(int port, const OpenFrame &frame);
  void report(const char *format, ...);
  void interface_error(const char *what);

  std::vector<FlowConfig> flows_;
  std::array<PortConfig, num_ports> ports_;
  std::map<uint32_t, int> flow_of_ssrc_;
  Calendar calendar_;
  int trim_ppb_;

  bool commit_seen_ = false;
  bool commit_waiting_ = false;
  bool commit_deferred_ = false;
  int64_t commit_time_ = 0;

  bool have_tick_ = false;
  uint64_t last_mc_ = 0;
  std::vector<std::map<uint64_t, int64_t>> tick_time_{1};  // reported tick times per epoch
  int epoch_ = 0;
  int64_t tick_period_ = tick_ps;  // at the trim of the run
  struct DueGroup {
    int six = 0;
    int forty_eight = 0;
    bool counted = false;
  };
  std::map<std::tuple<int, int, uint64_t>, DueGroup> due_groups_;  // per port, epoch and due tick

  std::vector<Deferred> deferred_;
  std::vector<FlowTrack> tracks_;
  std::array<OpenFrame, num_ports> open_;
  int current_port_ = -1;
  std::array<OrderKey, num_ports> order_;
  std::array<PortStats, num_ports> stats_;
  int64_t interface_errors_ = 0;
  std::vector<std::string> messages_;
  int64_t reported_ = 0;
  bool quiet_ = false;
};

}  // namespace aoip
