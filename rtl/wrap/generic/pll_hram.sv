// Behavioural model of the HyperRAM PLL: 100 MHz at 0 and 90 degrees from 100 MHz.
module pll_hram (
  input  logic clk_ref,
  output logic clk_hram,
  output logic clk_hram90,
  output logic locked
);

  localparam int LOCK_EDGES = 512;      // 5.12 us of reference

  int ref_edges = 0;
  int ref_seen  = 0;

  // OUTPUTS
  // Delays carry their unit. The simulator's precision must be 1 ps or finer to keep the phases exact.
  initial begin
    clk_hram   = 1'b0;
    clk_hram90 = 1'b0;
    @(posedge clk_ref);
    fork
      forever begin clk_hram = 1'b1; #5ns; clk_hram = 1'b0; #5ns; end
      begin #2.5ns; forever begin clk_hram90 = 1'b1; #5ns; clk_hram90 = 1'b0; #5ns; end end
    join
  end

  // LOCK
  // Lock falls when the reference has been missing for 200 ns and returns after LOCK_EDGES edges.
  initial begin
    locked = 1'b0;
    fork
      forever begin
        @(posedge clk_ref);
        ref_seen = ref_seen + 1;
        if (ref_edges < LOCK_EDGES) ref_edges = ref_edges + 1;
      end
      forever begin
        #200ns;
        if (ref_seen == 0) ref_edges = 0;
        ref_seen = 0;
        locked = (ref_edges >= LOCK_EDGES);
      end
    join
  end

endmodule
