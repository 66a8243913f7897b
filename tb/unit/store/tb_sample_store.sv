// Unit testbench of the sample store against a model memory and a reference arbiter.
module tb_sample_store;
  import aoip_pkg::*;

  localparam int LATENCY = XBAR_READ_LATENCY;

  // DUT
  logic                                    clk = 1'b0;
  logic                                    rst_n = 1'b0;
  logic                                    bank_wr_valid = 1'b0;
  logic [10:0]                             bank_wr_addr = '0;
  logic [NUM_BANKS-1:0][SAMPLE_BITS-1:0]   bank_wr_data = '0;
  logic [NUM_ENGINES-1:0]                  rd_req_valid = '0;
  logic [NUM_ENGINES-1:0][7:0]             rd_req_channel = '0;
  logic [NUM_ENGINES-1:0][6:0]             rd_req_index = '0;
  logic [NUM_ENGINES-1:0]                  rd_req_port = '0;
  logic [NUM_ENGINES-1:0][7:0]             rd_req_order = '0;
  logic [NUM_ENGINES-1:0]                  rd_req_ready;
  logic [NUM_ENGINES-1:0]                  rd_rsp_valid;
  logic [NUM_ENGINES-1:0][SAMPLE_BITS-1:0] rd_rsp_data;

  sample_store dut (.*);

  always #10 clk = ~clk;

  // RESULTS
  int passed = 0;
  int failed = 0;
  int fault  = 0;   // +fault=N corrupts the model on purpose to show the checks fail
  bit fault_done = 1'b0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // MODEL MEMORY
  logic [SAMPLE_BITS-1:0] memory [NUM_CHANNELS][SAMPLE_DEPTH];

  // REFERENCE ARBITER STATE
  bit        ref_running;
  bit        ref_write_pending;
  bit [10:0] ref_write_addr;
  bit [NUM_BANKS-1:0] ref_favoured;

  // OUTSTANDING READS
  typedef struct {
    longint                 due;
    logic [SAMPLE_BITS-1:0] data;
  } expect_t;

  expect_t pending [NUM_ENGINES][$];

  // ENGINE STIMULUS
  typedef enum int { MODE_RANDOM, MODE_ONE_BANK, MODE_ONE_PORT, MODE_HAZARD, MODE_SAME_ADDRESS } mode_t;

  mode_t     mode;
  int        idle_percent;
  int        write_percent;
  longint    cycle = 0;
  bit [7:0]  dispatch = 8'd0;
  int        job_left [NUM_ENGINES];
  bit [7:0]  job_order [NUM_ENGINES];
  bit        job_port [NUM_ENGINES];
  longint    wait_since [NUM_ENGINES];
  longint    longest_wait;

  // STATISTICS
  longint both_waiting_cycles, both_served_cycles;
  longint write_contests;
  longint held_by_write;
  longint port_wins [2];

  function automatic bit older(input int j, input int i);
    bit [7:0] distance;
    distance = rd_req_order[j] - rd_req_order[i];
    return distance[7] || (distance == 0 && j < i);
  endfunction

  // Grants as the crossbar rule states them, computed by sorting per bank
  function automatic bit [NUM_ENGINES-1:0] reference_grant(output bit [NUM_BANKS-1:0] favoured_next);
    bit [NUM_ENGINES-1:0] grant = '0;
    favoured_next = ref_favoured;
    for (int b = 0; b < NUM_BANKS; b++) begin
      int queue [2][$];
      int ports_free = ref_write_pending ? 1 : 2;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        bit [10:0] addr = {rd_req_index[e], rd_req_channel[e][3:0]};
        if (ref_running && rd_req_valid[e] && rd_req_channel[e][7:4] == 4'(b) &&
            !(ref_write_pending && addr == ref_write_addr))
          queue[rd_req_port[e]].push_back(e);
      end
      for (int p = 0; p < 2; p++) begin
        for (int x = 0; x < queue[p].size(); x++)
          for (int y = x + 1; y < queue[p].size(); y++)
            if (older(queue[p][y], queue[p][x])) begin
              int t = queue[p][x];
              queue[p][x] = queue[p][y];
              queue[p][y] = t;
            end
      end
      if (queue[0].size() > 0 && queue[1].size() > 0) begin
        if (ports_free == 2) begin
          grant[queue[0][0]] = 1'b1;
          grant[queue[1][0]] = 1'b1;
        end else begin
          int winner = fault == 2 ? 0 : int'(ref_favoured[b]);
          grant[queue[winner][0]] = 1'b1;
          favoured_next[b] = ~ref_favoured[b];
        end
      end else begin
        for (int p = 0; p < 2; p++)
          for (int x = 0; x < queue[p].size() && x < ports_free; x++)
            grant[queue[p][x]] = 1'b1;
      end
    end
    return grant;
  endfunction

  // BANK PORT HAZARDS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_hazard
    always @(posedge clk) begin
      if (rst_n && dut.g_bank[b].u_bank.write_now) begin
        check(!dut.g_bank[b].u_bank.read_now[0], $sformatf("bank %0d read and write on port A", b));
        if (dut.g_bank[b].u_bank.read_now[1])
          check(dut.g_bank[b].u_bank.read_addr[1] != dut.g_bank[b].u_bank.write_addr,
                $sformatf("bank %0d reads the address being written", b));
      end
    end
  end

  // SCOREBOARD
  always @(posedge clk) begin
    bit [NUM_ENGINES-1:0] expected;
    bit [NUM_BANKS-1:0]   favoured_next;

    cycle++;
    expected = reference_grant(favoured_next);

    if (rst_n) begin
      check(rd_req_ready === expected,
            $sformatf("ready %b, reference %b (valid %b)", rd_req_ready, expected, rd_req_valid));
    end else begin
      check(rd_req_ready === '0, "ready during reset");
      check(rd_rsp_valid === '0, "response during reset");
    end

    // Responses
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!rst_n) pending[e].delete();
      else if (rd_rsp_valid[e]) begin
        if (pending[e].size() == 0) check(1'b0, $sformatf("engine %0d response without request", e));
        else begin
          expect_t head;
          head = pending[e].pop_front();
          check(head.due == cycle, $sformatf("engine %0d response at %0d, due %0d", e, cycle, head.due));
          check(rd_rsp_data[e] === head.data,
                $sformatf("engine %0d data %h, model %h", e, rd_rsp_data[e], head.data));
        end
      end else if (pending[e].size() > 0 && pending[e][0].due <= cycle) begin
        check(1'b0, $sformatf("engine %0d response missing", e));
        void'(pending[e].pop_front());
      end
    end

    // Accepted requests read the model before this cycle's write
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (rst_n && rd_req_valid[e] && rd_req_ready[e]) begin
        expect_t item;
        item.due  = cycle + LATENCY;
        item.data = memory[rd_req_channel[e]][rd_req_index[e]];
        if (fault == 1 && !fault_done && cycle > 10000) begin
          item.data[0] = ~item.data[0];
          fault_done   = 1'b1;
        end
        pending[e].push_back(item);
      end
    end

    // Requests held back by the write register
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (rst_n && ref_running && rd_req_valid[e] && ref_write_pending &&
          {rd_req_index[e], rd_req_channel[e][3:0]} == ref_write_addr)
        held_by_write++;
    end

    // Statistics of the per-port grant
    if (rst_n && mode == MODE_ONE_BANK) begin
      bit [1:0] waiting, served;
      bit       one_bank;
      waiting  = '0;
      served   = '0;
      one_bank = 1'b1;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (rd_req_valid[e] && rd_req_channel[e][7:4] != 4'd0) one_bank = 1'b0;
        if (rd_req_valid[e]) waiting[rd_req_port[e]] = 1'b1;
        if (rd_req_valid[e] && rd_req_ready[e]) served[rd_req_port[e]] = 1'b1;
      end
      if (waiting == 2'b11 && one_bank && !ref_write_pending) begin
        both_waiting_cycles++;
        if (served == 2'b11) both_served_cycles++;
      end
      if (waiting == 2'b11 && one_bank && ref_write_pending) begin
        write_contests++;
        for (int p = 0; p < 2; p++) if (served[p]) port_wins[p]++;
      end
    end

    // Model memory and reference state
    if (rst_n && bank_wr_valid) begin
      for (int b = 0; b < NUM_BANKS; b++)
        memory[16 * b + int'(bank_wr_addr[3:0])][bank_wr_addr[10:4]] = bank_wr_data[b];
    end
    if (!rst_n) begin
      ref_running       = 1'b0;
      ref_write_pending = 1'b0;
      ref_favoured      = '0;
    end else begin
      ref_running       = 1'b1;
      ref_write_pending = bank_wr_valid;
      ref_write_addr    = bank_wr_addr;
      ref_favoured      = favoured_next;
    end
  end

  // STIMULUS
  function automatic void new_job(input int e);
    job_left[e]  = 1 + $urandom_range(0, 40);
    job_order[e] = dispatch;
    dispatch++;
    case (mode)
      MODE_ONE_BANK: job_port[e] = e[0];
      MODE_ONE_PORT: job_port[e] = 1'b0;
      default:       job_port[e] = 1'($urandom_range(0, 1));
    endcase
  endfunction

  function automatic bit [7:0] pick_channel(input int e);
    case (mode)
      MODE_ONE_BANK, MODE_ONE_PORT: return 8'($urandom_range(0, 15));
      MODE_SAME_ADDRESS:            return 8'(16 * $urandom_range(0, 1) + 3);
      default:                      return 8'($urandom_range(0, 255));
    endcase
  endfunction

  // Called at a rising edge. The handshake and the cycle are read there, and the inputs change one
  // time unit later, because Verilator lets a nonblocking assignment made at the edge reach the
  // design at that same edge.
  task automatic drive_cycle();
    logic [NUM_ENGINES-1:0] taken;
    longint                 now;
    taken = rd_req_valid & rd_req_ready;
    now   = cycle;
    #1;

    // Writes, in pairs as the sample writer issues them, or at random
    if (!bank_wr_valid && $urandom_range(0, 99) < write_percent) begin
      bank_wr_valid <= 1'b1;
      bank_wr_addr  <= mode == MODE_HAZARD ? 11'({$urandom_range(0, 3), 4'($urandom_range(0, 15))})
                                           : 11'($urandom_range(0, 2047));
      for (int b = 0; b < NUM_BANKS; b++) bank_wr_data[b] <= SAMPLE_BITS'($urandom);
    end else begin
      bank_wr_valid <= 1'b0;
    end

    // Requests are held until accepted and never look at ready in the same cycle
    for (int e = 0; e < NUM_ENGINES; e++) begin
      bit accepted = taken[e];
      if (rd_req_valid[e] && !accepted) continue;
      if (accepted) begin
        longint waited = now - wait_since[e];
        if (waited > longest_wait) longest_wait = waited;
        job_left[e]--;
        if (job_left[e] == 0) new_job(e);
      end
      if ($urandom_range(0, 99) < idle_percent) begin
        rd_req_valid[e] <= 1'b0;
      end else begin
        bit [7:0] channel = pick_channel(e);
        rd_req_valid[e]   <= 1'b1;
        rd_req_channel[e] <= channel;
        rd_req_port[e]    <= job_port[e];
        rd_req_order[e]   <= job_order[e];
        // Hazard mode aims at the address of a write one or two cycles old
        if (mode == MODE_HAZARD && $urandom_range(0, 1) == 1) begin
          rd_req_index[e]   <= bank_wr_addr[10:4];
          rd_req_channel[e] <= {channel[7:4], bank_wr_addr[3:0]};
        end else begin
          rd_req_index[e] <= mode == MODE_HAZARD ? 7'($urandom_range(0, 3)) : 7'($urandom_range(0, 127));
        end
        wait_since[e] = now + 1;
      end
    end
  endtask

  task automatic run_phase(input mode_t m, input int cycles, input int idle, input int writes);
    int failed_before = failed;
    mode          = m;
    idle_percent  = idle;
    write_percent = writes;
    longest_wait  = 0;
    for (int e = 0; e < NUM_ENGINES; e++) new_job(e);
    repeat (cycles) begin
      @(posedge clk);
      drive_cycle();
    end
    $display("phase %s: %0d cycles, longest wait %0d cycles, %0d new failures",
             m.name(), cycles, longest_wait, failed - failed_before);
  endtask

  task automatic drain();
    @(posedge clk);
    #1;
    rd_req_valid  <= '0;
    bank_wr_valid <= 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("fault=%d", fault)) fault = 0;

    // The store has no reset on its data, so every word is written before it is read
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (int m = 0; m < SAMPLE_DEPTH; m++)
        memory[c][m] = SAMPLE_BITS'((c << 16) | ((m * 40503) % 65536));

    repeat (3) @(posedge clk);
    #1 rst_n <= 1'b1;
    @(posedge clk);
    for (int a = 0; a < 2048; a++) begin
      #1;
      bank_wr_valid <= 1'b1;
      bank_wr_addr  <= 11'(a);
      for (int b = 0; b < NUM_BANKS; b++)
        bank_wr_data[b] <= memory[16 * b + (a % 16)][a / 16];
      @(posedge clk);
    end
    #1 bank_wr_valid <= 1'b0;
    repeat (4) @(posedge clk);

    run_phase(MODE_RANDOM, 20000, 30, 10);
    run_phase(MODE_RANDOM, 20000, 0, 3);
    run_phase(MODE_ONE_BANK, 30000, 0, 6);
    $display("one bank, both ports waiting without a write: %0d cycles, both served in %0d",
             both_waiting_cycles, both_served_cycles);
    $display("one bank, both ports waiting with a write: %0d cycles, port 0 won %0d, port 1 won %0d",
             write_contests, port_wins[0], port_wins[1]);
    check(both_waiting_cycles > 1000 && both_served_cycles == both_waiting_cycles,
          "per-port grant on one bank");
    check(write_contests > 100 && port_wins[0] + port_wins[1] == write_contests &&
          (port_wins[0] > port_wins[1] ? port_wins[0] - port_wins[1] : port_wins[1] - port_wins[0]) <= write_contests / 4,
          "write cycles shared between the ports");
    run_phase(MODE_ONE_PORT, 10000, 0, 6);
    run_phase(MODE_HAZARD, 20000, 10, 40);
    $display("requests on the address in the write register: %0d", held_by_write);
    check(held_by_write > 1000, "write hazard exercised");
    run_phase(MODE_SAME_ADDRESS, 5000, 0, 20);

    // Reset in mid-traffic, then a request waiting in the first cycle after release
    mode          = MODE_RANDOM;
    idle_percent  = 0;
    write_percent = 10;
    repeat (200) begin
      @(posedge clk);
      drive_cycle();
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) begin
      @(posedge clk);
      drive_cycle();
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2000) begin
      @(posedge clk);
      drive_cycle();
    end
    drain();
    $display("phase reset: done, %0d failures so far", failed);

    for (int e = 0; e < NUM_ENGINES; e++)
      check(pending[e].size() == 0, $sformatf("engine %0d has %0d responses outstanding", e, pending[e].size()));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sample_store testbench failed");
    $finish;
  end

endmodule
