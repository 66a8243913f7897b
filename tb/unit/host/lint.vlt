`verilator_config
// The shared package holds constants for every unit, most unused by any one of them
lint_off -rule UNUSEDPARAM -file "*rtl/common/aoip_pkg.sv"
