// Read crossbar from four engines onto both ports of the sixteen sample banks.
module store_crossbar
  import aoip_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // WRITE IN FLIGHT
  input  logic                                        write_pending,     // takes port A next cycle
  input  logic [10:0]                                 write_addr,

  // ENGINE REQUESTS
  input  logic [NUM_ENGINES-1:0]                      rd_req_valid,
  input  logic [NUM_ENGINES-1:0][7:0]                 rd_req_channel,
  input  logic [NUM_ENGINES-1:0][6:0]                 rd_req_index,
  input  logic [NUM_ENGINES-1:0]                      rd_req_port,
  input  logic [NUM_ENGINES-1:0][7:0]                 rd_req_order,
  output logic [NUM_ENGINES-1:0]                      rd_req_ready,

  // GRANTS TO THE BANKS
  output logic [NUM_ENGINES-1:0]                      grant_valid,
  output logic [NUM_ENGINES-1:0][3:0]                 grant_bank,
  output logic [NUM_ENGINES-1:0]                      grant_bank_port,
  output logic [NUM_ENGINES-1:0][10:0]                grant_addr,

  // BANK READ DATA
  input  logic [NUM_BANKS-1:0][1:0][SAMPLE_BITS-1:0]  bank_data,

  // ENGINE RESPONSES
  output logic [NUM_ENGINES-1:0]                      rd_rsp_valid,
  output logic [NUM_ENGINES-1:0][SAMPLE_BITS-1:0]     rd_rsp_data
);

  if (XBAR_READ_LATENCY != 4) begin : g_latency_check
    $error("store_crossbar is built for XBAR_READ_LATENCY = 4");
  end

  // RUNNING
  // Nothing is accepted before the first clock edge after reset release.
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  // REQUEST DECODE
  logic [NUM_ENGINES-1:0][3:0]  bank;
  logic [NUM_ENGINES-1:0][10:0] addr;
  logic [NUM_ENGINES-1:0]       eligible;

  // A read of the address in the write register would reach the blocks in
  // the same cycle as that write on the other port, which returns undefined
  // data on the ECP5 block RAM. Such a request waits one cycle.
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      bank[e]     = rd_req_channel[e][7:4];
      addr[e]     = {rd_req_index[e], rd_req_channel[e][3:0]};
      eligible[e] = running && rd_req_valid[e] && !(write_pending && addr[e] == write_addr);
    end
  end

  // PAIRWISE AGE
  // older[j][i] is set when engine j holds the older job, equal orders going to the lower engine.
  logic [NUM_ENGINES-1:0][NUM_ENGINES-1:0] older;

  always_comb begin
    for (int i = 0; i < NUM_ENGINES; i++) begin
      for (int j = 0; j < NUM_ENGINES; j++) begin
        logic [7:0] distance;
        distance    = rd_req_order[j] - rd_req_order[i];
        older[j][i] = (j != i) && (distance[7] || (distance == 8'd0 && j < i));
      end
    end
  end

  // FAVOURED EGRESS PORT PER BANK
  logic [NUM_BANKS-1:0] favoured;
  logic [NUM_BANKS-1:0] favour_flip;

  // GRANT
  logic [NUM_ENGINES-1:0] grant;
  logic [NUM_ENGINES-1:0] grant_port_b;

  always_comb begin
    for (int i = 0; i < NUM_ENGINES; i++) begin
      logic       other_port;
      logic [1:0] ahead;
      other_port = 1'b0;
      ahead      = 2'd0;
      for (int j = 0; j < NUM_ENGINES; j++) begin
        if (j != i && eligible[j] && bank[j] == bank[i]) begin
          if (rd_req_port[j] != rd_req_port[i]) other_port = 1'b1;
          else if (older[j][i])                 ahead = ahead + 2'd1;
        end
      end

      if (ahead == 2'd0)
        grant[i] = eligible[i] && (!write_pending || !other_port || favoured[bank[i]] == rd_req_port[i]);
      else
        grant[i] = eligible[i] && ahead == 2'd1 && !write_pending && !other_port;

      // Bank port: B beside a write, else one per egress port, else the oldest on A
      if (write_pending)   grant_port_b[i] = 1'b1;
      else if (other_port) grant_port_b[i] = rd_req_port[i];
      else                 grant_port_b[i] = ahead[0];
    end
  end

  assign rd_req_ready = grant;

  // A write cycle with both egress ports waiting on a bank leaves the
  // unfavoured port without a bank port, so it is favoured next.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [1:0] waiting;
      waiting = 2'b00;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (eligible[e] && bank[e] == 4'(b)) waiting[rd_req_port[e]] = 1'b1;
      end
      favour_flip[b] = write_pending && waiting == 2'b11;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) favoured <= '0;
    else        favoured <= favoured ^ favour_flip;
  end

  // GRANT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) grant_valid <= '0;
    else        grant_valid <= grant;
  end

  always_ff @(posedge clk) begin
    grant_bank      <= bank;
    grant_bank_port <= grant_port_b;
    grant_addr      <= addr;
  end

  // RESPONSE PIPELINE
  // The block outputs are taken unregistered. Each group of four banks
  // selects, per engine, among its eight bank ports into a group register
  // placed beside its blocks; a group that does not hold the engine's read
  // registers zero, so the response is the OR of the four group registers.
  // Only the group registers cross the store, not the 768 block outputs.
  localparam int GROUP_BANKS = 4;
  localparam int GROUPS      = NUM_BANKS / GROUP_BANKS;

  if (NUM_BANKS % GROUP_BANKS != 0) begin : g_group_check
    $error("store_crossbar needs NUM_BANKS to be a multiple of GROUP_BANKS");
  end

  logic [NUM_ENGINES-1:0]                                read_valid, data_valid;
  logic [NUM_ENGINES-1:0][2*NUM_BANKS-1:0]               data_select;   // aligned with the block outputs
  logic [GROUPS-1:0][NUM_ENGINES-1:0][SAMPLE_BITS-1:0]   group_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= '0;
      data_valid   <= '0;
      rd_rsp_valid <= '0;
    end else begin
      read_valid   <= grant_valid;
      data_valid   <= read_valid;
      rd_rsp_valid <= data_valid;
    end
  end

  // The blocks take the address in the cycle after the grant register and
  // drive their outputs one cycle later, with this select.
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      data_select[e] <= (2 * NUM_BANKS)'(1) << {grant_bank[e], grant_bank_port[e]};
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        logic [SAMPLE_BITS-1:0] data;
        data = '0;
        for (int k = 0; k < 2 * GROUP_BANKS; k++) begin
          data = data | (bank_data[g * GROUP_BANKS + k / 2][k % 2]
                         & {SAMPLE_BITS{data_select[e][2 * GROUP_BANKS * g + k]}});
        end
        group_data[g][e] <= data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic [SAMPLE_BITS-1:0] data;
      data = '0;
      for (int g = 0; g < GROUPS; g++) data = data | group_data[g][e];
      rd_rsp_data[e] <= data;
    end
  end

endmodule
