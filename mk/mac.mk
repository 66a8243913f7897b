# Transmit bridge, MAC, RGMII, clocks and resets: lint, unit tests, ECP5 elaboration

MAC_BUILD   := $(BUILD)/mac
MAC_VLT     := tb/unit/mac/lint.vlt
MAC_COMMON  := rtl/common/aoip_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/cdc_fifo.sv \
               rtl/common/settle_counter.sv
MAC_RTL     := rtl/mac/crc32_byte.sv rtl/mac/tx_bridge.sv rtl/mac/mac_tx.sv rtl/mac/rgmii_tx.sv rtl/mac/rgmii_rx.sv
TOP_RTL     := rtl/top/clock_monitor.sv rtl/top/clock_reset.sv
MAC_GENERIC := $(addprefix rtl/wrap/generic/,ddr_out.sv ddr_in.sv io_delay.sv global_buffer.sv pll_core.sv pll_hram.sv)
MAC_ECP5    := $(addprefix rtl/wrap/ecp5/,ddr_out.sv ddr_in.sv io_delay.sv global_buffer.sv pll_core.sv pll_hram.sv \
                 ram_tdp_2kx9.sv ram_sdp_512x36.sv clock_gate.sv)
MAC_SOURCES := $(MAC_COMMON) $(MAC_RTL) $(TOP_RTL) $(MAC_GENERIC)
ECP5_LIB     = $(shell yosys-config --datdir)/ecp5
# The ECP5 primitives are read as library cells so that their parameters are known.
ECP5_CELLS   = -v $(ECP5_LIB)/cells_bb.v -v $(ECP5_LIB)/cells_sim.v -I $(ECP5_LIB) -Wno-duplicate-definition

MAC_TESTS   := tb_tx_bridge tb_cdc_handshake tb_mac_tx tb_wire_start tb_rgmii_rx tb_clock_monitor tb_clock_reset
MAC_VERILATE = verilator --binary --timing -O3 -j 3 --timescale 1ns/1ps -Wall -Wno-fatal $(MAC_VLT)
MAC_PROBE   := tb/unit/common/ready_probe.sv

# Injected faults, each of which must make its testbench fail
MAC_INJECT  := tb_tx_bridge:dropcount tb_tx_bridge:duplicate tb_tx_bridge:window \
               tb_cdc_handshake:order tb_cdc_handshake:latency tb_cdc_handshake:excuse tb_cdc_handshake:window \
               tb_mac_tx:txd tb_wire_start:early tb_rgmii_rx:status tb_clock_monitor:loss tb_clock_reset:order

.PHONY: test-mac test-mac-inject lint-mac elab-mac

# LINT
# Every unit with its generic bodies. The PLL models hold delays, so clock_reset is linted with --timing.
lint-mac:
	for top in cdc_fifo tx_bridge mac_tx rgmii_rx clock_monitor; do \
	  verilator --lint-only -Wall $(MAC_VLT) --top-module $$top $(MAC_SOURCES) || exit 1; \
	done
	verilator --lint-only -Wall --timing --timescale 1ns/1ps $(MAC_VLT) --top-module clock_reset $(MAC_SOURCES)
	verilator --lint-only -Wall $(MAC_VLT) --top-module tx_timing_harness $(MAC_SOURCES) tb/unit/mac/tx_timing_harness.sv

# ELABORATION
# Units with generic bodies through hierarchy and proc, then every ECP5 body through synth_ecp5.
elab-mac:
	mkdir -p $(MAC_BUILD)/elab
	for top in cdc_fifo tx_bridge mac_tx rgmii_rx clock_monitor; do \
	  yosys -q -l $(MAC_BUILD)/elab/generic-$$top.log -p "read_slang $(MAC_COMMON) $(MAC_RTL) rtl/top/clock_monitor.sv \
	    $(addprefix rtl/wrap/generic/,ddr_out.sv ddr_in.sv io_delay.sv) --top $$top; hierarchy -top $$top; proc" || exit 1; \
	done
	for top in tx_bridge mac_tx rgmii_rx clock_reset ram_tdp_2kx9 ram_sdp_512x36 clock_gate; do \
	  yosys -q -l $(MAC_BUILD)/elab/ecp5-$$top.log -p "read_slang $(ECP5_CELLS) $(MAC_COMMON) $(MAC_RTL) $(TOP_RTL) \
	    $(MAC_ECP5) --top $$top; synth_ecp5 -top $$top; \
	    tee -q -o $(MAC_BUILD)/elab/ecp5-$$top.stat stat" || exit 1; \
	done
	grep -hE '^ +[0-9]+ +(DP16KD|PDPW16KD|EHXPLLL|ODDRX1F|IDDRX1F|DELAYG|DCCA|TRELLIS_DPR16X4)$$' $(MAC_BUILD)/elab/ecp5-*.stat

# OUT-OF-CONTEXT TIMING
# The clk_tx side at 167 MHz and the core side at 67 MHz, each a third above its clock.
# tx_side joins the bridge and the MAC as the core does, so the MAC's combinational ready into
# the bridge's read pointer is timed. The RGMII output cells need pads, so the fabric stand-in
# of the HyperRAM runs takes their place, and paths into them end at flops on the same clock
# edge. tx_side is placed by HeAP like the complete chip. The static placer gave 160.88 to
# 173.34 MHz on clk_tx for the same netlist (runs/tx_side_ooc.md).
OOC_TX_RTL         := $(MAC_COMMON) rtl/mac/crc32_byte.sv rtl/mac/tx_bridge.sv rtl/mac/mac_tx.sv \
                      rtl/mac/rgmii_tx.sv rtl/hram/ooc/ddr_out.sv

OOC_TOP_tx_side    := tx_timing_harness
OOC_SRC_tx_side    := $(OOC_TX_RTL) tb/unit/mac/tx_timing_harness.sv
OOC_FREQ_tx_side   := 167
OOC_CLOCK_tx_side  := clk_tx
OOC_CLOCKS_tx_side := clk_core=67
OOC_PLACER_tx_side := heap

OOC_TOP_tx_bridge   := tx_bridge
OOC_SRC_tx_bridge   := $(MAC_COMMON) rtl/mac/tx_bridge.sv
OOC_FREQ_tx_bridge   := 167
OOC_CLOCK_tx_bridge  := clk_tx
OOC_CLOCKS_tx_bridge := clk_core=67

OOC_TOP_mac_tx     := mac_tx
OOC_SRC_mac_tx     := rtl/common/aoip_pkg.sv rtl/mac/crc32_byte.sv rtl/mac/mac_tx.sv rtl/mac/rgmii_tx.sv \
                      rtl/hram/ooc/ddr_out.sv
OOC_FREQ_mac_tx    := 167
OOC_CLOCK_mac_tx   := clk_tx

.PHONY: ooc-mac
ooc-mac: ooc-tx_side ooc-tx_bridge ooc-mac_tx

# UNIT TESTS
$(MAC_BUILD)/tb_tx_bridge: $(MAC_COMMON) rtl/mac/tx_bridge.sv $(MAC_PROBE) tb/unit/mac/tb_tx_bridge.sv
$(MAC_BUILD)/tb_cdc_handshake: rtl/common/sync_bit.sv rtl/common/settle_counter.sv rtl/common/cdc_handshake.sv \
  $(MAC_PROBE) tb/unit/common/tb_cdc_handshake.sv
$(MAC_BUILD)/tb_mac_tx: $(MAC_COMMON) $(MAC_RTL) rtl/wrap/generic/ddr_out.sv tb/unit/mac/tb_mac_tx.sv
$(MAC_BUILD)/tb_wire_start: $(MAC_COMMON) $(MAC_RTL) rtl/wrap/generic/ddr_out.sv rtl/wrap/generic/ram_sdp_512x36.sv \
  rtl/hram/trace_capture.sv tb/unit/mac/tb_wire_start.sv
$(MAC_BUILD)/tb_rgmii_rx: rtl/common/sync_bit.sv rtl/mac/rgmii_rx.sv rtl/wrap/generic/io_delay.sv rtl/wrap/generic/ddr_in.sv \
  tb/unit/mac/tb_rgmii_rx.sv
$(MAC_BUILD)/tb_clock_monitor: rtl/common/sync_bit.sv rtl/top/clock_monitor.sv tb/unit/top/tb_clock_monitor.sv
$(MAC_BUILD)/tb_clock_reset: rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/settle_counter.sv $(TOP_RTL) \
  rtl/wrap/generic/pll_core.sv rtl/wrap/generic/pll_hram.sv rtl/wrap/generic/global_buffer.sv tb/unit/top/tb_clock_reset.sv

$(addprefix $(MAC_BUILD)/,$(MAC_TESTS)): $(MAC_VLT)
	mkdir -p $(MAC_BUILD)/obj-$(@F)
	$(MAC_VERILATE) --top-module $(@F) --Mdir $(MAC_BUILD)/obj-$(@F) -o ../$(@F) $(filter %.sv,$^) \
	  > $(MAC_BUILD)/$(@F).build.log 2>&1 || { cat $(MAC_BUILD)/$(@F).build.log; exit 1; }

# PLANTED CROSSINGS
# Copies of cdc_fifo and cdc_handshake whose ready outputs follow the far reset at once, as
# before the reset handshake was registered. The ready probes of tb_tx_bridge and
# tb_cdc_handshake must report them.
$(MAC_BUILD)/planted/cdc_fifo.sv: rtl/common/cdc_fifo.sv
	mkdir -p $(@D)
	sed -e 's/^  assign wr_up    = write_alive && write_peer && write_echo;$$/  assign wr_up    = write_alive \&\& write_peer \&\& write_echo \&\& rd_rst_n;/' \
	    -e 's/^  assign rd_up    = read_alive && read_peer && read_echo;$$/  assign rd_up    = read_alive \&\& read_peer \&\& read_echo \&\& wr_rst_n;/' $< > $@
	grep -q 'write_echo && rd_rst_n;' $@ && grep -q 'read_echo && wr_rst_n;' $@

$(MAC_BUILD)/planted/cdc_handshake.sv: rtl/common/cdc_handshake.sv
	mkdir -p $(@D)
	sed -e 's/^  assign src_ready = src_alive & src_peer & src_echo;$$/  assign src_ready = src_alive \& src_peer \& src_echo \& rst_dst_n;/' \
	    -e 's/^  assign dst_ready = dst_alive & dst_peer & dst_echo;$$/  assign dst_ready = dst_alive \& dst_peer \& dst_echo \& rst_src_n;/' $< > $@
	grep -q 'src_echo & rst_dst_n;' $@ && grep -q 'dst_echo & rst_src_n;' $@

$(MAC_BUILD)/planted/tb_tx_bridge: $(filter-out rtl/common/cdc_fifo.sv,$(MAC_COMMON)) $(MAC_BUILD)/planted/cdc_fifo.sv \
  rtl/mac/tx_bridge.sv $(MAC_PROBE) tb/unit/mac/tb_tx_bridge.sv
$(MAC_BUILD)/planted/tb_cdc_handshake: rtl/common/sync_bit.sv rtl/common/settle_counter.sv \
  $(MAC_BUILD)/planted/cdc_handshake.sv $(MAC_PROBE) tb/unit/common/tb_cdc_handshake.sv

$(MAC_BUILD)/planted/tb_tx_bridge $(MAC_BUILD)/planted/tb_cdc_handshake: $(MAC_VLT)
	mkdir -p $(@D)/obj-$(@F)
	$(MAC_VERILATE) --top-module $(@F) --Mdir $(@D)/obj-$(@F) -o ../$(@F) $(filter %.sv,$^) \
	  > $(@D)/$(@F).build.log 2>&1 || { cat $(@D)/$(@F).build.log; exit 1; }

test-mac: $(addprefix $(MAC_BUILD)/,$(MAC_TESTS))
	for test in $(MAC_TESTS); do \
	  $(MAC_BUILD)/$$test > $(MAC_BUILD)/$$test.log 2>&1; status=$$?; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(MAC_BUILD)/$$test.log | sed "s/^/$$test: /"; \
	  if [ $$status -ne 0 ] || ! grep -Eq '^[0-9]+ passed, 0 failed$$' $(MAC_BUILD)/$$test.log; then \
	    grep FAIL $(MAC_BUILD)/$$test.log | head -n 20; echo "$$test failed"; exit 1; \
	  fi; \
	done

# Passes only when every testbench fails on its injected fault, and the planted crossings fail
# the ready probes
test-mac-inject: $(addprefix $(MAC_BUILD)/,$(MAC_TESTS)) $(MAC_BUILD)/planted/tb_tx_bridge $(MAC_BUILD)/planted/tb_cdc_handshake
	for test in tb_tx_bridge tb_cdc_handshake; do \
	  $(MAC_BUILD)/planted/$$test > $(MAC_BUILD)/planted/$$test.log 2>&1; status=$$?; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(MAC_BUILD)/planted/$$test.log | sed "s/^/$$test on the planted crossing: /"; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL .*between edges' $(MAC_BUILD)/planted/$$test.log \
	     || ! grep -q '^FAIL .*at the edge and as' $(MAC_BUILD)/planted/$$test.log; then \
	    echo "$$test did not catch the planted crossing"; exit 1; \
	  fi; \
	  grep -m1 '^FAIL .*between edges' $(MAC_BUILD)/planted/$$test.log; \
	  grep -m1 '^FAIL .*at the edge and as' $(MAC_BUILD)/planted/$$test.log; \
	done
	for pair in $(MAC_INJECT); do \
	  test=$${pair%%:*}; fault=$${pair##*:}; \
	  $(MAC_BUILD)/$$test +inject=$$fault > $(MAC_BUILD)/$$test.inject.log 2>&1; status=$$?; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(MAC_BUILD)/$$test.inject.log | sed "s/^/$$test +inject=$$fault: /"; \
	  if [ $$status -eq 0 ] || ! grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(MAC_BUILD)/$$test.inject.log; then \
	    echo "$$test did not catch its injected fault"; exit 1; \
	  fi; \
	done
