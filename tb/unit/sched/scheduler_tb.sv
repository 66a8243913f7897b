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
  logic [NUM_PORTS-1:0][2:0][15:0] gate_wire_cycles;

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

  // Jumps queued for given cycles come between the regular ticks, as a time
  // set load can.
  longint  jump_cycles [$];
  longint  jump_targets [$];

  always @(negedge clk) begin
    tick      <= 1'b0;
    tick_jump <= 1'b0;
    if (ticking && jump_cycles.size() != 0 && cycle >= jump_cycles[0]) begin
      automatic longint target = jump_targets.pop_front();
      void'(jump_cycles.pop_front());
      media_count    <= 32'(target);
      tick_jump      <= 1'b1;
      tick           <= 1'b1;
      tick_cycle[target] = cycle + 1;
      tick_in_second <= 16'(target % 48000);
      countdown      <= 1042;
    end else if (ticking) begin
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
    longint dispatched;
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
          buffers[b].dispatched = cycle;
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

  // After a jump a frame whose due tick never came is ready at once, and so
  // is a frame dispatched before a jump, because the engine stops waiting
  // for samples when the count jumps.
  longint last_jump_cycle = -1;

  always @(negedge clk) if (tick_jump) last_jump_cycle = cycle;

  function automatic bit frame_ready(int b);
    longint due = buffers[b].due;
    if (!buffers[b].busy || cycle < buffers[b].ready_at) return 1'b0;
    if (buffers[b].dispatched < last_jump_cycle) return 1'b1;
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

  typedef struct {
    int     port;
    int     flow;
    int     seq;
    longint due;
  } frame_event_t;

  token_model_t queue [NUM_PORTS][$];
  frame_event_t started_log [$];
  frame_event_t discarded_log [$];
  bit [NUM_PORTS-1:0] up_after_discard = '0;
  int     retired_cycles [NUM_PORTS][longint];    // due tick -> wire cycles started or discarded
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
              started_log.push_back('{port, head.flow, buffers[head.buffer].seq, head.due});
              retired_cycles[port][head.due] += wire_cycles_now;
              if (margin < 0) late_frames[port]++;
              if (margin < worst_margin[port]) worst_margin[port] = margin;
            end else begin
              frame_discarded_valid[port] <= 1'b1;
              frame_discarded_flow[port]  <= 8'(head.flow);
              discarded_frames[port]++;
              retired_cycles[port][head.due] += cycles_of(buffers[head.buffer].wire_bytes);
              discarded_log.push_back('{port, head.flow, buffers[head.buffer].seq, head.due});
              release_at[head.buffer]     = cycle + 2;
              if (up_after_discard[port]) begin
                port_up[port] = 1'b1;
                up_after_discard[port] = 1'b0;
              end
            end
          end
        end
      end
    end
  end

  // GATE LOOK-AHEAD REFERENCE
  // With every listed flow sending from its activation on, the frames due at
  // a tick follow from the settings; the output must equal their wire
  // cycles less those of frames already started or discarded.
  bit     gate_check = 1'b0;
  int     gate_mismatches = 0;
  int     gate_checks = 0;
  int     gate_flows [$];
  longint gate_activation;
  longint gate_check_at [$];

  function automatic int due_cycles(int port, longint due);
    int sum = 0;
    foreach (gate_flows[k]) begin
      flow_setting_t s = setting[gate_flows[k]];
      longint n0 = first_boundary(gate_activation + 2, s.packet_time, s.offset);
      if (s.port != port || due < n0 + s.packet_time) continue;
      if (due % s.packet_time != s.offset % s.packet_time) continue;
      sum += cycles_of(wire_of(s.packet_time, s.channels));
    end
    return sum;
  endfunction

  always @(negedge clk) begin
    if (rst_n && gate_check) begin
      if (tick) gate_check_at.push_back(cycle + 8);
      if (frame_started_valid != 0 || frame_discarded_valid != 0) gate_check_at.push_back(cycle + 4);
      while (gate_check_at.size() != 0 && gate_check_at[0] <= cycle) begin
        void'(gate_check_at.pop_front());
        gate_checks++;
        for (int port = 0; port < NUM_PORTS; port++) begin
          for (int ahead = 0; ahead < 3; ahead++) begin
            longint due;
            int expected;
            due      = longint'(media_count) + ahead;
            expected = due_cycles(port, due);
            if (retired_cycles[port].exists(due)) expected -= retired_cycles[port][due];
            if (expected < 0) expected = 0;
            if (int'(gate_wire_cycles[port][ahead]) != expected) begin
              if (gate_mismatches < 5)
                $display("  gate: cycle %0d port %0d due %0d reads %0d, expected %0d", cycle, port, due,
                         gate_wire_cycles[port][ahead], expected);
              gate_mismatches++;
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
  // queue inserts, read from the calendar's state.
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
  int first_write_flow = -1;    // a shadow write in the first cycle after reset instead of the status read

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
    started_log.delete();
    discarded_log.delete();
    up_after_discard = '0;
    jump_cycles.delete();
    jump_targets.delete();
    gate_check = 1'b0;
    gate_mismatches = 0;
    gate_checks = 0;
    for (int port = 0; port < NUM_PORTS; port++) retired_cycles[port].delete();
    quota_violations = 0;
    token_mismatches = 0;
    buffer_conflicts = 0;
    egress_frozen    = '0;
    engine_stall     = '0;
    port_up          = '1;
    audio_valid      = 1'b1;
    valid_from       = '0;
    tick_cycle.delete();
    last_jump_cycle = -1;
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
      if (first_write_flow >= 0) begin
        reg_access(1'b1, 16'h1000 + 16'(16 * first_write_flow) + 9, setting[first_write_flow].ssrc, value, latency);
        check($sformatf("reset: shadow write to flow %0d in the first cycle after reset ends in %0d cycles",
                        first_write_flow, latency), latency <= 32);
        first_write_flow = -1;
      end else begin
        reg_access(1'b0, 16'h0501, '0, value, latency);
        check($sformatf("reset: FLOW_STATUS read in the first cycle after reset reads no active flow in %0d cycles (0x%08x)",
                        latency, value), value == 32'h0001_FF00 && latency <= 32);
      end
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

  // STALE RUNS ON AN OVERLOADED PORT
  // A run is counted from port 0's stale events with no job offered between
  // them. Port 0 pops taken while port 1 had an eligible head are counted
  // apart, because the rule after a stale drop keeps those runs short.
  int  drop_run = 0;
  int  longest_drop_run = 0;
  int  drop_runs = 0;
  bit  port1_waiting = 1'b0;
  int  passing_run = 0;
  int  longest_passing_run = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      drop_run    = 0;
      passing_run = 0;
    end else begin
      if ((job_valid & job_ready) != 0 || stale_event[1]) drop_run = 0;
      if (stale_event[0]) begin
        drop_run++;
        if (drop_run == 2) drop_runs++;
        if (drop_run > longest_drop_run) longest_drop_run = drop_run;
      end
      if (dut.dispatch.take) begin
        if (dut.dispatch.decide_port) passing_run = 0;
        else if (port1_waiting) passing_run++;
        if (passing_run > longest_passing_run) longest_passing_run = passing_run;
      end
      if (dut.dispatch.choose) port1_waiting = dut.dispatch.eligible[1];
    end
  end

  // Each of port 0's 48-tick batches takes about 2.5 ms of wire, so it
  // passes the age limit of 30 ticks with about 180 heads left, which are
  // dropped in one tick. Port 1's six frames are due at the next tick. Port
  // 0 takes 250 flows because with 216 a whole run taken ahead of port 1
  // still ended exactly at port 1's deadline.
  task automatic stale_run();
    int flows [$];
    longint commit_tick;
    longint finish;
    reset_unit(24000);
    for (int flow = 0; flow < 250; flow++) begin
      setting[flow] = '{1'b1, 0, 48, 8, 0, flow, 32'h4D41_0000 + 32'(flow)};
      write_flow(flow, 1'b0);
    end
    for (int flow = 250; flow < NUM_FLOWS; flow++) begin
      setting[flow] = '{1'b1, 1, 16, 8, 0, 3 * flow, 32'h4D41_0000 + 32'(flow)};
      write_flow(flow, 1'b1);
      flows.push_back(flow);
    end

    // activation at a tick t with t + 2 on the 48-tick grid
    wait_tick(longint'(media_count) + 1 + (44 - longint'(media_count) % 48 + 48) % 48);
    commit();
    commit_tick = longint'(media_count) + 1;
    longest_drop_run    = 0;
    drop_runs           = 0;
    longest_passing_run = 0;

    // first batch due at commit_tick + 50, three runs of drops
    finish = commit_tick + 50 + 2 * 48 + 40;
    wait_tick(finish);
    repeat (200) @(posedge clk);

    check_flows("stale run, port 1", flows, commit_tick, finish - 2);
    check_order("stale run", 1);
    check_pool("stale run");
    $display("  stale run: port 0 sent %0d, late %0d, stale %0d in %0d runs, longest run %0d, longest %0d pops ahead of port 1",
             sent_frames[0], late_frames[0], stale_count[0], drop_runs, longest_drop_run, longest_passing_run);
    $display("  stale run: port 1 sent %0d, late %0d, smallest margin %0d cycles", sent_frames[1], late_frames[1],
             worst_margin[1]);
    check($sformatf("stale run: port 0 drops its backlog in runs (%0d stale, longest run %0d)", stale_count[0],
                    longest_drop_run), stale_count[0] > 0 && longest_drop_run >= 100);
    check($sformatf("stale run: port 1 frames by D + 25 us while port 0 drops (%0d late, margin %0d)",
                    late_frames[1], worst_margin[1]), late_frames[1] == 0 && sent_frames[1] > 0);
    check($sformatf("stale run: overload and stale events on port 0 only (%0d %0d %0d %0d)", overload_count[0],
                    overload_count[1], stale_count[0], stale_count[1]),
          overload_count[0] > 0 && overload_count[1] == 0 && stale_count[1] == 0);
  endtask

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

  // Every flow due at one tick on port 0: 256 inserts into one port queue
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

  // HOST TRAFFIC DURING SCANS
  // Back-to-back register accesses of every flow kind, over every scan
  // position, with the stated load running.
  task automatic host_traffic();
    int flows [$];
    longint commit_tick;
    longint finish;
    int access = 0;
    logic [31:0] value;
    reset_unit(9000);
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      setting[flow] = stated_flow(flow);
      write_flow(flow, 1'b1);
      flows.push_back(flow);
    end
    commit();
    commit_tick = longint'(media_count) + 1;
    gate_flows      = flows;
    gate_activation = commit_tick;
    wait_tick(commit_tick + 60);
    gate_check    = 1'b1;
    worst_scan    = 0;
    worst_insert  = 0;
    worst_latency = 0;
    while (longint'(media_count) < commit_tick + 100) begin
      int flow = (access * 37 + access / 7) % NUM_FLOWS;
      case (access % 5)
        0: reg_read_word(16'h1000 + 16'(16 * flow) + 16'(access % 10), value);
        1: reg_read_word(16'h2000 + 16'(16 * flow), value);
        2: reg_read_word(16'h2000 + 16'(16 * flow) + 1, value);
        3: reg_read_word(16'h2000 + 16'(16 * flow) + 2, value);
        default: reg_write_word(16'h1000 + 16'(16 * flow) + 1, {8'b0, 8'd16, 2'b0, 6'd46, 1'b0, 7'd97});
      endcase
      access++;
    end
    finish = longint'(media_count);
    gate_check = 1'b0;
    repeat (200) @(posedge clk);
    check_flows("host traffic", flows, commit_tick, finish - 2);
    check_order("host traffic", 0);
    check_order("host traffic", 1);
    $display("  host traffic: %0d accesses, worst latency %0d, worst scan %0d, worst inserts %0d, late %0d and %0d",
             access, worst_latency, worst_scan, worst_insert, late_frames[0], late_frames[1]);
    check($sformatf("host traffic: every access ends within 32 cycles (worst %0d)", worst_latency), worst_latency <= 32);
    check($sformatf("host traffic: scan within 296 cycles and inserts within 600 (%0d, %0d)", worst_scan, worst_insert),
          worst_scan <= 296 && worst_insert <= 600);
    check("host traffic: no frame late", late_frames[0] == 0 && late_frames[1] == 0);
    check($sformatf("host traffic: gate look-ahead equals the reference at %0d points (%0d differ)", gate_checks,
                    gate_mismatches), gate_mismatches == 0 && gate_checks > 100);
  endtask

  // GATE LOOK-AHEAD UNDER THE STATED LOAD
  task automatic gate_stated();
    int flows [$];
    longint commit_tick;
    reset_unit(11000);
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      setting[flow] = stated_flow(flow);
      write_flow(flow, 1'b1);
      flows.push_back(flow);
    end
    commit();
    commit_tick     = longint'(media_count) + 1;
    gate_flows      = flows;
    gate_activation = commit_tick;
    gate_check      = 1'b1;
    wait_tick(commit_tick + 70);
    gate_check = 1'b0;
    check($sformatf("gate: look-ahead equals the reference from activation on at %0d points (%0d differ)",
                    gate_checks, gate_mismatches), gate_mismatches == 0 && gate_checks > 100);
  endtask

  // HOST WRITES AROUND A TICK PULSE
  // A write to a flow the scan reaches in its first cycles, issued from
  // before to after the pulse, must not be lost.
  task automatic scan_edge_writes();
    int lost = 0;
    reset_unit(12000);
    for (int flow = 0; flow < 6; flow++) begin
      setting[flow] = '{1'b1, 0, 6, 2, flow, 100 * flow, 32'h4D41_0000 + 32'(flow)};
      write_flow(flow, 1'b1);
    end
    commit();
    wait_tick(12010);
    for (int trial = 0; trial < 21; trial++) begin
      int flow = trial % 6;
      int offset = trial - 10;
      dispatch_t mine [$];
      longint written;
      @(posedge tick);
      repeat (1041 + offset - 3) @(negedge clk);
      setting[flow].ssrc = 32'h5000_0000 + 32'(trial);
      reg_write_word(16'h1000 + 16'(16 * flow) + 9, setting[flow].ssrc);
      commit();
      written = longint'(media_count);
      wait_tick(written + 16);
      mine = dispatches.find(d) with (d.flow == flow);
      if (mine.size() == 0 || mine[$].ssrc != setting[flow].ssrc) begin
        lost++;
        $display("  scan edge: trial %0d flow %0d offset %0d not applied", trial, flow, offset);
      end
    end
    check($sformatf("scan edge: writes from 10 cycles before to 10 after a tick pulse all applied (%0d lost)", lost),
          lost == 0);

    // Write in the first cycle after a core reset, while the table is swept
    setting[3] = '{1'b1, 1, 8, 4, 3, 700, 32'h4D41_0703};
    first_write_flow = 3;
    reset_unit(13000);
    write_flow(3, 1'b1);
    commit();
    wait_tick(13030);
    repeat (200) @(negedge clk);
    begin
      dispatch_t mine [$];
      mine = dispatches.find(d) with (d.flow == 3);
      check($sformatf("sweep: flow written in the first cycle after reset activates with its words (%0d packets)",
                      mine.size()), mine.size() > 2 && mine[0].ssrc == 32'h4D41_0703 && mine[0].seq == 700
                                    && mine[0].port == 1);
    end
  endtask

  // COMMIT DURING A SCAN
  // Flows 200 and 201 share their boundaries. A commit written during a scan
  // belongs to the next tick pulse for both, whatever the host reads or
  // writes of one of them in between.
  task automatic late_commit();
    int split = 0;
    reset_unit(14000);
    setting[200] = '{1'b1, 1, 6, 2, 0, 10, 32'h4D41_00C8};
    setting[201] = '{1'b1, 1, 6, 2, 0, 20, 32'h4D41_00C9};
    write_flow(200, 1'b1);
    write_flow(201, 1'b1);
    commit();
    wait_tick(14010);
    for (int trial = 0; trial < 8; trial++) begin
      int delay = (trial < 4) ? 60 + 60 * trial : trial - 6;     // last four around the pulse
      logic [31:0] value;
      longint first_new [2];
      dispatch_t mine [$];
      setting[200].ssrc = 32'h6000_0000 + 32'(trial);
      setting[201].ssrc = 32'h6100_0000 + 32'(trial);
      reg_write_word(16'h1000 + 16 * 200 + 9, setting[200].ssrc);
      reg_write_word(16'h1000 + 16 * 201 + 9, setting[201].ssrc);
      // tick t with t + 1 on the boundary
      while ((longint'(media_count) + 2) % 6 != 0) @(negedge clk);
      @(posedge tick);
      if (delay < 0) begin
        repeat (1041 + delay) @(negedge clk);
      end else begin
        repeat (delay) @(negedge clk);
      end
      commit();
      reg_read_word(16'h2000 + 16 * 200, value);
      if (trial % 2 == 1) reg_write_word(16'h1000 + 16 * 200 + 8, {16'd5004, 16'd5004});
      wait_tick(longint'(media_count) + 20);
      for (int k = 0; k < 2; k++) begin
        mine = dispatches.find(d) with (d.flow == 200 + k && d.ssrc == setting[200 + k].ssrc);
        first_new[k] = (mine.size() != 0) ? mine[0].first_mc : -1;
      end
      if (first_new[0] != first_new[1] || first_new[0] < 0) begin
        split++;
        $display("  late commit: trial %0d, first new packets at %0d and %0d", trial, first_new[0], first_new[1]);
      end
    end
    check($sformatf("late commit: both flows of one commit switch at the same boundary (%0d split)", split),
          split == 0);
  endtask

  // FLOW_STATUS BIT 0 THROUGH A SUPERSEDED REQUEST
  task automatic status_counts();
    logic [31:0] value;
    bit ok = 1'b1;
    bit expected [7] = '{0, 1, 1, 1, 0, 1, 0};
    bit seen [7];
    reset_unit(15000);
    setting[40] = '{1'b1, 0, 48, 2, 5, 40, 32'h4D41_0028};
    write_flow(40, 1'b1);
    commit();
    wait_tick(15060);
    reg_write_word(16'h1000 + 16 * 40 + 9, 32'h7000_0001);
    reg_read_word(16'h0501, value); seen[0] = value[0];
    commit();
    reg_read_word(16'h0501, value); seen[1] = value[0];
    wait_tick(longint'(media_count) + 2);
    reg_read_word(16'h0501, value); seen[2] = value[0];
    reg_write_word(16'h1000 + 16 * 40 + 9, 32'h7000_0002);
    reg_read_word(16'h0501, value); seen[3] = value[0];
    wait_tick(longint'(media_count) + 50);
    reg_read_word(16'h0501, value); seen[4] = value[0];
    commit();
    reg_read_word(16'h0501, value); seen[5] = value[0];
    wait_tick(longint'(media_count) + 50);
    reg_read_word(16'h0501, value); seen[6] = value[0];
    foreach (seen[k]) if (seen[k] != expected[k]) ok = 1'b0;

    // Back-to-back FLOW_SEQ_STATE reads of two flows that send nothing
    begin
      int wrong = 0;
      audio_valid = 1'b0;
      setting[60] = '{1'b1, 0, 6, 2, 0, 16'h1111, 32'h4D41_003C};
      setting[61] = '{1'b1, 0, 6, 2, 0, 16'h2222, 32'h4D41_003D};
      write_flow(60, 1'b1);
      write_flow(61, 1'b1);
      commit();
      wait_tick(longint'(media_count) + 3);
      for (int k = 0; k < 40; k++) begin
        reg_read_word(16'h2000 + 16'(16 * (60 + k % 2)) + 1, value);
        if (value != {13'b0, 3'd0, (k % 2) ? 16'h2222 : 16'h1111}) wrong++;
      end
      check($sformatf("status: back-to-back FLOW_SEQ_STATE reads of two flows return their own words (%0d wrong)",
                      wrong), wrong == 0);
    end
    check($sformatf("status: FLOW_STATUS[0] through write, commit, write, apply, commit, apply reads %0d%0d%0d%0d%0d%0d%0d",
                    seen[0], seen[1], seen[2], seen[3], seen[4], seen[5], seen[6]), ok);
  endtask

  // SEQUENCE RULE: DISCARDED OLDER FRAME, NEWER ONE STARTS
  task automatic seq_discard_start();
    logic [31:0] value;
    int repeats = 0;
    int backwards = 0;
    reset_unit(16000);
    setting[20] = '{1'b1, 0, 6, 8, 1, 300, 32'h4D41_0014};
    write_flow(20, 1'b1);
    commit();
    wait_tick(16030);
    egress_frozen[0] = 1'b1;
    wait_tick(16050);
    port_up[0]          = 1'b0;
    up_after_discard[0] = 1'b1;
    egress_frozen[0]    = 1'b0;
    wait_tick(16090);
    repeat (200) @(negedge clk);
    for (int k = 1; k < started_seq[20].size(); k++) begin
      if (started_seq[20][k] == started_seq[20][k-1]) repeats++;
      if (16'(started_seq[20][k] - started_seq[20][k-1]) > 16'h7FFF) backwards++;
    end
    $display("  discard then start: %0d started, %0d discarded, %0d repeated, %0d backwards", started_seq[20].size(),
             discarded_frames[0], repeats, backwards);
    check("discard then start: a frame was discarded and later ones started", discarded_frames[0] == 1
          && started_seq[20].size() > 10);
    check("discard then start: no sequence number repeats on the wire", repeats == 0 && backwards == 0);
    reg_read_word(16'h2000 + 16 * 20 + 1, value);
    check($sformatf("discard then start: FLOW_SEQ_STATE is the last started seq + 1 (0x%08x)", value),
          value == {13'b0, 3'd0, 16'(started_seq[20][$] + 1)});
  endtask

  // SEQUENCE RULE: RE-ACTIVATION WITH FRAMES IN FLIGHT
  task automatic seq_reactivate();
    logic [31:0] value;
    dispatch_t after [$];
    longint reactivated;
    int wrong = 0;
    reset_unit(17000);
    setting[30] = '{1'b1, 0, 6, 4, 2, 100, 32'h4D41_001E};
    write_flow(30, 1'b1);
    commit();
    wait_tick(17020);
    egress_frozen[0] = 1'b1;
    setting[30].enable = 1'b0;
    write_flow(30, 1'b0);
    commit();
    wait_tick(17035);
    reg_read_word(16'h2000 + 16 * 30, value);
    check($sformatf("re-activation: flow removed while its frames wait (FLOW_STATE 0x%08x)", value), value[0] == 1'b0);
    // below the old numbers, so a late start of an old frame would look newer
    setting[30].enable      = 1'b1;
    setting[30].initial_seq = 95;
    write_flow(30, 1'b1);
    commit();
    reactivated = longint'(media_count);
    wait_tick(reactivated + 12);
    egress_frozen[0] = 1'b0;
    wait_tick(reactivated + 40);
    repeat (200) @(negedge clk);
    after = dispatches.find(d) with (d.flow == 30 && d.first_mc > reactivated);
    foreach (after[k]) if (after[k].seq != 95 + k) wrong++;
    $display("  re-activation: %0d packets after it, first seq %0d, %0d wrong", after.size(),
             after.size() ? after[0].seq : -1, wrong);
    check("re-activation: new packets number from initial_seq although old frames start later",
          after.size() >= 4 && wrong == 0);
    reg_read_word(16'h2000 + 16 * 30 + 1, value);
    check($sformatf("re-activation: FLOW_SEQ_STATE follows the new packets (0x%08x)", value),
          value == {13'b0, 3'd0, 16'(started_seq[30][$] + 1)} && started_seq[30][$] >= 95
          && started_seq[30][$] < 100 + 5);
  endtask

  // SEQUENCE RULE: PORT CHANGE WITH STARTS OUT OF ORDER
  task automatic port_change();
    int numbers [int];
    int duplicates = 0;
    int out_of_order = 0;
    int last [NUM_PORTS] = '{-1, -1};
    reset_unit(18000);
    setting[50] = '{1'b1, 0, 6, 4, 0, 11, 32'h4D41_0032};
    write_flow(50, 1'b1);
    commit();
    wait_tick(18020);
    egress_frozen[0] = 1'b1;
    setting[50].port = 1;
    write_flow(50, 1'b0);
    commit();
    wait_tick(18040);
    egress_frozen[0] = 1'b0;
    wait_tick(18070);
    repeat (200) @(negedge clk);
    foreach (started_log[k]) begin
      frame_event_t e = started_log[k];
      if (e.flow != 50) continue;
      if (numbers.exists(e.seq)) duplicates++;
      numbers[e.seq] = 1;
      if (last[e.port] >= 0 && e.seq <= last[e.port]) out_of_order++;
      last[e.port] = e.seq;
    end
    $display("  port change: %0d numbers started, %0d duplicates, %0d out of order within a port", numbers.size(),
             duplicates, out_of_order);
    check("port change: both ports started frames of the flow", last[0] >= 0 && last[1] >= 0);
    check("port change: no sequence number is started twice", duplicates == 0 && out_of_order == 0);
  endtask

  // TIME RULES: FORWARD JUMP WITH PACKETS HELD IN A PORT QUEUE
  task automatic forward_jump_stale(longint distance, bit expect_stale);
    dispatch_t prior [$];
    dispatch_t after [$];
    longint jumped;
    int old_after = 0;
    reset_unit(19000);
    setting[7] = '{1'b1, 0, 6, 8, 1, 900, 32'h4D41_0007};
    write_flow(7, 1'b1);
    commit();
    wait_tick(19030);
    egress_frozen[0] = 1'b1;
    wait_tick(19060);
    jumped = 19060 + distance;
    jump_cycles.push_back(cycle + 300);
    jump_targets.push_back(jumped);
    wait (media_count == 32'(jumped));
    wait_tick(jumped + 4);
    egress_frozen[0] = 1'b0;
    wait_tick(jumped + 40);
    repeat (200) @(negedge clk);
    prior = dispatches.find(d) with (d.flow == 7 && d.first_mc < 19060);
    after  = dispatches.find(d) with (d.flow == 7 && d.first_mc >= jumped);
    foreach (dispatches[k]) if (dispatches[k].flow == 7 && dispatches[k].cycle > tick_cycle[jumped]
                                && dispatches[k].first_mc < jumped) old_after++;
    $display("  jump +%0d: %0d stale, %0d old packets dispatched after the jump, first new seq %0d after %0d",
             distance, stale_count[0], old_after, after.size() ? after[0].seq : -1, prior[$].seq);
    if (expect_stale) begin
      check($sformatf("jump +%0d: held packets are dropped and counted stale", distance),
            stale_count[0] > 0 && old_after == 0);
    end else begin
      check($sformatf("jump +%0d: held packets within the age limit are dispatched", distance),
            stale_count[0] == 0 && old_after > 0);
    end
    begin
      dispatch_t all [$];
      int wrong = 0;
      all = dispatches.find(d) with (d.flow == 7);
      foreach (all[k]) if (k > 0 && all[k].seq != all[k-1].seq + 1) wrong++;
      check($sformatf("jump +%0d: dispatched packets number on by one", distance), wrong == 0 && after.size() > 3
            && after[0].first_mc == first_boundary(jumped + 2, 6, 1));
    end
  endtask

  // TIME RULES: BACKWARD JUMP
  // Packets of the old count wait behind a frozen egress until the new count
  // has passed their due ticks; they must still be dropped.
  task automatic backward_jump(longint distance, int frozen_ticks);
    longint target;
    longint jump_cycle;
    int wrong_grid = 0;
    int wrong_seq = 0;
    int nonzero = 0;
    int started_after = 0;
    dispatch_t prior [$];
    dispatch_t after [$];
    reset_unit(20000);
    setting[7] = '{1'b1, 0, 6, 8, 1, 900, 32'h4D41_0007};
    setting[9] = '{1'b1, 0, 8, 4, 3, 70, 32'h4D41_0009};
    write_flow(7, 1'b1);
    write_flow(9, 1'b1);
    commit();
    wait_tick(20030);
    egress_frozen[0] = 1'b1;
    wait_tick(20070);
    target = 20070 - distance;
    jump_cycle = cycle + 300;
    jump_cycles.push_back(jump_cycle);
    jump_targets.push_back(target);
    wait (cycle > jump_cycle + 20);
    // no frame of the new count is due before target + 8
    fork
      while (longint'(media_count) < target + 6) begin
        @(negedge clk);
        if (gate_wire_cycles != '0) nonzero++;
      end
    join_none
    wait_tick(target + frozen_ticks);
    egress_frozen[0] = 1'b0;
    wait_tick(target + frozen_ticks + 30);
    repeat (200) @(negedge clk);
    foreach (started_log[k]) if (started_log[k].due <= target + 1) started_after++;
    foreach (setting[flow]) begin
      if (flow != 7 && flow != 9) continue;
      prior = dispatches.find(d) with (d.flow == flow && d.cycle < jump_cycle);
      after  = dispatches.find(d) with (d.flow == flow && d.cycle > jump_cycle);
      // packets due beyond the jump's count + 1 must be the new grid only
      after = after.find(d) with (d.due > target + 1);
      foreach (after[k])
        if (after[k].first_mc != first_boundary(target + 2, setting[flow].packet_time, setting[flow].offset)
                                 + k * setting[flow].packet_time) wrong_grid++;
      if (after.size() < 3) wrong_grid++;
      prior = dispatches.find(d) with (d.flow == flow);
      foreach (prior[k]) if (k > 0 && prior[k].seq != prior[k-1].seq + 1) wrong_seq++;
    end
    $display("  jump -%0d: %0d stale, %0d off the new grid, %0d wrong seq, %0d frames started after the jump, look-ahead non-zero in %0d cycles",
             distance, stale_count[0], wrong_grid, wrong_seq, started_after, nonzero);
    check($sformatf("jump -%0d: packets of the old count are dropped and counted stale", distance),
          stale_count[0] > 0 && wrong_grid == 0);
    check($sformatf("jump -%0d: sequence numbers continue by one", distance), wrong_seq == 0);
    check($sformatf("jump -%0d: look-ahead stays zero for five ticks after the jump", distance), nonzero == 0);
  endtask

  // JUMP DURING A SCAN OR ITS INSERTS
  int jump_scan_worst = 0;

  task automatic jump_during_scan(int delay, longint distance, bit twice);
    int flows [$];
    longint target;
    longint jump_cycle;
    int missing = 0;
    int wrong_first = 0;
    int wrong_seq = 0;
    int processing;
    reset_unit(30000);
    for (int flow = 0; flow < NUM_FLOWS; flow += 9) begin
      setting[flow] = stated_flow(flow);
      write_flow(flow, 1'b1);
      flows.push_back(flow);
    end
    commit();
    wait_tick(30110);
    target = 30110 + distance;
    @(posedge tick);
    jump_cycle = cycle + delay;
    jump_cycles.push_back(jump_cycle);
    jump_targets.push_back(twice ? target - 500 : target);
    if (twice) begin
      jump_cycles.push_back(jump_cycle + 41);
      jump_targets.push_back(target);
    end
    // reads of the first flows while the jump waits for the inserts before it
    worst_latency = 0;
    fork
      for (int k = 0; k < 60; k++) begin
        logic [31:0] value;
        reg_read_word(16'h2000 + 16'(16 * (k % 6)), value);
      end
    join_none
    // processing of the last jump, from its pulse to the idle scan
    wait (cycle >= jump_cycle + (twice ? 41 : 0) + 2);
    processing = 2;
    do begin
      @(negedge clk);
      processing++;
    end while (!(dut.wheel.scan_state == 0 && !dut.wheel.pending && !dut.wheel.inserting));
    if (processing > jump_scan_worst) jump_scan_worst = processing;
    wait_tick(target + 110);
    repeat (200) @(negedge clk);
    foreach (flows[k]) begin
      int flow = flows[k];
      flow_setting_t s = setting[flow];
      dispatch_t earlier [$];
      dispatch_t after [$];
      longint n0 = first_boundary(target + 2, s.packet_time, s.offset);
      // a job offered in the jump pulse's cycles was judged before the jump
      earlier = dispatches.find(d) with (d.flow == flow && d.cycle <= jump_cycle + 2);
      after   = dispatches.find(d) with (d.flow == flow && d.cycle > jump_cycle + 2);
      if (after.size() == 0 || earlier.size() == 0) begin
        if (missing < 3) $display("    flow %0d: %0d before, %0d after the jump", flow, earlier.size(), after.size());
        missing++;
        continue;
      end
      if (after[0].first_mc != n0) wrong_first++;
      if (after[0].seq != earlier[$].seq + 1) begin
        if (wrong_seq < 3)
          $display("    flow %0d: last before the jump n %0d seq %0d at %0d, first after n %0d seq %0d at %0d", flow,
                   earlier[$].first_mc, earlier[$].seq, earlier[$].cycle, after[0].first_mc, after[0].seq,
                   after[0].cycle);
        wrong_seq++;
      end
    end
    $display("  jump %0d cycles after a tick by %0d%s: processed in %0d cycles, %0d flows, %0d missing, %0d wrong first, %0d wrong seq",
             delay, distance, twice ? " (two loads 41 cycles apart)" : "", processing, flows.size(), missing,
             wrong_first, wrong_seq);
    check($sformatf("jump %0d cycles after a tick by %0d%s: flows restart at n0 >= t + 2, seq on by one, done within 896 cycles",
                    delay, distance, twice ? ", twice" : ""),
          missing == 0 && wrong_first == 0 && wrong_seq == 0 && processing <= 896);
    check($sformatf("jump %0d cycles after a tick: reads of the first flows end within 32 cycles (worst %0d)", delay,
                    worst_latency), worst_latency <= 32);
  endtask

  // ACTIVATION BURST
  // All port 1 flows activate in one commit while port 0 carries its load.
  task automatic activation_burst();
    int flows [$];
    longint commit_tick;
    reset_unit(21000);
    for (int flow = 0; flow < 128; flow++) begin
      setting[flow] = stated_flow(flow);
      write_flow(flow, 1'b1);
      flows.push_back(flow);
    end
    commit();
    commit_tick = longint'(media_count) + 1;
    wait_tick(commit_tick + 60);
    for (int flow = 128; flow < NUM_FLOWS; flow++) begin
      setting[flow] = stated_flow(flow);
      write_flow(flow, 1'b1);
    end
    // at a worst tick of port 0
    while ((longint'(media_count) + 2) % 6 != 0) @(negedge clk);
    commit();
    wait_tick(longint'(media_count) + 60);
    repeat (200) @(posedge clk);
    check_flows("activation burst, port 0", flows, commit_tick, longint'(media_count) - 2);
    $display("  activation burst: port 0 late %0d, smallest margin %0d cycles", late_frames[0], worst_margin[0]);
    check("activation burst: nothing late on port 0", late_frames[0] == 0 && late_frames[1] == 0);
  endtask

  // LOOK-AHEAD OVERFLOW
  task automatic gate_overflow();
    logic [15:0] peak = '0;
    reset_unit(22000);
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      setting[flow] = '{1'b1, 0, 48, 8, 0, flow, 32'h4D41_0000 + 32'(flow)};
      write_flow(flow, 1'b0);
    end
    commit();
    repeat (110 * 1042) begin
      @(negedge clk);
      if (gate_wire_cycles[0][1] > peak) peak = gate_wire_cycles[0][1];
    end
    $display("  look-ahead overflow: 256 flows of 48 x 8 due at one tick, window peak 0x%04x", peak);
    check("look-ahead overflow: the sum saturates at 0xFFFF and OVERLOAD is set", peak == 16'hFFFF
          && overload_count[0] > 0);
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
      if (run_all || only == "stalerun")    stale_run();
      if (run_all || only == "alternation") alternation();
      if (run_all || only == "jump")        jump();
      if (run_all || only == "all_due")     all_due();
      if (run_all || only == "link")        link_loss();
      if (run_all || only == "gate")        gate_stated();
      if (run_all || only == "host")        host_traffic();
      if (run_all || only == "edge")        scan_edge_writes();
      if (run_all || only == "late")        late_commit();
      if (run_all || only == "status")      status_counts();
      if (run_all || only == "discard")     seq_discard_start();
      if (run_all || only == "reactivate")  seq_reactivate();
      if (run_all || only == "port")        port_change();
      if (run_all || only == "forward") begin
        forward_jump_stale(1000, 1'b1);
        forward_jump_stale(20, 1'b0);
      end
      if (run_all || only == "backward") begin
        backward_jump(60, 70);
        backward_jump(2, 2);
      end
      if (run_all || only == "jumpscan") begin
        jump_during_scan(1, 1000, 1'b0);
        jump_during_scan(50, -200, 1'b0);
        jump_during_scan(290, 1000, 1'b0);
        jump_during_scan(500, -200, 1'b0);
        jump_during_scan(5, 1000, 1'b1);
      end
      if (run_all || only == "burst")       activation_burst();
      if (run_all || only == "overflow")    gate_overflow();
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scheduler_tb failed");
    $finish;
  end

endmodule
