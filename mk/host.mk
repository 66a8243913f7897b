# SPI bridge and host register file: lint, unit test, synthesis

HOST_BUILD := $(BUILD)/host
HOST_RTL   := rtl/common/aoip_pkg.sv rtl/common/sync_bit.sv rtl/host/spi_slave.sv rtl/host/host_regs.sv
HOST_TB    := tb/unit/host/tb_host.sv
HOST_VLT   := tb/unit/host/lint.vlt

.PHONY: test-host test-host-metastable lint-host synth-host

lint-host:
	verilator --lint-only -Wall $(HOST_VLT) $(HOST_RTL) --top-module spi_slave
	verilator --lint-only -Wall $(HOST_VLT) $(HOST_RTL) --top-module host_regs
	yosys -q -p "read_slang $(HOST_RTL); hierarchy -top spi_slave; proc"
	yosys -q -p "read_slang $(HOST_RTL); hierarchy -top host_regs; proc"

# Verilator 5.046 splits the long initial block across files and loses a
# fork's join variable on the way, so function splitting is turned off.
# $(call host_tb_build,folder,extra options)
host_tb_build = mkdir -p $(1) && \
  verilator --binary --timing -j 3 --output-split-cfuncs 0 -Wno-TIMESCALEMOD -Wno-ZERODLY $(2) \
    $(HOST_VLT) $(HOST_RTL) $(HOST_TB) --top-module tb_host --Mdir $(1)/obj -o ../tb_host > $(1)/build.log 2>&1 \
  || { cat $(1)/build.log; exit 1; }

$(HOST_BUILD)/tb_host: $(HOST_RTL) $(HOST_TB) $(HOST_VLT)
	$(call host_tb_build,$(HOST_BUILD),)

# The testbench ends with $finish, which writes coverage data, or with $fatal
# on a failure, so the summary is not its last line.
test-host: lint-host $(HOST_BUILD)/tb_host
	set -o pipefail; $(HOST_BUILD)/tb_host | tee $(HOST_BUILD)/test.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(HOST_BUILD)/test.log

# LATE RESOLUTION
# The same testbench with every synchronizer free to resolve one edge late, outside CI. The
# 21 ns MOSI setup and hold cases must pass with MOSI's first stage late as well.
$(HOST_BUILD)/metastable/tb_host: $(HOST_RTL) $(HOST_TB) $(HOST_VLT)
	$(call host_tb_build,$(HOST_BUILD)/metastable,-DAOIP_METASTABLE)

test-host-metastable: $(HOST_BUILD)/metastable/tb_host
	set -o pipefail; $(HOST_BUILD)/metastable/tb_host +metastable_report | tee $(HOST_BUILD)/metastable/test.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(HOST_BUILD)/metastable/test.log

synth-host:
	mkdir -p $(HOST_BUILD)
	yosys -p "read_slang $(HOST_RTL); synth_ecp5 -nowidelut -top spi_slave; tee -o $(HOST_BUILD)/spi_slave.stat stat" > $(HOST_BUILD)/synth_spi_slave.log
	yosys -p "read_slang $(HOST_RTL); synth_ecp5 -nowidelut -top host_regs; tee -o $(HOST_BUILD)/host_regs.stat stat" > $(HOST_BUILD)/synth_host_regs.log
	grep -E 'LUT4|TRELLIS_FF|CCU2C' $(HOST_BUILD)/spi_slave.stat $(HOST_BUILD)/host_regs.stat
