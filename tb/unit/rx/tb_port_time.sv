// Testbench for the stamp to wallclock conversion: exact arithmetic, borrow and carry, latency.
module tb_port_time;

  // CLOCK
  logic clk = 1'b0;
  always #10.0 clk = ~clk;

  // DUT
  logic        rst_n = 1'b0;
  logic [47:0] wc_seconds = '0;
  logic [29:0] wc_nanoseconds = '0;
  logic [23:0] stamp_now = '0;
  logic [15:0] offset_ns = '0;
  logic        in_valid = 1'b0;
  logic [23:0] in_stamp = '0;
  logic        out_valid;
  logic [47:0] out_seconds;
  logic [29:0] out_nanoseconds;

  port_time dut (.*);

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

  // REFERENCE
  // ts = (S, N) - (8 (c - s mod 2^24) + offset) ns, with a borrow from or a carry into the seconds.
  typedef struct {
    longint seconds;
    longint nanoseconds;
  } time_t;

  function automatic time_t convert(input logic [47:0] seconds, input logic [29:0] nanoseconds,
                                    input logic [23:0] now, input logic [23:0] stamp, input logic [15:0] offset);
    longint age;
    longint total;
    time_t  result;
    age    = longint'(24'(now - stamp));
    total  = longint'(nanoseconds) - 8 * age - longint'($signed(offset));
    result.seconds = longint'(seconds);
    while (total < 0) begin
      total += 1000000000;
      if (inject != "borrow") result.seconds--;
    end
    while (total >= 1000000000) begin
      total -= 1000000000;
      result.seconds++;
    end
    result.seconds     = result.seconds & 64'hFFFF_FFFF_FFFF;
    result.nanoseconds = total;
    return result;
  endfunction

  // STIMULUS AND CHECK
  // Every cycle new inputs, a request in most cycles. The answer is due exactly two cycles later.
  time_t due[int];
  int    cycle = 0;
  int    requests = 0;
  int    answers = 0;
  int    borrows = 0;
  int    carries = 0;
  int    latency = 2;

  always @(posedge clk) begin
    // Sample the cycle that ends
    if (rst_n) begin
      if (due.exists(cycle)) begin
        check(out_valid, $sformatf("cycle %0d: no answer two cycles after the request", cycle));
        if (out_valid) begin
          answers++;
          check(longint'(out_seconds) == due[cycle].seconds && longint'(out_nanoseconds) == due[cycle].nanoseconds,
                $sformatf("cycle %0d: %0d s %0d ns, expected %0d s %0d ns", cycle, out_seconds, out_nanoseconds,
                          due[cycle].seconds, due[cycle].nanoseconds));
        end
        due.delete(cycle);
      end else begin
        check(!out_valid, $sformatf("cycle %0d: answer without a request", cycle));
      end
      if (in_valid) begin
        time_t result;
        result = convert(wc_seconds, wc_nanoseconds, stamp_now, in_stamp, offset_ns);
        if (result.seconds < longint'(wc_seconds)) borrows++;
        if (result.seconds > longint'(wc_seconds)) carries++;
        due[cycle + latency] = result;
        requests++;
      end
    end
    cycle++;

    // Drive the next cycle
    begin
      int shape;
      shape = $urandom_range(0, 7);
      wc_seconds     <= {16'($urandom), 32'($urandom)} | 48'd1;
      stamp_now      <= 24'($urandom);
      case (shape)
        0: begin                                             // borrow with the largest age
          wc_nanoseconds <= 30'($urandom_range(0, 1000));
          in_stamp       <= 24'($urandom);
          offset_ns      <= 16'($urandom);
        end
        1: begin                                             // carry from a negative offset
          wc_nanoseconds <= 30'(999999000 + $urandom_range(0, 999));
          offset_ns      <= 16'(-$urandom_range(1000, 32768));
          in_stamp       <= 24'($urandom);
        end
        2: begin                                             // age zero and the largest age
          wc_nanoseconds <= 30'($urandom_range(0, 999999999));
          offset_ns      <= 16'($urandom);
          in_stamp       <= 24'($urandom);
        end
        default: begin
          wc_nanoseconds <= 30'($urandom_range(0, 999999999));
          offset_ns      <= ($urandom_range(0, 1) == 0) ? 16'd52 : 16'($urandom);
          in_stamp       <= 24'($urandom);
        end
      endcase
      in_valid <= ($urandom_range(0, 3) != 0);
    end
  end

  // Ages of exactly zero and 2^24 - 1 in shape 2
  always @(negedge clk) begin
    if ($urandom_range(0, 7) == 2) in_stamp = stamp_now;
    else if ($urandom_range(0, 7) == 3) in_stamp = stamp_now + 24'd1;
  end

  initial begin
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    void'($value$plusargs("shown=%d", shown));
    if (inject == "latency") latency = 3;
    // Resets are released 1 ns after the edge, because Verilator lets a nonblocking assignment
    // made at the edge reach the design at that same edge.
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (200000) @(posedge clk);
    check(requests > 100000 && answers == requests - due.num(), $sformatf("%0d requests, %0d answers", requests, answers));
    check(borrows > 1000 && carries > 1000, $sformatf("only %0d borrows and %0d carries", borrows, carries));
    $display("%0d requests, %0d borrows, %0d carries", requests, borrows, carries);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
