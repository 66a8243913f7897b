// Testbench for the receive losses from the pins of mac_rx to the registers of mac_regs.
module tb_rx_losses;
  import aoip_pkg::*;

  // CLOCKS
  logic clk_rx   = 1'b0;
  logic clk_core = 1'b0;

  always #10.0   clk_core = ~clk_core;
  always #4.0003 clk_rx   = ~clk_rx;

  // RECEIVE CHAIN
  // mac_rx and rx_bridge wired as in rx_path, with the crossing's rx side visible, and the
  // counter events of port 0 into mac_regs.
  logic        rst_rx_n   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [7:0]  rx_data    = '0;
  logic        rx_dv      = 1'b0;
  logic        rx_er      = 1'b0;
  logic [23:0] rx_count;
  logic        mac_valid;
  logic        mac_ready;
  rx_word_t    mac_word;
  logic        mac_up;
  logic        mac_dropped;
  logic        out_valid;
  logic        out_ready  = 1'b0;
  rx_word_t    out_word;
  logic        out_abort;
  logic        rx_up;
  logic [23:0] stamp_now;
  logic [15:0] frames_cut;
  logic [15:0] frames_overflow;
  logic        event_good, event_fcs, event_runt, event_oversize, event_rx_er, event_cut;
  logic [3:0]  event_overflow;
  logic [5:0]  event_reset_drops;
  logic [3:0]  event_down_drops;

  mac_rx mac (
    .clk_rx, .rst_rx_n, .rx_data, .rx_dv, .rx_er, .count (rx_count),
    .out_valid (mac_valid), .out_ready (mac_ready), .out_word (mac_word), .out_up (mac_up), .dropped (mac_dropped)
  );

  rx_bridge bridge (
    .clk_rx, .rst_rx_n, .in_valid (mac_valid), .in_ready (mac_ready), .in_word (mac_word), .in_up (mac_up),
    .in_dropped (mac_dropped), .count (rx_count), .clk_core, .rst_core_n, .out_valid, .out_ready, .out_word,
    .out_abort, .rx_up, .stamp_now, .frames_cut, .frames_overflow, .event_good, .event_fcs, .event_runt,
    .event_oversize, .event_rx_er, .event_cut, .event_overflow, .event_reset_drops, .event_down_drops
  );

  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic        reg_ready;
  logic [31:0] reg_rdata;
  logic [NUM_PORTS-1:0][15:0] rx_offset_ns;
  logic [NUM_PORTS-1:0][15:0] tx_offset_ns;

  mac_regs regs (
    .clk (clk_core), .rst_n (rst_core_n), .reg_valid, .reg_write, .reg_addr, .reg_wdata (32'd0), .reg_ready,
    .reg_rdata, .rx_up ({1'b0, rx_up}), .event_good ({1'b0, event_good}), .event_fcs ({1'b0, event_fcs}),
    .event_runt ({1'b0, event_runt}), .event_oversize ({1'b0, event_oversize}), .event_rx_er ({1'b0, event_rx_er}),
    .event_cut ({1'b0, event_cut}), .event_overflow ({4'd0, event_overflow}),
    .event_reset_drops ({6'd0, event_reset_drops}), .event_down_drops ({4'd0, event_down_drops}),
    .rx_offset_ns, .tx_offset_ns
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  string inject;
  int    shown = 30;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= shown) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // CRC-32
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    return next;
  endfunction

  // BURSTS
  // Each burst waits gap idle cycles after the one before. The data of a frame are the body
  // less its FCS, as delivered in the receive words.
  typedef struct {
    logic [7:0] bytes[$];
    logic [7:0] data[$];
    int         gap;
  } burst_t;

  burst_t bursts[$];

  function automatic burst_t make_frame(input int preamble, input int body, input int gap);
    burst_t      burst;
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    burst.gap = gap;
    for (int i = 0; i < preamble; i++) burst.bytes.push_back(8'h55);
    burst.bytes.push_back(8'hD5);
    for (int i = 0; i < body - 4; i++) begin
      burst.data.push_back(8'($urandom));
      crc = crc_step(crc, burst.data[i]);
    end
    foreach (burst.data[i]) burst.bytes.push_back(burst.data[i]);
    if (body >= 4) begin
      crc = ~crc;
      for (int i = 0; i < 4; i++) burst.bytes.push_back(crc[8*i +: 8]);
    end else begin
      for (int i = 0; i < body; i++) burst.bytes.push_back(8'($urandom));
    end
    return burst;
  endfunction

  // DRIVER
  // Bytes change 1 ns after the rx edge. An rx reset ends the burst under way.
  burst_t  current;
  bit      driving = 0;
  int      index = 0;
  int      idle = 0;

  always @(posedge clk_rx) begin
    #1;
    if (!rst_rx_n) driving = 0;
    if (!driving && bursts.size() > 0 && idle >= bursts[0].gap) begin
      current = bursts.pop_front();
      driving = 1;
      index   = 0;
    end
    if (driving) begin
      rx_dv   = 1'b1;
      rx_data = current.bytes[index];
      index++;
      if (index == current.bytes.size()) begin
        driving = 0;
        idle    = -1;
      end
    end else begin
      rx_dv   = 1'b0;
      rx_data = 8'h00;
    end
    idle++;
  end

  task automatic wait_sent;
    wait (bursts.size() == 0 && !driving);
    repeat (20) @(posedge clk_rx);
  endtask

  // START OF FRAME
  // An SFD with the crossing down is a frame dropped whole. It counts in RX_DOWN_DROPS when
  // its dropped pulse comes at least 30 ns after the rx release and 45 ns after the core
  // release, and no rx reset follows within 100 ns. The cases place their bursts clear of
  // the uncertain times, and an SFD that falls in one fails the run.
  bit      hunting = 1;
  int      sfd_up = 0;                  // SFDs with the crossing up
  int      sfd_down = 0;                // SFDs with the crossing down, counted
  int      sfd_down_core_reset = 0;     // SFDs while the core is in reset
  realtime rx_release_at = -1.0e9;
  realtime core_release_at = -1.0e9;
  realtime last_down_sfd = -1.0e9;

  always @(posedge rst_rx_n)   rx_release_at = $realtime;
  always @(posedge rst_core_n) core_release_at = $realtime;
  always @(negedge rst_rx_n)
    check($realtime - last_down_sfd > 100.0, "rx reset within 100 ns of a dropped frame (testbench placement)");

  always @(posedge clk_rx) begin
    if (rst_rx_n && rx_dv && hunting && rx_data == 8'hD5) begin
      if (mac_up) sfd_up++;
      else if (!rst_core_n) sfd_down_core_reset++;
      else begin
        // The pulse reaches the bridge one rx cycle after the SFD cycle
        check($realtime + 8.0 - rx_release_at >= 30.0 && $realtime + 8.0 - core_release_at >= 45.0,
              "SFD with the crossing down in an uncertain time (testbench placement)");
        sfd_down++;
        last_down_sfd = $realtime;
      end
    end
    if (!rst_rx_n || !rx_dv) hunting = 1;
    else if (rx_data != 8'h55) hunting = 0;
  end

  // READER
  // Takes words while it is let, or up to a set number of words, and collects whole frames.
  typedef struct {
    logic [7:0]  data[$];
    logic [31:0] status;
  } frame_t;

  frame_t  delivered[$];
  frame_t  building;
  bit      open = 0;
  bit      reader_on = 1;
  int      take_limit = -1;             // words still to take before a stall, -1 for none

  always @(posedge clk_core) begin
    if (rst_core_n && out_valid && out_ready) begin
      if (take_limit > 0) take_limit--;
      case (out_word.kind)
        RX_FIRST: begin
          building.data.delete();
          for (int k = 0; k < 4; k++) building.data.push_back(out_word.data[31 - 8*k -: 8]);
          open = 1;
        end
        RX_DATA: for (int k = 0; k < 4; k++) building.data.push_back(out_word.data[31 - 8*k -: 8]);
        RX_LAST: for (int k = 0; k <= int'(out_word.lane); k++) building.data.push_back(out_word.data[31 - 8*k -: 8]);
        RX_STATUS: begin
          building.status = out_word.data;
          if (open) delivered.push_back(building);
          open = 0;
        end
        default: ;
      endcase
    end
    if (out_abort || !rst_core_n) open = 0;
    #1 out_ready = reader_on && take_limit != 0;
  end

  // REGISTERS
  // Port 0's counters as read, offsets 0 to 6 and 0xA, 0xB, with port 1's at zero.
  localparam int COUNTERS = 9;
  typedef int counters_t[COUNTERS];
  string names[COUNTERS] = '{"RX_GOOD", "RX_FCS_ERRORS", "RX_RUNTS", "RX_OVERSIZE", "RX_ER_FRAMES", "RX_CUT",
                             "RX_OVERFLOW", "RX_RESET_DROPS", "RX_DOWN_DROPS"};
  counters_t expected;

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    @(posedge clk_core);
    #1;
    reg_valid = 1'b1;
    reg_addr  = address;
    do @(posedge clk_core); while (!reg_ready);
    value = reg_rdata;
    #1 reg_valid = 1'b0;
  endtask

  task automatic check_counters(input string where);
    logic [31:0] value;
    for (int k = 0; k < COUNTERS; k++) begin
      int expect_value;
      expect_value = expected[k];
      if (inject == "reset_drops" && k == 7 && expected[k] > 0) expect_value++;
      if (inject == "down_drops" && k == 8 && expected[k] > 0) expect_value--;
      if (inject == "held" && k == 2 && where == "short frame held") expect_value--;
      read_register(16'h0780 + 16'((k < 7) ? k : k + 3), value);
      check(value == 32'(expect_value), $sformatf("%s: %s reads %0d, expected %0d", where, names[k], value, expect_value));
      read_register(16'h0790 + 16'((k < 7) ? k : k + 3), value);
      check(value == 32'd0, $sformatf("%s: port 1 %s reads %0d", where, names[k], value));
    end
  endtask

  // The status flags of a frame as the reader counts them. An overflowed frame (bit 27)
  // counts only in RX_OVERFLOW.
  function automatic void count_status(input logic [31:0] status);
    if (status[31:27] == 5'b0) expected[0]++;
    if (status[31] && !status[27]) expected[1]++;
    if (status[30] && !status[27]) expected[2]++;
    if (status[29] && !status[27]) expected[3]++;
    if (status[28] && !status[27]) expected[4]++;
    expected[6] += int'(status[27]) + int'(status[26:24]);
  endfunction

  // A frame of 8 bytes or less gives RX_FIRST with its data bytes and zeros, and an RX_LAST
  // of zeros with lane 0, which the reader collects as five bytes.
  function automatic bit same_data(input frame_t frame, input burst_t burst);
    int bytes;
    bytes = (burst.data.size() <= 4) ? 5 : burst.data.size();
    if (frame.data.size() != bytes) return 0;
    for (int i = 0; i < bytes; i++) begin
      if (frame.data[i] != ((i < burst.data.size()) ? burst.data[i] : 8'h00)) return 0;
    end
    return 1;
  endfunction

  // RX_GOOD, RX_RUNTS and RX_OVERFLOW of port 0 as read
  task automatic read_sums(output int counts [3]);
    logic [31:0] value;
    read_register(16'h0780, value);
    counts[0] = int'(value);
    read_register(16'h0782, value);
    counts[1] = int'(value);
    read_register(16'h0786, value);
    counts[2] = int'(value);
  endtask

  // RESETS
  // Asserted between edges, released 1 ns after an edge of the own clock
  task automatic reset_rx(input real length_ns);
    #0.37 rst_rx_n = 1'b0;
    #(length_ns);
    @(posedge clk_rx) #1 rst_rx_n = 1'b1;
  endtask

  task automatic reset_core(input real length_ns);
    #0.37 rst_core_n = 1'b0;
    #(length_ns);
    @(posedge clk_core) #1 rst_core_n = 1'b1;
  endtask

  task automatic wait_up;
    fork
      wait (rx_up && mac_up);
      begin
        #20us;
        check(0, "crossing not up within 20 us");
      end
    join_any
    disable fork;
  endtask

  // SEQUENCE
  initial begin
    burst_t sent[$];

    if (!$value$plusargs("inject=%s", inject)) inject = "";
    void'($value$plusargs("shown=%d", shown));
    foreach (expected[k]) expected[k] = 0;

    #100;
    @(posedge clk_rx) #1 rst_rx_n = 1'b1;
    @(posedge clk_core) #1 rst_core_n = 1'b1;
    wait_up();
    #1us;
    check_counters("after reset");

    // FRAMES IN THE BRIDGE AT AN RX RESET
    // The reader stalls while 1 to 10 frames of three words each fill the bridge, and the rx
    // side is reset long after the last was written. Every frame counts in RX_RESET_DROPS
    // and nothing else counts. Then the same with the reader holding the first frame open,
    // which counts in RX_CUT, and with a frame being written at the reset, its RX_FIRST in
    // the bridge. A frame whose RX_FIRST has not been written counts nowhere.
    for (int round = 0; round < 12; round++) begin
      int frames;
      bit hold_first;
      frames     = (round < 10) ? round + 1 : $urandom_range(2, 8);
      hold_first = round % 3 == 2;
      reader_on  = 1;
      take_limit = hold_first ? 1 : 0;
      for (int k = 0; k < frames; k++) bursts.push_back(make_frame($urandom_range(0, 7), $urandom_range(9, 12), 14));
      wait_sent();
      #500;
      check(delivered.size() == 0, "a frame was read while the reader stalled");
      reset_rx(200.0);
      expected[7] += hold_first ? frames - 1 : frames;
      expected[5] += int'(hold_first);
      wait_up();
      take_limit = -1;
      #2us;
      if (hold_first) check_counters($sformatf("rx reset with %0d frames in the bridge, one open", frames));
      else            check_counters($sformatf("rx reset with %0d frames in the bridge", frames));
      delivered.delete();
    end

    for (int round = 0; round < 8; round++) begin
      int frames;
      bit first_written;
      int cycles;
      frames        = $urandom_range(1, 5);
      first_written = round % 2 == 0;
      take_limit    = 0;
      for (int k = 0; k < frames; k++) bursts.push_back(make_frame(7, $urandom_range(9, 12), 14));
      bursts.push_back(make_frame(7, 60, 14));
      wait (bursts.size() == 0 && driving);
      // RX_FIRST is written ten cycles after the SFD, the seventh cycle of the burst
      cycles = first_written ? $urandom_range(30, 50) : $urandom_range(0, 12);
      repeat (cycles) @(posedge clk_rx);
      reset_rx(200.0);
      expected[7] += first_written ? frames + 1 : frames;
      wait_up();
      take_limit = -1;
      #2us;
      if (first_written) check_counters($sformatf("rx reset with %0d frames in the bridge and one being written", frames));
      else               check_counters($sformatf("rx reset with %0d frames in the bridge and one before its RX_FIRST", frames));
      delivered.delete();
    end

    // FRAMES WHILE THE CROSSING IS DOWN
    // Bursts of an SFD alone, two rx cycles apart, from the first rx cycle that counts after
    // an rx release, after a core release, and all through a core reset. Each SFD while the
    // crossing is down counts in RX_DOWN_DROPS, except while the core is in reset. Once the
    // crossing is up the bursts stop. An SFD that meets the crossing up is a frame received
    // with an FCS error as a runt.
    for (int round = 0; round < 12; round++) begin
      int down_before;
      int up_before;
      down_before = sfd_down;
      up_before   = sfd_up;
      reader_on   = 1;
      if (round % 3 != 2) begin
        reset_rx(200.0 + 1.3 * round);
        #($urandom_range(22, 30) * 1.0);
      end else begin
        reset_core(200.0 + 1.7 * round);
        foreach (expected[k]) expected[k] = 0;
        #($urandom_range(30, 34) * 1.0);
      end
      while (!mac_up) begin
        bursts.push_back(make_frame(0, 0, 1));
        wait (bursts.size() == 0);
        @(posedge clk_rx);
        #2;
      end
      wait_up();
      #2us;
      expected[8] += sfd_down - down_before;
      for (int k = 0; k < sfd_up - up_before; k++) count_status(32'hC000_0000);
      check(delivered.size() == sfd_up - up_before,
            $sformatf("%0d frames read, %0d SFDs with the crossing up", delivered.size(), sfd_up - up_before));
      if (round % 3 != 2) check_counters("SFDs with the crossing down after an rx release");
      else                check_counters("SFDs with the crossing down after a core release");
      delivered.delete();
    end

    // Frames through a core reset and until the crossing is up count nowhere, and the
    // counters restart with the core.
    begin
      int down_before;
      down_before = sfd_down;
      for (int k = 0; k < 40; k++) bursts.push_back(make_frame(0, 0, 3));
      #0.37 rst_core_n = 1'b0;
      wait_sent();
      #100;
      @(posedge clk_core) #1 rst_core_n = 1'b1;
      foreach (expected[k]) expected[k] = 0;
      wait_up();
      #2us;
      check(sfd_down == down_before, "an SFD met the crossing down after the core release");
      check_counters("SFDs while the core is in reset");
      delivered.delete();
    end

    // A SHORT FRAME THAT FOLLOWS ANOTHER WITHIN THREE CYCLES
    // An SFD alone one idle cycle after a long frame, and a one-byte body one idle cycle
    // after a frame of 4 bytes, end while the tail before them is offered. Both are held and
    // delivered byte for byte, and count as runts with an FCS error. Nothing is lost.
    for (int round = 0; round < 10; round++) begin
      reader_on = 1;
      sent.delete();
      sent.push_back(make_frame(7, 64 + round, 20));
      sent.push_back(make_frame(0, 0, 1));
      sent.push_back(make_frame(7, 4 + round % 5, 20));
      sent.push_back(make_frame(0, 1, 1));
      foreach (sent[i]) bursts.push_back(sent[i]);
      wait_sent();
      #1us;
      check(delivered.size() == 4, $sformatf("%0d of 4 frames read", delivered.size()));
      foreach (delivered[i]) begin
        if (i < sent.size()) begin
          check(same_data(delivered[i], sent[i]), $sformatf("frame %0d of 4 read with other bytes", i));
          count_status(delivered[i].status);
        end
      end
      if (delivered.size() == 4) begin
        check(delivered[0].status[31:24] == 8'h00 && delivered[1].status[31:24] == 8'hC0 &&
              delivered[2].status[31:24] == 8'h40 && delivered[3].status[31:24] == 8'hC0,
              $sformatf("status flags %02h %02h %02h %02h", delivered[0].status[31:24], delivered[1].status[31:24],
                        delivered[2].status[31:24], delivered[3].status[31:24]));
      end
      check_counters("short frame held");
      delivered.delete();
    end

    // A second short frame behind a held one is lost whole. Ten frames of three words fill
    // the bridge to 30 words while the reader stalls, so the next frame's status word is
    // refused and held. An SFD alone one idle cycle after it is held, one more after that is
    // lost, and a long frame follows. The held frame's tail meets a nearly full bridge when
    // the reader goes on, so it may be cut or lost too. Every frame sent must be read whole
    // or counted in RX_OVERFLOW, through bit 27 or the lost field of a status word read.
    for (int round = 0; round < 4; round++) begin
      int whole;
      int overflow_before;
      take_limit = 0;
      for (int k = 0; k < 10; k++) bursts.push_back(make_frame(7, 12, 14));
      wait_sent();
      #200;
      bursts.push_back(make_frame(0, 12, 14));
      bursts.push_back(make_frame(0, 0, 1));
      bursts.push_back(make_frame(0, 0, 1));
      bursts.push_back(make_frame(7, 80, 40));
      #300;
      take_limit = -1;
      wait_sent();
      #2us;
      overflow_before = expected[6];
      whole = 0;
      foreach (delivered[i]) begin
        count_status(delivered[i].status);
        if (!delivered[i].status[27]) whole++;
      end
      check(whole + expected[6] - overflow_before == 14 - (inject == "conserve" ? 1 : 0),
            $sformatf("%0d frames read whole and %0d counted in RX_OVERFLOW, 14 sent", whole,
                      expected[6] - overflow_before));
      check_counters("short frame lost behind a held one");
      delivered.delete();
    end

    // RUNTS INTO A FULL BRIDGE
    // 120 bursts of 1 to 8 bytes after the SFD, each after 1 to 4 idle cycles and 0 to 2
    // preamble bytes, then a good 64-byte frame, while the reader takes one word every
    // 60 ns (first round) or takes words in short spells with pauses of up to 160 ns (second
    // round), so that the bridge stays full and each burst is cut or lost by it, but never
    // more than 7 in a row, the most the lost field of a status word holds. Once the reader
    // runs again a second good frame carries any loss still owed. Every burst counts once,
    // in RX_RUNTS or in RX_OVERFLOW, so RX_RUNTS, RX_OVERFLOW and RX_GOOD add up to 122.
    for (int round = 0; round < 2; round++) begin
      int start_count [3];
      int end_count [3];
      int rise [3];
      int overflowed;
      read_sums(start_count);
      reader_on  = 1;
      take_limit = 0;
      for (int k = 0; k < 120; k++) begin
        bursts.push_back(make_frame($urandom_range(0, 2), $urandom_range(1, 8), $urandom_range(1, 4)));
      end
      bursts.push_back(make_frame(7, 64, 12));
      while (bursts.size() > 0 || driving) begin
        if (round == 0) begin
          take_limit = 1;
          #20;
          take_limit = 0;
          #40;
        end else begin
          take_limit = $urandom_range(3, 8);
          #($urandom_range(60, 200) * 1.0);
          take_limit = 0;
          #($urandom_range(60, 160) * 1.0);
        end
      end
      take_limit = -1;
      #2us;
      bursts.push_back(make_frame(7, 64, 12));
      wait_sent();
      #2us;
      overflowed = 0;
      foreach (delivered[i]) begin
        count_status(delivered[i].status);
        if (delivered[i].status[27]) overflowed++;
        check(delivered[i].status[26:24] != 3'd7,
              $sformatf("round %0d: a lost field at its saturation value 7 (testbench placement)", round));
      end
      read_sums(end_count);
      foreach (rise[k]) rise[k] = end_count[k] - start_count[k];
      $display("runts into a full bridge, round %0d: %0d frames read (%0d overflowed), RX_GOOD +%0d, RX_RUNTS +%0d, RX_OVERFLOW +%0d",
               round, delivered.size(), overflowed, rise[0], rise[1], rise[2]);
      check(rise[2] > 0, $sformatf("round %0d: no burst overflowed, so the case tests nothing", round));
      check(rise[0] + rise[1] + rise[2] - ((inject == "runts_once") ? 1 : 0) == 122,
            $sformatf("round %0d: RX_GOOD, RX_RUNTS and RX_OVERFLOW rose by %0d, %0d and %0d for 122 frames sent",
                      round, rise[0], rise[1], rise[2]));
      check_counters($sformatf("runts into a full bridge, round %0d", round));
      delivered.delete();
    end

    $display("%0d SFDs with the crossing down counted, %0d while the core was in reset, %0d with the crossing up",
             sfd_down, sfd_down_core_reset, sfd_up);
    check(sfd_down >= 20 && sfd_down_core_reset >= 20, "too few SFDs with the crossing down");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10ms;
    check(0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
