`verilator_config

// The package's sizes serve every unit, so one unit alone leaves most of them unused
lint_off -rule UNUSEDPARAM -file "*rtl/common/aoip_pkg.sv"
