# FPGA FLOW
# Every stage is named by a hash of its inputs' contents and settings, so a
# stage reruns when an input changes and never because of a file date.
FLOW_BUILD  := $(BUILD)/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_LPF    := constraints/aoip.lpf
FLOW_JSON   := $(FLOW_BUILD)/aoip.json
FLOW_IODB   ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
# The committed seed is the one whose route the bitstream, I/O budgets, crossing bound
# and floorplan are read from. Seed 3 since 80ecbe0, whose seeds 1 and 4 miss clk_tx.
FLOW_SEED   := 3
FLOW_SEEDS  := 1 2 3 4
FLOW_JOBS   ?= 3
FLOW_CLOCKS := clk_core=50 clk_tx=125 clk_audio=24.576 clk_rx0=125 clk_rx1=125 clk_hram=100 clk_hram90=100

# LFE5U-85F resources as the pack report shows them, so a pack for another device fails.
FLOW_CAPACITY := LUT4=83640 EBR=208

# clk_tx90 clocks only the TXC output registers, which nextpnr does not time.
# Its constraint is checked.
FLOW_UNTIMED := clk_tx90=125

flow_hash = $(shell { echo '$(1)'; cat $(2) /dev/null; } | sha256sum | cut -c1-16)

YOSYS_VERSION   := $(shell yosys -V 2>/dev/null)
NEXTPNR_VERSION := $(shell nextpnr-ecp5 --version 2>&1 | head -1)

.PHONY: lpf lpf-check synth pack pnr pnr-seeds bitstream test-flow

# PINS
LPF_INPUTS := flow/make_lpf.py rtl/top/aoip_top.sv $(FLOW_IODB)
LPF_STAMP  := $(FLOW_STAMPS)/lpf-$(call flow_hash,,$(LPF_INPUTS))

lpf: $(LPF_STAMP)

$(LPF_STAMP):
	@mkdir -p $(FLOW_STAMPS)
	TRELLIS_IODB=$(FLOW_IODB) python3 flow/make_lpf.py --out $(FLOW_LPF) --table $(FLOW_BUILD)/pins.txt
	@rm -f $(FLOW_STAMPS)/lpf-* && touch $@

# The committed LPF must be what the generator writes today.
lpf-check:
	@mkdir -p $(FLOW_BUILD)
	TRELLIS_IODB=$(FLOW_IODB) python3 flow/make_lpf.py --out $(FLOW_BUILD)/aoip.lpf --table $(FLOW_BUILD)/pins.txt
	diff -u $(FLOW_LPF) $(FLOW_BUILD)/aoip.lpf

# SYNTHESIS
SYNTH_INPUTS := flow/synth.sh flow/ecp5_stubs.py $(RTL_SRC) $(WRAP_ECP5)
SYNTH_HASH   := $(call flow_hash,$(YOSYS_VERSION) $(RTL_SRC) $(WRAP_ECP5),$(SYNTH_INPUTS))
SYNTH_STAMP  := $(FLOW_STAMPS)/synth-$(SYNTH_HASH)$(if $(wildcard $(FLOW_JSON)),,-missing)

synth: $(SYNTH_STAMP)

$(SYNTH_STAMP):
	@mkdir -p $(FLOW_STAMPS)
	flow/synth.sh aoip_top $(FLOW_JSON) $(RTL_SRC) $(WRAP_ECP5)
	@sed -n '/Number of cells\|cells$$/,/^$$/p' $(FLOW_BUILD)/aoip.stat | tail -n +1
	@rm -f $(FLOW_STAMPS)/synth-* && touch $(FLOW_STAMPS)/synth-$(SYNTH_HASH)

# PACKING
PACK_HASH  := $(call flow_hash,$(SYNTH_HASH) $(NEXTPNR_VERSION) $(FLOW_CLOCKS) $(FLOW_UNTIMED) $(FLOW_CAPACITY),$(FLOW_LPF) flow/report.py)
PACK_STAMP := $(FLOW_STAMPS)/pack-$(PACK_HASH)

pack: $(PACK_STAMP)
	@cat $(FLOW_BUILD)/pack/utilisation.txt

$(PACK_STAMP): $(SYNTH_STAMP)
	@mkdir -p $(FLOW_BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(FLOW_JSON) --lpf $(FLOW_LPF) \
	  --pack-only -q -l $(FLOW_BUILD)/pack/pack.log
	python3 flow/report.py --mode pack $(FLOW_EXPECT) --out $(FLOW_BUILD)/pack/utilisation.txt $(FLOW_BUILD)/pack > /dev/null
	@rm -f $(FLOW_STAMPS)/pack-* && touch $@

# PLACE AND ROUTE
# A seed's stamp records that the run was made, whatever its timing. The
# report decides pass or fail every time it is read.
pnr_stamp = $(FLOW_STAMPS)/pnr-seed$(1)-$(call flow_hash,$(SYNTH_HASH) $(NEXTPNR_VERSION) seed $(1),$(FLOW_LPF) flow/pnr.sh)

$(foreach s,$(FLOW_SEEDS),$(eval PNR_STAMP_$(s) := $(call pnr_stamp,$(s))))

$(FLOW_STAMPS)/pnr-seed%:
	@mkdir -p $(FLOW_STAMPS)
	-flow/pnr.sh $(FLOW_JSON) $(FLOW_LPF) $(firstword $(subst -, ,$*)) $(FLOW_BUILD)/seed$(firstword $(subst -, ,$*))
	@rm -f $(FLOW_STAMPS)/pnr-seed$(firstword $(subst -, ,$*))-* && touch $@

FLOW_EXPECT := $(addprefix --expect ,$(FLOW_CLOCKS)) $(addprefix --untimed ,$(FLOW_UNTIMED)) \
               $(addprefix --capacity ,$(FLOW_CAPACITY))

pnr: $(SYNTH_STAMP)
	$(MAKE) --no-print-directory $(PNR_STAMP_$(FLOW_SEED))
	python3 flow/placement_png.py $(FLOW_BUILD)/seed$(FLOW_SEED)/routed.json $(FLOW_BUILD)/placement.png > $(FLOW_BUILD)/placement.txt
	python3 flow/report.py --mode pnr $(FLOW_EXPECT) --out $(FLOW_BUILD)/pnr.txt $(FLOW_BUILD)/seed$(FLOW_SEED)

# The bitstream of the committed seed, made only when its report passes
bitstream: pnr
	ecppack $(FLOW_BUILD)/seed$(FLOW_SEED)/aoip.config $(FLOW_BUILD)/aoip.bit
	@ls -l $(FLOW_BUILD)/aoip.bit

pnr-seeds: $(SYNTH_STAMP)
	$(MAKE) --no-print-directory -j $(FLOW_JOBS) $(foreach s,$(FLOW_SEEDS),$(PNR_STAMP_$(s)))
	python3 flow/report.py --mode pnr --need 1 $(FLOW_EXPECT) --out $(FLOW_BUILD)/seeds.txt \
	  $(foreach s,$(FLOW_SEEDS),$(FLOW_BUILD)/seed$(s))

# OUT-OF-CONTEXT TIMING
# A unit file sets OOC_TOP_<unit>, OOC_SRC_<unit> and OOC_FREQ_<unit>, and
# optionally OOC_SEEDS_<unit>, OOC_CLOCK_<unit>, OOC_PLACER_<unit> (static unless set) and
# OOC_CLOCKS_<unit>, further clocks as NET=MHZ that are timed at their own frequency.
ooc_dir    = $(FLOW_BUILD)/ooc/$(1)
ooc_seeds  = $(or $(OOC_SEEDS_$(1)),1 2 3)
ooc_placer = $(or $(OOC_PLACER_$(1)),static)
ooc_hash   = $(call flow_hash,$(YOSYS_VERSION) $(NEXTPNR_VERSION) $(OOC_TOP_$(1)) $(OOC_FREQ_$(1)) $(call ooc_placer,$(1)) $(OOC_CLOCKS_$(1)) $(OOC_SRC_$(1)),$(OOC_SRC_$(1)) flow/synth.sh flow/ooc.sh flow/ecp5_stubs.py)

ooc-%:
	@test -n "$(OOC_TOP_$*)" || { echo "ooc-$*: OOC_TOP_$* is not set"; exit 1; }
	@mkdir -p $(call ooc_dir,$*)
	@if [ ! -f $(call ooc_dir,$*)/done-$(call ooc_hash,$*) ]; then \
	  rm -f $(call ooc_dir,$*)/done-*; \
	  flow/synth.sh $(OOC_TOP_$*) $(call ooc_dir,$*)/$*.json $(OOC_SRC_$*) || exit 1; \
	  printf '%s\n' $(call ooc_seeds,$*) | xargs -P $(FLOW_JOBS) -I{} \
	    flow/ooc.sh $(call ooc_dir,$*)/$*.json $(OOC_FREQ_$*) {} $(call ooc_dir,$*)/seed{} $(call ooc_placer,$*) \
	      $(OOC_CLOCKS_$*); \
	  touch $(call ooc_dir,$*)/done-$(call ooc_hash,$*); \
	fi
	python3 flow/report.py --mode ooc --need 1 --expect $(or $(OOC_CLOCK_$*),clk)=$(OOC_FREQ_$*) \
	  $(addprefix --expect ,$(OOC_CLOCKS_$*)) \
	  --out $(call ooc_dir,$*)/timing.txt $(foreach s,$(call ooc_seeds,$*),$(call ooc_dir,$*)/seed$(s))

# FLOW SELF-TEST
# Each checker must reject its bad inputs in tests/cases before its figures are trusted.
test-flow:
	@mkdir -p $(FLOW_BUILD)/test
	@for case in lpf_pin_conflict lpf_bank_voltage; do \
	  if python3 flow/make_lpf.py --out $(FLOW_BUILD)/test/bad.lpf --table $(FLOW_BUILD)/test/bad.txt \
	       --override tests/cases/$$case.json 2> $(FLOW_BUILD)/test/$$case.err; then \
	    echo "test-flow: make_lpf accepted $$case"; exit 1; \
	  fi; echo "test-flow: $$case rejected: $$(cat $(FLOW_BUILD)/test/$$case.err)"; \
	done
	@if TRELLIS_IODB=/nonexistent/iodb.json python3 flow/make_lpf.py --out $(FLOW_BUILD)/test/bad.lpf \
	     --table $(FLOW_BUILD)/test/bad.txt 2> /dev/null; then echo "test-flow: missing database accepted"; exit 1; fi
	@for case in synth_leftover synth_undriven; do \
	  if flow/synth.sh $$case $(FLOW_BUILD)/test/$$case.json tests/cases/$$case.sv \
	       > /dev/null 2> $(FLOW_BUILD)/test/$$case.err; then echo "test-flow: $$case accepted"; exit 1; fi; \
	  echo "test-flow: $$case rejected: $$(tail -1 $(FLOW_BUILD)/test/$$case.err)"; \
	done
	python3 flow/report.py --mode pnr --expect clk_core=50 --untimed clk_tx90=125 --out $(FLOW_BUILD)/test/good.txt tests/cases/report_good > /dev/null
	@for case in report_unparsed report_no_route report_no_status report_missing_clock report_unconstrained; do \
	  python3 flow/report.py --mode pnr --expect clk_core=50 --untimed clk_tx90=125 --out $(FLOW_BUILD)/test/bad.txt tests/cases/$$case \
	    > /dev/null 2> $(FLOW_BUILD)/test/$$case.err; status=$$?; \
	  if [ $$status -ne 2 ]; then echo "test-flow: report gave $$status on $$case"; exit 1; fi; \
	  echo "test-flow: $$case rejected: $$(cat $(FLOW_BUILD)/test/$$case.err)"; \
	done
	@for case in report_setup_fail report_hold_fail; do \
	  python3 flow/report.py --mode pnr --expect clk_core=50 --untimed clk_tx90=125 --out $(FLOW_BUILD)/test/bad.txt tests/cases/$$case \
	    > /dev/null 2> $(FLOW_BUILD)/test/$$case.err; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "test-flow: report gave $$status on $$case"; exit 1; fi; \
	  echo "test-flow: $$case rejected: $$(cat $(FLOW_BUILD)/test/$$case.err)"; \
	done
	python3 flow/report.py --mode pack --expect clk_core=50 --untimed clk_tx90=125 $(addprefix --capacity ,$(FLOW_CAPACITY)) \
	  --out $(FLOW_BUILD)/test/pack.txt tests/cases/faults/report_pack_good > /dev/null
	@for case in report_pack_clock report_pack_device report_pack_full; do \
	  python3 flow/report.py --mode pack --expect clk_core=50 --untimed clk_tx90=125 $(addprefix --capacity ,$(FLOW_CAPACITY)) \
	    --out $(FLOW_BUILD)/test/bad.txt tests/cases/faults/$$case > /dev/null 2> $(FLOW_BUILD)/test/$$case.err; status=$$?; \
	  if [ $$status -ne 2 ]; then echo "test-flow: report gave $$status on $$case"; exit 1; fi; \
	  echo "test-flow: $$case rejected: $$(cat $(FLOW_BUILD)/test/$$case.err)"; \
	done
	@echo "test-flow: every bad input was rejected"
