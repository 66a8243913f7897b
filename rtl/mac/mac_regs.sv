// Receive MAC counters and timestamp offsets of both ports.
module mac_regs
  import aoip_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // REGISTER BUS
  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [15:0]                 reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 reg_wdata,        // offsets are 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        reg_ready,
  output logic [31:0]                 reg_rdata,

  // FROM THE RECEIVE BRIDGES
  input  logic [NUM_PORTS-1:0]        rx_up,
  input  logic [NUM_PORTS-1:0]        event_good,
  input  logic [NUM_PORTS-1:0]        event_fcs,
  input  logic [NUM_PORTS-1:0]        event_runt,
  input  logic [NUM_PORTS-1:0]        event_oversize,
  input  logic [NUM_PORTS-1:0]        event_rx_er,
  input  logic [NUM_PORTS-1:0]        event_cut,
  input  logic [NUM_PORTS-1:0][3:0]   event_overflow,
  input  logic [NUM_PORTS-1:0][5:0]   event_reset_drops,
  input  logic [NUM_PORTS-1:0][3:0]   event_down_drops,

  // TO PORT_TIME
  output logic [NUM_PORTS-1:0][15:0]  rx_offset_ns,
  output logic [NUM_PORTS-1:0][15:0]  tx_offset_ns
);

  localparam logic [15:0] RX_OFFSET_RESET = 16'd52;
  localparam logic [15:0] TX_OFFSET_RESET = 16'd18;
  localparam int          COUNTERS        = 9;

  // DECODE
  // Port p at 0x0780 + 0x10 p, offsets 0 to 11.
  logic       block;
  logic       port;
  logic [3:0] offset;
  logic       access;

  assign block  = reg_addr[15:5] == 11'h03C;
  assign port   = reg_addr[4];
  assign offset = reg_addr[3:0];
  assign access = reg_valid && !reg_ready;

  // COUNTERS
  // Good, FCS, runt, oversize, RX_ER, cut and overflow at offsets 0 to 6, then the frames
  // left in the bridge at an rx reset and those dropped while it was down at 0xA and 0xB.
  logic [NUM_PORTS-1:0][COUNTERS-1:0][31:0] counters;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic [COUNTERS-1:0][5:0] increment;

    assign increment[0] = 6'(event_good[p]);
    assign increment[1] = 6'(event_fcs[p]);
    assign increment[2] = 6'(event_runt[p]);
    assign increment[3] = 6'(event_oversize[p]);
    assign increment[4] = 6'(event_rx_er[p]);
    assign increment[5] = 6'(event_cut[p]);
    assign increment[6] = 6'(event_overflow[p]);
    assign increment[7] = event_reset_drops[p];
    assign increment[8] = 6'(event_down_drops[p]);

    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) counters[p][c] <= '0;
        else        counters[p][c] <= counters[p][c] + 32'(increment[c]);
      end
    end
  end

  // OFFSETS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_offset_ns <= {NUM_PORTS{RX_OFFSET_RESET}};
      tx_offset_ns <= {NUM_PORTS{TX_OFFSET_RESET}};
    end else if (access && reg_write && block) begin
      if (offset == 4'h8) rx_offset_ns[port] <= reg_wdata[15:0];
      if (offset == 4'h9) tx_offset_ns[port] <= reg_wdata[15:0];
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (block) begin
      if (offset < 4'h7)         read_value = counters[port][offset];
      else if (offset == 4'h7)   read_value = {31'b0, rx_up[port]};
      else if (offset == 4'h8)   read_value = {16'b0, rx_offset_ns[port]};
      else if (offset == 4'h9)   read_value = {16'b0, tx_offset_ns[port]};
      else if (offset == 4'hA)   read_value = counters[port][7];
      else if (offset == 4'hB)   read_value = counters[port][8];
    end
  end

  // Every access is answered one cycle after the request, with ready as a one-cycle pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ready <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ready <= access;
      if (access) reg_rdata <= reg_write ? 32'b0 : read_value;
    end
  end

endmodule
