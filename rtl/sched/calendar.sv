// Calendar that scans every flow's wheel entry each tick and queues the heap inserts and wire-time sums.
module calendar
  import aoip_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // TIME AND AUDIO
  input  logic                            tick,
  input  logic                            tick_jump,
  input  logic [31:0]                     media_count,
  input  logic [15:0]                     tick_in_second,
  input  logic                            audio_valid,
  input  logic [31:0]                     valid_from,
  input  logic [NUM_PORTS-1:0]            port_up,
  input  logic [NUM_PORTS-1:0][15:0]      overload_limit,

  // HOST
  input  logic                            hold,
  output logic                            idle,
  input  logic                            host_read,
  input  logic [7:0]                      host_flow,
  output logic [3:0]                      host_state,        // {skip, commit requested, generation, active}
  output logic [31:0]                     host_next_due,
  output logic [8:0]                      active_flows,

  // FLOW TABLE
  input  logic [NUM_FLOWS-1:0]            commit_request,
  output logic                            copy_read,
  output logic [7:0]                      copy_flow,
  input  flow_config_t                    shadow_data,
  output logic                            copy_write,
  output logic [7:0]                      copy_write_flow,
  output logic                            copy_write_generation,
  output flow_config_t                    copy_write_data,

  // DISPATCHED COUNTS
  output logic                            count_read,
  output logic [8:0]                      count_address,     // {generation, flow}
  input  logic [4:0]                      count_data,

  // SEQUENCE STATE
  output logic                            activate_valid,
  output logic [7:0]                      activate_flow,
  output logic [15:0]                     activate_seq,
  output logic                            activate_clear,
  input  logic                            activate_ready,

  // HEAP INSERTS
  output logic [NUM_PORTS-1:0]            insert_valid,
  output logic [NUM_PORTS-1:0][51:0]      insert_entry,
  input  logic [NUM_PORTS-1:0]            insert_accept,
  input  logic [NUM_PORTS-1:0]            heap_pop,
  output logic                            inserting,         // inserts for inserting_tick not finished
  output logic [31:0]                     inserting_tick,

  // WIRE-TIME SUMS
  input  logic                            sum_read,
  input  logic [5:0]                      sum_slot,
  output logic [NUM_PORTS-1:0][16:0]     sum_data,

  // EVENTS
  output logic [NUM_PORTS-1:0]            overload_event,
  output logic [NUM_PORTS-1:0][31:0]      overload_tick,
  output logic [NUM_PORTS-1:0]            full_event,
  output logic                            commit_error,
  output logic [7:0]                      commit_error_flow
);

  // PACKET TIMES
  localparam int TIMES = 13;
  localparam logic [TIMES-1:0][5:0] PACKET_TIMES = {
    6'd48, 6'd40, 6'd32, 6'd30, 6'd25, 6'd24, 6'd20, 6'd16, 6'd15, 6'd12, 6'd10, 6'd8, 6'd6
  };
  localparam logic [3:0] NO_TIME = 4'd15;

  function automatic logic [3:0] time_index(input logic [5:0] packet_time);
    logic [3:0] index;
    index = NO_TIME;
    for (int k = 0; k < TIMES; k++)
      if (PACKET_TIMES[k] == packet_time) index = 4'(k);
    return index;
  endfunction

  // value mod packet_time for value below 64
  function automatic logic [5:0] reduce(input logic [5:0] value, input logic [5:0] packet_time);
    logic [8:0] rest;
    rest = {3'b0, value};
    for (int shift = 3; shift >= 0; shift--)
      if (rest >= ({3'b0, packet_time} << shift)) rest = rest - ({3'b0, packet_time} << shift);
    return rest[5:0];
  endfunction

  // (a - b) mod packet_time for a, b below packet_time
  function automatic logic [5:0] distance(input logic [5:0] a, input logic [5:0] b, input logic [5:0] packet_time);
    return (a >= b) ? a - b : a + packet_time - b;
  endfunction

  // WHEEL WORD
  typedef struct packed {
    logic [1:0]  spare;
    logic [5:0]  offset;          // offset mod packet_time
    logic [3:0]  channels;
    logic [3:0]  time_index;
    logic        port;
    logic        enable;
    logic [1:0][4:0] inserted;    // packets queued per generation, mod 32
    logic        skip;
    logic [5:0]  slot;
    logic        generation;
  } wheel_word_t;

  // FLOW FLAGS
  logic [NUM_FLOWS-1:0] active;
  logic [NUM_FLOWS-1:0] clean;         // wheel word written since reset

  // TICK INTAKE
  // Requests are taken as they stand at the tick pulse, so a commit written
  // during a scan waits for the next tick.
  logic [NUM_FLOWS-1:0] tick_request;
  logic        pending;
  logic [31:0] pending_count;
  logic [15:0] pending_second;
  logic        pending_jump;
  logic        start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      pending_jump <= 1'b0;
    end else if (tick) begin
      // A tick that overtakes an unstarted one forces a full re-derivation
      pending      <= 1'b1;
      pending_jump <= tick_jump || (pending && !start);
    end else if (start) begin
      pending      <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      pending_count  <= media_count;
      pending_second <= tick_in_second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)    tick_request <= '0;
    else if (tick) tick_request <= commit_request;
  end

  // SCAN CONTROL
  typedef enum logic [1:0] {SCAN_IDLE, SCAN_PHASE, SCAN_ISSUE, SCAN_DRAIN} scan_state_t;

  scan_state_t scan_state;
  logic [31:0] scan_tick;              // t, the scan handles due tick t + 1
  logic        scan_jump;
  logic        scanned;
  logic [7:0]  issue_flow;
  logic [3:0]  phase_step;
  logic        pipeline_empty;
  logic        advance;
  logic        issue;
  logic [NUM_PORTS-1:0] queue_empty;

  assign start = scan_state == SCAN_IDLE && pending && !inserting && pipeline_empty;
  assign issue = scan_state == SCAN_ISSUE && !hold && advance;
  assign idle  = pipeline_empty;

  logic rederive;
  assign rederive = pending_jump || !scanned || pending_count != scan_tick + 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_state <= SCAN_IDLE;
      scan_tick  <= '0;
      scan_jump  <= 1'b0;
      scanned    <= 1'b0;
      issue_flow <= '0;
      phase_step <= '0;
    end else begin
      case (scan_state)
        SCAN_IDLE: if (start) begin
          scan_tick  <= pending_count;
          scan_jump  <= rederive;
          scanned    <= 1'b1;
          issue_flow <= '0;
          phase_step <= '0;
          scan_state <= rederive ? SCAN_PHASE : SCAN_ISSUE;
        end
        SCAN_PHASE: begin
          phase_step <= phase_step + 4'd1;
          if (phase_step == 4'd14) scan_state <= SCAN_ISSUE;
        end
        SCAN_ISSUE: if (issue) begin
          issue_flow <= issue_flow + 8'd1;
          if (issue_flow == 8'd255) scan_state <= SCAN_DRAIN;
        end
        SCAN_DRAIN: if (pipeline_empty) scan_state <= SCAN_IDLE;
      endcase
    end
  end

  // PHASES
  // phase[k] is (t + 2) mod PACKET_TIMES[k] for the tick t being scanned. A
  // re-derivation reduces tick_in_second + 2 modulo 2400, a multiple of every
  // packet time, in five steps and then modulo each packet time in nine.
  logic [TIMES-1:0][5:0]  phase;
  logic [16:0]            coarse;
  logic [TIMES-1:0][11:0] fine;

  logic [16:0] coarse_next;

  always_comb begin
    coarse_next = coarse;
    if (coarse >= (17'd2400 << (4 - phase_step))) coarse_next = coarse - (17'd2400 << (4 - phase_step));
  end

  always_ff @(posedge clk) begin
    if (start) begin
      coarse <= 17'(pending_second) + 17'd2;
      for (int k = 0; k < TIMES; k++)
        phase[k] <= (phase[k] + 6'd1 == PACKET_TIMES[k]) ? 6'd0 : phase[k] + 6'd1;
    end else if (scan_state == SCAN_PHASE) begin
      if (phase_step < 4'd5) begin
        coarse <= coarse_next;
        if (phase_step == 4'd4)
          for (int k = 0; k < TIMES; k++) fine[k] <= coarse_next[11:0];
      end else if (phase_step < 4'd14) begin
        for (int k = 0; k < TIMES; k++)
          if (16'(fine[k]) >= (16'(PACKET_TIMES[k]) << (13 - phase_step)))
            fine[k] <= 12'(16'(fine[k]) - (16'(PACKET_TIMES[k]) << (13 - phase_step)));
      end else begin
        for (int k = 0; k < TIMES; k++) phase[k] <= fine[k][5:0];
      end
    end
  end

  function automatic logic [5:0] phase_of(input logic [3:0] index);
    return (index < 4'(TIMES)) ? phase[index] : 6'd0;
  endfunction

  // STAGE REGISTERS
  logic              stage1_valid, stage2_valid, stage3_valid, stage4_valid;
  logic [7:0]        stage1_flow, stage2_flow, stage3_flow, stage4_flow;

  assign pipeline_empty = !stage1_valid && !stage2_valid && !stage3_valid && !stage4_valid;

  // Stage 2 inputs
  wheel_word_t       stage2_word;
  logic              stage2_active, stage2_clean, stage2_request, stage2_due;
  logic [5:0]        stage2_time;
  logic [10:0]       stage2_wire;

  // Stage 3 inputs
  wheel_word_t       stage3_word;
  logic              stage3_active, stage3_clean, stage3_due, stage3_copy;
  logic              stage3_send, stage3_room;
  logic [5:0]        stage3_time;
  logic [10:0]       stage3_wire;
  logic [15:0]       stage3_cycles;

  // Stage 4 inputs
  wheel_word_t       stage4_word;
  logic              stage4_active, stage4_clean, stage4_due, stage4_copy;
  logic [5:0]        stage4_time;
  flow_config_t      stage4_config;
  logic [3:0]        stage4_index;
  logic              stage4_config_valid;
  logic [5:0]        stage4_config_time;
  logic [5:0]        stage4_offset;

  // WHEEL MEMORY
  logic [35:0]       wheel_read_word;
  wheel_word_t       wheel_read;
  logic              wheel_write;
  wheel_word_t       wheel_write_word;

  assign wheel_read = wheel_word_t'(wheel_read_word);

  ram_sdp_512x36 wheel (
    .clk   (clk),
    .write (wheel_write),
    .waddr ({1'b0, stage4_flow}),
    .wdata (36'(wheel_write_word)),
    .read  (issue || host_read),
    .raddr ({1'b0, issue ? issue_flow : host_flow}),
    .rdata (wheel_read_word)
  );

  // STAGE 1: wheel word
  logic [31:0]       due_tick;
  logic [5:0]        due_slot;
  logic              stage1_active, stage1_clean, stage1_generation;
  logic [5:0]        stage1_time;
  logic [10:0]       stage1_wire;

  assign due_tick          = scan_tick + 32'd1;
  assign due_slot          = due_tick[5:0];
  assign stage1_active     = active[stage1_flow];
  assign stage1_clean      = clean[stage1_flow];
  assign stage1_generation = stage1_clean && wheel_read.generation;
  assign stage1_time       = (wheel_read.time_index < 4'(TIMES)) ? PACKET_TIMES[wheel_read.time_index] : 6'd6;
  assign stage1_wire       = 11'(wire_bytes(stage1_time, wheel_read.channels));

  assign count_read    = stage1_valid && advance;
  assign count_address = {!stage1_generation, stage1_flow};

  // STAGE 2: send and commit decisions
  logic [NUM_PORTS-1:0][8:0]  occupancy;
  logic [NUM_PORTS-1:0][16:0] accumulated;
  logic [4:0]        undispatched;
  logic signed [31:0] after_valid;
  logic              send, room, push, copy;
  logic              stage2_port;
  logic [15:0]       stage2_cycles;

  wire_time stage2_wire_time (
    .wire_bytes (stage2_wire),
    .cycles     (stage2_cycles)
  );

  // the insert of the flow one stage ahead is counted before it reaches the queue
  assign stage2_port  = stage2_word.port;
  assign undispatched = stage2_clean ? stage2_word.inserted[!stage2_word.generation] - count_data : 5'd0;
  assign after_valid  = due_tick - valid_from - 32'd2;
  assign send         = stage2_due && stage2_word.enable && !stage2_word.skip && audio_valid
                        && after_valid >= 0 && port_up[stage2_port];
  assign room         = occupancy[stage2_port] + 9'(stage3_valid && stage3_send && stage3_room
                                                    && stage3_word.port == stage2_port) < 9'd256;
  assign push         = send && room;
  assign copy         = stage2_request && (stage2_due || !stage2_active) && undispatched == 5'd0;
  assign copy_read    = stage2_valid && advance && copy;
  assign copy_flow    = stage2_flow;

  // STAGE 3: queue the insert, check the shadow
  logic [NUM_PORTS-1:0] queue_push;
  logic [3:0]           new_index;
  logic                 new_valid;
  logic [5:0]           new_time;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : push_port
    assign queue_push[port] = stage3_valid && advance && stage3_send && stage3_room && stage3_word.port == 1'(port);
  end

  assign new_index = time_index(shadow_data.packet_time);
  assign new_valid = new_index != NO_TIME && shadow_data.channels != 4'd0 && shadow_data.channels <= 4'd8;
  assign new_time  = new_valid ? shadow_data.packet_time : 6'd6;

  // STAGE 4: next wheel entry
  logic [5:0]        due_phase;
  logic [5:0]        step;
  logic              activation;
  logic              boundary_commit;
  logic              rederive_entry;
  logic              new_generation;
  logic              copies;

  assign copies          = stage4_copy && stage4_config_valid;
  assign boundary_commit = stage4_due && copies;
  assign activation      = !stage4_active && copies;
  assign rederive_entry  = scan_jump && stage4_active;
  assign new_generation  = stage4_clean ? !stage4_word.generation : 1'b0;
  assign due_phase       = (phase_of(stage4_index) == 6'd0) ? stage4_config_time - 6'd1
                                                            : phase_of(stage4_index) - 6'd1;

  always_comb begin
    wheel_write_word = stage4_word;
    wheel_write      = 1'b0;
    step             = '0;

    if (rederive_entry) begin
      wheel_write            = 1'b1;
      step                   = distance(stage4_word.offset, phase_of(stage4_word.time_index), stage4_time);
      wheel_write_word.slot  = scan_tick[5:0] + 6'd2 + step;
      wheel_write_word.skip  = 1'b1;
    end

    if (stage4_due) begin
      wheel_write            = 1'b1;
      wheel_write_word.slot  = stage4_word.slot + stage4_time;
      wheel_write_word.skip  = 1'b0;
    end

    if (copies) begin
      wheel_write                 = 1'b1;
      wheel_write_word.generation = new_generation;
      wheel_write_word.enable     = stage4_config.enable;
      wheel_write_word.port       = stage4_config.port;
      wheel_write_word.time_index = stage4_index;
      wheel_write_word.channels   = stage4_config.channels;
      wheel_write_word.offset     = stage4_offset;
      if (!stage4_clean) wheel_write_word.inserted = '0;
    end

    if (boundary_commit) begin
      step = distance(stage4_offset, due_phase, stage4_config_time);
      wheel_write_word.slot = (step == 6'd0) ? due_slot + stage4_config_time : due_slot + step;
      wheel_write_word.skip = step != 6'd0;
    end

    if (activation) begin
      step = distance(stage4_offset, phase_of(stage4_index), stage4_config_time);
      wheel_write_word.slot = scan_tick[5:0] + 6'd2 + step;
      wheel_write_word.skip = 1'b1;
    end

    if (!stage4_valid) wheel_write = 1'b0;
  end

  assign activate_valid        = stage4_valid && activation && stage4_config.enable;
  assign activate_flow         = stage4_flow;
  assign activate_seq          = stage4_config.initial_seq;
  assign activate_clear        = !stage4_clean;
  assign advance               = !(activate_valid && !activate_ready);

  assign copy_write            = stage4_valid && advance && copies;
  assign copy_write_flow       = stage4_flow;
  assign copy_write_generation = new_generation;
  assign copy_write_data       = stage4_config;

  // PIPELINE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_flow         <= issue_flow;

      stage2_flow         <= stage1_flow;
      stage2_word         <= wheel_read;
      stage2_active       <= stage1_active;
      stage2_clean        <= stage1_clean;
      stage2_request      <= commit_request[stage1_flow] && tick_request[stage1_flow];
      stage2_due          <= stage1_active && !scan_jump && wheel_read.slot == due_slot;
      stage2_time         <= stage1_time;
      stage2_wire         <= stage1_wire;

      stage3_flow         <= stage2_flow;
      stage3_word         <= stage2_word;
      if (push) stage3_word.inserted[stage2_word.generation] <= stage2_word.inserted[stage2_word.generation] + 5'd1;
      stage3_active       <= stage2_active;
      stage3_clean        <= stage2_clean;
      stage3_due          <= stage2_due;
      stage3_copy         <= copy;
      stage3_send         <= send;
      stage3_room         <= room;
      stage3_time         <= stage2_time;
      stage3_wire         <= stage2_wire;
      stage3_cycles       <= stage2_cycles;

      stage4_flow         <= stage3_flow;
      stage4_word         <= stage3_word;
      stage4_active       <= stage3_active;
      stage4_clean        <= stage3_clean;
      stage4_due          <= stage3_due;
      stage4_copy         <= stage3_copy;
      stage4_time         <= stage3_time;
      stage4_config       <= shadow_data;
      stage4_index        <= new_index;
      stage4_config_valid <= new_valid;
      stage4_config_time  <= new_time;
      stage4_offset       <= reduce(shadow_data.offset, shadow_data.packet_time);
    end
  end

  // FLOW FLAGS AND COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= '0;
      clean        <= '0;
      active_flows <= '0;
    end else if (stage4_valid && advance) begin
      if (copies) clean[stage4_flow] <= 1'b1;
      if (boundary_commit && !stage4_config.enable) begin
        active[stage4_flow] <= 1'b0;
        active_flows        <= active_flows - 9'd1;
      end
      if (activation && stage4_config.enable) begin
        active[stage4_flow] <= 1'b1;
        active_flows        <= active_flows + 9'd1;
      end
    end
  end

  // COMMIT ERRORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) commit_error <= 1'b0;
    else        commit_error <= stage4_valid && advance && stage4_copy && !stage4_config_valid;
  end

  always_ff @(posedge clk) begin
    commit_error_flow <= stage4_flow;
  end

  // INSERT QUEUES
  logic [NUM_PORTS-1:0]      queue_loaded;
  logic [NUM_PORTS-1:0][8:0] queue_count;
  logic [NUM_PORTS-1:0][7:0] queue_write_pointer;
  logic [NUM_PORTS-1:0][7:0] queue_read_pointer;
  logic [NUM_PORTS-1:0]      queue_read;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : queue
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] read_word;      // bits 35:20 are written as zero
    /* verilator lint_on UNUSEDSIGNAL */
    logic [8:0]  remaining;

    assign remaining         = queue_count[port] - 9'(insert_accept[port]);
    assign queue_read[port]  = (!queue_loaded[port] || insert_accept[port]) && remaining != 9'd0;
    assign queue_empty[port] = queue_count[port] == 9'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_loaded[port]        <= 1'b0;
        queue_count[port]         <= '0;
        queue_write_pointer[port] <= '0;
        queue_read_pointer[port]  <= '0;
        occupancy[port]           <= '0;
      end else begin
        queue_count[port] <= remaining + 9'(queue_push[port]);
        occupancy[port]   <= occupancy[port] + 9'(queue_push[port]) - 9'(heap_pop[port]);
        if (queue_push[port]) queue_write_pointer[port] <= queue_write_pointer[port] + 8'd1;
        if (insert_accept[port]) queue_read_pointer[port] <= queue_read_pointer[port] + 8'd1;
        if (queue_read[port]) queue_loaded[port] <= 1'b1;
        else if (insert_accept[port]) queue_loaded[port] <= 1'b0;
      end
    end

    ram_sdp_512x36 entries (
      .clk   (clk),
      .write (queue_push[port]),
      .waddr ({1'b0, queue_write_pointer[port]}),
      .wdata ({16'b0, stage3_wire, stage3_flow, stage3_word.generation}),
      .read  (queue_read[port]),
      .raddr ({1'b0, queue_read_pointer[port] + 8'(insert_accept[port])}),
      .rdata (read_word)
    );

    assign insert_valid[port] = queue_loaded[port];
    assign insert_entry[port] = {inserting_tick, read_word[19:0]};
  end

  // SUMS AND OVERLOAD
  // Both ports' sums for a tick are written together once both queues are
  // empty, so that both heads of one tick become eligible in the same cycle.
  logic        seal;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] sum_read_word;      // bits 35:34 are written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  assign seal = inserting && scan_state == SCAN_IDLE && (&queue_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inserting      <= 1'b0;
      overload_event <= '0;
      full_event     <= '0;
    end else begin
      inserting      <= start ? !rederive : inserting && !seal;
      overload_event <= '0;
      full_event     <= '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (stage3_valid && advance && stage3_send && stage3_word.port == 1'(port)) begin
          if (!stage3_room) full_event[port] <= 1'b1;
          else if (accumulated[port] <= 17'(overload_limit[port])
                   && accumulated[port] + 17'(stage3_cycles) > 17'(overload_limit[port]))
            overload_event[port] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      inserting_tick <= pending_count + 32'd1;
      accumulated    <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++)
        if (queue_push[port]) accumulated[port] <= accumulated[port] + 17'(stage3_cycles);
    end
    for (int port = 0; port < NUM_PORTS; port++) overload_tick[port] <= due_tick;
  end

  ram_sdp_512x36 sums (
    .clk   (clk),
    .write (seal),
    .waddr ({3'b0, inserting_tick[5:0]}),
    .wdata ({2'b0, accumulated[1], accumulated[0]}),
    .read  (sum_read),
    .raddr ({3'b0, sum_slot}),
    .rdata (sum_read_word)
  );

  assign sum_data = {sum_read_word[33:17], sum_read_word[16:0]};

  // HOST READS
  logic [7:0] host_flow_read;

  always_ff @(posedge clk) begin
    if (host_read) host_flow_read <= host_flow;
  end

  always_comb begin
    host_state    = {active[host_flow_read] && wheel_read.skip,
                     commit_request[host_flow_read],
                     clean[host_flow_read] && wheel_read.generation,
                     active[host_flow_read]};
    host_next_due = active[host_flow_read]
                    ? scan_tick + 32'(6'(wheel_read.slot - scan_tick[5:0]))
                    : 32'd0;
  end

endmodule
