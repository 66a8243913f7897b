// Testbench: the ECP5 RAM bodies on the DP16KD and PDPW16KD cells that Yosys installs.
module tb_installed_cells;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // BODIES
  logic        a_enable = 1'b0, a_write = 1'b0, b_enable = 1'b0, b_write = 1'b0;
  logic [10:0] a_addr = '0, b_addr = '0;
  logic [8:0]  a_wdata = '0, b_wdata = '0;
  logic [8:0]  a_rdata, b_rdata;
  logic        write = 1'b0, read = 1'b0;
  logic [8:0]  waddr = '0, raddr = '0;
  logic [35:0] wdata = '0;
  logic [35:0] rdata;

  ram_tdp_2kx9_ecp5 u_tdp (.clk, .a_enable, .a_write, .a_addr, .a_wdata, .a_rdata,
                           .b_enable, .b_write, .b_addr, .b_wdata, .b_rdata);
  ram_sdp_512x36_ecp5 u_sdp (.clk, .write, .waddr, .wdata, .read, .raddr, .rdata);

  // WRITES THEN READS
  // Both cells are installed as black boxes, so their outputs float. An installed cell that
  // drives them has a model of its own, and the bodies must then be compared against it.
  initial begin
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      a_enable = 1'b1; a_write = 1'b1; a_addr = 11'(i); a_wdata = 9'(i + 1);
      b_enable = 1'b1; b_write = 1'b0; b_addr = 11'(i);
      write = 1'b1; waddr = 9'(i); wdata = 36'(i + 1);
      read = 1'b1; raddr = 9'(i);
    end
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      a_write = 1'b0; a_addr = 11'(i); b_addr = 11'(15 - i);
      write = 1'b0; raddr = 9'(i);
      @(posedge clk);
      @(negedge clk);
      check(a_rdata === 9'bz && b_rdata === 9'bz,
            $sformatf("installed DP16KD drives its outputs (a %h, b %h): compare the bodies against it", a_rdata, b_rdata));
      check(rdata === 36'bz,
            $sformatf("installed PDPW16KD drives its outputs (%h): compare the body against it", rdata));
    end
    $display("installed DP16KD and PDPW16KD: no output driven in 16 reads of each port");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_installed_cells failed");
    $finish;
  end

endmodule
