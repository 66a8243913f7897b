# PACKET ENGINES AND AUDIO EGRESS
ENGINE_BUILD := $(BUILD)/engine
ENGINE_VLT   := tb/unit/engine/lint.vlt
ENGINE_RTL   := $(RTL_PKG) rtl/wrap/generic/ram_sdp_512x36.sv \
                rtl/engine/engine_gather.sv rtl/engine/engine_checksum.sv \
                rtl/engine/engine_header.sv rtl/engine/engine_frame.sv rtl/engine/packet_engine.sv
EGRESS_RTL   := $(RTL_PKG) rtl/engine/audio_egress.sv
ENGINE_TB    := tb/unit/engine/frame_golden_pkg.sv tb/unit/engine/tb_packet_engine.sv
ENGINE_SIM   := $(ENGINE_BUILD)/tb/tb_packet_engine
ENGINE_RESET := $(ENGINE_BUILD)/tb_engine_reset.vvp

.PHONY: lint-engine test-engine ooc-engine cov-engine

lint-engine:
	verilator --lint-only -Wall $(ENGINE_VLT) $(ENGINE_RTL) --top-module packet_engine
	verilator --lint-only -Wall $(ENGINE_VLT) $(EGRESS_RTL) --top-module audio_egress
	yosys -q -p "read_slang $(ENGINE_RTL) --top packet_engine; hierarchy -top packet_engine; proc"
	yosys -q -p "read_slang $(EGRESS_RTL) --top audio_egress; hierarchy -top audio_egress; proc"

$(ENGINE_SIM): $(ENGINE_RTL) $(EGRESS_RTL) $(ENGINE_TB) $(ENGINE_VLT)
	mkdir -p $(ENGINE_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 3 \
	  --top-module tb_packet_engine -Mdir $(ENGINE_BUILD)/tb -o tb_packet_engine \
	  $(ENGINE_VLT) $(ENGINE_RTL) rtl/engine/audio_egress.sv $(ENGINE_TB)

$(ENGINE_RESET): $(ENGINE_RTL) $(EGRESS_RTL) tb/unit/engine/tb_engine_reset.sv
	mkdir -p $(ENGINE_BUILD)
	iverilog -g2012 -o $@ $(ENGINE_RTL) rtl/engine/audio_egress.sv tb/unit/engine/tb_engine_reset.sv

# The second run corrupts one sample on the crossbar and must fail on the frame check.
# The next two hide the audio loss from the engines and the jump from the egresses, and
# must fail on the loss and jump cases.
# The four-state reset check must fail likewise with the job record left unknown.
test-engine: lint-engine $(ENGINE_SIM) $(ENGINE_RESET)
	set -o pipefail; $(ENGINE_SIM) +verilator+seed+1 | tee $(ENGINE_BUILD)/test.log
	grep -q '^[0-9][0-9]* passed, 0 failed$$' $(ENGINE_BUILD)/test.log
	! $(ENGINE_SIM) +verilator+seed+1 +corrupt +rounds=1 > $(ENGINE_BUILD)/test_corrupt.log 2>&1
	grep 'FAIL .*matches the reference' $(ENGINE_BUILD)/test_corrupt.log
	grep '^[0-9][0-9]* passed, [1-9][0-9]* failed$$' $(ENGINE_BUILD)/test_corrupt.log
	! $(ENGINE_SIM) +verilator+seed+1 +old_gather_rule +rounds=1 > $(ENGINE_BUILD)/test_gather_rule.log 2>&1
	grep 'FAIL .*frame ready within 300 cycles' $(ENGINE_BUILD)/test_gather_rule.log
	! $(ENGINE_SIM) +verilator+seed+1 +old_egress_rule +rounds=1 > $(ENGINE_BUILD)/test_egress_rule.log 2>&1
	grep 'FAIL .*only the frame of the new count is late' $(ENGINE_BUILD)/test_egress_rule.log
	vvp -n $(ENGINE_RESET) | tee $(ENGINE_BUILD)/test_reset.log
	grep -q '^[0-9][0-9]* passed, 0 failed$$' $(ENGINE_BUILD)/test_reset.log
	! vvp -n $(ENGINE_RESET) +unknown_job > $(ENGINE_BUILD)/test_reset_unknown.log 2>&1
	grep '^[0-9][0-9]* passed, [1-9][0-9]* failed$$' $(ENGINE_BUILD)/test_reset_unknown.log

# Out of context at 67 MHz. The generic buffer wrapper is inferred as block RAM here.
ooc-engine:
	mkdir -p $(ENGINE_BUILD)
	yosys -l $(ENGINE_BUILD)/synth_engine.log -p "read_slang $(ENGINE_RTL) --top packet_engine; \
	  synth_ecp5 -nowidelut -top packet_engine -json $(ENGINE_BUILD)/engine.json; stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(ENGINE_BUILD)/engine.json \
	  --out-of-context --freq 67 --placer static --seed 1 -l $(ENGINE_BUILD)/pnr_engine.log
	yosys -l $(ENGINE_BUILD)/synth_egress.log -p "read_slang $(EGRESS_RTL) --top audio_egress; \
	  synth_ecp5 -nowidelut -top audio_egress -json $(ENGINE_BUILD)/egress.json; stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(ENGINE_BUILD)/egress.json \
	  --out-of-context --freq 67 --placer static --seed 1 -l $(ENGINE_BUILD)/pnr_egress.log
	set -o pipefail; grep 'Max frequency for clock' $(ENGINE_BUILD)/pnr_engine.log | tail -1
	set -o pipefail; grep 'Max frequency for clock' $(ENGINE_BUILD)/pnr_egress.log | tail -1

# Line coverage of the engine RTL in the unit testbench.
ENGINE_COVERED := $(notdir $(wildcard rtl/engine/*.sv))

cov-engine:
	verilator --binary --timing --timescale 1ns/1ps --coverage-line -j 3 \
	  --top-module tb_packet_engine -Mdir $(ENGINE_BUILD)/cov -o tb_packet_engine \
	  $(ENGINE_VLT) $(ENGINE_RTL) rtl/engine/audio_egress.sv $(ENGINE_TB)
	cd $(ENGINE_BUILD)/cov && ./tb_packet_engine +verilator+seed+1
	verilator_coverage --annotate $(ENGINE_BUILD)/cov/annotated --annotate-all --annotate-min 1 \
	  $(ENGINE_BUILD)/cov/coverage.dat
	cd $(ENGINE_BUILD)/cov/annotated && ls $(ENGINE_COVERED) > /dev/null
	cd $(ENGINE_BUILD)/cov/annotated && ! grep -n '^%' $(ENGINE_COVERED)
