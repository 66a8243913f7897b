`verilator_config
// The shared package holds constants for every unit, so a unit lint sees most of them unused.
lint_off -rule UNUSEDPARAM -file "*/aoip_pkg.sv"
