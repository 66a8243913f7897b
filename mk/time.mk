# Timebase: lint, unit test, synthesis and out-of-context placement

TIME_BUILD := $(BUILD)/time
TIME_RTL   := rtl/common/aoip_pkg.sv rtl/time/timebase.sv
TIME_TB    := tb/unit/time/tb_timebase.sv
TIME_VLT   := tb/unit/time/lint.vlt

.PHONY: test-time test-time-long lint-time synth-time pnr-time

lint-time:
	verilator --lint-only -Wall $(TIME_VLT) $(TIME_RTL) --top-module timebase
	yosys -q -p "read_slang $(TIME_RTL); hierarchy -top timebase; proc"

$(TIME_BUILD)/tb_timebase: $(TIME_RTL) $(TIME_TB) $(TIME_VLT)
	mkdir -p $(TIME_BUILD)
	verilator --binary --timing -O3 -j 3 -Wno-TIMESCALEMOD $(TIME_VLT) $(TIME_RTL) $(TIME_TB) \
	  --top-module tb_timebase --Mdir $(TIME_BUILD)/obj -o ../tb_timebase > $(TIME_BUILD)/build.log 2>&1 \
	  || { cat $(TIME_BUILD)/build.log; exit 1; }

# CI form: one second crossed per time set. The second run holds the NCO
# for forty cycles after each time-set load and must fail the reference shift check.
# The testbench ends with $finish, which writes coverage data, or with $fatal on
# a failure, so the summary is not its last line.
test-time: lint-time $(TIME_BUILD)/tb_timebase
	set -o pipefail; $(TIME_BUILD)/tb_timebase +short | tee $(TIME_BUILD)/test.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(TIME_BUILD)/test.log
	! $(TIME_BUILD)/tb_timebase +short +stall_after_set > $(TIME_BUILD)/test_stall.log 2>&1
	grep -q 'FAIL .*moves the reference edge' $(TIME_BUILD)/test_stall.log
	grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(TIME_BUILD)/test_stall.log

# adds three seconds in a row at +25,000 ppb
test-time-long: lint-time $(TIME_BUILD)/tb_timebase
	set -o pipefail; $(TIME_BUILD)/tb_timebase | tee $(TIME_BUILD)/test-long.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(TIME_BUILD)/test-long.log

synth-time:
	mkdir -p $(TIME_BUILD)
	yosys -p "read_slang $(TIME_RTL); synth_ecp5 -nowidelut -top timebase -json $(TIME_BUILD)/timebase.json; tee -o $(TIME_BUILD)/timebase.stat stat" > $(TIME_BUILD)/synth.log
	grep -E 'LUT4|TRELLIS_FF|CCU2C' $(TIME_BUILD)/timebase.stat

pnr-time: synth-time
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(TIME_BUILD)/timebase.json --out-of-context \
	  --freq 67 --placer static --seed 1 --report $(TIME_BUILD)/timebase-pnr.json > $(TIME_BUILD)/pnr.log 2>&1
	grep -E "Max frequency for clock" $(TIME_BUILD)/pnr.log | tail -n 1
