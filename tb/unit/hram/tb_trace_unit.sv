// Testbench for the trace unit against the HyperRAM model: records, bursts, capacity, overflow, registers and resets.
module tb_trace_unit;
  import aoip_pkg::*;
  import hyperram_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int POWER_UP = 300;              // POWER_UP_CYCLES, shortened
  localparam int MEMORY_WORDS = 1 << 21;      // trace words

  // REGISTERS
  localparam logic [15:0] TRACE_CONTROL       = 16'h0A00;
  localparam logic [15:0] TRACE_PORT          = 16'h0A01;
  localparam logic [15:0] TRACE_STATUS        = 16'h0A02;
  localparam logic [15:0] TRACE_WRITE_POINTER = 16'h0A03;
  localparam logic [15:0] TRACE_DROPPED       = 16'h0A04;
  localparam logic [15:0] TRACE_RECORDS       = 16'h0A05;
  localparam logic [15:0] TRACE_READ_ADDR     = 16'h0A06;
  localparam logic [15:0] TRACE_READ_COUNT    = 16'h0A07;
  localparam logic [15:0] TRACE_WINDOW_PAGE   = 16'h0A08;
  localparam logic [15:0] TRACE_WINDOW        = 16'h0A80;

  localparam int ARMED       = 0;
  localparam int RUNNING     = 1;
  localparam int FULL        = 2;
  localparam int OVERFLOW    = 3;
  localparam int READY       = 4;
  localparam int LOST        = 5;
  localparam int FETCH_BUSY  = 8;
  localparam int FETCH_ERROR = 9;

  // CLOCKS
  // The core clock sweeps from -100 to +100 ppm and back every 400 us. The hram clock runs 20 to
  // 200 ppm slow, sweeping the other way, so the phase between the two drifts through every value.
  logic clk_core   = 1'b0;
  logic clk_hram   = 1'b0;
  logic clk_hram90 = 1'b0;
  real  core_ppm   = 0.0;
  real  hram_ppm   = -20.0;

  function automatic real triangle(input real period_us);
    real phase;
    phase = ($realtime / 1000.0) / period_us;
    phase = phase - $floor(phase);
    return (phase < 0.5) ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase;
  endfunction

  initial forever begin
    core_ppm = 100.0 * triangle(400.0);
    #(10.0 / (1.0 + core_ppm * 1.0e-6)) clk_core = ~clk_core;
  end

  initial forever begin
    hram_ppm = -110.0 + 90.0 * triangle(330.0);
    #(5.0 / (1.0 + hram_ppm * 1.0e-6)) clk_hram = ~clk_hram;
  end

  always @(clk_hram) clk_hram90 <= #(2.5 / (1.0 + hram_ppm * 1.0e-6)) clk_hram;

  // DUT
  logic                      rst_core_n = 1'b0;
  logic                      rst_hram_n = 1'b0;
  logic                      reg_valid  = 1'b0;
  logic                      reg_write  = 1'b0;
  logic [15:0]               reg_addr   = '0;
  logic [31:0]               reg_wdata  = '0;
  logic                      reg_ready;
  logic [31:0]               reg_rdata;
  logic [NUM_PORTS-1:0]      tap_valid  = '0;
  logic [NUM_PORTS-1:0]      tap_ready  = '0;
  tx_word_t [NUM_PORTS-1:0]  tap_word   = '0;
  logic [NUM_PORTS-1:0]      tap_frame_start;
  logic [NUM_PORTS-1:0][1:0] tap_frame_class;
  logic [47:0]               wc_seconds;
  logic [29:0]               wc_nanoseconds;
  logic [2:0]                irq_events;
  logic                      hr_ck, hr_ck_n, hr_cs_n, hr_reset_n;
  logic                      hr_rwds_o, hr_rwds_oe;
  logic [7:0]                hr_dq_o;
  logic                      hr_dq_oe;
  wire                       hr_rwds;
  wire  [7:0]                hr_dq;

  assign hr_rwds = hr_rwds_oe ? hr_rwds_o : 1'bz;
  assign hr_dq   = hr_dq_oe   ? hr_dq_o   : 8'bz;

  trace_unit #(.POWER_UP_CYCLES(POWER_UP)) dut (
    .clk_core, .rst_core_n, .clk_hram, .clk_hram90, .rst_hram_n,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_rdata,
    .tap_valid, .tap_ready, .tap_word, .tap_frame_start, .tap_frame_class,
    .wc_seconds, .wc_nanoseconds, .irq_events,
    .hr_ck, .hr_ck_n, .hr_cs_n, .hr_reset_n,
    .hr_rwds_o, .hr_rwds_oe, .hr_rwds_i(hr_rwds),
    .hr_dq_o, .hr_dq_oe, .hr_dq_i(hr_dq)
  );

  hyperram_model #(.TVCS_NS(POWER_UP * 10.0)) model (
    .ck(hr_ck), .ck_n(hr_ck_n), .cs_n(hr_cs_n), .reset_n(hr_reset_n), .rwds(hr_rwds), .dq(hr_dq)
  );

  // RESULTS
  int    passed = 0;
  int    failed = 0;
  string inject = "";
  string case_name = "basic";

  // Each check has a name, so a planted fault can be traced to the check that caught it.
  bit failed_names [string];

  // A planted fault inverts the expectation of one named check.
  function automatic bit planted(input string name);
    return inject == {"expect_", name};
  endfunction

  task automatic check(input string name, input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 40 || !failed_names.exists(name)) $display("FAIL %0t [%s]: %s", $time, name, message);
      failed_names[name] = 1'b1;
    end
  endtask

  // CORE CYCLES AND WALLCLOCK
  // The wallclock during core cycle c is the start value plus 20 ns per cycle.
  longint cycle = 0;
  longint wc_start_seconds = 48'h0001_2345_6789;
  longint wc_start_ns      = 999_000_000;

  function automatic void wallclock(input longint at, output longint seconds, output longint ns);
    longint total;
    total   = wc_start_ns + 20 * at;
    seconds = wc_start_seconds + total / 1_000_000_000;
    ns      = total % 1_000_000_000;
  endfunction

  always @(posedge clk_core) begin
    longint seconds, ns;
    cycle <= cycle + 1;
    wallclock(cycle + 1, seconds, ns);
    wc_seconds     <= 48'(seconds);
    wc_nanoseconds <= 30'(ns);
  end

  initial begin
    longint seconds, ns;
    wallclock(0, seconds, ns);
    wc_seconds     = 48'(seconds);
    wc_nanoseconds = 30'(ns);
  end

  // PIN CHECKS
  int contention = 0;

  always @(hr_dq_oe or hr_rwds_oe or model.dq_drive or model.rwds_drive) begin
    if ((hr_dq_oe && model.dq_drive) || (hr_rwds_oe && model.rwds_drive)) begin
      contention++;
      if (contention <= 5) check("contention", 1'b0, "DQ or RWDS driven by both sides");
    end
  end

  // Controller outputs during write data: RWDS must be driven whenever CK moves with CS# low after
  // the command, and the device must never see DQ released during a write.
  always @(hr_ck) begin
    if (!hr_cs_n && model.decoded && !model.is_read && !model.is_register &&
        model.edge_index >= model.first_data - ((inject == "write_drive") ? 6 : 1) && (!hr_rwds_oe || !hr_dq_oe))
      check("write_drive", 1'b0, "RWDS or DQ not driven in the data phase of a write");
  end

  // Read data at the pins: the byte of the rising edge of clock n is at DQ on the clk_hram edge that
  // starts P(4n - 1), the byte of its falling edge on the edge that starts P(4n + 1).
  int   pin_cycle      = 0;        // n of the cycle Pn that this clk_hram edge starts
  int   pin_read_bad   = 0;
  int   pin_read_bytes = 0;

  always @(posedge clk_hram) begin
    // CS# leaves ddr_out just after the edge that starts P0, so the edge after it starts P1.
    if (hr_cs_n) pin_cycle = 0;
    else begin
      pin_cycle++;
      if (model.decoded && model.is_read && !model.is_register && pin_cycle >= 4 * 15 - 1 && pin_cycle % 2 == 1 &&
          pin_cycle <= 4 * 46 + 1) begin
        int index;
        logic [7:0] want;
        index = (pin_cycle - (4 * 15 - 1)) / 2;
        want  = model.peek_byte(2 * int'(model.start_word) + index);
        pin_read_bytes++;
        if (hr_dq !== want) begin
          pin_read_bad++;
          if (pin_read_bad <= 3)
            check("read_pins", 1'b0, $sformatf("read byte %0d of word %0h at P%0d is %02h, memory holds %02h",
                                                index, model.start_word, pin_cycle, hr_dq, want));
        end
      end
    end
  end

  // REGISTER BUS
  int   reg_wait_max = 0;
  bit   bus_busy     = 1'b0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    while (bus_busy) @(posedge clk_core);
    bus_busy = 1'b1;
    // Inputs change 1 ns after the edge, because Verilator can let a nonblocking assignment made
    // at the edge reach the design at that same edge.
    @(posedge clk_core);
    #1;
    reg_valid <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (!reg_ready && waited < 64);
    rdata = reg_rdata;
    if (waited > reg_wait_max) reg_wait_max = waited;
    check("reg_latency", reg_ready && waited <= ((inject == "reg_latency") ? 0 : 3),
          $sformatf("access to %04h answered after %0d cycles", address, waited));
    #1 reg_valid <= 1'b0;
    bus_busy = 1'b0;
  endtask

  task automatic reg_wr(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_rd(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic status(output logic [31:0] value);
    reg_rd(TRACE_STATUS, value);
  endtask

  // Cycle at which the last register write completed, used to place ARM and STOP.
  longint arm_cycle  = 0;
  longint stop_cycle = 0;

  task automatic control(input logic [2:0] bits);
    reg_wr(TRACE_CONTROL, {29'b0, bits});
    if (bits[0]) arm_cycle = cycle;
    if (bits[1]) stop_cycle = cycle;
  endtask

  task automatic wait_status(input int bit_index, input bit level, input int timeout_us, input string what);
    logic [31:0] value;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    do begin
      status(value);
      if (value[bit_index] == level) break;
      #(200.0);
    end while ($realtime < limit);
    check("status_wait", (value[bit_index] == level) != planted("status_wait"), $sformatf("%s: TRACE_STATUS %08h", what, value));
  endtask

  // IRQ EVENTS
  int irq_count [3] = '{0, 0, 0};

  always @(posedge clk_core) begin
    for (int i = 0; i < 3; i++) if (irq_events[i]) irq_count[i] = irq_count[i] + 1;
  end

  // FRAMES
  typedef struct {
    int          port;
    int          frame_class;
    int          length;
    int          lane;             // first byte's lane
    bit          cut;              // no eop, the next first word cuts it
    int          gap;              // idle cycles before the first word
    int          stall;            // percent of cycles with valid low inside the frame
    logic [7:0]  data [$];
  } frame_t;

  // What the tap saw of a frame
  typedef struct {
    int          port;
    int          frame_class;
    int          length;
    bit          cut;
    longint      first_cycle;
    longint      last_cycle;
    longint      ready_cycle;
    int          offset;
    logic [7:0]  data [$];
  } seen_t;

  frame_t pending [NUM_PORTS][$];
  seen_t  seen    [NUM_PORTS][$];
  bit     burst_mode = 1'b0;       // bridge takes a word every cycle, above line rate
  int     line_free [NUM_PORTS] = '{-32768, -32768};

  function automatic frame_t make_frame(input int port, input int frame_class, input int length, input int seed);
    frame_t frame;
    frame.port        = port;
    frame.frame_class = frame_class;
    frame.length      = length;
    frame.lane        = (frame_class == 0) ? 2 : 0;
    frame.cut         = 1'b0;
    frame.gap         = 0;
    frame.stall       = 0;
    frame.data.delete();
    for (int i = 0; i < length; i++) frame.data.push_back(8'((seed * 251 + i * 17 + (i >> 8)) ^ (seed >> 3)));
    return frame;
  endfunction

  task automatic queue_frame(input frame_t frame);
    pending[frame.port].push_back(frame);
  endtask

  function automatic bit tap_idle();
    return pending[0].size() == 0 && pending[1].size() == 0 && !sending[0] && !sending[1];
  endfunction

  task automatic wait_tap_idle();
    while (!tap_idle()) @(posedge clk_core);
    repeat (4) @(posedge clk_core);
  endtask

  // TAP DRIVER AND BRIDGE
  // The gate side offers the frame's words in order, and the bridge side takes them while it has
  // room, draining at the line rate of 0.625 words a cycle with 24 bytes of gap per frame.
  bit         sending   [NUM_PORTS] = '{1'b0, 1'b0};
  frame_t     current   [NUM_PORTS];
  int         word_index[NUM_PORTS] = '{0, 0};
  int         words_of  [NUM_PORTS] = '{0, 0};
  int         idle_left [NUM_PORTS] = '{0, 0};
  int         fifo_words[NUM_PORTS] = '{0, 0};
  int         fifo_eops [NUM_PORTS][$];
  real        credit    [NUM_PORTS] = '{0.0, 0.0};
  int         gap_left  [NUM_PORTS] = '{0, 0};
  seen_t      open_frame[NUM_PORTS];
  bit         is_open   [NUM_PORTS] = '{1'b0, 1'b0};
  int         open_words[NUM_PORTS] = '{0, 0};

  function automatic tx_word_t frame_word(input frame_t frame, input int index, input int total);
    tx_word_t word;
    word.sop  = (index == 0);
    word.eop  = (index == total - 1) && !frame.cut;
    word.lane = word.sop ? 2'(frame.lane) : (word.eop ? 2'((frame.lane + frame.length - 1) % 4) : 2'd0);
    for (int b = 0; b < 4; b++) begin
      int position = index * 4 + b - frame.lane;
      logic [7:0] value;
      value = (position >= 0 && position < frame.length) ? frame.data[position] : 8'($urandom);
      word.data[31 - 8 * b -: 8] = value;
    end
    return word;
  endfunction

  logic [1:0] offer_class [NUM_PORTS] = '{2'd0, 2'd0};

  always @(posedge clk_core) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      bit taken;
      taken = tap_valid[p] && tap_ready[p];

      // A core reset clears the gate, the bridge and the line estimate.
      if (!rst_core_n) begin
        sending[p]    = 1'b0;
        is_open[p]    = 1'b0;
        fifo_words[p] = 0;
        fifo_eops[p].delete();
        gap_left[p]   = 0;
        line_free[p]  = -32768;
        line_step[p]  = 0;
        tap_valid[p] <= 1'b0;
        tap_ready[p] <= 1'b0;
        continue;
      end

      // monitor, as the bridge input
      if (taken) monitor_word(p, tap_word[p]);
      line_free[p] = saturate(line_free[p] - 5 + line_step[p]);
      line_step[p] = 0;

      // bridge
      if (taken) begin
        fifo_words[p]++;
        if (tap_word[p].eop) fifo_eops[p].push_back(fifo_words[p]);
      end
      if (gap_left[p] > 0) gap_left[p]--;
      else if (fifo_words[p] > 0) begin
        credit[p] += 0.625;
        if (credit[p] >= 1.0) begin
          credit[p] -= 1.0;
          fifo_words[p]--;
          foreach (fifo_eops[p][i]) fifo_eops[p][i]--;
          if (fifo_eops[p].size() > 0 && fifo_eops[p][0] == 0) begin
            void'(fifo_eops[p].pop_front());
            gap_left[p] = 10;
          end
        end
      end else credit[p] = 0.0;
      tap_ready[p] <= burst_mode ? 1'b1 : (fifo_words[p] < 31);

      // gate: a word once offered stays until the bridge takes it
      if (taken) begin
        word_index[p]++;
        if (word_index[p] == words_of[p]) sending[p] = 1'b0;
      end
      if (!tap_valid[p] || taken) begin
        if (!sending[p] && pending[p].size() > 0) begin
          current[p]    = pending[p].pop_front();
          sending[p]    = 1'b1;
          word_index[p] = 0;
          words_of[p]   = (current[p].lane + current[p].length + 3) / 4;
          idle_left[p]  = current[p].gap;
        end
        if (sending[p] && idle_left[p] > 0) begin
          idle_left[p]--;
          tap_valid[p] <= 1'b0;
        end else if (sending[p] && (word_index[p] == 0 || $urandom_range(99) >= current[p].stall)) begin
          tap_valid[p]   <= 1'b1;
          tap_word[p]    <= frame_word(current[p], word_index[p], words_of[p]);
          offer_class[p] <= 2'(current[p].frame_class);
        end else begin
          tap_valid[p] <= 1'b0;
        end
      end
    end
  end

  // The gate's frame start is the cycle the bridge takes the first word.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      tap_frame_start[p] = tap_valid[p] && tap_ready[p] && tap_word[p].sop;
      tap_frame_class[p] = offer_class[p];
    end
  end

  // LINE ESTIMATE AND FRAME LOG, from the words the bridge took
  int line_step [NUM_PORTS] = '{0, 0};

  function automatic int saturate(input int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  task automatic monitor_word(input int p, input tx_word_t word);
    if (word.sop) begin
      if (is_open[p]) begin
        open_frame[p].cut        = 1'b1;
        open_frame[p].last_cycle = cycle;
        seen[p].push_back(open_frame[p]);
      end
      is_open[p] = 1'b1;
      open_words[p] = 0;
      open_frame[p].port        = p;
      open_frame[p].frame_class = current[p].frame_class;
      open_frame[p].cut         = 1'b0;
      open_frame[p].first_cycle = cycle;
      open_frame[p].ready_cycle = -1;
      open_frame[p].data.delete();
    end
    if (!is_open[p]) return;
    open_words[p]++;
    for (int b = 0; b < 4; b++) begin
      bit inside_frame;
      inside_frame = (!word.sop || b >= word.lane) && (!word.eop || b <= word.lane);
      if (inside_frame) open_frame[p].data.push_back(word.data[31 - 8 * b -: 8]);
    end
    // The end mark crosses with the write pointer, so a frame of fewer than 16 words keeps
    // the lead of 19 units (76 ns).
    if (open_words[p] == 16 || (word.eop && open_frame[p].ready_cycle < 0)) begin
      int lead;
      int base;
      lead = 19;
      base = (line_free[p] > lead) ? line_free[p] : lead;
      open_frame[p].ready_cycle = cycle;
      open_frame[p].offset      = base;
      line_free[p] = base;
    end
    if (word.eop) begin
      open_frame[p].length     = open_frame[p].data.size();
      open_frame[p].last_cycle = cycle;
      line_step[p] = 2 * (open_frame[p].length + 24);
      seen[p].push_back(open_frame[p]);
      is_open[p] = 1'b0;
    end
  endtask

  // EXPECTED TRACE
  function automatic void wire_time(input seen_t frame, output logic [31:0] seconds, output logic [29:0] ns);
    longint s, n;
    int offset;
    offset = frame.offset;
    if (inject == "time") offset = offset + 1;
    wallclock(frame.ready_cycle, s, n);
    n = n + 4 * offset;
    s = s + n / 1_000_000_000;
    n = n % 1_000_000_000;
    seconds = 32'(s);
    ns      = 30'(n);
  endfunction

  function automatic logic [31:0] word_of(input int address);
    return model.peek_trace_word(address);
  endfunction

  // Parse the capture in the memory and compare it with the frames the tap saw between ARM and STOP.
  // Gap records take the place of the frames they count. Returns the words used by records.
  task automatic verify_capture(input int port, input bit drops_allowed, input bit full_expected,
                                input string what);
    logic [31:0] value, state, pointer, records, dropped;
    seen_t       expected [$];
    int          position = 0;
    int          record   = 0;
    int          index    = 0;
    int          gaps     = 0;
    int          gap_frames = 0;
    int          frame_errors = 0;
    int          padding_errors = 0;
    int          unwritten = 0;
    int          end_of_records;

    wait_status(RUNNING, 1'b0, 400000, {what, ": RUNNING falls"});
    reg_rd(TRACE_WRITE_POINTER, pointer);
    reg_rd(TRACE_RECORDS, records);
    reg_rd(TRACE_DROPPED, dropped);
    status(state);

    // frames of the capture: first word after ARM, last word before STOP
    foreach (seen[port][i]) begin
      if (seen[port][i].first_cycle > arm_cycle &&
          (full_expected || seen[port][i].last_cycle < stop_cycle))
        expected.push_back(seen[port][i]);
    end

    check("pointer", pointer % ((inject == "pointer") ? 128 : 64) == 0 && pointer <= MEMORY_WORDS,
          $sformatf("%s: TRACE_WRITE_POINTER %0d", what, pointer));

    while (position < pointer) begin
      logic [31:0] header [4];
      int kind;
      value = word_of(position);
      if (value == 32'h0) break;
      for (int w = 0; w < 4; w++) header[w] = word_of(position + w);
      kind = value[31:24];
      check("record_number", header[1] == record + ((inject == "number") ? 1 : 0),
            $sformatf("%s: record at word %0d has number %0d, expected %0d", what, position, header[1], record));
      check("header_zero", value[20:16] == 5'b0 && header[3][31:30] == 2'b0,
            $sformatf("%s: reserved header bits %08h %08h", what, value, header[3]));
      if (kind == 1) begin
        seen_t frame;
        logic [31:0] seconds;
        logic [29:0] ns;
        int length;
        if (index >= expected.size()) begin
          check("extra_record", 1'b0, $sformatf("%s: frame record at word %0d beyond the %0d frames sent", what, position, expected.size()));
          break;
        end
        frame = expected[index];
        while (frame.cut && index < expected.size()) begin
          check("cut_recorded", 1'b0, $sformatf("%s: a cut frame was not reported by a gap record", what));
          index++;
          frame = expected[index];
        end
        length = frame.length + ((inject == "length") ? 1 : 0);
        wire_time(frame, seconds, ns);
        check("frame_header", value[23:22] == 2'(frame.frame_class) + ((inject == "class") ? 2'd1 : 2'd0) &&
                              value[21] == 1'(port) && value[15:0] == 16'(length),
              $sformatf("%s: record %0d header %08h, expected class %0d port %0d length %0d", what, record, value,
                        frame.frame_class, port, length));
        check("wire_time", header[2] == seconds && header[3][29:0] == ns,
              $sformatf("%s: record %0d time %08h.%09d, expected %08h.%09d (offset %0d)", what, record,
                        header[2], header[3][29:0], seconds, ns, frame.offset));
        for (int k = 0; k < (value[15:0] + 3) / 4; k++) begin
          logic [31:0] data, want;
          data = word_of(position + 4 + k);
          for (int b = 0; b < 4; b++) begin
            int at;
            at = 4 * k + b;
            want[31 - 8 * b -: 8] = (at < frame.length) ? frame.data[at] : 8'h00;
          end
          if (inject == "data" && record == 1 && k == 3) want = want ^ 32'h0000_0100;
          if (data !== want) begin
            frame_errors++;
            if (frame_errors <= 5)
              check("frame_data", 1'b0, $sformatf("%s: record %0d word %0d is %08h, expected %08h", what, record, k, data, want));
          end
        end
        position += 4 + (value[15:0] + 3) / 4;
        index++;
      end else if (kind == 2) begin
        int count;
        count = value[15:0] + ((inject == "gap") ? 1 : 0);
        check("gap_allowed", (drops_allowed) != planted("gap_allowed"), $sformatf("%s: gap record %0d of %0d frames without overload", what, record, count));
        if (index < expected.size()) begin
          longint first_s, first_ns, last_s, last_ns, at;
          seen_t frame;
          frame = expected[index];
          check("gap_header", value[23:22] == 2'(frame.frame_class) && value[21] == 1'(port) && count >= 1,
                $sformatf("%s: gap record %0d header %08h, first dropped frame class %0d", what, record, value, frame.frame_class));
          // the time lies between the first word of the dropped frame and the word that cut it or its last word
          wallclock(frame.first_cycle, first_s, first_ns);
          wallclock(frame.last_cycle, last_s, last_ns);
          at = longint'(header[2]) * 1_000_000_000 + longint'(header[3][29:0]);
          check("gap_time", at >= (first_s % (64'd1 << 32)) * 1_000_000_000 + first_ns &&
                            at <= (last_s % (64'd1 << 32)) * 1_000_000_000 + last_ns,
                $sformatf("%s: gap record %0d time %0d.%09d outside the dropped frame's words, %0d.%09d to %0d.%09d (cut %0d, %0d bytes)",
                          what, record, header[2], header[3][29:0], first_s % (64'd1 << 32), first_ns,
                          last_s % (64'd1 << 32), last_ns, frame.cut, frame.length));
        end
        gaps++;
        gap_frames += count;
        index += count;
        position += 4;
      end else begin
        check("record_type", 1'b0, $sformatf("%s: word %0d is %08h, not a record header", what, position, value));
        break;
      end
      record++;
    end
    end_of_records = position;

    // padding up to the write pointer
    for (int w = end_of_records; w < pointer; w++) begin
      if (word_of(w) != 32'h0) padding_errors++;
    end
    check("padding", padding_errors == 0 && pointer - end_of_records < 64 + ((inject == "padding") ? -64 : 0),
          $sformatf("%s: %0d padding words not zero, records end at %0d, pointer %0d", what, padding_errors, end_of_records, pointer));
    for (int w = 0; w < pointer; w++) if (!model.trace_word_written(w)) unwritten++;
    check("written", (unwritten == 0) != planted("written"), $sformatf("%s: %0d words below the write pointer were never written", what, unwritten));

    if (!full_expected)
      check("all_frames", index == expected.size(),
            $sformatf("%s: %0d frames accounted for in the trace, %0d sent", what, index, expected.size()));
    else begin
      int next_words;
      next_words = (index < expected.size()) ? 4 + (expected[index].length + 3) / 4 : 0;
      check("full_boundary", index < expected.size() && index > 0 && end_of_records + next_words > MEMORY_WORDS,
            $sformatf("%s: %0d of %0d frames recorded, records end at word %0d, the next needs %0d", what, index,
                      expected.size(), end_of_records, next_words));
    end
    check("records_register", records == record, $sformatf("%s: TRACE_RECORDS %0d, %0d records in the memory", what, records, record));
    check("dropped_register", dropped == gap_frames, $sformatf("%s: TRACE_DROPPED %0d, gap records count %0d", what, dropped, gap_frames));
    check("overflow_status", (state[OVERFLOW] == (gap_frames > 0)) != planted("overflow_status"), $sformatf("%s: OVERFLOW %0d with %0d drops", what, state[OVERFLOW], gap_frames));
    check("full_status", state[FULL] == full_expected, $sformatf("%s: FULL %0d", what, state[FULL]));
    check("armed_after", (state[ARMED] == 1'b0) != planted("armed_after"), $sformatf("%s: ARMED still set after the capture ended", what));
    if (!drops_allowed) check("no_gap", (gaps == 0) != planted("no_gap"), $sformatf("%s: %0d gap records", what, gaps));
    $display("%s: %0d records, %0d frames, %0d gap records for %0d drops, %0d words", what, record, index, gaps, gap_frames, pointer);
    captured_words = pointer;
  endtask

  int     captured_words = 0;
  int     log_base = 0;       // first model transaction since ARM
  longint arm_ps   = 0;

  // Write bursts of the last capture as the model logged them
  task automatic verify_bursts(input int words, input string what);
    int writes = 0;
    int bad    = 0;
    int reads  = 0;
    longint longest = 0;
    longint shortest_high = 64'd1 << 40;
    longint previous_end = -1;
    for (int i = log_base; i < model.log_size(); i++) begin
      txn_t entry;
      entry = model.log_entry(i);
      if (previous_end >= 0 && entry.start_ps - previous_end < shortest_high) shortest_high = entry.start_ps - previous_end;
      previous_end = entry.start_ps + entry.low_ps;
      // A burst begun before ARM belongs to the capture that a core reset cut, masked from the reset on.
      if (entry.kind == TXN_MEM_WRITE && entry.start_ps < arm_ps) begin
        check("masked_burst", entry.bytes == 256 && entry.masked % 4 == 0,
              $sformatf("%s: burst cut by a reset, %0d bytes, %0d masked", what, entry.bytes, entry.masked));
        continue;
      end
      if (entry.kind == TXN_MEM_WRITE) begin
        logic [47:0] want;
        want = 48'h2000_0000_0000 + (48'(128 * writes + ((inject == "burst") ? 128 : 0)) >> 3 << 16);
        if (entry.bytes != 256 || entry.ca != want || entry.masked != 0 || entry.latency != 12) begin
          bad++;
          if (bad <= 3)
            check("write_burst", 1'b0, $sformatf("%s: write %0d CA %012h (expected %012h) %0d bytes %0d masked latency %0d",
                                                what, writes, entry.ca, want, entry.bytes, entry.masked, entry.latency));
        end
        if (entry.low_ps > longest) longest = entry.low_ps;
        check("write_cs_low", entry.low_ps <= ((inject == "write_cs_low") ? 1_421_000 : 1_431_000), $sformatf("%s: write burst CS# low %0d ps", what, entry.low_ps));
        check("write_ck", entry.period_ps >= ((inject == "write_ck") ? 10_100 : 9_999), $sformatf("%s: write CK period %0d ps", what, entry.period_ps));
        writes++;
      end else if (entry.kind == TXN_MEM_READ) begin
        check("read_burst", entry.bytes == ((inject == "read_burst") ? 32 : 64) && entry.ca[47:45] == 3'b101 && entry.ca[2:0] == 0 && entry.ca[16] == 1'b0
                            && entry.latency == 12,
              $sformatf("%s: read CA %012h %0d bytes latency %0d", what, entry.ca, entry.bytes, entry.latency));
        check("read_cs_low", entry.low_ps <= ((inject == "read_cs_low") ? 1_841_000 : 1_851_000), $sformatf("%s: read burst CS# low %0d ps", what, entry.low_ps));
        check("read_ck", entry.period_ps >= ((inject == "read_ck") ? 40_100 : 39_990), $sformatf("%s: read CK period %0d ps", what, entry.period_ps));
        reads++;
      end else if (entry.kind == TXN_REG_WRITE) begin
        check("cr0_write", entry.ca == 48'h6000_0100_0000 && entry.reg_value == 16'h8F1F,
              $sformatf("%s: register write CA %012h value %04h", what, entry.ca, entry.reg_value));
      end else if (entry.kind == TXN_REG_READ) begin
        check("register_read", 1'b0, $sformatf("%s: register read CA %012h", what, entry.ca));
      end
    end
    // Five clk_hram cycles of CS# high between transactions, which the model's tRWR of 40 ns would
    // still pass at four.
    check("cs_high", shortest_high >= ((inject == "cs_high") ? 60_000 : 49_990), $sformatf("%s: CS# high for %0d ps", what, shortest_high));
    check("burst_count", writes == words / 64 + ((inject == "burst_count") ? 1 : 0), $sformatf("%s: %0d write bursts for %0d words", what, writes, words));
    $display("%s: %0d write bursts, %0d read bursts, longest write CS# low %0d ns, shortest CS# high %0d ps", what, writes,
             reads, longest / 1000, shortest_high);
  endtask

  // FETCH AND WINDOW
  logic [31:0] buffer_copy [256];

  task automatic fetch(input int address, input int count, output bit error);
    logic [31:0] value;
    reg_wr(TRACE_READ_ADDR, 32'(address));
    reg_wr(TRACE_READ_COUNT, 32'(count));
    control(3'b100);
    wait_status(FETCH_BUSY, 1'b0, 2000, "fetch ends");
    status(value);
    error = value[FETCH_ERROR];
  endtask

  task automatic read_window(output logic [31:0] words [256]);
    for (int page = 0; page < 2; page++) begin
      reg_wr(TRACE_WINDOW_PAGE, 32'(page));
      for (int k = 0; k < 128; k++) reg_rd(TRACE_WINDOW + 16'(k), words[128 * page + k]);
    end
  endtask

  // Fetch count words at address and compare them with the memory, and the rest of the buffer with
  // what it held before.
  task automatic fetch_compare(input int address, input int count, input string what);
    bit error;
    logic [31:0] words [256];
    int mismatches = 0;
    int effective;
    effective = (count == 0 || count > 256) ? 256 : count;
    fetch(address, count, error);
    check("fetch_error", (!error) != planted("fetch_error"), $sformatf("%s: FETCH_ERROR", what));
    read_window(words);
    for (int i = 0; i < 256; i++) begin
      logic [31:0] want;
      want = (i < effective) ? word_of((address & ~15) + i) : buffer_copy[i];
      if (inject == "window" && i == 5) want = want + 1;
      if (words[i] !== want) begin
        mismatches++;
        if (mismatches <= 3)
          $display("  %s: buffer word %0d is %08h, expected %08h", what, i, words[i], want);
      end
      buffer_copy[i] = words[i];
    end
    check("fetch_data", mismatches == 0, $sformatf("%s: %0d buffer words differ", what, mismatches));
  endtask

  // STIMULUS
  task automatic start_up();
    rst_core_n = 1'b0;
    rst_hram_n = 1'b0;
    repeat (5) @(posedge clk_hram);
    @(posedge clk_hram) #1 rst_hram_n = 1'b1;
    repeat (3) @(posedge clk_core);
    @(posedge clk_core) #1 rst_core_n = 1'b1;
    wait_status(READY, 1'b1, 200, "READY after start-up");
    begin
      txn_t entry;
      check("cr0_write", model.log_size() == 1, $sformatf("%0d transactions before READY", model.log_size()));
      entry = model.log_entry(0);
      check("cr0_write", entry.kind == TXN_REG_WRITE && entry.ca == 48'h6000_0100_0000 &&
                         entry.reg_value == ((inject == "cr0_write") ? 16'h8F17 : 16'h8F1F),
            $sformatf("first transaction CA %012h value %04h", entry.ca, entry.reg_value));
    end
  endtask

  task automatic arm(input int port);
    logic [31:0] value;
    reg_wr(TRACE_PORT, 32'(port));
    log_base = model.log_size();
    arm_ps   = longint'($realtime * 1000.0);
    model.clear_written();
    for (int p = 0; p < NUM_PORTS; p++) seen[p].delete();
    irq_count = '{0, 0, 0};
    control(3'b001);
    status(value);
    check("armed", (value[ARMED] && value[RUNNING]) != planted("armed"), $sformatf("ARM: TRACE_STATUS %08h", value));
  endtask

  // Every class and length on the port, audio at lane 2, with stalls and gaps.
  task automatic every_frame(input int port, input int count, input int seed);
    for (int i = 0; i < count; i++) begin
      frame_t frame;
      int frame_class, length;
      frame_class = i % 4;
      case (i % 7)
        0: length = 60;
        1: length = 61 + (i % 3);
        2: length = 64 + $urandom_range(3);
        3: length = 1518;
        4: length = 54 + 3 * 6 * (1 + $urandom_range(7));
        5: length = $urandom_range(60, 1518);
        default: length = 100 + $urandom_range(300);
      endcase
      if (frame_class == 0 && length < 72) length = 72;
      frame = make_frame(port, frame_class, length, seed + i);
      frame.gap   = (i % 5 == 0) ? $urandom_range(200) : $urandom_range(3);
      frame.stall = (i % 3 == 0) ? 20 : 0;
      queue_frame(frame);
    end
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // CASES
  task automatic case_basic(input int port);
    logic [31:0] value;
    start_up();
    quiet(2000);
    arm(port);
    quiet(20);
    every_frame(port, 120, 7);
    every_frame(1 - port, 40, 99);
    wait_tap_idle();
    quiet(50);
    control(3'b010);
    verify_capture(port, 1'b0, 1'b0, $sformatf("port %0d", port));
    verify_bursts(captured_words, $sformatf("port %0d", port));
    check("irq_capture", irq_count[0] == ((inject == "irq") ? 2 : 1), $sformatf("capture end events %0d", irq_count[0]));
    check("irq_drop", (irq_count[2] == 0) != planted("irq_drop"), $sformatf("drop events %0d", irq_count[2]));

    // read back through the window
    fetch_compare(0, 256, "fetch from 0");
    fetch_compare(captured_words - 256, 256, "fetch of the last block");
    fetch_compare(64, 20, "fetch of 20 words");
    fetch_compare(128, 0, "fetch count 0");
    fetch_compare(MEMORY_WORDS - 16, 300, "fetch across the end of the memory");
    check("irq_fetch", (irq_count[1] == 5) != planted("irq_fetch"), $sformatf("fetch end events %0d", irq_count[1]));

    // the window has no side effect on read
    begin
      logic [31:0] first, second;
      reg_wr(TRACE_WINDOW_PAGE, 32'h0);
      reg_rd(TRACE_WINDOW + 16'd7, first);
      reg_rd(TRACE_WINDOW + 16'd8, second);
      reg_rd(TRACE_WINDOW + 16'd7, second);
      check("window_repeat", (first == second && first == buffer_copy[7]) != planted("window_repeat"), "window read twice differs");
    end
    status(value);
    check("idle_status", (value[READY] && !value[RUNNING] && !value[FETCH_BUSY] && !value[FETCH_ERROR]) != planted("idle_status"),
          $sformatf("TRACE_STATUS %08h at the end", value));
  endtask

  // Frames under way at ARM and at STOP are not recorded, a FETCH runs during the capture.
  task automatic case_edges();
    frame_t frame;
    start_up();
    quiet(2000);
    frame = make_frame(0, 3, 1518, 5);
    frame.stall = 60;
    queue_frame(frame);
    quiet(60);
    arm(0);
    every_frame(0, 30, 300);
    quiet(3000);
    fetch_compare(0, 64, "fetch during the capture");
    wait_tap_idle();
    frame = make_frame(0, 2, 1518, 6);
    frame.stall = 60;
    queue_frame(frame);
    quiet(80);
    control(3'b010);
    wait_tap_idle();
    verify_capture(0, 1'b0, 1'b0, "frames under way at ARM and STOP");
    verify_bursts(captured_words, "edges");
  endtask

  // Faster than the line: the ring and the descriptor queue fill, and cut frames.
  task automatic case_overflow();
    logic [31:0] value;
    start_up();
    quiet(2000);
    burst_mode = 1'b1;
    arm(1);
    for (int i = 0; i < 400; i++) begin
      frame_t frame;
      frame = make_frame(1, i % 4, (i % 11 == 0) ? 1518 : 60 + (i % 5), 1000 + i);
      if (frame.frame_class == 0) frame.length = 72;
      frame.cut = (i % 37 == 5);
      queue_frame(frame);
    end
    every_frame(0, 20, 4000);
    wait_tap_idle();
    burst_mode = 1'b0;
    quiet(2000);
    status(value);
    check("overflow_set", value[OVERFLOW] && inject != "overflow_set", $sformatf("TRACE_STATUS %08h after overload", value));
    repeat (5) status(value);
    check("overflow_kept", (value[OVERFLOW]) != planted("overflow_kept"), "reading TRACE_STATUS cleared OVERFLOW");
    every_frame(1, 10, 5000);
    wait_tap_idle();
    quiet(50);
    control(3'b010);
    verify_capture(1, 1'b1, 1'b0, "overflow");
    verify_bursts(captured_words, "overflow");
    check("irq_drop", (irq_count[2] == 1) != planted("irq_drop"), $sformatf("first-drop events %0d", irq_count[2]));
    arm(1);
    status(value);
    check("arm_clears", (!value[OVERFLOW]) != planted("arm_clears"), $sformatf("ARM leaves TRACE_STATUS %08h", value));
    control(3'b010);
  endtask

  // Registers: reset values, fields, unlisted addresses, refused commands.
  task automatic case_registers();
    logic [31:0] value;
    rst_core_n = 1'b0;
    rst_hram_n = 1'b0;
    repeat (5) @(posedge clk_core);
    @(posedge clk_core) #1 rst_core_n = 1'b1;
    quiet(2);
    status(value);
    check("reset_status", (value == 32'h0) != planted("reset_status"), $sformatf("TRACE_STATUS %08h in hram reset", value));
    reg_rd(TRACE_READ_COUNT, value);
    check("reset_value", value == ((inject == "reset_value") ? 32'd255 : 32'd256), $sformatf("TRACE_READ_COUNT resets to %0d", value));
    reg_rd(TRACE_PORT, value);
    check("reset_value", value == 0, $sformatf("TRACE_PORT resets to %0d", value));
    reg_rd(TRACE_CONTROL, value);
    check("control_zero", (value == 0) != planted("control_zero"), "TRACE_CONTROL reads non-zero");

    // ARM and FETCH without READY
    control(3'b101);
    status(value);
    check("refused_arm", (!value[ARMED] && value[FETCH_ERROR] && !value[FETCH_BUSY]) != planted("refused_arm"),
          $sformatf("ARM and FETCH without READY: TRACE_STATUS %08h", value));

    @(posedge clk_hram) #1 rst_hram_n = 1'b1;
    wait_status(READY, 1'b1, 200, "READY");

    reg_wr(TRACE_READ_ADDR, 32'hFFFF_FFFF);
    reg_rd(TRACE_READ_ADDR, value);
    check("field_mask", value == ((inject == "field_mask") ? 32'h001F_FFF8 : 32'h001F_FFF0), $sformatf("TRACE_READ_ADDR reads %08h", value));
    reg_wr(TRACE_READ_COUNT, 32'hFFFF_FFFF);
    reg_rd(TRACE_READ_COUNT, value);
    check("field_mask", value == 32'h1FF, $sformatf("TRACE_READ_COUNT reads %08h", value));
    reg_wr(TRACE_PORT, 32'hFFFF_FFFF);
    reg_rd(TRACE_PORT, value);
    check("field_mask", value == 32'h1, $sformatf("TRACE_PORT reads %08h", value));
    reg_wr(TRACE_WINDOW_PAGE, 32'hFFFF_FFFF);
    reg_rd(TRACE_WINDOW_PAGE, value);
    check("field_mask", value == 32'h1, $sformatf("TRACE_WINDOW_PAGE reads %08h", value));
    reg_wr(TRACE_WRITE_POINTER, 32'h1234);
    reg_rd(TRACE_WRITE_POINTER, value);
    check("read_only", (value == 0) != planted("read_only"), $sformatf("TRACE_WRITE_POINTER written to %08h", value));
    for (int a = 9; a < 16'h80; a += 13) begin
      reg_rd(16'h0A00 + 16'(a), value);
      check("unlisted", (value == 0) != planted("unlisted"), $sformatf("address %04h reads %08h", 16'h0A00 + a, value));
    end

    // one write with STOP, ARM and FETCH acts in that order
    reg_wr(TRACE_PORT, 32'h0);
    reg_wr(TRACE_READ_ADDR, 32'h0);
    reg_wr(TRACE_READ_COUNT, 32'd16);
    model.clear_written();
    control(3'b111);
    status(value);
    check("control_order", (value[ARMED] && !value[FETCH_ERROR]) != planted("control_order"),
          $sformatf("STOP, ARM and FETCH together: TRACE_STATUS %08h", value));
    wait_status(FETCH_BUSY, 1'b0, 100, "fetch ends");

    // a second ARM while running changes nothing
    for (int i = 0; i < 3; i++) queue_frame(make_frame(0, 2, 200, i));
    wait_tap_idle();
    quiet(400);
    reg_wr(TRACE_CONTROL, 32'h1);
    reg_rd(TRACE_RECORDS, value);
    check("arm_running", (value == 3) != planted("arm_running"), $sformatf("TRACE_RECORDS %0d after a second ARM", value));
    control(3'b010);
    verify_capture(0, 1'b0, 1'b0, "registers");

    // a FETCH while FETCH_BUSY is ignored
    fetch_compare(0, 256, "fetch of the three records");
    reg_wr(TRACE_READ_ADDR, 32'd0);
    reg_wr(TRACE_READ_COUNT, 32'd256);
    control(3'b100);
    reg_wr(TRACE_READ_ADDR, 32'd512);
    control(3'b100);
    wait_status(FETCH_BUSY, 1'b0, 2000, "fetch ends");
    begin
      logic [31:0] words [256];
      int mismatches = 0;
      read_window(words);
      for (int i = 0; i < 256; i++) if (words[i] !== word_of(i)) mismatches++;
      check("fetch_ignored", (mismatches == 0) != planted("fetch_ignored"),
            $sformatf("a FETCH while busy changed %0d buffer words", mismatches));
    end

    // an empty capture
    arm(0);
    control(3'b010);
    wait_status(RUNNING, 1'b0, 1000, "STOP of an empty capture");
    reg_rd(TRACE_WRITE_POINTER, value);
    check("empty_capture", (value == 0) != planted("empty_capture"), $sformatf("empty capture leaves TRACE_WRITE_POINTER %0d", value));
  endtask

  // An hram reset alone in mid-capture, with ARM and FETCH in the first core cycle after its release.
  task automatic case_hram_reset();
    logic [31:0] value;
    start_up();
    quiet(2000);
    arm(0);
    every_frame(0, 60, 77);
    quiet(6000);
    fork
      begin
        bit error;
        fetch(0, 256, error);
      end
    join_none
    quiet(20);

    // reset while a burst is on the pins
    while (!hr_cs_n) @(posedge clk_hram);
    while (hr_cs_n) @(posedge clk_hram);
    repeat ($urandom_range(5, 60)) @(posedge clk_hram);
    #(0.2 + 0.001 * $urandom_range(9500));
    rst_hram_n = 1'b0;
    @(posedge clk_hram);
    @(negedge clk_hram);
    #(1.0);
    check("idle_pins", hr_cs_n && !hr_reset_n && !hr_dq_oe && !hr_rwds_oe && !hr_ck && inject != "idle_pins",
          $sformatf("pins in hram reset: CS# %b RESET# %b DQ oe %b RWDS oe %b CK %b", hr_cs_n, hr_reset_n, hr_dq_oe, hr_rwds_oe, hr_ck));
    repeat (30) @(posedge clk_hram);
    wait_status(LOST, 1'b1, 20, "LOST after the hram reset");
    status(value);
    check("lost_state", (!value[ARMED] && !value[RUNNING] && !value[READY] && !value[FETCH_BUSY] && value[FETCH_ERROR]) != planted("lost_state"),
          $sformatf("TRACE_STATUS %08h in hram reset", value));

    // release, then ARM and FETCH in the first core cycle after it
    while (bus_busy) @(posedge clk_core);
    bus_busy = 1'b1;
    @(posedge clk_hram) #1 rst_hram_n = 1'b1;
    @(posedge clk_core);
    #1;
    reg_valid <= 1'b1;
    reg_write <= 1'b1;
    reg_addr  <= TRACE_CONTROL;
    reg_wdata <= 32'h5;
    do @(posedge clk_core); while (!reg_ready);
    #1 reg_valid <= 1'b0;
    bus_busy = 1'b0;
    status(value);
    check("refused_after_reset", (!value[ARMED] && value[FETCH_ERROR] && !value[READY]) != planted("refused_after_reset"),
          $sformatf("ARM and FETCH right after the hram release: TRACE_STATUS %08h", value));
    wait_tap_idle();
    wait_status(READY, 1'b1, 200, "READY after the hram reset");

    // the device was started again with one CR0 write, and a new capture is complete
    begin
      int register_writes = 0;
      for (int i = 0; i < model.log_size(); i++) begin
        txn_t entry;
        entry = model.log_entry(i);
        if (entry.kind == TXN_REG_WRITE && entry.ca == 48'h6000_0100_0000 && entry.reg_value == 16'h8F1F)
          register_writes++;
      end
      check("reinit", (register_writes == 2) != planted("reinit"), $sformatf("%0d CR0 writes over start-up and the hram reset", register_writes));
    end
    arm(0);
    every_frame(0, 40, 177);
    wait_tap_idle();
    quiet(50);
    control(3'b010);
    verify_capture(0, 1'b0, 1'b0, "after the hram reset");
    verify_bursts(captured_words, "after the hram reset");
    status(value);
    check("lost_cleared", (!value[LOST]) != planted("lost_cleared"), $sformatf("ARM leaves LOST, TRACE_STATUS %08h", value));
  endtask

  // A core reset alone in mid-capture, with an access in the first core cycle after its release.
  task automatic case_core_reset();
    logic [31:0] value;
    realtime reset_fall;
    int register_writes;
    start_up();
    quiet(2000);
    arm(0);
    every_frame(0, 80, 55);
    quiet(4000);
    reset_fall = model.reset_fall;
    while (!hr_cs_n) @(posedge clk_hram);
    while (hr_cs_n) @(posedge clk_hram);
    repeat ($urandom_range(20, 100)) @(posedge clk_hram);
    #(0.2 + 0.001 * $urandom_range(9500));
    rst_core_n = 1'b0;
    repeat (20) @(posedge clk_core);
    for (int p = 0; p < NUM_PORTS; p++) pending[p].delete();

    // release, and read TRACE_STATUS in the first cycle after it
    while (bus_busy) @(posedge clk_core);
    bus_busy = 1'b1;
    @(posedge clk_core);
    #1;
    rst_core_n <= 1'b1;
    reg_valid  <= 1'b1;
    reg_write  <= 1'b0;
    reg_addr   <= TRACE_STATUS;
    begin
      int waited = 0;
      do begin @(posedge clk_core); waited++; end while (!reg_ready && waited < 64);
      check("first_access", (reg_ready && waited <= 3 && !reg_rdata[ARMED] && !reg_rdata[RUNNING] &&
                            !reg_rdata[READY]) != planted("first_access"),
            $sformatf("TRACE_STATUS right after the core release: %08h after %0d cycles", reg_rdata, waited));
    end
    #1 reg_valid <= 1'b0;
    bus_busy = 1'b0;
    wait_tap_idle();
    reg_rd(TRACE_READ_COUNT, value);
    check("core_reset_registers", (value == 256) != planted("core_reset_registers"), $sformatf("TRACE_READ_COUNT %0d after the core reset", value));
    wait_status(READY, 1'b1, 50, "READY after the core reset");
    check("device_kept", model.reset_fall == reset_fall && inject != "device_kept", "RESET# pulsed on a core reset");
    register_writes = 0;
    for (int i = 0; i < model.log_size(); i++) begin
      txn_t entry;
      entry = model.log_entry(i);
      if (entry.kind == TXN_REG_WRITE) register_writes++;
    end
    check("device_kept", register_writes == 1, $sformatf("%0d CR0 writes, the device was started again on a core reset", register_writes));

    arm(0);
    every_frame(0, 40, 255);
    wait_tap_idle();
    quiet(50);
    control(3'b010);
    verify_capture(0, 1'b0, 1'b0, "after the core reset");
    verify_bursts(captured_words, "after the core reset");
    begin
      int masked = 0;
      for (int i = 0; i < model.log_size(); i++) begin
        txn_t entry;
        entry = model.log_entry(i);
        if (entry.kind == TXN_MEM_WRITE && entry.masked > 0) masked++;
      end
      check("masked_burst", masked == 1, $sformatf("%0d masked bursts around the core reset", masked));
    end
  endtask

  // The whole memory: FULL ends the capture and the last frame that does not fit is not recorded.
  task automatic case_full();
    logic [31:0] value;
    start_up();
    quiet(2000);
    burst_mode = 1'b1;
    arm(0);
    for (int i = 0; i < 5600; i++) begin
      frame_t frame;
      frame = make_frame(0, 3, 1518, i);
      frame.gap = 90;
      queue_frame(frame);
    end
    wait_status(FULL, 1'b1, 70000, "FULL");
    for (int p = 0; p < NUM_PORTS; p++) pending[p].delete();
    wait_tap_idle();
    verify_capture(0, 1'b0, 1'b1, "full");
    check("full_pointer", captured_words == MEMORY_WORDS || captured_words > MEMORY_WORDS - 448,
          $sformatf("capture ended at %0d words", captured_words));
    fetch_compare(MEMORY_WORDS - 256, 256, "fetch of the last block");
  endtask

  // SEQUENCE
  initial begin
    int seed = 1;
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    foreach (buffer_copy[i]) buffer_copy[i] = 32'h0;
    $display("case %s, seed %0d", case_name, seed);

    case (case_name)
      "basic":      case_basic(0);
      "port1":      case_basic(1);
      "edges":      case_edges();
      "overflow":   case_overflow();
      "registers":  case_registers();
      "hram_reset": case_hram_reset();
      "core_reset": case_core_reset();
      "full":       case_full();
      default:      check("case", 1'b0, {"unknown case ", case_name});
    endcase

    check("read_pins_all", pin_read_bad == 0, $sformatf("%0d of %0d read bytes wrong at the sampling edges", pin_read_bad, pin_read_bytes));
    check("contention_none", contention == 0, $sformatf("%0d contention events", contention));
    check("model_errors", model.errors == 0, $sformatf("%0d protocol errors in the HyperRAM model", model.errors));
    check("reg_wait", (reg_wait_max <= 3) != planted("reg_wait"), $sformatf("longest register access %0d cycles", reg_wait_max));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(planted("timeout") ? 100.0e3 : 120.0e6);
    check("timeout", 1'b0, "simulation time limit");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
