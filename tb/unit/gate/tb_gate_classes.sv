// Testbench for the egress gate's class order, the six-tick blocking rule and the high-class transit registers.
module tb_gate_classes;
  import aoip_pkg::*;

  // CLOCK AND CYCLE COUNT
  logic clk = 1'b0;
  always #10 clk = ~clk;

  logic        rst_n = 1'b0;
  int          cycle = 0;
  logic [31:0] now;

  assign now = 32'(cycle);

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  localparam int PTP = 0, HOST = 1, HIGH = 2, LOW = 3;
  localparam int TICK_PERIOD = 1042;

  logic                 audio_valid = 1'b0;
  logic                 audio_ready;
  tx_word_t             audio_word  = '0;
  logic [3:0]           queue_head_valid = '0;
  logic [3:0][10:0]     queue_head_bytes = '0;
  logic [3:0][15:0]     queue_head_meta  = '0;
  logic [3:0][31:0]     queue_head_time  = '0;
  logic [3:0]           queue_start;
  logic [3:0]           queue_drop;
  logic [3:0]           queue_valid = '0;
  logic [3:0]           queue_ready;
  tx_word_t [3:0]       queue_word = '0;
  logic                 tx_valid;
  logic                 tx_ready;
  tx_word_t             tx_word;
  logic                 tx_up   = 1'b1;
  logic                 port_up = 1'b1;
  logic [3:0][15:0]     gate_wire_cycles = '0;
  logic                 gate_hold = 1'b0;
  logic                 tick      = 1'b0;
  logic                 tick_jump = 1'b0;
  logic [15:0]          egress_reserve = 16'd25;
  logic                 reg_valid = 1'b0;
  logic                 reg_write = 1'b0;
  logic [15:0]          reg_addr  = '0;
  logic [31:0]          reg_wdata = '0;
  logic                 reg_ready;
  logic [31:0]          reg_rdata;
  logic                 out_frame_start;
  logic [1:0]           out_frame_class;
  logic [15:0]          out_frame_meta;
  logic [9:0]           out_line_delay;
  logic [3:0]           drop_valid;
  logic [3:0][15:0]     drop_meta;
  logic                 drop_event;

  // The bridge holds 32 words and the line drains it at 5 units a cycle, a byte being 2 units
  // and each frame adding 24 bytes of preamble, FCS and gap.
  int   bridge_units = 0;
  logic bridge_room;

  assign bridge_room = bridge_units <= 256;
  assign tx_ready    = rst_n && tx_up && bridge_room;

  always @(posedge clk) begin
    if (!rst_n) begin
      bridge_units <= 0;
    end else begin
      int units;
      units = bridge_units;
      if (tx_valid && tx_ready) begin
        units += 2 * (tx_word.sop ? 4 - int'(tx_word.lane) : tx_word.eop ? int'(tx_word.lane) + 1 : 4);
        if (tx_word.sop) units += 48;
      end
      bridge_units <= (units > 5) ? units - 5 : 0;
    end
  end

  egress_gate #(.META_BITS(16)) dut (.*);

  // RESULTS
  // Each check has a name, and the failures of each name are reported at the end.
  int passed = 0;
  int failed = 0;
  int failures [string];

  task automatic check(input bit condition, input string name, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (!failures.exists(name)) failures[name] = 0;
      failures[name]++;
      if (failures[name] <= 10) $display("FAIL %0d %s: %s", cycle, name, message);
    end
  endtask

  bit trace = 0;
  initial trace = $test$plusargs("trace");

  // QUEUE MODELS
  // Each queue behaves like a frame_queue read port: the head shows while no frame is being
  // read, rd_start hides it and the words follow from the second cycle, rd_drop removes it at once.
  typedef struct {
    int          id;
    int          bytes;
    logic [15:0] meta;
    int          committed;
  } qframe_t;

  qframe_t pending [4][$];
  int      reading [4]      = '{-1, -1, -1, -1};   // word index being offered, -1 when idle
  int      read_delay [4]   = '{0, 0, 0, 0};
  qframe_t current [4];
  int      frame_number     = 0;
  int      head_since [4]   = '{-1, -1, -1, -1};    // cycle h of the present head

  typedef struct {
    int          queue;
    int          cycle;
    int          id;
    logic [15:0] meta;
  } start_t;

  start_t      starts[$];
  int          drops [4] = '{0, 0, 0, 0};
  int          drop_cycles [4][$];
  int          sent_frames [4] = '{0, 0, 0, 0};

  function automatic int push_frame(input int queue, input int bytes, input logic [15:0] meta);
    qframe_t frame;
    frame.id        = frame_number++;
    frame.bytes     = bytes;
    frame.meta      = meta;
    frame.committed = cycle;
    pending[queue].push_back(frame);
    return frame.id;
  endfunction

  function automatic tx_word_t word_of(input qframe_t frame, input int index);
    tx_word_t word;
    int       words;
    words     = (frame.bytes + 3) / 4;
    word.data = {8'(frame.id), 8'(index), 16'hC0DE};
    word.sop  = index == 0;
    word.eop  = index == words - 1;
    word.lane = word.eop ? 2'((frame.bytes - 1) % 4) : 2'd0;
    return word;
  endfunction

  for (genvar q = 0; q < 4; q++) begin : g_queue
    bit head_shown = 0;
    always @(posedge clk) begin
      if (!rst_n) begin
        reading[q]          = -1;
        queue_head_valid[q] <= 1'b0;
        queue_valid[q]      <= 1'b0;
        head_shown          = 0;
      end else begin
        // Strobes and words of the cycle that ends here
        if (queue_drop[q] && queue_head_valid[q]) begin
          if (trace) $display("drop %0d: queue %0d frame %0d", cycle, q, pending[q][0].id);
          void'(pending[q].pop_front());
          drops[q]++;
          drop_cycles[q].push_back(cycle);
          head_shown = 0;
        end else if (queue_start[q] && queue_head_valid[q]) begin
          current[q]    = pending[q].pop_front();
          reading[q]    = 0;
          read_delay[q] = 1;
          head_shown    = 0;
          starts.push_back('{queue: q, cycle: cycle, id: current[q].id, meta: current[q].meta});
          if (trace) $display("start %0d: queue %0d frame %0d of %0d bytes", cycle, q, current[q].id, current[q].bytes);
        end
        if (queue_valid[q] && queue_ready[q]) begin
          if (queue_word[q].eop) reading[q] = -1;
          else                   reading[q]++;
        end

        // Outputs of the next cycle
        queue_valid[q] <= 1'b0;
        if (reading[q] >= 0) begin
          if (read_delay[q] > 0) begin
            read_delay[q]--;
          end else begin
            queue_valid[q] <= 1'b1;
            queue_word[q]  <= word_of(current[q], reading[q]);
          end
        end
        if (reading[q] < 0 && pending[q].size() > 0 && !(queue_start[q] && queue_head_valid[q])) begin
          queue_head_valid[q] <= 1'b1;
          queue_head_bytes[q] <= 11'(pending[q][0].bytes);
          queue_head_meta[q]  <= pending[q][0].meta;
          queue_head_time[q]  <= 32'(pending[q][0].committed);
          if (!head_shown) head_since[q] = cycle + 1;
          head_shown = 1;
        end else begin
          queue_head_valid[q] <= 1'b0;
        end
      end
    end
  end

  // BRIDGE MONITOR
  // Every first word the bridge takes must belong to the last started frame, with its class and meta.
  always @(posedge clk) begin
    if (rst_n && out_frame_start) begin
      start_t last;
      check(starts.size() > 0, "out_frame", "a first word with no queue started");
      if (starts.size() > 0) begin
        last = starts[$];
        check(int'(out_frame_class) == ((last.queue == PTP) ? 1 : (last.queue == HOST) ? 2 : 3), "out_frame",
              $sformatf("frame %0d of queue %0d leaves with class %0d", last.id, last.queue, out_frame_class));
        check(out_frame_meta == last.meta, "out_frame",
              $sformatf("frame %0d of queue %0d leaves with meta %04h, expected %04h", last.id, last.queue, out_frame_meta,
                        last.meta));
        sent_frames[last.queue]++;
      end
    end
  end

  // TICKS
  bit ticks_on = 0;
  int tick_count = 0;
  int tick_cycles[$];
  int next_tick = 0;

  always @(posedge clk) begin
    tick <= 1'b0;
    if (rst_n && ticks_on && cycle + 1 >= next_tick) begin
      tick       <= 1'b1;
      next_tick  = cycle + 1 + TICK_PERIOD;
      tick_count++;
      tick_cycles.push_back(cycle + 1);
    end
  end

  // REGISTER ACCESS
  localparam logic [15:0] BASE = 16'h0700;

  task automatic access(input bit write, input int offset, input logic [31:0] data, output logic [31:0] read_data);
    int edges;
    #1;
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = BASE + 16'(offset);
    reg_wdata = data;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (!reg_ready && edges < 40);
    check(reg_ready && edges == 2, "reg", $sformatf("access to offset %02h answered in cycle %0d", offset, edges));
    read_data = reg_rdata;
    #1 reg_valid = 1'b0;
  endtask

  task automatic read_reg(input int offset, output logic [31:0] value);
    access(0, offset, '0, value);
  endtask

  task automatic write_reg(input int offset, input logic [31:0] value);
    logic [31:0] ignored;
    access(1, offset, value, ignored);
  endtask

  task automatic expect_reg(input int offset, input logic [31:0] expected, input string name, input string what);
    logic [31:0] value;
    read_reg(offset, value);
    check(value == expected, name, $sformatf("%s: offset %02h reads %0d (%08h), expected %0d", what, offset, value, value,
                                           expected));
  endtask

  // Counters by queue: SENT, AGED, DISCARDED, UNFIT
  function automatic int counter_offset(input int queue, input int kind);
    case (queue)
      PTP:     return 'h08 + kind;
      HOST:    return 'h0C + kind;
      LOW:     return 'h10 + kind;
      default: return 'h14 + kind;
    endcase
  endfunction

  int expected_counts [4][4];

  task automatic check_counters(input string what);
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 4; k++) expect_reg(counter_offset(q, k), 32'(expected_counts[q][k]), "counter",
                                              $sformatf("%s, queue %0d counter %0d", what, q, k));
    end
  endtask

  // HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_tick;
    int count_before;
    count_before = tick_count;
    while (tick_count == count_before) @(posedge clk);
  endtask

  task automatic wait_idle;
    int idle;
    idle = 0;
    while (idle < 20) begin
      @(posedge clk);
      if (reading[0] < 0 && reading[1] < 0 && reading[2] < 0 && reading[3] < 0 && !tx_valid) idle++;
      else idle = 0;
    end
  endtask

  function automatic int starts_of(input int queue, input int from, input int to);
    int n;
    n = 0;
    foreach (starts[i]) if (starts[i].queue == queue && starts[i].cycle >= from && starts[i].cycle < to) n++;
    return n;
  endfunction

  // The meta a queue gives its frames: transit carries {high, tagged, class} in its low five bits.
  function automatic logic [15:0] meta_for(input int queue, input int n);
    case (queue)
      PTP:     return 16'h0100 | 16'(n & 'hFF);
      HOST:    return 16'h0200 | 16'(n & 'hFF);
      HIGH:    return 16'h0010 | 16'(n % 8);
      default: return 16'h0000 | 16'(n % 8);
    endcase
  endfunction

  // A look-ahead whose window holds short frames but never a full-size one: w[1] = 1816 gives
  // L = t0 + 2291 - 1816 - 25 = t0 + 450, and a 1514-byte frame needs 44 + 615 cycles.
  localparam logic [15:0] NARROW = 16'd1816;

  task automatic supply_short(input int queue, input int count);
    for (int n = 0; n < count; n++) void'(push_frame(queue, 60, meta_for(queue, n)));
  endtask

  // SIX-TICK RULE
  // A full-size head of class blocker waits while short frames of the later classes use the
  // windows. Before its 6th pulse the later classes still start, from the 6th on they do not
  // until the head leaves. leave_by_unfit lets it go at its head limit, otherwise the window is
  // opened and it starts.
  task automatic six_ticks(input int blocker, input bit leave_by_unfit, input string what);
    int          h;
    int          pulse [7];
    int          id;
    int          gone;
    int          later_after;
    int          later_between;
    logic [31:0] value;
    int          blocks_before;
    int          later_queues[$];

    for (int q = blocker + 1; q < 4; q++) later_queues.push_back(q);
    read_reg('h19, value);
    blocks_before = int'(value);
    gate_wire_cycles[1] = NARROW;
    foreach (later_queues[i]) supply_short(later_queues[i], 400);

    // The blocker arrives in mid-tick
    wait_tick();
    wait_cycles(500);
    id = push_frame(blocker, 1514, meta_for(blocker, 99));
    while (head_since[blocker] < 0 || pending[blocker].size() == 0 || pending[blocker][0].id != id) @(posedge clk);
    wait_cycles(2);
    h = head_since[blocker];
    for (int k = 1; k <= 6; k++) begin
      wait_tick();
      pulse[k] = tick_cycles[$];
      if (k == 5) begin
        wait_cycles(40);
        read_reg('h03, value);
        check(value[6] == 1'b0, "status_block", $sformatf("%s: GATE_STATUS %08h shows a block after 5 pulses", what, value));
      end
    end
    wait_cycles(40);
    read_reg('h03, value);
    check(value[6] == 1'b1, "status_block", $sformatf("%s: GATE_STATUS %08h shows no block after 6 pulses", what, value));
    expect_reg('h19, 32'(blocks_before + 1), "blocks", $sformatf("%s: GATE_BLOCKS after 6 pulses", what));

    // A PTP frame still starts while a transit head blocks
    if (blocker != PTP && blocker != HOST) begin
      void'(push_frame(PTP, 80, meta_for(PTP, 7)));
      wait_tick();
      wait_cycles(100);
      check(starts_of(PTP, pulse[6], cycle) == 1, "earlier_class",
            $sformatf("%s: a PTP frame did not start while a later head blocked", what));
      expected_counts[PTP][0]++;
    end else begin
      wait_tick();
      wait_cycles(100);
    end

    // With two later classes the high one may take every window, so the classes are counted together.
    later_between = 0;
    foreach (later_queues[i]) later_between += starts_of(later_queues[i], pulse[5], pulse[6]);
    check(later_between > 0, "six_ticks",
          $sformatf("%s: the later classes started nothing between pulses 5 and 6 after the head began", what));

    // The head leaves
    if (leave_by_unfit) begin
      while (drops[blocker] == 0) @(posedge clk);
      gone = cycle;
      check(gone - h >= 8000, "unfit", $sformatf("%s: head dropped %0d cycles after it began", what, gone - h));
      expected_counts[blocker][3]++;
    end else begin
      gate_wire_cycles[1] = 16'd0;
      while (starts_of(blocker, pulse[6], cycle + 1) == 0) @(posedge clk);
      gone = cycle;
      expected_counts[blocker][0]++;
      wait_cycles(10);
      gate_wire_cycles[1] = NARROW;
    end
    foreach (later_queues[i]) begin
      later_after = starts_of(later_queues[i], pulse[6] + 1, gone);
      check(later_after == 0, "six_ticks",
            $sformatf("%s: queue %0d started %0d frames after the 6th pulse while the head waited", what, later_queues[i],
                      later_after));
    end
    wait_cycles(40);
    read_reg('h03, value);
    check(value[6] == 1'b0, "status_block", $sformatf("%s: GATE_STATUS %08h still shows a block after the head left", what,
                                                      value));
    wait_tick();
    wait_tick();
    later_after = 0;
    foreach (later_queues[i]) later_after += starts_of(later_queues[i], gone, cycle);
    check(later_after > 0, "six_ticks", $sformatf("%s: the later classes did not resume after the head left", what));
    expect_reg('h19, 32'(blocks_before + 1), "blocks", $sformatf("%s: GATE_BLOCKS after the head left", what));

    // Drain the short frames
    gate_wire_cycles[1] = 16'd0;
    foreach (later_queues[i]) while (pending[later_queues[i]].size() > 0) @(posedge clk);
    wait_idle();
    foreach (later_queues[i]) expected_counts[later_queues[i]][0] = sent_frames[later_queues[i]];
  endtask

  initial begin
    logic [31:0] value;
    int          order [4];

    // RESET VALUES
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    expect_reg('h00, 32'd50_000,  "reset", "GATE_AGE_PTP");
    expect_reg('h01, 32'd100_000, "reset", "GATE_AGE_HOST");
    expect_reg('h02, 32'd100_000, "reset", "GATE_AGE_TRANSIT");
    expect_reg('h07, 32'd100_000, "reset", "GATE_AGE_TRANSIT_HIGH");
    expect_reg('h04, 32'd25_000,  "reset", "GATE_HEAD_PTP");
    expect_reg('h05, 32'd25_000,  "reset", "GATE_HEAD_HOST");
    expect_reg('h06, 32'd25_000,  "reset", "GATE_HEAD_TRANSIT");
    expect_reg('h18, 32'd25_000,  "reset", "GATE_HEAD_TRANSIT_HIGH");
    expect_reg('h19, 32'd0,       "reset", "GATE_BLOCKS");
    read_reg('h03, value);
    check(value[7:3] == 5'd0, "reset", $sformatf("GATE_STATUS %08h after reset", value));
    check_counters("after reset");

    // The new limits are read and written apart from the low-class ones
    write_reg('h07, 32'hFF12_3456);
    write_reg('h18, 32'h0006_5432);
    expect_reg('h07, 32'h0012_3456, "reg", "GATE_AGE_TRANSIT_HIGH written");
    expect_reg('h18, 32'h0006_5432, "reg", "GATE_HEAD_TRANSIT_HIGH written");
    expect_reg('h02, 32'd100_000,   "reg", "GATE_AGE_TRANSIT after the high-class write");
    expect_reg('h06, 32'd25_000,    "reg", "GATE_HEAD_TRANSIT after the high-class write");
    write_reg('h07, 32'd100_000);
    write_reg('h18, 32'd25_000);
    expect_reg('h1A, 32'd0, "reg", "unlisted offset 0x1A");

    // ORDER
    // Heads in all four queues before the first decision: PTP, host, high, low.
    ticks_on  = 1;
    next_tick = cycle + 20;
    void'(push_frame(LOW, 64, meta_for(LOW, 1)));
    void'(push_frame(HIGH, 64, meta_for(HIGH, 1)));
    void'(push_frame(HOST, 64, meta_for(HOST, 1)));
    void'(push_frame(PTP, 64, meta_for(PTP, 1)));
    wait_tick();
    wait_tick();
    wait_cycles(200);
    check(starts.size() == 4, "order", $sformatf("%0d frames started of 4", starts.size()));
    foreach (order[i]) order[i] = (i < starts.size()) ? starts[i].queue : -1;
    check(order[0] == PTP && order[1] == HOST && order[2] == HIGH && order[3] == LOW, "order",
          $sformatf("queues started in the order %0d %0d %0d %0d", order[0], order[1], order[2], order[3]));
    for (int q = 0; q < 4; q++) expected_counts[q][0]++;
    check_counters("order");
    read_reg('h03, value);
    check(value[5:4] == 2'd3 && value[7] == 1'b0, "status_class",
          $sformatf("GATE_STATUS %08h after a low-class frame", value));

    // A high head that comes while a low head waits behind a long host frame goes first
    void'(push_frame(HOST, 1500, meta_for(HOST, 2)));
    wait_cycles(30);
    void'(push_frame(LOW, 64, meta_for(LOW, 2)));
    wait_cycles(100);
    void'(push_frame(HIGH, 1000, meta_for(HIGH, 2)));
    wait_idle();
    check(starts.size() == 7 && starts[5].queue == HIGH && starts[6].queue == LOW, "order",
          $sformatf("after a host frame the queues started %0d then %0d",
                    (starts.size() > 5) ? starts[5].queue : -1, (starts.size() > 6) ? starts[6].queue : -1));
    expected_counts[HOST][0]++;
    expected_counts[HIGH][0]++;
    expected_counts[LOW][0]++;
    read_reg('h03, value);
    check(value[5:4] == 2'd3 && value[7] == 1'b0, "status_class", $sformatf("GATE_STATUS %08h after the low frame", value));

    // GATE_STATUS[7] with a high frame last
    void'(push_frame(HIGH, 64, meta_for(HIGH, 3)));
    wait_idle();
    expected_counts[HIGH][0]++;
    read_reg('h03, value);
    check(value[5:4] == 2'd3 && value[7] == 1'b1, "status_class", $sformatf("GATE_STATUS %08h after a high frame", value));
    check_counters("order, high before low");

    // SIX-TICK RULE
    six_ticks(HIGH, 0, "high head, window opened");
    check_counters("high head, window opened");
    write_reg('h18, 32'd8000);
    six_ticks(HIGH, 1, "high head, dropped at its head limit");
    write_reg('h18, 32'd25_000);
    check_counters("high head, dropped at its head limit");
    six_ticks(HOST, 0, "host head, window opened");
    check_counters("host head, window opened");

    // LINK LOSS
    // A high-class head is discarded while the port is down, a low-class one with it.
    gate_wire_cycles[1] = NARROW;
    wait_cycles(20);
    void'(push_frame(HIGH, 1514, meta_for(HIGH, 5)));
    void'(push_frame(LOW, 1514, meta_for(LOW, 5)));
    wait_cycles(100);
    port_up = 1'b0;
    wait_cycles(20);
    port_up = 1'b1;
    gate_wire_cycles[1] = 16'd0;
    wait_cycles(20);
    check(pending[HIGH].size() == 0 && pending[LOW].size() == 0, "discard", "heads left after a link loss");
    expected_counts[HIGH][2]++;
    expected_counts[LOW][2]++;
    check_counters("link loss");

    // AGE LIMIT
    write_reg('h07, 32'd3000);
    gate_wire_cycles[1] = NARROW;
    wait_cycles(20);
    void'(push_frame(HIGH, 1514, meta_for(HIGH, 6)));
    wait_cycles(3200);
    check(pending[HIGH].size() == 0, "aged", "a high-class head over its age limit was not dropped");
    expected_counts[HIGH][1]++;
    check_counters("age limit");
    gate_wire_cycles[1] = 16'd0;

    // STRICT ORDER UNDER A BACKLOG
    // Five frames of each class queued while EGRESS_RESERVE holds every head, in the order
    // low, high, host, PTP, then let go: each class leaves whole before the next one starts.
    // A small look-ahead entry keeps the line limit on, so that the reserve holds the heads.
    gate_wire_cycles[1] = 16'd100;
    egress_reserve = 16'd5000;
    wait_cycles(20);
    begin
      int first;
      first = starts.size();
      for (int n = 0; n < 5; n++) begin
        void'(push_frame(LOW,  60 + 30 * n, meta_for(LOW, 10 + n)));
        void'(push_frame(HIGH, 60 + 30 * n, meta_for(HIGH, 10 + n)));
        void'(push_frame(HOST, 60 + 30 * n, meta_for(HOST, 10 + n)));
        void'(push_frame(PTP,  60 + 30 * n, meta_for(PTP, 10 + n)));
      end
      wait_tick();
      wait_tick();
      check(starts.size() == first, "backlog", "a frame started while EGRESS_RESERVE held every head");
      egress_reserve = 16'd25;
      wait_idle();
      check(starts.size() == first + 20, "backlog", $sformatf("%0d frames started of 20", starts.size() - first));
      for (int i = 0; i < 20 && first + i < starts.size(); i++) begin
        check(starts[first + i].queue == i / 5, "backlog",
              $sformatf("frame %0d of the backlog came from queue %0d, expected %0d", i, starts[first + i].queue, i / 5));
      end
      for (int q = 0; q < 4; q++) expected_counts[q][0] += 5;
      check_counters("backlog");
    end
    gate_wire_cycles[1] = 16'd0;

    // STRICT ORDER AFTER A DROP
    // A PTP head that fits no window (w[1] = 1616 leaves 650 cycles after each pulse, a
    // 1514-byte frame needs 659) is dropped at its age limit, about 100 cycles after a pulse,
    // while the window is open. A short PTP frame waits behind it, and a short host frame is
    // queued so that its head is first seen within a few cycles of the drop, stepped by one
    // cycle from 8 before to 8 after. A host frame may pass the head before its drop, but
    // never the PTP frame behind it once the head is dropped.
    gate_wire_cycles[1] = 16'd1616;
    write_reg('h00, 32'(3 * (TICK_PERIOD + 1) + 100));
    wait_cycles(20);
    for (int step = -8; step <= 8; step++) begin
      int a_id, b_id, h_id, c0, drop_at, b_at, h_at, drops_before;
      wait_tick();
      wait_cycles(5);
      drops_before = drops[PTP];
      c0   = cycle;
      a_id = push_frame(PTP, 1514, meta_for(PTP, 60 + step));
      wait_cycles(1500);
      b_id = push_frame(PTP, 60, meta_for(PTP, 80 + step));
      while (cycle < c0 + 3 * (TICK_PERIOD + 1) + 100 - 2 + step) @(posedge clk);
      h_id = push_frame(HOST, 60, meta_for(HOST, 80 + step));
      while (drops[PTP] == drops_before && cycle < c0 + 5000) @(posedge clk);
      check(drops[PTP] == drops_before + 1, "after_drop", $sformatf("step %0d: the PTP head was not dropped", step));
      drop_at = (drop_cycles[PTP].size() > 0) ? drop_cycles[PTP][$] : -1;
      wait_idle();
      b_at = -1;
      h_at = -1;
      foreach (starts[i]) begin
        if (starts[i].id == b_id) b_at = starts[i].cycle;
        if (starts[i].id == h_id) h_at = starts[i].cycle;
      end
      check(b_at >= 0 && h_at >= 0, "after_drop", $sformatf("step %0d: PTP frame started %0d, host frame %0d", step, b_at, h_at));
      // Both are seen by their strobes, a cycle after the decision, so a host frame decided in
      // the cycle of the drop shows in the same cycle as the drop.
      check(!(h_at >= drop_at && h_at < b_at), "after_drop",
            $sformatf("step %0d: the host frame started in cycle %0d, after the PTP head dropped in cycle %0d and before the PTP frame behind it (%0d)",
                      step, h_at, drop_at, b_at));
      expected_counts[PTP][1]++;
      expected_counts[PTP][0]++;
      expected_counts[HOST][0]++;
    end
    gate_wire_cycles[1] = 16'd0;
    write_reg('h00, 32'd50_000);
    check_counters("after a drop");

    foreach (failures[name]) $display("check %s failed %0d times", name, failures[name]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    check(0, "timeout", "time-out");
    foreach (failures[name]) $display("check %s failed %0d times", name, failures[name]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
