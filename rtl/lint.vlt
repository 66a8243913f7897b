`verilator_config
// Each unit uses only part of the shared package.
lint_off -rule UNUSEDPARAM -file "*aoip_pkg.sv"
