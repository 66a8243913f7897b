// Deadline queue of one egress port: wire-length buckets for the tick being inserted, chained into a ready list.
module port_queue #(
  parameter int PAYLOAD_BITS = 2                      // low entry bits that are carried but not ordered
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // INSERTS
  input  logic                        inserting,
  input  logic                        insert_valid,
  input  logic [50+PAYLOAD_BITS:0]    insert_entry,  // {due_tick[31:0], wire_bytes[10:0], flow[7:0], payload}
  output logic                        insert_ready,

  // HEAD
  output logic                        head_valid,
  output logic [50+PAYLOAD_BITS:0]    head_entry,
  output logic                        head_settling,
  output logic                        head_update,
  input  logic                        pop,

  output logic                        draining,
  output logic [8:0]                  count
);

  localparam int ENTRY_BITS = 51 + PAYLOAD_BITS;
  localparam int LENGTH_LSB = PAYLOAD_BITS + 8;

  // FREE INDICES
  // Indices 0 to 255 are handed out once from a counter, then come back
  // through a FIFO of popped indices with a one-entry prefetch.
  logic [8:0] fresh;
  logic [8:0] free_write_pointer;
  logic [8:0] free_read_pointer;
  logic       free_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       free_spare;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] free_index;
  logic       alloc_available;
  logic [7:0] alloc_index;
  logic       fetch_issue;

  assign fetch_issue = !free_valid && free_read_pointer != free_write_pointer;

  assign alloc_available = free_valid || !fresh[8];
  assign alloc_index     = free_valid ? free_index : fresh[7:0];

  // INSERT STAGES
  logic                  insert_accept;
  logic                  insert_second;
  logic [ENTRY_BITS-1:0] insert_hold;
  logic [7:0]            insert_index;
  logic [10:0]           insert_length;
  logic [10:0]           hold_length;
  logic                  inserting_previous;
  logic                  closing;
  logic                  drain_start;
  logic                  batch_held;
  logic                  running;

  assign insert_length = insert_entry[LENGTH_LSB +: 11];
  assign hold_length   = insert_hold[LENGTH_LSB +: 11];
  assign insert_ready  = running && inserting && !insert_second && !closing && !draining && !count[8] && alloc_available;
  assign insert_accept = insert_valid && insert_ready;

  // BUCKET MAP
  logic [63:0] summary;
  logic        map_read;
  logic [5:0]  map_read_word;
  logic        map_write;
  logic [5:0]  map_write_word;
  logic [31:0] map_write_bits;
  logic [31:0] map_bits;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  map_spare;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        bucket_occupied;

  assign bucket_occupied = summary[hold_length[10:5]] && map_bits[hold_length[4:0]];

  // DRAIN
  // The map word just read stays in the memory's output register until the
  // next read, so it serves as the prefetch of the next word.
  logic [5:0]  lowest_word;
  logic        fetch;
  logic        prefetch_valid;
  logic [5:0]  prefetch_word;
  logic [31:0] current_bits;
  logic [5:0]  current_word;
  logic [4:0]  lowest_bit;
  logic        emit;
  logic [31:0] remaining_bits;
  logic        take;
  logic        link_valid;
  logic [10:0] emit_length;

  // Both encoders pick the lowest non-empty group of eight bits and the
  // lowest bit in every group side by side, to keep them a few LUTs deep.
  function automatic logic [2:0] lowest_of_8(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int position = 7; position >= 0; position--)
      if (bits[position]) index = 3'(position);
    return index;
  endfunction

  function automatic logic [5:0] lowest_of_64(input logic [63:0] bits);
    logic [7:0]      any;
    logic [7:0][2:0] low_in_group;
    logic [2:0]      group;
    for (int index = 0; index < 8; index++) begin
      any[index]    = |bits[8*index +: 8];
      low_in_group[index] = lowest_of_8(bits[8*index +: 8]);
    end
    group = lowest_of_8(any);
    return {group, low_in_group[group]};
  endfunction

  function automatic logic [4:0] lowest_of_32(input logic [31:0] bits);
    logic [3:0]      any;
    logic [3:0][2:0] low_in_group;
    logic [1:0]      group;
    for (int index = 0; index < 4; index++) begin
      any[index]    = |bits[8*index +: 8];
      low_in_group[index] = lowest_of_8(bits[8*index +: 8]);
    end
    group = 2'(lowest_of_8({4'b0, any}));
    return {group, low_in_group[group]};
  endfunction

  assign lowest_word = lowest_of_64(summary);
  assign lowest_bit  = lowest_of_32(current_bits);

  assign emit           = current_bits != 0;
  assign remaining_bits = current_bits & (current_bits - 32'd1);
  assign take           = prefetch_valid && remaining_bits == 0;
  assign fetch          = draining && summary != 0 && (!prefetch_valid || take);
  assign emit_length    = {current_word, lowest_bit};
  assign batch_held     = summary != 0 || insert_second;
  assign drain_start    = (closing || (inserting_previous && !inserting)) && !insert_second && !draining;

  // READY LIST
  logic       list_valid;
  logic [7:0] list_head;
  logic [7:0] list_tail;
  logic       pop_last;
  logic       append;
  logic       append_empty;
  logic [8:0] bucket_head;
  logic [7:0] bucket_tail;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       tail_spare;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       load_link;       // the popped head's link is being read
  logic       load_entry;      // the new head's entry is being read
  logic [7:0] link_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       link_spare;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       entry_read;
  logic [7:0] entry_read_index;
  logic [35:0] entry_low;
  logic [35:0] entry_high;

  assign pop_last     = pop && list_head == list_tail;
  assign append       = link_valid;
  assign append_empty = append && (!list_valid || pop_last);

  assign entry_read       = load_link || append_empty;
  assign entry_read_index = load_link ? link_rdata : bucket_head[7:0];

  assign head_settling = load_link || load_entry
                         || (!list_valid && (draining || ((closing || (inserting_previous && !inserting)) && batch_held)));
  assign head_update   = load_entry;

  // MEMORIES
  /* verilator lint_off PINCONNECTEMPTY */
  ram_sdp_512x36 entries_low (
    .clk   (clk),
    .write (insert_second),
    .waddr ({1'b0, insert_index}),
    .wdata (insert_hold[35:0]),
    .read  (entry_read),
    .raddr ({1'b0, entry_read_index}),
    .rdata (entry_low)
  );

  ram_sdp_512x36 entries_high (
    .clk   (clk),
    .write (insert_second),
    .waddr ({1'b0, insert_index}),
    .wdata (36'(insert_hold[ENTRY_BITS-1:36])),
    .read  (entry_read),
    .raddr ({1'b0, entry_read_index}),
    .rdata (entry_high)
  );

  ram_sdp_512x36 bucket_map (
    .clk   (clk),
    .write (map_write),
    .waddr ({3'b0, map_write_word}),
    .wdata ({4'b0, map_write_bits}),
    .read  (map_read),
    .raddr ({3'b0, map_read_word}),
    .rdata ({map_spare, map_bits})
  );

  // A bucket's head is written only by an insert into the empty bucket and
  // read only by the drain, which never run together.
  ram_tdp_2kx9 bucket_heads (
    .clk      (clk),
    .a_enable (insert_second && !bucket_occupied),
    .a_write  (1'b1),
    .a_addr   (hold_length),
    .a_wdata  ({1'b0, insert_index}),
    .a_rdata  (),
    .b_enable (emit),
    .b_write  (1'b0),
    .b_addr   (emit_length),
    .b_wdata  (9'b0),
    .b_rdata  (bucket_head)
  );

  ram_tdp_2kx9 bucket_tails (
    .clk      (clk),
    .a_enable (insert_second),
    .a_write  (1'b1),
    .a_addr   (hold_length),
    .a_wdata  ({1'b0, insert_index}),
    .a_rdata  (),
    .b_enable (insert_accept || emit),
    .b_write  (1'b0),
    .b_addr   (insert_accept ? insert_length : emit_length),
    .b_wdata  (9'b0),
    .b_rdata  ({tail_spare, bucket_tail})
  );

  // Links are written behind a bucket's tail by an insert or behind the
  // list's tail by the drain, and read at the list's head by a pop. A read
  // meets a write of its own word only when the popped head is the list's
  // tail, and then the read is not used.
  ram_tdp_2kx9 links (
    .clk      (clk),
    .a_enable ((insert_second && bucket_occupied) || (append && !append_empty)),
    .a_write  (1'b1),
    .a_addr   (insert_second ? {3'b0, bucket_tail} : {3'b0, list_tail}),
    .a_wdata  (insert_second ? {1'b0, insert_index} : bucket_head),
    .a_rdata  (),
    .b_enable (pop && !pop_last),
    .b_write  (1'b0),
    .b_addr   ({3'b0, list_head}),
    .b_wdata  (9'b0),
    .b_rdata  ({link_spare, link_rdata})
  );

  ram_tdp_2kx9 free_indices (
    .clk      (clk),
    .a_enable (pop),
    .a_write  (1'b1),
    .a_addr   ({3'b0, free_write_pointer[7:0]}),
    .a_wdata  ({1'b0, list_head}),
    .a_rdata  (),
    .b_enable (fetch_issue),
    .b_write  (1'b0),
    .b_addr   ({3'b0, free_read_pointer[7:0]}),
    .b_wdata  (9'b0),
    .b_rdata  ({free_spare, free_index})
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // MAP PORTS
  always_comb begin
    map_read       = insert_accept || fetch;
    map_read_word  = insert_accept ? insert_length[10:5] : lowest_word;
    map_write      = insert_second;
    map_write_word = hold_length[10:5];
    map_write_bits = (summary[hold_length[10:5]] ? map_bits : 32'b0) | (32'b1 << hold_length[4:0]);
  end

  // FREE INDEX CONTROL
  // A fetch is issued only into an empty prefetch, so a fetched index never
  // lands in the cycle the prefetch is used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh              <= '0;
      free_write_pointer <= '0;
      free_read_pointer  <= '0;
      free_valid         <= 1'b0;
    end else begin
      if (fetch_issue) begin
        free_read_pointer <= free_read_pointer + 9'd1;
        free_valid        <= 1'b1;
      end else if (insert_accept && free_valid) begin
        free_valid <= 1'b0;
      end
      if (insert_accept && !free_valid)
        fresh <= fresh + 9'd1;
      if (pop)
        free_write_pointer <= free_write_pointer + 9'd1;
    end
  end

  // INSERT AND DRAIN CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running            <= 1'b0;
      insert_second      <= 1'b0;
      inserting_previous <= 1'b0;
      closing            <= 1'b0;
      draining           <= 1'b0;
      summary            <= '0;
      prefetch_valid     <= 1'b0;
      current_bits       <= '0;
      link_valid         <= 1'b0;
    end else begin
      insert_second      <= insert_accept;
      inserting_previous <= inserting;

      running            <= 1'b1;

      // Inserts wait for a drain, so a batch that closes during one is empty.
      if (inserting_previous && !inserting && batch_held && !draining)
        closing <= 1'b1;
      if (drain_start) begin
        closing  <= 1'b0;
        draining <= summary != 0 || current_bits != 0;
      end else if (draining && summary == 0 && !prefetch_valid && !emit && !link_valid) begin
        draining <= 1'b0;
      end

      if (insert_second)
        summary[hold_length[10:5]] <= 1'b1;
      if (fetch)
        summary[lowest_word] <= 1'b0;

      if (fetch)
        prefetch_valid <= 1'b1;
      else if (take)
        prefetch_valid <= 1'b0;

      if (take)
        current_bits <= map_bits;
      else
        current_bits <= remaining_bits;

      link_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_accept) begin
      insert_hold  <= insert_entry;
      insert_index <= alloc_index;
    end
    if (fetch)
      prefetch_word <= lowest_word;
    if (take)
      current_word <= prefetch_word;
  end

  // READY LIST AND HEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
      load_link  <= 1'b0;
      load_entry <= 1'b0;
      head_valid <= 1'b0;
      count      <= '0;
    end else begin
      count      <= count + 9'(insert_accept) - 9'(pop);
      load_link  <= pop && !pop_last;
      load_entry <= entry_read;

      if (pop)
        head_valid <= 1'b0;
      else if (load_entry)
        head_valid <= 1'b1;

      if (append_empty)
        list_valid <= 1'b1;
      else if (pop_last)
        list_valid <= 1'b0;
    end
  end

  // The list's pointers mean something only while list_valid is high.
  always_ff @(posedge clk) begin
    if (append_empty) begin
      list_head <= bucket_head[7:0];
      list_tail <= bucket_tail;
    end else begin
      if (load_link)
        list_head <= link_rdata;
      if (append)
        list_tail <= bucket_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (load_entry)
      head_entry <= ENTRY_BITS'({entry_high, entry_low});
  end

`ifndef SYNTHESIS
  // CONTRACT
  logic        batch_open;
  logic [31:0] batch_tick;
  logic [255:0] in_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use <= '0;
    end else begin
      assert (!(insert_accept && in_use[alloc_index]))
        else $error("port_queue: index %0d handed out while in use", alloc_index);
      assert (!(pop && !in_use[list_head]))
        else $error("port_queue: index %0d freed while not in use", list_head);
      if (insert_accept)
        in_use[alloc_index] <= 1'b1;
      if (pop)
        in_use[list_head] <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_open <= 1'b0;
    end else begin
      if (drain_start)
        batch_open <= 1'b0;
      if (insert_accept) begin
        batch_open <= 1'b1;
        batch_tick <= insert_entry[ENTRY_BITS-1 -: 32];
      end
      assert (!(pop && (!head_valid || head_settling)))
        else $error("port_queue: pop without a settled head");
      assert (!(insert_accept && batch_open && insert_entry[ENTRY_BITS-1 -: 32] != batch_tick))
        else $error("port_queue: one batch with two due ticks");
      assert (!(pop && count == 0))
        else $error("port_queue: pop of an empty queue");

      // No memory is read and written at one address in one cycle.
      assert (!(insert_second && entry_read && insert_index == entry_read_index))
        else $error("port_queue: entry read and written together");
      assert (!(map_write && map_read && map_write_word == map_read_word))
        else $error("port_queue: map word read and written together");
      assert (!(insert_second && emit && hold_length == emit_length))
        else $error("port_queue: bucket read and written together");
      assert (!(insert_second && insert_accept))
        else $error("port_queue: bucket tail read and written together");
      assert (!(((insert_second && bucket_occupied) || (append && !append_empty)) && pop && !pop_last
                && (insert_second ? bucket_tail : list_tail) == list_head))
        else $error("port_queue: link read and written together");
      assert (!(pop && fetch_issue && free_write_pointer[7:0] == free_read_pointer[7:0]))
        else $error("port_queue: free index read and written together");
    end
  end
`endif

endmodule
