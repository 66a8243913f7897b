# FOUR-STATE RUN OF THE TOP LEVEL
# Icarus cannot read the RTL's SystemVerilog, so read_slang elaborates it with its processes kept
# (--no-proc) and write_verilog hands it to Icarus as one flat module. The wrappers are black boxes
# in that step and their generic bodies are compiled as they are.
FOUR_STATE_DIR     := $(BUILD)/fourstate
FOUR_STATE_TIMEOUT ?= 900
FOUR_STATE_RTL      = $(filter-out $(WRAP_GENERIC),$(RTL_SRC))
FOUR_STATE_WRAP    ?= $(WRAP_GENERIC)
# The testbench comes first, so its timescale also covers the converted design and the wrappers.
FOUR_STATE_TB      := tb/top/tb_four_state.sv tb/top/hyperram_model.sv

# Names of the core's nets that carry a valid, ready, start, drop, release, event or enable
FOUR_STATE_NETS := (^tick|^host_reset|^clock_status|_valid|_ready|_start|_drop|_dropped|_release|_abort|_event|_events|_up|_late|_oe|_done|_jump)$$

.PHONY: four-state four-state-bad

# Stubs keep only each wrapper's header
$(FOUR_STATE_DIR)/stubs.sv: $(FOUR_STATE_WRAP) mk/fourstate.mk
	@mkdir -p $(@D)
	for file in $(FOUR_STATE_WRAP); do \
	  awk '/^module /{keep=1; printf "(* blackbox *) "} keep{print} keep && /^\);/{print "endmodule"; exit}' $$file; \
	done > $@
	test "$$(grep -c '^endmodule' $@)" -eq $(words $(FOUR_STATE_WRAP))

# $(1) output, $(2) RTL files, $(3) log
define four_state_convert
	yosys -q -l $(3) -p "read_slang --no-proc $(FOUR_STATE_DIR)/stubs.sv $(2) --top aoip_top; \
	  hierarchy -top aoip_top; bwmuxmap; write_verilog -noattr $(1)" > /dev/null
	grep -q "End of script" $(3)
endef

$(FOUR_STATE_DIR)/aoip_top.v: $(FOUR_STATE_DIR)/stubs.sv $(FOUR_STATE_RTL) mk/fourstate.mk
	$(call four_state_convert,$@,$(FOUR_STATE_RTL),$(FOUR_STATE_DIR)/convert.log)

$(FOUR_STATE_DIR)/four_state_internal.svh: $(FOUR_STATE_DIR)/aoip_top.v mk/fourstate.mk
	grep -oE '^ *(wire|reg) *(\[[0-9]+:[0-9]+\] *)?\\u_core\.[A-Za-z0-9_]+ ;' $< \
	  | sed -E 's/.*\\u_core\.([A-Za-z0-9_]+) ;/\1/' | grep -E '$(FOUR_STATE_NETS)' | sort -u \
	  | awk '{name[NR - 1] = $$1} END { \
	      if (NR == 0) exit 1; \
	      printf "  localparam int InternalSignals = %d;\n\n  wire [InternalSignals-1:0] internal_values = {\n", NR; \
	      for (n = NR - 1; n >= 0; n--) printf "    ^(dut.\\u_core.%s )%s\n", name[n], (n > 0 ? "," : ""); \
	      printf "  };\n\n  function automatic string internal_name(input int n);\n    case (n)\n"; \
	      for (n = 0; n < NR; n++) printf "      %d: return \"u_core.%s\";\n", n, name[n]; \
	      printf "      default: return \"\";\n    endcase\n  endfunction\n"}' > $@

$(FOUR_STATE_DIR)/tb.vvp: $(FOUR_STATE_DIR)/aoip_top.v $(FOUR_STATE_DIR)/four_state_internal.svh $(FOUR_STATE_WRAP) $(FOUR_STATE_TB)
	iverilog -g2012 -I $(FOUR_STATE_DIR) -o $@ -s tb_four_state $(FOUR_STATE_TB) $(FOUR_STATE_DIR)/aoip_top.v \
	  $(FOUR_STATE_WRAP) > $(FOUR_STATE_DIR)/compile.log 2>&1 || { cat $(FOUR_STATE_DIR)/compile.log; exit 1; }

four-state: $(FOUR_STATE_DIR)/tb.vvp
	@start=$$(date +%s); \
	timeout $(FOUR_STATE_TIMEOUT) vvp -n $< > $(FOUR_STATE_DIR)/run.log 2>&1; status=$$?; \
	grep -E 'FAIL|unknown from|watched|sent|errors, stage|passed' $(FOUR_STATE_DIR)/run.log; \
	echo "four-state: vvp exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^tb_four_state: PASS$$' $(FOUR_STATE_DIR)/run.log \
	  && grep -Eq '^[0-9]+ passed, 0 failed$$' $(FOUR_STATE_DIR)/run.log

# BAD INPUTS
# Each case plants one fault and must fail with its own message and summary line. The unchanged
# design runs beside them and must pass. Four cases change one line in a copy of one RTL file:
#   mdc       the MDC flop of the MDIO master loses its reset
#   queued    HOST_TX_QUEUED resets to 2, so it reads 3 after the host frame
#   preamble  every preamble byte is 57
#   fcs       the last FCS byte leaves without its inversion
# The hram case is the good design with +four_state_hram_reset_glitch, a 100 ns RESET# pulse at the
# HyperRAM model after reset.
FOUR_STATE_BAD_DIR      := $(FOUR_STATE_DIR)/bad
FOUR_STATE_BAD_RTL_CASES := mdc queued preamble fcs
FOUR_STATE_JOBS         ?= 3

$(FOUR_STATE_BAD_DIR)/mdc/mdio_master.sv: rtl/host/mdio_master.sv mk/fourstate.mk
	@mkdir -p $(@D)
	sed '0,/^ *mdc\[p\] *<= 1.b0;$$/{//d}' $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" -eq 1
	diff $< $@ | grep -q "^< *mdc\[p\] *<= 1'b0;$$"

$(FOUR_STATE_BAD_DIR)/queued/host_frames.sv: rtl/host/host_frames.sv mk/fourstate.mk
	@mkdir -p $(@D)
	sed -E "s/^( *tx_queued +<= )'0;$$/\132'd2;/" $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" -eq 2
	diff $< $@ | grep -q "^> *tx_queued *<= 32'd2;$$"

$(FOUR_STATE_BAD_DIR)/preamble/mac_tx.sv: rtl/mac/mac_tx.sv mk/fourstate.mk
	@mkdir -p $(@D)
	sed -E "s/^( *PREAMBLE: *tx_data <= )8'h55;$$/\18'h57;/" $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" -eq 2
	diff $< $@ | grep -q "^> *PREAMBLE: *tx_data <= 8'h57;$$"

$(FOUR_STATE_BAD_DIR)/fcs/mac_tx.sv: rtl/mac/mac_tx.sv mk/fourstate.mk
	@mkdir -p $(@D)
	sed -E "s/^( *FCS: *tx_data <= )~crc\[7:0\];$$/\1(count == 3'd3) ? crc[7:0] : ~crc[7:0];/" $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" -eq 2
	diff $< $@ | grep -qF "tx_data <= (count == 3'd3) ? crc[7:0] : ~crc[7:0];"

# $(1) case, $(2) RTL file that the case replaces
define four_state_bad_case
$(FOUR_STATE_BAD_DIR)/$(1)/aoip_top.v: $(FOUR_STATE_DIR)/stubs.sv $(FOUR_STATE_RTL) $(FOUR_STATE_BAD_DIR)/$(1)/$(notdir $(2)) mk/fourstate.mk
	$$(call four_state_convert,$$@,$$(patsubst $(2),$(FOUR_STATE_BAD_DIR)/$(1)/$(notdir $(2)),$$(FOUR_STATE_RTL)),$(FOUR_STATE_BAD_DIR)/$(1)/convert.log)
	grep -qF ' $(FOUR_STATE_BAD_DIR)/$(1)/$(notdir $(2)) ' $(FOUR_STATE_BAD_DIR)/$(1)/convert.log
	! grep -qF ' $(2) ' $(FOUR_STATE_BAD_DIR)/$(1)/convert.log

$(FOUR_STATE_BAD_DIR)/$(1)/tb.vvp: $(FOUR_STATE_BAD_DIR)/$(1)/aoip_top.v $(FOUR_STATE_DIR)/four_state_internal.svh $$(FOUR_STATE_WRAP) $$(FOUR_STATE_TB)
	iverilog -g2012 -I $(FOUR_STATE_DIR) -o $$@ -s tb_four_state $$(FOUR_STATE_TB) $$< \
	  $$(FOUR_STATE_WRAP) > $(FOUR_STATE_BAD_DIR)/$(1)/compile.log 2>&1 || { cat $(FOUR_STATE_BAD_DIR)/$(1)/compile.log; exit 1; }
endef

$(eval $(call four_state_bad_case,mdc,rtl/host/mdio_master.sv))
$(eval $(call four_state_bad_case,queued,rtl/host/host_frames.sv))
$(eval $(call four_state_bad_case,preamble,rtl/mac/mac_tx.sv))
$(eval $(call four_state_bad_case,fcs,rtl/mac/mac_tx.sv))

# Run list: case, simulation, plusarg
FOUR_STATE_BAD_RUNS := \
  good:$(FOUR_STATE_DIR)/tb.vvp \
  mdc:$(FOUR_STATE_BAD_DIR)/mdc/tb.vvp \
  queued:$(FOUR_STATE_BAD_DIR)/queued/tb.vvp \
  preamble:$(FOUR_STATE_BAD_DIR)/preamble/tb.vvp \
  fcs:$(FOUR_STATE_BAD_DIR)/fcs/tb.vvp \
  hram:$(FOUR_STATE_DIR)/tb.vvp:+four_state_hram_reset_glitch

four-state-bad: $(FOUR_STATE_DIR)/tb.vvp $(foreach case,$(FOUR_STATE_BAD_RTL_CASES),$(FOUR_STATE_BAD_DIR)/$(case)/tb.vvp)
	@start=$$(date +%s); \
	for run in $(FOUR_STATE_BAD_RUNS); do mkdir -p $(FOUR_STATE_BAD_DIR)/$${run%%:*}; rm -f $(FOUR_STATE_BAD_DIR)/$${run%%:*}/status; done; \
	printf '%s\n' $(FOUR_STATE_BAD_RUNS) | tr ':' ' ' | xargs -P $(FOUR_STATE_JOBS) -L 1 sh -c \
	  'timeout $(FOUR_STATE_TIMEOUT) vvp -n $$1 $$2 > $(FOUR_STATE_BAD_DIR)/$$0/run.log 2>&1; echo $$? > $(FOUR_STATE_BAD_DIR)/$$0/status'; \
	echo "four-state-bad: $(words $(FOUR_STATE_BAD_RUNS)) runs, $(FOUR_STATE_JOBS) at a time, in $$(( $$(date +%s) - start )) s"
	@failed=0; \
	for run in $(FOUR_STATE_BAD_RUNS); do \
	  name=$${run%%:*}; \
	  grep -E 'FAIL|ERROR|unknown from|errors, stage|passed' $(FOUR_STATE_BAD_DIR)/$$name/run.log | sed "s/^/$$name: /"; \
	done; \
	status=$$(cat $(FOUR_STATE_BAD_DIR)/good/status); log=$(FOUR_STATE_BAD_DIR)/good/run.log; \
	if [ "$$status" -ne 0 ] || ! grep -q '^tb_four_state: PASS$$' $$log || ! grep -Eq '^[0-9]+ passed, 0 failed$$' $$log; then \
	  echo "four-state-bad: the good run failed (vvp exit $$status)"; failed=1; \
	fi; \
	check() { \
	  status=$$(cat $(FOUR_STATE_BAD_DIR)/$$1/status); log=$(FOUR_STATE_BAD_DIR)/$$1/run.log; \
	  if [ "$$status" -eq 0 ] || [ "$$status" -eq 124 ] || ! grep -Eq "$$2" $$log || ! grep -Eq "$$3" $$log \
	     || { [ "$$4" = all-known ] && grep -q 'unknown from' $$log; }; then \
	    echo "four-state-bad: case $$1 was not detected as required (vvp exit $$status)"; failed=1; \
	  else \
	    echo "four-state-bad: case $$1 was detected (vvp exit $$status)"; \
	  fi; \
	}; \
	check mdc      'FAIL phy0_mdc is X after reset' '0 testbench, 0 PHY, 0 HyperRAM errors, stage done' unknown-allowed; \
	check queued   'FAIL HOST_TX_QUEUED reads 3, 1 expected' '1 testbench, 0 PHY, 0 HyperRAM errors, stage done' all-known; \
	check preamble 'phy[01]: FAIL preamble byte [0-6] is 57' '1 testbench, [1-9][0-9]* PHY, 0 HyperRAM errors, stage traffic' all-known; \
	check fcs      'phy[01]: FAIL FCS [0-9a-f]{8}, expected' '1 testbench, [1-9][0-9]* PHY, 0 HyperRAM errors, stage traffic' all-known; \
	check hram     'hyperram_model: ERROR trp: RESET# low for 100' '0 testbench, 0 PHY, 2 HyperRAM errors, stage done' all-known; \
	test $$failed -eq 0
