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

# BAD INPUT
# The MDC flop of the MDIO master loses its reset in a copy of the RTL. MDC then stays unknown until
# the first MDIO command, and the run must fail on phy0_mdc.
FOUR_STATE_BAD_DIR := $(FOUR_STATE_DIR)/bad
FOUR_STATE_BAD_RTL  = $(patsubst rtl/host/mdio_master.sv,$(FOUR_STATE_BAD_DIR)/mdio_master.sv,$(FOUR_STATE_RTL))

$(FOUR_STATE_BAD_DIR)/mdio_master.sv: rtl/host/mdio_master.sv mk/fourstate.mk
	@mkdir -p $(@D)
	sed '0,/^ *mdc\[p\] *<= 1.b0;$$/{//d}' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" -eq 1
	diff $< $@ | grep -q "^< *mdc\[p\] *<= 1'b0;"

$(FOUR_STATE_BAD_DIR)/aoip_top.v: $(FOUR_STATE_DIR)/stubs.sv $(FOUR_STATE_BAD_RTL) mk/fourstate.mk
	$(call four_state_convert,$@,$(FOUR_STATE_BAD_RTL),$(FOUR_STATE_BAD_DIR)/convert.log)

$(FOUR_STATE_BAD_DIR)/tb.vvp: $(FOUR_STATE_BAD_DIR)/aoip_top.v $(FOUR_STATE_DIR)/four_state_internal.svh $(FOUR_STATE_WRAP) $(FOUR_STATE_TB)
	iverilog -g2012 -I $(FOUR_STATE_DIR) -o $@ -s tb_four_state $(FOUR_STATE_TB) $(FOUR_STATE_BAD_DIR)/aoip_top.v \
	  $(FOUR_STATE_WRAP) > $(FOUR_STATE_BAD_DIR)/compile.log 2>&1 || { cat $(FOUR_STATE_BAD_DIR)/compile.log; exit 1; }

four-state-bad: $(FOUR_STATE_BAD_DIR)/tb.vvp
	timeout $(FOUR_STATE_TIMEOUT) vvp -n $< > $(FOUR_STATE_BAD_DIR)/run.log 2>&1; status=$$?; \
	grep -E 'FAIL|passed' $(FOUR_STATE_BAD_DIR)/run.log; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q 'FAIL phy0_mdc is X after reset' $(FOUR_STATE_BAD_DIR)/run.log; then \
	  echo "four-state-bad: the register without reset was not detected"; exit 1; \
	fi; \
	echo "four-state-bad: the register without reset was detected"
