// Testbench for the receive MAC registers: counters, offsets, reset values and unlisted addresses.
module tb_mac_regs;
  import aoip_pkg::*;

  // CLOCK
  logic clk = 1'b0;
  always #10.0 clk = ~clk;

  // DUT
  logic                        rst_n     = 1'b0;
  logic                        reg_valid = 1'b0;
  logic                        reg_write = 1'b0;
  logic [15:0]                 reg_addr  = '0;
  logic [31:0]                 reg_wdata = '0;
  logic                        reg_ready;
  logic [31:0]                 reg_rdata;
  logic [NUM_PORTS-1:0]        rx_up          = '0;
  logic [NUM_PORTS-1:0]        event_good     = '0;
  logic [NUM_PORTS-1:0]        event_fcs      = '0;
  logic [NUM_PORTS-1:0]        event_runt     = '0;
  logic [NUM_PORTS-1:0]        event_oversize = '0;
  logic [NUM_PORTS-1:0]        event_rx_er    = '0;
  logic [NUM_PORTS-1:0]        event_cut      = '0;
  logic [NUM_PORTS-1:0][3:0]   event_overflow = '0;
  logic [NUM_PORTS-1:0][5:0]   event_reset_drops = '0;
  logic [NUM_PORTS-1:0][3:0]   event_down_drops  = '0;
  logic [NUM_PORTS-1:0][15:0]  rx_offset_ns;
  logic [NUM_PORTS-1:0][15:0]  tx_offset_ns;

  mac_regs dut (.*);

  // RESULTS
  int passed = 0;
  int failed = 0;
  string inject;
  int    shown = 30;
  bit    debug = 0;
  bit    idle_between = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= shown) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // MODEL
  // counters[p][k] for offsets 0 to 6, then RX_RESET_DROPS and RX_DOWN_DROPS at 0xA and 0xB,
  // and their history by cycle for reads.
  localparam int COUNTERS = 9;
  int          cycle = 0;
  logic [31:0] counters [2][COUNTERS];
  logic [31:0] history [int][2][COUNTERS];
  logic [15:0] rx_offset_model [2];
  logic [15:0] tx_offset_model [2];
  bit          events_on = 0;
  bit          drops_full = 0;           // both drop counts at their largest in every cycle
  bit          planted = 0;
  int          offset_settle = 0;        // cycles before which an offset output may still change

  function automatic void clear_model;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < COUNTERS; k++) counters[p][k] = '0;
      rx_offset_model[p] = 16'd52;
      tx_offset_model[p] = 16'd18;
    end
  endfunction

  // While both drop counts are at their largest, only the cycles are counted, and they are
  // added when the load ends.
  longint full_cycles = 0;
  longint full_added  = 0;

  always @(posedge clk) begin
    if (rst_n && event_reset_drops == {NUM_PORTS{6'd63}} && event_down_drops == {NUM_PORTS{4'd15}} &&
        event_good == '0 && event_fcs == '0 && event_runt == '0 && event_oversize == '0 &&
        event_rx_er == '0 && event_cut == '0 && event_overflow == '0 && drops_full) begin
      full_cycles++;
      cycle++;
    end else begin
      if (full_cycles != full_added) begin
        for (int p = 0; p < 2; p++) begin
          counters[p][7] += 32'((full_cycles - full_added) * 63);
          counters[p][8] += 32'((full_cycles - full_added) * 15);
        end
        full_added = full_cycles;
      end
      model_cycle();
    end
  end

  task automatic model_cycle;
    // Events of the cycle that ends count, and the counters as they stood at its start are kept
    history[cycle] = counters;
    if (history.exists(cycle - 64)) history.delete(cycle - 64);
    if (!rst_n) begin
      clear_model();
    end else begin
      for (int p = 0; p < 2; p++) begin
        counters[p][0] += 32'(event_good[p]);
        if (inject == "counter" && p == 0 && event_good[p] && cycle > 2000 && !planted) begin
          counters[p][0]++;
          planted = 1;
        end
        counters[p][1] += 32'(event_fcs[p]);
        counters[p][2] += 32'(event_runt[p]);
        counters[p][3] += 32'(event_oversize[p]);
        counters[p][4] += 32'(event_rx_er[p]);
        counters[p][5] += 32'(event_cut[p]);
        counters[p][6] += 32'(event_overflow[p]);
        counters[p][7] += 32'(event_reset_drops[p]);
        counters[p][8] += 32'(event_down_drops[p]);
        if (inject == "drops" && p == 1 && event_reset_drops[p] > 6'd1 && cycle > 2000 && !planted) begin
          counters[p][7]--;
          planted = 1;
        end
        if (cycle >= offset_settle) begin
          check(rx_offset_ns[p] == rx_offset_model[p], $sformatf("port %0d: rx_offset_ns %0d, expected %0d", p,
                                                                 rx_offset_ns[p], rx_offset_model[p]));
          check(tx_offset_ns[p] == tx_offset_model[p], $sformatf("port %0d: tx_offset_ns %0d, expected %0d", p,
                                                                 tx_offset_ns[p], tx_offset_model[p]));
        end
      end
    end
    cycle++;

    // Next events
    if (events_on) begin
      for (int p = 0; p < 2; p++) begin
        event_good[p]     <= $urandom_range(0, 2) == 0;
        event_fcs[p]      <= $urandom_range(0, 4) == 0;
        event_runt[p]     <= $urandom_range(0, 4) == 0;
        event_oversize[p] <= $urandom_range(0, 6) == 0;
        event_rx_er[p]    <= $urandom_range(0, 6) == 0;
        event_cut[p]      <= $urandom_range(0, 8) == 0;
        event_overflow[p] <= ($urandom_range(0, 5) == 0) ? 4'($urandom_range(1, 8)) : 4'd0;
        event_reset_drops[p] <= ($urandom_range(0, 7) == 0) ? 6'($urandom_range(1, 63)) : 6'd0;
        event_down_drops[p]  <= ($urandom_range(0, 5) == 0) ? 4'($urandom_range(1, 15)) : 4'd0;
      end
    end else if (drops_full) begin
      event_good <= '0; event_fcs <= '0; event_runt <= '0; event_oversize <= '0;
      event_rx_er <= '0; event_cut <= '0; event_overflow <= '0;
      event_reset_drops <= {NUM_PORTS{6'd63}};
      event_down_drops  <= {NUM_PORTS{4'd15}};
    end else begin
      event_good <= '0; event_fcs <= '0; event_runt <= '0; event_oversize <= '0;
      event_rx_er <= '0; event_cut <= '0; event_overflow <= '0;
      event_reset_drops <= '0; event_down_drops <= '0;
    end
  endtask

  // REGISTER ACCESS
  // Inputs change 1 ns after a clock edge, because Verilator lets a task's nonblocking
  // assignment made at the edge reach the design at that same edge.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output int request_cycle, output int answer_cycle);
    int edges;
    #1;
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (!reg_ready && edges < 40);
    check(reg_ready, $sformatf("no reg_ready within 32 cycles at %04h", address));
    answer_cycle  = int'(($realtime - 10.0) / 20.0);
    request_cycle = answer_cycle - edges + 1;
    read_data = reg_rdata;
    #1 reg_valid = 1'b0;
    // Back-to-back requests and requests after an idle cycle are both legal on the bus.
    if (idle_between || $urandom_range(0, 1) == 0) @(posedge clk);
  endtask

  function automatic logic [15:0] base(input int p);
    return 16'h0780 + 16'(16 * p);
  endfunction

  // Offset of counter k in the register map
  function automatic logic [15:0] counter_offset(input int k);
    return (k < 7) ? 16'(k) : 16'(k + 3);
  endfunction

  // A counter read returns its value at the start of the request's first cycle.
  task automatic read_counter(input int p, input int k);
    logic [31:0] value;
    int          request_cycle;
    int          answer_cycle;
    access(0, base(p) + counter_offset(k), '0, value, request_cycle, answer_cycle);
    if (debug) begin
      string found = "";
      for (int c = request_cycle - 3; c <= answer_cycle + 1; c++)
        if (history.exists(c) && history[c][p][k] == value) found = {found, $sformatf(" %0d", c - request_cycle)};
      $display("debug read request %0d answer %0d, value matches history at request%s", request_cycle, answer_cycle, found);
    end
    check(history.exists(request_cycle) && value == history[request_cycle][p][k],
          $sformatf("port %0d counter %0d reads %0d, expected %0d", p, k, value,
                    history.exists(request_cycle) ? history[request_cycle][p][k] : -1));
  endtask

  task automatic read_offsets(input int p);
    logic [31:0] value;
    int          request_cycle;
    int          answer_cycle;
    access(0, base(p) + 16'd8, '0, value, request_cycle, answer_cycle);
    check(value[15:0] == rx_offset_model[p] + (inject == "reset_value" ? 16'd1 : 16'd0),
          $sformatf("port %0d: RX_TS_OFFSET reads %0d, expected %0d", p, value[15:0], rx_offset_model[p]));
    access(0, base(p) + 16'd9, '0, value, request_cycle, answer_cycle);
    check(value[15:0] == tx_offset_model[p], $sformatf("port %0d: TX_TS_OFFSET reads %0d, expected %0d", p,
                                                       value[15:0], tx_offset_model[p]));
  endtask

  // A new offset is used from the cycle after the write.
  task automatic write_offset(input int p, input bit transmit, input logic [15:0] value);
    logic [31:0] ignored;
    int          request_cycle;
    int          answer_cycle;
    offset_settle = 1 << 30;
    access(1, base(p) + (transmit ? 16'd9 : 16'd8), {16'($urandom), value}, ignored, request_cycle, answer_cycle);
    if (transmit) tx_offset_model[p] = value;
    else          rx_offset_model[p] = value;
    offset_settle = answer_cycle + 1;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int          request_cycle;
    int          answer_cycle;

    if (!$value$plusargs("inject=%s", inject)) inject = "";
    void'($value$plusargs("shown=%d", shown));
    debug = $test$plusargs("debug");
    idle_between = $test$plusargs("idle");
    clear_model();
    // Resets are released 1 ns after the edge, because Verilator lets a nonblocking assignment
    // made at the edge reach the design at that same edge.
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // Reset values, with an access in the first cycle after reset
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < COUNTERS; k++) read_counter(p, k);
      read_offsets(p);
    end

    // Unlisted addresses read zero and ignore writes
    for (int k = 0; k < 12; k++) begin
      logic [15:0] address;
      address = (k < 4) ? 16'h0780 + 16'(12 + k) : (k < 6) ? 16'h0790 + 16'(8 + k) :
                (k < 10) ? 16'h07A0 + 16'(4 * (k - 6)) : 16'h07F0 + 16'(k);
      access(1, address, 32'hFFFF_FFFF, value, request_cycle, answer_cycle);
      access(0, address, '0, value, request_cycle, answer_cycle);
      check(value == '0, $sformatf("%04h reads %08h", address, value));
    end

    // Counters under random events, read at random moments
    events_on = 1;
    for (int n = 0; n < 4000; n++) begin
      read_counter($urandom_range(0, 1), $urandom_range(0, COUNTERS - 1));
      if ($urandom_range(0, 3) == 0) repeat ($urandom_range(1, 5)) @(posedge clk);
    end

    // Writes to counters are ignored
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        access(1, base(p) + counter_offset(k), 32'h5A5A_5A5A, value, request_cycle, answer_cycle);
        read_counter(p, k);
      end
    end
    events_on = 0;
    repeat (4) @(posedge clk);
    for (int p = 0; p < 2; p++) for (int k = 0; k < COUNTERS; k++) read_counter(p, k);

    // rx_up in RX_BRIDGE
    for (int k = 0; k < 4; k++) begin
      #1 rx_up = 2'(k);
      repeat (2) @(posedge clk);
      for (int p = 0; p < 2; p++) begin
        access(0, base(p) + 16'd7, '0, value, request_cycle, answer_cycle);
        check(value == 32'(rx_up[p]), $sformatf("port %0d: RX_BRIDGE reads %08h with rx_up %0d", p, value, rx_up[p]));
      end
    end

    // Offsets, negative ones too
    for (int n = 0; n < 40; n++) begin
      int p;
      p = $urandom_range(0, 1);
      write_offset(p, $urandom_range(0, 1), 16'($urandom));
      repeat ($urandom_range(0, 3)) @(posedge clk);
      read_offsets(p);
    end

    // The drop counters add whole counts and wrap at 32 bits. Both take their largest event in
    // every cycle, 63 and 15, until RX_DOWN_DROPS has passed 2^32. The model counts these
    // cycles alone, and every counter is read after the wrap. The load takes 286 million
    // cycles, about four minutes, so it runs only with +wrap.
    if ($test$plusargs("wrap")) begin
      longint cycles;
      cycles = (64'd1 << 32) / 15 + 64'd1000;
      drops_full = 1;
      #(cycles * 20ns);
      drops_full = 0;
      repeat (4) @(posedge clk);
      for (int p = 0; p < 2; p++) for (int k = 0; k < COUNTERS; k++) read_counter(p, k);
      check(full_cycles * 15 > (64'd1 << 32) && full_cycles * 15 < (64'd1 << 33),
            $sformatf("RX_DOWN_DROPS took %0d in full-load cycles", full_cycles * 15));
    end

    // A core reset clears the counters and restores the offsets
    events_on = 1;
    repeat (200) @(posedge clk);
    #3 rst_n = 1'b0;
    events_on = 0;
    offset_settle = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < COUNTERS; k++) read_counter(p, k);
      read_offsets(p);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    if ($test$plusargs("wrap")) #7000ms;
    else                        #10ms;
    check(0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
