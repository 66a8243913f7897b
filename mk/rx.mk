# Receive MAC and bridge, SFD stamps, wallclock conversion, MAC registers and MDIO: lint and out-of-context timing

RX_COMMON := rtl/common/aoip_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/cdc_fifo.sv \
             rtl/common/settle_counter.sv
RX_RTL    := rtl/mac/crc32_byte.sv rtl/mac/stamp_counter.sv rtl/mac/mac_rx.sv rtl/mac/rx_bridge.sv \
               rtl/mac/rx_path.sv rtl/mac/tx_stamp.sv rtl/mac/port_time.sv rtl/mac/mac_regs.sv rtl/host/mdio_master.sv
RX_TOPS   := stamp_counter mac_rx rx_bridge rx_path tx_stamp port_time mac_regs mdio_master

.PHONY: lint-rx ooc-rx

# LINT
lint-rx:
	@mkdir -p $(BUILD)/rx/lint
	for top in $(RX_TOPS); do \
	  verilator --lint-only -Wall rtl/lint.vlt --top-module $$top $(RX_COMMON) $(RX_RTL) || exit 1; \
	done
	for top in $(RX_TOPS); do \
	  yosys -q -l $(BUILD)/rx/lint/slang-$$top.log -p "read_slang $(RX_COMMON) $(RX_RTL) --top $$top; \
	    hierarchy -check -top $$top" || exit 1; \
	done

# OUT-OF-CONTEXT TIMING
# The port clock parts at 167 MHz, a third above 125 MHz. Out of context every clock gets the
# one figure, so the core side of rx_path and tx_stamp is timed at 167 MHz too. The core
# units at 67 MHz.
OOC_TOP_rx_path    := rx_path
OOC_SRC_rx_path    := $(RX_COMMON) rtl/mac/crc32_byte.sv rtl/mac/stamp_counter.sv rtl/mac/mac_rx.sv \
                        rtl/mac/rx_bridge.sv rtl/mac/rx_path.sv
OOC_FREQ_rx_path   := 167
OOC_CLOCK_rx_path  := clk_rx

OOC_TOP_mac_rx     := mac_rx
OOC_SRC_mac_rx     := rtl/common/aoip_pkg.sv rtl/mac/crc32_byte.sv rtl/mac/mac_rx.sv
OOC_FREQ_mac_rx    := 167
OOC_CLOCK_mac_rx   := clk_rx

OOC_TOP_tx_stamp   := tx_stamp
OOC_SRC_tx_stamp   := $(RX_COMMON) rtl/mac/stamp_counter.sv rtl/mac/tx_stamp.sv
OOC_FREQ_tx_stamp  := 167
OOC_CLOCK_tx_stamp := clk_tx

OOC_TOP_port_time  := port_time
OOC_SRC_port_time  := rtl/mac/port_time.sv
OOC_FREQ_port_time := 67

OOC_TOP_mac_regs   := mac_regs
OOC_SRC_mac_regs   := rtl/common/aoip_pkg.sv rtl/mac/mac_regs.sv
OOC_FREQ_mac_regs  := 67

OOC_TOP_mdio       := mdio_master
OOC_SRC_mdio       := rtl/common/aoip_pkg.sv rtl/common/sync_bit.sv rtl/host/mdio_master.sv
OOC_FREQ_mdio      := 67

ooc-rx: ooc-rx_path ooc-mac_rx ooc-tx_stamp ooc-port_time ooc-mac_regs ooc-mdio
