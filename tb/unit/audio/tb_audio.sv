`timescale 1ps / 1ps
// Unit testbench for the TDM front end, the slot crossing and the sample writer.
module tb_audio;
  import aoip_pkg::*;

  // TIMING
  localparam longint CORE_PERIOD  = 20000;
  localparam real    TICK_PERIOD  = (2.0 ** 48) / real'(NCO_NOMINAL) * 20000.0;
  localparam real    AUDIO_PERIOD = TICK_PERIOD / 512.0;
  localparam longint CODEC_DELAY  = 8000;                 // BCLK fall to SDATA at our pin
  localparam logic [31:0] MC_START = 32'hFFFF_FFA0;        // wraps during the run
  localparam int     STORE_DELAY  = 2;                    // write registers of the sample store

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 40) $display("FAIL %0t ps: %s", $time, name);
    end
  endtask

  function automatic logic [23:0] sample_value(input int channel, input logic [31:0] mc);
    longint low;
    low = (longint'(mc[15:0]) * 40503) % 65536;
    return 24'(((channel % 256) << 16) | int'(low));
  endfunction

  // CLOCKS
  logic clk_core  = 1'b0;
  logic clk_audio = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // Jitter cleaner model: the audio clock runs on the ideal tick timeline,
  // with a rising edge 80 ns after every ideal tick when unshifted. The
  // reference edge comes 20 to 40 ns after the ideal tick, as the timebase
  // gives it, so it is always taken by that edge, and a frame then starts as
  // late after its tick as the synchronizer allows.
  bit  audio_run          = 1'b1;
  real audio_shift        = 0.0;
  real audio_shift_target = 0.0;
  real audio_shift_step   = 2000.0;
  real audio_base         = -10000.0 + 80000.0;

  initial begin
    longint index;
    longint rise_time;
    longint fall_time;
    index = 0;
    forever begin
      rise_time = longint'(audio_base + real'(index) * AUDIO_PERIOD + audio_shift);
      fall_time = longint'(audio_base + (real'(index) + 0.5) * AUDIO_PERIOD + audio_shift);
      if (rise_time > $time) #(rise_time - $time);
      if (audio_run) clk_audio = 1'b1;
      if (fall_time > $time) #(fall_time - $time);
      clk_audio = 1'b0;
      index++;
      if (audio_shift < audio_shift_target)
        audio_shift = (audio_shift + audio_shift_step > audio_shift_target) ? audio_shift_target : audio_shift + audio_shift_step;
      else if (audio_shift > audio_shift_target)
        audio_shift = (audio_shift - audio_shift_step < audio_shift_target) ? audio_shift_target : audio_shift - audio_shift_step;
    end
  end

  // TIMEBASE MODEL
  logic [47:0] nco_phase   = '0;
  logic [31:0] media_count = MC_START;
  logic        tick        = 1'b0;
  logic        tick_jump   = 1'b0;
  logic        ref_pipe    = 1'b0;
  logic        ref_48k;
  bit          jump_request = 1'b0;
  logic [31:0] jump_target;
  longint      last_tick_time = 0;
  logic [31:0] last_tick_mc   = MC_START;
  int          request_lag    = 1;                // core cycles from the moved edge to the re-align request
  int          tick_wait      = -1;
  int          phase_wait     = -1;
  bit          step_only      = 1'b0;             // move the edge with an ordinary tick and no jump

  // The writer sends its re-align request two cycles after the jump tick is
  // set, and the reference rises one cycle after the phase restarts. The jump
  // tick is set one cycle late for a request 2 cycles behind the edge, and
  // the phase restarts one cycle late for a request at the edge itself. The
  // monitors take the tick at the restart, one cycle before the edge.
  always @(posedge clk_core) begin
    logic [48:0] sum;
    bit          restart;
    bit          jump_now;
    bit          step;
    sum = {1'b0, nco_phase} + 49'(NCO_NOMINAL);
    if (jump_request) begin
      jump_request = 1'b0;
      tick_wait    = (request_lag > 1 && !step_only) ? request_lag - 1 : 0;
      phase_wait   = (request_lag == 0 && !step_only) ? 1 : 0;
    end
    restart  = phase_wait == 0;
    jump_now = tick_wait == 0;
    if (phase_wait >= 0) phase_wait--;
    if (tick_wait >= 0)  tick_wait--;

    nco_phase <= restart ? '0 : sum[47:0];
    if (jump_now && !step_only) begin
      media_count  <= jump_target;
      tick         <= 1'b1;
      tick_jump    <= 1'b1;
      last_tick_mc = jump_target;
    end else begin
      step = jump_now || (!restart && tick_wait < 0 && phase_wait < 0 && sum[48]);
      tick      <= step;
      tick_jump <= 1'b0;
      if (step) begin
        media_count    <= media_count + 32'd1;
        last_tick_time = $time;
        last_tick_mc   = media_count + 32'd1;
      end
    end
    if (restart) last_tick_time = $time;
    ref_pipe <= ~nco_phase[47];
  end

  assign ref_48k = ref_pipe;

  longint      last_ref_time = -100000000;
  logic [31:0] last_ref_mc   = MC_START;
  longint      request_time  = 0;

  always @(posedge ref_48k) begin
    last_ref_time = $time;
    last_ref_mc   = tick_wait >= 0 ? jump_target : media_count;
  end

  // RESETS AND CLOCK MONITOR MODEL
  logic core_reset_in_n  = 1'b0;
  logic audio_reset_in_n = 1'b0;
  logic audio_present    = 1'b1;
  logic rst_core_n;
  logic rst_audio_n;

  reset_sync u_core_reset  (.clk(clk_core),  .rst_in_n(core_reset_in_n),                  .rst_out_n(rst_core_n));
  reset_sync u_audio_reset (.clk(clk_audio), .rst_in_n(audio_reset_in_n & audio_present), .rst_out_n(rst_audio_n));

  // DESIGN
  logic [NUM_LANES-1:0] tdm_sdin;
  logic [3:0]           tdm_bclk;
  logic [3:0]           tdm_fs;
  logic                 realign_toggle;
  logic                 slot_valid;
  slot_record_t         slot_record;
  logic                 slot_aligned;
  logic                 slot_slip;
  logic                 slot_link_up;

  logic                                  bank_wr_valid;
  logic [10:0]                           bank_wr_addr;
  logic [NUM_BANKS-1:0][SAMPLE_BITS-1:0] bank_wr_data;
  logic                                  audio_valid;
  logic [31:0]                           valid_from;
  logic [31:0]                           written_mc;
  logic                                  aligned;
  logic                                  slip_event;
  logic                                  audio_lost_event;
  logic                                  audio_resumed_event;

  tdm_frontend u_frontend (
    .clk_audio      (clk_audio),
    .rst_audio_n    (rst_audio_n),
    .tdm_sdin       (tdm_sdin),
    .tdm_bclk       (tdm_bclk),
    .tdm_fs         (tdm_fs),
    .ref_48k        (ref_48k),
    .realign_toggle (realign_toggle),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .slot_valid     (slot_valid),
    .slot_record    (slot_record),
    .slot_aligned   (slot_aligned),
    .slot_slip      (slot_slip),
    .slot_link_up   (slot_link_up)
  );

  sample_writer #(.STORE_WRITE_DELAY(STORE_DELAY)) u_writer (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .tick                (tick),
    .tick_jump           (tick_jump),
    .media_count         (media_count),
    .audio_present       (audio_present),
    .slot_valid          (slot_valid),
    .slot_record         (slot_record),
    .slot_aligned        (slot_aligned),
    .slot_slip           (slot_slip),
    .slot_link_up        (slot_link_up),
    .realign_toggle      (realign_toggle),
    .bank_wr_valid       (bank_wr_valid),
    .bank_wr_addr        (bank_wr_addr),
    .bank_wr_data        (bank_wr_data),
    .audio_valid         (audio_valid),
    .valid_from          (valid_from),
    .written_mc          (written_mc),
    .aligned             (aligned),
    .slip_event          (slip_event),
    .audio_lost_event    (audio_lost_event),
    .audio_resumed_event (audio_resumed_event)
  );

  // TDM CODEC MODEL
  // Each group's codec starts its frame on the BCLK fall after it saw FS at
  // a BCLK rise, and takes the media count of the reference edge nearest
  // the frame start.
  bit          inject_bit_error;
  int          valid_frames_seen = 0;
  logic [7:0]  codec_out [4];
  logic [31:0] codec_mc [4];
  bit          codec_framed [4];

  typedef struct {
    longint      start;
    logic [31:0] mc;
  } codec_frame_t;

  codec_frame_t codec_log [$];

  always_comb begin
    for (int group = 0; group < 4; group++) tdm_sdin[8 * group +: 8] = codec_out[group];
  end

  for (genvar group = 0; group < 4; group++) begin : g_codec
    logic fs_seen = 1'b0;
    int   bit_count = 0;

    initial begin
      codec_out[group]    = '0;
      codec_mc[group]     = '0;
      codec_framed[group] = 1'b0;
    end

    always @(posedge tdm_bclk[group]) fs_seen <= tdm_fs[group];

    always @(negedge tdm_bclk[group]) begin
      logic [7:0]  next_out;
      logic [23:0] value;
      int          slot;
      int          position;
      if (fs_seen) begin
        bit_count = 0;
        codec_framed[group] = 1'b1;
        codec_mc[group] = ($time - last_ref_time < longint'(TICK_PERIOD / 2.0)) ? last_ref_mc : last_ref_mc + 32'd1;
        if (group == 0) codec_log.push_back('{start: $time, mc: codec_mc[group]});
        if (group == 0 && codec_log.size() > 64) void'(codec_log.pop_front());
      end else begin
        bit_count = (bit_count + 1) % 256;
      end
      slot     = bit_count / 32;
      position = bit_count % 32;
      for (int lane = 0; lane < 8; lane++) begin
        value = sample_value(8 * (8 * group + lane) + slot, codec_mc[group]);
        if (inject_bit_error && group == 0 && lane == 5 && slot == 3 && valid_frames_seen == 10) value[0] = ~value[0];
        next_out[lane] = codec_framed[group] && position < SAMPLE_BITS ? value[SAMPLE_BITS - 1 - position] : 1'b0;
      end
      codec_out[group] <= #(CODEC_DELAY) next_out;
    end
  end

  // The four BCLK and FS pins must stay in phase
  int group_mismatches = 0;

  always @(posedge clk_audio) begin
    if (tdm_bclk != {4{tdm_bclk[0]}} || tdm_fs != {4{tdm_fs[0]}}) group_mismatches++;
  end

  // ALIGNMENT MONITOR
  // lag_low and lag_high bound the frame start after its tick, in audio
  // cycles, while lag_check is set. An alignment starts the frame within 4
  // cycles of its own tick. Later ticks fall on the core clock up to 20 ns
  // earlier against the smooth audio clock, so aligned frames are held to 4
  // cycles plus 20 ns.
  localparam real ALIGNED_LIMIT = 4.0 + 20000.0 / AUDIO_PERIOD;

  bit     lag_check = 1'b0;
  real    lag_low   = 0.0;
  real    lag_high  = ALIGNED_LIMIT;
  real    lag_min [2] = '{1.0e9, 1.0e9};                 // aligned, held at the slip limit
  real    lag_max [2] = '{-1.0e9, -1.0e9};
  longint last_align_time = 0;
  int     alignments = 0;

  function automatic real lag_from_tick(input longint now);
    real lag;
    lag = real'(now - last_tick_time);
    if (lag > TICK_PERIOD / 2.0) lag = lag - TICK_PERIOD;
    return lag / AUDIO_PERIOD;
  endfunction

  always @(posedge clk_audio) begin
    if (rst_audio_n && u_frontend.start) begin
      last_align_time = $time;
      alignments++;
      #1;
      check(lag_from_tick($time) >= 0.0 && lag_from_tick($time) <= 4.0, "alignment starts the frame within 4 audio cycles of its tick");
    end
  end

  always @(negedge tdm_fs[0]) begin
    real lag;
    lag = lag_from_tick($time);
    if (lag_check) begin
      check(lag >= lag_low && lag <= lag_high, $sformatf("frame start %.2f audio cycles after its tick, window %.2f to %.2f", lag, lag_low, lag_high));
      if (lag < lag_min[lag_low > 0.0]) lag_min[lag_low > 0.0] = lag;
      if (lag > lag_max[lag_low > 0.0]) lag_max[lag_low > 0.0] = lag;
    end
  end

  // BANK WRITE SCOREBOARD
  int          writes_checked = 0;
  logic [15:0] frame_mask [256];
  logic [31:0] frame_mask_mc [256];
  longint      slot7_commit_time = 0;
  logic [31:0] slot7_mc;
  int          margin_phase = 0;
  longint      margin_min [4] = '{default: 64'd1000000000};

  always @(posedge clk_core) begin
    if (bank_wr_valid) begin
      logic [31:0] mc;
      logic        half;
      logic [2:0]  slot;
      logic [7:0]  index;
      bit          data_ok;
      mc    = codec_mc[0];
      half  = bank_wr_addr[3];
      slot  = bank_wr_addr[2:0];
      index = mc[7:0];
      data_ok = 1'b1;
      for (int bank = 0; bank < NUM_BANKS; bank++)
        if (bank_wr_data[bank] !== sample_value(8 * (2 * bank + int'(half)) + int'(slot), mc)) data_ok = 1'b0;
      check(bank_wr_addr[10:4] == mc[6:0], $sformatf("bank address %h holds media count %h", bank_wr_addr, mc));
      check(data_ok, $sformatf("bank data for media count %h slot %0d half %0d", mc, slot, half));
      writes_checked++;
      if (frame_mask_mc[index] !== mc) begin
        frame_mask[index]    = '0;
        frame_mask_mc[index] = mc;
      end
      frame_mask[index][{half, slot}] = 1'b1;
      if (half && slot == 3'd7) begin
        slot7_commit_time = $time + STORE_DELAY * CORE_PERIOD;
        slot7_mc          = mc;
      end
    end
  end

  // Slot 7 of frame m must reach the banks before tick m + 1
  always @(posedge clk_core) begin
    if (tick && !tick_jump && audio_valid && slot7_mc == media_count - 32'd1) begin
      longint margin;
      margin = ($time - CORE_PERIOD) - slot7_commit_time;
      check(margin > 0, $sformatf("slot 7 of %h written %0d ps before the next tick", slot7_mc, margin));
      if (margin < margin_min[margin_phase]) margin_min[margin_phase] = margin;
    end
  end

  // VALIDITY MONITOR
  logic        valid_last = 1'b0;
  logic [31:0] written_last;
  longint      last_drop_time = 0;
  longint      last_rise_time = 0;
  int          rises = 0;
  int          drops = 0;
  int          lost_events = 0;
  int          resumed_events = 0;
  int          slip_events = 0;
  int          unaligned_cycles = 0;

  function automatic logic [31:0] expected_valid_from();
    foreach (codec_log[entry]) begin
      if (codec_log[entry].start > last_align_time + longint'(TICK_PERIOD / 2.0) &&
          codec_log[entry].start + longint'(49.0 * AUDIO_PERIOD) > last_drop_time)
        return codec_log[entry].mc;
    end
    return 32'hDEAD_BEEF;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (slip_event)          slip_events++;
      if (audio_lost_event)    lost_events++;
      if (audio_resumed_event) resumed_events++;
    end
    if (audio_valid && !valid_last) begin
      logic [31:0] expected;
      expected = expected_valid_from();
      rises++;
      last_rise_time = $time;
      valid_frames_seen = 0;
      check(valid_from == expected, $sformatf("valid_from %h, first valid frame %h", valid_from, expected));
      check(media_count == valid_from, "audio_valid rises before tick valid_from + 1");
      check(written_mc == valid_from, "written_mc equals valid_from at the rise");
      check(slot7_mc == valid_from && slot7_commit_time <= $time - CORE_PERIOD, "audio_valid rises only once slot 7 is in the blocks");
      check(frame_mask[valid_from[7:0]] == 16'hFFFF && frame_mask_mc[valid_from[7:0]] == valid_from, "first valid frame written completely");
    end else if (audio_valid && written_mc != written_last) begin
      check(written_mc == written_last + 32'd1, $sformatf("written_mc advances by one to %h", written_mc));
      check(slot7_mc == written_mc && slot7_commit_time <= $time - CORE_PERIOD, "written_mc moves only once slot 7 is in the blocks");
      check(frame_mask[written_mc[7:0]] == 16'hFFFF && frame_mask_mc[written_mc[7:0]] == written_mc, "frame written completely");
      valid_frames_seen++;
    end
    if (!audio_valid && valid_last) begin
      drops++;
      last_drop_time = $time;
    end
    if (audio_valid && !aligned) unaligned_cycles++;
    valid_last   = audio_valid;
    written_last = written_mc;
  end

  // SLOT CROSSING MONITOR
  // The held register must not change within 32 core cycles of its toggle.
  longint push_time = 0;

  always @(posedge clk_audio) begin
    if (u_frontend.push && u_frontend.push_ready) begin
      check($time - push_time > 32 * CORE_PERIOD, "held slot register stable for 32 core cycles");
      push_time = $time;
    end
  end

  // HELPERS
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ticks(input int count);
    repeat (count) @(posedge clk_core iff tick);
  endtask

  task automatic wait_valid(input int max_ticks, input string name);
    int cycles;
    cycles = 0;
    while (!audio_valid && cycles < max_ticks * 1042) begin
      @(posedge clk_core);
      cycles++;
    end
    check(audio_valid, name);
  endtask

  task automatic ramp_shift(input real cycles);
    audio_shift_target = audio_shift_target + cycles * AUDIO_PERIOD;
    wait (audio_shift == audio_shift_target);
    wait_ticks(2);
  endtask

  // TIME SET
  // A time set about 15 us into a tick, as in the top-level case that
  // counted a slip. The jump is moved by up to 59 core cycles so that the
  // moved edge lands at the wanted fraction of the audio period.
  localparam int TIME_SET_CYCLES = 749;

  int  time_sets = 0;
  bit  phase_seen [3][8];
  real edge_phase_min = 1.0;
  real edge_phase_max = 0.0;

  always @(posedge realign_toggle or negedge realign_toggle) request_time = $time;

  // Fraction of the audio period from the last audio rise
  function automatic real audio_phase(input longint when);
    real cycles;
    cycles = (real'(when) - audio_base - audio_shift) / AUDIO_PERIOD;
    return cycles - $floor(cycles);
  endfunction

  task automatic time_set(input int lag, input int phase_bin);
    longint now;
    longint jump_time;
    longint edge_time;
    int     best_offset;
    real    best_error;
    real    error;
    real    phase;
    int     slips_before;
    int     lost_before;

    lag_check    = 1'b0;
    margin_phase = 2;
    slips_before = slip_events;
    lost_before  = lost_events;
    request_lag  = lag;

    // Pick the jump cycle
    @(posedge clk_core iff tick);
    now         = $time;
    best_offset = 0;
    best_error  = 2.0;
    for (int offset = 0; offset < 60; offset++) begin
      error = audio_phase(now + longint'(TIME_SET_CYCLES + offset + int'(lag == 0)) * CORE_PERIOD) - (real'(phase_bin) + 0.5) / 8.0;
      if (error < 0.0) error = -error;
      if (error > 0.5) error = 1.0 - error;
      if (error < best_error) begin
        best_error  = error;
        best_offset = offset;
      end
    end
    wait_core(TIME_SET_CYCLES - 2 + best_offset);
    @(negedge clk_core);
    jump_target  = media_count + 32'd48000;
    jump_request = 1'b1;
    jump_time    = $time;

    // The moved edge and the request
    wait_core(lag + 4);
    edge_time = last_ref_time;
    phase     = audio_phase(edge_time);
    time_sets++;
    phase_seen[lag][int'($floor(phase * 8.0)) % 8] = 1'b1;
    if (phase < edge_phase_min) edge_phase_min = phase;
    if (phase > edge_phase_max) edge_phase_max = phase;
    check(edge_time > jump_time && request_time - edge_time == longint'(lag) * CORE_PERIOD,
          $sformatf("time set: re-align request %0d core cycles after the moved edge", lag));
    check(!audio_valid && lost_events == lost_before + 1, "time set: audio_valid dropped");

    // Re-alignment without a slip
    wait_valid(6, $sformatf("time set: audio_valid back, request %0d core cycles late, edge %.2f audio cycles after an audio rise", lag, phase));
    check(valid_from - jump_target < 32'd4, "time set: valid_from follows the new media count");
    margin_phase = 0;
    lag_check    = 1'b1;
    wait_ticks(3);
    check(slip_events == slips_before,
          $sformatf("time set: no slip_event, request %0d core cycles late, edge %.2f audio cycles after an audio rise", lag, phase));
    request_lag = 1;
  endtask

  // CDC HANDSHAKE ALONE
  // A second source clock at 37 MHz, unrelated to the others.
  logic        clk_side = 1'b0;
  logic        side_src_rst_n = 1'b0;
  logic        side_dst_rst_n = 1'b0;
  logic        side_valid = 1'b0;
  logic [15:0] side_data = '0;
  logic        side_ready;
  logic        side_dst_valid;
  logic [15:0] side_dst_data;
  logic        side_dst_ready;
  logic [15:0] side_sent [$];
  int          side_received = 0;
  int          side_phantoms = 0;

  always #13513 clk_side = ~clk_side;

  cdc_handshake #(.WIDTH(16)) u_side (
    .clk_src   (clk_side),
    .rst_src_n (side_src_rst_n),
    .src_valid (side_valid),
    .src_data  (side_data),
    .src_ready (side_ready),
    .clk_dst   (clk_core),
    .rst_dst_n (side_dst_rst_n),
    .dst_valid (side_dst_valid),
    .dst_data  (side_dst_data),
    .dst_ready (side_dst_ready)
  );

  always @(posedge clk_side) begin
    if (side_valid && side_ready) side_sent.push_back(side_data);
  end

  always @(posedge clk_core) begin
    if (side_dst_valid) begin
      if (side_sent.size() == 0) side_phantoms++;
      else begin
        check(side_dst_data == side_sent.pop_front(), "handshake delivers in order and intact");
        side_received++;
      end
    end
  end

  task automatic side_push(input logic [15:0] value);
    @(negedge clk_side);
    side_valid = 1'b1;
    side_data  = value;
    @(negedge clk_side);
    side_valid = 1'b0;
  endtask

  task automatic side_idle(input int cycles);
    repeat (cycles) @(posedge clk_side);
  endtask

  task automatic test_handshake();
    int received_before;
    $display("[%0t ps] cdc_handshake alone", $time);

    // Normal transfers
    @(negedge clk_core);
    side_src_rst_n = 1'b1;
    side_dst_rst_n = 1'b1;
    wait (side_ready);
    for (int n = 0; n < 100; n++) begin
      side_push(16'(n * 977 + 5));
      side_idle(8);
    end
    side_idle(10);
    check(side_received == 100 && side_sent.size() == 0, "handshake: 100 transfers received");

    // Source reset alone with the toggle high, swept over short pulses
    for (int width = 1; width <= 4; width++) begin
      for (int offset = 0; offset < 4; offset++) begin
        side_push(16'h1234);
        side_idle(8);
        if (u_side.toggle == 1'b0) begin
          side_push(16'h4321);
          side_idle(8);
        end
        repeat (offset) @(posedge clk_core);
        #(offset * 3000);
        side_src_rst_n = 1'b0;
        // The release comes 1 ps after the pulse, so that one falling on a clk_side edge takes
        // effect at the next edge, as a synchronized reset does.
        #(width * 27026 + 1);
        side_src_rst_n = 1'b1;
        check(!side_ready, "handshake: source not ready in the first cycle after its reset");
        @(negedge clk_side);
        side_valid = 1'b1;
        side_data  = 16'hBAD0;
        @(negedge clk_side);
        side_valid = 1'b0;
        check(side_sent.size() == 0 || side_sent[$] != 16'hBAD0, "handshake: push in the first source cycle after reset refused");
        side_idle(20);
        check(side_ready && side_dst_ready, "handshake: both sides ready again after a source reset");
      end
    end
    check(side_phantoms == 0, "handshake: no transfer appears from a source reset");

    // Destination reset alone with a transfer in flight
    for (int offset = 0; offset < 6; offset++) begin
      received_before = side_received;
      fork
        side_push(16'h0F0F);
        begin
          #(offset * 7000);
          side_dst_rst_n = 1'b0;
          #40000;
          side_dst_rst_n = 1'b1;
        end
      join
      check(!side_dst_valid, "handshake: nothing delivered in the first cycle after destination reset");
      side_idle(20);
      side_sent.delete();
      check(side_ready && side_dst_ready, "handshake: both sides ready again after a destination reset");
      side_push(16'(16'hA000 + offset));
      side_idle(10);
      check(side_received >= received_before + 1 && side_sent.size() == 0, "handshake: first push after a destination reset arrives");
    end
    check(side_phantoms == 0, "handshake: no phantom transfer after any reset");
  endtask

  // SAMPLE WRITER ALONE
  // A second writer driven with records made here, to reach the rules the
  // front end cannot produce on demand.
  logic         direct_rst_n    = 1'b0;
  logic         direct_jump     = 1'b0;
  logic         direct_present  = 1'b1;
  logic         direct_valid    = 1'b0;
  slot_record_t direct_record;
  logic         direct_aligned  = 1'b0;
  logic         direct_slip     = 1'b0;
  logic         direct_link_up  = 1'b0;
  logic         direct_toggle;
  logic         direct_wr_valid;
  logic [10:0]  direct_wr_addr;
  logic [NUM_BANKS-1:0][SAMPLE_BITS-1:0] direct_wr_data;
  logic         direct_audio_valid;
  logic [31:0]  direct_valid_from;
  logic [31:0]  direct_written_mc;
  logic         direct_aligned_out;
  logic         direct_slip_event;
  logic         direct_lost_event;
  logic         direct_resumed_event;
  int           direct_writes = 0;
  int           direct_bad_writes = 0;
  int           direct_slips = 0;
  int           direct_losts = 0;
  int           direct_resumes = 0;
  logic [31:0]  direct_mc_sent [8];
  logic [7:0]   direct_frame = 8'd40;

  sample_writer #(.STORE_WRITE_DELAY(1)) u_writer_direct (
    .clk                 (clk_core),
    .rst_n               (direct_rst_n),
    .tick                (tick | direct_jump),
    .tick_jump           (direct_jump),
    .media_count         (media_count),
    .audio_present       (direct_present),
    .slot_valid          (direct_valid),
    .slot_record         (direct_record),
    .slot_aligned        (direct_aligned),
    .slot_slip           (direct_slip),
    .slot_link_up        (direct_link_up),
    .realign_toggle      (direct_toggle),
    .bank_wr_valid       (direct_wr_valid),
    .bank_wr_addr        (direct_wr_addr),
    .bank_wr_data        (direct_wr_data),
    .audio_valid         (direct_audio_valid),
    .valid_from          (direct_valid_from),
    .written_mc          (direct_written_mc),
    .aligned             (direct_aligned_out),
    .slip_event          (direct_slip_event),
    .audio_lost_event    (direct_lost_event),
    .audio_resumed_event (direct_resumed_event)
  );

  function automatic logic [23:0] direct_sample(input int lane, input int slot, input logic [7:0] frame);
    return {frame, 3'(slot), 5'(lane), 8'hA5};
  endfunction

  always @(posedge clk_core) begin
    if (direct_rst_n) begin
      if (direct_slip_event)    direct_slips++;
      if (direct_lost_event)    direct_losts++;
      if (direct_resumed_event) direct_resumes++;
    end
    if (direct_wr_valid) begin
      bit ok;
      logic [2:0] slot;
      logic       half;
      slot = direct_wr_addr[2:0];
      half = direct_wr_addr[3];
      ok = (direct_wr_addr[10:4] == direct_mc_sent[slot][6:0]);
      for (int bank = 0; bank < NUM_BANKS; bank++)
        if (direct_wr_data[bank] != direct_sample(2 * bank + int'(half), int'(slot), direct_record.frame)) ok = 1'b0;
      check(ok, "direct writer: bank address and data");
      direct_writes++;
    end
  end

  // One frame of records, slot s about 2 us + 2.6 us x s after the tick
  task automatic direct_send_frame(input bit aligned_bit, input int skip_slot, input int slip_slot, input int frame_step);
    direct_frame = direct_frame + 8'(frame_step);
    @(posedge clk_core iff tick);
    wait_core(100);
    for (int slot = 0; slot < 8; slot++) begin
      @(negedge clk_core);
      if (slot != skip_slot) begin
        direct_valid        = 1'b1;
        direct_aligned      = aligned_bit;
        direct_slip         = (slot == slip_slot);
        direct_record.slot  = 3'(slot);
        direct_record.frame = direct_frame;
        for (int lane = 0; lane < NUM_LANES; lane++) direct_record.samples[lane] = direct_sample(lane, slot, direct_frame);
        direct_mc_sent[slot] = media_count;
        @(negedge clk_core);
        direct_valid = 1'b0;
        direct_slip  = 1'b0;
      end
      if (slot < 7) wait_core(129);
    end
  endtask

  task automatic test_direct_writer();
    int          toggles;
    int          writes_before;
    logic        toggle_before;
    logic [31:0] frame_mc;
    $display("[%0t ps] sample_writer alone", $time);

    // Reset release with records already arriving
    direct_link_up = 1'b1;
    toggle_before  = direct_toggle;
    @(negedge clk_core);
    direct_rst_n       = 1'b1;
    direct_valid       = 1'b1;
    direct_aligned     = 1'b1;
    direct_record.slot = 3'd0;
    @(negedge clk_core);
    direct_valid = 1'b0;
    wait_core(1);
    check(direct_writes == 0, "direct writer: a record in the first cycle after reset is not written");

    // Re-align request after reset
    wait_core(4);
    check(direct_toggle != toggle_before, "direct writer: re-align request sent once the crossing is up");
    direct_send_frame(1'b1, -1, -1, 1);
    check(direct_writes == 0, "direct writer: slots of the old alignment refused after a request");
    direct_send_frame(1'b0, -1, -1, 1);
    check(direct_writes == 0 && !direct_audio_valid, "direct writer: unaligned frame not written");

    // First valid frame
    direct_send_frame(1'b1, -1, -1, 1);
    frame_mc = direct_mc_sent[0];
    wait_core(4);
    check(direct_writes == 16, "direct writer: 16 bank writes per frame");
    check(direct_audio_valid && direct_valid_from == frame_mc && direct_written_mc == frame_mc, "direct writer: valid_from is the first whole frame");
    check(direct_resumes == 1, "direct writer: one audio_resumed_event");
    direct_send_frame(1'b1, -1, -1, 1);
    wait_core(4);
    check(direct_written_mc == frame_mc + 32'd1 && direct_audio_valid, "direct writer: written_mc advances");

    // Missing slot
    direct_send_frame(1'b1, 3, -1, 1);
    wait_core(4);
    check(!direct_audio_valid && direct_losts == 1, "direct writer: missing slot drops audio_valid");
    check(direct_written_mc == frame_mc + 32'd1, "direct writer: frame with a missing slot is not counted written");
    direct_send_frame(1'b1, -1, -1, 1);
    wait_core(4);
    check(direct_audio_valid && direct_valid_from == direct_mc_sent[0], "direct writer: resumes on the next whole frame");

    // Frame counter gap
    direct_send_frame(1'b1, -1, -1, 2);
    wait_core(4);
    check(direct_losts == 2, "direct writer: frame counter gap drops audio_valid");
    check(direct_audio_valid && direct_valid_from == direct_mc_sent[0], "direct writer: the whole frame after the gap is the first valid one");

    // Slip flag
    direct_send_frame(1'b0, -1, 2, 1);
    wait_core(4);
    check(direct_slips == 1 && direct_losts == 3 && !direct_audio_valid, "direct writer: slip drops audio_valid and raises slip_event");
    direct_send_frame(1'b1, -1, -1, 1);
    wait_core(4);
    check(direct_audio_valid && direct_valid_from == direct_mc_sent[0], "direct writer: resumes after a slip");

    // Unaligned slot while valid
    direct_send_frame(1'b0, -1, -1, 1);
    wait_core(4);
    check(direct_losts == 4 && !direct_audio_valid, "direct writer: unaligned slot drops audio_valid");
    direct_send_frame(1'b1, -1, -1, 1);
    wait_core(4);
    check(direct_audio_valid, "direct writer: valid again");

    // Silence
    writes_before = direct_writes;
    for (int cycle = 0; cycle < 400 && direct_audio_valid; cycle++) @(posedge clk_core);
    wait_core(2);
    check(!direct_audio_valid && direct_losts == 5, "direct writer: silence drops audio_valid");
    direct_send_frame(1'b1, -1, -1, 1);
    wait_core(4);
    check(direct_audio_valid, "direct writer: valid after silence");

    // Jump tick
    toggle_before = direct_toggle;
    @(negedge clk_core);
    direct_jump = 1'b1;
    @(negedge clk_core);
    direct_jump = 1'b0;
    wait_core(3);
    check(!direct_audio_valid && direct_losts == 6, "direct writer: jump tick drops audio_valid");
    check(direct_toggle != toggle_before, "direct writer: jump tick sends a re-align request");
    writes_before = direct_writes;
    direct_send_frame(1'b1, -1, -1, 1);
    check(direct_writes == writes_before, "direct writer: old alignment refused after a jump");
    direct_send_frame(1'b0, -1, -1, 1);
    direct_send_frame(1'b1, -1, -1, 1);
    wait_core(4);
    check(direct_audio_valid && direct_valid_from == direct_mc_sent[0], "direct writer: valid after a jump and re-alignment");

    // Lost audio clock and crossing down
    @(negedge clk_core);
    direct_present = 1'b0;
    wait_core(4);
    check(!direct_audio_valid && direct_losts == 7, "direct writer: lost audio clock drops audio_valid");
    writes_before = direct_writes;
    direct_send_frame(1'b1, -1, -1, 1);
    check(direct_writes == writes_before, "direct writer: nothing written while the audio clock is missing");
    direct_present = 1'b1;
    direct_send_frame(1'b1, -1, -1, 1);
    wait_core(4);
    check(direct_audio_valid, "direct writer: valid after the clock returns");
    @(negedge clk_core);
    direct_link_up = 1'b0;
    wait_core(4);
    check(!direct_audio_valid && direct_losts == 8, "direct writer: crossing down drops audio_valid");
    @(negedge clk_core);
    direct_link_up = 1'b1;
  endtask

  // MAIN SEQUENCE
  initial begin
    int lost_before;
    int slips_before;
    int rises_before;
    longint stop_time;
    longint return_time;

    inject_bit_error = $test$plusargs("inject_bit_error");
    for (int index = 0; index < 256; index++) begin
      frame_mask[index]    = '0;
      frame_mask_mc[index] = '1;
    end

    // Reset
    #1000000;
    core_reset_in_n  = 1'b1;
    audio_reset_in_n = 1'b1;

    // Start-up alignment
    $display("[%0t ps] start-up", $time);
    wait_valid(6, "audio_valid rises after start-up");
    check(alignments == 1, "one alignment at start-up");
    lag_check = 1'b1;
    lag_low   = 0.0;
    lag_high  = ALIGNED_LIMIT;
    wait_ticks(20);
    check(audio_valid && drops == 0, "start-up: 20 frames without a drop");

    // Slip limit, frame held 8 cycles behind its tick
    $display("[%0t ps] frame held at the slip limit", $time);
    lag_check    = 1'b0;
    margin_phase = 2;
    ramp_shift(5.0);
    lag_check    = 1'b1;
    lag_low      = 7.0;
    lag_high     = 8.0;
    wait_ticks(1);
    margin_phase = 1;
    wait_ticks(20);
    check(slip_events == 0 && drops == 0 && audio_valid, "slip limit: no slip at 8 cycles behind the tick");
    $display("  frame start %.2f to %.2f audio cycles after the tick", lag_min[1], lag_max[1]);
    lag_low  = 0.0;
    lag_high = ALIGNED_LIMIT;

    // Nine cycles behind
    $display("[%0t ps] frame nine cycles behind its tick", $time);
    lag_check    = 1'b0;
    margin_phase = 2;
    slips_before = slip_events;
    lost_before  = lost_events;
    ramp_shift(1.5);
    wait_ticks(2);
    check(slip_events == slips_before + 1, "slip: one slip_event at 9 cycles behind the tick");
    check(lost_events == lost_before + 1, "slip: audio_valid dropped once");
    wait_valid(4, "slip: audio_valid back after re-alignment");
    lag_check = 1'b1;
    lag_low   = 0.0;
    lag_high  = ALIGNED_LIMIT;
    wait_ticks(10);
    check(slip_events == slips_before + 1, "slip: no further slip after re-alignment");

    // Early side of the window
    $display("[%0t ps] frame ahead of its tick", $time);
    lag_check    = 1'b0;
    margin_phase = 2;
    slips_before = slip_events;
    ramp_shift(-10.5);
    wait_ticks(1);
    margin_phase = 3;
    wait_ticks(10);
    check(slip_events == slips_before && audio_valid, "early side: no slip at a distance of -8");
    margin_phase = 2;
    ramp_shift(-1.0);
    wait_ticks(2);
    check(slip_events == slips_before + 1, "early side: slip at a distance of -9");
    wait_valid(4, "early side: audio_valid back after re-alignment");
    margin_phase = 0;
    lag_check = 1'b1;
    wait_ticks(5);

    // Audio clock stop and return
    $display("[%0t ps] audio clock stop", $time);
    lost_before = lost_events;
    wait_core(437);
    audio_run = 1'b0;
    stop_time = $time;
    lag_check = 1'b0;
    fork
      begin
        #8000000;
        audio_present = 1'b0;
      end
    join_none
    while (audio_valid) @(posedge clk_core);
    $display("  audio_valid fell %0d ns after the clock stopped", ($time - stop_time) / 1000);
    check($time - stop_time < 5000000, "clock stop: audio_valid falls within 5 us");
    #200000000;
    check(!audio_valid && lost_events == lost_before + 1, "clock stop: audio_valid stays low, one audio_lost_event");
    audio_shift        = audio_shift + 17000.0;
    audio_shift_target = audio_shift;
    audio_run          = 1'b1;
    return_time        = $time;
    #22000000;
    audio_present = 1'b1;
    wait_valid(8, "clock return: audio_valid back");
    $display("  audio_valid back %0d us after the clock returned", ($time - return_time) / 1000000);
    check($time - return_time < 120000000, "clock return: resume within 120 us");
    lag_check = 1'b1;
    wait_ticks(10);

    // Audio reset alone, clock running
    $display("[%0t ps] audio reset alone", $time);
    lost_before  = lost_events;
    rises_before = rises;
    lag_check    = 1'b0;
    wait_core(611);
    audio_reset_in_n = 1'b0;
    #3000000;
    audio_reset_in_n = 1'b1;
    @(posedge clk_audio iff rst_audio_n);
    check(!u_frontend.push_ready && !slot_link_up, "audio reset: crossing refuses a slot in the first cycle after release");
    check(!audio_valid && lost_events == lost_before + 1, "audio reset: audio_valid dropped");
    wait_valid(6, "audio reset: audio_valid back");
    lag_check = 1'b1;
    wait_ticks(10);
    check(rises == rises_before + 1 && audio_valid, "audio reset: one resume");

    // Core reset alone, released at several points of a slot
    $display("[%0t ps] core reset alone", $time);
    for (int offset = 0; offset < 6; offset++) begin
      int align_before;
      align_before = alignments;
      @(posedge clk_core iff slot_valid);
      wait_core(60);
      core_reset_in_n = 1'b0;
      wait_core(65 + offset);
      core_reset_in_n = 1'b1;
      @(posedge clk_core iff rst_core_n);
      check(!bank_wr_valid && !slot_valid && !audio_valid, "core reset: no access in the first cycle after release");
      wait_valid(6, "core reset: audio_valid back");
      check(alignments == align_before + 1, "core reset: the front end re-aligned on request");
      wait_ticks(3);
    end

    // Jump tick
    $display("[%0t ps] jump tick", $time);
    lost_before = lost_events;
    wait_core(300);
    @(negedge clk_core);
    jump_target  = media_count + 32'd100003;
    jump_request = 1'b1;
    lag_check    = 1'b0;
    // Read after the third edge, where the loss is counted
    wait_core(3);
    @(negedge clk_core);
    check(!audio_valid && lost_events == lost_before + 1, "jump: audio_valid dropped");
    wait_valid(6, "jump: audio_valid back");
    check(valid_from - jump_target < 32'd4, "jump: valid_from follows the new media count");
    lag_check = 1'b1;
    wait_ticks(10);

    // Time sets, the re-align request 0 to 2 core cycles behind the moved edge
    $display("[%0t ps] time sets", $time);
    for (int lag = 0; lag < 3; lag++)
      for (int phase_bin = 0; phase_bin < 8; phase_bin++) time_set(lag, phase_bin);
    $display("  %0d time sets, moved edge %.2f to %.2f audio cycles after an audio rise", time_sets, edge_phase_min, edge_phase_max);
    for (int lag = 0; lag < 3; lag++)
      check(phase_seen[lag].and() == 1'b1, $sformatf("time set: request %0d core cycles late in every eighth of the audio period", lag));

    // Request after the hold
    $display("[%0t ps] time set with the request 24 core cycles late", $time);
    slips_before = slip_events;
    request_lag  = 24;
    lag_check    = 1'b0;
    margin_phase = 2;
    @(posedge clk_core iff tick);
    wait_core(TIME_SET_CYCLES - 2);
    @(negedge clk_core);
    jump_target  = media_count + 32'd48000;
    jump_request = 1'b1;
    wait_core(30);
    request_lag = 1;
    check(request_time - last_ref_time == 24 * CORE_PERIOD, "late time set: re-align request 24 core cycles after the moved edge");
    wait_valid(6, "late time set: audio_valid back after re-alignment");
    margin_phase = 0;
    lag_check    = 1'b1;
    wait_ticks(3);
    check(slip_events == slips_before + 1, "late time set: one slip_event for a request after the hold");

    // Same edge move with no jump
    $display("[%0t ps] reference step with no jump", $time);
    lag_check    = 1'b0;
    margin_phase = 2;
    slips_before = slip_events;
    lost_before  = lost_events;
    @(posedge clk_core iff tick);
    wait_core(690);
    @(negedge clk_core);
    step_only    = 1'b1;
    jump_request = 1'b1;
    wait_ticks(2);
    step_only = 1'b0;
    check(slip_events == slips_before + 1, "reference step: one slip_event with no re-align request");
    check(lost_events == lost_before + 1, "reference step: audio_valid dropped once");
    wait_valid(4, "reference step: audio_valid back after re-alignment");
    margin_phase = 0;
    lag_check    = 1'b1;
    wait_ticks(5);
    check(slip_events == slips_before + 1, "reference step: no further slip");

    // Units alone
    test_handshake();
    test_direct_writer();

    check(group_mismatches == 0, "BCLK and FS of the four groups in phase");
    check(unaligned_cycles == 0, "aligned high whenever audio_valid is high");

    // SUMMARY
    $display("bank writes checked: %0d", writes_checked);
    $display("alignments: %0d, slips: %0d, audio_valid rises: %0d, drops: %0d", alignments, slip_events, rises, drops);
    $display("aligned frame start %.2f to %.2f audio cycles after the tick", lag_min[0], lag_max[0]);
    $display("slot 7 write to next tick, smallest margin: aligned %0d ns, 8 cycles behind %0d ns, early side %0d ns",
             margin_min[0] / 1000, margin_min[1] / 1000, margin_min[3] / 1000);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_audio failed");
    $finish;
  end

  // Watchdog
  initial begin
    #100000000000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_audio time-out");
  end

endmodule
