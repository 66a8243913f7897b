// Testbench for the receive MAC: start of frame, FCS, lengths, RX_ER, word timing, overflow and resets.
module tb_mac_rx;
  import aoip_pkg::*;

  // CLOCK
  logic clk_rx = 1'b0;
  always #4.0 clk_rx = ~clk_rx;

  // DUT
  logic        rst_rx_n  = 1'b0;
  logic [7:0]  rx_data   = '0;
  logic        rx_dv     = 1'b0;
  logic        rx_er     = 1'b0;
  logic [23:0] count     = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  rx_word_t    out_word;
  logic        out_up    = 1'b1;
  logic        dropped;

  mac_rx dut (.*);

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
  // A burst is the bytes on rx_data while rx_dv is high, with their rx_er values.
  typedef enum int {
    NORMAL,          // delivered whole
    IGNORED,         // no start of frame, no words
    CUT,             // data word cut_word refused
    HOLD_STATUS,     // status word refused for hold cycles
    LOST_FIRST,      // RX_FIRST refused, frame lost whole
    LOST_SILENT,     // RX_FIRST falls due while a status word is held, no words
    RESET_MID,       // rx reset in the cycle after RX_FIRST is offered
    DOWN_MID,        // out_up low from the cycle after RX_FIRST until 50 cycles later
    DOWN_WHOLE,      // out_up low for the whole burst and 12 cycles after it, or for span cycles
    DOWN_HELD,       // status word held, then out_up low while it is held
    DOWN_AT_SFD,     // out_up low in the SFD cycle alone
    DOWN_TO_SFD,     // out_up low from the first byte to the cycle before the SFD
    DOWN_AFTER_SFD,  // out_up low in the cycle after the SFD alone
    NO_WORDS         // gives no words, dropped by a stop that another burst sets up
  } mode_t;

  class burst_c;
    logic [7:0] bytes[$];
    bit         errors[$];
    int         gap = 1;          // idle cycles before the burst
    mode_t      mode = NORMAL;
    int         cut_word = 0;
    int         hold = 0;
    int         lost_before = 0;  // expected lost field of this frame's status
    int         span = 0;         // DOWN_WHOLE: cycles of out_up low from the first byte, 0 for the burst
    int         frame = 0;
  endclass

  burst_c bursts[$];
  int     frame_number = 0;

  // Builds preamble, SFD, data and FCS. fcs_bad flips one bit of the body.
  function automatic burst_c make_frame(input int preamble, input int body_bytes, input bit fcs_bad,
                                        input int error_at);
    burst_c      burst = new;
    logic [31:0] crc   = 32'hFFFFFFFF;
    logic [7:0]  data[$];
    int          data_bytes;
    for (int i = 0; i < preamble; i++) burst.bytes.push_back(8'h55);
    burst.bytes.push_back(8'hD5);
    data_bytes = (body_bytes >= 4) ? body_bytes - 4 : 0;
    for (int i = 0; i < data_bytes; i++) begin
      data.push_back(8'($urandom));
      crc = crc_step(crc, data[i]);
    end
    crc = ~crc;
    for (int i = 0; i < data_bytes; i++) burst.bytes.push_back(data[i]);
    if (body_bytes >= 4) begin
      for (int i = 0; i < 4; i++) burst.bytes.push_back(crc[8*i +: 8]);
    end else begin
      for (int i = 0; i < body_bytes; i++) burst.bytes.push_back(8'($urandom));
    end
    if (fcs_bad && body_bytes > 0) begin
      int position = preamble + 1 + $urandom_range(0, body_bytes - 1);
      burst.bytes[position] ^= 8'(1 << $urandom_range(0, 7));
    end
    for (int i = 0; i < burst.bytes.size(); i++) burst.errors.push_back(i == error_at);
    burst.frame = frame_number++;
    return burst;
  endfunction

  // EXPECTED WORDS
  typedef struct {
    rx_word_t word;
    logic [3:0] lane_mask;     // bytes of data to compare
    int   earliest;            // cycle bounds of the transfer, -1 for none
    int   latest;
    int   refuse;              // offers to refuse before the transfer
    bit   lost;                // refused and never taken
    bit   spaced;              // at least 4 cycles after the word before it
    int   after_last;          // offered exactly at max(earliest, last transfer + after_last), 0 for none
    int   follow;              // offered exactly this many cycles after the last transfer, 0 for none
    int   frame;
  } expect_t;

  expect_t expected[$];

  function automatic void expect_word(input rx_word_t word, input logic [3:0] mask, input int earliest,
                                      input int latest, input int frame);
    expect_t entry;
    entry.word       = word;
    entry.lane_mask  = mask;
    entry.earliest   = earliest;
    entry.latest     = latest;
    entry.refuse     = 0;
    entry.lost       = 0;
    entry.spaced     = 0;
    entry.after_last = 0;
    entry.follow     = 0;
    entry.frame      = frame;
    expected.push_back(entry);
  endfunction

  // Reference of the words of one burst. start is the cycle of its first byte.
  function automatic void expect_burst(input burst_c burst, input int start);
    int          sfd;
    int          body;
    int          data_bytes;
    int          words;
    int          g;
    int          status_at;
    logic [7:0]  data[$];
    logic [31:0] crc = 32'hFFFFFFFF;
    bit          er = 0;
    bit          fcs_error;
    logic [31:0] status;
    logic [23:0] stamp;
    int          first_entry;

    if (burst.mode inside {IGNORED, LOST_SILENT, DOWN_WHOLE, DOWN_AT_SFD, DOWN_AFTER_SFD, NO_WORDS}) return;

    sfd = 0;
    while (burst.bytes[sfd] == 8'h55) sfd++;
    body = burst.bytes.size() - sfd - 1;
    g    = start + burst.bytes.size();
    for (int i = 0; i < burst.bytes.size(); i++) er |= burst.errors[i];
    for (int i = 0; i < body; i++) crc = crc_step(crc, burst.bytes[sfd + 1 + i]);
    stamp = 24'(start + sfd);                 // the counter equals the cycle number

    if (body > 1522) begin
      data_bytes = 1518;
      fcs_error  = 0;
    end else begin
      data_bytes = (body >= 4) ? body - 4 : 0;
      fcs_error  = (body < 4) || (crc != 32'hDEBB20E3);
    end
    for (int i = 0; i < data_bytes; i++) data.push_back(burst.bytes[sfd + 1 + i]);
    if (inject == "fcs" && burst.frame == 5) fcs_error = !fcs_error;

    status = {fcs_error, body < 64, body > 1522, er, 1'b0, 3'(burst.lost_before), stamp};
    first_entry = expected.size();

    if (body <= 8) begin
      rx_word_t first;
      rx_word_t last;
      first.kind = RX_FIRST;
      first.lane = 2'd0;
      for (int k = 0; k < 4; k++) first.data[31 - 8*k -: 8] = (k < data_bytes) ? data[k] : 8'h00;
      last.kind = RX_LAST;
      last.lane = 2'd0;
      last.data = '0;
      // A short frame that ends while the tail before it is offered is held, and its tail
      // follows that one: RX_FIRST in the second cycle after the earlier RX_STATUS is taken.
      expect_word(first, 4'b1111, g + 2, g + 2, burst.frame);
      expected[$].after_last = (inject == "held") ? 1 : 2;
      expect_word(last, 4'b1111, -1, -1, burst.frame);
      expected[$].follow = 1;
      status_at = -1;
    end else begin
      words = (data_bytes + 3) / 4;
      for (int w = 0; w < words; w++) begin
        rx_word_t word;
        logic [3:0] mask;
        int earliest;
        int latest;
        word.kind = (w == 0) ? RX_FIRST : (w == words - 1) ? RX_LAST : RX_DATA;
        word.lane = (w == words - 1) ? 2'((data_bytes - 1) % 4) : 2'd0;
        for (int k = 0; k < 4; k++) begin
          mask[3 - k] = (4*w + k < data_bytes);
          word.data[31 - 8*k -: 8] = (4*w + k < data_bytes) ? data[4*w + k] : 8'h00;
        end
        if (inject == "data" && burst.frame == 20 && w == 1) word.data[0] = ~word.data[0];
        if (inject == "lane" && burst.frame == 9 && w == words - 1) word.lane = word.lane + 2'd1;
        earliest = -1;
        latest   = -1;
        if (w == 0) begin
          earliest = start + sfd + 10;
          latest   = earliest;
        end else if (w == words - 1 && body <= 1522) begin
          earliest = g + 2;
          latest   = g + 2;
        end else if (w < words - 1) begin
          latest = g + 1;
        end
        if (inject == "timing" && burst.frame == 11 && w == 0) begin
          earliest++;
          latest++;
        end
        expect_word(word, mask, earliest, latest, burst.frame);
        if (w > 0 && w < words - 1) expected[$].spaced = 1;
        if (w == words - 1 && body > 1522) expected[$].spaced = 1;
      end
      status_at = g + 3;
    end

    begin
      rx_word_t word;
      word.kind = RX_STATUS;
      word.lane = 2'd0;
      word.data = status;
      if (body > 1522)     expect_word(word, 4'b1111, g + 2, g + 3, burst.frame);
      else if (body <= 8) begin
        expect_word(word, 4'b1111, -1, -1, burst.frame);
        expected[$].follow = 1;
      end else             expect_word(word, 4'b1111, status_at, status_at, burst.frame);
    end

    // Overflow forms
    case (burst.mode)
      CUT: begin
        // Words up to the cut stay. The refused word is offered once. Status gets bits 31 and 27.
        int index = first_entry + burst.cut_word;
        expect_t status_entry = expected[$];
        status_entry.word.data[31] = 1'b1;
        status_entry.word.data[27] = 1'b1;
        status_entry.earliest = -1;
        status_entry.latest   = -1;
        while (expected.size() > index + 1) void'(expected.pop_back());
        expected[index].refuse = 1;
        expected[index].lost   = 1;
        expected.push_back(status_entry);
      end
      HOLD_STATUS: begin
        expected[$].refuse = burst.hold;
      end
      DOWN_HELD: begin
        expected[$].refuse = 1000000;
        expected[$].lost   = 1;
      end
      LOST_FIRST: begin
        while (expected.size() > first_entry + 1) void'(expected.pop_back());
        expected[first_entry].refuse = 1;
        expected[first_entry].lost   = 1;
      end
      RESET_MID, DOWN_MID: begin
        while (expected.size() > first_entry + 1) void'(expected.pop_back());
      end
      default: ;
    endcase
  endfunction

  // DRIVER AND MONITOR
  // One process on the rising edge: sample the outputs of the cycle that ends, then drive the
  // inputs of the next one. cycle numbers the cycle whose values are being sampled.
  int      cycle = 0;
  burst_c  current;
  int      index = 0;
  int      idle = 0;
  int      reset_at = -1;
  int      down_from = -1;
  int      down_to = -1;
  int      last_transfer = -1000;
  int      last_frame = -1;
  int      held_count = 0;           // refused offers of the expected head in a row
  bit      head_offered = 0;
  int      transfers = 0;
  bit      down_held_pending = 0;
  int      held_frames = 0;          // short frames whose RX_FIRST waited for the tail before them

  // DROPPED
  // An SFD is the first byte of a burst other than 0x55 when it is 0xD5. A cycle with an SFD
  // and out_up low must give dropped in the next cycle, and no other cycle may.
  bit      hunting = 1;
  bit      sfd_down_before = 0;
  int      drops_expected = 0;
  int      drops_seen = 0;

  always @(posedge clk_rx) begin
    bit sfd_now;
    check(dropped == sfd_down_before,
          $sformatf("cycle %0d: dropped %0d, SFD with out_up low in the cycle before %0d", cycle, dropped, sfd_down_before));
    if (dropped) drops_seen++;
    sfd_now = rst_rx_n && rx_dv && hunting && rx_data == 8'hD5;
    sfd_down_before = sfd_now && !out_up;
    if (inject == "dropped" && sfd_down_before && drops_expected == 2) sfd_down_before = 0;
    if (sfd_down_before) drops_expected++;
    if (!rst_rx_n || !rx_dv) hunting = 1;
    else if (rx_data != 8'h55) hunting = 0;
  end

  always @(posedge clk_rx) begin
    // MONITOR
    // Offers while the crossing is down are not writes and are not compared.
    if (rst_rx_n && out_up) begin
      if (out_valid) begin
        if (expected.size() == 0) begin
          check(0, $sformatf("cycle %0d: unexpected word kind %0d data %08h", cycle, out_word.kind, out_word.data));
        end else begin
          automatic expect_t head = expected[0];
          bit same;
          same = (out_word.kind == head.word.kind) && (out_word.lane == head.word.lane);
          for (int k = 0; k < 4; k++) begin
            if (head.lane_mask[3 - k] && out_word.data[31 - 8*k -: 8] != head.word.data[31 - 8*k -: 8]) same = 0;
          end
          check(same, $sformatf("cycle %0d frame %0d: word kind %0d lane %0d data %08h, expected kind %0d lane %0d data %08h",
                                cycle, head.frame, out_word.kind, out_word.lane, out_word.data,
                                head.word.kind, head.word.lane, head.word.data));
          if (!head_offered && head.after_last > 0) begin
            int due;
            due = (last_transfer + head.after_last > head.latest) ? last_transfer + head.after_last : head.latest;
            check(cycle == due && cycle >= head.earliest,
                  $sformatf("cycle %0d frame %0d: kind %0d offered, due in cycle %0d (G + 2 is %0d, last transfer %0d)",
                            cycle, head.frame, head.word.kind, due, head.latest, last_transfer));
            if (due > head.latest) held_frames++;
          end else if (!head_offered && head.follow > 0) begin
            check(cycle == last_transfer + head.follow,
                  $sformatf("cycle %0d frame %0d: kind %0d offered, due %0d cycles after the transfer in cycle %0d",
                            cycle, head.frame, head.word.kind, head.follow, last_transfer));
          end else if (!head_offered) begin
            if (head.earliest >= 0)
              check(cycle >= head.earliest, $sformatf("cycle %0d frame %0d: kind %0d offered before cycle %0d",
                                                      cycle, head.frame, head.word.kind, head.earliest));
            if (head.latest >= 0)
              check(cycle <= head.latest, $sformatf("cycle %0d frame %0d: kind %0d offered after cycle %0d",
                                                    cycle, head.frame, head.word.kind, head.latest));
            if (head.spaced && last_frame == head.frame)
              check(cycle - last_transfer >= 4, $sformatf("cycle %0d frame %0d: words %0d cycles apart",
                                                          cycle, head.frame, cycle - last_transfer));
          end
          head_offered = 1;
          if (!out_ready) begin
            held_count++;
            expected[0].refuse--;
            if (expected[0].refuse <= 0 && head.lost) begin
              void'(expected.pop_front());
              head_offered = 0;
              held_count   = 0;
            end
          end else begin
            last_transfer = cycle;
            last_frame    = head.frame;
            transfers++;
            held_count   = 0;
            head_offered = 0;
            void'(expected.pop_front());
          end
        end
      end else if (held_count > 0 && expected.size() > 0 && expected[0].word.kind == RX_STATUS) begin
        check(0, $sformatf("cycle %0d: refused status word not offered again", cycle));
        held_count = 0;
      end
    end
    cycle++;

    // READY
    // Refuse while the next expected word is to be refused, and while the crossing is down.
    out_ready <= out_up_next() && !(expected.size() > 0 && expected[0].refuse > 0);

    // DRIVER
    count <= 24'(cycle);
    if (reset_at == cycle) begin
      rst_rx_n <= 1'b0;
      rx_dv    <= 1'b0;
      rx_er    <= 1'b0;
      current  = null;
    end else if (reset_at + 3 == cycle) begin
      rst_rx_n <= 1'b1;
    end
    out_up <= out_up_next();

    if (current == null && bursts.size() > 0 && !in_reset()) begin
      current = bursts.pop_front();
      idle    = 0;
      index   = -1;
    end
    if (current != null && !in_reset()) begin
      if (index < 0) begin
        if (idle < current.gap) begin
          rx_dv <= 1'b0;
          rx_er <= 1'b0;
          idle++;
        end else begin
          index = 0;
        end
      end
      if (index >= 0) begin
        if (index == 0) begin
          automatic int sfd = 0;
          expect_burst(current, cycle);
          while (sfd < current.bytes.size() && current.bytes[sfd] == 8'h55) sfd++;
          if (current.mode == RESET_MID) reset_at = cycle + sfd + 11;
          if (current.mode == DOWN_MID) begin
            down_from = cycle + sfd + 11;
            down_to   = down_from + 50;
          end
          if (current.mode == DOWN_WHOLE) begin
            down_from = cycle;
            down_to   = cycle + ((current.span > 0) ? current.span : current.bytes.size() + 12);
          end
          if (current.mode == DOWN_AT_SFD) begin
            down_from = cycle + sfd;
            down_to   = down_from + 1;
          end
          if (current.mode == DOWN_TO_SFD) begin
            down_from = cycle;
            down_to   = cycle + sfd;
          end
          if (current.mode == DOWN_AFTER_SFD) begin
            down_from = cycle + sfd + 1;
            down_to   = down_from + 1;
          end
          if (current.mode == DOWN_HELD) down_held_pending = 1;
        end
        rx_dv   <= 1'b1;
        rx_data <= current.bytes[index];
        rx_er   <= current.errors[index];
        index++;
        if (index == current.bytes.size()) begin
          current = null;
        end
      end
    end else if (!in_reset()) begin
      rx_dv <= 1'b0;
      rx_er <= 1'b0;
    end

    // A held status word of DOWN_HELD is refused for 6 offers, then the crossing stops.
    if (down_held_pending && held_count >= 6) begin
      down_from = cycle + 1;
      down_to   = cycle + 40;
      down_held_pending = 0;
    end
    if (down_to == cycle && expected.size() > 0 && expected[0].lost && expected[0].word.kind == RX_STATUS) begin
      void'(expected.pop_front());
      head_offered = 0;
      held_count   = 0;
    end
  end

  function automatic bit in_reset;
    return cycle >= reset_at && cycle <= reset_at + 3;
  endfunction

  function automatic bit out_up_next;
    return !(cycle >= down_from && cycle < down_to);
  endfunction

  int debug_from = -1;
  initial if (!$value$plusargs("debug=%d", debug_from)) debug_from = -1;
  always @(posedge clk_rx) begin
    if (debug_from >= 0 && cycle >= debug_from && cycle < debug_from + 60)
      $display("cycle %0d rst %0d dv %0d data %02h up %0d ready %0d valid %0d kind %0d lane %0d word %08h",
               cycle, rst_rx_n, rx_dv, rx_data, out_up, out_ready, out_valid, out_word.kind, out_word.lane, out_word.data);
  end

  // Nothing is offered while the crossing is down.
  always @(posedge clk_rx) begin
    if (!out_up && out_valid && out_ready) check(0, "word taken while out_up is low");
    if (!rst_rx_n) check(!out_valid, "out_valid during reset");
  end

  // SEQUENCING
  task automatic wait_idle;
    while (bursts.size() > 0 || current != null) @(posedge clk_rx);
    repeat (40) @(posedge clk_rx);
  endtask

  function automatic void push(input burst_c burst, input int gap);
    burst.gap = gap;
    bursts.push_back(burst);
  endfunction

  int long_bodies[12] = '{1517, 1518, 1519, 1520, 1521, 1522, 1523, 1524, 1525, 1526, 1600, 2000};
  int hold_sweep[6]   = '{0, 1, 2, 3, 5, 9};

  initial begin
    burst_c burst;
    int     transfers_before;

    if (!$value$plusargs("inject=%s", inject)) inject = "";
    void'($value$plusargs("shown=%d", shown));
    // Resets are released 1 ns after the edge, because Verilator lets an input changed at the edge
    // reach the design at that same edge.
    repeat (5) @(posedge clk_rx);
    #1 rst_rx_n = 1'b1;
    repeat (5) @(posedge clk_rx);

    // Every body length from 0 to 80 with every preamble length, minimum gap where the previous
    // frame allows it. Bodies of 8 bytes or less get a gap of 4 so that no frame is lost whole.
    for (int body = 0; body <= 80; body++) begin
      burst = make_frame(body % 8, body, 0, -1);
      push(burst, (body <= 9) ? 4 : 1);
    end
    wait_idle();

    // Bad FCS, every lane
    for (int body = 60; body < 72; body++) begin
      burst = make_frame(7, body, 1, -1);
      push(burst, 1);
    end
    wait_idle();

    // RX_ER in the preamble, at the SFD, in the data and in the FCS
    for (int k = 0; k < 8; k++) begin
      int where;
      burst = make_frame(7, 100, 0, -1);
      where = (k == 0) ? 2 : (k == 1) ? 7 : (k == 7) ? burst.bytes.size() - 1 : $urandom_range(8, 100);
      burst.errors[where] = 1;
      push(burst, 1);
    end
    wait_idle();

    // Long and oversize bodies around the limits
    for (int i = 0; i < 12; i++) begin
      burst = make_frame(7, long_bodies[i], i % 3 == 2, -1);
      push(burst, 1);
    end
    wait_idle();

    // Bursts with no start of frame, between good frames
    transfers_before = transfers;
    begin
      logic [7:0] shapes[4][$] = '{'{8'h55, 8'h55, 8'h55}, '{8'h55, 8'h5D, 8'hD5, 8'h01, 8'h02},
                                   '{8'h12, 8'hD5, 8'h55}, '{8'h55}};
      for (int k = 0; k < 4; k++) begin
        burst = new;
        burst.bytes  = shapes[k];
        burst.errors = '{};
        foreach (shapes[k][i]) burst.errors.push_back(0);
        burst.mode   = IGNORED;
        burst.frame  = frame_number++;
        push(burst, 2);
        burst = make_frame(3, 64, 0, -1);
        push(burst, 2);
      end
    end
    wait_idle();
    check(transfers - transfers_before == 4 * 16, $sformatf("%0d words around ignored bursts, expected %0d",
                                                           transfers - transfers_before, 4 * 16));

    // Random traffic with minimum gaps
    for (int n = 0; n < 400; n++) begin
      automatic int body = ($urandom_range(0, 9) == 0) ? $urandom_range(1523, 1700) : $urandom_range(9, 1522);
      automatic int error_at = ($urandom_range(0, 15) == 0) ? $urandom_range(0, 20) : -1;
      burst = make_frame($urandom_range(0, 7), body, $urandom_range(0, 7) == 0, error_at);
      push(burst, $urandom_range(0, 3) == 0 ? $urandom_range(1, 20) : 1);
    end
    wait_idle();

    // A refused data word cuts the frame
    for (int k = 1; k < 4; k++) begin
      burst = make_frame(7, 100 + k, 0, -1);
      burst.mode = CUT;
      burst.cut_word = k;
      push(burst, 1);
      burst = make_frame(7, 80, 0, -1);
      push(burst, 1);
    end
    // A refused RX_LAST
    burst = make_frame(7, 100, 0, -1);
    burst.mode = CUT;
    burst.cut_word = 23;
    push(burst, 1);
    burst = make_frame(7, 80, 0, -1);
    push(burst, 1);
    wait_idle();

    // A held status word, unchanged while it waits, a frame lost behind it, and the loss
    // counted in the next status word formed
    burst = make_frame(7, 100, 0, -1);
    burst.mode = HOLD_STATUS;
    burst.hold = 14;
    push(burst, 1);
    burst = make_frame(0, 60, 0, -1);
    burst.mode = LOST_SILENT;
    push(burst, 1);
    burst = make_frame(7, 100, 0, -1);
    burst.lost_before = 1;
    push(burst, 30);
    wait_idle();

    // The lost field saturates at 7
    burst = make_frame(7, 100, 0, -1);
    burst.mode = HOLD_STATUS;
    burst.hold = 9 * 20 + 20;
    push(burst, 1);
    for (int k = 0; k < 9; k++) begin
      burst = make_frame(0, 12, 0, -1);
      burst.mode = LOST_SILENT;
      push(burst, 6);
    end
    burst = make_frame(7, 100, 0, -1);
    burst.lost_before = 7;
    push(burst, 250);
    wait_idle();

    // A refused RX_FIRST loses the frame whole
    burst = make_frame(7, 90, 0, -1);
    burst.mode = LOST_FIRST;
    push(burst, 1);
    burst = make_frame(7, 90, 0, -1);
    burst.lost_before = 1;
    push(burst, 1);
    wait_idle();

    // The crossing stops in mid-frame, and for a whole frame. Nothing is counted.
    burst = make_frame(7, 100, 0, -1);
    burst.mode = DOWN_MID;
    push(burst, 1);
    burst = make_frame(7, 100, 0, -1);
    push(burst, 60);
    burst = make_frame(7, 64, 0, -1);
    burst.mode = DOWN_WHOLE;
    push(burst, 4);
    burst = make_frame(7, 64, 0, -1);
    push(burst, 20);
    wait_idle();

    // A held status word is dropped with the crossing, and so is the lost count
    burst = make_frame(7, 100, 0, -1);
    burst.mode = DOWN_HELD;
    push(burst, 1);
    burst = make_frame(0, 60, 0, -1);
    burst.mode = LOST_SILENT;
    push(burst, 1);
    burst = make_frame(7, 100, 0, -1);
    push(burst, 60);
    wait_idle();

    // An rx reset in mid-frame, then frames at once after it
    burst = make_frame(7, 200, 0, -1);
    burst.mode = RESET_MID;
    push(burst, 1);
    burst = make_frame(7, 70, 0, -1);
    push(burst, 1);
    burst = make_frame(0, 9, 0, -1);
    push(burst, 1);
    wait_idle();

    // Frames whose SFD comes while the crossing is down are dropped whole, each with a dropped
    // pulse: five in one stop, one of them only an SFD, with a burst without SFD among them.
    // Then a stop in the SFD cycle alone (dropped), up to the cycle before the SFD (received)
    // and in the cycle after it alone (abandoned, not dropped).
    begin
      int drops_before;
      int expected_before;
      drops_before    = drops_seen;
      expected_before = drops_expected;
      burst = make_frame(7, 64, 0, -1);
      burst.mode = DOWN_WHOLE;
      burst.span = 400;
      push(burst, 20);
      burst = make_frame(0, 0, 0, -1);
      burst.mode = NO_WORDS;
      push(burst, 1);
      burst = make_frame(2, 5, 0, -1);
      burst.mode = NO_WORDS;
      push(burst, 1);
      burst = make_frame(7, 20, 0, -1);
      burst.mode = NO_WORDS;
      push(burst, 3);
      burst = new;
      burst.bytes  = '{8'h55, 8'h55, 8'h12};
      burst.errors = '{0, 0, 0};
      burst.mode   = IGNORED;
      burst.frame  = frame_number++;
      push(burst, 2);
      burst = make_frame(1, 0, 0, -1);
      burst.mode = NO_WORDS;
      push(burst, 1);
      burst = make_frame(7, 64, 0, -1);
      push(burst, 400);
      wait_idle();
      check(drops_seen - drops_before == 5 && drops_expected - expected_before == 5,
            $sformatf("%0d dropped pulses in a stop with 5 frames, %0d SFDs seen while down",
                      drops_seen - drops_before, drops_expected - expected_before));

      drops_before = drops_seen;
      burst = make_frame(7, 64, 0, -1);
      burst.mode = DOWN_AT_SFD;
      push(burst, 20);
      burst = make_frame(5, 64, 0, -1);
      burst.mode = DOWN_TO_SFD;
      push(burst, 20);
      burst = make_frame(3, 64, 0, -1);
      burst.mode = DOWN_AFTER_SFD;
      push(burst, 20);
      burst = make_frame(7, 64, 0, -1);
      push(burst, 20);
      wait_idle();
      check(drops_seen - drops_before == 1,
            $sformatf("%0d dropped pulses for stops at, before and after one SFD, 1 expected", drops_seen - drops_before));
    end

    // A frame of 8 bytes or less that ends while the tail before it is offered is held and
    // delivered byte for byte after that tail. The tail before is a long or a short frame's,
    // its status word refused for 0 to 9 offers, and the short frame has every body length
    // and several preambles. A short frame is held when its end cycle G + 1 comes no later
    // than the cycle in which the status before it is taken.
    begin
      int held_before;
      int held_expected;
      int status_after;                 // cycle of that status word, from the earlier frame's G
      held_before   = held_frames;
      held_expected = 0;
      foreach (hold_sweep[i]) begin
        for (bit before_short = 0; ; before_short = 1) begin
          for (int body = 0; body <= 8; body++) begin
            for (int preamble = 0; preamble < 8; preamble += 3) begin
              burst = before_short ? make_frame(0, 4, 0, -1) : make_frame(7, 60 + body, 0, -1);
              burst.mode = (hold_sweep[i] > 0) ? HOLD_STATUS : NORMAL;
              burst.hold = hold_sweep[i];
              push(burst, hold_sweep[i] + 8);
              status_after = (before_short ? 4 : 3) + hold_sweep[i];
              burst = make_frame(preamble, body, 0, -1);
              push(burst, 1);
              if (1 + preamble + 1 + body + 1 <= status_after) held_expected++;
            end
          end
          if (before_short) break;
        end
      end
      burst = make_frame(7, 64, 0, -1);
      push(burst, 20);
      wait_idle();
      check(held_frames - held_before == held_expected,
            $sformatf("%0d short frames held behind a tail, %0d expected", held_frames - held_before, held_expected));
    end

    // Short frames one after another behind a refused status word. The first that ends by the
    // cycle in which that status is taken is held, and every later one that ends by then is
    // lost whole and counted in the held frame's status. One that ends later is held behind
    // the held frame's own tail, or received as usual.
    begin
      int lost_expected;
      int held_expected;
      int held_before;
      lost_expected = 0;
      held_expected = 0;
      held_before   = held_frames;
      for (int scenario = 0; scenario < 200; scenario++) begin
        int     hold;
        int     shorts;
        int     end_at;               // G of the latest burst, from the long frame's G
        int     status_taken;         // cycle in which the last scheduled status is taken
        int     waits_for;            // status cycle the held frame waits for, -1 for none
        burst_c holder;
        hold   = $urandom_range(0, 12);
        shorts = $urandom_range(2, 4);
        burst = make_frame(7, 80, 0, -1);
        burst.mode = (hold > 0) ? HOLD_STATUS : NORMAL;
        burst.hold = hold;
        push(burst, 24);
        end_at       = 0;
        status_taken = 3 + hold;
        waits_for    = -1;
        holder       = null;
        for (int k = 0; k < shorts; k++) begin
          int preamble;
          int body;
          int gap;
          preamble = ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(1, 3);
          body     = ($urandom_range(0, 1) == 0) ? $urandom_range(0, 1) : $urandom_range(0, 8);
          gap      = $urandom_range(1, 2);
          burst    = make_frame(preamble, body, 0, -1);
          end_at   = end_at + gap + preamble + 1 + body;
          if (end_at + 1 <= waits_for) begin
            burst.mode = LOST_SILENT;
            if (inject != "lost_held") holder.lost_before++;
            lost_expected++;
          end else begin
            int first;
            first = (end_at + 2 > status_taken + 2) ? end_at + 2 : status_taken + 2;
            if (end_at + 1 <= status_taken) begin
              waits_for = status_taken;
              holder    = burst;
              held_expected++;
            end else begin
              waits_for = -1;
              holder    = null;
            end
            status_taken = first + 2;
          end
          push(burst, gap);
        end
        burst = make_frame(7, 64, 0, -1);
        push(burst, 30);
      end
      wait_idle();
      check(held_frames - held_before == held_expected,
            $sformatf("%0d short frames held in runs of short frames, %0d expected", held_frames - held_before,
                      held_expected));
      check(lost_expected >= 20 && held_expected >= 100,
            $sformatf("only %0d short frames lost and %0d held in runs of short frames", lost_expected, held_expected));
      $display("runs of short frames: %0d held, %0d lost behind a held one", held_expected, lost_expected);
    end

    check(drops_seen == drops_expected && drops_seen == 7,
          $sformatf("%0d dropped pulses, %0d SFDs while the crossing was down", drops_seen, drops_expected));
    check(expected.size() == 0, $sformatf("%0d expected words never came", expected.size()));
    $display("%0d frames, %0d words", frame_number, transfers);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    check(0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
