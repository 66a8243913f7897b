# AUDIO INPUT
AUDIO_BUILD   := $(BUILD)/audio
AUDIO_VLT     := tb/unit/audio/lint.vlt
AUDIO_RTL     := rtl/common/aoip_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/cdc_handshake.sv \
                 rtl/common/settle_counter.sv rtl/audio/tdm_lane.sv rtl/audio/tdm_frontend.sv rtl/audio/sample_writer.sv
AUDIO_GENERIC := $(AUDIO_RTL) rtl/wrap/generic/audio_clock_divider.sv
AUDIO_ECP5    := $(AUDIO_RTL) rtl/wrap/ecp5/audio_clock_divider.sv
AUDIO_TB      := tb/unit/audio/tb_audio.sv
AUDIO_SIM     := $(AUDIO_BUILD)/sim/Vtb_audio
AUDIO_TOPS    := tdm_frontend sample_writer

.PHONY: test-audio test-audio-bad xcheck-audio lint-audio synth-audio

lint-audio:
	verilator --lint-only -Wall $(AUDIO_VLT) $(AUDIO_GENERIC) --top-module tdm_frontend
	verilator --lint-only -Wall $(AUDIO_VLT) $(AUDIO_ECP5) --top-module tdm_frontend
	verilator --lint-only -Wall $(AUDIO_VLT) $(AUDIO_RTL) --top-module sample_writer
	verilator --lint-only -Wall $(AUDIO_VLT) $(AUDIO_RTL) --top-module sample_writer -GSTORE_WRITE_DELAY=2
	verilator --lint-only -Wall rtl/common/sync_bit.sv rtl/common/cdc_handshake.sv rtl/common/settle_counter.sv --top-module cdc_handshake
	for top in $(AUDIO_TOPS); do \
	  yosys -q -p "read_slang $(AUDIO_ECP5); hierarchy -top $$top; proc; check -assert" || exit 1; \
	done
	yosys -q -p "read_slang rtl/common/sync_bit.sv rtl/common/cdc_handshake.sv rtl/common/settle_counter.sv --top cdc_handshake; hierarchy -top cdc_handshake; proc; check -assert"

$(AUDIO_SIM): $(AUDIO_TB) $(AUDIO_GENERIC)
	mkdir -p $(AUDIO_BUILD)/sim
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_audio \
	  --Mdir $(AUDIO_BUILD)/sim -o Vtb_audio $(AUDIO_GENERIC) $(AUDIO_TB) > $(AUDIO_BUILD)/sim/build.log 2>&1 \
	  || { tail -20 $(AUDIO_BUILD)/sim/build.log; exit 1; }

# The second run plants one wrong sample bit in the codec model and must fail on it.
test-audio: $(AUDIO_SIM)
	$(AUDIO_SIM) > $(AUDIO_BUILD)/test.log 2>&1; status=$$?; cat $(AUDIO_BUILD)/test.log; exit $$status
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(AUDIO_BUILD)/test.log
	$(AUDIO_SIM) +inject_bit_error > $(AUDIO_BUILD)/test_bad.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL .*bank data' $(AUDIO_BUILD)/test_bad.log; then \
	    echo "test-audio: the planted bit error was not detected"; exit 1; \
	  fi; \
	  grep -m1 'FAIL .*bank data' $(AUDIO_BUILD)/test_bad.log; echo "test-audio: the planted bit error was detected"

# Faults: each file in tb/unit/audio/faults edits a copy of the file it
# names. The run must fail, and every failure printed must be a check that
# the file expects, so the count of FAIL lines must equal the failed count.
AUDIO_FAULTS := $(basename $(notdir $(wildcard tb/unit/audio/faults/*.sed)))

$(AUDIO_BUILD)/fault_%/Vtb_audio: tb/unit/audio/faults/%.sed $(AUDIO_TB) $(AUDIO_GENERIC)
	mkdir -p $(@D)
	target=$$(sed -n 's/^# file: //p' $<); copy=$(@D)/$$(basename $$target); \
	  sed -f $< $$target > $$copy; \
	  ! cmp -s $$target $$copy || { echo "$<: no line changed in $$target"; exit 1; }; \
	  sources=$$(for source in $(AUDIO_GENERIC); do if [ $$source = $$target ]; then echo $$copy; else echo $$source; fi; done); \
	  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_audio \
	    --Mdir $(@D) -o Vtb_audio $$sources $(AUDIO_TB) > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

test-audio-bad: $(foreach fault,$(AUDIO_FAULTS),$(AUDIO_BUILD)/fault_$(fault)/Vtb_audio)
	test -n "$(AUDIO_FAULTS)"
	for fault in $(AUDIO_FAULTS); do \
	  log=$(AUDIO_BUILD)/fault_$$fault.log; \
	  expect=$$(sed -n 's/^# expect: //p' tb/unit/audio/faults/$$fault.sed | paste -sd '|'); \
	  ! $(AUDIO_BUILD)/fault_$$fault/Vtb_audio > $$log 2>&1 || { echo "$$fault: tb_audio passed"; exit 1; }; \
	  failed=$$(sed -nE 's/^[0-9]+ passed, ([0-9]+) failed$$/\1/p' $$log); \
	  [ -n "$$failed" ] && [ "$$failed" -eq "$$(grep -c '^FAIL' $$log)" ] || { echo "$$fault: no summary, or more failures than printed"; exit 1; }; \
	  grep -Eq "^FAIL [0-9]+ ps: ($$expect)" $$log || { echo "$$fault: no failure of: $$expect"; exit 1; }; \
	  ! grep '^FAIL' $$log | grep -Ev "^FAIL [0-9]+ ps: ($$expect)" || { echo "$$fault: other checks failed"; exit 1; }; \
	  echo "caught $$fault: $$failed failed, all of: $$expect"; \
	done

# Four-state run in Icarus: no control output may be unknown after reset.
# The second run makes audio_present unknown and must fail.
xcheck-audio:
	mkdir -p $(AUDIO_BUILD)
	iverilog -g2012 -o $(AUDIO_BUILD)/xcheck.vvp -s tb_audio_xcheck $(AUDIO_GENERIC) tb/unit/audio/tb_audio_xcheck.sv
	vvp -n $(AUDIO_BUILD)/xcheck.vvp > $(AUDIO_BUILD)/xcheck.log 2>&1; status=$$?; cat $(AUDIO_BUILD)/xcheck.log; exit $$status
	grep -q '^1 passed, 0 failed$$' $(AUDIO_BUILD)/xcheck.log
	vvp -n $(AUDIO_BUILD)/xcheck.vvp +inject_unknown > $(AUDIO_BUILD)/xcheck_bad.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL .*unknown control output' $(AUDIO_BUILD)/xcheck_bad.log; then \
	    echo "xcheck-audio: the planted unknown input was not detected"; exit 1; \
	  fi; \
	  grep -m1 'FAIL' $(AUDIO_BUILD)/xcheck_bad.log; echo "xcheck-audio: the planted unknown input was detected"

synth-audio:
	mkdir -p $(AUDIO_BUILD)
	for top in $(AUDIO_TOPS); do \
	  TMPDIR=/tmp yosys -p "read_slang $(AUDIO_ECP5); hierarchy -top $$top; synth_ecp5 -nowidelut -top $$top; stat" \
	    > $(AUDIO_BUILD)/synth_$$top.log 2>&1 || { tail -20 $(AUDIO_BUILD)/synth_$$top.log; exit 1; }; \
	  luts=$$(awk '/=== '$$top' ===/ {found = 1} found && $$2 == "LUT4" {print $$1; exit}' $(AUDIO_BUILD)/synth_$$top.log); \
	  flops=$$(awk '/=== '$$top' ===/ {found = 1} found && $$2 == "TRELLIS_FF" {print $$1; exit}' $(AUDIO_BUILD)/synth_$$top.log); \
	  carries=$$(awk '/=== '$$top' ===/ {found = 1} found && $$2 == "CCU2C" {print $$1; exit}' $(AUDIO_BUILD)/synth_$$top.log); \
	  if [ -z "$$luts" ] || [ -z "$$flops" ]; then echo "synth-audio: no LUT4 or TRELLIS_FF count for $$top"; exit 1; fi; \
	  echo "$$top: $$luts LUT4, $${carries:-0} CCU2C, $$flops TRELLIS_FF"; \
	done
