# LINT
LINT_TOP ?= aoip_top

.PHONY: lint lint-verilator lint-slang
lint: lint-verilator lint-slang

lint-verilator:
	verilator --lint-only -Wall --timing rtl/lint.vlt --top-module $(LINT_TOP) $(RTL_SRC) $(WRAP_GENERIC)

lint-slang:
	@mkdir -p $(BUILD)/lint
	python3 flow/ecp5_stubs.py --out $(BUILD)/lint/prims.sv $(WRAP_ECP5)
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang $(BUILD)/lint/prims.sv $(RTL_SRC) $(WRAP_ECP5) --top $(LINT_TOP); hierarchy -check -top $(LINT_TOP)"
