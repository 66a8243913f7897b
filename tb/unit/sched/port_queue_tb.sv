module port_queue_tb;

  localparam int PAYLOAD_BITS = 2;
  localparam int FLOW_LSB     = PAYLOAD_BITS;
  localparam int BYTES_LSB    = PAYLOAD_BITS + 8;
  localparam int TICK_LSB     = PAYLOAD_BITS + 19;
  localparam int CAPACITY     = 256;
  localparam int RANDOM_CYCLES = 220000;

  typedef logic [50+PAYLOAD_BITS:0] entry_t;
  typedef entry_t entry_list_t [$];

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       inserting = 1'b0;
  logic       insert_valid = 1'b0;
  entry_t     insert_entry = '0;
  logic       insert_ready;
  logic       head_valid;
  entry_t     head_entry;
  logic       head_settling;
  logic       head_update;
  logic       pop = 1'b0;
  logic       draining;
  logic [8:0] count;

  port_queue #(.PAYLOAD_BITS(PAYLOAD_BITS)) dut (.*);

  always #5 clk = ~clk;

  function automatic int bytes_of(entry_t entry);
    return int'(entry[BYTES_LSB +: 11]);
  endfunction

  function automatic int flow_of(entry_t entry);
    return int'(entry[FLOW_LSB +: 8]);
  endfunction

  function automatic logic [31:0] tick_of(entry_t entry);
    return entry[TICK_LSB +: 32];
  endfunction

  function automatic string text_of(entry_t entry);
    return $sformatf("{T %0d, bytes %0d, flow %0d, payload %0d}", tick_of(entry), bytes_of(entry),
                     flow_of(entry), entry[PAYLOAD_BITS-1:0]);
  endfunction

  // CHECK BOOKKEEPING
  localparam int ORDER         = 0;
  localparam int POP_TIMING    = 1;
  localparam int SETTLING      = 2;
  localparam int SETTLING_IDLE = 3;
  localparam int UPDATE        = 4;
  localparam int COUNT         = 5;
  localparam int READY_LOW     = 6;
  localparam int READY_HIGH    = 7;
  localparam int DRAIN         = 8;
  localparam int RESET_STATE   = 9;
  localparam int PROGRESS      = 10;
  localparam int STIMULUS      = 11;
  localparam int KINDS         = 12;

  function automatic string kind_text(int kind);
    case (kind)
      ORDER:         return "every head in reference order";
      POP_TIMING:    return "head low two cycles after a pop (one after a pop of the last entry) and valid in the third";
      SETTLING:      return "head_settling while a head is due";
      SETTLING_IDLE: return "head_settling low while no head is due";
      UPDATE:        return "head_update before every change not caused by a pop";
      COUNT:         return "count equal to the entries held";
      READY_LOW:     return "insert_ready low where the contract requires";
      READY_HIGH:    return "insert_ready high otherwise (from the second cycle after reset)";
      DRAIN:         return "drain within buckets + words + 4 cycles";
      RESET_STATE:   return "outputs cleared in reset";
      PROGRESS:      return "no stall";
      default:       return "stimulus inside the contract";
    endcase
  endfunction

  int passed = 0;
  int failed = 0;
  int errors [KINDS];
  int shown [KINDS];
  bit bad_model;

  function automatic void flag(int kind, string text);
    errors[kind]++;
    if (shown[kind] < 4) begin
      shown[kind]++;
      $display("cycle %0d: %s", cycle, text);
    end
  endfunction

  task automatic check(string name, bit condition);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic end_phase(string name);
    for (int kind = 0; kind < KINDS; kind++) begin
      check($sformatf("%s: %s (%0d errors)", name, kind_text(kind), errors[kind]), errors[kind] == 0);
      errors[kind] = 0;
      shown[kind]  = 0;
    end
    $display("phase %s done at cycle %0d", name, cycle);
  endtask

  // REFERENCE
  // The ready list is every closed batch in closing order, each sorted by
  // wire_bytes and then by insert order. A batch counts as linked once its
  // drain has ended.
  typedef struct {
    entry_t entry;
    int     batch;
  } ready_t;

  typedef struct {
    int     id;
    int     entries;
    int     buckets;
    int     words;
    longint start;
    bit     late;
  } batch_t;

  longint cycle = 0;
  ready_t expected [$];
  entry_t open_batch [$];
  batch_t closed [$];
  int     held = 0;
  int     batch_number = 0;
  int     linked_batch = 0;
  bit     batch_open = 1'b0;
  bit     closed_since_drain = 1'b0;
  longint last_accept = -10;
  longint last_pop = -10;
  longint last_full_pop = -10;
  bit     next_linked = 1'b0;
  longint last_reset = -10;
  bit     drain_active = 1'b0;
  bit     drain_claimed = 1'b0;
  longint drain_rise = 0;
  longint head_awaited = -1;
  bit     insert_taken = 1'b0;
  bit     previous_known = 1'b0;
  logic   previous_valid;
  entry_t previous_entry;
  logic   previous_update;
  int     wait_streak = 0;

  // statistics
  int     heads_compared = 0;
  int     pops_done = 0;
  int     inserts_done = 0;
  int     batches_drained = 0;
  int     empty_drains = 0;
  int     resets_done = 0;
  int     inserts_skipped = 0;
  int     full_cycles = 0;
  int     full_pops = 0;
  int     valid_and_settling = 0;
  int     inserting_in_drain = 0;
  int     pops_in_drain = 0;
  int     worst_drain = -1;
  int     worst_drain_buckets = 0;
  int     worst_drain_words = 0;
  int     worst_overhead = -1;
  int     worst_overhead_buckets = 0;
  int     worst_overhead_words = 0;
  int     worst_high = -1;
  int     least_slack = 1 << 30;
  int     least_slack_buckets = 0;
  int     least_slack_words = 0;
  int     worst_single = -1;
  int     worst_single_words = 0;
  int     start_latency_min = 1 << 30;
  int     start_latency_max = -(1 << 30);
  int     worst_head_after_drain = -1;
  int     heads_inside_drain = 0;

  function automatic bit goes_after(entry_t a, entry_t b);
    if (bytes_of(a) != bytes_of(b)) return bytes_of(a) > bytes_of(b);
    if (bad_model) return flow_of(a) < flow_of(b);
    return 1'b0;
  endfunction

  function automatic void close_batch();
    entry_t sorted [$];
    bit     bucket_used [2048];
    bit     word_used [64];
    batch_t record;
    batch_open = 1'b0;
    closed_since_drain = 1'b1;
    if (open_batch.size() == 0) return;

    sorted = open_batch;
    for (int i = 1; i < sorted.size(); i++) begin
      entry_t moving;
      int     j;
      moving = sorted[i];
      j = i - 1;
      while (j >= 0 && goes_after(sorted[j], moving)) begin
        sorted[j+1] = sorted[j];
        j--;
      end
      sorted[j+1] = moving;
    end

    record.id      = batch_number;
    record.entries = sorted.size();
    record.buckets = 0;
    record.words   = 0;
    foreach (bucket_used[i]) bucket_used[i] = 1'b0;
    foreach (word_used[i]) word_used[i] = 1'b0;
    foreach (sorted[i]) begin
      ready_t item;
      item.entry = sorted[i];
      item.batch = batch_number;
      expected.push_back(item);
      if (!bucket_used[bytes_of(sorted[i])]) record.buckets++;
      if (!word_used[bytes_of(sorted[i]) >> 5]) record.words++;
      bucket_used[bytes_of(sorted[i])] = 1'b1;
      word_used[bytes_of(sorted[i]) >> 5] = 1'b1;
    end
    // The drain may wait for the second cycle of the last insert.
    record.start = (last_accept + 2 > cycle) ? last_accept + 2 : cycle;
    record.late  = 1'b0;
    closed.push_back(record);
    open_batch.delete();
  endfunction

  function automatic void finish_drain();
    int measured;
    int high;
    int bound;
    measured = int'(cycle - closed[0].start);
    high     = int'(cycle - drain_rise);
    bound    = closed[0].buckets + closed[0].words + 4;
    if (measured > bound && !closed[0].late)
      flag(DRAIN, $sformatf("drain of batch %0d (%0d entries, %0d buckets, %0d words) ended %0d cycles after inserting fell, bound %0d",
                            closed[0].id, closed[0].entries, closed[0].buckets, closed[0].words, measured, bound));
    if (measured > worst_drain || (measured == worst_drain && bound > worst_drain_buckets + worst_drain_words + 4)) begin
      worst_drain         = measured;
      worst_drain_buckets = closed[0].buckets;
      worst_drain_words   = closed[0].words;
    end
    if (measured - closed[0].buckets - closed[0].words > worst_overhead) begin
      worst_overhead         = measured - closed[0].buckets - closed[0].words;
      worst_overhead_buckets = closed[0].buckets;
      worst_overhead_words   = closed[0].words;
    end
    if (high > worst_high) worst_high = high;
    if (bound - measured < least_slack) begin
      least_slack         = bound - measured;
      least_slack_buckets = closed[0].buckets;
      least_slack_words   = closed[0].words;
    end
    if (closed[0].buckets == closed[0].words && measured > worst_single) begin
      worst_single       = measured;
      worst_single_words = closed[0].words;
    end
    linked_batch = closed[0].id;
    closed.pop_front();
    batches_drained++;
    if (!head_valid && expected.size() != 0) head_awaited = cycle;
  endfunction

  function automatic void clear_reference();
    expected.delete();
    open_batch.delete();
    closed.delete();
    held               = 0;
    batch_open         = 1'b0;
    closed_since_drain = 1'b0;
    linked_batch       = batch_number;
    last_accept        = -10;
    last_pop           = -10;
    last_full_pop      = -10;
    next_linked        = 1'b0;
    drain_active       = 1'b0;
    previous_known     = 1'b0;
    head_awaited       = -1;
    wait_streak        = 0;
  endfunction

  // MONITOR
  // Every output is judged as it stands in the cycle that ends at this edge.
  function automatic void monitor_cycle();
    bit accepted;
    int held_before;
    bit fresh;
    accepted    = insert_valid && insert_ready;
    held_before = held;

    // batch boundaries
    if (inserting && !batch_open) begin
      batch_open = 1'b1;
      batch_number++;
      open_batch.delete();
    end else if (!inserting && batch_open) begin
      close_batch();
    end

    // drain
    if (draining && !drain_active) begin
      drain_active  = 1'b1;
      drain_rise    = cycle;
      drain_claimed = closed.size() != 0;
      if (!drain_claimed && !closed_since_drain)
        flag(DRAIN, "draining rose with no batch closed since the last drain");
      if (drain_claimed) begin
        if (int'(cycle - closed[0].start) < start_latency_min) start_latency_min = int'(cycle - closed[0].start);
        if (int'(cycle - closed[0].start) > start_latency_max) start_latency_max = int'(cycle - closed[0].start);
      end
      closed_since_drain = 1'b0;
    end else if (!draining && drain_active) begin
      drain_active = 1'b0;
      if (drain_claimed) finish_drain();
      else begin
        empty_drains++;
        if (cycle - drain_rise > 4)
          flag(DRAIN, $sformatf("drain with no entries lasted %0d cycles", cycle - drain_rise));
      end
    end
    if (closed.size() != 0 && !closed[0].late
        && cycle - closed[0].start >= closed[0].buckets + closed[0].words + 4) begin
      closed[0].late = 1'b1;
      flag(DRAIN, $sformatf("drain of batch %0d (%0d entries, %0d buckets, %0d words) not ended %0d cycles after inserting fell",
                            closed[0].id, closed[0].entries, closed[0].buckets, closed[0].words,
                            cycle - closed[0].start));
    end

    // count
    if (count != 9'(held))
      flag(COUNT, $sformatf("count %0d with %0d entries held", count, held));

    // insert ready
    if (insert_ready) begin
      if (!inserting)                  flag(READY_LOW, "insert_ready high while inserting is low");
      else if (draining)               flag(READY_LOW, "insert_ready high while draining");
      else if (held >= CAPACITY)       flag(READY_LOW, "insert_ready high with 256 entries held");
      else if (last_accept == cycle-1) flag(READY_LOW, "insert_ready high in the cycle after an insert");
      else if (closed.size() != 0)     flag(READY_LOW, $sformatf("insert_ready high while batch %0d waits for its drain", closed[0].id));
    end else if (inserting && !draining && held < CAPACITY && last_accept != cycle - 1
                 && closed.size() == 0 && cycle - last_full_pop > 2 && cycle - last_reset > 1) begin
      flag(READY_HIGH, $sformatf("insert_ready low with inserting high, no drain, %0d entries held", held));
    end
    if (inserting && held >= CAPACITY) full_cycles++;
    if (inserting && draining) inserting_in_drain++;

    // accepted insert
    if (accepted) begin
      if (open_batch.size() != 0) begin
        if (tick_of(insert_entry) != tick_of(open_batch[0]))
          flag(STIMULUS, "insert with a due tick other than its batch's");
        if (flow_of(insert_entry) <= flow_of(open_batch[$]))
          flag(STIMULUS, "insert out of flow order");
      end
      if (batch_open) open_batch.push_back(insert_entry);
      held++;
      inserts_done++;
      last_accept  = cycle;
      insert_taken = 1'b1;
    end

    // head against the reference
    fresh = !(previous_known && previous_valid && previous_entry == head_entry && last_pop != cycle - 1);
    if (head_valid && (fresh || pop)) begin
      heads_compared++;
      if (expected.size() == 0)
        flag(ORDER, $sformatf("head %s valid while no entry is due", text_of(head_entry)));
      else if (head_entry != expected[0].entry)
        flag(ORDER, $sformatf("head %s, reference %s (batch %0d, %0d due)", text_of(head_entry),
                              text_of(expected[0].entry), expected[0].batch, expected.size()));
    end
    if (head_valid && head_settling) valid_and_settling++;
    if (head_valid && head_awaited >= 0) begin
      if (int'(cycle - head_awaited) > worst_head_after_drain) worst_head_after_drain = int'(cycle - head_awaited);
      head_awaited = -1;
    end
    if (head_valid && fresh && draining) heads_inside_drain++;

    // head timing after a pop
    // A pop of the list's last entry in the cycle a bucket is linked gives
    // the new head in the second cycle.
    if (cycle - last_pop == 1 || (cycle - last_pop == 2 && next_linked)) begin
      if (head_valid) flag(POP_TIMING, $sformatf("head valid %0d cycles after the pop in cycle %0d", cycle - last_pop, last_pop));
    end else if (cycle - last_pop == 3 && next_linked && !head_valid) begin
      flag(POP_TIMING, $sformatf("no head in the third cycle after the pop in cycle %0d", last_pop));
    end

    // settling, due from the fall of inserting even while the last insert
    // still writes
    if (!head_valid && expected.size() != 0 && !head_settling)
      flag(SETTLING, $sformatf("head neither valid nor settling with %0d entries due (batch %0d first, batch %0d linked)",
                               expected.size(), expected[0].batch, linked_batch));
    if (head_settling && expected.size() == 0 && !draining && cycle - last_pop > 2)
      flag(SETTLING_IDLE, "head_settling high with nothing due and no drain");

    // head_update, judged outside the two cycles of a pop and its reload
    if (previous_known && !(cycle - 1 - last_pop >= 0 && cycle - 1 - last_pop <= 2)) begin
      bit changed;
      bit moved;
      changed = head_valid != previous_valid || (head_valid && head_entry != previous_entry);
      moved   = changed || head_entry != previous_entry;
      if (changed && !previous_update)
        flag(UPDATE, $sformatf("head changed (valid %b to %b) without head_update in the cycle before", previous_valid, head_valid));
      if (previous_update && !moved)
        flag(UPDATE, "head_update high and the head did not change");
    end
    previous_known  = 1'b1;
    previous_valid  = head_valid;
    previous_entry  = head_entry;
    previous_update = head_update;

    // stall
    if (!head_valid && expected.size() != 0) wait_streak++;
    else wait_streak = 0;
    if (wait_streak == 1000) flag(PROGRESS, "no head for 1000 cycles with entries due");

    // pop
    if (pop) begin
      if (!head_valid || head_settling) flag(STIMULUS, "pop without a settled head");
      if (expected.size() != 0) void'(expected.pop_front());
      held--;
      pops_done++;
      if (draining) pops_in_drain++;
      if (held_before >= CAPACITY - 1) begin
        last_full_pop = cycle;
        full_pops++;
      end
      last_pop    = cycle;
      next_linked = expected.size() != 0 && expected[0].batch <= linked_batch;
    end
  endfunction

  always @(posedge clk) begin
    insert_taken = 1'b0;
    if (!rst_n) begin
      if (insert_ready || head_valid || head_settling || head_update || draining || count != 0)
        flag(RESET_STATE, $sformatf("in reset: insert_ready %b head_valid %b head_settling %b head_update %b draining %b count %0d",
                                    insert_ready, head_valid, head_settling, head_update, draining, count));
      clear_reference();
      last_reset = cycle;
    end else begin
      monitor_cycle();
    end
    cycle++;
  end

  // POP DRIVER
  // Decides a little after the falling edge, so that it sees the outputs
  // after this cycle's other inputs have been driven.
  int     pop_percent = 0;
  longint pop_from = 0;

  always @(negedge clk) begin
    #1;
    pop = 1'b0;
    if (rst_n && head_valid && !head_settling && cycle >= pop_from && $urandom_range(99) < pop_percent)
      pop = 1'b1;
  end

  // RESET POINTS
  localparam int RESET_NONE   = 0;
  localparam int RESET_INSERT = 1;   // in the second cycle of an insert
  localparam int RESET_DRAIN  = 2;   // a set number of cycles into a drain
  localparam int RESET_LOAD   = 3;   // while the head reloads after a pop
  localparam int RESET_FULL   = 4;   // with 256 entries held

  int reset_point = RESET_NONE;
  int reset_after = 0;
  int reset_length = 3;
  bit reset_keep_inserting = 1'b0;
  bit reset_early = 1'b0;
  int reset_fired = 0;

  function automatic bit reset_due(int inserted);
    case (reset_point)
      RESET_INSERT: return insert_taken && inserted >= reset_after;
      RESET_DRAIN:  return drain_active && cycle - drain_rise == longint'(reset_after);
      RESET_LOAD:   return cycle - last_pop == 1 && pops_done >= reset_after;
      RESET_FULL:   return held >= CAPACITY;
      default:      return 1'b0;
    endcase
  endfunction

  // Called at a falling edge. The reset asserts inside this cycle, or early
  // in the next one, and is released at a falling edge.
  task automatic apply_reset();
    if (reset_early) @(posedge clk);
    #1;
    if ($urandom_range(1)) #2;
    rst_n = 1'b0;
    inserting    = reset_keep_inserting;
    insert_valid = reset_keep_inserting;
    insert_entry = entry_t'({$urandom, $urandom});
    repeat (reset_length) @(posedge clk);
    @(negedge clk);
    rst_n        = 1'b1;
    insert_valid = 1'b0;
    reset_point  = RESET_NONE;
    reset_fired++;
    resets_done++;
  endtask

  // INSERT DRIVER
  // Starts and ends at a falling edge. A flow that finds the queue full is
  // skipped, as the calendar does, unless pops can free an entry.
  function automatic int pick_gap(int gap_max);
    if (gap_max == 0 || $urandom_range(2) == 0) return 0;
    return $urandom_range(gap_max);
  endfunction

  task automatic run_batch(entry_list_t entries, int gap_max, int hold_after, int low_cycles, int pop_delay = -1);
    int index = 0;
    int gap;
    int waited = 0;
    if (entries.size() == 0 && hold_after == 0) hold_after = 1;
    if (hold_after == 0 && low_cycles < 2) low_cycles = 2;
    inserting = 1'b1;
    gap = pick_gap(gap_max);
    while (index < entries.size()) begin
      if (!insert_valid) begin
        if (gap > 0) gap--;
        else if (held >= CAPACITY && (pop_percent == 0 || expected.size() == 0)) begin
          index++;
          inserts_skipped++;
          continue;
        end else begin
          insert_valid = 1'b1;
          insert_entry = entries[index];
          waited = 0;
        end
      end
      if (!insert_valid) insert_entry = entry_t'({$urandom, $urandom});
      @(negedge clk);
      if (insert_valid && !insert_taken) waited++;
      if (insert_valid && insert_taken) begin
        insert_valid = 1'b0;
        index++;
        gap = pick_gap(gap_max);
      end else if (insert_valid && waited > 2000) begin
        flag(PROGRESS, "insert not taken for 2000 cycles");
        insert_valid = 1'b0;
        index++;
      end
      // With inserting held through the reset, the rest of the batch
      // follows from the first cycle after the release.
      if (reset_due(index)) begin
        apply_reset();
        if (!reset_keep_inserting) return;
      end
    end
    insert_valid = 1'b0;
    insert_entry = entry_t'({$urandom, $urandom});
    repeat (hold_after) begin
      @(negedge clk);
      if (reset_due(index)) begin
        apply_reset();
        return;
      end
    end
    inserting = 1'b0;
    if (pop_delay >= 0) begin
      pop_from    = cycle + pop_delay;
      pop_percent = 100;
    end
    repeat (low_cycles) begin
      @(negedge clk);
      if (reset_due(index)) begin
        apply_reset();
        return;
      end
    end
  endtask

  // Wait for every closed batch to drain.
  task automatic settle();
    int waited = 0;
    while ((closed.size() != 0 || drain_active || draining) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000) flag(PROGRESS, "drain still running after 2000 cycles");
  endtask

  // Pop until nothing is held.
  task automatic flush();
    int waited = 0;
    settle();
    if (pop_from > cycle + 100) pop_from = cycle;
    pop_percent = 100;
    while ((held != 0 || expected.size() != 0 || head_valid) && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 4000) flag(PROGRESS, $sformatf("flush left %0d entries held", held));
    pop_percent = 0;
    repeat (4) @(negedge clk);
  endtask

  // STIMULUS
  localparam int SIZE_WIDE     = 0;   // any 11-bit value
  localparam int SIZE_FEW      = 1;   // a handful of P x C frame sizes
  localparam int SIZE_SPREAD   = 2;   // one bucket in each of up to 64 map words
  localparam int SIZE_SAME     = 3;
  localparam int SIZE_DISTINCT = 4;   // every entry its own bucket
  localparam int SIZE_EDGE     = 5;   // ends of the range and of map words
  localparam int SIZE_MODES    = 6;

  int     realistic [$];
  int     edge_sizes [$] = '{0, 1, 30, 31, 32, 33, 63, 64, 65, 1023, 1024, 1025, 2015, 2016, 2017, 2046, 2047};
  logic [31:0] tick = 32'd1000;

  function automatic entry_list_t make_batch(int size, int mode, logic [31:0] due_tick);
    entry_list_t entries;
    int  flows [256];
    bit  taken [256];
    int  sizes [$];
    int  pool [2048];
    int  words [64];
    int  kinds;
    int  chosen;

    // flows, ascending
    foreach (flows[i]) flows[i] = i;
    for (int i = 0; i < 256; i++) begin
      int j;
      int swap;
      j = $urandom_range(255, i);
      swap = flows[i];
      flows[i] = flows[j];
      flows[j] = swap;
    end
    foreach (taken[i]) taken[i] = 1'b0;
    for (int i = 0; i < size; i++) taken[flows[i]] = 1'b1;

    // sizes
    case (mode)
      SIZE_FEW: begin
        kinds = $urandom_range(2, 6);
        repeat (kinds) sizes.push_back(realistic[$urandom_range(realistic.size() - 1)]);
      end
      SIZE_SPREAD: begin
        foreach (words[i]) words[i] = i;
        for (int i = 0; i < 64; i++) begin
          int j;
          int swap;
          j = $urandom_range(63, i);
          swap = words[i];
          words[i] = words[j];
          words[j] = swap;
        end
        kinds = (size < 64) ? ((size == 0) ? 1 : size) : 64;
        if ($urandom_range(3) == 0) kinds = $urandom_range(kinds, 1);
        for (int i = 0; i < kinds; i++) sizes.push_back(words[i] * 32 + $urandom_range(31));
      end
      SIZE_SAME: sizes.push_back($urandom_range(2047));
      SIZE_DISTINCT: begin
        foreach (pool[i]) pool[i] = i;
        for (int i = 0; i < size; i++) begin
          int j;
          int swap;
          j = $urandom_range(2047, i);
          swap = pool[i];
          pool[i] = pool[j];
          pool[j] = swap;
          sizes.push_back(pool[i]);
        end
      end
      SIZE_EDGE: sizes = edge_sizes;
      default: ;
    endcase

    chosen = 0;
    for (int flow = 0; flow < 256; flow++) begin
      if (taken[flow]) begin
        entry_t entry;
        int     bytes;
        case (mode)
          SIZE_WIDE:                  bytes = $urandom_range(2047);
          SIZE_SPREAD, SIZE_DISTINCT: bytes = sizes[chosen % sizes.size()];
          default:                    bytes = sizes[$urandom_range(sizes.size() - 1)];
        endcase
        entry = '0;
        entry[TICK_LSB +: 32]      = due_tick;
        entry[BYTES_LSB +: 11]     = 11'(bytes);
        entry[FLOW_LSB +: 8]       = 8'(flow);
        entry[PAYLOAD_BITS-1:0]    = PAYLOAD_BITS'($urandom);
        entries.push_back(entry);
        chosen++;
      end
    end

    // Spread batches cycle through their buckets in a random order, so a
    // bucket's entries are not adjacent in flow order.
    if (mode == SIZE_SPREAD && entries.size() > sizes.size()) begin
      for (int i = 0; i < entries.size(); i++)
        entries[i][BYTES_LSB +: 11] = 11'(sizes[$urandom_range(sizes.size() - 1)]);
      for (int i = 0; i < sizes.size(); i++)
        entries[$urandom_range(entries.size() - 1)][BYTES_LSB +: 11] = 11'(sizes[i]);
    end
    return entries;
  endfunction

  function automatic int random_size();
    case ($urandom_range(19))
      0:          return 0;
      1:          return 1;
      2:          return 255;
      3:          return 256;
      4, 5, 6, 7: return $urandom_range(2, 8);
      8, 9, 10, 11, 12, 13: return $urandom_range(9, 64);
      14, 15, 16: return $urandom_range(65, 160);
      default:    return $urandom_range(161, 256);
    endcase
  endfunction

  function automatic logic [31:0] next_tick();
    case ($urandom_range(19))
      0:       tick = $urandom;
      1:       tick = tick - 32'($urandom_range(1, 200));
      2:       tick = 32'hFFFF_FFFF - 32'($urandom_range(2));
      default: tick = tick + 32'd1;
    endcase
    return tick;
  endfunction

  // PHASES
  task automatic phase_single();
    entry_list_t batch;
    run_batch(make_batch(1, SIZE_WIDE, next_tick()), 0, 1, 20);
    run_batch(make_batch(0, SIZE_WIDE, next_tick()), 0, 3, 20);
    run_batch(make_batch(1, SIZE_EDGE, next_tick()), 0, 0, 20);
    flush();
    for (int i = 0; i < 40; i++) begin
      pop_percent = $urandom_range(100);
      run_batch(make_batch($urandom_range(1), SIZE_WIDE, next_tick()), 0, $urandom_range(3),
                $urandom_range(1, 30));
    end
    flush();
    // both ends of the range in one batch, in falling order of flow
    batch = make_batch(2, SIZE_WIDE, next_tick());
    batch[0][BYTES_LSB +: 11] = 11'd2047;
    batch[1][BYTES_LSB +: 11] = 11'd0;
    run_batch(batch, 0, 1, 20);
    flush();
    end_phase("single entries and empty batches");
  endtask

  task automatic phase_large();
    int modes [6] = '{SIZE_SAME, SIZE_DISTINCT, SIZE_SPREAD, SIZE_FEW, SIZE_WIDE, SIZE_EDGE};
    foreach (modes[m]) begin
      for (int size = 255; size <= 256; size++) begin
        pop_percent = 0;
        run_batch(make_batch(size, modes[m], next_tick()), (m % 2 == 0) ? 0 : 3, m % 3, 30);
        settle();
        // the queue is full after a batch of 256, and a flow is offered
        run_batch(make_batch(4, SIZE_WIDE, next_tick()), 0, 8, 20);
        flush();
        // again with pops during the drain
        pop_percent = 30;
        pop_from = 0;
        run_batch(make_batch(size, modes[m], next_tick()), 0, 1, 400);
        flush();
      end
    end
    end_phase("batches of 255 and 256");
  endtask

  task automatic phase_words();
    int sizes [12] = '{1, 2, 3, 5, 8, 13, 21, 32, 34, 55, 63, 64};
    foreach (sizes[i]) begin
      for (int pass = 0; pass < 3; pass++) begin
        pop_percent = (pass == 2) ? 100 : 0;
        pop_from = 0;
        run_batch(make_batch(sizes[i], SIZE_SPREAD, next_tick()), 0, pass, 150);
        flush();
      end
    end
    // four buckets in every map word
    for (int pass = 0; pass < 2; pass++) begin
      entry_list_t batch;
      int          lengths [256];
      batch = make_batch(256, SIZE_DISTINCT, next_tick());
      foreach (lengths[i]) lengths[i] = (i / 4) * 32 + (i % 4) * 8 + $urandom_range(7);
      lengths.shuffle();
      foreach (batch[i]) batch[i][BYTES_LSB +: 11] = 11'(lengths[i]);
      run_batch(batch, 0, 1, 400);
      flush();
    end

    // every map word with one bucket, and 256 buckets over every word
    for (int pass = 0; pass < 8; pass++) begin
      run_batch(make_batch(pass < 4 ? 256 : 64, pass < 4 ? SIZE_DISTINCT : SIZE_SPREAD, next_tick()), 0, 1, 400);
      flush();
    end
    end_phase("buckets spread over map words");
  endtask

  task automatic phase_mixed(string name, int mode, int ticks);
    for (int i = 0; i < ticks; i++) begin
      pop_percent = $urandom_range(4) * 25;
      pop_from = 0;
      run_batch(make_batch(random_size(), mode, next_tick()), $urandom_range(4), $urandom_range(3),
                $urandom_range(1, 300));
      if ($urandom_range(5) == 0) flush();
    end
    flush();
    end_phase(name);
  endtask

  // A pop of the list's last entry is swept across the drain, so that it
  // meets the cycle in which each bucket is linked.
  task automatic phase_sweep();
    int shapes [4] = '{SIZE_SPREAD, SIZE_SPREAD, SIZE_FEW, SIZE_SAME};
    int sizes [4]  = '{8, 24, 12, 6};
    int points = 0;
    foreach (shapes[s]) begin
      for (int ahead = 1; ahead <= 2; ahead++) begin
        for (int delay = 0; delay <= 2 * sizes[s] + 8; delay++) begin
          entry_list_t batch;
          pop_percent = 0;
          run_batch(make_batch(ahead, SIZE_WIDE, next_tick()), 0, 1, 2);
          settle();
          repeat (4) @(negedge clk);
          batch = make_batch(sizes[s], shapes[s], next_tick());
          run_batch(batch, 0, 1, 2, delay);
          flush();
          points++;
        end
      end
    end
    $display("pop sweep: %0d points", points);
    end_phase("pop of the last entry across the drain");
  endtask

  task automatic phase_leftovers();
    // several batches held, then more behind them
    pop_percent = 0;
    for (int i = 0; i < 5; i++)
      run_batch(make_batch($urandom_range(30, 50), $urandom_range(SIZE_MODES - 1), next_tick()), 1, 1, 20);
    for (int i = 0; i < 10; i++) begin
      pop_percent = $urandom_range(10, 60);
      pop_from = 0;
      run_batch(make_batch($urandom_range(20, 80), SIZE_FEW, next_tick()), 2, 1, $urandom_range(20, 200));
    end
    flush();

    // full queue: a batch that waits for pops at 255 and 256 entries
    for (int pass = 0; pass < 6; pass++) begin
      pop_percent = 0;
      run_batch(make_batch(200, SIZE_FEW, next_tick()), 0, 1, 20);
      pop_percent = (pass < 3) ? 3 : 100;
      pop_from = cycle + 40;
      run_batch(make_batch(256, pass % 2 ? SIZE_WIDE : SIZE_FEW, next_tick()), 0, 1, 50);
      flush();
    end
    end_phase("leftovers of earlier batches and a full queue");
  endtask

  task automatic phase_backwards();
    logic [31:0] ticks [6] = '{32'd5000, 32'd4999, 32'd100, 32'hFFFF_FFFF, 32'd0, 32'd7};
    pop_percent = 0;
    foreach (ticks[i]) run_batch(make_batch($urandom_range(5, 40), SIZE_FEW, ticks[i]), 0, 1, 10);
    flush();
    end_phase("batch order kept across ticks that step back");
  endtask

  // The next batch's inserting rises while the drain still runs.
  task automatic phase_overlap();
    for (int i = 0; i < 30; i++) begin
      pop_percent = (i % 3) * 40;
      pop_from = 0;
      run_batch(make_batch($urandom_range(100, 256), i % 2 ? SIZE_DISTINCT : SIZE_SPREAD, next_tick()), 0,
                $urandom_range(1, 3), 1);
      if (i % 4 == 0) run_batch(make_batch(0, SIZE_WIDE, next_tick()), 0, 1, 1);
      run_batch(make_batch($urandom_range(1, 20), SIZE_FEW, next_tick()), 0, 0, 2);
    end
    flush();
    end_phase("inserting raised while a drain runs");
  endtask

  task automatic arm_reset(int point, int after, bit keep, bit early);
    reset_point          = point;
    reset_after          = after;
    reset_keep_inserting = keep;
    reset_early          = early;
    reset_length         = $urandom_range(1, 4);
  endtask

  task automatic phase_reset();
    int fired;
    for (int pass = 0; pass < 16; pass++) begin
      bit keep;
      bit early;
      keep  = pass[0];
      early = pass[1];
      fired = reset_fired;

      // in mid-drain, with entries ahead and the list empty
      pop_percent = 0;
      if (pass[2]) run_batch(make_batch(10, SIZE_FEW, next_tick()), 0, 1, 10);
      arm_reset(RESET_DRAIN, $urandom_range(1, 100), keep, early);
      run_batch(make_batch(120, SIZE_DISTINCT, next_tick()), 0, 1, 200);
      // an insert in the first cycle after the release, into stale buckets
      run_batch(make_batch(60, SIZE_SPREAD, next_tick()), 0, 1, 20);
      flush();

      // in mid-load, after a pop
      pop_percent = 0;
      run_batch(make_batch(40, SIZE_FEW, next_tick()), 0, 1, 10);
      settle();
      arm_reset(RESET_LOAD, pops_done + $urandom_range(1, 10), keep, early);
      pop_percent = 100;
      pop_from = 0;
      run_batch(make_batch(30, SIZE_FEW, next_tick()), 0, 1, 100);
      run_batch(make_batch(30, SIZE_FEW, next_tick()), 0, 1, 10);
      flush();

      // in the second cycle of an insert
      arm_reset(RESET_INSERT, $urandom_range(1, 50), keep, early);
      pop_percent = pass[2] ? 50 : 0;
      run_batch(make_batch(60, SIZE_WIDE, next_tick()), 0, 1, 10);
      run_batch(make_batch(60, SIZE_WIDE, next_tick()), 0, 1, 10);
      flush();

      // with the queue full
      pop_percent = 0;
      arm_reset(RESET_FULL, 0, keep, early);
      run_batch(make_batch(256, SIZE_DISTINCT, next_tick()), 0, 1, 30);
      run_batch(make_batch(100, SIZE_DISTINCT, next_tick()), 0, 1, 10);
      flush();

      if (reset_fired - fired != 4) flag(STIMULUS, $sformatf("%0d of 4 resets fired", reset_fired - fired));
    end
    end_phase("reset in mid-drain, mid-load, mid-insert and full, then traffic");
  endtask

  task automatic phase_random();
    longint stop;
    int     overload = 0;
    stop = cycle + RANDOM_CYCLES;
    while (cycle < stop) begin
      int size;
      int mode;
      if (overload > 0) overload--;
      else if ($urandom_range(15) == 0) overload = $urandom_range(2, 8);
      pop_percent = overload > 0 ? 0 : $urandom_range(4) * 25;
      pop_from = 0;
      if (reset_point == RESET_NONE && $urandom_range(40) == 0)
        arm_reset($urandom_range(RESET_INSERT, RESET_LOAD), $urandom_range(1, 30), $urandom_range(1), $urandom_range(1));
      if (reset_point == RESET_LOAD) reset_after = pops_done + $urandom_range(1, 10);
      size = random_size();
      mode = $urandom_range(SIZE_MODES - 1);
      run_batch(make_batch(size, mode, next_tick()), $urandom_range(3) == 0 ? $urandom_range(8) : 0,
                $urandom_range(3), $urandom_range(4) == 0 ? $urandom_range(1, 4) : $urandom_range(5, 500),
                $urandom_range(6) == 0 ? $urandom_range(60) : -1);
    end
    reset_point = RESET_NONE;
    flush();
    end_phase("random run");
  endtask

  // RUN
  initial begin
    int p_values [13] = '{6, 8, 10, 12, 15, 16, 20, 24, 25, 30, 32, 40, 48};
    bad_model = $test$plusargs("bad_model");
    foreach (p_values[p])
      for (int channels = 1; channels <= 8; channels++) realistic.push_back(3 * p_values[p] * channels + 78);
    foreach (errors[i]) begin
      errors[i] = 0;
      shown[i]  = 0;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    phase_single();
    phase_large();
    phase_words();
    phase_mixed("few frame sizes with gaps", SIZE_FEW, 60);
    phase_mixed("whole 11-bit range", SIZE_WIDE, 60);
    phase_sweep();
    phase_leftovers();
    phase_backwards();
    phase_overlap();
    phase_reset();
    phase_random();

    $display("%0d inserts, %0d skipped at a full queue, %0d pops, %0d heads compared, %0d batches drained, %0d resets",
             inserts_done, inserts_skipped, pops_done, heads_compared, batches_drained, resets_done);
    $display("%0d cycles full while inserting, %0d pops at 255 or 256 entries, %0d drains without entries, %0d cycles head valid and settling",
             full_cycles, full_pops, empty_drains, valid_and_settling);
    $display("%0d cycles inserting during a drain, %0d pops during a drain", inserting_in_drain, pops_in_drain);
    $display("worst drain %0d cycles from inserting low to draining low (%0d buckets, %0d words, bound %0d)",
             worst_drain, worst_drain_buckets, worst_drain_words, worst_drain_buckets + worst_drain_words + 4);
    $display("largest overhead over buckets + words %0d cycles (%0d buckets, %0d words), longest draining %0d cycles",
             worst_overhead, worst_overhead_buckets, worst_overhead_words, worst_high);
    $display("least slack to the bound %0d cycles (%0d buckets, %0d words), worst drain with one bucket in every word %0d cycles (%0d words, bound %0d)",
             least_slack, least_slack_buckets, least_slack_words, worst_single, worst_single_words, 2 * worst_single_words + 4);
    $display("draining rose %0d to %0d cycles after inserting fell, head %0d cycles after draining fell at most, %0d heads appeared inside a drain",
             start_latency_min, start_latency_max, worst_head_after_drain, heads_inside_drain);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "port_queue_tb failed");
    $finish;
  end

  // A run that hangs still ends with its summary line.
  initial begin
    #(10 * 64'd3_000_000);
    $display("FAIL watchdog at cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "port_queue_tb hung");
  end

endmodule
