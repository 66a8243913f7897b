# Trace capture and HyperRAM: the device model and the unit testbenches written from the specification

HRAM_TEST_BUILD := $(BUILD)/hram_test
HRAM_TEST_VLT   := tb/unit/hram/lint.vlt
HRAM_TEST_MODEL := tb/top/hyperram_model.sv
HRAM_TEST_RTL   := rtl/common/aoip_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
                   rtl/common/cdc_fifo.sv rtl/common/cdc_handshake.sv rtl/common/settle_counter.sv \
                   rtl/wrap/generic/ddr_out.sv rtl/wrap/generic/ddr_in.sv rtl/wrap/generic/ram_sdp_512x36.sv \
                   rtl/hram/trace_capture.sv rtl/hram/trace_regs.sv rtl/hram/hyperram_ctrl.sv rtl/hram/trace_unit.sv
HRAM_VERILATE    = verilator --binary --timing -O2 -j 3 --timescale 1ns/1fs -Wall -Wno-fatal $(HRAM_TEST_VLT)

# Runs as testbench:case:seed. The full-memory case takes about two minutes and stays out of CI.
HRAM_TEST_RUNS := tb_hyperram_model:-:1 \
                  tb_trace_unit:basic:1 tb_trace_unit:port1:2 tb_trace_unit:edges:3 tb_trace_unit:overflow:4 \
                  tb_trace_unit:registers:5 tb_trace_unit:hram_reset:6 tb_trace_unit:hram_reset:7 \
                  tb_trace_unit:core_reset:8 tb_trace_unit:core_reset:9
HRAM_TEST_FULL := tb_trace_unit:full:1

# Planted faults as testbench:case:plusarg:check. Each must make its run fail in the named check:
# inject= corrupts the testbench's reference, hram_fault= the HyperRAM model. tight_rwr asks for
# 100 ns of CS# high, which the overflow case never gives less of since the trace FIFO's write
# pointer crosses through three flops, so it runs in the edges case.
HRAM_TEST_BAD  := tb_trace_unit:basic:inject=time:wire_time \
                  tb_trace_unit:basic:inject=number:record_number \
                  tb_trace_unit:basic:inject=length:frame_header \
                  tb_trace_unit:basic:inject=class:frame_header \
                  tb_trace_unit:basic:inject=data:frame_data \
                  tb_trace_unit:basic:inject=padding:padding \
                  tb_trace_unit:basic:inject=window:fetch_data \
                  tb_trace_unit:basic:inject=burst:write_burst \
                  tb_trace_unit:basic:inject=irq:irq_capture \
                  tb_trace_unit:basic:inject=write_drive:write_drive \
                  tb_trace_unit:registers:inject=reset_value:reset_value \
                  tb_trace_unit:overflow:inject=gap:dropped_register \
                  $(foreach check,reg_latency pointer write_cs_low write_ck cr0_write burst_count, \
                    tb_trace_unit:basic:inject=$(check):$(check)) \
                  $(foreach check,read_burst read_cs_low read_ck, tb_trace_unit:edges:inject=$(check):$(check)) \
                  tb_trace_unit:edges:inject=cs_high:cs_high \
                  tb_trace_unit:registers:inject=field_mask:field_mask \
                  tb_trace_unit:hram_reset:inject=idle_pins:idle_pins \
                  tb_trace_unit:core_reset:inject=device_kept:device_kept \
                  tb_trace_unit:overflow:inject=overflow_set:overflow_set \
                  $(foreach check,written overflow_status armed_after no_gap fetch_error armed irq_fetch window_repeat \
                    idle_status irq_drop reg_wait, tb_trace_unit:basic:inject=expect_$(check):$(check)) \
                  $(foreach check,gap_allowed overflow_kept arm_clears, tb_trace_unit:overflow:inject=expect_$(check):$(check)) \
                  $(foreach check,status_wait reset_status control_zero refused_arm read_only unlisted control_order \
                    arm_running empty_capture fetch_ignored timeout, tb_trace_unit:registers:inject=expect_$(check):$(check)) \
                  $(foreach check,lost_state refused_after_reset lost_cleared reinit, \
                    tb_trace_unit:hram_reset:inject=expect_$(check):$(check)) \
                  $(foreach check,first_access core_reset_registers, tb_trace_unit:core_reset:inject=expect_$(check):$(check)) \
                  tb_trace_unit:nonexistent:inject=none:case \
                  tb_trace_unit:basic:hram_fault=latency:record_type \
                  tb_trace_unit:basic:hram_fault=swap:record_type \
                  tb_trace_unit:basic:hram_fault=late_read:read_pins \
                  tb_trace_unit:basic:hram_fault=early_drive:contention \
                  tb_trace_unit:edges:hram_fault=tight_rwr:model_errors \
                  tb_trace_unit:core_reset:hram_fault=mask:masked_burst \
                  tb_hyperram_model:-:hram_fault=latency:differ \
                  $(foreach check,tcsm ck_idle trwr tvcs trp reset_access tcss cs_ck ck_n ck_period ck_duty setup hold \
                    short_ca write_no_data partial_word ca_reserved address register config, \
                    tb_hyperram_model:-:hram_fault=no_$(check):$(check))

.PHONY: test-hram test-hram-full test-hram-bad

$(HRAM_TEST_BUILD)/tb_hyperram_model: tb/unit/hram/tb_hyperram_model.sv $(HRAM_TEST_MODEL) $(HRAM_TEST_VLT)
	mkdir -p $(HRAM_TEST_BUILD)/obj-tb_hyperram_model
	$(HRAM_VERILATE) --top-module tb_hyperram_model --Mdir $(HRAM_TEST_BUILD)/obj-tb_hyperram_model -o ../tb_hyperram_model \
	  $(HRAM_TEST_MODEL) $< > $(HRAM_TEST_BUILD)/tb_hyperram_model.build.log 2>&1 \
	  || { cat $(HRAM_TEST_BUILD)/tb_hyperram_model.build.log; exit 1; }

$(HRAM_TEST_BUILD)/tb_trace_unit: tb/unit/hram/tb_trace_unit.sv $(HRAM_TEST_MODEL) $(HRAM_TEST_RTL) $(HRAM_TEST_VLT)
	mkdir -p $(HRAM_TEST_BUILD)/obj-tb_trace_unit
	$(HRAM_VERILATE) --top-module tb_trace_unit --Mdir $(HRAM_TEST_BUILD)/obj-tb_trace_unit -o ../tb_trace_unit \
	  $(HRAM_TEST_RTL) $(HRAM_TEST_MODEL) $< > $(HRAM_TEST_BUILD)/tb_trace_unit.build.log 2>&1 \
	  || { cat $(HRAM_TEST_BUILD)/tb_trace_unit.build.log; exit 1; }

HRAM_TEST_BINS := $(HRAM_TEST_BUILD)/tb_hyperram_model $(HRAM_TEST_BUILD)/tb_trace_unit

# A run passes only with exit code 0 and a result line with no failure.
define hram_run_list
	status=0; \
	for run in $(1); do \
	  test=$${run%%:*}; rest=$${run#*:}; name=$${rest%%:*}; seed=$${rest##*:}; \
	  log=$(HRAM_TEST_BUILD)/$$test.$$name.$$seed.log; \
	  $(HRAM_TEST_BUILD)/$$test +case=$$name +seed=$$seed > $$log 2>&1; code=$$?; \
	  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log); \
	  echo "$$test $$name seed $$seed: $${result:-no result line, exit code $$code}"; \
	  if [ $$code -ne 0 ] || ! echo "$$result" | grep -Eq ', 0 failed$$'; then \
	    grep -E 'FAIL|ERROR|Error' $$log | head -n 12; status=1; \
	  fi; \
	done; \
	exit $$status
endef

test-hram: $(HRAM_TEST_BINS)
	$(call hram_run_list,$(HRAM_TEST_RUNS))

test-hram-full: $(HRAM_TEST_BUILD)/tb_trace_unit
	$(call hram_run_list,$(HRAM_TEST_FULL))

# Passes only when every planted fault fails its run in the named check
test-hram-bad: $(HRAM_TEST_BINS)
	status=0; \
	for entry in $(HRAM_TEST_BAD); do \
	  IFS=: read -r test name plusarg token <<< "$$entry"; \
	  log=$(HRAM_TEST_BUILD)/$$test.$$name.$${plusarg//=/-}.log; \
	  $(HRAM_TEST_BUILD)/$$test +case=$$name +$$plusarg > $$log 2>&1; code=$$?; \
	  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log); \
	  if [ $$code -eq 0 ] && echo "$$result" | grep -Eq ', [1-9][0-9]* failed$$' && grep '^FAIL' $$log | grep -q "$$token"; then \
	    echo "caught $$test $$name +$$plusarg in $$token: $$result"; \
	  else \
	    echo "NOT CAUGHT $$test $$name +$$plusarg in $$token: $${result:-no result line}"; status=1; \
	  fi; \
	done; \
	exit $$status
