// Testbench for the held register and toggle crossing: delivery, order, latency and resets of either side.
module tb_cdc_handshake;

  // CLOCKS
  // The periods change between the parts of the run: hram to core, core to audio, audio to
  // core and core to hram, each pair unrelated.
  realtime src_half = 5.0013ns;
  realtime dst_half = 10.0037ns;
  logic    clk_src  = 1'b0;
  logic    clk_dst  = 1'b0;

  initial forever #(src_half) clk_src = ~clk_src;
  initial forever #(dst_half) clk_dst = ~clk_dst;

  // Near edges after a far reset at which a side may still take a transfer: two, and a third
  // when the first synchronizer flop resolves late.
`ifdef AOIP_METASTABLE
  localparam int WINDOW = 3;
`else
  localparam int WINDOW = 2;
`endif

  // DUT
  logic        rst_src_n = 1'b0;
  logic        rst_dst_n = 1'b0;
  logic        src_valid = 1'b0;
  logic [31:0] src_data  = '0;
  logic        src_ready;
  logic        dst_valid;
  logic [31:0] dst_data;
  logic        dst_ready;

  cdc_handshake #(.WIDTH (32)) dut (.*);

  // RESULTS
  int passed = 0;
  int failed = 0;
  string inject;
  int    shown = 30;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= shown) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // RESET HISTORY
  realtime src_assert_at = -1.0e9;
  realtime dst_assert_at = -1.0e9;
  realtime resets_at[$];                // every assertion of either reset
  int      src_reset_dst_edges = 100;   // destination edges since the source reset asserted
  int      dst_reset_src_edges = 100;
  int      window = WINDOW;

  always @(negedge rst_src_n) begin src_assert_at = $realtime; src_reset_dst_edges = 0; resets_at.push_back($realtime); end
  always @(negedge rst_dst_n) begin dst_assert_at = $realtime; dst_reset_src_edges = 0; resets_at.push_back($realtime); end

  // READY CONSUMERS
  int probe_edges[3];
  int probe_disagree[3];
  int probe_off_edge[3];

  ready_probe #(.NAME ("src_ready")) u_probe_src_ready (.clk (clk_src), .rst_n (rst_src_n), .value (src_ready),
    .edges (probe_edges[0]), .disagreements (probe_disagree[0]), .changes_off_edge (probe_off_edge[0]));
  ready_probe #(.NAME ("dst_ready")) u_probe_dst_ready (.clk (clk_dst), .rst_n (rst_dst_n), .value (dst_ready),
    .edges (probe_edges[1]), .disagreements (probe_disagree[1]), .changes_off_edge (probe_off_edge[1]));
  ready_probe #(.NAME ("dst_valid")) u_probe_dst_valid (.clk (clk_dst), .rst_n (rst_dst_n), .value (dst_valid),
    .edges (probe_edges[2]), .disagreements (probe_disagree[2]), .changes_off_edge (probe_off_edge[2]));

  // SOURCE
  // Records are numbered. The source waits spacing after each transfer, so that the
  // destination has taken it, and then offers the next record until it is taken.
  typedef struct {
    realtime taken;
    bit      discarded;                 // taken after a destination reset asserted
    bit      delivered;
  } record_t;

  record_t records[int];
  int      next_record = 1;
  realtime spacing = 120.0ns;
  realtime last_taken = -1.0e9;
  bit      source_enable = 1;
  int      taken_total = 0;
  int      window_taken = 0;

  always @(posedge clk_src) begin
    dst_reset_src_edges++;
    if (!rst_src_n) check(!src_ready, "src_ready while the source is in reset");
    if (!rst_dst_n && dst_reset_src_edges > window)
      check(!src_ready, $sformatf("src_ready at source edge %0d after the destination reset asserted", dst_reset_src_edges));
    if (src_valid && src_ready) begin
      record_t entry;
      entry.taken     = $realtime;
      entry.discarded = dst_reset_src_edges <= window;
      entry.delivered = 0;
      if (entry.discarded) window_taken++;
      records[int'(src_data)] = entry;
      next_record++;
      taken_total++;
      last_taken = $realtime;
    end
  end

  // Inputs change 1 ns after the rising edge
  always @(posedge clk_src) begin
    #1;
    if (src_valid && $realtime - last_taken < src_half) begin
      src_valid = 1'b0;
    end else if (!src_valid && source_enable && $realtime - last_taken >= spacing) begin
      src_valid = 1'b1;
      src_data  = 32'(next_record);
    end
  end

  // DESTINATION
  // Every delivery is a record that the source took, once, in order, within four destination
  // periods of its toggle (five with late resolution). A record taken at the first source
  // edges after a destination reset asserted is never delivered. After a source reset
  // asserts, a record taken before it may still arrive at the first two or three destination
  // edges, and none later.
  int      last_delivered = 0;
  int      delivered_total = 0;
  int      window_delivered = 0;
  realtime latency_most = 0.0ns;

  always @(posedge clk_dst) begin
    src_reset_dst_edges++;
    if (!rst_dst_n) check(!dst_ready && !dst_valid, "dst_ready or dst_valid while the destination is in reset");
    if (!rst_src_n && src_reset_dst_edges > window)
      check(!dst_ready && !dst_valid, $sformatf("dst_ready or dst_valid at destination edge %0d after the source reset asserted",
                                                src_reset_dst_edges));
    if (dst_valid) begin
      int      id;
      realtime latency;
      id = int'(dst_data);
      delivered_total++;
      if (inject == "order" && delivered_total == 500) id = last_delivered;
      check(records.exists(id), $sformatf("record %0d delivered, never taken", id));
      check(id > last_delivered, $sformatf("record %0d delivered after %0d", id, last_delivered));
      if (records.exists(id)) begin
        latency = $realtime - records[id].taken;
        if (latency > latency_most) latency_most = latency;
        check(!records[id].delivered, $sformatf("record %0d delivered twice", id));
        check(!records[id].discarded, $sformatf("record %0d taken after a destination reset asserted, delivered", id));
        check(latency <= (WINDOW + 2) * 2 * dst_half - (inject == "latency" ? 2 * dst_half : 0.0ns),
              $sformatf("record %0d delivered %0.1f ns after it was taken", id, latency / 1ns));
        if (src_reset_dst_edges <= window) window_delivered++;
        check(records[id].taken > src_assert_at || src_reset_dst_edges <= window,
              $sformatf("record %0d taken before a source reset delivered at destination edge %0d after it", id,
                        src_reset_dst_edges));
        records[id].delivered = 1;
      end
      last_delivered = id;
    end
  end

  // A record is required once it is older than the delivery bound, unless a reset of either
  // side asserted while it was in flight.
  int required_total = 0;
  int excused_total  = 0;

  task automatic settle_records;
    realtime bound;
    int      settled[$];
    bound = (WINDOW + 2) * 2 * dst_half + 1.0ns;
    foreach (records[id]) if ($realtime - records[id].taken > bound) settled.push_back(id);
    foreach (settled[k]) begin
      int id;
      id = settled[k];
      begin
        bit excused;
        excused = records[id].discarded;
        foreach (resets_at[i]) if (resets_at[i] >= records[id].taken - 1.0ns && resets_at[i] <= records[id].taken + bound) excused = 1;
        if (inject == "excuse") excused = 0;
        if (excused) excused_total++;
        else begin
          required_total++;
          check(records[id].delivered,
                $sformatf("record %0d taken %0.1f ns ago never delivered, %0.1f ns after a source and %0.1f ns after a destination reset",
                          id, ($realtime - records[id].taken) / 1ns, (records[id].taken - src_assert_at) / 1ns,
                          (records[id].taken - dst_assert_at) / 1ns));
        end
        records.delete(id);
      end
    end
  endtask

  always begin
    #1us;
    settle_records();
  end

  // RESET DRIVERS
  // The crossing must come back up after a reset of either side, however short.
  task automatic wait_crossing;
    fork
      begin
        #1;
        wait (src_ready && dst_ready);
      end
      begin
        #20us;
        check(0, "crossing did not come back within 20 us of a reset");
      end
    join_any
    disable fork;
  endtask

  // Asserted before_edge before an edge of the other side's clock, or at a random time, and
  // released 1 ns after an edge of the own clock.
  task automatic reset_side(input bit source, input int cycles, input realtime before_edge);
    if (before_edge < 0.0ns) begin
      #($urandom_range(0, 20000) * 1ps);
    end else if (source) begin
      @(posedge clk_dst);
      #(2 * dst_half - before_edge);
    end else begin
      // Just before the source edge that takes the next record
      wait (!src_valid);
      @(posedge src_valid);
      #(2 * src_half - 1ns - before_edge);
    end
    if (source) rst_src_n = 1'b0;
    else        rst_dst_n = 1'b0;
    if (source) repeat (cycles) @(posedge clk_src);
    else        repeat (cycles) @(posedge clk_dst);
    #1;
    if (source) rst_src_n = 1'b1;
    else        rst_dst_n = 1'b1;
    wait_crossing();
  endtask

  // SEQUENCE
  realtime halves[4][2] = '{'{5.0013ns, 10.0037ns}, '{10.0037ns, 20.3451ns}, '{20.3451ns, 10.0037ns},
                            '{10.0037ns, 5.0013ns}};

  initial begin
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    void'($value$plusargs("shown=%d", shown));
    if (inject == "window") window = WINDOW - 1;

    foreach (halves[part]) begin
      // Both held while the clocks change
      source_enable = 0;
      #500;
      rst_src_n = 1'b0;
      rst_dst_n = 1'b0;
      src_half  = halves[part][0];
      dst_half  = halves[part][1];
      spacing   = 6 * 2 * dst_half + 4 * src_half;
      #200;
      @(posedge clk_src) #1 rst_src_n = 1'b1;
      @(posedge clk_dst) #1 rst_dst_n = 1'b1;
      wait_crossing();
      source_enable = 1;
      #50us;

      // Each side reset alone, short and long, at random times
      for (int k = 0; k < 20; k++) begin
        #($urandom_range(1000, 4000) * 1ns);
        reset_side(k % 2 == 0, (k % 4 < 2) ? 1 : $urandom_range(2, 30), -1.0ns);
      end

      // Far resets at 40 phases against the near clock, each way. The source offers at once
      // after the crossing comes back, so transfers are due at the far reset's first edges.
      for (int k = 0; k < 40; k++) begin
        #($urandom_range(1000, 3000) * 1ns);
        reset_side(1, $urandom_range(1, 10), 0.05ns + (2 * dst_half - 0.1ns) * k / 40.0);
        #($urandom_range(200, 3000) * 1ns);
        reset_side(0, $urandom_range(1, 10), 0.05ns + (2 * src_half - 1.1ns) * k / 40.0);
      end

      // Resets while a record crosses: the source reset and the destination reset asserted
      // from 0 to 5 destination periods after a transfer
      for (int k = 0; k < 24; k++) begin
        #($urandom_range(500, 1500) * 1ns);
        wait (src_valid);
        @(posedge clk_src iff src_valid && src_ready);
        #((k % 12) * dst_half * 5 / 6 + 0.37ns);
        reset_side(k < 12, $urandom_range(1, 10), -1.0ns);
      end
      #5us;
    end
    source_enable = 0;
    #10us;
    settle_records();

    foreach (probe_edges[i]) begin
      check(probe_edges[i] > 10000 && probe_disagree[i] == 0 && probe_off_edge[i] == 0,
            $sformatf("ready probe %0d: %0d edges, %0d disagreements, %0d changes between edges", i, probe_edges[i],
                      probe_disagree[i], probe_off_edge[i]));
    end
    check(window_taken >= 40, $sformatf("only %0d records taken after a destination reset asserted", window_taken));
    check(window_delivered >= 10, $sformatf("only %0d records delivered after a source reset asserted", window_delivered));
    check(required_total >= 5000, $sformatf("only %0d records required", required_total));
    $display("%0d records taken, %0d delivered, %0d required, %0d excused by a reset, longest latency %0.1f ns",
             taken_total, delivered_total, required_total, excused_total, latency_most / 1ns);
    $display("window: %0d records taken after a destination reset asserted, %0d delivered after a source reset asserted",
             window_taken, window_delivered);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_cdc_handshake failed");
    $finish;
  end

  initial begin
    #50ms;
    check(0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "tb_cdc_handshake timed out");
  end

endmodule
