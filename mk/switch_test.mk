# Frame queue and switch core: unit tests written from the specification

SWITCH_TEST_BUILD := $(BUILD)/switch_test
SWITCH_TEST_VLT   := tb/unit/switch/lint.vlt
SWITCH_TEST_RTL   := rtl/common/aoip_pkg.sv rtl/wrap/generic/ram_sdp_512x36.sv rtl/switch/frame_queue.sv \
                     rtl/switch/learning_table.sv rtl/switch/switch_ingress.sv rtl/switch/switch_regs.sv \
                     rtl/switch/switch_core.sv rtl/common/settle_counter.sv
SWITCH_VERILATE    = verilator --binary --timing -O2 -j 3 --timescale 1ns/1ps -Wall -Wno-fatal $(SWITCH_TEST_VLT)

# Two queue shapes: one block with 4 descriptors, and the transit queue's 8 blocks with 64
SWITCH_TESTS      := tb_frame_queue_small tb_frame_queue_transit tb_switch
SWITCH_PARAMS_tb_frame_queue_small   := --top-module tb_frame_queue -GRAMS=1 -GDESCRIPTORS=4
SWITCH_PARAMS_tb_frame_queue_transit := --top-module tb_frame_queue -GRAMS=8 -GDESCRIPTORS=64
SWITCH_PARAMS_tb_switch              := --top-module tb_switch
SWITCH_SOURCE_tb_frame_queue_small   := tb/unit/switch/tb_frame_queue.sv
SWITCH_SOURCE_tb_frame_queue_transit := tb/unit/switch/tb_frame_queue.sv
SWITCH_SOURCE_tb_switch              := tb/unit/switch/tb_switch.sv

# Planted faults in the checkers and reference models, each of which must make its testbench fail
SWITCH_TEST_BAD   := tb_frame_queue_small:model tb_frame_queue_small:data tb_frame_queue_transit:time \
                     tb_switch:forward tb_switch:class tb_switch:hash tb_switch:learn tb_switch:counter

.PHONY: test-switch test-switch-bad

.SECONDEXPANSION:
$(addprefix $(SWITCH_TEST_BUILD)/,$(SWITCH_TESTS)): $(SWITCH_TEST_BUILD)/%: $$(SWITCH_SOURCE_%) $(SWITCH_TEST_RTL) $(SWITCH_TEST_VLT)
	mkdir -p $(SWITCH_TEST_BUILD)/obj-$*
	$(SWITCH_VERILATE) $(SWITCH_PARAMS_$*) --Mdir $(SWITCH_TEST_BUILD)/obj-$* -o ../$* $(SWITCH_TEST_RTL) $< \
	  > $(SWITCH_TEST_BUILD)/$*.build.log 2>&1 || { cat $(SWITCH_TEST_BUILD)/$*.build.log; exit 1; }

test-switch: $(addprefix $(SWITCH_TEST_BUILD)/,$(SWITCH_TESTS))
	status=0; \
	for test in $(SWITCH_TESTS); do \
	  $(SWITCH_TEST_BUILD)/$$test > $(SWITCH_TEST_BUILD)/$$test.log 2>&1; code=$$?; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SWITCH_TEST_BUILD)/$$test.log | sed "s/^/$$test: /"; \
	  if [ $$code -ne 0 ] || ! grep -Eq '^[0-9]+ passed, 0 failed$$' $(SWITCH_TEST_BUILD)/$$test.log; then \
	    grep FAIL $(SWITCH_TEST_BUILD)/$$test.log | head -n 20; echo "$$test failed"; status=1; \
	  fi; \
	done; \
	exit $$status

# A fault is caught when its run fails more checks than the run without it.
test-switch-bad: $(addprefix $(SWITCH_TEST_BUILD)/,$(SWITCH_TESTS))
	status=0; \
	for pair in $(SWITCH_TEST_BAD); do \
	  test=$${pair%%:*}; fault=$${pair##*:}; \
	  $(SWITCH_TEST_BUILD)/$$test > $(SWITCH_TEST_BUILD)/$$test.base.log 2>&1; \
	  base=$$(sed -nE 's/^[0-9]+ passed, ([0-9]+) failed$$/\1/p' $(SWITCH_TEST_BUILD)/$$test.base.log); \
	  $(SWITCH_TEST_BUILD)/$$test +inject=$$fault > $(SWITCH_TEST_BUILD)/$$test.$$fault.log 2>&1; code=$$?; \
	  bad=$$(sed -nE 's/^[0-9]+ passed, ([0-9]+) failed$$/\1/p' $(SWITCH_TEST_BUILD)/$$test.$$fault.log); \
	  if [ $$code -eq 0 ] && [ -n "$$base" ] && [ -n "$$bad" ] && [ "$$bad" -gt "$$base" ]; then \
	    echo "caught $$test +inject=$$fault: $$bad failed, $$base without the fault"; \
	  else \
	    echo "NOT CAUGHT $$test +inject=$$fault: $${bad:-no result} failed, $${base:-no result} without the fault"; status=1; \
	  fi; \
	done; \
	exit $$status
