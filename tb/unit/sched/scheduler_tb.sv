module scheduler_tb;
  import aoip_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT SIGNALS
  logic                           reg_valid = 1'b0;
  logic                           reg_write = 1'b0;
  logic [15:0]                    reg_addr = '0;
  logic [31:0]                    reg_wdata = '0;
  logic                           reg_ready;
  logic [31:0]                    reg_rdata;
  logic                           tick = 1'b0;
  logic                           tick_jump = 1'b0;
  logic [31:0]                    media_count = '0;
  logic [15:0]                    tick_in_second = '0;
  logic                           audio_valid = 1'b1;
  logic [31:0]                    valid_from = '0;
  logic [NUM_PORTS-1:0]           port_up = '1;
  logic [NUM_PORTS-1:0][15:0]     overload_limit = {16'(OVERLOAD_LIMIT_RESET), 16'(OVERLOAD_LIMIT_RESET)};
  logic [NUM_ENGINES-1:0]         job_valid;
  logic [NUM_ENGINES-1:0]         job_ready;
  engine_job_t [NUM_ENGINES-1:0]  job;
  logic [NUM_PORTS-1:0]           token_valid;
  egress_token_t [NUM_PORTS-1:0]  token;
  logic [NUM_PORTS-1:0]           frame_started_valid;
  logic [NUM_PORTS-1:0][7:0]      frame_started_flow;
  logic [NUM_PORTS-1:0]           frame_discarded_valid;
  logic [NUM_PORTS-1:0][7:0]      frame_discarded_flow;
  logic [NUM_BUFFERS-1:0]         buffer_release;
  logic [NUM_PORTS-1:0]           overload_event;
  logic [NUM_PORTS-1:0][31:0]     overload_tick;
  logic [NUM_PORTS-1:0]           stale_event;
  logic                           commit_error_event;
  logic [7:0]                     commit_error_flow;

  scheduler dut (.*);

  // RESULTS
  bit trace = $test$plusargs("trace");
  int passed = 0;
  int failed = 0;

  task automatic check(string name, bit condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // TIMEBASE STAND-IN
  // Every stand-in samples and drives on the falling edge.
  // Ticks come 1042, 1042 and 1041 cycles apart, 1041.67 on average.
  bit      ticking = 1'b0;
  int      tick_phase = 0;
  int      countdown = 1042;
  longint  tick_cycle [longint];         // media count -> cycle of its tick
  bit      jump_request = 1'b0;
  longint  jump_target;

  always @(negedge clk) begin
    tick      <= 1'b0;
    tick_jump <= 1'b0;
    if (ticking) begin
      if (countdown == 1) begin
        if (jump_request) begin
          media_count  <= 32'(jump_target);
          tick_jump    <= 1'b1;
          jump_request <= 1'b0;
          tick_cycle[jump_target] = cycle + 1;
          tick_in_second <= 16'(jump_target % 48000);
        end else begin
          media_count    <= media_count + 1;
          tick_in_second <= 16'((longint'(media_count) + 1) % 48000);
          tick_cycle[longint'(media_count) + 1] = cycle + 1;
        end
        tick       <= 1'b1;
        tick_phase <= (tick_phase + 1) % 3;
        countdown  <= (tick_phase == 1) ? 1041 : 1042;
      end else begin
        countdown <= countdown - 1;
      end
    end
  end

  task automatic set_time(longint count);
    media_count    = 32'(count);
    tick_in_second = 16'(count % 48000);
    tick_cycle[count] = cycle;
  endtask

  task automatic wait_tick(longint count);
    while (longint'(media_count) < count) @(negedge clk);
  endtask

  // REGISTER BUS MASTER
  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] result,
                            output int latency);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    latency   = 0;
    do begin
      @(negedge clk);
      latency++;
    end while (!reg_ready);
    result = reg_rdata;
    @(negedge clk);
    reg_valid = 1'b0;
  endtask

  int worst_latency = 0;

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    int latency;
    reg_access(1'b1, address, data, unused, latency);
    if (latency > worst_latency) worst_latency = latency;
  endtask

  task automatic reg_read_word(logic [15:0] address, output logic [31:0] data);
    int latency;
    reg_access(1'b0, address, '0, data, latency);
    if (latency > worst_latency) worst_latency = latency;
  endtask

  // FLOW CONFIGURATIONS
  typedef struct {
    bit          enable;
    int          port;
    int          packet_time;
    int          channels;
    int          offset;
    int          initial_seq;
    logic [31:0] ssrc;
  } flow_setting_t;

  flow_setting_t setting [NUM_FLOWS];

  function automatic logic [31:0] control_word(flow_setting_t s);
    return {2'b0, 6'(s.offset), 4'b0, 4'(s.channels), 2'b0, 6'(s.packet_time), 6'b0, 1'(s.port), s.enable};
  endfunction

  task automatic write_flow(int flow, bit all_words);
    logic [15:0] base;
    base = 16'h1000 + 16'(16 * flow);
    reg_write_word(base + 0, control_word(setting[flow]));
    if (all_words) begin
      reg_write_word(base + 1, {8'b0, 8'd16, 2'b0, 6'd46, 1'b0, 7'd97});
      reg_write_word(base + 2, 32'(setting[flow].initial_seq));
      reg_write_word(base + 3, {8'(flow + 3), 8'(flow + 2), 8'(flow + 1), 8'(flow)});
      reg_write_word(base + 4, {8'(flow + 7), 8'(flow + 6), 8'(flow + 5), 8'(flow + 4)});
      reg_write_word(base + 5, 32'h0000_0100);
      reg_write_word(base + 6, {8'h5e, 8'h40, 8'(setting[flow].port), 8'(flow)});
      reg_write_word(base + 7, {8'd239, 8'd64, 8'(setting[flow].port), 8'(flow)});
      reg_write_word(base + 8, {16'd5004, 16'd5004});
      reg_write_word(base + 9, setting[flow].ssrc);
    end
  endtask

  task automatic commit();
    reg_write_word(16'h0500, 32'd1);
  endtask

  function automatic flow_setting_t stated_flow(int flow);
    flow_setting_t s;
    int port = flow / 128;
    int i = flow % 128;
    s.enable      = 1'b1;
    s.port        = port;
    s.initial_seq = (flow * 1021) % 65536;
    s.ssrc        = 32'h4D41_0000 + 32'(flow);
    if (i < 16) begin
      s.packet_time = 6;
      s.channels    = 8;
      s.offset      = (3 * i) / 8;
    end else begin
      s.packet_time = 48;
      s.channels    = 4;
      s.offset      = (3 * (i - 16)) / 7;
    end
    return s;
  endfunction

  function automatic int wire_of(int packet_time, int channels);
    return WIRE_OVERHEAD + 3 * packet_time * channels;
  endfunction

  function automatic int cycles_of(int bytes);
    return (2 * bytes + 4) / 5;
  endfunction

  // ENGINE STAND-IN
  // A frame is ready once its build time has passed and its last sample is in.
  typedef struct {
    bit     busy;
    longint ready_at;
    longint due;
    int     flow;
    int     port;
    int     wire_bytes;
    int     seq;
  } buffer_model_t;

  buffer_model_t buffers [NUM_BUFFERS];
  bit [NUM_ENGINES-1:0] engine_stall = '0;

  assign job_ready = ~engine_stall;

  typedef struct {
    longint cycle;
    int     port;
    longint due;
    int     wire_bytes;
    int     flow;
    int     seq;
    longint first_mc;
    int     packet_time;
    int     channels;
    logic [31:0] ssrc;
    int     order;
  } dispatch_t;

  dispatch_t dispatches [$];
  int        quota_violations = 0;
  int        token_mismatches = 0;
  int        buffer_conflicts = 0;
  int        held_now [NUM_PORTS];

  always @(negedge clk) begin
    if (rst_n) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (job_valid[engine] && job_ready[engine]) begin
          dispatch_t d;
          automatic int b = 2 * engine + int'(job[engine].buffer);
          d.cycle       = cycle;
          d.port        = int'(job[engine].cfg.port);
          d.flow        = int'(job[engine].flow);
          d.seq         = int'(job[engine].seq);
          d.first_mc    = longint'(job[engine].first_mc);
          d.packet_time = int'(job[engine].cfg.packet_time);
          d.channels    = int'(job[engine].cfg.channels);
          d.due         = d.first_mc + d.packet_time;
          d.wire_bytes        = wire_of(d.packet_time, d.channels);
          d.ssrc        = job[engine].cfg.ssrc;
          d.order       = int'(job[engine].order);
          dispatches.push_back(d);
          if (trace) $display("%0d dispatch port %0d flow %0d T %0d first %0d seq %0d buffer %0d", cycle,
                              d.port, d.flow, d.due, d.first_mc, d.seq, b);
          if (buffers[b].busy) buffer_conflicts++;
          buffers[b].busy     = 1'b1;
          buffers[b].ready_at = cycle + 60 + d.packet_time * d.channels;
          buffers[b].due      = d.due;
          buffers[b].flow     = d.flow;
          buffers[b].port     = d.port;
          buffers[b].wire_bytes     = d.wire_bytes;
          buffers[b].seq            = d.seq;
          if (!token_valid[d.port] || int'(token[d.port].buffer) != b || int'(token[d.port].flow) != d.flow
              || longint'(token[d.port].due_tick) != d.due)
            token_mismatches++;
          held_now[d.port]++;
          if (held_now[d.port] > PORT_QUOTA) quota_violations++;
        end
      end
    end
  end

  // After a jump a frame whose due tick never came is ready at once.
  function automatic bit frame_ready(int b);
    longint due = buffers[b].due;
    if (!buffers[b].busy || cycle < buffers[b].ready_at) return 1'b0;
    if (longint'(media_count) < due) return 1'b0;
    if (!tick_cycle.exists(due)) return 1'b1;
    return cycle >= tick_cycle[due] + 30;
  endfunction

  // EGRESS STAND-IN
  // Tokens are taken in order; the line is busy for the frame's wire time.
  typedef struct {
    int     buffer;
    int     flow;
    longint due;
  } token_model_t;

  token_model_t queue [NUM_PORTS][$];
  bit [NUM_PORTS-1:0] egress_frozen = '0;
  longint line_free [NUM_PORTS];
  longint release_at [NUM_BUFFERS];
  int     started_seq [int][$];          // flow -> sequence numbers of started frames
  int     discarded_frames [NUM_PORTS];
  int     late_frames [NUM_PORTS];
  int     sent_frames [NUM_PORTS];
  longint worst_margin [NUM_PORTS];

  always @(negedge clk) begin
    frame_started_valid   <= '0;
    frame_discarded_valid <= '0;
    buffer_release        <= '0;
    if (!rst_n) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        queue[port].delete();
        line_free[port] = 0;
        held_now[port]  = 0;
      end
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        buffers[b].busy = 1'b0;
        release_at[b]   = -1;
      end
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (token_valid[port])
          queue[port].push_back('{int'(token[port].buffer), int'(token[port].flow), longint'(token[port].due_tick)});
      end
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        if (release_at[b] == cycle) begin
          buffer_release[b] <= 1'b1;
          buffers[b].busy = 1'b0;
          held_now[buffers[b].port]--;
          release_at[b] = -1;
        end
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (queue[port].size() != 0 && !egress_frozen[port] && cycle >= line_free[port]) begin
          automatic token_model_t head = queue[port][0];
          if (frame_ready(head.buffer) && release_at[head.buffer] < 0) begin
            automatic int wire_cycles_now = cycles_of(buffers[head.buffer].wire_bytes);
            void'(queue[port].pop_front());
            if (port_up[port]) begin
              automatic longint last_byte = cycle + wire_cycles_now + EGRESS_LATENCY;
              automatic longint margin = tick_cycle[head.due] + DEADLINE_CYCLES - last_byte;
              frame_started_valid[port] <= 1'b1;
              frame_started_flow[port]  <= 8'(head.flow);
              line_free[port]           = cycle + wire_cycles_now;
              release_at[head.buffer]   = cycle + wire_cycles_now - 8;
              sent_frames[port]++;
              started_seq[head.flow].push_back(buffers[head.buffer].seq);
              if (margin < 0) late_frames[port]++;
              if (margin < worst_margin[port]) worst_margin[port] = margin;
            end else begin
              frame_discarded_valid[port] <= 1'b1;
              frame_discarded_flow[port]  <= 8'(head.flow);
              discarded_frames[port]++;
              release_at[head.buffer]     = cycle + 2;
            end
          end
        end
      end
    end
  end

  // EVENT MONITORS
  int overload_count [NUM_PORTS];
  int stale_count [NUM_PORTS];
  int error_count = 0;
  int last_error_flow = -1;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (overload_event[port]) overload_count[port]++;
        if (stale_event[port]) stale_count[port]++;
        if (trace && stale_event[port]) $display("%0d stale port %0d mc %0d", cycle, port, media_count);
        if (trace && frame_started_valid[port]) $display("%0d started port %0d flow %0d", cycle, port, frame_started_flow[port]);
        if (trace && buffer_release != 0) $display("%0d release %b", cycle, buffer_release);
      end
      if (commit_error_event) begin
        error_count++;
        last_error_flow = int'(commit_error_flow);
      end
    end
  end

  // PROCESSING TIME
  // Cycles from each tick pulse to the end of its scan and to the end of its
  // heap inserts, read from the calendar's state.
  int     scan_cycles = 0;
  int     insert_cycles = 0;
  int     worst_scan = 0;
  int     worst_insert = 0;
  bit     scan_open = 1'b0;
  bit     insert_open = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (tick) begin
        scan_cycles   = 0;
        insert_cycles = 0;
        scan_open     = 1'b1;
        insert_open   = 1'b1;
      end else begin
        if (scan_open) scan_cycles++;
        if (insert_open) insert_cycles++;
        if (scan_open && scan_cycles > 3 && dut.wheel.scan_state == 0) begin
          scan_open = 1'b0;
          if (scan_cycles > worst_scan) worst_scan = scan_cycles;
        end
        if (insert_open && !scan_open && !dut.wheel.inserting) begin
          insert_open = 1'b0;
          if (insert_cycles > worst_insert) worst_insert = insert_cycles;
        end
      end
    end
  end

  // SCENARIO CONTROL
  task automatic reset_unit(longint start_count);
    ticking = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    dispatches.delete();
    for (int port = 0; port < NUM_PORTS; port++) begin
      late_frames[port]    = 0;
      discarded_frames[port] = 0;
      sent_frames[port]    = 0;
      worst_margin[port]   = 1 << 30;
      overload_count[port] = 0;
      stale_count[port]    = 0;
    end
    error_count      = 0;
    started_seq.delete();
    quota_violations = 0;
    token_mismatches = 0;
    buffer_conflicts = 0;
    egress_frozen    = '0;
    engine_stall     = '0;
    port_up          = '1;
    audio_valid      = 1'b1;
    valid_from       = '0;
    tick_cycle.delete();
    set_time(start_count);
    tick_phase = 0;
    countdown  = 1042;
    worst_scan   = 0;
    worst_insert = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    begin
      logic [31:0] value;
      int latency;
      reg_access(1'b0, 16'h0501, '0, value, latency);
      check($sformatf("reset: FLOW_STATUS read in the first cycle after reset reads no active flow in %0d cycles (0x%08x)",
                      latency, value), value == 32'h0001_FF00 && latency <= 32);
    end
    // the dispatched counts are cleared in the first 512 cycles
    repeat (600) @(negedge clk);
    ticking = 1'b1;
  endtask

  function automatic longint first_boundary(longint from, int packet_time, int offset);
    longint n = from;
    while (n % packet_time != offset % packet_time) n++;
    return n;
  endfunction

  // Every packet of each listed flow from its first expected packet on, once,
  // with consecutive sequence numbers and the expected configuration.
  task automatic check_flows(string name, int flows [$], longint activation_tick, longint last_due);
    int missing = 0;
    int duplicates = 0;
    int wrong_seq = 0;
    int wrong_config = 0;
    int wrong_first = 0;
    int total = 0;
    foreach (flows[k]) begin
      int flow = flows[k];
      flow_setting_t s = setting[flow];
      longint n0 = first_boundary(activation_tick + 2, s.packet_time, s.offset);
      longint expected = n0;
      int seq = s.initial_seq;
      dispatch_t mine [$];
      mine = dispatches.find(d) with (d.flow == flow);
      if (mine.size() == 0) begin
        missing++;
        continue;
      end
      if (mine[0].first_mc != n0) wrong_first++;
      expected = n0;
      foreach (mine[j]) begin
        if (mine[j].first_mc < expected) duplicates++;
        else if (mine[j].first_mc > expected) missing += int'((mine[j].first_mc - expected) / s.packet_time);
        expected = mine[j].first_mc + s.packet_time;
        if (mine[j].seq != (seq & 16'hFFFF)) wrong_seq++;
        seq = mine[j].seq + 1;
        if (mine[j].packet_time != s.packet_time || mine[j].channels != s.channels
            || mine[j].port != s.port || mine[j].ssrc != s.ssrc)
          wrong_config++;
        total++;
      end
      while (expected + s.packet_time <= last_due) begin
        missing++;
        expected += s.packet_time;
      end
    end
    $display("  %s: %0d packets, %0d missing, %0d repeated, %0d wrong seq, %0d wrong config, %0d wrong first",
             name, total, missing, duplicates, wrong_seq, wrong_config, wrong_first);
    check($sformatf("%s: every packet dispatched exactly once", name), missing == 0 && duplicates == 0 && total > 0);
    check($sformatf("%s: sequence numbers consecutive from initial_seq", name), wrong_seq == 0);
    check($sformatf("%s: jobs carry the flow's configuration", name), wrong_config == 0);
    check($sformatf("%s: first packet at the first boundary n0 >= t + 2", name), wrong_first == 0);
  endtask

  task automatic check_order(string name, int port);
    int violations = 0;
    dispatch_t previous;
    bit have = 1'b0;
    foreach (dispatches[k]) begin
      if (dispatches[k].port != port) continue;
      if (have) begin
        longint a = previous.due;
        longint b = dispatches[k].due;
        if (b < a || (b == a && (dispatches[k].wire_bytes < previous.wire_bytes
            || (dispatches[k].wire_bytes == previous.wire_bytes && dispatches[k].flow <= previous.flow))))
          violations++;
      end
      previous = dispatches[k];
      have = 1'b1;
    end
    check($sformatf("%s: port %0d dispatches in (T, wire bytes, flow) order (%0d out of order)", name, port,
                    violations), violations == 0 && have);
  endtask

  task automatic check_pool(string name);
    check($sformatf("%s: no port above its quota of %0d buffers (%0d)", name, PORT_QUOTA, quota_violations),
          quota_violations == 0);
    check($sformatf("%s: tokens match the jobs and take free buffers (%0d, %0d)", name, token_mismatches,
                    buffer_conflicts), token_mismatches == 0 && buffer_conflicts == 0);
  endtask

  // WIRE TIME
  logic [10:0] probe_bytes = '0;
  logic [15:0] probe_cycles;

  wire_time probe (.wire_bytes(probe_bytes), .cycles(probe_cycles));

  task automatic wire_time_sweep();
    int wrong = 0;
    for (int bytes = 0; bytes < 2048; bytes++) begin
      probe_bytes = 11'(bytes);
      #1;
      if (probe_cycles != wire_cycles(16'(bytes))) wrong++;
    end
    check($sformatf("wire time equals the package's wire_cycles for 0 to 2047 bytes (%0d differ)", wrong), wrong == 0);
  endtask

  // SCENARIOS
  task automatic stated_load();
    int flows [$];
    longint start = 1000;
    longint commit_tick;
    longint finish;
    logic [31:0] value;
    reset_unit(start);
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      setting[flow] = stated_flow(flow);
      write_flow(flow, 1'b1);
      flows.push_back(flow);
    end
    commit();
    commit_tick = longint'(media_count) + 1;
    finish = commit_tick + 150;
    // back-to-back configuration writes pause the scan far more often than SPI can
    wait_tick(commit_tick);
    worst_scan   = 0;
    worst_insert = 0;
    wait_tick(finish);
    repeat (200) @(posedge clk);

    reg_read_word(16'h0501, value);
    check($sformatf("stated load: FLOW_STATUS reads 256 active flows (0x%08x)", value),
          value == {15'b0, 1'b0, 8'd255, 7'b0, 1'b0});
    reg_read_word(16'h2000 + 16 * 200, value);
    check($sformatf("stated load: FLOW_STATE of flow 200 reads active (0x%08x)", value), value[0] && !value[2]);
    reg_read_word(16'h1000 + 16 * 200 + 9, value);
    check($sformatf("stated load: shadow SSRC of flow 200 reads back (0x%08x)", value), value == 32'h4D41_00C8);

    check_flows("stated load", flows, commit_tick, finish - 2);
    check_order("stated load", 0);
    check_order("stated load", 1);
    check_pool("stated load");
    $display("  stated load: frames sent %0d and %0d, late %0d and %0d, smallest margin %0d and %0d cycles",
             sent_frames[0], sent_frames[1], late_frames[0], late_frames[1], worst_margin[0], worst_margin[1]);
    check("stated load: every frame's last byte by D + 25 us in the egress model",
          late_frames[0] == 0 && late_frames[1] == 0);
    check($sformatf("stated load: no overload or stale event (%0d %0d %0d %0d)", overload_count[0],
                    overload_count[1], stale_count[0], stale_count[1]),
          overload_count[0] == 0 && overload_count[1] == 0 && stale_count[0] == 0 && stale_count[1] == 0);
    check($sformatf("stated load: register accesses end within 32 cycles (worst %0d)", worst_latency),
          worst_latency <= 32);
    $display("  stated load: worst scan %0d cycles, worst inserts %0d cycles after the tick pulse", worst_scan,
             worst_insert);
    check("stated load: scan within 300 cycles and inserts within 600 of the tick pulse",
          worst_scan <= 300 && worst_insert <= 600);
  endtask

  task automatic commit_at_boundary();
    logic [31:0] value;
    dispatch_t mine [$];
    longint start = 560;
    longint commit_tick;
    reset_unit(start);
    setting[3] = '{1'b1, 0, 6, 8, 0, 500, 32'h4D41_0003};
    write_flow(3, 1'b1);
    commit();
    commit_tick = longint'(media_count) + 1;

    // Port 0 stops draining, four frames fill its quota and T = 600 waits
    wait_tick(574);
    egress_frozen[0] = 1'b1;
    wait_tick(601);
    setting[3].packet_time = 48;
    write_flow(3, 1'b0);
    commit();
    wait_tick(607);
    reg_read_word(16'h2000 + 16 * 3, value);
    check($sformatf("boundary commit: generation switched at T = 606 (FLOW_STATE 0x%08x)", value),
          value[0] && !value[2] && value[3]);
    setting[3].packet_time = 6;
    write_flow(3, 1'b0);
    commit();
    wait_tick(625);
    reg_read_word(16'h2000 + 16 * 3, value);
    check($sformatf("boundary commit: second commit deferred at 624 while the old generation waits (0x%08x)",
                    value), value[2]);
    wait_tick(630);
    egress_frozen[0] = 1'b0;
    wait_tick(700);
    repeat (200) @(posedge clk);

    mine = dispatches.find(d) with (d.flow == 3);
    foreach (mine[k])
      $display("    flow 3: T %0d first %0d P %0d C %0d seq %0d", mine[k].due, mine[k].first_mc,
               mine[k].packet_time, mine[k].channels, mine[k].seq);
    begin
      dispatch_t at600 [$];
      dispatch_t at606 [$];
      dispatch_t at672 [$];
      dispatch_t at678 [$];
      at600 = mine.find(d) with (d.due == 600);
      at606 = mine.find(d) with (d.due == 606);
      at672 = mine.find(d) with (d.due == 672);
      at678 = mine.find(d) with (d.due == 678);
      check("boundary commit: waiting packet T = 600 keeps 6x8",
            at600.size() == 1 && at600[0].packet_time == 6 && at600[0].channels == 8);
      check("boundary commit: T = 606 sent with 6x8 before the switch",
            at606.size() == 1 && at606[0].packet_time == 6);
      check("boundary commit: first 48x8 packet is (624, 48) due 672",
            at672.size() == 1 && at672[0].packet_time == 48 && at672[0].first_mc == 624);
      check("boundary commit: deferred commit applies at 672, next packet (672, 6)",
            at678.size() == 1 && at678[0].packet_time == 6 && at678[0].first_mc == 672);
      check("boundary commit: no packet between 606 and 672", mine.find(d) with (d.due > 606 && d.due < 672)
            .size() == 0);
    end
    begin
      int wrong = 0;
      foreach (mine[k]) if (k > 0 && mine[k].seq != mine[k-1].seq + 1) wrong++;
      check("boundary commit: sequence numbers consecutive across both commits", wrong == 0 && mine[0].seq == 500);
    end

    // Refused commit: P = 7 keeps the running configuration
    setting[3].packet_time = 7;
    write_flow(3, 1'b0);
    commit();
    wait_tick(735);
    reg_read_word(16'h0502, value);
    check($sformatf("refused commit: FLOW_ERROR reads flow 3 (0x%08x)", value), value == 32'h8000_0003);
    reg_write_word(16'h0502, 32'h8000_0000);
    reg_read_word(16'h0502, value);
    check($sformatf("refused commit: FLOW_ERROR clears on write (0x%08x)", value), value[31] == 1'b0);
    mine = dispatches.find(d) with (d.flow == 3 && d.due > 726);
    check("refused commit: flow keeps sending 6x8", mine.size() != 0 && mine[0].packet_time == 6);
    check_pool("boundary commit");
  endtask

  task automatic overload();
    int flows [$];
    longint start = 2000;
    longint commit_tick;
    longint finish;
    reset_unit(start);
    for (int flow = 0; flow < 80; flow++) begin
      setting[flow] = '{1'b1, 0, 6, 8, flow % 6, flow, 32'h4D41_0000 + 32'(flow)};
      write_flow(flow, 1'b0);
    end
    for (int flow = 128; flow < 256; flow++) begin
      setting[flow] = stated_flow(flow);
      write_flow(flow, 1'b1);
      flows.push_back(flow);
    end
    commit();
    commit_tick = longint'(media_count) + 1;
    finish = commit_tick + 150;
    wait_tick(finish);
    repeat (200) @(posedge clk);
    check_flows("overload, port 1", flows, commit_tick, finish - 2);
    check_order("overload", 1);
    check_pool("overload");
    $display("  overload: port 1 late %0d, smallest margin %0d; port 0 sent %0d, late %0d, stale %0d",
             late_frames[1], worst_margin[1], sent_frames[0], late_frames[0], stale_count[0]);
    check("overload: port 1 frames by D + 25 us while port 0 is overloaded", late_frames[1] == 0);
    check($sformatf("overload: event on port 0 only (%0d, %0d)", overload_count[0], overload_count[1]),
          overload_count[0] > 0 && overload_count[1] == 0);
  endtask

  task automatic stale_drop();
    dispatch_t mine [$];
    longint start = 3000;
    int dropped;
    reset_unit(start);
    setting[7] = '{1'b1, 0, 6, 8, 1, 40000, 32'h4D41_0007};
    write_flow(7, 1'b1);
    commit();
    wait_tick(3020);
    egress_frozen[0] = 1'b1;
    wait_tick(3180);
    egress_frozen[0] = 1'b0;
    wait_tick(3220);
    repeat (200) @(posedge clk);
    mine = dispatches.find(d) with (d.flow == 7);
    dropped = 0;
    foreach (mine[k]) if (k > 0 && mine[k].first_mc != mine[k-1].first_mc + 6) dropped++;
    $display("  stale: %0d stale events, %0d gaps in dispatched packets", stale_count[0], dropped);
    check("stale: packets older than 128 - P - 2 ticks are dropped and flagged", stale_count[0] > 0 && dropped > 0);
    begin
      int wrong = 0;
      int too_old = 0;
      foreach (mine[k]) begin
        if (k > 0 && mine[k].seq != mine[k-1].seq + 1) wrong++;
        if (mine[k].cycle > 0 && longint'(tick_at(mine[k].cycle)) - mine[k].first_mc > 128 - 6 - 2) too_old++;
      end
      check("stale: a dropped packet uses no sequence number", wrong == 0);
      check($sformatf("stale: no dispatched packet older than the limit (%0d)", too_old), too_old == 0);
    end
  endtask

  function automatic longint tick_at(longint when);
    longint best = 0;
    foreach (tick_cycle[count]) if (tick_cycle[count] <= when && count > best) best = count;
    return best;
  endfunction

  task automatic alternation();
    int first_port [$];
    int alternations = 0;
    reset_unit(4000);
    setting[10]  = '{1'b1, 0, 6, 8, 2, 10, 32'h4D41_000A};
    setting[138] = '{1'b1, 1, 6, 8, 2, 138, 32'h4D41_008A};
    write_flow(10, 1'b1);
    write_flow(138, 1'b1);
    commit();
    wait_tick(4070);
    repeat (200) @(posedge clk);
    for (longint due = 4010; due <= 4070; due++) begin
      dispatch_t both [$];
      both = dispatches.find(d) with (d.due == due);
      if (both.size() == 2) first_port.push_back(both[0].port);
    end
    foreach (first_port[k]) if (k > 0 && first_port[k] != first_port[k-1]) alternations++;
    $display("  alternation: %0d ticks with a tie, %0d changes of the first port", first_port.size(), alternations);
    check("alternation: equal latest starts alternate ports",
          first_port.size() >= 8 && alternations == first_port.size() - 1);
  endtask

  // Every flow due at one tick on port 0: 256 inserts into one heap
  task automatic all_due();
    int flows [$];
    longint commit_tick;
    logic [31:0] value;
    reset_unit(6000);
    reg_read_word(16'h1000 + 16 * 200 + 9, value);
    check($sformatf("all due: shadow kept across the core reset (0x%08x)", value), value == 32'h4D41_00C8);
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      setting[flow] = '{1'b1, 0, 48, 1, 0, flow, 32'h4D41_0000 + 32'(flow)};
      write_flow(flow, 1'b0);
      reg_write_word(16'h1000 + 16'(16 * flow) + 9, setting[flow].ssrc);
      reg_write_word(16'h1000 + 16'(16 * flow) + 2, 32'(flow));
      flows.push_back(flow);
    end
    commit();
    commit_tick = longint'(media_count) + 1;
    wait_tick(commit_tick);
    worst_scan   = 0;
    worst_insert = 0;
    wait_tick(6160);
    repeat (200) @(posedge clk);
    check_flows("all due", flows, commit_tick, 6140);
    check_order("all due", 0);
    check_pool("all due");
    $display("  all due: worst scan %0d cycles, worst inserts %0d cycles, overload events %0d", worst_scan,
             worst_insert, overload_count[0]);
    check("all due: scan within 300 cycles and inserts within 600 of the tick pulse",
          worst_scan <= 300 && worst_insert <= 600);
    check("all due: overload flagged on port 0", overload_count[0] > 0);
  endtask

  // Port 0 loses its link for 30 ticks: queued frames are discarded and no
  // sequence number is lost
  task automatic link_loss();
    int flows [$];
    logic [31:0] value;
    reset_unit(7000);
    setting[20]  = '{1'b1, 0, 6, 8, 0, 65530, 32'h4D41_0014};
    setting[21]  = '{1'b1, 0, 48, 4, 5, 100, 32'h4D41_0015};
    setting[150] = '{1'b1, 1, 6, 8, 3, 150, 32'h4D41_0096};
    foreach (setting[flow]) if (flow == 20 || flow == 21 || flow == 150) write_flow(flow, 1'b1);
    flows.push_back(150);
    commit();
    wait_tick(7060);
    // frames already dispatched are discarded while the link is down
    repeat (300) @(negedge clk);
    port_up[0] = 1'b0;
    wait_tick(7090);
    port_up[0] = 1'b1;
    wait_tick(7200);
    repeat (200) @(negedge clk);
    check_flows("link loss, port 1", flows, 7002, 7198);
    begin
      int gaps = 0;
      int started = 0;
      foreach (started_seq[flow]) begin
        if (flow != 20 && flow != 21) continue;
        foreach (started_seq[flow][k]) begin
          started++;
          if (k > 0 && started_seq[flow][k] != ((started_seq[flow][k-1] + 1) & 16'hFFFF)) gaps++;
        end
      end
      $display("  link loss: %0d frames started on port 0, %0d discarded, %0d sequence gaps", started,
               discarded_frames[0], gaps);
      check("link loss: frames were discarded on port 0", discarded_frames[0] > 0);
      check("link loss: started frames of port 0 carry consecutive sequence numbers across the loss",
            gaps == 0 && started > 10);
      reg_read_word(16'h2000 + 16 * 20 + 1, value);
      check($sformatf("link loss: FLOW_SEQ_STATE of flow 20 is the last started seq + 1, none in flight (0x%08x)",
                      value), value == {13'b0, 3'd0, 16'(started_seq[20][$] + 1)});
    end
    check_pool("link loss");
  endtask

  task automatic jump();
    int flows [$];
    longint start = 5000;
    longint jump_tick = 90000;
    longint commit_tick;
    reset_unit(start);
    for (int flow = 0; flow < NUM_FLOWS; flow += 9) begin
      setting[flow] = stated_flow(flow);
      write_flow(flow, 1'b1);
      flows.push_back(flow);
    end
    commit();
    commit_tick = longint'(media_count) + 1;
    wait_tick(5110);
    jump_target  = jump_tick;
    jump_request = 1'b1;
    wait (media_count == 32'(jump_tick));
    wait_tick(jump_tick + 110);
    repeat (200) @(posedge clk);
    begin
      int wrong_first = 0;
      int wrong_seq = 0;
      int missing = 0;
      foreach (flows[k]) begin
        int flow = flows[k];
        flow_setting_t s = setting[flow];
        dispatch_t earlier [$];
        dispatch_t after [$];
        longint n0 = first_boundary(jump_tick + 2, s.packet_time, s.offset);
        earlier = dispatches.find(d) with (d.flow == flow && d.first_mc < jump_tick);
        after  = dispatches.find(d) with (d.flow == flow && d.first_mc >= jump_tick);
        if (after.size() == 0 || earlier.size() == 0) begin
          missing++;
          continue;
        end
        if (after[0].first_mc != n0) wrong_first++;
        if (after[0].seq != earlier[$].seq + 1) wrong_seq++;
      end
      $display("  jump: %0d flows, %0d without packets, %0d wrong first packet, %0d wrong seq", flows.size(),
               missing, wrong_first, wrong_seq);
      check("jump: every flow resumes at its first boundary n0 >= t + 2", missing == 0 && wrong_first == 0);
      check("jump: sequence numbers continue by one", wrong_seq == 0);
    end
    check_order("jump", 0);
    check_order("jump", 1);
  endtask

  initial begin
    string only;
    bit run_all;
    run_all = !$value$plusargs("only=%s", only);
    if ($test$plusargs("bad_checker")) begin
      // two dispatches out of flow order within one due tick
      reset_unit(100);
      dispatches.push_back('{0, 0, 100, 222, 5, 0, 94, 6, 8, 0, 0});
      dispatches.push_back('{1, 0, 100, 222, 4, 0, 94, 6, 8, 0, 1});
      check_order("bad input", 0);
    end else begin
      if (run_all || only == "wire")        wire_time_sweep();
      if (run_all || only == "stated")      stated_load();
      if (run_all || only == "commit")      commit_at_boundary();
      if (run_all || only == "overload")    overload();
      if (run_all || only == "stale")       stale_drop();
      if (run_all || only == "alternation") alternation();
      if (run_all || only == "jump")        jump();
      if (run_all || only == "all_due")     all_due();
      if (run_all || only == "link")        link_loss();
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scheduler_tb failed");
    $finish;
  end

endmodule
