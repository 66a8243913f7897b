// Dispatcher that takes port heads by latest start, holds the buffer pool and builds engine jobs.
module dispatcher
  import aoip_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [31:0]                     media_count,
  input  logic                            jump,              // a jump tick in this cycle
  input  logic [31:0]                     jump_tick,         // count the last jump went to
  input  logic [NUM_PORTS-1:0]            port_up,           // link up and tx out of reset

  // PORT QUEUES
  input  logic [NUM_PORTS-1:0]            head_valid,
  input  logic [NUM_PORTS-1:0][51:0]      head_entry,        // {T, wire bytes, flow, generation}
  input  logic [NUM_PORTS-1:0]            head_earlier,      // queued before the last jump tick
  input  logic [NUM_PORTS-1:0]            pop_allowed,
  input  logic [NUM_PORTS-1:0]            head_changed,      // a head changes at the next edge
  output logic [NUM_PORTS-1:0]            pop,
  input  logic                            inserting,
  input  logic [31:0]                     inserting_tick,

  // WIRE-TIME SUMS
  output logic                            sum_read,
  output logic [6:0]                      sum_slot,
  input  logic [NUM_PORTS-1:0][16:0]      sum_data,
  input  logic [1:0]                      sum_tag,

  // FLOW TABLE
  output logic                            config_read,
  output logic [7:0]                      config_flow,
  output logic                            config_generation,
  input  flow_config_t                    config_data,

  // SEQUENCE STATE
  output logic                            seq_request,
  output logic [7:0]                      seq_flow,
  input  logic                            seq_grant,
  input  logic [15:0]                     seq_value,

  // DISPATCHED COUNTS
  input  logic                            count_read,
  input  logic [8:0]                      count_address,
  output logic [4:0]                      count_data,
  output logic                            count_collision,

  // ENGINES
  output logic [NUM_ENGINES-1:0]          job_valid,
  input  logic [NUM_ENGINES-1:0]          job_ready,
  output engine_job_t [NUM_ENGINES-1:0]   job,
  input  logic [NUM_BUFFERS-1:0]          frame_ready,       // the job in the buffer is sealed

  // EGRESS
  output logic [NUM_PORTS-1:0]            token_valid,
  output egress_token_t [NUM_PORTS-1:0]   token,
  input  logic [NUM_BUFFERS-1:0]          buffer_release,

  // TOKENS FOR THE SEQUENCE STATE
  output logic                            token_push,
  output logic                            token_port,
  output logic [7:0]                      token_flow,
  output logic [31:0]                     token_due,
  output logic [8:0]                      token_cycles,
  output logic [15:0]                     token_seq,
  output logic                            token_earlier,

  // DROPS FOR THE LOOK-AHEAD, IN THE CYCLE OF THE COUNT WRITE
  output logic                            dropped_valid,
  output logic                            dropped_port,
  output logic [31:0]                     dropped_due,
  output logic [8:0]                      dropped_cycles,
  output logic                            dropped_current,

  output logic [NUM_PORTS-1:0]            stale_event,
  output logic [NUM_PORTS-1:0]            drop_event         // an entry of a down port dropped
);

  localparam int BUFFER_BITS = $clog2(NUM_BUFFERS);
  localparam int ENGINE_BITS = $clog2(NUM_ENGINES);
  localparam int HELD_BITS   = $clog2(NUM_BUFFERS + 1);
  localparam int JOBS_BITS   = $clog2(ENGINE_BUFFERS + 1);

  typedef enum logic [3:0] {
    DISPATCH_SWEEP,
    DISPATCH_IDLE,
    DISPATCH_DECIDE,
    DISPATCH_FETCH,
    DISPATCH_CHECK,
    DISPATCH_JUDGE,
    DISPATCH_SEQUENCE,
    DISPATCH_RESULT,
    DISPATCH_OFFER,
    DISPATCH_DROP
  } dispatch_state_t;

  dispatch_state_t state;

  // BUFFER POOL
  // Buffer ENGINE_BUFFERS e + b is buffer b of engine e. A buffer is busy
  // from its reservation until its release, and its job is in progress from
  // the reservation until the engine reports the frame ready.
  logic [NUM_BUFFERS-1:0]                  busy;
  logic [NUM_BUFFERS-1:0]                  in_progress;
  logic [NUM_BUFFERS-1:0]                  owner;
  logic [NUM_PORTS-1:0]                    quota_room;      // fewer than PORT_QUOTA buffers and PORT_JOBS jobs
  logic [NUM_ENGINES-1:0][JOBS_BITS-1:0]   engine_jobs;
  logic [NUM_ENGINES-1:0]                  engine_room;     // a free buffer and fewer than ENGINE_JOBS jobs
  logic [NUM_ENGINES-1:0][BUFFER_BITS-1:0] engine_lowest;   // lowest free buffer
  logic                                    buffer_free;
  logic [BUFFER_BITS-1:0]                  free_buffer;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : pool
    always_comb begin
      logic any_free;
      engine_jobs[engine]   = '0;
      engine_lowest[engine] = '0;
      any_free              = 1'b0;
      for (int slot = ENGINE_BUFFERS - 1; slot >= 0; slot--) begin
        engine_jobs[engine] = engine_jobs[engine] + JOBS_BITS'(in_progress[ENGINE_BUFFERS*engine + slot]);
        if (!busy[ENGINE_BUFFERS*engine + slot]) begin
          any_free              = 1'b1;
          engine_lowest[engine] = BUFFER_BITS'(ENGINE_BUFFERS*engine + slot);
        end
      end
      engine_room[engine] = any_free && engine_jobs[engine] < JOBS_BITS'(ENGINE_JOBS);
    end
  end

  // The engine with the fewest jobs in progress, lower engine first. Jobs
  // are counted rather than buffers, so a job is not put behind an older
  // one that can still read, which would double its build time.
  logic [BUFFER_BITS-1:0] lowest_of_fewest;

  always_comb begin
    lowest_of_fewest = '0;
    for (int jobs = ENGINE_JOBS - 1; jobs >= 0; jobs--)
      for (int engine = NUM_ENGINES - 1; engine >= 0; engine--)
        if (engine_room[engine] && engine_jobs[engine] == JOBS_BITS'(jobs)) lowest_of_fewest = engine_lowest[engine];
  end

  // The choice and the quota are registered to keep the pool out of the
  // port choice, so they lag the pool by a cycle. Only reservations fill the
  // pool, and the next choice after a reservation is made three cycles
  // later, so the lag can only hide a buffer, a job or quota room that has
  // just come free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_free <= 1'b0;
      quota_room  <= '0;
    end else begin
      buffer_free <= |engine_room;
      for (int port = 0; port < NUM_PORTS; port++)
        quota_room[port] <= HELD_BITS'($countones(busy & (port == 0 ? ~owner : owner))) < HELD_BITS'(PORT_QUOTA)
                            && HELD_BITS'($countones(in_progress & (port == 0 ? ~owner : owner))) < HELD_BITS'(PORT_JOBS);
    end
  end

  always_ff @(posedge clk) begin
    free_buffer <= lowest_of_fewest;
  end

  // PORT STATE
  // Registered, so the link state stays out of the choice's timing path.
  logic [NUM_PORTS-1:0] down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) down <= '0;
    else        down <= ~port_up;
  end

  // REMAINING WIRE TIME OF EACH HEAD'S TICK
  logic [NUM_PORTS-1:0][16:0]      remaining;
  logic [NUM_PORTS-1:0][31:0]      remaining_tick;
  logic [NUM_PORTS-1:0]            remaining_loaded;
  logic [NUM_PORTS-1:0]            sealed;
  logic [NUM_PORTS-1:0]            needs_load;
  logic [NUM_PORTS-1:0][15:0]      head_cycles;
  logic                            load_pending;
  logic [31:0]                     load_tick;
  logic [31:0]                     load_next;

  // A down port's head is dropped without its sum, so it loads none.
  for (genvar port = 0; port < NUM_PORTS; port++) begin : head
    assign sealed[port]      = !(inserting && head_entry[port][51:20] == inserting_tick);
    assign needs_load[port]  = head_valid[port] && sealed[port] && !down[port]
                               && (!remaining_loaded[port] || remaining_tick[port] != head_entry[port][51:20])
                               && !load_pending;

    wire_time head_wire_time (
      .wire_bytes (head_entry[port][19:9]),
      .cycles     (head_cycles[port])
    );
  end

  // One read returns both ports' sums of a tick, and each head of that tick
  // takes its own unless it already holds that tick's count. A slot whose
  // tag differs has been written for a later tick, and the head then counts
  // only its own wire time.
  assign sum_read = |needs_load;
  assign sum_slot = load_next[6:0];
  assign load_next = needs_load[0] ? head_entry[0][51:20] : head_entry[1][51:20];

  logic [NUM_PORTS-1:0] landing;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : land
    assign landing[port] = load_pending && head_entry[port][51:20] == load_tick
                           && !(remaining_loaded[port] && remaining_tick[port] == load_tick);
  end

  // PORT CHOICE
  logic [NUM_PORTS-1:0]            waiting;
  logic [NUM_PORTS-1:0]            eligible;
  logic signed [20:0]              lead;          // latest start of port 0 less port 1, a tick taken as 1042 cycles
  logic signed [31:0]              tick_distance;
  logic signed [7:0]               clamped;
  logic                            tie_next;      // port to take on the next tie
  logic                            yield_valid;   // a stale drop was the last decision
  logic                            yield_port;
  logic                            both;
  logic                            settled;       // the choice needs no latest start
  logic                            settled_port;
  logic                            drop;          // the chosen head's port is down
  logic                            chosen;
  logic                            choose;

  // A head whose sum is still to be loaded holds back the other port too, so
  // a head that has just appeared is never passed over. A down port's head
  // needs neither a buffer nor its sum.
  for (genvar port = 0; port < NUM_PORTS; port++) begin : ready
    assign waiting[port]  = state == DISPATCH_IDLE && head_valid[port] && pop_allowed[port] && sealed[port]
                            && !load_pending && !(|needs_load);
    assign eligible[port] = waiting[port]
                            && (down[port] || (remaining_loaded[port] && remaining_tick[port] == head_entry[port][51:20]
                                               && quota_room[port] && buffer_free));
  end

  always_comb begin
    tick_distance = head_entry[0][51:20] - head_entry[1][51:20];
    if (tick_distance > 32'sd127)       clamped = 8'sd127;
    else if (tick_distance < -32'sd128) clamped = -8'sd128;
    else                                clamped = 8'(tick_distance);
    lead = (21'(clamped) <<< 10) + (21'(clamped) <<< 4) + (21'(clamped) <<< 1)
           - 21'(remaining[0]) + 21'(remaining[1]);
  end

  // A port that is up goes before a down one, so drops hold its heads back
  // by at most the one drop in progress. After a stale drop the other port
  // goes first, so a backlog of stale heads, which always has the earlier
  // latest start, holds the other port back by one drop at a time. These
  // choices are settled apart from the latest-start compare, which meets
  // only the last mux.
  assign both = eligible[0] && eligible[1];

  always_comb begin
    settled      = !both || down[0] || down[1] || yield_valid;
    settled_port = !both ? !eligible[0] : (down[0] || down[1]) ? down[0] && !down[1] : !yield_port;
    drop         = both ? down[0] && down[1] : eligible[0] ? down[0] : down[1];
    chosen       = settled ? settled_port : (lead == 0) ? tie_next : lead > 0;
  end

  assign choose = |eligible;

  // The choice is registered and the pop follows a cycle later, provided
  // neither head has changed in between, to keep the latest-start arithmetic
  // out of the queues' accept path.
  logic                   decide_port;
  logic [BUFFER_BITS-1:0] decide_buffer;
  logic                   decide_tie;
  logic                   decide_drop;
  logic                   decide_unchanged;
  logic                   take;
  logic                   reserve;

  assign take    = state == DISPATCH_DECIDE && decide_unchanged && pop_allowed[decide_port] && head_valid[decide_port];
  assign reserve = take && !decide_drop;

  always_ff @(posedge clk) begin
    if (state == DISPATCH_IDLE) begin
      decide_port      <= chosen;
      decide_buffer    <= free_buffer;
      decide_tie       <= !settled && lead == 0;
      decide_drop      <= drop;
      decide_unchanged <= !(|head_changed);
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : pop_port
    assign pop[port] = take && decide_port == 1'(port);
  end

  // JOB UNDER CONSTRUCTION
  logic [31:0]            entry_tick;
  logic [7:0]             entry_flow;
  logic                   entry_generation;
  logic                   entry_earlier;
  logic                   entry_drop;        // the port was down when the head was chosen
  logic [8:0]             entry_cycles;
  logic                   entry_port;
  logic [BUFFER_BITS-1:0] entry_buffer;
  logic [ENGINE_BITS-1:0] entry_engine;
  logic [7:0]             order;
  engine_job_t            built;
  logic [5:0]             packet_time;
  logic signed [31:0]     since_due;         // t - T when the configuration is read
  logic signed [31:0]     past_jump;         // T - the count of the last jump
  logic signed [31:0]     stale_limit;
  logic                   stale;

  // The oldest sample n = T - P is stale when t - n > 128 - P - 2, that is
  // when t - T > 126 - 2P. No packet is inserted for a tick beyond t + 1, so
  // one with T > t + 1, or one from before the last jump that was due beyond
  // the jump's count + 1, is left from a backward jump and is stale too. The
  // decision is registered and acted on a cycle later.
  assign packet_time = config_data.packet_time;
  assign stale_limit = 32'sd126 - 32'(7'(packet_time) << 1);

  always_ff @(posedge clk) begin
    if (state == DISPATCH_FETCH) begin
      since_due <= media_count - entry_tick;
      past_jump <= entry_tick - jump_tick;
    end
    if (state == DISPATCH_CHECK)
      stale <= since_due > stale_limit || since_due < -32'sd1 || (entry_earlier && past_jump > 32'sd1);
  end

  assign entry_engine      = ENGINE_BITS'(entry_buffer / BUFFER_BITS'(ENGINE_BUFFERS));
  assign config_read       = state == DISPATCH_FETCH && !entry_drop;
  assign config_flow       = entry_flow;
  assign config_generation = entry_generation;
  assign seq_request       = state == DISPATCH_SEQUENCE;
  assign seq_flow          = entry_flow;

  // DISPATCHED COUNTS
  logic        count_enable;
  logic        count_write;
  logic [10:0] count_write_address;
  logic [8:0]  count_write_data;
  logic [8:0]  count_rmw_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  count_read_data;     // counts wrap at 32, bits 8:5 are not used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  sweep_address;

  always_comb begin
    count_enable        = 1'b0;
    count_write         = 1'b0;
    count_write_address = {2'b0, entry_generation, entry_flow};
    count_write_data    = count_rmw_data + 9'd1;
    case (state)
      DISPATCH_SWEEP: begin
        count_enable        = 1'b1;
        count_write         = 1'b1;
        count_write_address = {2'b0, sweep_address};
        count_write_data    = '0;
      end
      DISPATCH_FETCH: count_enable = 1'b1;
      DISPATCH_JUDGE: begin
        count_enable = stale;
        count_write  = stale;
      end
      DISPATCH_OFFER: begin
        count_enable = job_ready[entry_engine];
        count_write  = job_ready[entry_engine];
      end
      DISPATCH_DROP: begin
        count_enable = 1'b1;
        count_write  = 1'b1;
      end
      default: ;
    endcase
  end

  ram_tdp_2kx9 counts (
    .clk      (clk),
    .a_enable (count_enable),
    .a_write  (count_write),
    .a_addr   (count_write_address),
    .a_wdata  (count_write_data),
    .a_rdata  (count_rmw_data),
    .b_enable (count_read),
    .b_write  (1'b0),
    .b_addr   ({2'b0, count_address}),
    .b_wdata  (9'b0),
    .b_rdata  (count_read_data)
  );

  assign count_data = count_read_data[4:0];

  // A read of the calendar that meets a write of the same word is reported,
  // because the two ports of the block would collide.
  always_ff @(posedge clk) begin
    count_collision <= count_read && count_write && count_write_address == {2'b0, count_address};
  end

  // BUFFER AND QUOTA UPDATES
  logic [NUM_BUFFERS-1:0] busy_next;
  logic [NUM_BUFFERS-1:0] in_progress_next;
  logic                   undo;

  assign undo = state == DISPATCH_JUDGE && stale;

  always_comb begin
    busy_next        = busy & ~buffer_release;
    in_progress_next = in_progress & ~frame_ready;
    if (reserve) begin
      busy_next[decide_buffer]        = 1'b1;
      in_progress_next[decide_buffer] = 1'b1;
    end
    if (undo) begin
      busy_next[entry_buffer]        = 1'b0;
      in_progress_next[entry_buffer] = 1'b0;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= DISPATCH_SWEEP;
      sweep_address    <= '0;
      busy             <= '0;
      in_progress      <= '0;
      remaining_loaded <= '0;
      load_pending     <= 1'b0;
      tie_next         <= 1'b0;
      yield_valid      <= 1'b0;
      order            <= '0;
      stale_event      <= '0;
      drop_event       <= '0;
    end else begin
      busy         <= busy_next;
      in_progress  <= in_progress_next;
      stale_event  <= undo ? NUM_PORTS'(1) << entry_port : '0;
      drop_event   <= (state == DISPATCH_DROP) ? NUM_PORTS'(1) << entry_port : '0;
      load_pending <= sum_read;
      for (int port = 0; port < NUM_PORTS; port++)
        if (landing[port]) remaining_loaded[port] <= 1'b1;
      if (take && decide_tie) tie_next <= !decide_port;
      if (undo) yield_valid <= 1'b1;
      else if (reserve) yield_valid <= 1'b0;

      case (state)
        DISPATCH_SWEEP: begin
          sweep_address <= sweep_address + 9'd1;
          if (sweep_address == 9'd511) state <= DISPATCH_IDLE;
        end
        DISPATCH_IDLE:     if (choose) state <= DISPATCH_DECIDE;
        DISPATCH_DECIDE:   state <= take ? DISPATCH_FETCH : DISPATCH_IDLE;
        DISPATCH_FETCH:    state <= entry_drop ? DISPATCH_DROP : DISPATCH_CHECK;
        DISPATCH_CHECK:    state <= DISPATCH_JUDGE;
        DISPATCH_JUDGE:    state <= stale ? DISPATCH_IDLE : DISPATCH_SEQUENCE;
        DISPATCH_SEQUENCE: if (seq_grant) state <= DISPATCH_RESULT;
        DISPATCH_RESULT:   state <= DISPATCH_OFFER;
        DISPATCH_OFFER: if (job_ready[entry_engine]) begin
          order <= order + 8'd1;
          state <= DISPATCH_IDLE;
        end
        DISPATCH_DROP:     state <= DISPATCH_IDLE;
        default: state <= DISPATCH_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sum_read) load_tick <= load_next;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (landing[port]) begin
        remaining[port]      <= (sum_tag == load_tick[8:7]) ? sum_data[port] : 17'(head_cycles[port]);
        remaining_tick[port] <= load_tick;
      end
    end

    if (undo) yield_port <= entry_port;

    if (take) begin
      entry_tick             <= head_entry[decide_port][51:20];
      entry_flow             <= head_entry[decide_port][8:1];
      entry_generation       <= head_entry[decide_port][0];
      entry_earlier          <= head_earlier[decide_port] || jump;
      entry_drop             <= decide_drop;
      entry_cycles           <= 9'(head_cycles[decide_port]);
      entry_port             <= decide_port;
      entry_buffer           <= decide_buffer;
      remaining[decide_port] <= (remaining[decide_port] > 17'(head_cycles[decide_port]))
                                ? remaining[decide_port] - 17'(head_cycles[decide_port]) : 17'd0;
    end

    if (jump && !take) entry_earlier <= 1'b1;
    if (reserve)       owner[decide_buffer] <= decide_port;

    if (state == DISPATCH_CHECK) begin
      built.buffer   <= $bits(built.buffer)'(entry_buffer % BUFFER_BITS'(ENGINE_BUFFERS));
      built.flow     <= entry_flow;
      built.order    <= order;
      built.first_mc <= entry_tick - 32'(packet_time);
      built.cfg      <= config_data;
    end
    if (state == DISPATCH_RESULT) built.seq <= seq_value;

  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : egress
    assign token_valid[port]    = state == DISPATCH_OFFER && job_ready[entry_engine] && entry_port == 1'(port);
    assign token[port].buffer   = $bits(token[port].buffer)'(entry_buffer);
    assign token[port].flow     = entry_flow;
    assign token[port].due_tick = entry_tick;
  end

  assign dropped_valid   = state == DISPATCH_DROP || undo;
  assign dropped_port    = entry_port;
  assign dropped_due     = entry_tick;
  assign dropped_cycles  = entry_cycles;
  assign dropped_current = !entry_earlier;

  assign token_push    = state == DISPATCH_OFFER && job_ready[entry_engine];
  assign token_port    = entry_port;
  assign token_flow    = entry_flow;
  assign token_due     = entry_tick;
  assign token_cycles  = entry_cycles;
  assign token_seq     = built.seq;
  assign token_earlier = entry_earlier;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : offer
    assign job_valid[engine] = state == DISPATCH_OFFER && entry_engine == ENGINE_BITS'(engine);
    assign job[engine]       = built;
  end

`ifndef SYNTHESIS
  // POOL CHECKS
  // The registered choice must never hand out what the pool no longer has.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (reserve) begin
      assert (!busy[decide_buffer])
        else $error("dispatcher: buffer %0d reserved while busy", decide_buffer);
      assert (engine_jobs[ENGINE_BITS'(decide_buffer / BUFFER_BITS'(ENGINE_BUFFERS))] < JOBS_BITS'(ENGINE_JOBS))
        else $error("dispatcher: buffer %0d reserved on an engine with %0d jobs in progress", decide_buffer,
                    engine_jobs[ENGINE_BITS'(decide_buffer / BUFFER_BITS'(ENGINE_BUFFERS))]);
      assert ($countones(busy & (decide_port ? owner : ~owner)) < PORT_QUOTA)
        else $error("dispatcher: port %0d reserved a buffer above its quota", decide_port);
      assert ($countones(in_progress & (decide_port ? owner : ~owner)) < PORT_JOBS)
        else $error("dispatcher: port %0d given a job above its PORT_JOBS", decide_port);
    end
  end
`endif

endmodule
