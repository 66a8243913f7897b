// Receive path of one port behind rgmii_rx: MAC receiver and receive bridge.
module rx_path
  import aoip_pkg::*;
(
  // RX DOMAIN
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [7:0]  rx_data,
  input  logic        rx_dv,
  input  logic        rx_er,

  // CORE DOMAIN
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        out_valid,
  input  logic        out_ready,
  output rx_word_t    out_word,
  output logic        out_abort,
  output logic        rx_up,
  output logic [23:0] stamp_now,
  output logic [15:0] frames_cut,
  output logic [15:0] frames_overflow,

  // COUNTER EVENTS
  output logic        event_good,
  output logic        event_fcs,
  output logic        event_runt,
  output logic        event_oversize,
  output logic        event_rx_er,
  output logic        event_cut,
  output logic [3:0]  event_overflow,
  output logic [5:0]  event_reset_drops,
  output logic [3:0]  event_down_drops
);

  logic        mac_valid;
  logic        mac_ready;
  rx_word_t    mac_word;
  logic        mac_up;
  logic        mac_dropped;
  logic [23:0] count;

  mac_rx u_mac (
    .clk_rx    (clk_rx),
    .rst_rx_n  (rst_rx_n),
    .rx_data   (rx_data),
    .rx_dv     (rx_dv),
    .rx_er     (rx_er),
    .count     (count),
    .out_valid (mac_valid),
    .out_ready (mac_ready),
    .out_word  (mac_word),
    .out_up    (mac_up),
    .dropped   (mac_dropped)
  );

  rx_bridge u_bridge (
    .clk_rx          (clk_rx),
    .rst_rx_n        (rst_rx_n),
    .in_valid        (mac_valid),
    .in_ready        (mac_ready),
    .in_word         (mac_word),
    .in_up           (mac_up),
    .in_dropped      (mac_dropped),
    .count           (count),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_word        (out_word),
    .out_abort       (out_abort),
    .rx_up           (rx_up),
    .stamp_now       (stamp_now),
    .frames_cut      (frames_cut),
    .frames_overflow (frames_overflow),
    .event_good      (event_good),
    .event_fcs       (event_fcs),
    .event_runt      (event_runt),
    .event_oversize  (event_oversize),
    .event_rx_er     (event_rx_er),
    .event_cut       (event_cut),
    .event_overflow  (event_overflow),
    .event_reset_drops (event_reset_drops),
    .event_down_drops  (event_down_drops)
  );

endmodule
