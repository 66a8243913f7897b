# Egress gate and host frames: unit tests written from the specification

GATE_TEST_BUILD := $(BUILD)/gate_test
GATE_TEST_VLT   := tb/unit/gate/lint.vlt
GATE_TEST_RTL   := rtl/common/aoip_pkg.sv rtl/wrap/generic/ram_sdp_512x36.sv rtl/switch/frame_queue.sv
GATE_TEST_VERILATE = verilator --binary --timing -O2 -j 3 --timescale 1ns/1ps -Wall -Wno-fatal $(GATE_TEST_VLT)

# Runs as testbench:case[:seed]
GATE_TEST_RUNS := tb_egress_gate:basic tb_egress_gate:lookahead tb_egress_gate:lookahead:7 tb_egress_gate:audio_random \
                  tb_egress_gate:audio_random:7 tb_egress_gate:late tb_egress_gate:full_1518 tb_egress_gate:full_1514 \
                  tb_egress_gate:full_early tb_egress_gate:windows_0 tb_egress_gate:windows_1 tb_egress_gate:row14 tb_egress_gate:row14_early \
                  tb_egress_gate:row14_ptp tb_egress_gate:head tb_egress_gate:loss tb_egress_gate:jump tb_egress_gate:jump_1:3 \
                  tb_egress_gate:jump_2:5 tb_egress_gate:stated_mixed tb_egress_gate:age tb_egress_gate:link tb_egress_gate:reset \
                  tb_egress_gate:wrap tb_gate_classes:classes \
                  tb_host_frames:transmit tb_host_frames:receive tb_host_frames:timestamps tb_host_frames:reset

# Planted faults in the checkers and reference models as testbench:case:fault, each of which must
# make its run fail on the check of the same name (or the one after the equals sign of the fault).
GATE_TEST_BAD := tb_egress_gate:basic:decision tb_egress_gate:lookahead:horizon=decision \
                 tb_egress_gate:lookahead:zero_terms=decision tb_egress_gate:basic:head_info=decision \
                 tb_egress_gate:late:remainder=decision tb_egress_gate:basic:hold_tick tb_egress_gate:basic:hold_pulses \
                 tb_egress_gate:jump:hold_gate tb_egress_gate:link:hold_port tb_egress_gate:full_1518:hold_batch \
                 tb_egress_gate:basic:hold_progress tb_egress_gate:audio_random:hold_audio tb_egress_gate:full_1518:rule \
                 tb_egress_gate:age:age_start tb_egress_gate:head:unfit_start tb_egress_gate:basic:order tb_egress_gate:basic:live \
                 tb_egress_gate:head:drop_reason tb_egress_gate:age:drop_meta tb_egress_gate:age:drop_out \
                 tb_egress_gate:age:drop_event tb_egress_gate:age:drop tb_egress_gate:age:age_wait tb_egress_gate:head:unfit_wait \
                 tb_egress_gate:link:down_wait tb_egress_gate:loss:discard tb_egress_gate:link:tx_reset tb_egress_gate:loss:loss \
                 tb_egress_gate:audio_random:audio_path tb_egress_gate:audio_random:audio_first \
                 tb_egress_gate:audio_random:audio_wait tb_egress_gate:basic:data tb_egress_gate:basic:frame \
                 tb_egress_gate:basic:out_frame tb_egress_gate:full_1518:line_delay tb_egress_gate:full_1518:queued=line_delay \
                 tb_egress_gate:basic:counter tb_egress_gate:basic:reg tb_egress_gate:basic:reg_timing tb_egress_gate:reset:reset \
                 tb_egress_gate:basic:reset_access tb_egress_gate:basic:status tb_egress_gate:full_1518:margin \
                 tb_egress_gate:full_1518:window tb_egress_gate:full_1518:rate tb_egress_gate:windows_0:probe \
                 tb_egress_gate:row14:row14 tb_egress_gate:row14:unfit_time tb_egress_gate:row14_ptp:ptp_wait \
                 tb_egress_gate:head:head_limit tb_egress_gate:head:head_start=unfit_wait tb_egress_gate:head:limits_off \
                 tb_egress_gate:late:late tb_egress_gate:basic:model tb_egress_gate:basic:start tb_egress_gate:basic:unknown_case=case tb_egress_gate:basic:unlisted=reg \
                 tb_host_frames:transmit:reg_timing tb_host_frames:transmit:tx_meta=tx_head tb_host_frames:transmit:tx_data \
                 tb_host_frames:transmit:free tb_host_frames:transmit:tx_busy tb_host_frames:transmit:tx_dropped \
                 tb_host_frames:transmit:tx_irq tb_host_frames:transmit:tx_count tb_host_frames:transmit:tx_refuse \
                 tb_host_frames:transmit:staging_read tb_host_frames:transmit:staging_drop \
                 tb_host_frames:receive:rx_descriptor tb_host_frames:receive:rx_window tb_host_frames:receive:rx_copy \
                 tb_host_frames:receive:rx_alternate tb_host_frames:receive:rx_pop_early tb_host_frames:receive:rx_pop \
                 tb_host_frames:receive:rx_next tb_host_frames:receive:rx_overflow tb_host_frames:receive:rx_count \
                 tb_host_frames:receive:rx_irq tb_host_frames:receive:rx_status tb_host_frames:receive:rx_start \
                 tb_host_frames:receive:bench tb_host_frames:timestamps:ts_tag=ts_fifo tb_host_frames:timestamps:ts_status \
                 tb_host_frames:timestamps:ts_overflow tb_host_frames:timestamps:ts_dropped \
                 tb_host_frames:timestamps:ts_unmatched tb_host_frames:timestamps:ts_irq tb_host_frames:reset:reset \
                 tb_host_frames:reset:reset_access tb_host_frames:reset:reset_value

.PHONY: test-gate test-gate-bad test-gate-rtl-bad

GATE_TEST_JOBS ?= 4

$(GATE_TEST_BUILD)/tb_egress_gate: rtl/switch/egress_gate.sv
$(GATE_TEST_BUILD)/tb_gate_classes: rtl/switch/egress_gate.sv
$(GATE_TEST_BUILD)/tb_host_frames: rtl/host/host_frames.sv

$(GATE_TEST_BUILD)/%: tb/unit/gate/%.sv $(GATE_TEST_RTL) $(GATE_TEST_VLT)
	mkdir -p $(GATE_TEST_BUILD)/obj-$*
	$(GATE_TEST_VERILATE) --top-module $* --Mdir $(GATE_TEST_BUILD)/obj-$* -o ../$* $(GATE_TEST_RTL) \
	  $(filter rtl/switch/egress_gate.sv rtl/host/host_frames.sv,$^) $< \
	  > $(GATE_TEST_BUILD)/$*.build.log 2>&1 || { cat $(GATE_TEST_BUILD)/$*.build.log; exit 1; }

# Runs testbench:case:option:log-suffix, several at once, each into its own log with its exit code
# in the last line.
GATE_TEST_PARALLEL = xargs -P $(GATE_TEST_JOBS) -I{} bash -c 'IFS=: read test case option suffix <<< "{}"; \
  log=$(GATE_TEST_BUILD)/$$test.$$case$$suffix.log; \
  timeout 300 $(GATE_TEST_BUILD)/$$test +case=$$case $$option > $$log 2>&1; echo "exit $$?" >> $$log'

test-gate: $(GATE_TEST_BUILD)/tb_egress_gate $(GATE_TEST_BUILD)/tb_gate_classes $(GATE_TEST_BUILD)/tb_host_frames
	@for run in $(GATE_TEST_RUNS); do \
	  IFS=: read test case seed <<< "$$run"; \
	  echo "$$test:$$case:$${seed:++verilator+seed+$$seed}:$${seed:+.$$seed}"; \
	done | $(GATE_TEST_PARALLEL)
	@status=0; \
	for run in $(GATE_TEST_RUNS); do \
	  IFS=: read test case seed <<< "$$run"; \
	  log=$(GATE_TEST_BUILD)/$$test.$$case$${seed:+.$$seed}.log; \
	  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log); \
	  echo "$$test $$case$${seed:+ seed $$seed}: $${result:-no result line}"; \
	  if [ "$$(tail -n 1 $$log)" != "exit 0" ] || ! echo "$$result" | grep -Eq ', 0 failed$$'; then \
	    grep '^FAIL' $$log | head -n 10; status=1; \
	  fi; \
	done; \
	exit $$status

# Passes only when every planted fault makes its named check fail more often than in the same case
# without the fault, so a case with a known failure still shows each fault.
test-gate-bad: $(GATE_TEST_BUILD)/tb_egress_gate $(GATE_TEST_BUILD)/tb_host_frames
	@{ for run in $(GATE_TEST_BAD); do \
	    IFS=: read test case fault <<< "$$run"; \
	    echo "$$test:$$case::.clean"; \
	  done | sort -u; \
	  for run in $(GATE_TEST_BAD); do \
	    IFS=: read test case fault <<< "$$run"; fault=$${fault%%=*}; \
	    echo "$$test:$$case:+inject=$$fault:.bad-$$fault"; \
	  done; } | $(GATE_TEST_PARALLEL)
	@status=0; \
	for run in $(GATE_TEST_BAD); do \
	  IFS=: read test case fault <<< "$$run"; \
	  name=$${fault##*=}; fault=$${fault%%=*}; \
	  clean=$(GATE_TEST_BUILD)/$$test.$$case.clean.log; \
	  bad=$(GATE_TEST_BUILD)/$$test.$$case.bad-$$fault.log; \
	  base=$$(sed -nE "s/^check $$name failed ([0-9]+) times$$/\1/p" $$clean); \
	  count=$$(sed -nE "s/^check $$name failed ([0-9]+) times$$/\1/p" $$bad); \
	  if [ "$$(tail -n 1 $$clean)" = "exit 0" ] && [ "$$(tail -n 1 $$bad)" = "exit 0" ] \
	     && grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $$clean && [ "$${count:-0}" -gt "$${base:-0}" ]; then \
	    echo "caught $$test $$case +inject=$$fault by $$name: $$count failed, $${base:-0} without the fault"; \
	  else \
	    echo "NOT CAUGHT $$test $$case +inject=$$fault by $$name: $${count:-0} failed, $${base:-0} without the fault"; status=1; \
	  fi; \
	done; \
	exit $$status

# PLANTED RTL FAULTS
# Each fault is a sed script run over a copy of egress_gate.sv, which must differ from it in the
# listed number of lines (one unless given). tb_gate_classes on that copy must fail the check
# named after the colon more often than on the unchanged gate.
GATE_RTL_BAD_BUILD := $(GATE_TEST_BUILD)/rtl_bad
GATE_RTL_BAD       := block_off:six_ticks block_late:six_ticks order_swapped:order head_register:reg \
                      block_all:earlier_class high_sent:counter void_passed:backlog drop_passed:after_drop

GATE_RTL_SED_block_off     := s/^\(    assign blocks\[q\] = \).*;/\11'b0;/
GATE_RTL_SED_block_late    := s/BLOCK_TICKS *= 6;/BLOCK_TICKS = 7;/
GATE_RTL_SED_order_swapped := -e "s/^\(      start_now\[2\] = eligible\[2\] \&\& passed_over\[0\] \&\& passed_over\[1\]\);/\1 \&\& !eligible[3];/" \
                              -e "s/^\(      start_now\[3\] = eligible\[3\] \&\& passed_over\[0\] \&\& passed_over\[1\]\) \&\& passed_over\[2\];/\1;/"
GATE_RTL_LINES_order_swapped := 2
GATE_RTL_SED_block_all     := s/^\(      start_now\[0\] = eligible\[0\]\);/\1 \&\& blocks == '0;/
GATE_RTL_SED_high_sent     := s/6'h14:   reg_rdata <= sent\[2\];/6'h14:   reg_rdata <= sent[3];/
GATE_RTL_SED_head_register := s/6'h18:   head_limit\[2\] <=/6'h18:   head_limit[3] <=/
# The mend of the void head sample undone, each half alone: a void sample, or a head being
# dropped, taken for an empty queue.
GATE_RTL_SED_void_passed   := s/ \& ~head_void / /
GATE_RTL_SED_drop_passed   := s/ \& ~drop_now\[QUEUES-2:0\];/;/

$(GATE_RTL_BAD_BUILD)/%/tb_gate_classes: rtl/switch/egress_gate.sv tb/unit/gate/tb_gate_classes.sv $(GATE_TEST_RTL) $(GATE_TEST_VLT) mk/gate_test.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	sed $(if $(GATE_RTL_LINES_$*),$(GATE_RTL_SED_$*),-e "$(GATE_RTL_SED_$*)") rtl/switch/egress_gate.sv > $(@D)/egress_gate.sv
	test "$$(diff rtl/switch/egress_gate.sv $(@D)/egress_gate.sv | grep -c '^>')" = $(or $(GATE_RTL_LINES_$*),1)
	$(GATE_TEST_VERILATE) --top-module tb_gate_classes --Mdir $(@D)/obj -o ../tb_gate_classes $(GATE_TEST_RTL) \
	  $(@D)/egress_gate.sv tb/unit/gate/tb_gate_classes.sv > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

test-gate-rtl-bad: $(GATE_TEST_BUILD)/tb_gate_classes $(foreach run,$(GATE_RTL_BAD),$(GATE_RTL_BAD_BUILD)/$(firstword $(subst :, ,$(run)))/tb_gate_classes)
	$(call rtl_bad_runs,$(GATE_TEST_BUILD)/tb_gate_classes,$(GATE_RTL_BAD_BUILD),$(GATE_RTL_BAD),tb_gate_classes)
