// Testbench for clocks and resets: release order, host reset bits, clock loss and PLL lock loss.
module tb_clock_reset;

  // BOARD CLOCKS
  logic clk_25m   = 1'b0;
  logic audio_clk = 1'b0;
  logic rx0_clk   = 1'b0;
  logic rx1_clk   = 1'b0;
  bit   ref_run   = 1;
  bit   audio_run = 1;
  bit   rx0_run   = 1;
  bit   rx1_run   = 1;

  always begin #20ns;      if (ref_run)   clk_25m   = ~clk_25m;   end
  always begin #20.345ns;  if (audio_run) audio_clk = ~audio_clk; end
  always begin #3.9998ns;  if (rx0_run)   rx0_clk   = ~rx0_clk;   end
  always begin #4.0002ns;  if (rx1_run)   rx1_clk   = ~rx1_clk;   end

  // DUT
  logic       reset_n    = 1'b0;
  logic [6:0] host_reset = '0;
  logic       clk_core, clk_tx, clk_tx90, clk_hram, clk_hram90, clk_audio, clk_rx0, clk_rx1;
  logic       rst_host_n, rst_core_n, rst_audio_n, rst_tx0_n, rst_tx1_n, rst_rx0_n, rst_rx1_n, rst_hram_n;
  logic [4:0] clock_status;

  clock_reset dut (
    .clk_25m      (clk_25m),
    .reset_n      (reset_n),
    .audio_clk    (audio_clk),
    .rgmii0_rxc   (rx0_clk),
    .rgmii1_rxc   (rx1_clk),
    .clk_core     (clk_core),
    .clk_tx       (clk_tx),
    .clk_tx90     (clk_tx90),
    .clk_hram     (clk_hram),
    .clk_hram90   (clk_hram90),
    .clk_audio    (clk_audio),
    .clk_rx0      (clk_rx0),
    .clk_rx1      (clk_rx1),
    .rst_host_n   (rst_host_n),
    .rst_core_n   (rst_core_n),
    .rst_audio_n  (rst_audio_n),
    .rst_tx0_n    (rst_tx0_n),
    .rst_tx1_n    (rst_tx1_n),
    .rst_rx0_n    (rst_rx0_n),
    .rst_rx1_n    (rst_rx1_n),
    .rst_hram_n   (rst_hram_n),
    .host_reset   (host_reset),
    .clock_status (clock_status)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  string inject;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // RESET VECTOR
  // {hram, rx1, rx0, tx1, tx0, audio, core, host}
  logic [7:0] resets;
  assign resets = {rst_hram_n, rst_rx1_n, rst_rx0_n, rst_tx1_n, rst_tx0_n, rst_audio_n, rst_core_n, rst_host_n};

  localparam logic [7:0] ALL = 8'hFF;

  task automatic wait_resets(input logic [7:0] value, input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (resets !== value && $realtime - start < limit) #10ns;
    check(resets === value, $sformatf("%s: resets %08b after %0.1f us, %08b expected", what,
          resets, ($realtime - start) / 1us, value));
  endtask

  // FREQUENCIES
  // Edges of each generated clock over 10 us
  task automatic measure(input realtime span);
    int core_edges, tx_edges, hram_edges, tx90_edges, hram90_edges;
    core_edges = 0; tx_edges = 0; hram_edges = 0; tx90_edges = 0; hram90_edges = 0;
    fork
      forever @(posedge clk_core)   core_edges++;
      forever @(posedge clk_tx)     tx_edges++;
      forever @(posedge clk_tx90)   tx90_edges++;
      forever @(posedge clk_hram)   hram_edges++;
      forever @(posedge clk_hram90) hram90_edges++;
      #(span);
    join_any
    disable fork;
    check(core_edges == 500, $sformatf("%0d core edges in 10 us", core_edges));
    check(tx_edges == 1250 && tx90_edges == 1250, $sformatf("%0d, %0d tx edges in 10 us", tx_edges, tx90_edges));
    check(hram_edges == 1000 && hram90_edges == 1000, $sformatf("%0d, %0d hram edges in 10 us", hram_edges, hram90_edges));
  endtask

  // Quarter-period phase of the 90 degree clocks
  realtime tx_rise, hram_rise;
  always @(posedge clk_tx)   tx_rise = $realtime;
  always @(posedge clk_hram) hram_rise = $realtime;
  int phase_checks = 0;
  always @(posedge clk_tx90)   if ($realtime > 20us && phase_checks < 100) begin check($realtime - tx_rise == 2ns, "clk_tx90 is not 2 ns after clk_tx"); phase_checks++; end
  always @(posedge clk_hram90) if ($realtime > 20us && phase_checks < 100) begin check($realtime - hram_rise == 2.5ns, "clk_hram90 is not 2.5 ns after clk_hram"); phase_checks++; end

  // RELEASE ORDER
  // No domain leaves reset before its conditions hold, checked at every release.
  always @(posedge rst_host_n) check(dut.pll_core_locked && reset_n, "host released without PLL 0 lock");
  always @(posedge rst_core_n) check(rst_host_n && !host_reset[6], "core released before host or with its bit set");
  always @(posedge rst_tx0_n)  check(dut.pll_core_locked && !host_reset[1], "tx0 released without lock or with its bit set");
  always @(posedge rst_tx1_n)  check(dut.pll_core_locked && !host_reset[2], "tx1 released without lock or with its bit set");
  always @(posedge rst_hram_n) check(dut.pll_hram_locked && !host_reset[5], "hram released without PLL 1 lock or with its bit set");
  always @(posedge rst_audio_n) begin
    if (inject == "order") check(0, "injected");
    check(clock_status[2] && rst_host_n && !host_reset[0], "audio released without its clock present");
  end
  always @(posedge rst_rx0_n) check(clock_status[3] && rst_host_n && !host_reset[3], "rx0 released without its clock present");
  always @(posedge rst_rx1_n) check(clock_status[4] && rst_host_n && !host_reset[4], "rx1 released without its clock present");

  // SEQUENCE
  initial begin
    if (!$value$plusargs("inject=%s", inject)) inject = "";

    // Power-up: everything held while the pin is low, then released in order
    #3us;
    check(resets == '0, "a reset released while the pin is low");
    reset_n = 1'b1;
    wait_resets(8'b1001_1011, 12us, "PLL domains after lock");
    check(clock_status[1:0] == 2'b11, "PLL locks not reported");
    check(clock_status[4:2] == 3'b000, "monitored clocks reported before four windows");
    wait_resets(ALL, 40us, "monitored domains after four windows");
    check(clock_status == 5'b11111, "clock status after start");
    measure(10us);

    // Each host reset bit holds its own domain alone
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      logic [7:0] held;
      // CONTROL bit order: audio, tx0, tx1, rx0, rx1, hram, core
      case (bit_index)
        0: held = 8'b0000_0100;
        1: held = 8'b0000_1000;
        2: held = 8'b0001_0000;
        3: held = 8'b0010_0000;
        4: held = 8'b0100_0000;
        5: held = 8'b1000_0000;
        default: held = 8'b0000_0010;
      endcase
      host_reset[bit_index] = 1'b1;
      wait_resets(ALL & ~held, 1us, $sformatf("host reset bit %0d set", bit_index));
      #2us;
      check(resets === (ALL & ~held), $sformatf("host reset bit %0d not held", bit_index));
      host_reset[bit_index] = 1'b0;
      wait_resets(ALL, 1us, $sformatf("host reset bit %0d cleared", bit_index));
    end

    // Audio clock stops: audio alone is held, and released after the clock is back
    audio_run = 0;
    wait_resets(ALL & ~8'b0000_0100, 12us, "audio clock stopped");
    #100us;
    check(resets === (ALL & ~8'b0000_0100), "audio released while its clock is stopped");
    audio_run = 1;
    wait_resets(ALL, 30us, "audio clock back");

    // Each PHY clock stops and returns
    rx0_run = 0;
    wait_resets(ALL & ~8'b0010_0000, 12us, "rx0 clock stopped");
    rx0_run = 1;
    wait_resets(ALL, 30us, "rx0 clock back");
    rx1_run = 0;
    wait_resets(ALL & ~8'b0100_0000, 12us, "rx1 clock stopped");
    rx1_run = 1;
    wait_resets(ALL, 30us, "rx1 clock back");

    // Oscillator stops: PLL lock falls and every domain is held
    ref_run = 0;
    wait_resets('0, 2us, "oscillator stopped");
    #10us;
    ref_run = 1;
    wait_resets(ALL, 50us, "oscillator back");

    // Reset pin pulse in mid-run
    reset_n = 1'b0;
    #200ns;
    check(resets === '0, "reset pin did not reset every domain");
    reset_n = 1'b1;
    wait_resets(ALL, 40us, "after a reset pin pulse");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_clock_reset failed");
    $finish;
  end

endmodule
