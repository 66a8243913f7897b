// Unit testbench of two packet engines and both audio egresses.
module tb_packet_engine;
  import aoip_pkg::*;
  import frame_golden_pkg::*;

  localparam int ENGINES        = 2;
  localparam int PORTS          = NUM_PORTS;
  localparam int ENGINE_BUFFERS = 2 * ENGINES;
  localparam int LATENCY        = XBAR_READ_LATENCY;

  // CLOCK AND RESET
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #10 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // Invariants watched every cycle count only when they fail.
  function automatic void require(bit ok, string what);
    if (!ok) check(ok, what);
  endfunction

  // FRAME RECORD
  class Frame;
    engine_job_t job;
    int          engine;
    int          port;
    int          buffer;                         // 2 engine + engine buffer
    logic [31:0] due;
    byte_queue_t golden;
    int          cursor;                         // next sample index for the read check
    bit          limited;                        // samples after written_limit are zero
    logic [31:0] written_limit;
    longint      ready_cycle = -1;
    longint      release_cycle = -1;
    longint      accept_cycle = -1;
  endclass

  // SHARED INPUTS
  logic [NUM_PORTS-1:0][47:0] port_mac;
  logic [NUM_PORTS-1:0][31:0] port_ip;
  logic                       audio_valid = 1'b1;
  logic [31:0]                valid_from = '0;
  logic [31:0]                written_mc = '0;
  logic                       tick = 1'b0;
  logic                       tick_jump = 1'b0;

  // Each plusarg restores an earlier behaviour, which the testbench must
  // catch. With +old_gather_rule the engines never see audio_valid fall, so
  // an unwritten sample waits. With +old_egress_rule the egresses never see
  // a jump, so they judge frames across it.
  bit                         old_gather_rule = $test$plusargs("old_gather_rule");
  bit                         old_egress_rule = $test$plusargs("old_egress_rule");
  logic                       engine_audio_valid;
  logic                       egress_tick_jump;

  assign engine_audio_valid = audio_valid || old_gather_rule;
  assign egress_tick_jump   = tick_jump && !old_egress_rule;
  logic [31:0]                media_count = 32'hFFFF_FFD0;  // wraps during the run

  // ENGINE SIGNALS
  logic [ENGINES-1:0]              job_valid = '0;
  logic [ENGINES-1:0]              job_ready;
  engine_job_t [ENGINES-1:0]       job;
  logic [ENGINES-1:0][31:0]        job_due;
  logic [ENGINES-1:0]              rd_req_valid;
  logic [ENGINES-1:0][7:0]         rd_req_channel;
  logic [ENGINES-1:0][6:0]         rd_req_index;
  logic [ENGINES-1:0]              rd_req_port;
  logic [ENGINES-1:0][7:0]         rd_req_order;
  logic [ENGINES-1:0]              rd_req_ready = '0;
  logic [ENGINES-1:0]              rd_rsp_valid;
  logic [ENGINES-1:0][23:0]        rd_rsp_data;
  logic [ENGINES-1:0][1:0]         engine_frame_ready;
  logic [ENGINES-1:0][1:0][10:0]   engine_frame_length;
  logic [ENGINES-1:0][1:0][8:0]    engine_rd_addr;
  logic [ENGINES-1:0][1:0][31:0]   engine_rd_data;
  logic [ENGINES-1:0][1:0]         engine_release;

  // EGRESS SIGNALS
  logic [PORTS-1:0]                      token_valid;
  egress_token_t [PORTS-1:0]             token;
  logic [NUM_BUFFERS-1:0]                frame_ready_all;
  logic [NUM_BUFFERS-1:0][10:0]          frame_length_all;
  logic [NUM_BUFFERS-1:0][31:0]          rd_data_all;
  logic [PORTS-1:0][NUM_BUFFERS-1:0][8:0] egress_rd_addr;
  logic [PORTS-1:0][NUM_BUFFERS-1:0]     egress_release;
  logic [PORTS-1:0]                      tx_valid;
  logic [PORTS-1:0]                      tx_ready = '0;
  tx_word_t [PORTS-1:0]                  tx_word;
  logic [PORTS-1:0]                      port_up = '1;
  logic [PORTS-1:0]                      bridge_reset = '0;
  logic [PORTS-1:0]                      started_valid;
  logic [PORTS-1:0][7:0]                 started_flow;
  logic [PORTS-1:0]                      discarded_valid;
  logic [PORTS-1:0][7:0]                 discarded_flow;
  logic [PORTS-1:0]                      late;

  // DESIGN UNDER TEST
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    packet_engine u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .job_valid      (job_valid[e]),
      .job_ready      (job_ready[e]),
      .job            (job[e]),
      .port_mac       (port_mac),
      .port_ip        (port_ip),
      .audio_valid    (engine_audio_valid),
      .valid_from     (valid_from),
      .written_mc     (written_mc),
      .rd_req_valid   (rd_req_valid[e]),
      .rd_req_channel (rd_req_channel[e]),
      .rd_req_index   (rd_req_index[e]),
      .rd_req_port    (rd_req_port[e]),
      .rd_req_order   (rd_req_order[e]),
      .rd_req_ready   (rd_req_ready[e]),
      .rd_rsp_valid   (rd_rsp_valid[e]),
      .rd_rsp_data    (rd_rsp_data[e]),
      .frame_ready    (engine_frame_ready[e]),
      .frame_length   (engine_frame_length[e]),
      .buf_rd_addr    (engine_rd_addr[e]),
      .buf_rd_data    (engine_rd_data[e]),
      .buffer_release (engine_release[e])
    );

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      assign engine_rd_addr[e][b] = egress_rd_addr[0][2*e+b] | egress_rd_addr[1][2*e+b];
      assign engine_release[e][b] = egress_release[0][2*e+b] | egress_release[1][2*e+b];
    end
  end

  for (genvar g = 0; g < NUM_BUFFERS; g++) begin : g_all
    if (g < ENGINE_BUFFERS) begin : g_used
      assign frame_ready_all[g]  = engine_frame_ready[g/2][g%2];
      assign frame_length_all[g] = engine_frame_length[g/2][g%2];
      assign rd_data_all[g]      = engine_rd_data[g/2][g%2];
    end else begin : g_unused
      assign frame_ready_all[g]  = 1'b0;
      assign frame_length_all[g] = '0;
      assign rd_data_all[g]      = '0;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    audio_egress u_egress (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .token_valid           (token_valid[p]),
      .token                 (token[p]),
      .frame_ready           (frame_ready_all),
      .frame_length          (frame_length_all),
      .buf_rd_addr           (egress_rd_addr[p]),
      .buf_rd_data           (rd_data_all),
      .buffer_release        (egress_release[p]),
      .tx_valid              (tx_valid[p]),
      .tx_ready              (tx_ready[p]),
      .tx_word               (tx_word[p]),
      .port_up               (port_up[p]),
      .bridge_reset          (bridge_reset[p]),
      .tick                  (tick),
      .tick_jump             (egress_tick_jump),
      .media_count           (media_count),
      .frame_started_valid   (started_valid[p]),
      .frame_started_flow    (started_flow[p]),
      .frame_discarded_valid (discarded_valid[p]),
      .frame_discarded_flow  (discarded_flow[p]),
      .frame_late            (late[p])
    );
  end

  // TOKENS AT JOB ACCEPTANCE
  always_comb begin
    token_valid = '0;
    token       = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (job_valid[e] && job_ready[e]) begin
        token_valid[job[e].cfg.port]       = 1'b1;
        token[job[e].cfg.port].buffer      = 3'(2 * e + int'(job[e].buffer));
        token[job[e].cfg.port].flow        = job[e].flow;
        token[job[e].cfg.port].due_tick    = job_due[e];
      end
    end
  end

  // SAMPLE MEMORY
  // Unwritten and invalid slots hold a marker, so a read of the wrong
  // sample shows up as a byte mismatch.
  logic [23:0] sample_mem [256][128];

  function automatic logic [23:0] marker(int channel);
    return {8'hBA, 8'hD0, channel[7:0]};
  endfunction

  task automatic write_samples(logic [31:0] upto);
    while (written_mc != upto) begin
      logic [31:0] mc;
      mc = written_mc + 32'd1;
      for (int c = 0; c < 256; c++) begin
        sample_mem[c][mc[6:0]] = below(mc, valid_from) ? marker(c) : pattern(c, mc);
      end
      written_mc = mc;
    end
  endtask

  // SLOT BOOKKEEPING
  Frame   slot_frame [ENGINES][2];
  Frame   expected [PORTS][$];
  longint request_log_cycle [$];
  int     request_log_engine [$];
  logic [7:0] request_log_order [$];

  // CROSSBAR STAND-IN
  int  xbar_ready_percent = 100;
  bit  corrupt;
  int  corrupt_at = 5;
  int  accepted_reads = 0;
  logic [ENGINES-1:0][LATENCY-1:0]       xbar_valid_pipe = '0;
  logic [ENGINES-1:0][LATENCY-1:0][23:0] xbar_data_pipe;
  logic [ENGINES-1:0]                    held = '0;
  logic [ENGINES-1:0][23:0]              held_request;

  for (genvar e = 0; e < ENGINES; e++) begin : g_xbar
    assign rd_rsp_valid[e] = xbar_valid_pipe[e][LATENCY-1];
    assign rd_rsp_data[e]  = xbar_data_pipe[e][LATENCY-1];
  end

  function automatic void check_read(int e);
    Frame f;
    int   k;
    int   j;
    logic [31:0] mc;
    f = null;
    for (int s = 0; s < 2; s++) begin
      if (slot_frame[e][s] != null && slot_frame[e][s].job.order == rd_req_order[e]) f = slot_frame[e][s];
    end
    check(f != null, $sformatf("engine %0d read for an unknown job order %0d", e, rd_req_order[e]));
    if (f == null) return;
    forever begin
      k  = f.cursor / int'(f.job.cfg.channels);
      j  = f.cursor % int'(f.job.cfg.channels);
      mc = f.job.first_mc + 32'(k);
      if (k >= int'(f.job.cfg.packet_time)) break;
      if (!below(mc, valid_from) && !(f.limited && below(f.written_limit, mc))) break;
      f.cursor++;
    end
    check(k < int'(f.job.cfg.packet_time) && rd_req_channel[e] == f.job.cfg.channel_map[j]
          && rd_req_index[e] == mc[6:0] && rd_req_port[e] == f.job.cfg.port,
          $sformatf("engine %0d flow %0d read %0d out of frame order", e, f.job.flow, f.cursor));
    check(!below(written_mc, mc), $sformatf("engine %0d read sample %0d before written_mc %0d", e, mc, written_mc));
    f.cursor++;
  endfunction

  always @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      logic [23:0] data;
      logic        accept;
      rd_req_ready[e] <= ($urandom_range(99) < 32'(xbar_ready_percent));
      accept = rd_req_valid[e] && rd_req_ready[e] && rst_n;
      data   = sample_mem[rd_req_channel[e]][rd_req_index[e]];
      if (held[e] && rst_n) begin
        require(rd_req_valid[e] && held_request[e] == {1'b0, rd_req_channel[e], rd_req_index[e], rd_req_order[e]},
              $sformatf("engine %0d request changed before acceptance", e));
      end
      held[e]         <= rd_req_valid[e] && !rd_req_ready[e] && rst_n;
      held_request[e] <= {1'b0, rd_req_channel[e], rd_req_index[e], rd_req_order[e]};
      if (accept) begin
        check_read(e);
        accepted_reads++;
        if (corrupt && accepted_reads == corrupt_at) data ^= 24'h000100;
        request_log_cycle.push_back(cycle);
        request_log_engine.push_back(e);
        request_log_order.push_back(rd_req_order[e]);
      end
      xbar_valid_pipe[e] <= rst_n ? {xbar_valid_pipe[e][LATENCY-2:0], accept} : '0;
      xbar_data_pipe[e]  <= {xbar_data_pipe[e][LATENCY-2:0], data};
    end
  end

  // The engine aligns responses by the fixed latency, so its own tag must
  // agree with rd_rsp_valid.
  always @(posedge clk) begin
    if (rst_n) begin
      require((g_engine[0].u_engine.u_gather.tag_valid[LATENCY-1] && !g_engine[0].u_engine.u_gather.tag_zero[LATENCY-1])
            == rd_rsp_valid[0], "engine 0 response tag agrees with rd_rsp_valid");
      require((g_engine[1].u_engine.u_gather.tag_valid[LATENCY-1] && !g_engine[1].u_engine.u_gather.tag_zero[LATENCY-1])
            == rd_rsp_valid[1], "engine 1 response tag agrees with rd_rsp_valid");
    end
  end

  // ENGINE MONITOR
  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int b = 0; b < 2; b++) begin
          if (engine_frame_ready[e][b]) begin
            Frame f;
            f = slot_frame[e][b];
            check(f != null && f.ready_cycle < 0, $sformatf("engine %0d buffer %0d frame_ready without a job", e, b));
            if (f != null) begin
              f.ready_cycle = cycle;
              check(int'(engine_frame_length[e][b]) == f.golden.size(),
                    $sformatf("flow %0d frame_length %0d, expected %0d", f.job.flow,
                              engine_frame_length[e][b], f.golden.size()));
            end
          end
          if (engine_release[e][b]) begin
            check(slot_frame[e][b] != null && slot_frame[e][b].ready_cycle >= 0,
                  $sformatf("engine %0d buffer %0d released before its frame was ready", e, b));
            if (slot_frame[e][b] != null) slot_frame[e][b].release_cycle = cycle;
            slot_frame[e][b] = null;
          end
        end
      end
    end
  end

  // BRIDGE STAND-IN
  int          tx_ready_percent [PORTS] = '{100, 100};
  bit          tx_hold [PORTS];
  bit          in_frame [PORTS];
  byte_queue_t received [PORTS];
  Frame        sending [PORTS];
  longint      started_expect_cycle [PORTS][$];
  logic [7:0]  started_expect_flow [PORTS][$];
  longint      late_expect_cycle [PORTS][$];
  bit          late_expect [PORTS][$];
  bit          late_seen [PORTS][$];
  logic [NUM_BUFFERS-1:0] release_allowed [PORTS];
  int          frames_sent [PORTS];
  int          frames_discarded [PORTS];
  int          frames_late [PORTS];
  longint      tick_cycle [longint];

  function automatic bit expected_late(Frame f, longint start);
    longint due_cycle;
    longint wire_time;
    if (jump_ticks_since < 64 && below(f.due, jump_count)) return 1'b0;
    if (!tick_cycle.exists(longint'(f.due)) || tick_cycle[longint'(f.due)] > start) return 1'b0;
    due_cycle = tick_cycle[longint'(f.due)];
    wire_time = (2 * (longint'(f.golden.size()) + longint'(WIRE_OVERHEAD) - longint'(HEADER_BYTES)) + 4) / 5;
    return start + wire_time + longint'(EGRESS_LATENCY) > due_cycle + longint'(DEADLINE_CYCLES);
  endfunction

  function automatic void take_word(int p);
    tx_word_t word;
    int       first;
    int       last;
    word  = tx_word[p];
    first = 0;
    last  = 3;
    if (!in_frame[p]) begin
      check(word.sop && word.lane == 2'(BUFFER_LEAD), $sformatf("port %0d frame starts without sop lane 2", p));
      check(expected[p].size() != 0, $sformatf("port %0d frame without a token", p));
      if (expected[p].size() == 0) return;
      sending[p]  = expected[p].pop_front();
      in_frame[p] = 1'b1;
      received[p].delete();
      first = int'(word.lane);
      started_expect_cycle[p].push_back(cycle + 1);
      started_expect_flow[p].push_back(sending[p].job.flow);
      late_expect_cycle[p].push_back(cycle + 3);
      late_expect[p].push_back(expected_late(sending[p], cycle));
    end else begin
      check(!word.sop, $sformatf("port %0d sop inside a frame", p));
    end
    if (word.eop) last = int'(word.lane);
    for (int i = first; i <= last; i++) received[p].push_back(word.data[31 - 8*i -: 8]);
    if (word.eop) begin
      bit same;
      same = received[p].size() == sending[p].golden.size();
      if (same) begin
        foreach (received[p][i]) begin
          if (received[p][i] != sending[p].golden[i]) begin
            if (same) $display("  flow %0d byte %0d is %02x, expected %02x", sending[p].job.flow, i,
                               received[p][i], sending[p].golden[i]);
            same = 1'b0;
          end
        end
      end
      check(same, $sformatf("port %0d flow %0d %0dx%0d frame of %0d bytes matches the reference (%0d bytes)",
                            p, sending[p].job.flow, sending[p].job.cfg.packet_time,
                            sending[p].job.cfg.channels, received[p].size(), sending[p].golden.size()));
      release_allowed[p][sending[p].buffer] = 1'b1;
      frames_sent[p]++;
      in_frame[p] = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      tx_ready[p] <= !tx_hold[p] && !bridge_reset[p] && ($urandom_range(99) < 32'(tx_ready_percent[p]));
      if (!rst_n) begin
        in_frame[p] = 1'b0;
      end else begin
        if (discarded_valid[p]) begin
          Frame f;
          check(expected[p].size() != 0, $sformatf("port %0d discard without a token", p));
          if (expected[p].size() != 0) begin
            f = expected[p].pop_front();
            check(discarded_flow[p] == f.job.flow, $sformatf("port %0d discarded flow %0d, expected %0d",
                                                             p, discarded_flow[p], f.job.flow));
            release_allowed[p][f.buffer] = 1'b1;
            frames_discarded[p]++;
          end
        end
        // Releases: after an end of frame, with a discard, or after a flush
        for (int g = 0; g < NUM_BUFFERS; g++) begin
          if (egress_release[p][g]) begin
            check(release_allowed[p][g], $sformatf("port %0d released buffer %0d unexpectedly", p, g));
            release_allowed[p][g] = 1'b0;
          end
        end
        if (bridge_reset[p] && in_frame[p]) begin
          release_allowed[p][sending[p].buffer] = 1'b1;
          in_frame[p] = 1'b0;
        end
        if (tx_valid[p] && tx_ready[p]) take_word(p);
        // frame_started one cycle after the first word
        if (started_valid[p]) begin
          check(started_expect_cycle[p].size() != 0 && started_expect_cycle[p][0] == cycle
                && started_expect_flow[p][0] == started_flow[p],
                $sformatf("port %0d frame_started flow %0d out of place", p, started_flow[p]));
        end else begin
          require(started_expect_cycle[p].size() == 0 || started_expect_cycle[p][0] != cycle,
                $sformatf("port %0d frame_started missing", p));
        end
        if (started_expect_cycle[p].size() != 0 && started_expect_cycle[p][0] == cycle) begin
          void'(started_expect_cycle[p].pop_front());
          void'(started_expect_flow[p].pop_front());
        end
        // late estimate three cycles after the first word
        if (late_expect_cycle[p].size() != 0 && late_expect_cycle[p][0] == cycle) begin
          check(late[p] == late_expect[p][0], $sformatf("port %0d frame_late %0d, expected %0d",
                                                        p, late[p], late_expect[p][0]));
          late_seen[p].push_back(late[p]);
          void'(late_expect_cycle[p].pop_front());
          void'(late_expect[p].pop_front());
        end else begin
          require(!late[p], $sformatf("port %0d frame_late without a start", p));
        end
        if (late[p]) frames_late[p]++;
      end
    end
  end

  // TICKS
  // One tick every 1041 or 1042 cycles, 48 kHz at 50 MHz. A jump request
  // makes the next tick step the count by that amount with tick_jump.
  int          tick_countdown = 1042;
  int          tick_phase = 0;
  int          jump_request = 0;
  logic [31:0] jump_count = '0;
  int          jump_ticks_since = 64;

  always @(negedge clk) begin
    tick_countdown--;
    tick_jump = 1'b0;
    if (tick_countdown == 0) begin
      tick        = 1'b1;
      if (jump_request != 0) begin
        media_count = media_count + 32'(jump_request);
        tick_jump   = 1'b1;
        jump_count  = media_count;
        jump_request = 0;
        jump_ticks_since = 0;
      end else begin
        media_count = media_count + 32'd1;
        if (jump_ticks_since < 64) jump_ticks_since++;
      end
      tick_cycle[longint'(media_count)] = cycle;
      tick_phase  = (tick_phase + 1) % 3;
      tick_countdown = (tick_phase == 2) ? 1041 : 1042;
    end else begin
      tick = 1'b0;
    end
  end

  task automatic wait_tick();
    do @(negedge clk); while (!tick);
  endtask

  // JOBS
  logic [7:0] next_order = 8'd200;               // wraps during the run
  int         next_flow = 0;
  localparam int PACKET_TIMES [13] = '{6, 8, 10, 12, 15, 16, 20, 24, 25, 30, 32, 40, 48};

  function automatic Frame make_frame(int engine, int buffer, int port, int packet_time, int channels,
                                      logic [31:0] first_mc, logic [31:0] due);
    Frame         f;
    flow_config_t cfg;
    engine_job_t  j;
    int           flow;
    f    = new;
    flow = next_flow;
    next_flow = (next_flow + 1) % 256;
    cfg = '0;
    cfg.enable       = 1'b1;
    cfg.port         = 1'(port);
    cfg.packet_time  = 6'(packet_time);
    cfg.channels     = 4'(channels);
    cfg.payload_type = 7'd97;
    cfg.dscp         = 6'd46;
    cfg.ttl          = 8'd16;
    cfg.initial_seq  = 16'(flow * 1021);
    for (int i = 0; i < 8; i++) cfg.channel_map[i] = 8'($urandom_range(255));
    cfg.dst_mac      = {24'h01005E, 8'h40, 8'(port), 8'(flow)};
    cfg.dst_ip       = {8'd239, 8'd64, 8'(port), 8'(flow)};
    cfg.src_udp_port = 16'd5004;
    cfg.dst_udp_port = 16'd5004;
    cfg.ssrc         = 32'h4D41_0000 + 32'(flow);
    j = '0;
    j.buffer   = 1'(buffer);
    j.flow     = 8'(flow);
    j.order    = next_order;
    j.first_mc = first_mc;
    j.seq      = 16'($urandom);
    j.cfg      = cfg;
    next_order = next_order + 8'd1;
    f.job    = j;
    f.engine = engine;
    f.port   = port;
    f.buffer = 2 * engine + buffer;
    f.due    = due;
    f.cursor = 0;
    f.golden = build_frame(j, port_mac[port], port_ip[port], valid_from);
    return f;
  endfunction

  // Presents the job and returns once the engine has taken it.
  task automatic dispatch(Frame f);
    int e;
    e = f.engine;
    @(negedge clk);
    job[e]       = f.job;
    job_due[e]   = f.due;
    job_valid[e] = 1'b1;
    forever begin
      @(posedge clk);
      if (job_ready[e]) break;
    end
    slot_frame[e][f.job.buffer] = f;
    expected[f.port].push_back(f);
    f.accept_cycle = cycle;
    @(negedge clk);
    job_valid[e] = 1'b0;
  endtask

  task automatic wait_ready(Frame f, int limit = 20000);
    int waited;
    waited = 0;
    while (f.ready_cycle < 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(f.ready_cycle >= 0, $sformatf("flow %0d frame ready within %0d cycles", f.job.flow, limit));
  endtask

  task automatic wait_released(Frame f, int limit = 20000);
    int waited;
    waited = 0;
    while (f.release_cycle < 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(f.release_cycle >= 0, $sformatf("flow %0d buffer released within %0d cycles", f.job.flow, limit));
  endtask

  task automatic wait_idle(int limit = 100000);
    int waited;
    bit idle;
    waited = 0;
    forever begin
      idle = 1'b1;
      for (int p = 0; p < PORTS; p++) idle &= (expected[p].size() == 0) && !in_frame[p];
      for (int e = 0; e < ENGINES; e++) idle &= (slot_frame[e][0] == null) && (slot_frame[e][1] == null);
      if (idle || waited >= limit) break;
      @(negedge clk);
      waited++;
    end
    check(idle, $sformatf("all frames drained within %0d cycles", limit));
  endtask

  function automatic bit buffer_free(int e, int b);
    return slot_frame[e][b] == null;
  endfunction

  // CASES
  int measured_6x8;
  int measured_48x8;

  task automatic case_formats();
    Frame f [$];
    int   shapes [4][2] = '{'{6, 8}, '{48, 4}, '{48, 8}, '{6, 1}};
    $display("case formats");
    write_samples(written_mc + 60);
    for (int i = 0; i < 4; i++) begin
      f.push_back(make_frame(i % 2, i / 2, i % 2, shapes[i][0], shapes[i][1],
                             written_mc - 32'(shapes[i][0]) - 2, media_count + 1));
      dispatch(f[i]);
    end
    wait_idle();
  endtask

  task automatic pre_gathered(int packet_time, int channels, output int cycles);
    Frame f;
    xbar_ready_percent = 100;
    write_samples(written_mc + 4);
    f = make_frame(0, 0, 0, packet_time, channels, written_mc - 32'(packet_time) + 2, media_count + 1);
    dispatch(f);
    repeat (packet_time * channels + 50) @(negedge clk);
    check(f.ready_cycle < 0, "pre-gathered frame waits for its last sample");
    write_samples(written_mc + 1);
    cycles = -int'(cycle);
    wait_ready(f);
    cycles += int'(f.ready_cycle);
    $display("  pre-gathered %0dx%0d: %0d cycles from written_mc reaching the last sample to frame_ready",
             packet_time, channels, cycles);
    check(cycles <= 40, $sformatf("pre-gathered %0dx%0d within the 0.8 us step of the budget", packet_time, channels));
    wait_idle();
  endtask

  task automatic case_pre_gathered();
    $display("case pre_gathered");
    pre_gathered(6, 8, measured_6x8);
    pre_gathered(48, 8, measured_48x8);
  endtask

  task automatic case_valid_from();
    Frame f [$];
    logic [31:0] base;
    $display("case valid_from");
    xbar_ready_percent = 60;
    base = written_mc;
    valid_from = base + 5;                       // samples base+1 .. base+4 invalid
    write_samples(base + 60);
    f.push_back(make_frame(0, 0, 0, 8, 3, base + 1, media_count));        // half below
    f.push_back(make_frame(0, 1, 1, 6, 8, base - 40, media_count));       // all below
    f.push_back(make_frame(1, 0, 0, 16, 2, base + 3, media_count));       // first two below
    foreach (f[i]) dispatch(f[i]);
    wait_idle();
  endtask

  task automatic case_interleave();
    Frame waiting;
    Frame running;
    int   running_reads;
    int   waiting_reads;
    int   mixed;
    longint first_waiting;
    longint last_waiting;
    $display("case interleave");
    xbar_ready_percent = 70;
    write_samples(written_mc + 60);
    request_log_cycle.delete();
    request_log_engine.delete();
    request_log_order.delete();
    waiting = make_frame(0, 0, 0, 6, 8, written_mc + 1, media_count + 1);
    running = make_frame(0, 1, 0, 48, 8, written_mc - 50, media_count + 1);
    dispatch(waiting);
    dispatch(running);
    repeat (150) @(negedge clk);
    running_reads = 0;
    waiting_reads = 0;
    foreach (request_log_order[i]) begin
      if (request_log_engine[i] != 0) continue;
      if (request_log_order[i] == running.job.order) running_reads++;
      if (request_log_order[i] == waiting.job.order) waiting_reads++;
    end
    check(waiting_reads == 0 && running_reads > 50,
          $sformatf("younger job proceeds while the older waits (%0d, %0d reads)", running_reads, waiting_reads));
    write_samples(written_mc + 6);
    wait_ready(waiting);
    check(running.ready_cycle < 0, "older job finishes while the younger still gathers");
    first_waiting = -1;
    last_waiting  = -1;
    foreach (request_log_order[i]) begin
      if (request_log_engine[i] == 0 && request_log_order[i] == waiting.job.order) begin
        if (first_waiting < 0) first_waiting = request_log_cycle[i];
        last_waiting = request_log_cycle[i];
      end
    end
    mixed = 0;
    foreach (request_log_order[i]) begin
      if (request_log_engine[i] == 0 && request_log_order[i] == running.job.order
          && request_log_cycle[i] > first_waiting && request_log_cycle[i] < last_waiting) mixed++;
    end
    check(first_waiting >= 0 && mixed == 0,
          $sformatf("older job takes the read port once it can proceed (%0d younger reads between)", mixed));
    wait_idle();
  endtask

  // Sets up a frame whose samples after written_mc are zero, as for a job
  // that meets audio_valid low.
  function automatic void limit_frame(Frame f);
    f.limited       = 1'b1;
    f.written_limit = written_mc;
    f.golden        = build_frame(f.job, port_mac[f.port], port_ip[f.port], valid_from, 1'b1, written_mc);
  endfunction

  function automatic int reads_of(int engine, logic [7:0] order);
    int count;
    count = 0;
    foreach (request_log_order[i])
      if (request_log_engine[i] == engine && request_log_order[i] == order) count++;
    return count;
  endfunction

  // While audio_valid is low a written sample is read and an unwritten one
  // is sent as zero at once, so no job waits for the resume.
  task automatic case_audio_valid();
    Frame   part;
    Frame   none;
    Frame   caught;
    longint waited;
    $display("case audio_valid");
    xbar_ready_percent = 100;
    write_samples(written_mc + 60);
    request_log_cycle.delete();
    request_log_engine.delete();
    request_log_order.delete();

    // job dispatched during the loss, four of six samples written
    audio_valid = 1'b0;
    part = make_frame(1, 1, 1, 6, 4, written_mc - 3, media_count + 1);
    none = make_frame(1, 0, 0, 8, 2, written_mc + 1, media_count + 1);
    limit_frame(part);
    limit_frame(none);
    dispatch(part);
    dispatch(none);
    wait_ready(part, 300);
    wait_ready(none, 300);
    check(reads_of(1, part.job.order) == 16 && reads_of(1, none.job.order) == 0,
          $sformatf("written samples read and unwritten ones not during the loss (%0d, %0d reads)",
                    reads_of(1, part.job.order), reads_of(1, none.job.order)));
    write_samples(written_mc + 10);
    wait_idle();

    // job in flight when audio_valid falls
    audio_valid = 1'b1;
    caught = make_frame(0, 1, 0, 12, 3, written_mc - 2, media_count + 1);
    dispatch(caught);
    repeat (200) @(negedge clk);
    check(caught.ready_cycle < 0 && reads_of(0, caught.job.order) == 9,
          $sformatf("job waits for samples while audio_valid is high (%0d reads)", reads_of(0, caught.job.order)));
    limit_frame(caught);
    audio_valid = 1'b0;
    waited = cycle;
    wait_ready(caught, 300);
    $display("  job in flight at the loss ready %0d cycles after audio_valid fell", caught.ready_cycle - waited);
    audio_valid = 1'b1;
    write_samples(written_mc + 10);
    wait_idle();
  endtask

  // Frames of the count before a jump are not judged late by the egress,
  // whether they were dispatched before the jump or after it.
  task automatic case_jump();
    Frame        before_jump;
    Frame        after_jump;
    Frame        current;
    logic [31:0] old_count;
    int          late_before;
    $display("case jump");
    xbar_ready_percent  = 100;
    tx_ready_percent[0] = 100;
    write_samples(written_mc + 60);
    tx_hold[0] = 1'b1;
    wait_tick();
    old_count   = media_count;
    before_jump = make_frame(0, 0, 0, 48, 8, written_mc - 50, old_count);
    dispatch(before_jump);
    wait_ready(before_jump);
    jump_request = 1000;
    while (jump_request != 0) @(negedge clk);
    repeat (1300) @(negedge clk);
    after_jump = make_frame(0, 1, 0, 6, 8, written_mc - 10, old_count + 1);
    current    = make_frame(1, 0, 0, 48, 8, written_mc - 50, jump_count);
    dispatch(after_jump);
    dispatch(current);
    wait_ready(after_jump);
    wait_ready(current);
    late_before = frames_late[0];
    tx_hold[0] = 1'b0;
    wait_idle();
    check(frames_late[0] - late_before == 1,
          $sformatf("only the frame of the new count is late after the jump (%0d late)", frames_late[0] - late_before));
  endtask

  task automatic case_both_busy();
    Frame first;
    Frame second;
    Frame third;
    bit   blocked;
    $display("case both_busy");
    xbar_ready_percent = 80;
    write_samples(written_mc + 60);
    tx_hold[0] = 1'b1;
    first  = make_frame(1, 0, 0, 12, 4, written_mc - 20, media_count + 1);
    second = make_frame(1, 1, 0, 10, 6, written_mc - 20, media_count + 1);
    third  = make_frame(1, 0, 0, 6, 8, written_mc - 20, media_count + 1);
    dispatch(first);
    dispatch(second);
    wait_ready(first);
    wait_ready(second);
    fork
      dispatch(third);
    join_none
    blocked = 1'b1;
    repeat (200) begin
      @(negedge clk);
      blocked &= !job_ready[1] && third.accept_cycle < 0;
    end
    check(blocked, "engine refuses a job for a busy buffer");
    tx_hold[0] = 1'b0;
    wait_ready(third);
    check(third.accept_cycle > first.release_cycle && first.release_cycle > 0,
          "job taken only after its buffer is released");
    wait_idle();
  endtask

  task automatic case_discard();
    Frame f [$];
    Frame held_frame;
    Frame cut;
    Frame after;
    Frame down;
    int   discards_before;
    int   started_before;
    $display("case discard");
    xbar_ready_percent = 90;
    write_samples(written_mc + 60);
    discards_before = frames_discarded[1];

    // port 1 down, port 0 carries on
    port_up[1] = 1'b0;
    f.push_back(make_frame(0, 0, 1, 6, 8, written_mc - 10, media_count + 1));
    f.push_back(make_frame(0, 1, 0, 8, 2, written_mc - 10, media_count + 1));
    f.push_back(make_frame(1, 0, 1, 48, 4, written_mc - 50, media_count + 1));
    f.push_back(make_frame(1, 1, 1, 6, 1, written_mc - 10, media_count + 1));
    foreach (f[i]) dispatch(f[i]);
    wait_idle();
    check(frames_discarded[1] - discards_before == 3, $sformatf("three frames discarded on port 1 (%0d)",
                                                                frames_discarded[1] - discards_before));
    port_up[1] = 1'b1;

    // port goes down while the first word waits for the bridge
    tx_hold[1] = 1'b1;
    held_frame = make_frame(0, 0, 1, 6, 2, written_mc - 10, media_count + 1);
    dispatch(held_frame);
    wait_ready(held_frame);
    repeat (5) @(negedge clk);
    check(tx_valid[1] && tx_word[1].sop, "first word offered to the bridge");
    started_before = frames_sent[1];
    port_up[1] = 1'b0;
    wait_released(held_frame);
    check(frames_discarded[1] - discards_before == 4, "frame not yet started is discarded");
    port_up[1] = 1'b1;
    tx_hold[1] = 1'b0;

    // link down after the first word: the frame is finished
    tx_ready_percent[1] = 30;
    down = make_frame(0, 1, 1, 48, 8, written_mc - 50, media_count + 1);
    dispatch(down);
    wait_ready(down);
    while (!in_frame[1]) @(negedge clk);
    port_up[1] = 1'b0;
    wait_released(down);
    port_up[1] = 1'b1;
    check(frames_sent[1] == started_before + 1, "started frame finished with the link down");

    // bridge reset in mid-frame cuts the frame without a discard
    cut = make_frame(1, 0, 1, 48, 8, written_mc - 50, media_count + 1);
    dispatch(cut);
    wait_ready(cut);
    while (!in_frame[1]) @(negedge clk);
    repeat (20) @(negedge clk);
    bridge_reset[1] = 1'b1;
    port_up[1]      = 1'b0;
    repeat (10) @(negedge clk);
    bridge_reset[1] = 1'b0;
    port_up[1]      = 1'b1;
    wait_released(cut);
    check(frames_discarded[1] - discards_before == 4, "cut frame is not counted as discarded");
    tx_ready_percent[1] = 100;
    after = make_frame(1, 0, 1, 6, 8, written_mc - 10, media_count + 1);
    dispatch(after);
    wait_idle();
    check(after.release_cycle > 0, "frame after the bridge reset is sent");
  endtask

  task automatic late_point(int packet_time, int channels, int due_shift, int start_offset, int expect_late);
    Frame   f;
    longint t0;
    longint target;
    int     index;
    tx_hold[0] = 1'b1;
    wait_tick();
    t0 = tick_cycle[longint'(media_count)];
    f = make_frame(0, 0, 0, packet_time, channels, written_mc - 50, media_count + 32'(due_shift));
    dispatch(f);
    wait_ready(f);
    target = t0 + longint'(start_offset);
    check(cycle < target - 1, "late point set up in time");
    while (cycle < target - 1) @(negedge clk);
    tx_hold[0] = 1'b0;
    index = late_seen[0].size();
    wait_released(f);
    tx_hold[0] = 1'b1;
    check(late_seen[0].size() == index + 1 && late_seen[0][index] == 1'(expect_late),
          $sformatf("%0dx%0d due %0d first word at tick + %0d: late %0d", packet_time, channels, due_shift,
                    start_offset, expect_late));
  endtask

  task automatic case_late();
    $display("case late");
    xbar_ready_percent  = 100;
    tx_ready_percent[0] = 100;
    write_samples(written_mc + 60);
    // 48x8: 492 wire cycles, late from tick + 719
    for (int d = -2; d <= 2; d++) late_point(48, 8, 0, 718 + d, int'(d > 0));
    // 6x1: 39 wire cycles, late from tick + 1172, after the next tick
    for (int d = -1; d <= 2; d++) late_point(6, 1, 0, 1171 + d, int'(d > 0));
    late_point(6, 1, -2, 300, 1);
    late_point(6, 1, 1, 300, 0);
    tx_hold[0] = 1'b0;
    wait_idle();
  endtask

  bit random_advancing;

  task automatic case_random(int rounds, int frames_per_round);
    $display("case random");
    for (int r = 0; r < rounds; r++) begin
      xbar_ready_percent  = 30 + $urandom_range(70);
      tx_ready_percent[0] = 30 + $urandom_range(70);
      tx_ready_percent[1] = 30 + $urandom_range(70);
      if ($urandom_range(2) == 0) valid_from = written_mc + 32'($urandom_range(40)) - 32'd20;
      random_advancing = 1'b1;
      fork
        begin
          while (random_advancing) begin
            repeat (25) @(negedge clk);
            write_samples(written_mc + 1);
          end
        end
      join_none
      for (int i = 0; i < frames_per_round; i++) begin
        int e;
        int b;
        int packet_time;
        int channels;
        Frame f;
        do begin
          @(negedge clk);
          e = $urandom_range(ENGINES - 1);
          b = $urandom_range(1);
        end while (!buffer_free(e, b));
        packet_time = PACKET_TIMES[$urandom_range(12)];
        channels    = 1 + $urandom_range(7);
        f = make_frame(e, b, $urandom_range(1), packet_time, channels,
                       written_mc + 32'($urandom_range(44)) - 32'd40,
                       media_count + 32'($urandom_range(4)) - 32'd2);
        dispatch(f);
      end
      wait_idle();
      random_advancing = 1'b0;
      repeat (30) @(negedge clk);
    end
  endtask

  task automatic case_reset();
    Frame f [$];
    Frame first;
    $display("case reset");
    xbar_ready_percent = 50;
    write_samples(written_mc + 60);
    f.push_back(make_frame(0, 0, 0, 48, 8, written_mc - 40, media_count + 1));
    f.push_back(make_frame(1, 0, 1, 48, 8, written_mc - 10, media_count + 1));   // waits for samples
    foreach (f[i]) dispatch(f[i]);
    repeat (200) @(negedge clk);
    rst_n = 1'b0;
    #1;
    check(!job_ready[0] && !job_ready[1], "no job taken during reset");
    for (int p = 0; p < PORTS; p++) begin
      expected[p].delete();
      started_expect_cycle[p].delete();
      started_expect_flow[p].delete();
      late_expect_cycle[p].delete();
      late_expect[p].delete();
      release_allowed[p] = '0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      slot_frame[e][0] = null;
      slot_frame[e][1] = null;
    end
    repeat (5) @(negedge clk);
    write_samples(written_mc + 60);
    first = make_frame(0, 0, 0, 6, 8, written_mc - 10, media_count + 1);
    job[0]       = first.job;
    job_due[0]   = first.due;
    job_valid[0] = 1'b1;
    rst_n        = 1'b1;
    @(posedge clk);
    check(!job_ready[0], "no job taken in the first cycle after reset");
    @(posedge clk);
    check(job_ready[0], "job taken in the second cycle after reset");
    slot_frame[0][0] = first;
    expected[0].push_back(first);
    first.accept_cycle = cycle;
    @(negedge clk);
    job_valid[0] = 1'b0;
    wait_idle();
  endtask

  // SEQUENCE
  initial begin
    int rounds;
    corrupt = $test$plusargs("corrupt");

    if (!$value$plusargs("rounds=%d", rounds)) rounds = 20;
    for (int p = 0; p < PORTS; p++) begin
      port_mac[p] = {40'h02_00_00_00_00, 8'(p + 1)};
      port_ip[p]  = {8'd192, 8'd168, 8'd10, 8'(p + 1)};
      release_allowed[p] = '0;
    end
    for (int c = 0; c < 256; c++) begin
      for (int i = 0; i < 128; i++) sample_mem[c][i] = marker(c);
    end
    job     = '0;
    job_due = '0;
    // Both counts pass 2^32 during the random case.
    written_mc = 32'hFFFF_F400;
    valid_from = 32'hFFFF_F000;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    case_formats();
    case_pre_gathered();
    case_valid_from();
    case_interleave();
    case_audio_valid();
    case_both_busy();
    case_discard();
    case_late();
    case_jump();
    case_random(rounds, 20);
    case_reset();

    if (rounds >= 20) check(written_mc < 32'h1000_0000 && media_count < 32'h1000_0000, "sample and media counts wrapped");
    $display("frames sent %0d + %0d, discarded %0d + %0d, late %0d + %0d, reads %0d",
             frames_sent[0], frames_sent[1], frames_discarded[0], frames_discarded[1],
             frames_late[0], frames_late[1], accepted_reads);
    $display("pre-gathered 6x8 %0d cycles, 48x8 %0d cycles", measured_6x8, measured_48x8);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "engine testbench failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "engine testbench timed out");
  end

endmodule
