// Behavioural model of the core PLL: 125 MHz at 0 and 90 degrees, 50 MHz and 100 MHz from 25 MHz.
module pll_core (
  input  logic clk_ref,
  output logic clk_tx,
  output logic clk_tx90,
  output logic clk_core,
  output logic clk_hram_ref,
  output logic locked
);

  localparam int LOCK_EDGES = 128;      // 5.12 us of reference

  int ref_edges = 0;
  int ref_seen  = 0;

  // OUTPUTS
  // Delays carry their unit. The simulator's precision must be 1 ps or finer to keep the phases exact.
  // The outputs run freely from the first reference edge on, as a real VCO does before lock.
  initial begin
    clk_tx       = 1'b0;
    clk_tx90     = 1'b0;
    clk_core     = 1'b0;
    clk_hram_ref = 1'b0;
    @(posedge clk_ref);
    fork
      forever begin clk_tx = 1'b1; #4ns; clk_tx = 1'b0; #4ns; end
      begin #2ns; forever begin clk_tx90 = 1'b1; #4ns; clk_tx90 = 1'b0; #4ns; end end
      forever begin clk_core = 1'b1; #10ns; clk_core = 1'b0; #10ns; end
      forever begin clk_hram_ref = 1'b1; #5ns; clk_hram_ref = 1'b0; #5ns; end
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
