`timescale 1ps/1ps
module rgmii_phy_model
  import aoip_dpi_pkg::*;
#(
  parameter int  PORT   = 0,
  parameter real RX_PPM = 0.0
) (
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl
);

  // TXD and TX_CTL stable a quarter period either side of each TXC edge
  localparam longint SetupMin = 2000;
  localparam longint HoldMin  = 2000;
  localparam int     GapMin   = 12;

  bit     checking   = 0;   // set once the transmit clock is running
  bit     link_up    = 1;
  int     errors     = 0;
  int     frames     = 0;
  longint first_sfd  = -1;
  longint setup_seen = 64'h7fff_ffff_ffff_ffff;
  longint hold_seen  = 64'h7fff_ffff_ffff_ffff;
  int     corrupt_frame = -1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%0t ps rgmii%0d: %s", $time, PORT, message);
  endtask

  // CRC-32 TABLE
  logic [31:0] crc_table [256];

  initial begin
    int port;
    for (int n = 0; n < 256; n++) begin
      automatic logic [31:0] value = 32'(n);
      for (int k = 0; k < 8; k++)
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
      crc_table[n] = value;
    end
    port = 0;
    void'($value$plusargs("corrupt_port=%d", port));
    if (port == PORT)
      void'($value$plusargs("corrupt_frame=%d", corrupt_frame));
  end

  // RECEIVE CLOCK AND IN-BAND STATUS
  real rx_half = 4000.0 / (1.0 + RX_PPM * 1.0e-6);
  real rx_edge = 0.0;

  initial begin
    rxc = 1'b0;
    forever begin
      rx_edge += rx_half;
      #(rx_edge - $realtime);
      rxc = ~rxc;
    end
  end

  // Link up, 1000 Mb/s, full duplex while RX_DV is low
  assign rxd    = link_up ? 4'b1101 : 4'b0000;
  assign rx_ctl = 1'b0;

  // TRANSMIT PIN TIMING
  longint data_change = 0;
  longint clock_edge  = 0;

  always @(txd or tx_ctl) begin
    if (checking) begin
      if ($time - clock_edge < hold_seen)
        hold_seen = $time - clock_edge;
      if ($time - clock_edge < HoldMin)
        fail($sformatf("TXD/TX_CTL changed %0d ps after TXC edge", $time - clock_edge));
    end
    data_change = $time;
  end

  task automatic check_setup();
    if (checking) begin
      if ($time - data_change < setup_seen)
        setup_seen = $time - data_change;
      if ($time - data_change < SetupMin)
        fail($sformatf("TXC edge %0d ps after TXD/TX_CTL change", $time - data_change));
    end
    clock_edge = $time;
  endtask

  // TRANSMIT DECODE
  typedef enum {IDLE, PREAMBLE, DATA, BAD} frame_state_t;

  frame_state_t state     = IDLE;
  logic [3:0]   low_nibble;
  logic         enable_rise;
  int           idle_bytes = 0;
  int           preamble   = 0;
  longint       sfd_time;
  logic [7:0]   frame_bytes [$];
  longint       byte_times  [$];

  always @(posedge txc) begin
    check_setup();
    low_nibble  = txd;
    enable_rise = tx_ctl;
    if (!tx_ctl) begin
      if (state != IDLE)
        end_frame($time);
      idle_bytes++;
    end
  end

  always @(negedge txc) begin
    check_setup();
    if (checking && (tx_ctl ^ enable_rise))
      fail("TX_ER asserted");
    if (enable_rise)
      take_byte({txd, low_nibble}, $time);
  end

  task automatic take_byte(input logic [7:0] value, input longint at);
    // Bytes before the host interface is up come from outputs still in reset
    if (!checking)
      return;
    case (state)
      IDLE: begin
        if (checking && frames > 0 && idle_bytes < GapMin)
          fail($sformatf("inter-frame gap of %0d bytes", idle_bytes));
        preamble = 0;
        state    = PREAMBLE;
        take_byte(value, at);
      end
      PREAMBLE: begin
        if (value == 8'h55 && preamble < 7) begin
          preamble++;
        end else if (value == 8'hD5 && preamble == 7) begin
          sfd_time = at;
          frame_bytes.delete();
          byte_times.delete();
          state = DATA;
        end else begin
          fail($sformatf("preamble byte %02h after %0d bytes of 0x55", value, preamble));
          state = BAD;
        end
      end
      DATA: begin
        frame_bytes.push_back(value);
        byte_times.push_back(at);
      end
      BAD: ;
    endcase
  endtask

  // FRAME HAND-OVER
  // Both ports send at once and the scoreboard's byte call carries no port,
  // so a frame is handed over whole when TX_EN falls, with its recorded times.
  task automatic end_frame(input longint at);
    logic [31:0] crc;
    logic [31:0] fcs;
    int          length;
    int          found;

    idle_bytes = 0;
    if (state != DATA) begin
      state = IDLE;
      return;
    end
    state  = IDLE;
    length = frame_bytes.size();

    if (frames == corrupt_frame && length > 60) begin
      frame_bytes[60] ^= 8'h01;
      $display("%0t ps rgmii%0d: frame %0d byte 60 flipped on request", $time, PORT, frames);
    end

    if (length < 64) begin
      fail($sformatf("frame of %0d bytes", length));
    end else begin
      crc = 32'hFFFF_FFFF;
      for (int n = 0; n < length - 4; n++)
        crc = (crc >> 8) ^ crc_table[crc[7:0] ^ frame_bytes[n]];
      crc = ~crc;
      fcs = {frame_bytes[length-1], frame_bytes[length-2], frame_bytes[length-3], frame_bytes[length-4]};
      if (fcs != crc)
        fail($sformatf("frame %0d FCS %08h, expected %08h", frames, fcs, crc));
    end

    if (first_sfd < 0)
      first_sfd = sfd_time;
    aoip_frame_begin(PORT, sfd_time);
    for (int n = 0; n < length; n++)
      aoip_frame_byte(int'(frame_bytes[n]), byte_times[n]);
    found = aoip_frame_end(at);
    if (found != 0 && errors <= 20)
      $display("%0t ps rgmii%0d: scoreboard found %0d errors in frame %0d", $time, PORT, found, frames);
    frames++;
  endtask

endmodule
