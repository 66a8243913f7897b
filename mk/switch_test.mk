# Frame queue and switch core: unit tests written from the specification

SWITCH_TEST_BUILD := $(BUILD)/switch_test
SWITCH_TEST_VLT   := tb/unit/switch/lint.vlt
SWITCH_TEST_RTL   := rtl/common/aoip_pkg.sv rtl/wrap/generic/ram_sdp_512x36.sv rtl/wrap/generic/ram_tdp_2kx9.sv \
                     rtl/switch/frame_queue.sv rtl/switch/learning_table.sv rtl/switch/vlan_table.sv \
                     rtl/switch/switch_ingress.sv rtl/switch/switch_regs.sv \
                     rtl/switch/switch_core.sv rtl/common/settle_counter.sv
SWITCH_VERILATE    = verilator --binary --timing -O2 -j 3 --timescale 1ns/1ps -Wall -Wno-fatal $(SWITCH_TEST_VLT)

# Two queue shapes: one block with 4 descriptors, and the transit queue's 8 blocks with 64
SWITCH_TESTS      := tb_frame_queue_small tb_frame_queue_transit tb_switch tb_switch_vlan
SWITCH_PARAMS_tb_frame_queue_small   := --top-module tb_frame_queue -GRAMS=1 -GDESCRIPTORS=4
SWITCH_PARAMS_tb_frame_queue_transit := --top-module tb_frame_queue -GRAMS=8 -GDESCRIPTORS=64
SWITCH_PARAMS_tb_switch              := --top-module tb_switch
SWITCH_SOURCE_tb_frame_queue_small   := tb/unit/switch/tb_frame_queue.sv
SWITCH_SOURCE_tb_frame_queue_transit := tb/unit/switch/tb_frame_queue.sv
SWITCH_SOURCE_tb_switch              := tb/unit/switch/tb_switch.sv
SWITCH_PARAMS_tb_switch_vlan         := --top-module tb_switch_vlan
SWITCH_SOURCE_tb_switch_vlan         := tb/unit/switch/tb_switch_vlan.sv

# Planted faults in the checkers and reference models, each of which must make its testbench fail
SWITCH_TEST_BAD   := tb_frame_queue_small:model tb_frame_queue_small:data tb_frame_queue_transit:time \
                     tb_switch:forward tb_switch:class tb_switch:hash tb_switch:learn tb_switch:counter

.PHONY: test-switch test-switch-bad test-switch-rtl-bad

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

# A copy of switch_ingress that counts an overflowed frame (status bit 27) in the status error
# counters as well as in RX_CUT, as it did before its mend. tb_switch must fail its counter check.
$(SWITCH_TEST_BUILD)/planted/switch_ingress.sv: rtl/switch/switch_ingress.sv
	mkdir -p $(@D)
	sed -e 's/ \&\& !status_overflow;$$/;/' -e 's/^\(  assign frame_cut  = !last_seen || malformed\) || status_overflow;/\1;/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 5

$(SWITCH_TEST_BUILD)/planted/tb_switch: tb/unit/switch/tb_switch.sv $(SWITCH_TEST_BUILD)/planted/switch_ingress.sv \
  $(SWITCH_TEST_RTL) $(SWITCH_TEST_VLT)
	mkdir -p $(@D)/obj
	$(SWITCH_VERILATE) --top-module tb_switch --Mdir $(@D)/obj -o ../tb_switch \
	  $(subst rtl/switch/switch_ingress.sv,$(@D)/switch_ingress.sv,$(SWITCH_TEST_RTL)) $< \
	  > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }

# A fault is caught when its run fails more checks than the run without it.
test-switch-bad: $(addprefix $(SWITCH_TEST_BUILD)/,$(SWITCH_TESTS)) $(SWITCH_TEST_BUILD)/planted/tb_switch
	status=0; \
	$(call planted_copy_caught,$(SWITCH_TEST_BUILD)/planted/tb_switch,errors and cuts: port 0 counter at offset 07,the switch_ingress copy that counts an overflowed frame twice); \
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

# PLANTED RTL FAULTS
# Each fault is a sed script run over one file of rtl/switch into a copy, which must differ from
# the file in exactly one line. tb_switch_vlan on that copy must fail the check named after the
# colon more often than on the unchanged RTL.
SWITCH_RTL_BAD_BUILD := $(SWITCH_TEST_BUILD)/rtl_bad
SWITCH_RTL_BAD       := member_ignored:ingress learn_dropped:row12 pvid_rule:row13 host_bit:host_member \
                        class_map:priority down_port:down stamp_limit:timeout pcp_reset:reset \
                        other_member:port_member owed_answer:late_answer

SWITCH_RTL_FILE_member_ignored := switch_ingress
SWITCH_RTL_SED_member_ignored  := s/^\(  assign vlan_drop *= \)vlan_filter .*;/\11'b0;/
SWITCH_RTL_FILE_learn_dropped  := switch_ingress
SWITCH_RTL_SED_learn_dropped   := s/learn_source \&\& !vlan_drop)/learn_source)/
SWITCH_RTL_FILE_pvid_rule      := switch_ingress
SWITCH_RTL_SED_pvid_rule       := s/(vid_tagged || vid_matches_other)/1'b1/
SWITCH_RTL_FILE_host_bit       := switch_ingress
SWITCH_RTL_SED_host_bit        := s/^\(  assign host_allowed *= \).*;/\11'b1;/
SWITCH_RTL_FILE_class_map      := switch_ingress
SWITCH_RTL_SED_class_map       := s/^\(  assign high_class *= \)pcp_class\[vlan_tagged ? tci\[15:13\] : default_pcp\];/\1pcp_class[default_pcp];/
SWITCH_RTL_FILE_down_port      := switch_ingress
SWITCH_RTL_SED_down_port       := s/^\(  assign transit_copy *= frame_good \&\& forward\) \&\& other_port_up;/\1;/
SWITCH_RTL_FILE_stamp_limit    := switch_ingress
SWITCH_RTL_SED_stamp_limit     := s/STAMP_LIMIT *= 32;/STAMP_LIMIT = 40;/
SWITCH_RTL_FILE_other_member   := switch_ingress
SWITCH_RTL_SED_other_member    := s/(member\[{1'b0, !PORT}\] \&\& (vid_tagged/((vid_tagged/
SWITCH_RTL_FILE_owed_answer    := switch_ingress
SWITCH_RTL_SED_owed_answer     := s/^\(  assign stamp_answer *= state == TIME \&\& stamp_time_valid \&\& !stamp_valid\) \&\& stamp_owed == 2'd1;/\1;/
SWITCH_RTL_FILE_pcp_reset      := switch_regs
SWITCH_RTL_SED_pcp_reset       := s/PCP_CLASS_RESET = 8'hF0;/PCP_CLASS_RESET = 8'h0F;/

$(SWITCH_RTL_BAD_BUILD)/%/tb_switch_vlan: $(SWITCH_TEST_RTL) tb/unit/switch/tb_switch_vlan.sv $(SWITCH_TEST_VLT) mk/switch_test.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	sed -e "$(SWITCH_RTL_SED_$*)" rtl/switch/$(SWITCH_RTL_FILE_$*).sv > $(@D)/$(SWITCH_RTL_FILE_$*).sv
	test "$$(diff rtl/switch/$(SWITCH_RTL_FILE_$*).sv $(@D)/$(SWITCH_RTL_FILE_$*).sv | grep -c '^>')" = 1
	$(SWITCH_VERILATE) --top-module tb_switch_vlan --Mdir $(@D)/obj -o ../tb_switch_vlan \
	  $(patsubst rtl/switch/$(SWITCH_RTL_FILE_$*).sv,$(@D)/$(SWITCH_RTL_FILE_$*).sv,$(SWITCH_TEST_RTL)) \
	  tb/unit/switch/tb_switch_vlan.sv > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

test-switch-rtl-bad: $(SWITCH_TEST_BUILD)/tb_switch_vlan $(foreach run,$(SWITCH_RTL_BAD),$(SWITCH_RTL_BAD_BUILD)/$(firstword $(subst :, ,$(run)))/tb_switch_vlan)
	$(call rtl_bad_runs,$(SWITCH_TEST_BUILD)/tb_switch_vlan,$(SWITCH_RTL_BAD_BUILD),$(SWITCH_RTL_BAD),tb_switch_vlan)
