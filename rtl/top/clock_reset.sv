// Clocks and resets: both PLLs, the global buffers, one synchronizer per reset and the clock monitors.
module clock_reset (
  // PINS
  input  logic       clk_25m,
  input  logic       reset_n,
  input  logic       audio_clk,
  input  logic       rgmii0_rxc,
  input  logic       rgmii1_rxc,

  // CLOCKS
  output logic       clk_core,
  output logic       clk_tx,
  output logic       clk_tx90,
  output logic       clk_hram,
  output logic       clk_hram90,
  output logic       clk_audio,
  output logic       clk_rx0,
  output logic       clk_rx1,

  // RESETS
  output logic       rst_host_n,
  output logic       rst_core_n,
  output logic       rst_audio_n,
  output logic       rst_tx0_n,
  output logic       rst_tx1_n,
  output logic       rst_rx0_n,
  output logic       rst_rx1_n,
  output logic       rst_hram_n,

  // CORE DOMAIN
  input  logic [6:0] host_reset,        // CONTROL bits
  output logic [4:0] clock_status
);

  // PLLS
  logic pll_core_tx;
  logic pll_core_tx90;
  logic pll_core_core;
  logic hram_reference;
  logic pll_core_locked;
  logic pll_hram_hram;
  logic pll_hram_hram90;
  logic pll_hram_locked;

  pll_core u_pll_core (
    .clk_ref      (clk_25m),
    .clk_tx       (pll_core_tx),
    .clk_tx90     (pll_core_tx90),
    .clk_core     (pll_core_core),
    .clk_hram_ref (hram_reference),
    .locked       (pll_core_locked)
  );

  pll_hram u_pll_hram (
    .clk_ref    (hram_reference),
    .clk_hram   (pll_hram_hram),
    .clk_hram90 (pll_hram_hram90),
    .locked     (pll_hram_locked)
  );

  // GLOBAL BUFFERS
  global_buffer u_gb_core    (.clk_in (pll_core_core),   .clk_out (clk_core));
  global_buffer u_gb_tx      (.clk_in (pll_core_tx),     .clk_out (clk_tx));
  global_buffer u_gb_tx90    (.clk_in (pll_core_tx90),   .clk_out (clk_tx90));
  global_buffer u_gb_hram    (.clk_in (pll_hram_hram),   .clk_out (clk_hram));
  global_buffer u_gb_hram90  (.clk_in (pll_hram_hram90), .clk_out (clk_hram90));
  global_buffer u_gb_audio   (.clk_in (audio_clk),       .clk_out (clk_audio));
  global_buffer u_gb_rx0     (.clk_in (rgmii0_rxc),      .clk_out (clk_rx0));
  global_buffer u_gb_rx1     (.clk_in (rgmii1_rxc),      .clk_out (clk_rx1));

  // PIN AND LOCK RESETS
  logic core_base_n;
  logic hram_base_n;

  assign core_base_n = reset_n & pll_core_locked;
  assign hram_base_n = reset_n & pll_core_locked & pll_hram_locked;

  reset_sync u_sync_host (.clk (clk_core), .rst_in_n (core_base_n), .rst_out_n (rst_host_n));

  // CLOCK MONITORS
  // The monitored counters take the pin reset alone, released on their own clock.
  logic audio_pin_n;
  logic rx0_pin_n;
  logic rx1_pin_n;
  logic audio_present;
  logic rx0_present;
  logic rx1_present;

  reset_sync u_sync_audio_pin (.clk (clk_audio), .rst_in_n (reset_n), .rst_out_n (audio_pin_n));
  reset_sync u_sync_rx0_pin   (.clk (clk_rx0),   .rst_in_n (reset_n), .rst_out_n (rx0_pin_n));
  reset_sync u_sync_rx1_pin   (.clk (clk_rx1),   .rst_in_n (reset_n), .rst_out_n (rx1_pin_n));

  clock_monitor #(.COUNTER_BIT (1), .MIN_CHANGES (15)) u_monitor_audio (
    .clk_monitored   (clk_audio),
    .rst_monitored_n (audio_pin_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_host_n),
    .present         (audio_present)
  );

  clock_monitor #(.COUNTER_BIT (3), .MIN_CHANGES (20)) u_monitor_rx0 (
    .clk_monitored   (clk_rx0),
    .rst_monitored_n (rx0_pin_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_host_n),
    .present         (rx0_present)
  );

  clock_monitor #(.COUNTER_BIT (3), .MIN_CHANGES (20)) u_monitor_rx1 (
    .clk_monitored   (clk_rx1),
    .rst_monitored_n (rx1_pin_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_host_n),
    .present         (rx1_present)
  );

  // STATUS
  logic pll_core_locked_sync;
  logic pll_hram_locked_sync;

  sync_bit u_sync_lock_core (.clk (clk_core), .rst_n (rst_host_n), .d (pll_core_locked), .q (pll_core_locked_sync));
  sync_bit u_sync_lock_hram (.clk (clk_core), .rst_n (rst_host_n), .d (pll_hram_locked), .q (pll_hram_locked_sync));

  assign clock_status = {rx1_present, rx0_present, audio_present, pll_hram_locked_sync, pll_core_locked_sync};

  // DOMAIN HOLDS
  // Each hold is one core flop, so the asynchronous reset inputs below see no glitch from
  // the decode. A domain whose clock is missing is held until its monitor sees it again.
  logic hold_core;
  logic hold_audio;
  logic hold_tx0;
  logic hold_tx1;
  logic hold_rx0;
  logic hold_rx1;
  logic hold_hram;

  always_ff @(posedge clk_core or negedge rst_host_n) begin
    if (!rst_host_n) begin
      hold_core  <= 1'b1;
      hold_audio <= 1'b1;
      hold_tx0   <= 1'b1;
      hold_tx1   <= 1'b1;
      hold_rx0   <= 1'b1;
      hold_rx1   <= 1'b1;
      hold_hram  <= 1'b1;
    end else begin
      hold_audio <= host_reset[0] | !audio_present;
      hold_tx0   <= host_reset[1];
      hold_tx1   <= host_reset[2];
      hold_rx0   <= host_reset[3] | !rx0_present;
      hold_rx1   <= host_reset[4] | !rx1_present;
      hold_hram  <= host_reset[5];
      hold_core  <= host_reset[6];
    end
  end

  // DOMAIN RESETS
  reset_sync u_sync_core  (.clk (clk_core),  .rst_in_n (core_base_n & !hold_core),  .rst_out_n (rst_core_n));
  reset_sync u_sync_audio (.clk (clk_audio), .rst_in_n (reset_n & !hold_audio),     .rst_out_n (rst_audio_n));
  reset_sync u_sync_tx0   (.clk (clk_tx),    .rst_in_n (core_base_n & !hold_tx0),   .rst_out_n (rst_tx0_n));
  reset_sync u_sync_tx1   (.clk (clk_tx),    .rst_in_n (core_base_n & !hold_tx1),   .rst_out_n (rst_tx1_n));
  reset_sync u_sync_rx0   (.clk (clk_rx0),   .rst_in_n (reset_n & !hold_rx0),       .rst_out_n (rst_rx0_n));
  reset_sync u_sync_rx1   (.clk (clk_rx1),   .rst_in_n (reset_n & !hold_rx1),       .rst_out_n (rst_rx1_n));
  reset_sync u_sync_hram  (.clk (clk_hram),  .rst_in_n (hram_base_n & !hold_hram),  .rst_out_n (rst_hram_n));

  // CHECKS
  // A held domain is in reset by the next core edge, whether or not its clock runs. The
  // crossings rely on this to refuse transfers in the cycle after a hold is set.
  // The resets are sampled on the clock here, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  logic settled_clk_core;

  settle_counter u_settle_core (.clk (clk_core), .settled (settled_clk_core));

  always_ff @(posedge clk_core) begin
    if (settled_clk_core && rst_host_n) begin
      assert (!hold_core  || !rst_core_n)  else $error("clock_reset: core held but not in reset");
      assert (!hold_audio || !rst_audio_n) else $error("clock_reset: audio held but not in reset");
      assert (!hold_tx0   || !rst_tx0_n)   else $error("clock_reset: tx0 held but not in reset");
      assert (!hold_tx1   || !rst_tx1_n)   else $error("clock_reset: tx1 held but not in reset");
      assert (!hold_rx0   || !rst_rx0_n)   else $error("clock_reset: rx0 held but not in reset");
      assert (!hold_rx1   || !rst_rx1_n)   else $error("clock_reset: rx1 held but not in reset");
      assert (!hold_hram  || !rst_hram_n)  else $error("clock_reset: hram held but not in reset");
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
