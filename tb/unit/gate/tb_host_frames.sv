// Testbench for the host frame unit through its register bus, with models of both gates and the stamp path.
module tb_host_frames;
  import aoip_pkg::*;

  // CLOCK AND CYCLE COUNT
  logic clk = 1'b0;
  always #10 clk = ~clk;

  logic        rst_n = 1'b0;
  longint      cyc   = 0;
  logic [31:0] now;

  assign now = 32'h7000_0000 + 32'(cyc);

  always @(posedge clk) cyc <= cyc + 1;

  // DUT SIGNALS
  logic                        reg_valid = 1'b0;
  logic                        reg_write = 1'b0;
  logic [15:0]                 reg_addr  = '0;
  logic [31:0]                 reg_wdata = '0;
  logic                        reg_ready;
  logic [31:0]                 reg_rdata;
  logic [1:0]                  ptp_head_valid;
  logic [1:0][10:0]            ptp_head_bytes;
  logic [1:0][15:0]            ptp_head_meta;
  logic [1:0][31:0]            ptp_head_time;
  logic [1:0]                  ptp_start = '0;
  logic [1:0]                  ptp_drop  = '0;
  logic [1:0]                  ptp_valid;
  logic [1:0]                  ptp_ready = '0;
  tx_word_t [1:0]              ptp_word;
  logic [1:0]                  host_head_valid;
  logic [1:0][10:0]            host_head_bytes;
  logic [1:0][15:0]            host_head_meta;
  logic [1:0][31:0]            host_head_time;
  logic [1:0]                  host_start = '0;
  logic [1:0]                  host_drop  = '0;
  logic [1:0]                  host_valid;
  logic [1:0]                  host_ready = '0;
  tx_word_t [1:0]              host_word;
  logic [1:0]                  rx_head_valid;
  logic [1:0][10:0]            rx_head_bytes;
  logic [1:0][97:0]            rx_head_meta;
  logic [1:0]                  rx_start;
  logic [1:0]                  rx_valid;
  logic [1:0]                  rx_ready;
  tx_word_t [1:0]              rx_word;
  logic [1:0]                  rx_dropped = '0;
  logic [1:0]                  gate_frame_start = '0;
  logic [1:0][1:0]             gate_frame_class = '0;
  logic [1:0][15:0]            gate_frame_meta  = '0;
  logic [1:0][1:0]             gate_drop        = '0;
  logic [1:0][1:0][15:0]       gate_drop_meta   = '0;
  logic [1:0]                  tx_up       = 2'b11;
  logic [1:0]                  tx_stamp_up = 2'b11;
  logic [1:0]                  tx_time_valid = '0;
  logic [1:0][31:0]            tx_time_seconds = '0;
  logic [1:0][29:0]            tx_time_nanoseconds = '0;
  logic [3:0]                  irq_events;

  host_frames dut (.*);

  // HOST RECEIVE QUEUES OF THE SWITCH
  logic [1:0]       rxq_wr_valid  = '0;
  tx_word_t [1:0]   rxq_wr_word   = '0;
  logic [1:0]       rxq_wr_commit = '0;
  logic [1:0][97:0] rxq_wr_meta   = '0;
  logic [1:0][13:0] rxq_free;
  logic [1:0]       rxq_full;
  logic [1:0]       rxq_bad;
  logic [1:0][31:0] rxq_head_time;
  tx_word_t [1:0]   rxq_peek_word;

  for (genvar p = 0; p < 2; p++) begin : receive_queue
    frame_queue #(.RAMS(2), .DESCRIPTORS(32), .META_BITS(98)) queue (
      .clk, .rst_n, .now,
      .wr_valid(rxq_wr_valid[p]), .wr_word(rxq_wr_word[p]), .wr_commit(rxq_wr_commit[p]), .wr_meta(rxq_wr_meta[p]),
      .wr_abort(1'b0), .wr_free_words(rxq_free[p]), .frames_dropped_full(rxq_full[p]), .frames_dropped_bad(rxq_bad[p]),
      .rd_head_valid(rx_head_valid[p]), .rd_head_bytes(rx_head_bytes[p]), .rd_head_meta(rx_head_meta[p]),
      .rd_head_time(rxq_head_time[p]), .rd_start(rx_start[p]), .rd_drop(1'b0),
      .rd_valid(rx_valid[p]), .rd_ready(rx_ready[p]), .rd_word(rx_word[p]),
      .rd_peek(1'b0), .rd_peek_index(10'd0), .rd_peek_word(rxq_peek_word[p])
    );
  end

  // RESULTS
  int    passed = 0;
  int    failed = 0;
  int    fail_count[string];
  string inject = "";
  string test_case = "transmit";

  function automatic bit planted(input string name);
    return inject == name;
  endfunction

  // Structural checks are planted by inverting the condition the checker sees, counters by a wrong
  // expected count.
  localparam string INVERTED[9] = '{"tx_refuse", "rx_pop", "rx_start", "reset", "reset_access", "reset_value",
                                    "staging_drop", "rx_status", "bench"};

  task automatic check(input bit condition, input string name, input string message);
    foreach (INVERTED[i]) if (inject == INVERTED[i] && name == INVERTED[i]) condition = !condition;
    if (condition) passed++;
    else begin
      failed++;
      if (!fail_count.exists(name)) fail_count[name] = 0;
      fail_count[name]++;
      if (fail_count[name] <= 5) $display("FAIL %s cycle %0d: %s", name, cyc, message);
    end
  endtask

  // ADDRESSES
  localparam logic [15:0] HOST_TX_SEND     = 16'h0800;
  localparam logic [15:0] HOST_TX_STATUS   = 16'h0801;
  localparam logic [15:0] HOST_TX_ERROR    = 16'h0802;
  localparam logic [15:0] HOST_TX_QUEUED   = 16'h0803;
  localparam logic [15:0] HOST_TX_REFUSED  = 16'h0804;
  localparam logic [15:0] HOST_TX_DROPPED  = 16'h0805;
  localparam logic [15:0] HOST_TX_FREE     = 16'h0808;
  localparam logic [15:0] HOST_RX_STATUS   = 16'h0810;
  localparam logic [15:0] HOST_RX_FRAME    = 16'h0811;
  localparam logic [15:0] HOST_RX_TCI      = 16'h0812;
  localparam logic [15:0] HOST_RX_SEC_HI   = 16'h0813;
  localparam logic [15:0] HOST_RX_SEC_LO   = 16'h0814;
  localparam logic [15:0] HOST_RX_NS       = 16'h0815;
  localparam logic [15:0] HOST_RX_POP      = 16'h0816;
  localparam logic [15:0] HOST_RX_FRAMES   = 16'h0818;
  localparam logic [15:0] HOST_RX_OVERFLOW = 16'h081A;
  localparam logic [15:0] STAGING          = 16'h0C00;
  localparam logic [15:0] RX_WINDOW        = 16'h0E00;

  function automatic logic [15:0] ts_register(input int port, input int offset);
    return 16'h0820 + 16'(16 * port + offset);
  endfunction

  // REGISTER BUS
  // Run by the main loop. A request may name the cycle it must be issued in.
  typedef struct packed { bit write; logic [15:0] address; logic [31:0] data; longint not_before; } request_t;
  request_t    reg_requests[$];
  bit          reg_busy = 0;
  bit          reg_done = 0;
  longint      reg_request_cycle;
  logic [31:0] reg_result;
  longint      reg_result_cycle;
  int          reg_latency;

  function automatic int expected_latency(input logic [15:0] address, input bit write);
    if (address >= 16'h0E00 && address <= 16'h0FFF && !write) return 2;
    if (address >= 16'h0C00 && address <= 16'h0FFF) return 0;       // not stated, any within 32
    return 1;
  endfunction

  task automatic run_register_bus(input longint c);
    if (reg_busy) begin
      if (reg_ready && c >= reg_request_cycle || c > reg_request_cycle + 40) begin
        int latency;
        latency = int'(c - reg_request_cycle);
        if (reg_latency != 0)
          check(reg_ready && latency == reg_latency + (planted("reg_timing") ? 1 : 0), "reg_timing",
                $sformatf("access to %h answered after %0d cycles, expected %0d", reg_addr, latency, reg_latency));
        else check(reg_ready && latency >= 1 && latency <= 32, "reg_timing",
                   $sformatf("window access to %h answered after %0d cycles", reg_addr, latency));
        reg_busy   = 0;
        reg_done   = 1;
        reg_result = reg_rdata;
        reg_result_cycle = reg_request_cycle;
        reg_valid <= 1'b0;
      end
    end
    if (!reg_busy && !reg_done && reg_requests.size() != 0 && reg_requests[0].not_before <= c + 1) begin
      request_t request;
      request = reg_requests.pop_front();
      reg_valid <= 1'b1;
      reg_write <= request.write;
      reg_addr  <= request.address;
      reg_wdata <= request.data;
      reg_busy  = 1;
      reg_request_cycle = c + 1;
      reg_latency = expected_latency(request.address, request.write);
    end
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, input longint not_before,
                        output logic [31:0] result, output longint request_cycle);
    reg_requests.push_back('{write: write, address: address, data: data, not_before: not_before});
    while (!reg_done) @(posedge clk);
    reg_done      = 0;
    result        = reg_result;
    request_cycle = reg_result_cycle;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] result);
    longint q;
    access(0, address, 32'd0, 0, result, q);
  endtask

  task automatic reg_read_at(input logic [15:0] address, input longint at, output logic [31:0] result, output longint q);
    access(0, address, 32'd0, at, result, q);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    longint      q;
    access(1, address, data, 0, unused, q);
  endtask

  task automatic reg_write_q(input logic [15:0] address, input logic [31:0] data, output longint q);
    logic [31:0] unused;
    access(1, address, data, 0, unused, q);
  endtask

  // TRANSMIT FRAMES
  logic [31:0] staging[512];

  function automatic logic [31:0] lane_mask(input int bytes, input int index);
    int valid;
    valid = bytes - 4 * index;
    if (valid >= 4) return 32'hFFFF_FFFF;
    return ~(32'hFFFF_FFFF >> (8 * valid));
  endfunction

  typedef struct packed {
    int          port;
    int          queue;            // 0 PTP, 1 host
    int          bytes;
    logic [15:0] meta;
    longint      sent_cycle;
  } txframe_t;

  // Expected frames in each transmit queue, one queue for all four, oldest first.
  txframe_t tx_expected[$];
  logic [31:0] tx_words[int][$];   // by frame number
  int          tx_numbers[$];      // frame number of each tx_expected entry
  int          tx_next_number = 0;

  function automatic int first_tx(input int port, input int queue);
    foreach (tx_expected[i]) if (tx_expected[i].port == port && tx_expected[i].queue == queue) return i;
    return -1;
  endfunction

  int refusals        = 0;
  int irq_counts[4]   = '{0, 0, 0, 0};
  int queued_accepted = 0;
  int frames_read     = 0;

  // Fills the staging buffer with new words and sends.
  task automatic stage(input int words);
    for (int k = 0; k < words; k++) begin
      staging[k] = $urandom;
      write_register(STAGING + 16'(k), staging[k]);
    end
  endtask

  task automatic send(input int port, input int queue, input int bytes, input bit stamp, input logic [7:0] tag,
                      output longint q);
    reg_write_q(HOST_TX_SEND, {8'd0, tag, 1'b0, stamp, 1'(queue), 1'(port), 1'b0, 11'(bytes)}, q);
  endtask

  // Records an accepted send as the queue should now hold it.
  task automatic expect_frame(input int port, input int queue, input int bytes, input bit stamp, input logic [7:0] tag,
                              input longint q);
    txframe_t frame;
    frame.port       = port;
    frame.queue      = queue;
    frame.bytes      = bytes;
    frame.meta       = {7'd0, stamp, tag};
    frame.sent_cycle = q;
    tx_expected.push_back(frame);
    tx_numbers.push_back(tx_next_number);
    tx_words[tx_next_number] = {};
    for (int k = 0; k < (bytes + 3) / 4; k++) tx_words[tx_next_number].push_back(staging[k]);
    tx_next_number++;
  endtask

  // GATE MODEL
  // Starts or drops the head of a transmit queue when asked, reads the frame out, and gives
  // the gate's frame start in the cycle the first word is read.
  typedef struct packed { int port; int queue; bit drop; } gate_command_t;
  gate_command_t gate_commands[$];
  bit     gate_reading[2]  = '{0, 0};
  int     gate_queue[2]    = '{0, 0};
  int     gate_index[2]    = '{0, 0};
  int     gate_number[2]   = '{0, 0};
  txframe_t gate_frame_0;
  txframe_t gate_frame_1;
  bit     gate_idle = 1;
  longint head_taken[4] = '{-10, -10, -10, -10};

  // Other frames that pass the gate: class and meta, given straight to gate_frame_start.
  typedef struct packed { int port; int cls; logic [15:0] meta; } other_t;
  other_t other_frames[$];

  // STAMP MODEL
  // Each frame start is followed by its converted SFD time 45 to 70 cycles later, in order.
  typedef struct packed { int port; longint due; logic [31:0] seconds; logic [29:0] nanoseconds; } stamp_t;
  stamp_t stamps[$];
  longint last_stamp_due[2] = '{0, 0};
  bit     stamps_on = 1;

  // Timestamp FIFO and in-flight model per port.
  typedef struct packed { int port; bit wants; logic [7:0] tag; } flight_t;
  flight_t in_flight[$];
  typedef struct packed { int port; logic [7:0] tag; logic [31:0] seconds; logic [29:0] nanoseconds; } ts_t;
  ts_t ts_fifo[$];
  int ts_overflow[2]  = '{0, 0};
  int ts_unmatched[2] = '{0, 0};
  int ts_dropped[2]   = '{0, 0};
  logic [7:0] ts_dropped_tag[2] = '{8'd0, 8'd0};

  function automatic int count_port(input bit in_fifo, input int port);
    int n;
    n = 0;
    if (in_fifo) begin foreach (ts_fifo[i]) if (ts_fifo[i].port == port) n++; end
    else begin foreach (in_flight[i]) if (in_flight[i].port == port) n++; end
    return n;
  endfunction

  function automatic int first_port(input bit in_fifo, input int port);
    if (in_fifo) begin foreach (ts_fifo[i]) if (ts_fifo[i].port == port) return i; end
    else begin foreach (in_flight[i]) if (in_flight[i].port == port) return i; end
    return -1;
  endfunction

  task automatic frame_started(input int port, input int cls, input logic [15:0] meta, input longint c);
    stamp_t stamp;
    flight_t flight;
    flight.port = port;
    flight.wants = (cls == 1 || cls == 2) && meta[8];
    flight.tag = meta[7:0];
    in_flight.push_back(flight);
    if (stamps_on) begin
      stamp.port        = port;
      stamp.due         = c + $urandom_range(45, 70);
      if (stamp.due <= last_stamp_due[port]) stamp.due = last_stamp_due[port] + 1;
      last_stamp_due[port] = stamp.due;
      stamp.seconds     = $urandom;
      stamp.nanoseconds = 30'($urandom_range(0, 999_999_999));
      stamps.push_back(stamp);
    end
  endtask

  // A stamp stored in the FIFO, or lost to a full FIFO, as the spec orders it.
  task automatic stamp_arrives(input int port, input logic [31:0] seconds, input logic [29:0] nanoseconds);
    int i;
    i = first_port(0, port);
    if (i < 0) begin
      ts_unmatched[port]++;
      return;
    end
    if (in_flight[i].wants) begin
      if (count_port(1, port) >= 16) ts_overflow[port]++;
      else begin
        ts_fifo.push_back('{port: port, tag: in_flight[i].tag, seconds: seconds, nanoseconds: nanoseconds});
        stores_expected++;
      end
    end
    in_flight.delete(i);
  endtask

  int stores_expected = 0;

  // RECEIVE FRAMES
  typedef struct packed {
    int          port;
    int          bytes;
    logic [97:0] meta;
    int          number;
  } rxframe_t;

  rxframe_t rx_to_write[$];
  rxframe_t rx_queued[$];           // committed to a receive queue, oldest first
  bit       rx_writing[2] = '{0, 0};
  rxframe_t rx_write_frame_0;
  rxframe_t rx_write_frame_1;
  int       rx_write_index[2] = '{0, 0};
  int       rx_next_number = 0;
  longint   rx_head_rise[2] = '{-1, -1};
  int       rx_served[$];           // ports in the order their frames were taken
  longint   rx_start_cycle = -1;
  longint   irq0_cycle     = -1;

  function automatic logic [31:0] rx_data(input int number, input int index);
    return 32'(number) * 32'd2246822519 ^ 32'(index) * 32'd3266489917 ^ 32'h00C0_FFEE;
  endfunction

  task automatic rx_frame(input int port, input int bytes, input logic [97:0] meta);
    rxframe_t frame;
    frame.port   = port;
    frame.bytes  = bytes;
    frame.meta   = meta;
    frame.number = rx_next_number++;
    rx_to_write.push_back(frame);
  endtask

  function automatic logic [97:0] random_meta;
    logic [97:0] meta;
    meta[97:50] = {$urandom, $urandom} >> 16;
    meta[49:20] = 30'($urandom_range(0, 999_999_999));
    meta[19:4]  = 16'($urandom);
    meta[3]     = 1'($urandom);
    meta[2:0]   = 3'($urandom_range(0, 6));
    return meta;
  endfunction

  // MAIN LOOP
  always @(posedge clk) begin
    longint c;
    c = cyc;
    gate_frame_start <= '0;

    if (!rst_n) begin
      check(!reg_ready && ptp_head_valid == 0 && host_head_valid == 0 && rx_start == 0 && irq_events == 0, "reset",
            "host_frames answers, shows a head or starts a read while in reset");
    end else begin
      take_stamps(c);

      // Interrupt events
      for (int i = 0; i < 4; i++) if (irq_events[i]) irq_counts[i]++;
      if (irq_events[0]) irq0_cycle = c;

      // TRANSMIT QUEUE HEADS
      for (int p = 0; p < 2; p++) begin
        for (int queue = 0; queue < 2; queue++) begin
          logic        valid;
          logic [10:0] bytes;
          logic [15:0] meta;
          int          i;
          valid = queue == 0 ? ptp_head_valid[p] : host_head_valid[p];
          bytes = queue == 0 ? ptp_head_bytes[p] : host_head_bytes[p];
          meta  = queue == 0 ? ptp_head_meta[p] : host_head_meta[p];
          i = first_tx(p, queue);
          if (valid && c > head_taken[2 * p + queue] + 2) begin
            check(i >= 0, "tx_head", $sformatf("port %0d queue %0d shows a head that was never sent", p, queue));
            if (i >= 0) check(int'(bytes) == tx_expected[i].bytes && meta == tx_expected[i].meta + (planted("tx_meta") ? 16'd1 : 16'd0),
                              "tx_head", $sformatf("port %0d queue %0d head %0d bytes meta %h, expected %0d bytes meta %h",
                                                   p, queue, bytes, meta, tx_expected[i].bytes, tx_expected[i].meta));
          end
        end
      end

      // GATE MODEL: words read out
      for (int p = 0; p < 2; p++) begin
        if (gate_reading[p]) begin
          tx_word_t word;
          logic     valid;
          valid = gate_queue[p] == 0 ? ptp_valid[p] : host_valid[p];
          word  = gate_queue[p] == 0 ? ptp_word[p] : host_word[p];
          if (valid) begin
            txframe_t frame;
            logic [31:0] expected;
            int n;
            frame = (p == 0) ? gate_frame_0 : gate_frame_1;
            n = (frame.bytes + 3) / 4;
            expected = tx_words[gate_number[p]][gate_index[p]];
            if (planted("tx_data") && gate_index[p] == 2) expected ^= 32'h0100;
            check(word.sop == (gate_index[p] == 0) && word.eop == (gate_index[p] == n - 1)
                  && (!word.sop || word.lane == 2'd0) && (!word.eop || int'(word.lane) == (frame.bytes - 1) % 4)
                  && (word.data & lane_mask(frame.bytes, gate_index[p])) == (expected & lane_mask(frame.bytes, gate_index[p])),
                  "tx_data", $sformatf("port %0d queue %0d word %0d of %0d: %h sop %b eop %b lane %0d, expected %h",
                                       p, gate_queue[p], gate_index[p], n, word.data, word.sop, word.eop, word.lane, expected));
            if (gate_index[p] == 0) begin
              gate_frame_start[p] <= 1'b1;
              gate_frame_class[p] <= 2'(gate_queue[p] + 1);
              gate_frame_meta[p]  <= frame.meta;
              frame_started(p, gate_queue[p] + 1, frame.meta, c + 1);
            end
            gate_index[p]++;
            if (word.eop || gate_index[p] > 400) begin
              check(gate_index[p] == n, "tx_data", "frame length differs from the words read");
              gate_reading[p] = 0;
              frames_read++;
            end
          end
        end
      end
    end

    // DRIVE THE NEXT CYCLE
    ptp_start  <= '0;
    ptp_drop   <= '0;
    host_start <= '0;
    host_drop  <= '0;
    gate_drop  <= '0;
    tx_time_valid <= '0;
    if (rst_n) begin
      run_gate_commands(c);
      run_others(c);
      run_stamps(c);
      run_rx_writers(c);
      track_rx(c);
    end
    ptp_ready  <= {gate_reading[1] && gate_queue[1] == 0, gate_reading[0] && gate_queue[0] == 0};
    host_ready <= {gate_reading[1] && gate_queue[1] == 1, gate_reading[0] && gate_queue[0] == 1};

    // Reset, and its release with a waiting register access in the first cycle after it
    if (reset_request > 0) begin
      rst_n <= 1'b0;
      reset_left     = reset_request;
      reset_request  = 0;
      reset_released = 0;
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        reset_release_cycle = c + 1;
      end
    end
    if (reset_left == 0 && (rst_n || !reset_released)) run_register_bus(c);
    reset_released = (reset_left == 0);
  end

  int     reset_left     = 0;
  int     reset_request  = 0;
  bit     reset_released = 1;
  longint reset_release_cycle = 0;

  task automatic run_gate_commands(input longint c);
    gate_idle = !gate_reading[0] && !gate_reading[1] && gate_commands.size() == 0;
    if (gate_commands.size() == 0) return;
    begin
      gate_command_t command;
      logic          valid;
      int            i;
      command = gate_commands[0];
      if (gate_reading[command.port]) return;
      valid = command.queue == 0 ? ptp_head_valid[command.port] : host_head_valid[command.port];
      if (!valid) return;
      i = first_tx(command.port, command.queue);
      if (i < 0) return;
      void'(gate_commands.pop_front());
      head_taken[2 * command.port + command.queue] = c;
      if (command.drop) begin
        if (command.queue == 0) ptp_drop[command.port] <= 1'b1;
        else host_drop[command.port] <= 1'b1;
        gate_drop[command.port][command.queue] <= 1'b1;
        gate_drop_meta[command.port][command.queue] <= tx_expected[i].meta;
        if (tx_expected[i].meta[8]) begin
          ts_dropped[command.port]++;
          ts_dropped_tag[command.port] = tx_expected[i].meta[7:0];
        end
      end else begin
        if (command.queue == 0) ptp_start[command.port] <= 1'b1;
        else host_start[command.port] <= 1'b1;
        gate_reading[command.port] = 1;
        gate_queue[command.port]   = command.queue;
        gate_index[command.port]   = 0;
        gate_number[command.port]  = tx_numbers[i];
        if (command.port == 0) gate_frame_0 = tx_expected[i];
        else gate_frame_1 = tx_expected[i];
      end
      tx_expected.delete(i);
      tx_numbers.delete(i);
    end
  endtask

  task automatic run_others(input longint c);
    if (other_frames.size() == 0) return;
    if (gate_reading[other_frames[0].port]) return;
    begin
      other_t frame;
      frame = other_frames.pop_front();
      gate_frame_start[frame.port] <= 1'b1;
      gate_frame_class[frame.port] <= 2'(frame.cls);
      gate_frame_meta[frame.port]  <= frame.meta;
      frame_started(frame.port, frame.cls, frame.meta, c + 1);
    end
  endtask

  // Stamps due in the next cycle are driven now. A port whose bridge or stamp crossing is down
  // loses its in-flight frames and their stamps.
  task automatic run_stamps(input longint c);
    for (int p = 0; p < 2; p++) begin
      if (!tx_up[p] || !tx_stamp_up[p]) begin
        for (int i = in_flight.size() - 1; i >= 0; i--) begin
          if (in_flight[i].port == p) begin
            if (in_flight[i].wants) begin
              ts_dropped[p]++;
              ts_dropped_tag[p] = in_flight[i].tag;
            end
            in_flight.delete(i);
          end
        end
        for (int i = stamps.size() - 1; i >= 0; i--) if (stamps[i].port == p) stamps.delete(i);
      end
    end
    for (int i = 0; i < stamps.size(); i++) begin
      if (stamps[i].due == c + 1) begin
        tx_time_valid[stamps[i].port]       <= 1'b1;
        tx_time_seconds[stamps[i].port]     <= stamps[i].seconds;
        tx_time_nanoseconds[stamps[i].port] <= stamps[i].nanoseconds;
      end
    end
  endtask

  // A stamp takes effect in the model in the cycle it is driven.
  task automatic take_stamps(input longint c);
    for (int p = 0; p < 2; p++) begin
      if (tx_time_valid[p]) begin
        stamp_arrives(p, tx_time_seconds[p], tx_time_nanoseconds[p]);
        for (int i = 0; i < stamps.size(); i++) if (stamps[i].port == p && stamps[i].due == c) begin
          stamps.delete(i);
          break;
        end
      end
    end
  endtask

  task automatic run_rx_writers(input longint c);
    rxq_wr_valid  <= '0;
    rxq_wr_commit <= '0;
    for (int p = 0; p < 2; p++) begin
      if (!rx_writing[p]) begin
        foreach (rx_to_write[i]) begin
          if (rx_to_write[i].port == p) begin
            if (p == 0) rx_write_frame_0 = rx_to_write[i];
            else rx_write_frame_1 = rx_to_write[i];
            rx_to_write.delete(i);
            rx_writing[p] = 1;
            rx_write_index[p] = 0;
            break;
          end
        end
      end
      if (rx_writing[p]) begin
        rxframe_t frame;
        tx_word_t word;
        int       n;
        frame = (p == 0) ? rx_write_frame_0 : rx_write_frame_1;
        n = (frame.bytes + 3) / 4;
        word.data = rx_data(frame.number, rx_write_index[p]);
        word.sop  = rx_write_index[p] == 0;
        word.eop  = rx_write_index[p] == n - 1;
        word.lane = word.eop ? 2'((frame.bytes - 1) % 4) : 2'd0;
        rxq_wr_valid[p] <= 1'b1;
        rxq_wr_word[p]  <= word;
        rx_write_index[p]++;
        if (word.eop) begin
          rxq_wr_commit[p] <= 1'b1;
          rxq_wr_meta[p]   <= frame.meta;
          rx_writing[p] = 0;
          rx_queued.push_back(frame);
        end
      end
    end
  endtask

  logic [1:0] rx_head_seen = '0;

  task automatic track_rx(input longint c);
    for (int p = 0; p < 2; p++) begin
      if (rx_head_valid[p] && !rx_head_seen[p]) rx_head_rise[p] = c;
      if (rx_start[p]) begin
        check(rx_head_valid[p], "rx_start", $sformatf("receive queue %0d started without a head", p));
        rx_served.push_back(p);
        rx_start_cycle = c;
      end
      check(!(rx_start[0] && rx_start[1]), "rx_start", "both receive queues started at once");
    end
    rx_head_seen = rx_head_valid;
  endtask

  // SEQUENCE HELPERS
  task automatic reset_bench(input int cycles);
    logic [31:0] value;
    longint      q;
    reset_request = cycles + 1;
    while (reset_request != 0) @(posedge clk);
    tx_expected.delete();
    tx_numbers.delete();
    gate_commands.delete();
    other_frames.delete();
    stamps.delete();
    in_flight.delete();
    ts_fifo.delete();
    rx_to_write.delete();
    rx_queued.delete();
    rx_served.delete();
    gate_reading = '{0, 0};
    rx_writing = '{0, 0};
    rx_head_seen = '0;
    ts_overflow = '{0, 0};
    ts_unmatched = '{0, 0};
    ts_dropped = '{0, 0};
    refusals = 0;
    queued_accepted = 0;
    irq_counts = '{0, 0, 0, 0};
    stores_expected = 0;
    reg_busy = 0;
    reg_done = 0;
    reg_requests.delete();
    reg_requests.push_back('{write: 1'b0, address: HOST_TX_QUEUED, data: 32'd0, not_before: 0});
    while (reset_left != 0) @(posedge clk);

    // An access in the first cycle after the reset, then the reset values
    while (!reg_done) @(posedge clk);
    reg_done = 0;
    check(reg_result_cycle == reset_release_cycle, "reset_access", "the first access after the reset was not in its first cycle");
    check(reg_result == 0, "reset_value", $sformatf("HOST_TX_QUEUED reads %0d after reset", reg_result));
    reg_read(HOST_TX_FREE, value);
    check(value == {2'd0, 14'd512, 2'd0, 14'd1024} + (planted("free") ? 1 : 0), "free", $sformatf("HOST_TX_FREE_0 reads %h after reset", value));
    reg_read(HOST_TX_FREE + 1, value);
    check(value == {2'd0, 14'd512, 2'd0, 14'd1024}, "free", $sformatf("HOST_TX_FREE_1 reads %h after reset", value));
    for (int i = 0; i < 9; i++) begin
      logic [15:0] address;
      address = (i == 0) ? HOST_TX_STATUS : (i == 1) ? HOST_TX_ERROR : (i == 2) ? HOST_TX_REFUSED : (i == 3) ? HOST_TX_DROPPED
              : (i == 4) ? HOST_RX_STATUS : (i == 5) ? HOST_RX_FRAMES : (i == 6) ? HOST_RX_FRAMES + 1
              : (i == 7) ? HOST_RX_OVERFLOW : HOST_RX_OVERFLOW + 1;
      reg_read(address, value);
      check(value == 0, "reset_value", $sformatf("register %h reads %h after reset", address, value));
    end
    for (int p = 0; p < 2; p++) begin
      for (int offset = 0; offset <= 8; offset++) begin
        if (offset == 4) continue;
        reg_read(ts_register(p, offset), value);
        check(value == 0, "reset_value", $sformatf("register %h reads %h after reset", ts_register(p, offset), value));
      end
    end
    reg_read(RX_WINDOW, value);
    check(value == 0, "rx_window", "the receive window reads non-zero with no frame");
    reg_read(16'h08FF, value);
    check(value == 0, "reset_value", "an unlisted address reads non-zero");
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_gate;
    for (int i = 0; i < 5000 && !(gate_idle && gate_commands.size() == 0); i++) @(posedge clk);
    repeat (3) @(posedge clk);
  endtask

  // Sends a frame and checks the copy: busy from the next access on, done within n + 4 cycles.
  task automatic send_checked(input int port, input int queue, input int bytes, input bit stamp, input logic [7:0] tag);
    longint      q;
    longint      q_status;
    logic [31:0] value;
    int          n;
    n = (bytes + 3) / 4;
    send(port, queue, bytes, stamp, tag, q);
    expect_frame(port, queue, bytes, stamp, tag, q);
    reg_read_at(HOST_TX_STATUS, 0, value, q_status);
    check(value[0] || q_status > q + n + 4, "tx_busy", $sformatf("HOST_TX_STATUS %h on the access after a send of %0d words", value, n));
    reg_read_at(HOST_TX_STATUS, q + n + 5 - (planted("tx_busy") ? n : 0), value, q_status);
    check(!value[0], "tx_busy", $sformatf("copy of %0d words still busy %0d cycles after the send", n, q_status - q));
    queued_accepted++;
  endtask

  task automatic read_out(input int port, input int queue);
    gate_commands.push_back('{port: port, queue: queue, drop: 1'b0});
  endtask

  task automatic check_counter(input logic [15:0] address, input int expected, input string name, input string what);
    logic [31:0] value;
    reg_read(address, value);
    check(value == 32'(expected + (planted(name) ? 1 : 0)), name, $sformatf("%s reads %0d, expected %0d", what, value, expected));
  endtask

  // CASES
  task automatic case_transmit;
    logic [31:0] value;
    longint      q;
    longint      q_read;
    int          lengths[8] = '{60, 61, 62, 63, 64, 127, 1518, 333};

    // Staging reads return zero
    write_register(STAGING + 16'd5, 32'hDEAD_BEEF);
    reg_read(STAGING + 16'd5, value);
    check(value == (planted("staging_read") ? 32'hDEAD_BEEF : 32'd0), "staging_read", $sformatf("staging window reads %h", value));

    // Every port and queue, lengths at the lane edges and the maximum
    for (int round = 0; round < 8; round++) begin
      for (int port = 0; port < 2; port++) begin
        for (int queue = 0; queue < 2; queue++) begin
          int bytes;
          bytes = lengths[round];
          stage((bytes + 3) / 4);
          send_checked(port, queue, bytes, 1'($urandom), 8'($urandom));
          read_out(port, queue);
        end
      end
      wait_gate();
    end
    check_counter(HOST_TX_QUEUED, queued_accepted, "tx_count", "HOST_TX_QUEUED");

    // Refused lengths
    for (int i = 0; i < 4; i++) begin
      int bytes;
      bytes = (i == 0) ? 59 : (i == 1) ? 1519 : (i == 2) ? 0 : 2047;
      send(i % 2, i / 2, bytes, 1'b0, 8'd1, q);
      refusals++;
      reg_read(HOST_TX_ERROR, value);
      check(value[0] && !value[1] && !value[2], "tx_refuse", $sformatf("HOST_TX_ERROR %h after a send of %0d bytes", value, bytes));
      write_register(HOST_TX_ERROR, 32'hF);
      reg_read(HOST_TX_ERROR, value);
      check(value == 0, "tx_refuse", $sformatf("HOST_TX_ERROR %h after a clearing write", value));
    end
    wait_cycles(20);
    check(ptp_head_valid == 0 && host_head_valid == 0, "tx_refuse", "a refused send queued a frame");

    // Too few free words: 380 of 512 held, 133 refused, 132 accepted
    stage(380);
    send_checked(1, 0, 1518, 1'b0, 8'h11);
    reg_read(HOST_TX_FREE + 1, value);
    check(value[29:16] == 14'd132 && value[13:0] == 14'd1024, "free", $sformatf("HOST_TX_FREE_1 %h with 380 PTP words held", value));
    stage(133);
    send(1, 0, 529, 1'b0, 8'h12, q);
    refusals++;
    reg_read(HOST_TX_ERROR, value);
    check(value[1] && !value[0] && !value[2], "tx_refuse", $sformatf("HOST_TX_ERROR %h after a send with too few free words", value));
    write_register(HOST_TX_ERROR, 32'hF);
    send_checked(1, 0, 528, 1'b0, 8'h13);
    reg_read(HOST_TX_FREE + 1, value);
    check(value[29:16] == 14'd0, "free", $sformatf("HOST_TX_FREE_1 %h with the PTP queue full", value));
    read_out(1, 0);
    read_out(1, 0);
    wait_gate();

    // A send during a copy is refused and leaves the copy alone
    stage(380);
    send(0, 1, 1518, 1'b1, 8'h21, q);
    expect_frame(0, 1, 1518, 1'b1, 8'h21, q);
    queued_accepted++;
    send(0, 1, 60, 1'b0, 8'h22, q_read);
    refusals++;
    reg_read(HOST_TX_ERROR, value);
    check(value[2] && !value[0] && !value[1], "tx_refuse", $sformatf("HOST_TX_ERROR %h after a send during a copy", value));
    write_register(HOST_TX_ERROR, 32'hF);
    wait_cycles(400);
    read_out(0, 1);
    wait_gate();

    // Staging writes during a copy: a word not yet read is dropped and flagged, one already
    // read is taken for the next frame
    stage(380);
    send(1, 1, 1518, 1'b0, 8'h31, q);
    expect_frame(1, 1, 1518, 1'b0, 8'h31, q);
    queued_accepted++;
    write_register(STAGING + 16'd379, 32'h0BAD_0BAD);
    reg_read(HOST_TX_ERROR, value);
    check(value[3] && value[2:0] == 0, "staging_drop", $sformatf("HOST_TX_ERROR %h after a staging write ahead of the copy", value));
    while (cyc < q + 30) @(posedge clk);
    write_register(STAGING + 16'd0, 32'h600D_0000);
    staging[0] = 32'h600D_0000;
    write_register(STAGING + 16'd10, 32'h600D_000A);
    staging[10] = 32'h600D_000A;
    wait_cycles(400);
    write_register(HOST_TX_ERROR, 32'hF);
    send_checked(1, 1, 1518, 1'b0, 8'h32);
    read_out(1, 1);
    read_out(1, 1);
    wait_gate();
    reg_read(HOST_TX_ERROR, value);
    check(value == 0, "staging_drop", $sformatf("HOST_TX_ERROR %h after staging writes that the copy had passed", value));

    // Descriptors run out: a send to a PTP queue holding 16 frames or a host queue holding 32
    // is refused, and a frame read out or dropped by the gate gives its descriptor back
    stage(15);
    for (int i = 0; i < 16; i++) send_checked(0, 0, 60, 1'b0, 8'(i));
    send(0, 0, 60, 1'b0, 8'd16, q);
    refusals++;
    reg_read(HOST_TX_ERROR, value);
    check(value[4] && value[3:0] == 0, "tx_refuse", $sformatf("HOST_TX_ERROR %h after a send to a PTP queue holding 16 frames", value));
    write_register(HOST_TX_ERROR, 32'h1F);
    reg_read(HOST_TX_ERROR, value);
    check(value == 0, "tx_refuse", $sformatf("HOST_TX_ERROR %h after a clearing write", value));
    send_checked(0, 1, 60, 1'b0, 8'd17);
    read_out(0, 0);
    wait_gate();
    send_checked(0, 0, 60, 1'b0, 8'd18);

    for (int i = 0; i < 32; i++) send_checked(1, 1, 60, 1'b0, 8'(i));
    send(1, 1, 60, 1'b0, 8'd32, q);
    refusals++;
    reg_read(HOST_TX_ERROR, value);
    check(value[4] && value[3:0] == 0, "tx_refuse", $sformatf("HOST_TX_ERROR %h after a send to a host queue holding 32 frames", value));
    write_register(HOST_TX_ERROR, 32'h1F);
    gate_commands.push_back('{port: 1, queue: 1, drop: 1'b1});
    wait_gate();
    send_checked(1, 1, 60, 1'b0, 8'd33);
    check_counter(HOST_TX_DROPPED, 0, "tx_dropped", "HOST_TX_DROPPED after sends to full queues");
    check_counter(HOST_TX_REFUSED, refusals, "tx_count", "HOST_TX_REFUSED after sends to full queues");
    for (int i = 0; i < 16; i++) read_out(0, 0);
    read_out(0, 1);
    for (int i = 0; i < 32; i++) read_out(1, 1);
    wait_gate();

    check_counter(HOST_TX_QUEUED, queued_accepted, "tx_count", "HOST_TX_QUEUED");
    check_counter(HOST_TX_REFUSED, refusals, "tx_count", "HOST_TX_REFUSED");
    check(irq_counts[3] == refusals + (planted("tx_irq") ? 1 : 0), "tx_irq",
          $sformatf("%0d refusal events for %0d refusals", irq_counts[3], refusals));
    check(tx_expected.size() == 0, "tx_head", $sformatf("%0d frames sent and never read out", tx_expected.size()));
    $display("transmit: %0d frames read out, %0d sends accepted, %0d refused", frames_read, queued_accepted, refusals);
  endtask

  // Checks the frame standing in the window against the oldest queued frame of its port.
  task automatic check_window(input rxframe_t frame, input bit full);
    logic [31:0] value;
    longint      q;
    int          n;
    n = (frame.bytes + 3) / 4;
    reg_read(HOST_RX_FRAME, value);
    check(value[10:0] == 11'(frame.bytes) && value[16] == 1'(frame.port) && value[19:17] == frame.meta[2:0]
          && value[20] == frame.meta[3] && value[15:11] == 0 && value[31:21] == 0, "rx_descriptor",
          $sformatf("HOST_RX_FRAME %h for %0d bytes from port %0d, class %0d, tagged %0d", value, frame.bytes, frame.port,
                    frame.meta[2:0], frame.meta[3]));
    reg_read(HOST_RX_TCI, value);
    check(value == {16'd0, frame.meta[19:4]}, "rx_descriptor", $sformatf("HOST_RX_TCI %h", value));
    reg_read(HOST_RX_SEC_HI, value);
    check(value == {16'd0, frame.meta[97:82]}, "rx_descriptor", $sformatf("HOST_RX_SECONDS_HI %h", value));
    reg_read(HOST_RX_SEC_LO, value);
    check(value == frame.meta[81:50] + (planted("rx_descriptor") ? 1 : 0), "rx_descriptor", $sformatf("HOST_RX_SECONDS_LO %h", value));
    reg_read(HOST_RX_NS, value);
    check(value == {2'd0, frame.meta[49:20]}, "rx_descriptor", $sformatf("HOST_RX_NANOSECONDS %h", value));

    // Words in a random order, some twice, then beyond the frame
    for (int i = 0; i < (full ? 2 * n : 6); i++) begin
      int k;
      logic [31:0] expected;
      k = full ? ((i < n) ? i : $urandom_range(0, n - 1)) : $urandom_range(0, n - 1);
      expected = rx_data(frame.number, k) & lane_mask(frame.bytes, k);
      if (planted("rx_window") && k == 1) expected ^= 32'h8000_0000;
      reg_read(RX_WINDOW + 16'(k), value);
      check(value == expected, "rx_window", $sformatf("window word %0d of %0d reads %h, expected %h", k, n, value, expected));
    end
    for (int i = 0; i < 4; i++) begin
      int k;
      k = n + ((i == 3) ? 511 - n : i);
      if (k > 511) continue;
      reg_read(RX_WINDOW + 16'(k), value);
      check(value == 0, "rx_window", $sformatf("window word %0d beyond a frame of %0d words reads %h", k, n, value));
    end
  endtask

  // Waits for the frame of the given port to stand in the window.
  task automatic wait_window;
    logic [31:0] value;
    for (int i = 0; i < 100; i++) begin
      reg_read(HOST_RX_STATUS, value);
      if (value[0]) break;
      wait_cycles(20);
    end
  endtask

  function automatic int oldest_rx(input int port);
    foreach (rx_queued[i]) if (rx_queued[i].port == port) return i;
    return -1;
  endfunction

  task automatic pop_and_check(input int port);
    logic [31:0] value;
    longint      q;
    longint      q_next;
    int          i;
    reg_write_q(HOST_RX_POP, 32'd1, q);
    reg_read_at(HOST_RX_STATUS, 0, value, q_next);
    check(!value[0], "rx_pop", $sformatf("HOST_RX_STATUS %h on the access after a pop", value));
    reg_read(RX_WINDOW, value);
    check(value == 0, "rx_pop", "the window reads non-zero after a pop");
    i = oldest_rx(port);
    if (i >= 0) rx_queued.delete(i);
  endtask

  task automatic case_receive;
    logic [31:0] value;
    longint      q;
    longint      q_status;
    rxframe_t    frame;
    int          lengths[6] = '{60, 61, 62, 63, 1518, 90};

    // One frame at a time from each port: copy time, descriptor, window, pop
    for (int round = 0; round < 6; round++) begin
      for (int port = 0; port < 2; port++) begin
        int n;
        longint start_seen;
        n = (lengths[round] + 3) / 4;
        rx_head_rise[port] = -1;
        rx_frame(port, lengths[round], random_meta());
        while (rx_head_rise[port] < 0) @(posedge clk);
        reg_read_at(HOST_RX_STATUS, rx_head_rise[port] + n + 6 - (planted("rx_copy") ? n + 6 : 0), value, q_status);
        check(q_status == rx_head_rise[port] + n + 6 - (planted("rx_copy") ? n + 6 : 0), "bench", "a timed read missed its cycle");
        check(value[0], "rx_copy", $sformatf("frame of %0d words not in the window %0d cycles after it reached the head",
                                            n, q_status - rx_head_rise[port]));
        check(irq0_cycle >= rx_head_rise[port] && irq0_cycle <= rx_head_rise[port] + n + 6, "rx_irq",
              $sformatf("receive event %0d cycles after the head", irq0_cycle - rx_head_rise[port]));
        frame = rx_queued[oldest_rx(port)];
        check_window(frame, round < 3 || lengths[round] == 1518);
        reg_read(HOST_RX_STATUS, value);
        check(value[0] && !value[1] && value[3:2] == 0, "rx_status", $sformatf("HOST_RX_STATUS %h with one frame standing", value));
        pop_and_check(port);
      end
    end

    // Both queues full of frames: served alternately, next copy within 2 cycles of each pop
    for (int i = 0; i < 6; i++) begin
      rx_frame(0, $urandom_range(60, 200), random_meta());
      rx_frame(1, $urandom_range(60, 200), random_meta());
    end
    wait_cycles(300);
    rx_served.delete();
    for (int i = 0; i < 12; i++) begin
      int port;
      longint q_pop;
      wait_window();
      reg_read(HOST_RX_FRAME, value);
      port = int'(value[16]);
      frame = rx_queued[oldest_rx(port)];
      check_window(frame, 0);
      reg_read(HOST_RX_STATUS, value);
      if (i < 10) check(value[3:2] == 2'b11, "rx_status", $sformatf("HOST_RX_STATUS %h with both queues holding frames", value));
      rx_start_cycle = -1;
      reg_write_q(HOST_RX_POP, 32'd1, q_pop);
      rx_queued.delete(oldest_rx(port));
      if (i < 11) begin
        wait_cycles(4);
        check(rx_start_cycle >= q_pop && rx_start_cycle <= q_pop + (planted("rx_next") ? 0 : 3), "rx_next",
              $sformatf("next copy started %0d cycles after the pop request", rx_start_cycle - q_pop));
      end
    end
    for (int i = 1; i < rx_served.size(); i++)
      check((rx_served[i] != rx_served[i - 1]) ^ planted("rx_alternate"), "rx_alternate",
            $sformatf("receive queue %0d served twice in a row with both holding frames", rx_served[i]));

    // A pop with no frame is ignored
    write_register(HOST_RX_POP, 32'd1);
    reg_read(HOST_RX_STATUS, value);
    check(value[1:0] == 0, "rx_pop", $sformatf("HOST_RX_STATUS %h after a pop with no frame", value));

    // Pops around the end of a copy: a pop before it releases nothing, a pop after it releases
    for (int offset = 0; offset < 30; offset++) begin
      int     n;
      longint q_pop;
      n = 20;
      rx_head_rise[0] = -1;
      irq0_cycle = -1;
      rx_frame(0, 4 * n, random_meta());
      while (rx_head_rise[0] < 0) @(posedge clk);
      access(1, HOST_RX_POP, 32'd1, rx_head_rise[0] + longint'(offset), value, q_pop);
      wait_cycles(40);
      reg_read(HOST_RX_STATUS, value);
      if (q_pop + 1 < irq0_cycle)
        check(value[0] ^ planted("rx_pop_early"), "rx_pop_early",
              $sformatf("a pop %0d cycles before the copy ended released the frame", irq0_cycle - q_pop));
      else if (q_pop > irq0_cycle + 1)
        check(!value[0], "rx_pop", $sformatf("a pop %0d cycles after the copy ended released nothing", q_pop - irq0_cycle));
      if (value[0]) pop_and_check(0);
      else rx_queued.delete(oldest_rx(0));
    end

    // Overflow counts and events
    // Inputs from this sequence change at a falling edge, because Verilator lets an input changed
    // right after a rising edge reach the design at that same edge.
    irq_counts[1] = 0;
    for (int i = 0; i < 5; i++) begin
      @(negedge clk);
      rx_dropped <= (i == 2) ? 2'b11 : 2'(1 << (i % 2));
      @(negedge clk);
      rx_dropped <= 2'b00;
      wait_cycles(3);
    end
    check_counter(HOST_RX_OVERFLOW, 3, "rx_overflow", "HOST_RX_OVERFLOW_0");
    check_counter(HOST_RX_OVERFLOW + 1, 3, "rx_overflow", "HOST_RX_OVERFLOW_1");
    check(irq_counts[1] >= 5 && irq_counts[1] <= 6, "rx_overflow", $sformatf("%0d overflow events for 6 drops in 5 cycles", irq_counts[1]));

    check_counter(HOST_RX_FRAMES, 6 + 6 + 30, "rx_count", "HOST_RX_FRAMES_0");
    check_counter(HOST_RX_FRAMES + 1, 6 + 6, "rx_count", "HOST_RX_FRAMES_1");
    check(irq_counts[0] == 54 + (planted("rx_irq") ? 1 : 0), "rx_irq", $sformatf("%0d receive events for 54 frames", irq_counts[0]));
    $display("receive: %0d receive events, %0d overflow events, served %0d frames in the alternating run", irq_counts[0],
             irq_counts[1], rx_served.size());
  endtask

  // Reads and checks the head of a port's timestamp FIFO, and pops it.
  task automatic check_ts_head(input int port, input bit pop);
    logic [31:0] value;
    int          i;
    i = first_port(1, port);
    reg_read(ts_register(port, 1), value);
    if (i < 0) begin
      check(value[8] == 0, "ts_fifo", $sformatf("TS_TAG %h of port %0d with an empty FIFO", value, port));
      return;
    end
    check(value == {23'd0, 1'b1, ts_fifo[i].tag} + (planted("ts_tag") ? 1 : 0), "ts_fifo",
          $sformatf("TS_TAG of port %0d reads %h, expected tag %h", port, value, ts_fifo[i].tag));
    reg_read(ts_register(port, 2), value);
    check(value == ts_fifo[i].seconds, "ts_fifo", $sformatf("TS_SECONDS of port %0d reads %h, expected %h", port, value, ts_fifo[i].seconds));
    reg_read(ts_register(port, 3), value);
    check(value == {2'd0, ts_fifo[i].nanoseconds}, "ts_fifo",
          $sformatf("TS_NANOSECONDS of port %0d reads %h, expected %h", port, value, ts_fifo[i].nanoseconds));
    reg_read(ts_register(port, 2), value);
    check(value == ts_fifo[i].seconds, "ts_fifo", "TS_SECONDS changed on a second read");
    if (pop) begin
      write_register(ts_register(port, 4), 32'd1);
      ts_fifo.delete(i);
    end
  endtask

  task automatic check_ts_counters(input int port);
    logic [31:0] value;
    reg_read(ts_register(port, 0), value);
    check(value[4:0] == 5'(count_port(1, port)) && value[11:8] == 4'(count_port(0, port) + (planted("ts_status") ? 1 : 0)), "ts_status",
          $sformatf("TS_STATUS of port %0d reads %h, expected %0d stored and %0d in flight", port, value, count_port(1, port),
                    count_port(0, port)));
    check_counter(ts_register(port, 5), ts_overflow[port], "ts_overflow", $sformatf("TS_OVERFLOW of port %0d", port));
    check_counter(ts_register(port, 6), ts_dropped[port], "ts_dropped", $sformatf("TS_DROPPED of port %0d", port));
    if (ts_dropped[port] != 0) begin
      reg_read(ts_register(port, 7), value);
      check(value == {24'd0, ts_dropped_tag[port]}, "ts_dropped", $sformatf("TS_DROPPED_TAG of port %0d reads %h, expected %h", port,
                                                                            value, ts_dropped_tag[port]));
    end
    check_counter(ts_register(port, 8), ts_unmatched[port], "ts_unmatched", $sformatf("TS_UNMATCHED of port %0d", port));
  endtask

  task automatic wait_stamps;
    for (int i = 0; i < 3000 && (stamps.size() != 0 || !gate_idle || other_frames.size() != 0); i++) @(posedge clk);
    wait_cycles(5);
  endtask

  task automatic case_timestamps;
    logic [31:0] value;
    longint      q;

    // Mixed classes on both ports: only PTP and host frames with bit 8 get a timestamp
    for (int round = 0; round < 40; round++) begin
      int port;
      int kind;
      port = $urandom_range(0, 1);
      kind = $urandom_range(0, 5);
      if (kind <= 2) begin
        int queue;
        queue = (kind == 2) ? 1 : 0;
        stage(16);
        send_checked(port, queue, $urandom_range(60, 64), 1'(round % 3 != 0), 8'(round));
        read_out(port, queue);
      end else begin
        other_frames.push_back('{port: port, cls: (kind == 3) ? 0 : 3, meta: 16'h0100 | 16'(round)});
      end
      if (round % 5 == 4) begin
        wait_stamps();
        check_ts_counters(0);
        check_ts_counters(1);
        while (first_port(1, 0) >= 0 || first_port(1, 1) >= 0) begin
          if (first_port(1, 0) >= 0) check_ts_head(0, 1);
          if (first_port(1, 1) >= 0) check_ts_head(1, 1);
        end
        check_ts_head(0, 0);
      end
    end
    check(irq_counts[2] == stores_expected + (planted("ts_irq") ? 1 : 0), "ts_irq",
          $sformatf("%0d timestamp events for %0d stored", irq_counts[2], stores_expected));

    // Frames in flight, read while they wait for their stamps
    stage(16);
    send_checked(0, 0, 64, 1'b1, 8'h51);
    read_out(0, 0);
    other_frames.push_back('{port: 0, cls: 3, meta: 16'h0000});
    wait_cycles(30);
    check_ts_counters(0);
    wait_stamps();

    // A full FIFO: 17 stamped frames, the 17th lost
    for (int i = 0; i < 17; i++) begin
      stage(16);
      send_checked(1, 1, 64, 1'b1, 8'(8'h60 + i));
      read_out(1, 1);
      wait_gate();
    end
    wait_stamps();
    check_ts_counters(1);
    for (int i = 0; i < 16; i++) check_ts_head(1, 1);
    check_ts_head(1, 0);

    // A stamp with nothing in flight
    stamps.push_back('{port: 0, due: cyc + 5, seconds: 32'd1, nanoseconds: 30'd2});
    wait_cycles(10);
    check_ts_counters(0);

    // The gate drops frames that asked for a timestamp, and one that did not
    stage(16);
    send_checked(0, 0, 60, 1'b1, 8'h71);
    send_checked(0, 1, 60, 1'b0, 8'h72);
    send_checked(0, 1, 60, 1'b1, 8'h73);
    gate_commands.push_back('{port: 0, queue: 0, drop: 1'b1});
    gate_commands.push_back('{port: 0, queue: 1, drop: 1'b1});
    gate_commands.push_back('{port: 0, queue: 1, drop: 1'b1});
    wait_gate();
    check_ts_counters(0);

    // The bridge and the stamp crossing go down with frames in flight
    for (int round = 0; round < 2; round++) begin
      stamps_on = 0;
      stage(16);
      send_checked(1, 0, 60, 1'b1, 8'(8'h80 + round));
      read_out(1, 0);
      other_frames.push_back('{port: 1, cls: 0, meta: 16'h0000});
      wait_gate();
      wait_cycles(5);
      reg_read(ts_register(1, 0), value);
      check(value[11:8] == 4'd2, "ts_status", $sformatf("TS_STATUS %h with two frames in flight", value));
      @(negedge clk);
      if (round == 0) tx_up[1] <= 1'b0;
      else tx_stamp_up[1] <= 1'b0;
      wait_cycles(3);
      @(negedge clk);
      if (round == 0) tx_up[1] <= 1'b1;
      else tx_stamp_up[1] <= 1'b1;
      stamps_on = 1;
      wait_cycles(3);
      check_ts_counters(1);
    end

    // After the loss, stamps match frames again
    stage(16);
    send_checked(1, 0, 60, 1'b1, 8'h90);
    read_out(1, 0);
    wait_stamps();
    check_ts_counters(1);
    check_ts_head(1, 1);

    // A pop in the cycles around a store: the pop removes the old head, the new entry stays
    for (int offset = -3; offset <= 3; offset++) begin
      longint q_pop;
      stage(16);
      send_checked(0, 0, 60, 1'b1, 8'hA0);
      read_out(0, 0);
      wait_stamps();
      stamps_on = 0;
      send_checked(0, 0, 60, 1'b1, 8'(8'hA1 + offset));
      read_out(0, 0);
      wait_gate();
      stamps.push_back('{port: 0, due: cyc + 20, seconds: 32'(offset), nanoseconds: 30'd5});
      access(1, ts_register(0, 4), 32'd1, cyc + 20 + offset, value, q_pop);
      ts_fifo.delete(first_port(1, 0));
      stamps_on = 1;
      wait_cycles(10);
      check_ts_counters(0);
      check_ts_head(0, 1);
    end
    check_ts_counters(0);
    check_ts_counters(1);
    $display("timestamps: %0d frames read out, %0d timestamps stored, dropped %0d %0d, unmatched %0d %0d, overflow %0d %0d",
             frames_read, stores_expected, ts_dropped[0], ts_dropped[1], ts_unmatched[0], ts_unmatched[1], ts_overflow[0],
             ts_overflow[1]);
  endtask

  // Core reset while a copy runs, frames wait and stamps are stored, then everything again.
  task automatic case_reset;
    logic [31:0] value;
    for (int round = 0; round < 3; round++) begin
      stage(380);
      send_checked(0, 1, 1518, 1'b1, 8'hC0);
      stage(16);
      send_checked(1, 0, 60, 1'b1, 8'hC1);
      read_out(1, 0);
      rx_frame(0, 600, random_meta());
      rx_frame(1, 300, random_meta());
      wait_stamps();
      stage(380);
      write_register(HOST_TX_SEND, {8'd0, 8'hC2, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 11'd1518});
      wait_cycles(round * 7 + 3);
      reset_bench($urandom_range(1, 5));
      stage(16);
      send_checked(0, 0, 60, 1'b1, 8'hC3);
      read_out(0, 0);
      wait_stamps();
      check_ts_counters(0);
      check_ts_head(0, 1);
      rx_frame(1, 64, random_meta());
      wait_window();
      check_window(rx_queued[oldest_rx(1)], 1);
      pop_and_check(1);
      check_counter(HOST_TX_QUEUED, 1, "tx_count", "HOST_TX_QUEUED after a reset and one send");
    end
  endtask

  initial begin
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    if (!$value$plusargs("case=%s", test_case)) test_case = "transmit";
    reset_bench(5);
    case (test_case)
      "transmit":   case_transmit();
      "receive":    case_receive();
      "timestamps": case_timestamps();
      "reset":      case_reset();
      default:      check(0, "case", $sformatf("unknown case %s", test_case));
    endcase
    wait_cycles(20);
    foreach (fail_count[name]) $display("check %s failed %0d times", name, fail_count[name]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
