// HyperRAM device model, 64 Mbit x8 on HyperBus, with protocol and timing checks.
package hyperram_model_pkg;

  // CHECKS
  typedef enum int {
    CHECK_TCSM,          // CS# low longer than tCSM
    CHECK_CK_IDLE,       // CK edge with CS# high
    CHECK_TRWR,          // CS# high shorter than tRWR between transactions
    CHECK_TVCS,          // access before tVCS after power-up or RESET# release
    CHECK_TRP,           // RESET# low shorter than tRP
    CHECK_RESET_ACCESS,  // CS# low while RESET# is low
    CHECK_TCSS,          // CS# low to the first CK rise shorter than tCSS
    CHECK_CS_CK,         // CS# changes with CK high
    CHECK_CK_N,          // CK# not the complement of CK
    CHECK_CK_PERIOD,     // CK faster than the initial latency allows
    CHECK_CK_DUTY,       // CK high or low time outside 45 to 55 % of the period
    CHECK_SETUP,         // DQ or RWDS changed less than tIS before a sampling edge
    CHECK_HOLD,          // DQ or RWDS changed less than tIH after a sampling edge
    CHECK_SHORT_CA,      // CS# high before the command-address was complete
    CHECK_WRITE_NO_DATA, // memory write ended during its latency
    CHECK_PARTIAL_WORD,  // write ended after half a word
    CHECK_CA_RESERVED,   // CA[15:3] not zero
    CHECK_ADDRESS,       // word address beyond the array
    CHECK_REGISTER,      // register other than CR0 and CR1, or a register write longer than one word
    CHECK_CONFIG,        // CR0 written with deep power-down or a reserved latency or reserved bits
    CHECK_COUNT
  } check_t;

  function automatic string check_name(input check_t check);
    case (check)
      CHECK_TCSM:          return "tcsm";
      CHECK_CK_IDLE:       return "ck_idle";
      CHECK_TRWR:          return "trwr";
      CHECK_TVCS:          return "tvcs";
      CHECK_TRP:           return "trp";
      CHECK_RESET_ACCESS:  return "reset_access";
      CHECK_TCSS:          return "tcss";
      CHECK_CS_CK:         return "cs_ck";
      CHECK_CK_N:          return "ck_n";
      CHECK_CK_PERIOD:     return "ck_period";
      CHECK_CK_DUTY:       return "ck_duty";
      CHECK_SETUP:         return "setup";
      CHECK_HOLD:          return "hold";
      CHECK_SHORT_CA:      return "short_ca";
      CHECK_WRITE_NO_DATA: return "write_no_data";
      CHECK_PARTIAL_WORD:  return "partial_word";
      CHECK_CA_RESERVED:   return "ca_reserved";
      CHECK_ADDRESS:       return "address";
      CHECK_REGISTER:      return "register";
      CHECK_CONFIG:        return "config";
      default:             return "unknown";
    endcase
  endfunction

  // TRANSACTION LOG
  typedef enum logic [2:0] {
    TXN_MEM_WRITE,
    TXN_MEM_READ,
    TXN_REG_WRITE,
    TXN_REG_READ,
    TXN_ABORTED          // cut by RESET# or by CS# during the command-address
  } txn_kind_t;

  typedef struct packed {
    txn_kind_t   kind;
    logic [47:0] ca;
    logic [31:0] word_address;   // first HyperRAM word
    logic [31:0] bytes;          // data bytes transferred
    logic [31:0] masked;         // write bytes with RWDS high
    logic [7:0]  latency;        // latency clocks used, 0 for a register write
    logic        doubled;        // RWDS was high during the command-address
    logic [15:0] reg_value;      // register write data
    longint      start_ps;       // CS# fall
    longint      low_ps;         // CS# low time
    longint      period_ps;      // shortest CK period seen in the transaction
  } txn_t;

endpackage

module hyperram_model
  import hyperram_model_pkg::*;
#(
  parameter real TVCS_NS = 150000.0     // power-up or RESET# release to the first access
) (
  input  wire       ck,
  input  wire       ck_n,
  input  wire       cs_n,
  input  wire       reset_n,
  inout  wire       rwds,
  inout  wire [7:0] dq
);

  timeunit 1ns;
  timeprecision 1ps;

  // DEVICE FIGURES
  // Only the 166 MHz CK limit is from the S27KL0641/S27KS0641 HyperRAM Self-Refresh DRAM datasheet
  // (Performance Summary), which also gives the 36 ns tACC that the latency codes must cover. tCSM,
  // tRWR, tCSS, tRP, tVCS, tCKD, tIS, tIH, the latency codes with their CK limits and the CR0 reset
  // value are assumed, because its Configuration Register 0 and AC Characteristics sections were not read.
  localparam int      WORDS        = 1 << 22;    // 16-bit words, 8 MiB
  localparam real     T_CSM        = 4000.0;
  localparam real     T_RWR        = 40.0;
  localparam real     T_CSS        = 3.0;
  localparam real     T_RP         = 200.0;
  localparam real     T_IS         = 1.0;
  localparam real     T_IH         = 1.0;
  localparam logic [15:0] CR0_RESET = 16'h8F1F;  // latency 6, fixed, legacy wrap of 32 bytes
  localparam int      LOG_DEPTH    = 1 << 17;

  // STATE
  logic [7:0]  memory  [WORDS * 2];
  bit          written [WORDS * 2];
  logic [15:0] cr0 = CR0_RESET;
  logic [15:0] cr1 = 16'hFFFF;                   // kept for reads, no effect in the model

  int    errors = 0;
  int    hits [CHECK_COUNT];
  bit    enabled [CHECK_COUNT];
  txn_t  log [LOG_DEPTH];      // the last LOG_DEPTH transactions
  int    log_count = 0;
  int    transactions = 0;
  int    collisions   = 0;
  int    collision_percent = 0;
  string fault = "";
  bit    verbose = 1'b0;

  // read data timing, CK edge to DQ and RWDS invalid and valid
  real   tckd_min = 1.0;
  real   tckd_max = 7.0;

  initial begin
    int value;
    for (int i = 0; i < CHECK_COUNT; i++) begin
      hits[i]    = 0;
      enabled[i] = 1'b1;
    end
    if ($value$plusargs("hram_collision=%d", value)) collision_percent = value;
    if ($value$plusargs("hram_tckd_min_ps=%d", value)) tckd_min = value / 1000.0;
    if ($value$plusargs("hram_tckd_max_ps=%d", value)) tckd_max = value / 1000.0;
    void'($value$plusargs("hram_fault=%s", fault));
    verbose = $test$plusargs("hram_verbose");
    for (int i = 0; i < CHECK_COUNT; i++)
      if (fault == {"no_", check_name(check_t'(i))}) enabled[i] = 1'b0;
    for (int i = 0; i < WORDS * 2; i++) begin
      memory[i]  = unwritten_byte(i);
      written[i] = 1'b0;
    end
  end

  function automatic logic [7:0] unwritten_byte(input int address);
    return 8'hA5 ^ address[7:0] ^ address[15:8];
  endfunction

  function automatic void fail(input check_t check, input string message);
    realtime now = $realtime;
    if (!enabled[check]) return;
    hits[check]++;
    errors++;
    if (errors <= 30)
      $display("%.3f ns hyperram_model: ERROR %s: %s", now, check_name(check), message);
  endfunction

  // BACKDOOR
  function automatic logic [7:0] peek_byte(input int address);
    return memory[address & (WORDS * 2 - 1)];
  endfunction

  // Trace word w is HyperRAM words 2w and 2w + 1, first byte in bits 31:24.
  function automatic logic [31:0] peek_trace_word(input int word);
    int base = (word * 4) & (WORDS * 2 - 1);
    return {memory[base], memory[base + 1], memory[base + 2], memory[base + 3]};
  endfunction

  function automatic bit trace_word_written(input int word);
    int base = (word * 4) & (WORDS * 2 - 1);
    return written[base] && written[base + 1] && written[base + 2] && written[base + 3];
  endfunction

  function automatic void clear_written();
    for (int i = 0; i < WORDS * 2; i++) written[i] = 1'b0;
  endfunction

  function automatic int check_hits(input int check);
    return hits[check];
  endfunction

  function automatic int log_size();
    return log_count;
  endfunction

  function automatic txn_t log_entry(input int index);
    return log[index % LOG_DEPTH];
  endfunction

  function automatic void log_push(input txn_t entry);
    log[log_count % LOG_DEPTH] = entry;
    log_count++;
  endfunction

  // DRIVERS
  logic       dq_drive   = 1'b0;
  logic [7:0] dq_value   = 8'h00;
  logic       rwds_drive = 1'b0;
  logic       rwds_value = 1'b0;

  assign dq   = dq_drive   ? dq_value   : 8'bz;
  assign rwds = rwds_drive ? rwds_value : 1'bz;

  // TRANSACTION STATE
  bit          active       = 1'b0;
  int          edge_index   = 0;
  logic [47:0] ca           = '0;
  bit          decoded      = 1'b0;
  bit          is_read      = 1'b0;
  bit          is_register  = 1'b0;
  bit          is_linear    = 1'b1;
  bit          doubled      = 1'b0;
  int          latency      = 0;
  int          first_data   = 0;
  logic [31:0] start_word   = '0;
  int          data_edges   = 0;
  int          masked_bytes = 0;
  logic [15:0] reg_data     = '0;
  bit          bad_address  = 1'b0;
  bit          input_phase  = 1'b0;
  txn_t        current;

  realtime cs_fall_time   = 0.0;
  realtime cs_rise_time   = -1.0e9;
  realtime reset_fall     = -1.0e9;
  realtime reset_rise     = 0.0;
  realtime last_rise      = -1.0e9;
  realtime last_fall      = -1.0e9;
  realtime last_sample    = -1.0e9;
  realtime last_dq_change = -1.0e9;
  realtime last_rwds_change = -1.0e9;
  realtime min_period     = 1.0e9;
  bit      seen_cs        = 1'b0;
  bit      tcsm_reported  = 1'b0;
  logic    ck_before      = 1'bx;     // levels before the last change, unknown until the first
  logic    cs_before      = 1'bx;
  logic    reset_before   = 1'bx;

  // Initial latency clocks from CR0[7:4], and the fastest CK each setting allows.
  function automatic int latency_clocks(input logic [15:0] value);
    case (value[7:4])
      4'b1110: return 3;
      4'b1111: return 4;
      4'b0000: return 5;
      4'b0001: return 6;
      default: return 6;
    endcase
  endfunction

  function automatic real min_ck_period(input logic [15:0] value);
    case (value[7:4])
      4'b1110: return 1000.0 / 83.0;
      4'b1111: return 10.0;
      4'b0000: return 7.5;
      default: return 1000.0 / 166.0;
    endcase
  endfunction

  // Word address of data word k of the burst: linear, legacy wrap or hybrid wrap.
  function automatic logic [31:0] burst_word(input int k);
    int group;
    logic [31:0] base;
    if (is_linear || is_register) return (start_word + k) & (WORDS - 1);
    case (cr0[1:0])
      2'b00: group = 64;
      2'b01: group = 32;
      2'b10: group = 8;
      default: group = 16;
    endcase
    base = start_word & ~(group - 1);
    if (!cr0[2] && k >= group)
      return (base + group + (k - group)) & (WORDS - 1);
    return base + ((start_word - base + k) % group);
  endfunction

  function automatic void decode_ca();
    is_read     = ca[47];
    is_register = ca[46];
    is_linear   = ca[45];
    start_word  = {ca[44:16], ca[2:0]};
    decoded     = 1'b1;
    bad_address = 1'b0;
    if (ca[15:3] != 0) fail(CHECK_CA_RESERVED, $sformatf("CA %012h", ca));
    // The identification registers are not modelled, and the controller never reads them.
    if (is_register) begin
      if (!(start_word == 32'h800 || start_word == 32'h801)) begin
        fail(CHECK_REGISTER, $sformatf("register address %08h", start_word));
        bad_address = 1'b1;
      end
    end else if (start_word >= WORDS) begin
      fail(CHECK_ADDRESS, $sformatf("word address %08h", start_word));
      bad_address = 1'b1;
    end
    if (!is_read && is_register) latency = 0;
    else latency = latency_clocks(cr0) * (doubled ? 2 : 1);
    if (fault == "latency" && latency > 0) latency = latency - 1;
    first_data = (latency == 0) ? 6 : 2 * (2 + latency);
  endfunction

  function automatic logic [15:0] register_value(input logic [31:0] address);
    return (address == 32'h801) ? cr1 : cr0;
  endfunction

  function automatic void write_config(input logic [31:0] address, input logic [15:0] value);
    if (bad_address) return;
    if (address == 32'h800) begin
      if (!value[15]) fail(CHECK_CONFIG, "deep power-down is not modelled");
      if (value[11:8] != 4'hF) fail(CHECK_CONFIG, $sformatf("CR0 reserved bits %h", value[11:8]));
      if (value[7:4] != 4'b0000 && value[7:4] != 4'b0001 && value[7:4] != 4'b1110 && value[7:4] != 4'b1111)
        fail(CHECK_CONFIG, $sformatf("CR0 latency code %b", value[7:4]));
      cr0 = value;
    end else if (address == 32'h801) begin
      cr1 = value;
    end
  endfunction

  // CHIP SELECT
  always @(cs_n) begin
    if (cs_before === 1'b1 && cs_n === 1'b0) select_start();
    else if (cs_before === 1'b0 && cs_n === 1'b1) select_end();
    cs_before = cs_n;
  end

  function automatic void select_start();
    realtime now = $realtime;
    if (reset_n !== 1'b1) begin
      fail(CHECK_RESET_ACCESS, "CS# low while RESET# is low");
      return;
    end
    if (now - reset_rise < TVCS_NS)
      fail(CHECK_TVCS, $sformatf("CS# low %.1f ns after RESET# release", now - reset_rise));
    if (seen_cs && now - cs_rise_time < T_RWR + ((fault == "tight_rwr") ? 60.0 : 0.0))
      fail(CHECK_TRWR, $sformatf("CS# high for %.1f ns", now - cs_rise_time));
    if (ck !== 1'b0) fail(CHECK_CS_CK, "CS# fell with CK high");
    seen_cs      = 1'b1;
    cs_fall_time = now;
    active       = 1'b1;
    edge_index   = 0;
    ca           = '0;
    decoded      = 1'b0;
    data_edges   = 0;
    masked_bytes = 0;
    reg_data     = '0;
    latency      = 0;
    min_period   = 1.0e9;
    input_phase  = 1'b1;
    tcsm_reported = 1'b0;
    transactions++;

    // Fixed latency always asks for the doubled count, variable latency only when a refresh
    // collides with the access.
    if (cr0[3]) doubled = 1'b1;
    else begin
      doubled = ($urandom_range(99) < collision_percent);
      if (doubled) collisions++;
    end
    rwds_value = doubled;
    rwds_drive = 1'b1;
  endfunction

  function automatic void select_end();
    realtime now = $realtime;
    if (!active) begin
      cs_rise_time = now;
    end else begin
      active       = 1'b0;
      cs_rise_time = now;
      if (ck !== 1'b0) fail(CHECK_CS_CK, "CS# rose with CK high");
      if (now - cs_fall_time > T_CSM && !tcsm_reported)
        fail(CHECK_TCSM, $sformatf("CS# low for %.1f ns", now - cs_fall_time));
      current = '0;
      current.ca           = ca;
      current.word_address = start_word;
      current.latency      = 8'(latency);
      current.doubled      = doubled;
      current.masked       = masked_bytes;
      current.start_ps     = longint'(cs_fall_time * 1000.0);
      current.low_ps       = longint'((now - cs_fall_time) * 1000.0);
      current.period_ps    = longint'(min_period * 1000.0);
      current.bytes        = data_edges;
      if (edge_index < 6) begin
        fail(CHECK_SHORT_CA, $sformatf("CS# high after %0d command-address edges", edge_index));
        current.kind = TXN_ABORTED;
      end else if (is_register && !is_read) begin
        current.kind      = TXN_REG_WRITE;
        current.reg_value = reg_data;
        if (data_edges < 2) fail(CHECK_PARTIAL_WORD, "register write without its data word");
      end else begin
        current.kind = is_register ? TXN_REG_READ : (is_read ? TXN_MEM_READ : TXN_MEM_WRITE);
        if (!is_read && data_edges == 0) fail(CHECK_WRITE_NO_DATA, "memory write ended in its latency");
        if (!is_read && data_edges % 2 != 0) fail(CHECK_PARTIAL_WORD, "memory write ended after half a word");
      end
      log_push(current);
      if (verbose)
        $display("%.3f ns hyperram_model: kind %0d CA %012h, %0d bytes, %0d masked, latency %0d, CS# low %.1f ns",
                 now, current.kind, ca, current.bytes, masked_bytes, latency, now - cs_fall_time);
    end
    input_phase = 1'b0;
    dq_drive    = 1'b0;
    rwds_drive  = 1'b0;
  endfunction

  // RESET
  always @(reset_n) begin
    if (reset_before === 1'b1 && reset_n === 1'b0) reset_start();
    else if (reset_before !== 1'b1 && reset_n === 1'b1) reset_end();
    reset_before = reset_n;
  end

  function automatic void reset_start();
    reset_fall = $realtime;
    if (active) begin
      current = '0;
      current.kind     = TXN_ABORTED;
      current.ca       = ca;
      current.start_ps = longint'(cs_fall_time * 1000.0);
      log_push(current);
    end
    active      = 1'b0;
    input_phase = 1'b0;
    dq_drive    = 1'b0;
    rwds_drive  = 1'b0;
  endfunction

  function automatic void reset_end();
    realtime now = $realtime;
    if (now - reset_fall < T_RP) fail(CHECK_TRP, $sformatf("RESET# low for %.1f ns", now - reset_fall));
    reset_rise = now;
    cr0 = CR0_RESET;
    cr1 = 16'hFFFF;
  endfunction

  // CLOCK
  always @(ck) begin
    #0.1;
    if (ck_n !== ~ck) fail(CHECK_CK_N, "CK# is not the complement of CK");
  end

  always @(dq) begin
    realtime now;
    now = $realtime;
    if (!dq_drive) begin
      if (input_phase && !cs_n && now - last_sample < T_IH)
        fail(CHECK_HOLD, $sformatf("DQ changed %.2f ns after its edge", now - last_sample));
      last_dq_change = now;
    end
  end

  always @(rwds) begin
    realtime now;
    now = $realtime;
    if (!rwds_drive) begin
      if (input_phase && decoded && !is_read && !cs_n && now - last_sample < T_IH)
        fail(CHECK_HOLD, $sformatf("RWDS changed %.2f ns after its edge", now - last_sample));
      last_rwds_change = now;
    end
  end

  // The level before the first change is read off the pin. A two-state simulator gives the
  // unknown start value a random level, which could hide the first edge.
  initial begin
    #0.001;
    ck_before = ck;
  end

  // A CK level must last 1 ps to count, so a zero-width pulse from a simulation body of the
  // output cell, which no pad would show, is not taken as a clock edge.
  always @(ck) begin
    #0.001;
    if ((ck_before === 1'b0 && ck === 1'b1) || (ck_before === 1'b1 && ck === 1'b0)) begin
      ck_before = ck;
      clock_edge(ck === 1'b1);
    end
  end

  task automatic clock_edge(input bit rising);
    realtime now = $realtime;

    // Clock shape
    if (rising) begin
      if (now - last_rise < min_period && active && edge_index > 0) min_period = now - last_rise;
      if (active && edge_index > 0) begin
        if (now - last_rise < min_ck_period(cr0) - 0.001)
          fail(CHECK_CK_PERIOD, $sformatf("CK period %.3f ns with CR0 %04h", now - last_rise, cr0));
        if (now - last_fall < 0.45 * (now - last_rise) || now - last_fall > 0.55 * (now - last_rise))
          fail(CHECK_CK_DUTY, $sformatf("CK low for %.3f of %.3f ns", now - last_fall, now - last_rise));
      end
      last_rise = now;
    end else begin
      last_fall = now;
    end

    // CK may stop at any level while RESET# is low, because the device ignores it then.
    if (reset_n !== 1'b1) begin
    end else if (cs_n !== 1'b0) begin
      fail(CHECK_CK_IDLE, "CK edge with CS# high");
    end else if (active) begin
      if (edge_index == 0 && now - cs_fall_time < T_CSS)
        fail(CHECK_TCSS, $sformatf("first CK rise %.2f ns after CS#", now - cs_fall_time));
      if (now - cs_fall_time > T_CSM && !tcsm_reported) begin
        fail(CHECK_TCSM, "CS# still low at tCSM");
        tcsm_reported = 1'b1;
      end
      transfer_edge(now);
      edge_index++;
    end
  endtask

  task automatic transfer_edge(input realtime now);
    // Command-address, six edges, bits 47:40 first
    if (edge_index < 6) begin
      if (now - last_dq_change < T_IS)
        fail(CHECK_SETUP, $sformatf("DQ changed %.2f ns before CA edge", now - last_dq_change));
      last_sample = now;
      ca = {ca[39:0], dq};
      if (edge_index == 5) begin
        decode_ca();
        if (!is_read) rwds_drive <= #1.5 1'b0;
        else rwds_value <= #(tckd_max) 1'b0;
        if (is_read && fault == "early_drive") dq_drive <= #(tckd_min) 1'b1;
        input_phase = !is_read;
      end
      return;
    end

    if (edge_index < first_data) return;

    // Data
    if (!is_read) begin
      int byte_index = edge_index - first_data;
      logic [31:0] word = burst_word(byte_index / 2);
      if (now - last_dq_change < T_IS)
        fail(CHECK_SETUP, $sformatf("DQ changed %.2f ns before data edge", now - last_dq_change));
      last_sample = now;
      data_edges++;
      if (is_register) begin
        if (byte_index == 0) reg_data[15:8] = dq;
        else if (byte_index == 1) begin
          reg_data[7:0] = dq;
          write_config(start_word, reg_data);
        end else if (byte_index == 2) fail(CHECK_REGISTER, "register write longer than one word");
      end else begin
        if (now - last_rwds_change < T_IS)
          fail(CHECK_SETUP, $sformatf("RWDS changed %.2f ns before data edge", now - last_rwds_change));
        if (rwds === 1'b1 && fault != "mask") masked_bytes++;
        else if (!bad_address) begin
          memory[{word[21:0], byte_index[0]}]  = (fault == "swap") ? dq ^ 8'h01 : dq;
          written[{word[21:0], byte_index[0]}] = 1'b1;
        end
      end
    end else begin
      int byte_index = edge_index - first_data;
      logic [31:0] word = burst_word(byte_index / 2);
      logic [15:0] value = is_register ? register_value(start_word) : {memory[{word[21:0], 1'b0}], memory[{word[21:0], 1'b1}]};
      logic [7:0]  data  = byte_index[0] ? value[7:0] : value[15:8];
      data_edges++;

      // Invalid from tCKD minimum, valid from tCKD maximum, RWDS edge-aligned with DQ.
      if (fault == "late_read") begin
        dq_value <= #(tckd_min) ~data;
        dq_value <= #(tckd_max + 15.0) data;
      end else begin
        dq_value <= #(tckd_min) ~data;
        dq_value <= #(tckd_max) data;
      end
      rwds_value <= #(tckd_min) byte_index[0];
      rwds_value <= #(tckd_max) !byte_index[0];
      if (byte_index == 0) dq_drive <= #(tckd_min) 1'b1;
    end
  endtask

  final begin
    $display("hyperram_model: %0d transactions, %0d refresh collisions, %0d errors", transactions, collisions, errors);
  end

endmodule
