# Receive MAC, receive bridge, stamps, MDIO and receive registers: unit tests written from the specification

RX_TEST_BUILD := $(BUILD)/rx_test
RX_TEST_VLT   := tb/unit/rx/lint.vlt
RX_TEST_RTL   := rtl/common/aoip_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/cdc_fifo.sv \
                 rtl/common/settle_counter.sv rtl/mac/crc32_byte.sv rtl/mac/mac_rx.sv rtl/mac/stamp_counter.sv \
                 rtl/mac/rx_bridge.sv rtl/mac/tx_stamp.sv rtl/mac/port_time.sv rtl/mac/mac_regs.sv rtl/host/mdio_master.sv
RX_TEST_PROBE := tb/unit/common/ready_probe.sv
RX_TESTS      := tb_mac_rx tb_rx_bridge tb_rx_stamp tb_port_time tb_mdio tb_mac_regs tb_rx_losses tb_tx_stamp_up
RX_VERILATE    = verilator --binary --timing -O2 -j 3 --timescale 1ns/1fs -Wall -Wno-fatal $(RX_TEST_VLT)

# Planted faults in the checkers and reference models, each of which must make its testbench fail
RX_TEST_BAD   := tb_mac_rx:fcs tb_mac_rx:data tb_mac_rx:lane tb_mac_rx:timing tb_mac_rx:held tb_mac_rx:dropped \
                 tb_mac_rx:lost_held \
                 tb_rx_bridge:order tb_rx_bridge:abort tb_rx_bridge:count tb_rx_bridge:reset tb_rx_bridge:stamp \
                 tb_rx_bridge:drops tb_rx_bridge:down tb_rx_bridge:window \
                 tb_rx_stamp:rx_offset tb_rx_stamp:tx_offset \
                 tb_port_time:borrow tb_port_time:latency \
                 tb_mdio:data tb_mdio:turnaround tb_mdio:mdc tb_mdio:busy \
                 tb_mac_regs:counter tb_mac_regs:reset_value tb_mac_regs:drops \
                 tb_rx_losses:reset_drops tb_rx_losses:down_drops tb_rx_losses:held tb_rx_losses:conserve \
                 tb_rx_losses:runts_once

.PHONY: test-rx test-rx-bad test-rx-wrap

$(addprefix $(RX_TEST_BUILD)/,$(RX_TESTS)): $(RX_TEST_BUILD)/%: tb/unit/rx/%.sv $(RX_TEST_RTL) $(RX_TEST_PROBE) $(RX_TEST_VLT)
	mkdir -p $(RX_TEST_BUILD)/obj-$*
	$(RX_VERILATE) --top-module $* --Mdir $(RX_TEST_BUILD)/obj-$* -o ../$* $(RX_TEST_RTL) $(RX_TEST_PROBE) $< \
	  > $(RX_TEST_BUILD)/$*.build.log 2>&1 || { cat $(RX_TEST_BUILD)/$*.build.log; exit 1; }

# A copy of cdc_fifo whose wr_up and rd_up follow the far reset at once, as the crossing did
# before its handshake was registered. tb_rx_bridge must see it in its ready consumers.
$(RX_TEST_BUILD)/planted/cdc_fifo.sv: rtl/common/cdc_fifo.sv
	mkdir -p $(@D)
	sed -e 's/^  assign wr_up    = write_alive && write_peer && write_echo;$$/  assign wr_up    = write_alive \&\& write_peer \&\& write_echo \&\& rd_rst_n;/' \
	    -e 's/^  assign rd_up    = read_alive && read_peer && read_echo;$$/  assign rd_up    = read_alive \&\& read_peer \&\& read_echo \&\& wr_rst_n;/' $< > $@
	grep -q 'write_echo && rd_rst_n;' $@ && grep -q 'read_echo && wr_rst_n;' $@

$(RX_TEST_BUILD)/planted/tb_rx_bridge: tb/unit/rx/tb_rx_bridge.sv $(RX_TEST_BUILD)/planted/cdc_fifo.sv $(RX_TEST_RTL) \
  $(RX_TEST_PROBE) $(RX_TEST_VLT)
	mkdir -p $(@D)/obj
	$(RX_VERILATE) --top-module tb_rx_bridge --Mdir $(@D)/obj -o ../tb_rx_bridge \
	  $(subst rtl/common/cdc_fifo.sv,$(RX_TEST_BUILD)/planted/cdc_fifo.sv,$(RX_TEST_RTL)) $(RX_TEST_PROBE) $< \
	  > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }

# A copy of rx_bridge whose runt, oversize and rx_er events ignore the overflow bit, so that an
# overflowed runt counts twice. tb_rx_losses must fail its runts-into-a-full-bridge sum.
$(RX_TEST_BUILD)/planted/rx_bridge.sv: rtl/mac/rx_bridge.sv
	mkdir -p $(@D)
	sed '/event_runt\|event_oversize\|event_rx_er/s/ \&\& !status_bits\[3\];$$/;/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 3

RX_PLANTED_SUM := RX_GOOD, RX_RUNTS and RX_OVERFLOW rose by

$(RX_TEST_BUILD)/planted/tb_rx_losses: tb/unit/rx/tb_rx_losses.sv $(RX_TEST_BUILD)/planted/rx_bridge.sv $(RX_TEST_RTL) \
  $(RX_TEST_PROBE) $(RX_TEST_VLT)
	mkdir -p $(@D)/obj-losses
	$(RX_VERILATE) --top-module tb_rx_losses --Mdir $(@D)/obj-losses -o ../tb_rx_losses \
	  $(subst rtl/mac/rx_bridge.sv,$(RX_TEST_BUILD)/planted/rx_bridge.sv,$(RX_TEST_RTL)) $(RX_TEST_PROBE) $< \
	  > $(@D)/build-losses.log 2>&1 || { cat $(@D)/build-losses.log; exit 1; }

# A copy of tx_stamp whose synchronizer takes wr_up itself, as release 1.0 did
$(RX_TEST_BUILD)/planted/tx_stamp.sv: rtl/mac/tx_stamp.sv
	mkdir -p $(@D)
	sed 's/\.d (write_up_flop)/.d (write_up)/' $< > $@
	grep -q '\.d (write_up),' $@

$(RX_TEST_BUILD)/planted/tb_tx_stamp_up: tb/unit/rx/tb_tx_stamp_up.sv $(RX_TEST_BUILD)/planted/tx_stamp.sv $(RX_TEST_RTL) \
  $(RX_TEST_VLT)
	mkdir -p $(@D)/obj-stamp
	$(RX_VERILATE) --top-module tb_tx_stamp_up --Mdir $(@D)/obj-stamp -o ../tb_tx_stamp_up \
	  $(subst rtl/mac/tx_stamp.sv,$(RX_TEST_BUILD)/planted/tx_stamp.sv,$(RX_TEST_RTL)) $< \
	  > $(@D)/build-stamp.log 2>&1 || { cat $(@D)/build-stamp.log; exit 1; }

test-rx: $(addprefix $(RX_TEST_BUILD)/,$(RX_TESTS))
	status=0; \
	for test in $(RX_TESTS); do \
	  $(RX_TEST_BUILD)/$$test > $(RX_TEST_BUILD)/$$test.log 2>&1; code=$$?; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(RX_TEST_BUILD)/$$test.log | sed "s/^/$$test: /"; \
	  if [ $$code -ne 0 ] || ! grep -Eq '^[0-9]+ passed, 0 failed$$' $(RX_TEST_BUILD)/$$test.log; then \
	    grep FAIL $(RX_TEST_BUILD)/$$test.log | head -n 20; echo "$$test failed"; status=1; \
	  fi; \
	done; \
	exit $$status

# A fault is caught when its run fails more checks than the run without it. The planted
# cdc_fifo copy must fail both checks of the ready probes in tb_rx_bridge.
test-rx-bad: $(addprefix $(RX_TEST_BUILD)/,$(RX_TESTS)) $(RX_TEST_BUILD)/planted/tb_rx_bridge \
  $(RX_TEST_BUILD)/planted/tb_tx_stamp_up $(RX_TEST_BUILD)/planted/tb_rx_losses
	status=0; \
	$(call planted_copy_caught,$(RX_TEST_BUILD)/planted/tb_rx_losses,$(RX_PLANTED_SUM),the rx_bridge copy that counts an overflowed runt as a runt too); \
	$(RX_TEST_BUILD)/planted/tb_tx_stamp_up > $(RX_TEST_BUILD)/planted/tb_tx_stamp_up.log 2>&1; \
	result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(RX_TEST_BUILD)/planted/tb_tx_stamp_up.log); \
	if echo "$$result" | grep -Eq ', [1-9][0-9]* failed$$'; then \
	  echo "caught tb_tx_stamp_up on the tx_stamp copy that synchronizes wr_up itself: $$result"; \
	else \
	  echo "NOT CAUGHT tb_tx_stamp_up on the tx_stamp copy that synchronizes wr_up itself: $${result:-no result line}"; \
	  status=1; \
	fi; \
	$(RX_TEST_BUILD)/planted/tb_rx_bridge > $(RX_TEST_BUILD)/planted/tb_rx_bridge.log 2>&1; code=$$?; \
	result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(RX_TEST_BUILD)/planted/tb_rx_bridge.log); \
	if [ $$code -eq 0 ] && echo "$$result" | grep -Eq ', [1-9][0-9]* failed$$' \
	   && grep -q '^FAIL .*between edges' $(RX_TEST_BUILD)/planted/tb_rx_bridge.log \
	   && grep -q '^FAIL .*at the edge and as' $(RX_TEST_BUILD)/planted/tb_rx_bridge.log; then \
	  echo "caught tb_rx_bridge on the cdc_fifo copy with asynchronous wr_up and rd_up: $$result"; \
	  grep -m1 '^FAIL .*between edges' $(RX_TEST_BUILD)/planted/tb_rx_bridge.log; \
	  grep -m1 '^FAIL .*at the edge and as' $(RX_TEST_BUILD)/planted/tb_rx_bridge.log; \
	else \
	  echo "NOT CAUGHT tb_rx_bridge on the cdc_fifo copy with asynchronous wr_up and rd_up: $${result:-no result line}"; \
	  status=1; \
	fi; \
	for pair in $(RX_TEST_BAD); do \
	  test=$${pair%%:*}; fault=$${pair##*:}; \
	  $(RX_TEST_BUILD)/$$test > $(RX_TEST_BUILD)/$$test.base.log 2>&1; \
	  base=$$(sed -nE 's/^[0-9]+ passed, ([0-9]+) failed$$/\1/p' $(RX_TEST_BUILD)/$$test.base.log); \
	  $(RX_TEST_BUILD)/$$test +inject=$$fault > $(RX_TEST_BUILD)/$$test.$$fault.log 2>&1; code=$$?; \
	  bad=$$(sed -nE 's/^[0-9]+ passed, ([0-9]+) failed$$/\1/p' $(RX_TEST_BUILD)/$$test.$$fault.log); \
	  if [ $$code -eq 0 ] && [ -n "$$base" ] && [ -n "$$bad" ] && [ "$$bad" -gt "$$base" ]; then \
	    echo "caught $$test +inject=$$fault: $$bad failed, $$base without the fault"; \
	  else \
	    echo "NOT CAUGHT $$test +inject=$$fault: $${bad:-no result} failed, $${base:-no result} without the fault"; status=1; \
	  fi; \
	done; \
	exit $$status

# The 32-bit wrap of RX_RESET_DROPS and RX_DOWN_DROPS, 286 million cycles of full load, about
# four minutes. Not in CI.
test-rx-wrap: $(RX_TEST_BUILD)/tb_mac_regs
	$(RX_TEST_BUILD)/tb_mac_regs +wrap > $(RX_TEST_BUILD)/tb_mac_regs.wrap.log 2>&1; code=$$?; \
	result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(RX_TEST_BUILD)/tb_mac_regs.wrap.log); \
	echo "tb_mac_regs +wrap: $${result:-no result line, exit code $$code}"; \
	[ $$code -eq 0 ] && echo "$$result" | grep -Eq ', 0 failed$$'
