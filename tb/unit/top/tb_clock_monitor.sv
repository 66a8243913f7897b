// Testbench for the clock monitor: loss, return, slow clocks and reset.
module tb_clock_monitor;

  // CLOCKS
  logic    clk_core = 1'b0;
  logic    clk_audio = 1'b0;
  logic    clk_rx = 1'b0;
  bit      audio_run = 1;
  bit      rx_run = 1;
  realtime audio_half = 20.345ns;       // 24.576 MHz
  realtime rx_half = 4.0004ns;          // 125 MHz less 100 ppm

  always #10 clk_core = ~clk_core;
  always begin
    #(audio_half);
    if (audio_run) clk_audio = ~clk_audio;
  end
  always begin
    #(rx_half);
    if (rx_run) clk_rx = ~clk_rx;
  end

  // DUT
  logic rst_core_n = 1'b0;
  logic rst_pin_n  = 1'b0;
  logic audio_present;
  logic rx_present;

  clock_monitor #(.COUNTER_BIT (1), .MIN_CHANGES (15)) u_audio (
    .clk_monitored (clk_audio), .rst_monitored_n (rst_pin_n),
    .clk_core (clk_core), .rst_core_n (rst_core_n), .present (audio_present)
  );

  clock_monitor #(.COUNTER_BIT (3), .MIN_CHANGES (20)) u_rx (
    .clk_monitored (clk_rx), .rst_monitored_n (rst_pin_n),
    .clk_core (clk_core), .rst_core_n (rst_core_n), .present (rx_present)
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

  // Time from now until a signal takes a value, in 10 ns steps, or -1 after the limit
  localparam int AUDIO = 0;
  localparam int RX    = 1;

  task automatic time_to(input int which, input logic value, input realtime limit, output realtime taken);
    realtime start;
    start = $realtime;
    taken = -1;
    while ($realtime - start <= limit) begin
      if (((which == AUDIO) ? audio_present : rx_present) === value) begin
        taken = $realtime - start;
        break;
      end
      #10ns;
    end
  endtask

  // Windows are 256 core cycles, 5.12 us. Loss shows after at most two windows, return after
  // four whole good windows and at most one partial one.
  localparam realtime WINDOW = 5.12us;

  realtime taken;

  initial begin
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    #100ns;
    rst_pin_n  = 1'b1;
    rst_core_n = 1'b1;

    // First detection
    time_to(AUDIO, 1'b1, 40us, taken);
    check(taken >= 4 * WINDOW - 1us && taken <= 5 * WINDOW + 0.2us, $sformatf("audio present after %0.2f us", taken / 1us));
    time_to(RX, 1'b1, 40us, taken);
    check(taken >= 0 && taken <= 5 * WINDOW + 0.2us, $sformatf("rx present after %0.2f us", taken / 1us));

    // Running clocks stay present
    fork
      begin
        #200us;
      end
      forever begin
        @(negedge audio_present or negedge rx_present);
        check(0, "a running clock was reported missing");
      end
    join_any
    disable fork;

    // Audio clock stops and returns
    audio_run = 0;
    time_to(AUDIO, 1'b0, 20us, taken);
    if (inject == "loss") taken = 11us;
    check(taken >= 0 && taken <= 2 * WINDOW + 0.2us, $sformatf("audio loss seen after %0.2f us", taken / 1us));
    check(rx_present, "rx reported missing while audio stopped");
    #50us;
    check(!audio_present, "stopped audio clock reported present");
    audio_run = 1;
    time_to(AUDIO, 1'b1, 40us, taken);
    check(taken >= 4 * WINDOW - 1us && taken <= 5 * WINDOW + 0.2us, $sformatf("audio back after %0.2f us", taken / 1us));

    // rx clock stops and returns
    rx_run = 0;
    time_to(RX, 1'b0, 20us, taken);
    check(taken >= 0 && taken <= 2 * WINDOW + 0.2us, $sformatf("rx loss seen after %0.2f us", taken / 1us));
    check(audio_present, "audio reported missing while rx stopped");
    #30us;
    rx_run = 1;
    time_to(RX, 1'b1, 40us, taken);
    check(taken >= 4 * WINDOW - 1us && taken <= 5 * WINDOW + 0.2us, $sformatf("rx back after %0.2f us", taken / 1us));

    // An eighth of the rate is below a quarter of the nominal count, half of it is above
    audio_half = 8 * 20.345ns;
    rx_half = 8 * 4.0ns;
    #(3 * WINDOW);
    check(!audio_present, "audio at an eighth of its rate reported present");
    check(!rx_present, "rx at an eighth of its rate reported present");
    audio_half = 2 * 20.345ns;
    rx_half = 2 * 4.0ns;
    #(6 * WINDOW);
    check(audio_present, "audio at half its rate reported missing");
    check(rx_present, "rx at half its rate reported missing");
    audio_half = 20.345ns;
    rx_half = 3.9996ns;                 // 125 MHz and 100 ppm
    #(2 * WINDOW);
    check(audio_present && rx_present, "clocks at nominal rate reported missing");

    // Core reset of the monitor: missing until four windows have passed again
    rst_core_n = 1'b0;
    #1us;
    check(!audio_present && !rx_present, "present held through a monitor reset");
    rst_core_n = 1'b1;
    time_to(AUDIO, 1'b1, 40us, taken);
    check(taken >= 4 * WINDOW - 1us && taken <= 5 * WINDOW + 0.2us, $sformatf("audio present %0.2f us after a monitor reset", taken / 1us));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_clock_monitor failed");
    $finish;
  end

endmodule
