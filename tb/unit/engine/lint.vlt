`verilator_config
// The shared package holds constants for every unit, so most are unused in any one of them.
lint_off -rule UNUSEDPARAM -file "*aoip_pkg.sv"
