// Testbench for the MDIO masters against clause 22 PHY register models on both ports.
module tb_mdio;
  import aoip_pkg::*;

  // CLOCK
  logic clk = 1'b0;
  always #10.0 clk = ~clk;

  // DUT
  logic                 rst_n     = 1'b0;
  logic                 reg_valid = 1'b0;
  logic                 reg_write = 1'b0;
  logic [15:0]          reg_addr  = '0;
  logic [31:0]          reg_wdata = '0;
  logic                 reg_ready;
  logic [31:0]          reg_rdata;
  logic [NUM_PORTS-1:0] mdc;
  logic [NUM_PORTS-1:0] mdio_o;
  logic [NUM_PORTS-1:0] mdio_oe;
  logic [NUM_PORTS-1:0] mdio_i;
  logic [NUM_PORTS-1:0] done;

  mdio_master dut (.*);

  // RESULTS
  int passed = 0;
  int failed = 0;
  string inject;
  int    shown = 30;
  bit    debug = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= shown) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  localparam int BIT_CYCLES   = 24;
  localparam int FRAME_CYCLES = 64 * BIT_CYCLES;
  localparam logic [4:0] PHY_ADDRESS [2] = '{5'd1, 5'd17};

  // PHY MODELS
  // Each PHY samples MDIO at MDC rising edges, finds a frame from 32 ones and the start bits,
  // and answers reads addressed to it. It drives each bit 0 to 300 ns after the rising edge
  // before it, from the second turnaround bit to the last data bit. A PHY that sees no MDC
  // edge for two bit times starts looking for a preamble again, as after a cut frame.
  logic [NUM_PORTS-1:0] phy_drive = '0;
  logic [NUM_PORTS-1:0] phy_value = '0;
  logic [15:0]          phy_registers [2][32];
  wire  [NUM_PORTS-1:0] mdio_line;
  int                   contention = 0;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_phy
    assign mdio_line[p] = mdio_oe[p] ? mdio_o[p] : (phy_drive[p] ? phy_value[p] : 1'b1);
    assign mdio_i[p]    = mdio_line[p];

    int          ones = 0;
    int          position = -1;              // bit of the frame being received, -1 hunting
    logic [63:0] bits;
    realtime     last_rise = 0.0;
    realtime     last_fall = 0.0;
    int          frames_seen = 0;
    logic [15:0] read_value;

    always @(posedge mdc[p]) begin
      logic line;
      bit   read_to_us;
      line = mdio_line[p];
      check($realtime - last_rise >= 400.0 - 0.001 || last_rise == 0.0,
            $sformatf("port %0d: MDC period %0.1f ns, above 2.5 MHz", p, $realtime - last_rise));
      check($realtime - last_fall >= 160.0 - 0.001, $sformatf("port %0d: MDC low for %0.1f ns", p, $realtime - last_fall));
      last_rise = $realtime;

      if (position < 0) begin
        if (line) ones++;
        else begin
          if (ones >= 32) begin
            position = 33;
            bits     = '1;
            bits[63 - 32] = 1'b0;
          end
          ones = 0;
        end
      end else begin
        bits[63 - position] = line;
        position++;
        read_to_us = bits[63 - 34 -: 2] == 2'b10 && bits[63 - 36 -: 5] == PHY_ADDRESS[p];
        if (position == 46 && read_to_us) read_value = phy_registers[p][bits[63 - 41 -: 5]];

        // Bit k is driven after the rising edge of bit k - 1, the line is released after bit 63
        if (position >= 47 && position <= 64 && read_to_us) begin
          automatic int   next    = position;
          automatic logic value   = (next == 47) ? 1'b0 : (next <= 63) ? read_value[63 - next] : 1'b0;
          automatic real  delay   = ($urandom_range(0, 3) == 0) ? 300.0 : $urandom_range(0, 300) * 1.0;
          fork
            begin
              #(delay);
              if (next == 64) phy_drive[p] = 1'b0;
              else begin
                phy_drive[p] = 1'b1;
                phy_value[p] = value;
              end
            end
          join_none
        end

        if (position == 64) begin
          frames_seen++;
          check(bits[63:18] == expected_bits[p][63:18] && (expected_read[p] || bits == expected_bits[p]),
                $sformatf("port %0d: PHY received %016h, sent %016h", p, bits, expected_bits[p]));
          if (bits[63 - 34 -: 2] == 2'b01 && bits[63 - 36 -: 5] == PHY_ADDRESS[p])
            phy_registers[p][bits[63 - 41 -: 5]] = bits[15:0];
          position = -1;
          ones     = 0;
        end
      end
    end

    // This model lets go of a frame, and of the line, when MDC stops for two bit times, as it
    // does at a core reset. A PHY that keeps driving would meet the next preamble.
    always @(posedge clk) begin
      if (position >= 0 && $realtime - last_rise > 2.0 * 480.0 + 1.0) begin
        position     = -1;
        ones         = 0;
        phy_drive[p] = 1'b0;
      end
    end

    always @(negedge mdc[p]) last_fall = $realtime;

    always @(posedge clk) if (phy_drive[p] && mdio_oe[p]) contention++;
  end

  // MASTER FRAME CHECKS
  // Per port the testbench knows when an accepted command's bit 0 starts (start[p]), so MDC,
  // mdio_oe and every driven bit are checked cycle by cycle.
  int          cycle = 0;
  int          start [2] = '{-100000, -100000};
  logic [63:0] expected_bits [2];
  bit          expected_read [2];
  logic [NUM_PORTS-1:0] oe_before = '0;
  logic [NUM_PORTS-1:0] o_before = '0;
  int          done_count [2] = '{0, 0};
  int          frames_checked [2] = '{0, 0};

  function automatic logic [63:0] frame_bits(input bit write, input logic [4:0] phy, input logic [4:0] register,
                                             input logic [15:0] data);
    logic [63:0] bits;
    bits = {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy, register, write ? 2'b10 : 2'b11,
            write ? data : 16'hFFFF};
    if (inject == "turnaround" && write) bits[63 - 46 -: 2] = 2'b01;
    return bits;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      check(mdc == '0 && mdio_oe == '0, "MDC or mdio_oe high during reset");
      start = '{-100000, -100000};
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        int  offset;
        bit  in_frame;
        bit  mdc_expected;
        bit  oe_expected;
        offset   = cycle - start[p];
        in_frame = offset >= 0 && offset < FRAME_CYCLES;
        mdc_expected = in_frame && ((offset % BIT_CYCLES) >= 12) != (inject == "mdc");
        oe_expected  = in_frame && (!expected_read[p] || offset < 46 * BIT_CYCLES);
        check(mdc[p] == mdc_expected, $sformatf("port %0d cycle %0d of frame: MDC %0d", p, offset, mdc[p]));
        check(mdio_oe[p] == oe_expected, $sformatf("port %0d cycle %0d of frame: mdio_oe %0d", p, offset, mdio_oe[p]));

        // Changes only where MDC falls or bit 0 starts
        if (mdio_oe[p] != oe_before[p] || (mdio_oe[p] && mdio_o[p] != o_before[p]))
          check(in_frame ? (offset % BIT_CYCLES == 0) : (offset == FRAME_CYCLES),
                $sformatf("port %0d cycle %0d of frame: MDIO output changed away from an MDC fall", p, offset));

        // Driven bits at the rising edge
        if (in_frame && offset % BIT_CYCLES == 12 && oe_expected) begin
          automatic int bit_index = offset / BIT_CYCLES;
          check(mdio_o[p] == expected_bits[p][63 - bit_index],
                $sformatf("port %0d bit %0d driven %0d, expected %0d", p, bit_index, mdio_o[p], expected_bits[p][63 - bit_index]));
        end
        if (offset == FRAME_CYCLES) frames_checked[p]++;
        if (done[p]) begin
          done_count[p]++;
          check(offset >= FRAME_CYCLES - BIT_CYCLES && offset <= FRAME_CYCLES + BIT_CYCLES,
                $sformatf("port %0d: done %0d cycles after bit 0 started", p, offset));
        end
      end
    end
    if (debug && rst_n && cycle - start[0] >= -2 && cycle - start[0] < 40)
      $display("debug cycle %0d offset %0d mdc %0d oe %0d o %0d line %0d", cycle, cycle - start[0], mdc[0], mdio_oe[0], mdio_o[0], mdio_line[0]);
    oe_before  = mdio_oe;
    o_before   = mdio_o;
    cycle++;
  end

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
    if (debug) $display("debug access %04h write %0d: request cycle %0d, answer cycle %0d", address, write, request_cycle, answer_cycle);
    read_data = reg_rdata;
    #1 reg_valid = 1'b0;
  endtask

  function automatic logic [15:0] port_base(input int p);
    return 16'h0900 + 16'(16 * p);
  endfunction

  // Issues a command and follows it in the model.
  int   busy_until [2] = '{-1, -1};
  logic [30:0] last_command [2] = '{'0, '0};
  bit   refused_flag [2] = '{0, 0};
  bit   no_response_flag [2] = '{0, 0};
  logic [15:0] read_data_expected [2] = '{'0, '0};
  bit   pending_read [2] = '{0, 0};
  logic [4:0] pending_phy [2];

  task automatic command(input int p, input bit write, input logic [4:0] phy, input logic [4:0] register,
                         input logic [15:0] data);
    logic [31:0] value;
    logic [31:0] ignored;
    int          request_cycle;
    int          answer_cycle;
    int          predicted;
    value = {1'b1, write, 4'b0, phy, register, data};

    // The write is taken in its request cycle and bit 0 starts in the cycle after it. The model
    // is set up before the access, so that the monitor knows the frame from its first cycle.
    predicted = int'($ceil(($realtime + 1.0 - 10.0) / 20.0));
    if (predicted < busy_until[p]) begin
      refused_flag[p] = 1;
    end else begin
      settle(p);
      start[p]            = predicted + 1;
      busy_until[p]       = predicted + 1 + FRAME_CYCLES;
      expected_bits[p]    = frame_bits(write, phy, register, data);
      expected_read[p]    = !write;
      last_command[p]     = value[30:0];
      refused_flag[p]     = 0;
      no_response_flag[p] = 0;
      pending_read[p]     = !write;
      pending_phy[p]      = phy;
      if (!write && phy == PHY_ADDRESS[p]) read_data_expected_next[p] = g_phy_value(p, register);
    end
    access(1, port_base(p), value, ignored, request_cycle, answer_cycle);
    check(request_cycle == predicted, $sformatf("command request in cycle %0d, predicted %0d", request_cycle, predicted));
  endtask

  logic [15:0] read_data_expected_next [2];

  function automatic logic [15:0] g_phy_value(input int p, input logic [4:0] register);
    return phy_registers[p][register];
  endfunction

  // Folds a finished read into the expected status.
  function automatic void settle(input int p);
    if (pending_read[p] && cycle >= busy_until[p]) begin
      if (pending_phy[p] == PHY_ADDRESS[p]) read_data_expected[p] = read_data_expected_next[p];
      else begin
        read_data_expected[p] = 16'hFFFF;
        no_response_flag[p]   = 1;
      end
      if (inject == "data") read_data_expected[p] ^= 16'h0001;
      pending_read[p] = 0;
    end
  endfunction

  // Reads both registers of a port and compares them with the model.
  task automatic check_registers(input int p);
    logic [31:0] status;
    logic [31:0] command_value;
    int          request_cycle;
    int          answer_cycle;
    int          shift;
    access(0, port_base(p) + 16'd1, '0, status, request_cycle, answer_cycle);
    settle(p);
    // busy_until is the first cycle with busy low. A read that meets it may show either.
    shift = (inject == "busy") ? 30 : 0;
    if (answer_cycle < busy_until[p] - 1 - shift || request_cycle > busy_until[p] - shift) begin
      check(status[31] == (answer_cycle < busy_until[p] - shift), $sformatf("port %0d: MDIO_STATUS busy %0d", p, status[31]));
      if (!status[31]) begin
        check(status[15:0] == read_data_expected[p], $sformatf("port %0d: read data %04h, expected %04h", p,
                                                               status[15:0], read_data_expected[p]));
        check(status[16] == no_response_flag[p], $sformatf("port %0d: no response %0d", p, status[16]));
      end
    end
    check(status[17] == refused_flag[p], $sformatf("port %0d: refused %0d", p, status[17]));
    check(status[30:18] == '0, $sformatf("port %0d: MDIO_STATUS bits 30:18 %04h", p, status[30:18]));
    access(0, port_base(p), '0, command_value, request_cycle, answer_cycle);
    check(command_value[30:0] == last_command[p], $sformatf("port %0d: MDIO_COMMAND reads %08h, last command %08h",
                                                            p, command_value, {1'b1, last_command[p]}));
  endtask

  task automatic wait_idle(input int p);
    while (cycle < busy_until[p] + 4) @(posedge clk);
    settle(p);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int          request_cycle;
    int          answer_cycle;

    if (!$value$plusargs("inject=%s", inject)) inject = "";
    void'($value$plusargs("shown=%d", shown));
    debug = $test$plusargs("debug");
    for (int p = 0; p < 2; p++)
      for (int r = 0; r < 32; r++) phy_registers[p][r] = 16'($urandom);

    // Resets are released 1 ns after the edge, because Verilator lets a nonblocking assignment
    // made at the edge reach the design at that same edge.
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);

    // Reset values: idle, no flags, zero data
    for (int p = 0; p < 2; p++) begin
      access(0, port_base(p) + 16'd1, '0, value, request_cycle, answer_cycle);
      check(value == '0, $sformatf("port %0d: MDIO_STATUS after reset %08h", p, value));
      access(0, port_base(p), '0, value, request_cycle, answer_cycle);
      check(value == '0, $sformatf("port %0d: MDIO_COMMAND after reset %08h", p, value));
    end

    // Unlisted addresses read zero and ignore writes
    for (int k = 0; k < 4; k++) begin
      logic [15:0] address;
      address = (k == 0) ? 16'h0902 : (k == 1) ? 16'h090F : (k == 2) ? 16'h0920 : 16'h09FF;
      access(1, address, 32'hFFFF_FFFF, value, request_cycle, answer_cycle);
      access(0, address, '0, value, request_cycle, answer_cycle);
      check(value == '0, $sformatf("%04h reads %08h", address, value));
    end
    repeat (4) @(posedge clk);
    check(mdc == '0 && mdio_oe == '0, "a write to an unlisted address started a frame");

    // A write with bit 31 clear changes nothing
    access(1, port_base(0), 32'h7FFF_FFFF, value, request_cycle, answer_cycle);
    repeat (30) @(posedge clk);
    check(mdc == '0 && mdio_oe == '0, "a command without start started a frame");
    check_registers(0);

    // Writes and reads on both ports at once, every register
    for (int r = 0; r < 32; r++) begin
      command(0, 1, PHY_ADDRESS[0], 5'(r), 16'($urandom));
      command(1, 1, PHY_ADDRESS[1], 5'(r), 16'($urandom));
      check_registers(0);
      check_registers(1);
      wait_idle(0);
      wait_idle(1);
      command(0, 0, PHY_ADDRESS[0], 5'(r), '0);
      command(1, 0, PHY_ADDRESS[1], 5'(31 - r), '0);
      check_registers(0);
      wait_idle(0);
      wait_idle(1);
      check_registers(0);
      check_registers(1);
    end

    // No PHY at the address: no response, data all ones, and the flag is cleared by the next command
    command(0, 0, 5'd9, 5'd2, '0);
    wait_idle(0);
    check_registers(0);
    command(0, 0, PHY_ADDRESS[0], 5'd3, '0);
    wait_idle(0);
    check_registers(0);

    // A command while busy is refused and the frame goes on unchanged
    command(1, 0, PHY_ADDRESS[1], 5'd4, '0);
    repeat (200) @(posedge clk);
    command(1, 1, PHY_ADDRESS[1], 5'd4, 16'h1234);
    check_registers(1);
    wait_idle(1);
    check_registers(1);
    command(1, 0, PHY_ADDRESS[1], 5'd5, '0);
    check_registers(1);
    wait_idle(1);
    check_registers(1);

    // Polling busy around the end of a frame
    command(0, 0, PHY_ADDRESS[0], 5'd6, '0);
    while (cycle < busy_until[0] + 10) check_registers(0);

    // Core reset in mid-frame stops it at once, then a command in the first cycle after reset
    for (int k = 0; k < 6; k++) begin
      command(0, k % 2, PHY_ADDRESS[0], 5'(k), 16'($urandom));
      command(1, 0, PHY_ADDRESS[1], 5'(k), '0);
      repeat ($urandom_range(10, FRAME_CYCLES - 20)) @(posedge clk);
      #3;
      rst_n = 1'b0;
      #0.1;
      check(mdc == '0 && mdio_oe == '0, "MDC or mdio_oe high just after reset assertion");
      busy_until    = '{-1, -1};
      pending_read  = '{0, 0};
      last_command  = '{'0, '0};
      refused_flag  = '{0, 0};
      no_response_flag = '{0, 0};
      read_data_expected = '{'0, '0};
      repeat (2 * BIT_CYCLES * 3) @(posedge clk);
      #1 rst_n = 1'b1;
      command(0, 0, PHY_ADDRESS[0], 5'(k + 8), '0);
      command(1, 1, PHY_ADDRESS[1], 5'(k + 8), 16'($urandom));
      wait_idle(0);
      wait_idle(1);
      check_registers(0);
      check_registers(1);
    end

    repeat (100) @(posedge clk);
    check(contention == 0, $sformatf("%0d cycles with the PHY and the master both driving", contention));
    for (int p = 0; p < 2; p++) begin
      check(done_count[p] == frames_checked[p], $sformatf("port %0d: %0d done pulses for %0d frames", p,
                                                          done_count[p], frames_checked[p]));
      check(frames_checked[p] >= 70, $sformatf("port %0d: only %0d frames", p, frames_checked[p]));
    end
    $display("%0d and %0d frames, %0d and %0d seen by the PHYs", frames_checked[0], frames_checked[1],
             g_phy[0].frames_seen, g_phy[1].frames_seen);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    check(0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
