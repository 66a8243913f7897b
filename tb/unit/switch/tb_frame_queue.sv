// Testbench for the frame queue: random frames, commit and abort, full storage and descriptors, reading.
module tb_frame_queue #(
  parameter int RAMS        = 1,
  parameter int DESCRIPTORS = 4,
  parameter int CYCLES      = 400000
);
  import aoip_pkg::*;

  localparam int META_BITS = 12;
  localparam int DEPTH     = 512 * RAMS;

  // CLOCK
  logic clk = 1'b0;
  always #10.0 clk = ~clk;

  // DUT
  logic                 rst_n     = 1'b0;
  logic [31:0]          now       = '0;
  logic                 wr_valid  = 1'b0;
  tx_word_t             wr_word   = '0;
  logic                 wr_commit = 1'b0;
  logic [META_BITS-1:0] wr_meta   = '0;
  logic                 wr_abort  = 1'b0;
  logic [13:0]          wr_free_words;
  logic                 frames_dropped_full;
  logic                 frames_dropped_bad;
  logic                 rd_head_valid;
  logic [10:0]          rd_head_bytes;
  logic [META_BITS-1:0] rd_head_meta;
  logic [31:0]          rd_head_time;
  logic                 rd_start  = 1'b0;
  logic                 rd_drop   = 1'b0;
  logic                 rd_valid;
  logic                 rd_ready  = 1'b0;
  tx_word_t             rd_word;
  logic                 rd_peek   = 1'b0;
  logic [9:0]           rd_peek_index = '0;
  tx_word_t             rd_peek_word;

  frame_queue #(.RAMS(RAMS), .DESCRIPTORS(DESCRIPTORS), .META_BITS(META_BITS)) dut (.*);

  // RESULTS
  int passed = 0;
  int failed = 0;
  string inject;
  int    shown = 30;
  bit    debug = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= shown) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // FRAMES
  typedef enum int {GOOD, ABORTED, NO_EOP, AFTER_EOP, RESTARTED, LONG} shape_t;

  class frame_c;
    int             id;
    shape_t         shape;
    tx_word_t       words[$];
    logic [META_BITS-1:0] meta;
    int             stored = 0;          // words stored for certain
    bit             overrun = 0;         // a word certainly found no room
    bit             maybe_overrun = 0;   // a word met the limit together with a release
    int             commit_cycle;
    int             bytes;
  endclass

  // One cycle of the writer's plan
  typedef struct {
    bit       valid;
    tx_word_t word;
    bit       commit;
    bit       abort;
    logic [META_BITS-1:0] meta;
    int       frame;                     // id, -1 for stray inputs
  } action_t;

  action_t plan[$];
  frame_c  frames[int];
  int      next_frame = 0;

  function automatic frame_c make_frame(input shape_t shape, input int length);
    frame_c frame = new;
    frame.id    = next_frame++;
    frame.shape = shape;
    frame.meta  = META_BITS'($urandom);
    for (int k = 0; k < length; k++) begin
      tx_word_t word;
      word.data = {8'(frame.id), 12'(k), 12'($urandom)};
      word.sop  = (k == 0);
      word.eop  = (k == length - 1);
      word.lane = 2'($urandom);
      frame.words.push_back(word);
    end
    frame.bytes = 4 * length - int'(frame.words[0].lane) - 3 + int'(frame.words[length - 1].lane);
    frames[frame.id] = frame;
    return frame;
  endfunction

  // Turns a frame into cycles: words with random gaps, then the commit or the abort.
  function automatic void plan_frame(input frame_c frame, input int gap_chance);
    int      cut;
    action_t idle;
    idle = '{default: 0};
    idle.frame = frame.id;
    cut = (frame.shape == ABORTED) ? $urandom_range(1, frame.words.size()) : frame.words.size();
    for (int k = 0; k < frame.words.size(); k++) begin
      action_t action;
      if (frame.shape == NO_EOP && k == frame.words.size() - 1) break;
      if (k == cut) break;
      while ($urandom_range(0, 99) < gap_chance) plan.push_back(idle);
      action = idle;
      action.valid = 1;
      action.word  = frame.words[k];
      if (frame.shape == NO_EOP) action.word.eop = 1'b0;
      plan.push_back(action);
    end
    if (frame.shape == AFTER_EOP) begin
      action_t extra = idle;
      extra.valid = 1;
      extra.word  = '{data: 32'hDEAD_0000, sop: 1'b0, eop: 1'b0, lane: 2'd0};
      plan.push_back(extra);
    end
    if (frame.shape == RESTARTED) return;
    repeat ($urandom_range(0, 2)) plan.push_back(idle);
    begin
      action_t last = idle;
      if (frame.shape == ABORTED) last.abort = 1;
      else begin
        last.commit = 1;
        last.meta   = frame.meta;
      end
      // The commit may come with the eop word itself
      if (last.commit && frame.shape == GOOD && plan.size() > 0 && plan[$].valid && plan[$].word.eop &&
          $urandom_range(0, 2) == 0) begin
        plan[$].commit = 1;
        plan[$].meta   = frame.meta;
      end else begin
        plan.push_back(last);
      end
    end
    repeat ($urandom_range(0, 1) * 3) plan.push_back('{default: 0, frame: -1});
  endfunction

  // Inputs with no frame open, which are ignored
  function automatic void plan_stray;
    action_t action = '{default: 0, frame: -1};
    case ($urandom_range(0, 2))
      0: begin action.valid = 1; action.word = '{data: 32'hBAD0_0000, sop: 1'b0, eop: 1'b1, lane: 2'd1}; end
      1: action.commit = 1;
      2: action.abort = 1;
    endcase
    plan.push_back(action);
    plan.push_back('{default: 0, frame: -1});
  endfunction

  // MODEL
  // Kept frames in order. The head is being read when reading is set.
  frame_c  kept[$];
  frame_c  open_frame;
  int      cycle = 0;
  int      held_words = 0;               // words of kept frames not released
  bit      reading = 0;
  int      read_index = 0;
  int      start_cycle = -10;
  int      release_cycle = -10;          // last cycle a kept frame was released
  int      giveback_cycle = -10;         // last cycle an open frame was dropped or aborted
  int      write_cycle = -10;
  int      commit_due = -10;             // cycle in which the result of a commit is seen
  frame_c  commit_frame;
  bit      allow_keep, allow_full, allow_bad;
  int      restart_due = -10;
  int      peek_due = -10;
  int      peek_index;
  tx_word_t offered;
  bit      offered_pending = 0;
  int      kept_count = 0, full_count = 0, bad_count = 0, aborted_count = 0;
  int      read_count = 0, dropped_count = 0, peeks = 0, ambiguous = 0;
  int      head_rise_checks = 0, full_storage = 0, full_descriptors = 0;
  bit      commit_into_empty = 0;
  action_t driven;

  always @(posedge clk) begin
    if (rst_n) begin
      released_now = 0;
      while (givebacks.size() > 0 && givebacks[0].cycle < cycle - 2) void'(givebacks.pop_front());
      giveback_words = 0;
      foreach (givebacks[i]) giveback_words += givebacks[i].words;

      // READ SIDE
      if (rd_head_valid && !reading) begin
        check(kept.size() > 0, "rd_head_valid with no frame kept");
        if (kept.size() > 0) begin
          check(rd_head_bytes == 11'(kept[0].bytes) && rd_head_meta == kept[0].meta &&
                rd_head_time == 32'(kept[0].commit_cycle + (inject == "time" ? 1 : 0)),
                $sformatf("head frame %0d: %0d bytes meta %03h time %0d, expected %0d, %03h, %0d", kept[0].id,
                          rd_head_bytes, rd_head_meta, rd_head_time, kept[0].bytes, kept[0].meta, kept[0].commit_cycle));
        end
      end
      if (reading) check(!rd_head_valid, "rd_head_valid while the head is read");

      // Peek, taken with rd_head_valid and no rd_start
      if (rd_peek && rd_head_valid && !rd_start && !reading && kept.size() > 0) begin
        peek_due   = cycle + 2;
        peek_index = int'(rd_peek_index);
        peek_frame = kept[0];
      end
      if (peek_due == cycle && peek_index < peek_frame.words.size()) begin
        tx_word_t expected;
        expected = peek_frame.words[peek_index];
        check(rd_peek_word.data == expected.data && rd_peek_word.sop == expected.sop && rd_peek_word.eop == expected.eop,
              $sformatf("peek of frame %0d word %0d: %08h, expected %08h", peek_frame.id, peek_index,
                        rd_peek_word.data, expected.data));
        peeks++;
      end

      // Start and drop are taken only with rd_head_valid, and drop wins
      if (rd_head_valid && !reading && (rd_start || rd_drop) && kept.size() > 0) begin
        if (rd_drop) begin
          release_cycle = cycle;
          released_now += kept[0].words.size();
          held_words -= kept[0].words.size();
          void'(kept.pop_front());
          dropped_count++;
        end else begin
          reading     = 1;
          read_index  = 0;
          start_cycle = cycle;
        end
      end

      // Stream: first word two cycles after rd_start, then one per cycle while rd_ready is high
      if (reading && cycle == start_cycle + 1) check(!rd_valid, "word offered one cycle after rd_start");
      if (reading && cycle == start_cycle + 2) check(rd_valid, "first word not offered two cycles after rd_start");
      if (offered_pending) check(rd_valid && rd_word == offered, "offered word withdrawn or changed before it was taken");
      if (taken_before && reading && rd_ready) check(rd_valid, "no word in a cycle with rd_ready high inside a frame");
      if (!reading) check(!rd_valid, "rd_valid with no frame started");
      offered_pending = 0;
      taken_before    = 0;
      if (rd_valid && reading) begin
        tx_word_t expected;
        expected = kept[0].words[read_index];
        if (inject == "data" && kept[0].id == 40 && read_index == 1) expected.data ^= 32'h100;
        check(rd_word.data == expected.data && rd_word.sop == expected.sop && rd_word.eop == expected.eop &&
              (!(expected.sop || expected.eop) || rd_word.lane == expected.lane),
              $sformatf("frame %0d word %0d: %08h sop %0d eop %0d lane %0d, expected %08h %0d %0d %0d", kept[0].id,
                        read_index, rd_word.data, rd_word.sop, rd_word.eop, rd_word.lane, expected.data,
                        expected.sop, expected.eop, expected.lane));
        if (rd_ready) begin
          read_index++;
          if (rd_word.eop || read_index == kept[0].words.size()) begin
            release_cycle = cycle;
            released_now += kept[0].words.size();
            held_words -= kept[0].words.size();
            void'(kept.pop_front());
            reading = 0;
            read_count++;
          end else begin
            taken_before = 1;
          end
        end else begin
          offered         = rd_word;
          offered_pending = 1;
        end
      end

      // Commit results, one cycle after the commit
      if (commit_due == cycle) begin
        if (frames_dropped_full || frames_dropped_bad || !allow_keep)
          givebacks.push_back('{cycle: cycle, words: committing_words});
        committing_words = 0;
        if (frames_dropped_full) begin
          check(allow_full, $sformatf("frame %0d (%0d words, %0d held) dropped as full, %0d words free",
                                      commit_frame.id, commit_frame.words.size(), kept.size(), DEPTH - held_words));
          full_count++;
          giveback_cycle = cycle;
        end else if (frames_dropped_bad) begin
          check(allow_bad, $sformatf("frame %0d dropped as bad", commit_frame.id));
          bad_count++;
          giveback_cycle = cycle;
        end else begin
          check(allow_keep, $sformatf("frame %0d (%0d words, %0d bytes, %0d held, overrun %0d) kept, %0d words free",
                                      commit_frame.id, commit_frame.words.size(), commit_frame.bytes, kept.size(),
                                      commit_frame.overrun, DEPTH - held_words));
          if (allow_keep) begin
            kept.push_back(commit_frame);
            held_words += commit_frame.words.size();
            kept_count++;
            if (commit_into_empty) begin
              check(!rd_head_valid, $sformatf("frame %0d: rd_head_valid one cycle after its commit", commit_frame.id));
              head_rise_due = cycle + 1;
              head_rise_checks++;
            end
          end
        end
        check(!(frames_dropped_full && frames_dropped_bad), "both drop pulses at once");
      end else if (restart_due >= cycle - 2 && restart_due < cycle) begin
        // A frame cut by a new sop is reported bad one or two cycles after that sop.
        check(!frames_dropped_full, "frames_dropped_full after a restarted frame");
        if (frames_dropped_bad) begin
          bad_count++;
          restart_due = -10;
        end else if (restart_due == cycle - 2) begin
          check(0, "no frames_dropped_bad for a frame cut by a new sop");
          restart_due = -10;
        end
      end else begin
        check(!frames_dropped_full && !frames_dropped_bad, "drop pulse without a commit");
      end
      if (head_rise_due == cycle) check(rd_head_valid, "rd_head_valid not up two cycles after a commit into an empty queue");

      // WRITE SIDE
      // A word is stored while the ring has room. Room that a release or a give-back of this
      // cycle or the one before makes may or may not be seen, and then either outcome is right.
      if (driven.valid) begin
        if (driven.word.sop) begin
          if (open_frame != null) begin
            restart_due    = cycle;
            giveback_cycle = cycle;
            givebacks.push_back('{cycle: cycle, words: open_frame.stored});
            giveback_words += open_frame.stored;
          end
          open_frame = frames[driven.frame];
        end
        if (open_frame != null) begin
          int used;
          used = held_words + committing_words + open_frame.stored;
          if (DEPTH - used - released_now - giveback_words > 0) begin
            open_frame.stored++;
            write_cycle = cycle;
          end else if (DEPTH - used > 0) begin
            open_frame.maybe_overrun = 1;
          end else begin
            open_frame.overrun = 1;
            if (debug) $display("debug cycle %0d frame %0d overrun: held %0d committing %0d stored %0d free shown %0d",
                                cycle, open_frame.id, held_words, committing_words, open_frame.stored, wr_free_words);
          end
        end
      end

      if (driven.commit && open_frame != null) begin
        bit structure_bad;
        bit full_certain;
        bit full_possible;
        automatic frame_c frame = open_frame;
        structure_bad = frame.shape == NO_EOP || frame.shape == AFTER_EOP;
        full_certain  = kept.size() >= DESCRIPTORS;
        full_possible = full_certain || (release_cycle == cycle && kept.size() + 1 >= DESCRIPTORS);
        allow_keep = 0;
        allow_full = 0;
        allow_bad  = 0;
        if (structure_bad) begin
          allow_bad = 1;
          if (frame.overrun || frame.maybe_overrun) allow_full = 1;
        end else if (frame.overrun) begin
          allow_full = 1;
          full_storage++;
        end else begin
          if (frame.maybe_overrun) allow_full = 1;
          if (frame.bytes > 2047) allow_bad = 1;
          else if (full_certain) begin
            allow_full = 1;
            full_descriptors++;
          end else begin
            allow_keep = 1;
            if (full_possible) allow_full = 1;
          end
        end
        if (inject == "model" && frame.id == 50) begin
          allow_keep = !allow_keep;
          allow_full = !allow_full;
        end
        if ((allow_keep && allow_full) || frame.maybe_overrun) ambiguous++;
        if (debug) $display("debug cycle %0d commit of frame %0d shape %0d: stored %0d of %0d, overrun %0d, keep %0d full %0d bad %0d",
                            cycle, frame.id, frame.shape, frame.stored, frame.words.size(), frame.overrun, allow_keep, allow_full, allow_bad);
        frame.commit_cycle = cycle;
        commit_frame       = frame;
        commit_due         = cycle + 1;
        commit_into_empty  = kept.size() == 0 && !reading && release_cycle != cycle;
        committing_words   = frame.stored;
        open_frame = null;
      end

      if (driven.abort && open_frame != null) begin
        aborted_count++;
        giveback_cycle = cycle;
        givebacks.push_back('{cycle: cycle, words: open_frame.stored});
        open_frame = null;
      end

      // Free words, exact when nothing has moved for three cycles
      open_stored = 0;
      open_unsure = 0;
      if (open_frame != null) begin
        open_stored = open_frame.stored;
        open_unsure = open_frame.maybe_overrun;
      end
      if (write_cycle < cycle - 2 && release_cycle < cycle - 2 && giveback_cycle < cycle - 2 &&
          commit_due < cycle - 2 && !open_unsure) begin
        check(int'(wr_free_words) == DEPTH - held_words - open_stored,
              $sformatf("wr_free_words %0d, expected %0d", wr_free_words, DEPTH - held_words - open_stored));
        free_checks++;
      end
    end
    cycle++;
    now <= 32'(cycle);

    // WRITER
    if (plan.size() > 0 && writer_on) driven = plan.pop_front();
    else                              driven = '{default: 0, frame: -1};
    wr_valid  <= driven.valid;
    wr_word   <= driven.word;
    wr_commit <= driven.commit;
    wr_abort  <= driven.abort;
    wr_meta   <= driven.commit ? driven.meta : META_BITS'($urandom);

    // READER
    rd_start      <= 1'b0;
    rd_drop       <= 1'b0;
    rd_peek       <= 1'b0;
    rd_peek_index <= 10'($urandom);
    if (reader_on && rd_head_valid && !reading && !picked && kept.size() > 0) begin
      int choice;
      choice = $urandom_range(0, 99);
      if (choice < 55)      begin rd_start <= 1'b1; picked = 1; end
      else if (choice < 62) begin rd_drop <= 1'b1; picked = 1; end
      else if (choice < 65) begin rd_start <= 1'b1; rd_drop <= 1'b1; picked = 1; end
      else if (choice < 85) begin
        rd_peek       <= 1'b1;
        rd_peek_index <= 10'($urandom_range(0, (kept[0].words.size() > 1024) ? 1023 : kept[0].words.size() - 1));
      end
    end else begin
      picked = 0;
      // Stray start and drop while a frame is read are ignored
      if (reading && $urandom_range(0, 49) == 0) begin
        if ($urandom_range(0, 1) == 0) rd_start <= 1'b1;
        else                           rd_drop  <= 1'b1;
      end
    end
    rd_ready <= (reader_speed >= $urandom_range(1, 100));
  end

  frame_c peek_frame;
  bit     taken_before = 0;
  bit     picked = 0;
  int     head_rise_due = -10;
  int     free_checks = 0;
  typedef struct {
    int cycle;
    int words;
  } giveback_t;
  giveback_t givebacks[$];
  int     giveback_words = 0;
  int     released_now = 0;
  int     committing_words = 0;
  int     open_stored;
  bit     open_unsure;
  bit     writer_on = 1;
  bit     reader_on = 1;
  int     reader_speed = 90;

  // SEQUENCE
  task automatic fill_plan(input int frames_wanted, input int gap_chance, input int max_words);
    shape_t previous = GOOD;
    for (int n = 0; n < frames_wanted; n++) begin
      int     choice;
      shape_t shape;
      int     length;
      choice = $urandom_range(0, 99);
      shape  = (choice < 70) ? GOOD : (choice < 80) ? ABORTED : (choice < 84) ? NO_EOP :
               (choice < 88) ? AFTER_EOP : (choice < 92) ? RESTARTED : (choice < 95 && RAMS >= 2) ? LONG : GOOD;
      length = (shape == LONG) ? $urandom_range(512, 600) :
               ($urandom_range(0, 3) == 0) ? $urandom_range(2, max_words) : $urandom_range(2, 20);
      if (shape == LONG && $urandom_range(0, 3) == 0) length = 511 + $urandom_range(0, 1);
      // The frame that cuts a restarted one commits late enough that the two drops are apart
      if (previous == RESTARTED) begin
        shape  = GOOD;
        length = (length < 4) ? 4 : length;
      end
      plan_frame(make_frame(shape, length), gap_chance);
      if (shape != RESTARTED && $urandom_range(0, 19) == 0) plan_stray();
      previous = shape;
    end
  endtask

  task automatic drain;
    writer_on = 1;
    reader_on = 1;
    reader_speed = 100;
    while (plan.size() > 0 || kept.size() > 0 || reading) @(posedge clk);
    repeat (10) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    void'($value$plusargs("shown=%d", shown));
    debug = $test$plusargs("debug");
    // Resets are released 1 ns after the edge, because Verilator lets a nonblocking assignment
    // made at the edge reach the design at that same edge.
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);

    // Reset state
    check(!rd_head_valid && !rd_valid && int'(wr_free_words) == DEPTH, "state after reset");

    // Balanced traffic
    fill_plan(3000, 20, 150);
    while (plan.size() > 0) @(posedge clk);
    drain();

    // A slow reader: storage and descriptors run out, stored frames stay whole
    reader_speed = 20;
    fill_plan(3000, 5, (DEPTH > 600) ? 400 : 200);
    repeat (20) begin
      reader_on = 0;
      repeat ($urandom_range(200, 3000)) @(posedge clk);
      reader_on = 1;
      repeat ($urandom_range(200, 3000)) @(posedge clk);
    end
    drain();

    // Back-to-back frames at full write rate, reader at full rate
    reader_speed = 100;
    fill_plan(2000, 0, 40);
    drain();

    check(kept_count > 1000 && read_count > 500 && dropped_count > 50 && peeks > 500,
          $sformatf("only %0d kept, %0d read, %0d dropped, %0d peeks", kept_count, read_count, dropped_count, peeks));
    check(full_storage > 0 || DEPTH > 2048, "storage never ran out");
    check(full_descriptors > 0, "descriptors never ran out");
    check(head_rise_checks > 50, "few commits into an empty queue");
    check(free_checks > 1000, "few wr_free_words checks");
    $display("RAMS %0d DESCRIPTORS %0d: %0d frames, %0d kept, %0d full (%0d storage, %0d descriptors), %0d bad, %0d aborted",
             RAMS, DESCRIPTORS, next_frame, kept_count, full_count, full_storage, full_descriptors, bad_count, aborted_count);
    $display("%0d read, %0d dropped at the head, %0d peeks, %0d commits with either outcome allowed", read_count,
             dropped_count, peeks, ambiguous);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(CYCLES * 20.0 * 10);
    check(0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
