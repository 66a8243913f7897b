// Testbench for the HyperRAM model: good transactions of every kind, then each protocol check on a bad input.
module tb_hyperram_model;
  timeunit 1ns;
  timeprecision 1ps;

  import hyperram_model_pkg::*;

  // BUS
  logic       ck      = 1'b0;
  logic       ck_n    = 1'b1;
  logic       cs_n    = 1'b1;
  logic       reset_n = 1'b0;
  logic [7:0] dq_o    = 8'h00;
  logic       dq_oe   = 1'b0;
  logic       rwds_o  = 1'b0;
  logic       rwds_oe = 1'b0;
  wire  [7:0] dq;
  wire        rwds;

  assign dq   = dq_oe   ? dq_o   : 8'bz;
  assign rwds = rwds_oe ? rwds_o : 1'bz;

  hyperram_model #(.TVCS_NS(2000.0)) model (.ck, .ck_n, .cs_n, .reset_n, .rwds, .dq);

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 30) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // MASTER
  logic [7:0] write_data [$];
  bit         write_mask [$];
  logic [7:0] read_data  [$];
  bit         saw_doubled;
  int         latency_base = 6;     // from the CR0 the master has written

  // knobs for bad transactions
  int  stop_after_edges = -1;       // CS# high after this many edges
  real setup_skew       = 0.0;      // positive: DQ changes this long before the edge, negative: after it
  int  skew_edge        = -1;
  bit  keep_ck_n        = 1'b0;     // CK# not toggled from edge 2 on
  real high_fraction    = 0.5;
  real trailing_wait    = 60.0;     // CS# high after the transaction

  // One transaction. Edges are half a period apart, DQ changes a quarter period before each.
  task automatic transaction(input logic [47:0] ca, input real period, input int bytes);
    real half = period / 2.0;
    bit  write = !ca[47];
    bit  register_write = !ca[47] && ca[46];
    int  latency    = 0;
    int  first_data = 6;
    int  total      = 6 + bytes;

    read_data.delete();
    cs_n  = 1'b0;
    dq_oe = 1'b1;
    dq_o  = ca[47:40];
    #(half);

    for (int edge_index = 0; edge_index < total; edge_index++) begin
      logic [7:0] value = dq_o;
      real shift = (ck == 1'b1) ? (high_fraction - 0.5) * period : 0.0;
      if (stop_after_edges >= 0 && edge_index == stop_after_edges) break;

      if (edge_index < 6) value = ca[47 - 8 * edge_index -: 8];
      if (edge_index == 6 && !write) dq_oe = 1'b0;
      if (write && !register_write && edge_index == first_data - 2) begin
        rwds_oe = 1'b1;
        rwds_o  = 1'b0;
      end
      if (write && edge_index >= first_data) begin
        value  = write_data[edge_index - first_data];
        rwds_o = register_write ? 1'b0 : write_mask[edge_index - first_data];
      end

      if (edge_index == skew_edge && setup_skew > 0.0) begin
        #(half / 2.0 + shift - setup_skew);
        dq_o = value;
        #(setup_skew);
      end else begin
        dq_o = value;
        #(half / 2.0 + shift);
      end
      ck = ~ck;
      if (!(keep_ck_n && edge_index >= 2)) ck_n = ~ck_n;

      if (edge_index == 2) saw_doubled = (rwds === 1'b1);
      if (edge_index == 5) begin
        latency    = register_write ? 0 : latency_base * (saw_doubled ? 2 : 1);
        first_data = (latency == 0) ? 6 : 2 * (2 + latency);
        total      = first_data + bytes;
      end
      if (!write && edge_index >= first_data) begin
        fork
          begin
            #(half - 1.0);
            read_data.push_back(dq);
          end
        join_none
      end

      if (edge_index == skew_edge && setup_skew < 0.0) begin
        #(-setup_skew);
        dq_o = ~dq_o;
        #(half / 2.0 - shift + setup_skew);
      end else begin
        #(half / 2.0 - shift);
      end
    end

    // A transaction cut after a rising edge ends with CS# high and CK still high.
    if (!write) #(half);
    cs_n = 1'b1;
    if (ck) begin
      #(half / 2.0);
      ck   = 1'b0;
      ck_n = 1'b1;
    end
    dq_oe   = 1'b0;
    rwds_oe = 1'b0;
    ck_n    = ~ck;
    #(trailing_wait);
    stop_after_edges = -1;
    skew_edge        = -1;
    keep_ck_n        = 1'b0;
    trailing_wait    = 60.0;
  endtask

  function automatic logic [47:0] memory_ca(input bit read, input bit linear, input int word);
    return {read, 1'b0, linear, 29'(word >> 3), 13'b0, 3'(word & 7)};
  endfunction

  function automatic logic [47:0] register_ca(input bit read, input int address);
    return {read, 1'b1, 1'b1, 29'(address >> 3), 13'b0, 3'(address & 7)};
  endfunction

  task automatic write_memory(input int word, input int bytes, input int seed, input real period);
    write_data.delete();
    write_mask.delete();
    for (int i = 0; i < bytes; i++) begin
      write_data.push_back(8'((seed * 131 + i * 7) ^ (i >> 3)));
      write_mask.push_back(1'b0);
    end
    transaction(memory_ca(1'b0, 1'b1, word), period, bytes);
  endtask

  task automatic write_register(input int address, input logic [15:0] value);
    write_data.delete();
    write_mask.delete();
    write_data.push_back(value[15:8]);
    write_data.push_back(value[7:0]);
    transaction(register_ca(1'b0, address), 10.0, 2);
  endtask

  // Expected memory, kept beside the model
  logic [7:0] expected [int];

  function automatic logic [7:0] expected_byte(input int address);
    if (expected.exists(address)) return expected[address];
    return model.unwritten_byte(address);
  endfunction

  task automatic note_write(input int word);
    for (int i = 0; i < write_data.size(); i++)
      if (!write_mask[i]) expected[word * 2 + i] = write_data[i];
  endtask

  task automatic compare_read(input int word, input string what);
    int errors = 0;
    for (int i = 0; i < read_data.size(); i++)
      if (read_data[i] !== expected_byte(word * 2 + i)) begin
        errors++;
        if (errors <= 4)
          $display("  %s byte %0d: read %02h expected %02h", what, i, read_data[i], expected_byte(word * 2 + i));
      end
    check(errors == 0 && read_data.size() > 0, $sformatf("%s: %0d bytes differ of %0d", what, errors, read_data.size()));
  endtask

  // BAD INPUTS
  int hits_before [CHECK_COUNT];

  task automatic mark();
    for (int i = 0; i < CHECK_COUNT; i++) hits_before[i] = model.check_hits(i);
  endtask

  // The named check must have fired, and no other check outside the allowed list.
  function automatic int bit_of(input check_t check);
    return 1 << int'(check);
  endfunction

  task automatic expect_hit(input check_t target, input int allowed);
    for (int i = 0; i < CHECK_COUNT; i++) begin
      int delta = model.check_hits(i) - hits_before[i];
      if (i == int'(target))
        check(delta > 0, $sformatf("check %s did not fire on its bad input", check_name(target)));
      else if (delta > 0 && allowed[i] == 1'b0)
        check(1'b0, $sformatf("check %s fired on the bad input of %s", check_name(check_t'(i)), check_name(target)));
    end
  endtask

  task automatic power_up();
    reset_n = 1'b0;
    #(300.0);
    reset_n = 1'b1;
    latency_base = 6;
    #(2100.0);
  endtask

  // SEQUENCE
  initial begin
    int errors_before;

    // Good transactions: not a single protocol error is allowed
    power_up();

    // default latency 6, fixed, so 12 latency clocks
    write_memory(16, 32, 1, 10.0);
    note_write(16);
    check(saw_doubled, "fixed latency reset value shows RWDS high in the command");
    transaction(memory_ca(1'b1, 1'b1, 16), 20.0, 32);
    compare_read(16, "write and read at the reset latency");

    // CR0 at latency 4, fixed, away from the reset value
    write_register(32'h800, 16'h8FFF);
    latency_base = 4;
    check(model.cr0 == 16'h8FFF, $sformatf("CR0 %04h after the write", model.cr0));
    transaction(register_ca(1'b1, 32'h800), 40.0, 2);
    check(read_data.size() == 2 && {read_data[0], read_data[1]} == 16'h8FFF, "CR0 read back");

    // 256-byte burst with masked bytes, read back in 64-byte bursts at 25 MHz
    write_data.delete();
    write_mask.delete();
    for (int i = 0; i < 256; i++) begin
      write_data.push_back(8'(i * 37 + 5));
      write_mask.push_back((i >= 8 && i <= 11) || i == 200);
    end
    transaction(memory_ca(1'b0, 1'b1, 1280), 10.0, 256);
    note_write(1280);
    for (int block = 0; block < 4; block++) begin
      transaction(memory_ca(1'b1, 1'b1, 1280 + 32 * block), 40.0, 64);
      compare_read(1280 + 32 * block, $sformatf("masked burst, read %0d", block));
    end
    check(model.peek_trace_word(640) == {expected_byte(2560), expected_byte(2561), expected_byte(2562), expected_byte(2563)},
          "backdoor trace word");
    check(!model.trace_word_written(642) && model.trace_word_written(643), "written map follows the mask");
    begin
      txn_t entry;
      entry = model.log_entry(model.log_size() - 1);
      check(entry.kind == TXN_MEM_READ && entry.bytes == 64 && entry.latency == 8, "transaction log");
    end

    // variable latency with refresh collisions at random
    write_register(32'h800, 16'h8FF7);
    model.collision_percent = 50;
    for (int i = 0; i < 12; i++) begin
      write_memory(4096 + 64 * i, 128, 10 + i, 10.0);
      note_write(4096 + 64 * i);
      transaction(memory_ca(1'b1, 1'b1, 4096 + 64 * i), 20.0, 128);
      compare_read(4096 + 64 * i, $sformatf("variable latency %0d", i));
    end
    check(model.collisions > 0 && model.collisions < 24, $sformatf("%0d collisions in 24 accesses", model.collisions));
    model.collision_percent = 0;

    // wrapped bursts of 16 bytes, legacy then hybrid
    write_register(32'h800, 16'h8FFE);
    transaction(memory_ca(1'b1, 1'b0, 4096 + 5), 20.0, 24);
    begin
      int mismatches;
      mismatches = 0;
      for (int i = 0; i < 12; i++) begin
        int word;
        word = 4096 + ((5 + i) % 8);
        if ({read_data[2 * i], read_data[2 * i + 1]} !== {expected_byte(2 * word), expected_byte(2 * word + 1)}) mismatches++;
      end
      check(mismatches == 0, $sformatf("legacy wrapped read, %0d words differ", mismatches));
    end
    write_register(32'h800, 16'h8FFA);
    transaction(memory_ca(1'b1, 1'b0, 4096 + 5), 20.0, 24);
    begin
      int mismatches;
      mismatches = 0;
      for (int i = 0; i < 12; i++) begin
        int word;
        word = (i < 8) ? 4096 + ((5 + i) % 8) : 4096 + i;
        if ({read_data[2 * i], read_data[2 * i + 1]} !== {expected_byte(2 * word), expected_byte(2 * word + 1)}) mismatches++;
      end
      check(mismatches == 0, $sformatf("hybrid wrapped read, %0d words differ", mismatches));
    end
    write_register(32'h800, 16'h8FFF);
    check(model.errors == 0, $sformatf("%0d protocol errors on good transactions", model.errors));

    // Bad inputs, one check each
    mark();
    transaction(memory_ca(1'b1, 1'b1, 0), 20.0, 420);
    expect_hit(CHECK_TCSM, 0);

    mark();
    ck = 1'b1; ck_n = 1'b0; #10.0;
    ck = 1'b0; ck_n = 1'b1; #50.0;
    expect_hit(CHECK_CK_IDLE, 0);

    mark();
    trailing_wait = 10.0;
    write_memory(0, 4, 2, 10.0);
    write_memory(0, 4, 2, 10.0);
    expect_hit(CHECK_TRWR, 0);

    mark();
    reset_n = 1'b0; #(300.0); reset_n = 1'b1; #(1000.0);
    write_register(32'h800, 16'h8FFF);
    expect_hit(CHECK_TVCS, 0);
    #(1200.0);

    mark();
    reset_n = 1'b0; #(100.0); reset_n = 1'b1; #(2100.0);
    expect_hit(CHECK_TRP, 0);
    write_register(32'h800, 16'h8FFF);
    latency_base = 4;

    mark();
    reset_n = 1'b0; #(250.0);
    cs_n = 1'b0; #(10.0); cs_n = 1'b1; #(50.0);
    reset_n = 1'b1; #(2100.0);
    expect_hit(CHECK_RESET_ACCESS, 0);
    write_register(32'h800, 16'h8FFF);

    mark();
    cs_n = 1'b0; dq_oe = 1'b1; dq_o = 8'h00; #(1.0);
    ck = 1'b1; ck_n = 1'b0; #(5.0); ck = 1'b0; ck_n = 1'b1; #(5.0);
    cs_n = 1'b1; dq_oe = 1'b0; #(60.0);
    expect_hit(CHECK_TCSS, bit_of(CHECK_SHORT_CA));

    mark();
    cs_n = 1'b0; dq_oe = 1'b1; #(10.0);
    ck = 1'b1; ck_n = 1'b0; #(5.0);
    cs_n = 1'b1; dq_oe = 1'b0; #(5.0);
    ck = 1'b0; ck_n = 1'b1; #(60.0);
    expect_hit(CHECK_CS_CK, bit_of(CHECK_SHORT_CA) | bit_of(CHECK_CK_IDLE));

    mark();
    keep_ck_n = 1'b1;
    write_memory(0, 4, 3, 10.0);
    expect_hit(CHECK_CK_N, 0);

    mark();
    write_memory(0, 4, 4, 8.0);
    expect_hit(CHECK_CK_PERIOD, 0);

    mark();
    high_fraction = 0.3;
    write_memory(0, 4, 5, 20.0);
    high_fraction = 0.5;
    expect_hit(CHECK_CK_DUTY, bit_of(CHECK_SETUP) | bit_of(CHECK_HOLD));

    mark();
    skew_edge  = 2;
    setup_skew = 0.5;
    write_memory(32'h2A5A5, 4, 6, 10.0);
    expect_hit(CHECK_SETUP, 0);

    mark();
    skew_edge  = 3;
    setup_skew = -0.5;
    write_memory(32'h2A5A5, 4, 7, 10.0);
    expect_hit(CHECK_HOLD, 0);

    mark();
    stop_after_edges = 4;
    write_memory(0, 4, 8, 10.0);
    expect_hit(CHECK_SHORT_CA, 0);

    mark();
    stop_after_edges = 12;
    write_memory(0, 4, 9, 10.0);
    expect_hit(CHECK_WRITE_NO_DATA, 0);

    mark();
    stop_after_edges = 2 * (2 + 8) + 3;
    write_memory(0, 4, 10, 10.0);
    expect_hit(CHECK_PARTIAL_WORD, bit_of(CHECK_CS_CK) | bit_of(CHECK_CK_IDLE));

    mark();
    write_data.delete(); write_mask.delete();
    repeat (4) begin write_data.push_back(8'h11); write_mask.push_back(1'b0); end
    transaction(memory_ca(1'b0, 1'b1, 0) | 48'h8, 10.0, 4);
    expect_hit(CHECK_CA_RESERVED, 0);

    mark();
    write_memory(1 << 22, 4, 11, 10.0);
    expect_hit(CHECK_ADDRESS, 0);

    mark();
    write_register(5, 16'h1234);
    expect_hit(CHECK_REGISTER, 0);

    mark();
    write_register(32'h800, 16'h8F5F);
    expect_hit(CHECK_CONFIG, 0);
    write_register(32'h800, 16'h8FFF);

    errors_before = model.errors;
    write_memory(64, 8, 12, 10.0);
    note_write(64);
    transaction(memory_ca(1'b1, 1'b1, 64), 40.0, 8);
    compare_read(64, "good access after the bad inputs");
    check(model.errors == errors_before, "good access after the bad inputs has no error");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
