# TRACE CAPTURE AND HYPERRAM
HRAM_BUILD   := $(BUILD)/hram
HRAM_COMMON  := rtl/common/aoip_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
                rtl/common/cdc_fifo.sv rtl/common/cdc_handshake.sv rtl/common/settle_counter.sv
HRAM_RTL     := rtl/hram/trace_capture.sv rtl/hram/trace_regs.sv rtl/hram/hyperram_ctrl.sv rtl/hram/trace_unit.sv
HRAM_GENERIC := $(addprefix rtl/wrap/generic/,ddr_out.sv ddr_in.sv ram_sdp_512x36.sv)
HRAM_ECP5    := $(addprefix rtl/wrap/ecp5/,ddr_out.sv ddr_in.sv ram_sdp_512x36.sv)
HRAM_TOPS    := trace_unit trace_capture trace_regs hyperram_ctrl

# Out of context: the controller at 133 MHz, a third above clk_hram, the core parts at 67 MHz.
# The controller is timed with fabric stand-ins for its I/O cells, which need pads.
OOC_TOP_hram_ctrl      := hyperram_ctrl
OOC_SRC_hram_ctrl      := rtl/hram/hyperram_ctrl.sv rtl/hram/ooc/ddr_out.sv rtl/hram/ooc/ddr_in.sv
OOC_FREQ_hram_ctrl     := 133
OOC_CLOCK_hram_ctrl    := clk_hram
OOC_TOP_trace_capture  := trace_capture
OOC_SRC_trace_capture  := rtl/common/aoip_pkg.sv rtl/hram/trace_capture.sv rtl/wrap/ecp5/ram_sdp_512x36.sv
OOC_FREQ_trace_capture := 67
OOC_TOP_trace_regs     := trace_regs
OOC_SRC_trace_regs     := rtl/hram/trace_regs.sv rtl/wrap/ecp5/ram_sdp_512x36.sv
OOC_FREQ_trace_regs    := 67

.PHONY: lint-hram ooc-hram

lint-hram:
	for top in $(HRAM_TOPS); do \
	  verilator --lint-only -Wall rtl/lint.vlt $(HRAM_COMMON) $(HRAM_RTL) $(HRAM_GENERIC) --top-module $$top || exit 1; \
	  yosys -q -p "read_slang $(HRAM_COMMON) $(HRAM_RTL) $(HRAM_GENERIC) --top $$top; hierarchy -top $$top; proc; check -assert" \
	    || exit 1; \
	done
	@mkdir -p $(HRAM_BUILD)/lint
	python3 flow/ecp5_stubs.py --out $(HRAM_BUILD)/lint/prims.sv $(HRAM_ECP5)
	yosys -q -p "read_slang $(HRAM_BUILD)/lint/prims.sv $(HRAM_COMMON) $(HRAM_RTL) $(HRAM_ECP5) --top trace_unit; \
	  hierarchy -check -top trace_unit"

ooc-hram: ooc-hram_ctrl ooc-trace_capture ooc-trace_regs
