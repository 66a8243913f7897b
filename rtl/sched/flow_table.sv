// Flow configuration memories with the host shadow, a staged snapshot and two active generations.
module flow_table
  import aoip_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // HOST, ONLY WHILE THE CALENDAR IS HELD
  input  logic                  host_valid,
  input  logic                  host_write,
  input  logic [7:0]            host_flow,
  input  logic [3:0]            host_word,
  input  logic [31:0]           host_wdata,
  output logic                  host_done,
  output logic [31:0]           host_rdata,
  input  logic                  commit,

  output logic [NUM_FLOWS-1:0]  commit_request,

  // CALENDAR
  input  logic                  copy_read,          // takes the flow's commit request
  input  logic [7:0]            copy_flow,
  output flow_config_t          shadow_data,        // from the cycle after copy_read
  input  logic                  copy_write,
  input  logic [7:0]            copy_write_flow,
  input  logic                  copy_write_generation,
  input  flow_config_t          copy_write_data,

  // DISPATCHER
  input  logic                  config_read,
  input  logic [7:0]            config_flow,
  input  logic                  config_generation,
  output flow_config_t          config_data         // from the cycle after config_read
);

  localparam int CONFIG_BITS = $bits(flow_config_t);
  localparam int SLICES      = (CONFIG_BITS + 35) / 36;
  localparam int WORD_BITS   = 36 * SLICES;

  // HOST WORDS
  function automatic logic [31:0] word_of(input flow_config_t setting, input logic [3:0] word);
    case (word)
      4'd0:    return {2'b0, setting.offset, 4'b0, setting.channels, 2'b0, setting.packet_time,
                       6'b0, setting.port, setting.enable};
      4'd1:    return {8'b0, setting.ttl, 2'b0, setting.dscp, 1'b0, setting.payload_type};
      4'd2:    return {16'b0, setting.initial_seq};
      4'd3:    return {setting.channel_map[3], setting.channel_map[2], setting.channel_map[1], setting.channel_map[0]};
      4'd4:    return {setting.channel_map[7], setting.channel_map[6], setting.channel_map[5], setting.channel_map[4]};
      4'd5:    return {16'b0, setting.dst_mac[47:32]};
      4'd6:    return setting.dst_mac[31:0];
      4'd7:    return setting.dst_ip;
      4'd8:    return {setting.src_udp_port, setting.dst_udp_port};
      4'd9:    return setting.ssrc;
      default: return '0;
    endcase
  endfunction

  function automatic flow_config_t merge(input flow_config_t setting, input logic [3:0] word,
                                         input logic [31:0] data);
    flow_config_t result;
    result = setting;
    case (word)
      4'd0: begin
        result.enable      = data[0];
        result.port        = data[1];
        result.packet_time = data[13:8];
        result.channels    = data[19:16];
        result.offset      = data[29:24];
      end
      4'd1: begin
        result.payload_type = data[6:0];
        result.dscp         = data[13:8];
        result.ttl          = data[23:16];
      end
      4'd2: result.initial_seq = data[15:0];
      4'd3: for (int j = 0; j < 4; j++) result.channel_map[j] = data[8*j +: 8];
      4'd4: for (int j = 0; j < 4; j++) result.channel_map[4+j] = data[8*j +: 8];
      4'd5: result.dst_mac[47:32] = data[15:0];
      4'd6: result.dst_mac[31:0]  = data;
      4'd7: result.dst_ip         = data;
      4'd8: {result.src_udp_port, result.dst_udp_port} = data;
      4'd9: result.ssrc           = data;
      default: ;
    endcase
    return result;
  endfunction

  // FLAGS
  // A flow is pending when written since its last commit. Its staged snapshot,
  // taken at the first write after a commit, holds what that commit applies.
  logic [NUM_FLOWS-1:0] pending;
  logic [NUM_FLOWS-1:0] staged;

  // HOST SEQUENCE
  typedef enum logic [1:0] {HOST_IDLE, HOST_DATA, HOST_STAGE, HOST_STORE} host_state_t;

  host_state_t          host_state;
  flow_config_t         host_config;

  logic                 shadow_write;
  logic [8:0]           shadow_waddr;
  flow_config_t         shadow_wdata;
  logic                 shadow_read;
  logic [8:0]           shadow_raddr;
  flow_config_t         shadow_rdata;
  logic                 take_snapshot;

  assign take_snapshot = commit_request[host_flow] && !staged[host_flow];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) host_state <= HOST_IDLE;
    else begin
      case (host_state)
        HOST_IDLE:  if (host_valid && host_word < 4'd10) host_state <= HOST_DATA;
        HOST_DATA:  host_state <= !host_write ? HOST_IDLE : (take_snapshot ? HOST_STAGE : HOST_STORE);
        HOST_STAGE: host_state <= HOST_STORE;
        HOST_STORE: host_state <= HOST_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (host_state == HOST_DATA) host_config <= shadow_rdata;
  end

  always_comb begin
    host_done    = 1'b0;
    host_rdata   = '0;
    shadow_read  = 1'b0;
    shadow_raddr = {staged[copy_flow], copy_flow};
    shadow_write = 1'b0;
    shadow_waddr = {1'b0, host_flow};
    shadow_wdata = merge(host_config, host_word, host_wdata);
    case (host_state)
      HOST_IDLE: begin
        if (host_valid && host_word < 4'd10) begin
          shadow_read  = 1'b1;
          shadow_raddr = {1'b0, host_flow};
        end
        // offsets 10 to 15 read as zero and ignore writes
        host_done = host_valid && host_word >= 4'd10;
      end
      HOST_DATA: begin
        host_done  = !host_write;
        host_rdata = word_of(shadow_rdata, host_word);
      end
      HOST_STAGE: begin
        shadow_write = 1'b1;
        shadow_waddr = {1'b1, host_flow};
        shadow_wdata = host_config;
      end
      HOST_STORE: begin
        shadow_write = 1'b1;
        host_done    = 1'b1;
      end
    endcase
    if (copy_read) shadow_read = 1'b1;
  end

  assign shadow_data = shadow_rdata;

  // FLAG UPDATES
  logic [NUM_FLOWS-1:0] copy_mask;
  logic [NUM_FLOWS-1:0] host_mask;

  assign copy_mask = copy_read ? NUM_FLOWS'(1) << copy_flow : '0;
  assign host_mask = NUM_FLOWS'(1) << host_flow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= '0;
      staged         <= '0;
      commit_request <= '0;
    end else begin
      commit_request <= (commit_request & ~copy_mask) | (commit ? pending : '0);
      staged         <= (staged & ~copy_mask & ~(commit ? pending : '0))
                      | (host_state == HOST_STAGE ? host_mask : '0);
      pending        <= (commit ? '0 : pending) | (host_state == HOST_STORE ? host_mask : '0);
    end
  end

  // MEMORIES
  logic [WORD_BITS-1:0] shadow_write_word;
  logic [WORD_BITS-1:0] active_write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] shadow_read_word;   // bits above the configuration are written as zero
  logic [WORD_BITS-1:0] active_read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign shadow_write_word = WORD_BITS'(shadow_wdata);
  assign active_write_word = WORD_BITS'(copy_write_data);
  assign shadow_rdata      = flow_config_t'(shadow_read_word[CONFIG_BITS-1:0]);
  assign config_data       = flow_config_t'(active_read_word[CONFIG_BITS-1:0]);

  for (genvar slice = 0; slice < SLICES; slice++) begin : slice_ram
    ram_sdp_512x36 shadow (
      .clk   (clk),
      .write (shadow_write),
      .waddr (shadow_waddr),
      .wdata (shadow_write_word[36*slice +: 36]),
      .read  (shadow_read),
      .raddr (shadow_raddr),
      .rdata (shadow_read_word[36*slice +: 36])
    );

    ram_sdp_512x36 active (
      .clk   (clk),
      .write (copy_write),
      .waddr ({copy_write_generation, copy_write_flow}),
      .wdata (active_write_word[36*slice +: 36]),
      .read  (config_read),
      .raddr ({config_generation, config_flow}),
      .rdata (active_read_word[36*slice +: 36])
    );
  end

endmodule
