// Register bus split between the units by address range.
module reg_fanout #(
  parameter int                        UNITS  = 1,
  parameter int                        RANGES = 1,
  parameter logic [RANGES-1:0][15:0]   BASE   = '0,
  parameter logic [RANGES-1:0][15:0]   MASK   = '0,     // address bits that select the range
  parameter logic [RANGES-1:0][7:0]    OWNER  = '0      // unit that answers the range
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // FROM HOST_REGS
  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [15:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ready,
  output logic [31:0]                 reg_rdata,

  // TO THE UNITS
  output logic [UNITS-1:0]            unit_valid,
  output logic                        unit_write,
  output logic [15:0]                 unit_addr,
  output logic [31:0]                 unit_wdata,
  input  logic [UNITS-1:0]            unit_ready,
  input  logic [UNITS-1:0][31:0]      unit_rdata
);

  // DECODE
  logic [RANGES-1:0] range_hit;
  logic [UNITS-1:0]  hit;

  for (genvar r = 0; r < RANGES; r++) begin : g_range
    if (int'(OWNER[r]) >= UNITS) begin : g_owner_check
      $error("reg_fanout: range %0d names unit %0d of %0d", r, OWNER[r], UNITS);
    end
    assign range_hit[r] = (reg_addr & MASK[r]) == BASE[r];
  end

  function automatic logic [RANGES-1:0] ranges_of(input int unit);
    logic [RANGES-1:0] owned;
    for (int r = 0; r < RANGES; r++) owned[r] = int'(OWNER[r]) == unit;
    return owned;
  endfunction

  for (genvar u = 0; u < UNITS; u++) begin : g_decode
    localparam logic [RANGES-1:0] OWNED = ranges_of(u);
    if (OWNED == '0) begin : g_unit_check
      $error("reg_fanout: unit %0d has no address range", u);
    end
    assign hit[u] = |(range_hit & OWNED);
  end

  assign unit_valid = reg_valid ? hit : '0;
  assign unit_write = reg_write;
  assign unit_addr  = reg_addr;
  assign unit_wdata = reg_wdata;

  // An address of no unit reads as zero one cycle later, so the bridge never waits.
  logic unclaimed_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) unclaimed_ready <= 1'b0;
    else        unclaimed_ready <= reg_valid && hit == '0 && !unclaimed_ready;
  end

  // RESPONSE
  always_comb begin
    reg_ready = unclaimed_ready;
    reg_rdata = '0;
    for (int u = 0; u < UNITS; u++) begin
      if (hit[u]) begin
        reg_ready = reg_ready | unit_ready[u];
        reg_rdata = unit_rdata[u];
      end
    end
  end

endmodule
