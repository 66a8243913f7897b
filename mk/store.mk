# SAMPLE STORE
STORE_BUILD   := $(BUILD)/store
STORE_RTL     := rtl/common/aoip_pkg.sv rtl/store/sample_bank.sv rtl/store/store_crossbar.sv rtl/store/sample_store.sv
STORE_GENERIC := $(STORE_RTL) rtl/wrap/generic/ram_tdp_2kx9.sv
STORE_ECP5    := $(STORE_RTL) rtl/wrap/ecp5/ram_tdp_2kx9.sv
STORE_TB      := tb/unit/store/tb_sample_store.sv
STORE_SIM     := $(STORE_BUILD)/sim/Vtb_sample_store
STORE_VLT     := tb/unit/store/lint.vlt

# Out-of-context timing: the harness adds a register on every port, so the
# request-to-ready path is timed too. store_bare is the store alone.
OOC_TOP_store        := store_timing_harness
OOC_SRC_store        := $(STORE_ECP5) tb/unit/store/store_timing_harness.sv
OOC_FREQ_store       := 67
OOC_TOP_store_bare   := sample_store
OOC_SRC_store_bare   := $(STORE_ECP5)
OOC_FREQ_store_bare  := 67
OOC_SEEDS_store_bare := 1 2

.PHONY: lint-store test-store test-store-mutants

lint-store:
	verilator --lint-only -Wall $(STORE_VLT) $(STORE_GENERIC) --top-module sample_store
	verilator --lint-only -Wall $(STORE_VLT) $(STORE_GENERIC) tb/unit/store/store_timing_harness.sv --top-module store_timing_harness
	yosys -q -p "read_slang $(STORE_GENERIC) --top sample_store; hierarchy -top sample_store; proc; check -assert"

$(STORE_SIM): $(STORE_TB) $(STORE_GENERIC)
	mkdir -p $(STORE_BUILD)/sim
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sample_store \
	  --Mdir $(STORE_BUILD)/sim -o Vtb_sample_store $(STORE_GENERIC) $(STORE_TB) > $(STORE_BUILD)/sim/build.log 2>&1 \
	  || { tail -20 $(STORE_BUILD)/sim/build.log; exit 1; }

# The two later runs corrupt the model on purpose (one response word, then
# the favoured port of write cycles) and must fail.
test-store: $(STORE_SIM)
	$(STORE_SIM) > $(STORE_BUILD)/test.log 2>&1; status=$$?; grep -v '^- ' $(STORE_BUILD)/test.log; exit $$status
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(STORE_BUILD)/test.log
	@for fault in 1 2; do \
	  $(STORE_SIM) +fault=$$fault > $(STORE_BUILD)/test_fault$$fault.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL' $(STORE_BUILD)/test_fault$$fault.log; then \
	    echo "test-store: planted fault $$fault was not detected"; exit 1; \
	  fi; \
	  echo "test-store: planted fault $$fault detected: $$(grep -m1 '^FAIL' $(STORE_BUILD)/test_fault$$fault.log)"; \
	done

# Each mutant changes one rule of the crossbar in a copy and must fail the testbench.
STORE_MUTANTS := hazard favour age latency port_swap group_index
STORE_MUTATE_hazard      := s/ \&\& !(write_pending \&\& addr\[e\] == write_addr);/;/
STORE_MUTATE_favour      := s/favoured <= favoured ^ favour_flip;/favoured <= favoured;/
STORE_MUTATE_age         := s/(distance\[7\] ||/(!distance[7] ||/
STORE_MUTATE_latency     := s/rd_rsp_valid <= data_valid;/rd_rsp_valid <= read_valid;/
STORE_MUTATE_port_swap   := s/<< {grant_bank\[e\], grant_bank_port\[e\]};/<< {grant_bank[e], !grant_bank_port[e]};/
STORE_MUTATE_group_index := s/data_select\[e\]\[2 \* GROUP_BANKS \* g + k\]/data_select[e][GROUP_BANKS * g + k]/

test-store-mutants:
	@for mutant in $(STORE_MUTANTS); do \
	  dir=$(STORE_BUILD)/mutant_$$mutant; mkdir -p $$dir; \
	  case $$mutant in \
	    hazard)  rule='$(STORE_MUTATE_hazard)';; \
	    favour)  rule='$(STORE_MUTATE_favour)';; \
	    age)     rule='$(STORE_MUTATE_age)';; \
	    latency) rule='$(STORE_MUTATE_latency)';; \
	    port_swap)   rule='$(STORE_MUTATE_port_swap)';; \
	    group_index) rule='$(STORE_MUTATE_group_index)';; \
	  esac; \
	  sed "$$rule" rtl/store/store_crossbar.sv > $$dir/store_crossbar.sv; \
	  if cmp -s rtl/store/store_crossbar.sv $$dir/store_crossbar.sv; then echo "mutant $$mutant: rule did not apply"; exit 1; fi; \
	  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sample_store --Mdir $$dir/obj \
	    -o Vtb rtl/common/aoip_pkg.sv rtl/store/sample_bank.sv $$dir/store_crossbar.sv rtl/store/sample_store.sv \
	    rtl/wrap/generic/ram_tdp_2kx9.sv $(STORE_TB) > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	  $$dir/obj/Vtb > $$dir/test.log 2>&1 && { echo "mutant $$mutant: not detected"; exit 1; }; \
	  echo "mutant $$mutant: detected, $$(grep -E '^[0-9]+ passed' $$dir/test.log)"; \
	done
