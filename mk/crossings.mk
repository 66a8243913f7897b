# CLOCK CROSSINGS
# check-crossings checks one route folder (routed.json and a report with nextpnr's detailed timing)
# against constraints/crossings.json, the PLL settings against the specification's Clocks table,
# and the specification's crossing table against the list. For a route made without
# --detailed-timing-report, CROSSINGS_RELOAD=1 writes the report by loading the routed netlist
# again with packing and placement off. The reload must route no arc, or it would time another design.
# It also times some paths through carry chains slower than the routing run did (clk_core of
# ef52864 seed 4 at 57.09 MHz against 57.59), so a reloaded report serves the crossings only.
CROSSINGS_ROUTE  ?= $(FLOW_BUILD)/seed$(FLOW_SEED)
CROSSINGS_NAME   ?= $(notdir $(CROSSINGS_ROUTE))
CROSSINGS_RUN    ?= $(CROSSINGS_NAME)
CROSSINGS_LPF    ?= $(FLOW_LPF)
CROSSINGS_OUT     = $(BUILD)/crossings/$(CROSSINGS_NAME)
CROSSINGS_CHECK   = python3 flow/check_crossings.py --lpf $(CROSSINGS_LPF)

ifeq ($(CROSSINGS_RELOAD),1)
CROSSINGS_REPORT  = $(CROSSINGS_OUT)/report.json
else
CROSSINGS_REPORT ?= $(CROSSINGS_ROUTE)/report.json
endif

.PHONY: check-crossings check-crossings-seeds check-crossings-bad

crossings_reload = if [ "$(CROSSINGS_RELOAD)" = 1 ] && [ ! $(CROSSINGS_REPORT) -nt $(CROSSINGS_ROUTE)/routed.json ]; then \
    mkdir -p $(CROSSINGS_OUT) && \
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(CROSSINGS_ROUTE)/routed.json --lpf $(CROSSINGS_LPF) \
      --no-pack --no-place --report $(CROSSINGS_REPORT).part --detailed-timing-report -q -l $(CROSSINGS_OUT)/reload.log && \
    { grep -q '^Info: Routing 0 arcs\.$$' $(CROSSINGS_OUT)/reload.log || \
      { echo "crossings: the reload of $(CROSSINGS_ROUTE) routed arcs, so its report would time another design"; exit 1; }; } && \
    mv $(CROSSINGS_REPORT).part $(CROSSINGS_REPORT); \
  fi

check-crossings:
	@mkdir -p $(CROSSINGS_OUT)
	$(crossings_reload)
	$(CROSSINGS_CHECK) --routed $(CROSSINGS_ROUTE)/routed.json --report $(CROSSINGS_REPORT) --check-spec \
	  --run "$(CROSSINGS_RUN)" --table $(CROSSINGS_OUT)/table.rst --out $(CROSSINGS_OUT)/crossings.txt

# Every seed's route, each checked to its end
check-crossings-seeds:
	@status=0; for seed in $(FLOW_SEEDS); do \
	  $(MAKE) --no-print-directory check-crossings CROSSINGS_ROUTE=$(FLOW_BUILD)/seed$$seed || status=1; \
	done; exit $$status

# BAD INPUTS
# Each bad input must fail with its own status and message, and the unchanged route must pass first,
# so that a failure is the bad input's and not the route's: a synchronizer with its second stage
# removed, a list without one of its entries, a listed crossing that is not in the netlist, a field
# and a report line not understood, a report without its detailed timing, a gray counter bit 9 ns
# late, the HyperRAM CK clock at 60 degrees, a bound of the specification's table changed, SCLK's
# first stage taken out of its input register, MOSI's listed on the rising edge, and MOSI's
# half-cycle path to its fabric stage 10 ns late.
CROSSINGS_BAD  = $(CROSSINGS_OUT)/bad
MAKE_BAD       = python3 tests/cases/crossings/make_bad.py
GOOD_ROUTE     = --routed $(CROSSINGS_ROUTE)/routed.json --report $(CROSSINGS_REPORT)

# $(call crossings_expect,case,status,message,arguments)
crossings_expect = $(CROSSINGS_CHECK) $(4) > $(CROSSINGS_BAD)/$(1).txt 2> $(CROSSINGS_BAD)/$(1).err; status=$$?; \
  if [ $$status -ne $(2) ] || ! grep -q '$(3)' $(CROSSINGS_BAD)/$(1).err; then \
    echo "check-crossings-bad: $(1) gave status $$status, expected $(2) with '$(3)'"; exit 1; fi; \
  echo "check-crossings-bad: $(1) rejected: $$(grep -m1 '$(3)' $(CROSSINGS_BAD)/$(1).err)"

check-crossings-bad:
	@mkdir -p $(CROSSINGS_BAD)
	$(crossings_reload)
	$(CROSSINGS_CHECK) $(GOOD_ROUTE) --table $(CROSSINGS_BAD)/table.rst --out $(CROSSINGS_BAD)/good.txt > /dev/null
	$(MAKE_BAD) spec-table --spec doc/specification.rst --table $(CROSSINGS_BAD)/table.rst --out $(CROSSINGS_BAD)/spec_good.rst
	$(CROSSINGS_CHECK) $(GOOD_ROUTE) --check-spec --spec $(CROSSINGS_BAD)/spec_good.rst > /dev/null
	$(MAKE_BAD) remove-stage $(GOOD_ROUTE) --first 'u_core\.u_tdm\.u_crossing\.u_dst_toggle\.stages' \
	  --out $(CROSSINGS_BAD)/stage.json --out-report $(CROSSINGS_BAD)/stage_report.json
	$(MAKE_BAD) drop-entry --list constraints/crossings.json --name 'tx bridge read pointer' --out $(CROSSINGS_BAD)/list_missing.json
	$(MAKE_BAD) edit-entry --list constraints/crossings.json --name urgent --field destination \
	  --value 'u_core\.u_trace\.u_hurried\.stages' --out $(CROSSINGS_BAD)/list_absent.json
	$(MAKE_BAD) edit-entry --list constraints/crossings.json --name 'reference edge' --field destination \
	  --rename destinaton --out $(CROSSINGS_BAD)/list_field.json
	$(MAKE_BAD) break-event --report $(CROSSINGS_REPORT) --out $(CROSSINGS_BAD)/report_event.json
	$(MAKE_BAD) drop-section --report $(CROSSINGS_REPORT) --section detailed_net_timings --out $(CROSSINGS_BAD)/report_section.json
	$(MAKE_BAD) raise-delay --report $(CROSSINGS_REPORT) --cell 'u_core\.g_port\[0\]\.u_tx_stamp\.u_counter\.u_sync\.stages' \
	  --launch 'posedge clk_tx' --ns 9 --out $(CROSSINGS_BAD)/report_skew.json
	$(MAKE_BAD) set-parameter --routed $(CROSSINGS_ROUTE)/routed.json --cell u_clock_reset.u_pll_hram.u_pll \
	  --parameter CLKOS_FPHASE --value 0 --out $(CROSSINGS_BAD)/pll.json
	$(MAKE_BAD) spec-table --spec $(CROSSINGS_BAD)/spec_good.rst --table $(CROSSINGS_BAD)/table.rst \
	  --change 'slot toggle' --out $(CROSSINGS_BAD)/spec_changed.rst
	$(MAKE_BAD) set-parameter --routed $(CROSSINGS_ROUTE)/routed.json --cell 'spi_sclk$$tr_io$$IOL' \
	  --parameter FF.INREGMODE --value NONE --text --out $(CROSSINGS_BAD)/io_stage.json
	$(MAKE_BAD) edit-entry --list constraints/crossings.json --name 'SPI MOSI' --field first_stage_edge \
	  --value rising --out $(CROSSINGS_BAD)/list_edge.json
	$(MAKE_BAD) raise-delay --report $(CROSSINGS_REPORT) --cell 'u_core\.u_spi\.u_sync_mosi\.stages' \
	  --launch 'posedge clk_core' --ns 10 --out $(CROSSINGS_BAD)/report_half.json
	@$(call crossings_expect,stage_removed,1,slot toggle: synchronizer depth 1,--routed $(CROSSINGS_BAD)/stage.json --report $(CROSSINGS_BAD)/stage_report.json)
	@$(call crossings_expect,entry_deleted,1,unlisted crossing clk_tx -> clk_core,$(GOOD_ROUTE) --list $(CROSSINGS_BAD)/list_missing.json)
	@$(call crossings_expect,not_found,1,urgent: not found,$(GOOD_ROUTE) --list $(CROSSINGS_BAD)/list_absent.json)
	@$(call crossings_expect,unparsed_field,2,field destinaton not understood,$(GOOD_ROUTE) --list $(CROSSINGS_BAD)/list_field.json)
	@$(call crossings_expect,unparsed_line,2,not understood,--routed $(CROSSINGS_ROUTE)/routed.json --report $(CROSSINGS_BAD)/report_event.json)
	@$(call crossings_expect,missing_section,2,no detailed_net_timings section,--routed $(CROSSINGS_ROUTE)/routed.json --report $(CROSSINGS_BAD)/report_section.json)
	@$(call crossings_expect,over_bound,1,tx stamp counter: skew,--routed $(CROSSINGS_ROUTE)/routed.json --report $(CROSSINGS_BAD)/report_skew.json)
	@$(call crossings_expect,pll_phase,1,clk_hram90: 60.0 degrees,--routed $(CROSSINGS_BAD)/pll.json --report $(CROSSINGS_REPORT))
	@$(call crossings_expect,spec_table,1,slot toggle: Bound is,$(GOOD_ROUTE) --check-spec --spec $(CROSSINGS_BAD)/spec_changed.rst)
	@$(call crossings_expect,io_stage,1,SPI SCLK: .*is not the input register,--routed $(CROSSINGS_BAD)/io_stage.json --report $(CROSSINGS_REPORT))
	@$(call crossings_expect,io_edge,1,SPI MOSI: input register .*the list says the rising edge,$(GOOD_ROUTE) --list $(CROSSINGS_BAD)/list_edge.json)
	@$(call crossings_expect,half_cycle,1,SPI MOSI: .*more than half the period,--routed $(CROSSINGS_ROUTE)/routed.json --report $(CROSSINGS_BAD)/report_half.json)
	@echo "check-crossings-bad: every bad input was rejected"
