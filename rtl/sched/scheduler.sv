// Scheduler with the flow table, calendar, two port heaps and the dispatcher.
module scheduler
  import aoip_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // REGISTER BUS
  input  logic                           reg_valid,
  input  logic                           reg_write,
  input  logic [15:0]                    reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic                           reg_ready,
  output logic [31:0]                    reg_rdata,

  // TIMEBASE
  input  logic                           tick,
  input  logic                           tick_jump,
  input  logic [31:0]                    media_count,
  input  logic [15:0]                    tick_in_second,

  // AUDIO
  input  logic                           audio_valid,
  input  logic [31:0]                    valid_from,

  // PORTS
  input  logic [NUM_PORTS-1:0]           port_up,          // link up and tx out of reset
  input  logic [NUM_PORTS-1:0][15:0]     overload_limit,

  // ENGINES
  output logic [NUM_ENGINES-1:0]         job_valid,
  input  logic [NUM_ENGINES-1:0]         job_ready,
  output engine_job_t [NUM_ENGINES-1:0]  job,

  // EGRESS
  output logic [NUM_PORTS-1:0]           token_valid,
  output egress_token_t [NUM_PORTS-1:0]  token,
  input  logic [NUM_PORTS-1:0]           frame_started_valid,
  input  logic [NUM_PORTS-1:0][7:0]      frame_started_flow,
  input  logic [NUM_PORTS-1:0]           frame_discarded_valid,
  input  logic [NUM_PORTS-1:0][7:0]      frame_discarded_flow,
  input  logic [NUM_BUFFERS-1:0]         buffer_release,

  // EVENTS
  output logic [NUM_PORTS-1:0]           overload_event,
  output logic [NUM_PORTS-1:0][31:0]     overload_tick,
  output logic [NUM_PORTS-1:0]           stale_event,
  output logic                           commit_error_event,
  output logic [7:0]                     commit_error_flow
);

  // REGISTER ADDRESSES
  localparam logic [15:0] FLOW_COMMIT = 16'h0500;
  localparam logic [15:0] FLOW_STATUS = 16'h0501;
  localparam logic [15:0] FLOW_ERROR  = 16'h0502;

  // INTERCONNECT
  logic                          hold;
  logic                          calendar_idle;
  logic [NUM_FLOWS-1:0]          commit_request;
  logic                          copy_read;
  logic [7:0]                    copy_flow;
  flow_config_t                  shadow_data;
  logic                          copy_write;
  logic [7:0]                    copy_write_flow;
  logic                          copy_write_generation;
  flow_config_t                  copy_write_data;
  logic                          config_read;
  logic [7:0]                    config_flow;
  logic                          config_generation;
  flow_config_t                  config_data;
  logic                          count_read;
  logic [8:0]                    count_address;
  logic [4:0]                    count_data;
  logic                          activate_valid;
  logic [7:0]                    activate_flow;
  logic [15:0]                   activate_seq;
  logic                          activate_clear;
  logic                          activate_ready;
  logic                          seq_request;
  logic [7:0]                    seq_flow;
  logic                          seq_grant;
  logic [15:0]                   seq_value;
  logic [NUM_PORTS-1:0]          insert_valid;
  logic [NUM_PORTS-1:0][51:0]    insert_entry;
  logic [NUM_PORTS-1:0]          insert_accept;
  logic                          inserting;
  logic [31:0]                   inserting_tick;
  logic [NUM_PORTS-1:0]          head_valid;
  logic [NUM_PORTS-1:0][51:0]    head_entry;
  logic [NUM_PORTS-1:0]          heap_ready;
  logic [NUM_PORTS-1:0]          pop_allowed;
  logic [NUM_PORTS-1:0]          pop;
  logic [NUM_PORTS-1:0]          heap_changed;
  logic                          sum_read;
  logic [5:0]                    sum_slot;
  logic [NUM_PORTS-1:0][16:0]    sum_data;
  logic [NUM_PORTS-1:0]          full_event;
  logic [NUM_PORTS-1:0]          dispatch_stale;
  logic                          commit_error;
  logic [7:0]                    error_flow;
  logic [8:0]                    active_flows;

  // HOST ACCESS
  typedef enum logic [2:0] {
    REG_IDLE,
    REG_WAIT,
    REG_TABLE,
    REG_WHEEL,
    REG_SEQUENCE,
    REG_SEQUENCE_DATA
  } reg_state_t;

  reg_state_t  reg_state;
  logic        table_access;
  logic        state_access;
  logic [7:0]  reg_flow;
  logic [3:0]  reg_word;
  logic        table_valid;
  logic        table_done;
  logic [31:0] table_rdata;
  logic        commit;
  logic        wheel_read;
  logic [3:0]  wheel_state;
  logic [31:0] wheel_next_due;
  logic        host_request;
  logic        host_grant;
  logic [18:0] host_sequence;
  logic        error_flag;
  logic [7:0]  error_last;

  assign table_access = reg_addr[15:12] == 4'h1;
  assign state_access = reg_addr[15:12] == 4'h2;
  assign reg_flow     = reg_addr[11:4];
  assign reg_word     = reg_addr[3:0];
  assign hold         = reg_state != REG_IDLE;
  assign table_valid  = reg_state == REG_TABLE;
  assign host_request = reg_state == REG_SEQUENCE;
  assign commit       = reg_state == REG_WAIT && calendar_idle && reg_write && reg_addr == FLOW_COMMIT
                        && reg_wdata[0];
  assign wheel_read   = reg_state == REG_WAIT && calendar_idle && state_access && !reg_write
                        && (reg_word == 4'd0 || reg_word == 4'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reg_state <= REG_IDLE;
    else begin
      case (reg_state)
        REG_IDLE: if (reg_valid) reg_state <= REG_WAIT;
        REG_WAIT: if (calendar_idle) begin
          if (table_access)                                   reg_state <= REG_TABLE;
          else if (wheel_read)                                reg_state <= REG_WHEEL;
          else if (state_access && !reg_write && reg_word == 4'd1) reg_state <= REG_SEQUENCE;
          else                                                reg_state <= REG_IDLE;
        end
        REG_TABLE:         if (table_done) reg_state <= REG_IDLE;
        REG_WHEEL:         reg_state <= REG_IDLE;
        REG_SEQUENCE:      if (host_grant) reg_state <= REG_SEQUENCE_DATA;
        REG_SEQUENCE_DATA: reg_state <= REG_IDLE;
        default:           reg_state <= REG_IDLE;
      endcase
    end
  end

  logic immediate;
  assign immediate = reg_state == REG_WAIT && calendar_idle && !table_access && !wheel_read
                     && !(state_access && !reg_write && reg_word == 4'd1);

  always_comb begin
    reg_ready = 1'b0;
    reg_rdata = '0;
    case (reg_state)
      REG_WAIT: if (immediate) begin
        reg_ready = 1'b1;
        if (!reg_write && reg_addr == FLOW_STATUS)
          reg_rdata = {15'b0, active_flows == 9'd0, 8'(active_flows - 9'd1), 7'b0, |commit_request};
        if (!reg_write && reg_addr == FLOW_ERROR)
          reg_rdata = {error_flag, 23'b0, error_last};
      end
      REG_TABLE: begin
        reg_ready = table_done;
        reg_rdata = table_rdata;
      end
      REG_WHEEL: begin
        reg_ready = 1'b1;
        reg_rdata = (reg_word == 4'd0) ? {28'b0, wheel_state} : wheel_next_due;
      end
      REG_SEQUENCE_DATA: begin
        reg_ready = 1'b1;
        reg_rdata = {13'b0, host_sequence};
      end
      default: ;
    endcase
  end

  // FLOW ERROR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
      error_last <= '0;
    end else begin
      if (immediate && reg_write && reg_addr == FLOW_ERROR && reg_wdata[31]) error_flag <= 1'b0;
      if (commit_error) begin
        error_flag <= 1'b1;
        error_last <= error_flow;
      end
    end
  end

  assign commit_error_event = commit_error;
  assign commit_error_flow  = error_flow;

  // FLOW TABLE
  flow_table table_memory (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .host_valid            (table_valid),
    .host_write            (reg_write),
    .host_flow             (reg_flow),
    .host_word             (reg_word),
    .host_wdata            (reg_wdata),
    .host_done             (table_done),
    .host_rdata            (table_rdata),
    .commit                (commit),
    .commit_request        (commit_request),
    .copy_read             (copy_read),
    .copy_flow             (copy_flow),
    .shadow_data           (shadow_data),
    .copy_write            (copy_write),
    .copy_write_flow       (copy_write_flow),
    .copy_write_generation (copy_write_generation),
    .copy_write_data       (copy_write_data),
    .config_read           (config_read),
    .config_flow           (config_flow),
    .config_generation     (config_generation),
    .config_data           (config_data)
  );

  // CALENDAR
  calendar wheel (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .tick                  (tick),
    .tick_jump             (tick_jump),
    .media_count           (media_count),
    .tick_in_second        (tick_in_second),
    .audio_valid           (audio_valid),
    .valid_from            (valid_from),
    .port_up               (port_up),
    .overload_limit        (overload_limit),
    .hold                  (hold),
    .idle                  (calendar_idle),
    .host_read             (wheel_read),
    .host_flow             (reg_flow),
    .host_state            (wheel_state),
    .host_next_due         (wheel_next_due),
    .active_flows          (active_flows),
    .commit_request        (commit_request),
    .copy_read             (copy_read),
    .copy_flow             (copy_flow),
    .shadow_data           (shadow_data),
    .copy_write            (copy_write),
    .copy_write_flow       (copy_write_flow),
    .copy_write_generation (copy_write_generation),
    .copy_write_data       (copy_write_data),
    .count_read            (count_read),
    .count_address         (count_address),
    .count_data            (count_data),
    .activate_valid        (activate_valid),
    .activate_flow         (activate_flow),
    .activate_seq          (activate_seq),
    .activate_clear        (activate_clear),
    .activate_ready        (activate_ready),
    .insert_valid          (insert_valid),
    .insert_entry          (insert_entry),
    .insert_accept         (insert_accept),
    .heap_pop              (pop),
    .inserting             (inserting),
    .inserting_tick        (inserting_tick),
    .sum_read              (sum_read),
    .sum_slot              (sum_slot),
    .sum_data              (sum_data),
    .overload_event        (overload_event),
    .overload_tick         (overload_tick),
    .full_event            (full_event),
    .commit_error          (commit_error),
    .commit_error_flow     (error_flow)
  );

  // PORT HEAPS
  // Inserts take the heap before pops, so a tick's inserts end in time.
  for (genvar port = 0; port < NUM_PORTS; port++) begin : heap
    assign insert_accept[port] = insert_valid[port] && heap_ready[port];
    assign pop_allowed[port]   = heap_ready[port] && !insert_valid[port];
    assign heap_changed[port]  = heap_ready[port] && (insert_valid[port] || pop[port]);

    port_heap queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .op_valid   (insert_valid[port] || pop[port]),
      .op_pop     (!insert_valid[port]),
      .op_entry   (insert_entry[port]),
      .op_ready   (heap_ready[port]),
      .head_valid (head_valid[port]),
      .head_entry (head_entry[port]),
      /* verilator lint_off PINCONNECTEMPTY */
      .count      ()                // occupancy is kept by the calendar
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

  // SEQUENCE STATE
  sequence_state sequence_numbers (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .frame_started_valid   (frame_started_valid),
    .frame_started_flow    (frame_started_flow),
    .frame_discarded_valid (frame_discarded_valid),
    .frame_discarded_flow  (frame_discarded_flow),
    .activate_valid        (activate_valid),
    .activate_flow         (activate_flow),
    .activate_seq          (activate_seq),
    .activate_clear        (activate_clear),
    .activate_ready        (activate_ready),
    .dispatch_request      (seq_request),
    .dispatch_flow         (seq_flow),
    .dispatch_grant        (seq_grant),
    .dispatch_seq          (seq_value),
    .host_request          (host_request),
    .host_flow             (reg_flow),
    .host_grant            (host_grant),
    .host_data             (host_sequence)
  );

  // DISPATCHER
  dispatcher dispatch (
    .clk               (clk),
    .rst_n             (rst_n),
    .media_count       (media_count),
    .head_valid        (head_valid),
    .head_entry        (head_entry),
    .pop_allowed       (pop_allowed),
    .heap_changed      (heap_changed),
    .pop               (pop),
    .inserting         (inserting),
    .inserting_tick    (inserting_tick),
    .sum_read          (sum_read),
    .sum_slot          (sum_slot),
    .sum_data          (sum_data),
    .config_read       (config_read),
    .config_flow       (config_flow),
    .config_generation (config_generation),
    .config_data       (config_data),
    .seq_request       (seq_request),
    .seq_flow          (seq_flow),
    .seq_grant         (seq_grant),
    .seq_value         (seq_value),
    .count_read        (count_read),
    .count_address     (count_address),
    .count_data        (count_data),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job               (job),
    .token_valid       (token_valid),
    .token             (token),
    .buffer_release    (buffer_release),
    .stale_event       (dispatch_stale)
  );

  assign stale_event = dispatch_stale | full_event;

endmodule
