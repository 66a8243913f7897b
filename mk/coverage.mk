# LINE COVERAGE
# Outside CI. The top-level cases run on a build of their own with line
# coverage, each writing its own data file, and the report is merged with the
# unit testbenches built the same way.
COV_BUILD    := $(BUILD)/coverage
COV_JOBS     ?= 6
COV_CASES    ?= $(wildcard tests/cases/top/short/*.args)
COV_TIMEOUT  ?= 3600
COV_BAR      ?= 90
COV_VERILATE := verilator --coverage-line

# TOP LEVEL
COV_TOP_OBJ := $(COV_BUILD)/top/obj
COV_TOP_BIN := $(COV_TOP_OBJ)/Vtb_top

$(COV_TOP_BIN): $(SIM_TB) $(wildcard tb/top/*.svh) $(RTL_SRC) $(WRAP_GENERIC) $(MODEL_DPI_SRC) $(MODEL_HDR) mk/sim.mk mk/coverage.mk
	@mkdir -p $(COV_BUILD)/top
	$(COV_VERILATE) $(SIM_FLAGS) -Mdir $(COV_TOP_OBJ) $(RTL_SRC) $(WRAP_GENERIC) $(SIM_TB) \
	  $(abspath $(MODEL_DPI_SRC)) > $(COV_BUILD)/top/build.log 2>&1 || { tail -40 $(COV_BUILD)/top/build.log; exit 1; }

.PHONY: coverage-build coverage-top coverage-units coverage
coverage-build: $(COV_TOP_BIN)

# Every case gets the file name of its data as one more plusarg.
coverage-top: $(COV_TOP_BIN)
	rm -rf $(COV_BUILD)/top/cases $(COV_BUILD)/top/data $(COV_BUILD)/top/runs
	mkdir -p $(COV_BUILD)/top/cases $(COV_BUILD)/top/data
	for case_file in $(COV_CASES); do \
	  name=$$(basename $$case_file .args); \
	  { cat $$case_file; echo "+verilator+coverage+file+$(abspath $(COV_BUILD))/top/data/$$name.dat"; } \
	    > $(COV_BUILD)/top/cases/$$name.args; \
	done
	tb/top/run_case.sh -j $(COV_JOBS) -t $(COV_TIMEOUT) $(COV_TOP_BIN) $(COV_BUILD)/top/runs \
	  $(COV_BUILD)/top/cases/*.args | tee $(COV_BUILD)/top/cases.log

# UNIT TESTBENCHES
# Each unit testbench is built by its own rule through a verilator that adds
# --coverage-line to every --binary build, so its flags stay in one place. The
# Icarus testbenches (tb_engine_reset, the audio four-state run, the wrapper
# comparison) give no coverage data.
COV_UNITS        := $(COV_BUILD)/units
COV_UNIT_TIMEOUT ?= 900
COV_UNIT_BINS     = audio/sim/Vtb_audio engine/tb/tb_packet_engine host/tb_host time/tb_timebase \
                    store/sim/Vtb_sample_store sched/queue_tb/port_queue_tb sched/unit_tb/scheduler_tb \
                    $(addprefix mac/,$(MAC_TESTS)) $(addprefix rx_test/,$(RX_TESTS)) \
                    $(addprefix switch_test/,$(SWITCH_TESTS)) gate_test/tb_egress_gate gate_test/tb_gate_classes \
                    gate_test/tb_host_frames \
                    hram_test/tb_trace_unit

# Runs as binary:plusarg,plusarg, with the plusargs of each unit's own test target
COV_UNIT_RUNS  = audio/sim/Vtb_audio engine/tb/tb_packet_engine:+verilator+seed+1 host/tb_host time/tb_timebase:+short \
                 store/sim/Vtb_sample_store sched/queue_tb/port_queue_tb sched/unit_tb/scheduler_tb \
                 $(addprefix mac/,$(MAC_TESTS)) $(addprefix rx_test/,$(RX_TESTS)) \
                 $(addprefix switch_test/,$(SWITCH_TESTS)) \
                 $(foreach run,$(GATE_TEST_RUNS),gate_test/$(word 1,$(subst :, ,$(run))):+case=$(word 2,$(subst :, ,$(run)))$(if $(word 3,$(subst :, ,$(run))),$(comma)+verilator+seed+$(word 3,$(subst :, ,$(run))))) \
                 $(foreach run,$(filter tb_trace_unit:%,$(HRAM_TEST_RUNS)),hram_test/tb_trace_unit:+case=$(word 2,$(subst :, ,$(run))),+seed=$(word 3,$(subst :, ,$(run))))
comma := ,

# The stand-in verilator adds --coverage-line to every --binary build and gives each
# build one thread, so that COV_JOBS builds run at once.
define COV_SHIM
#!/bin/bash
arguments=()
coverage=()
while [ $$# -gt 0 ]; do
  case $$1 in
    --binary) coverage=(--coverage-line); arguments+=("$$1") ;;
    -j) arguments+=(-j 1); shift ;;
    *) arguments+=("$$1") ;;
  esac
  shift
done
exec $(shell command -v verilator) "$${coverage[@]}" "$${arguments[@]}"
endef

# The shim folder is a prerequisite because make expands $(file) before the
# recipe's first line runs.
$(COV_BUILD)/shim:
	mkdir -p $@

coverage-units: | $(COV_BUILD)/shim
	$(file >$(COV_BUILD)/shim/verilator,$(COV_SHIM))
	chmod +x $(COV_BUILD)/shim/verilator
	PATH=$(abspath $(COV_BUILD))/shim:$$PATH $(MAKE) --no-print-directory -j $(COV_JOBS) BUILD=$(COV_UNITS) \
	  $(addprefix $(COV_UNITS)/,$(COV_UNIT_BINS)) > $(COV_BUILD)/units.build.log 2>&1 \
	  || { tail -40 $(COV_BUILD)/units.build.log; exit 1; }
	rm -rf $(COV_UNITS)/data $(COV_UNITS)/runs
	mkdir -p $(COV_UNITS)/data $(COV_UNITS)/runs
	for run in $(COV_UNIT_RUNS); do echo "$$run"; done | xargs -P $(COV_JOBS) -I{} bash -c \
	  'run={}; binary=$${run%%:*}; options=; [ "$$binary" != "$$run" ] && options=$${run#*:}; \
	   name=$$(echo "$$binary $$options" | tr -c "A-Za-z0-9_\n" _); \
	   timeout $(COV_UNIT_TIMEOUT) $(COV_UNITS)/$$binary $${options//,/ } \
	     +verilator+coverage+file+$(abspath $(COV_UNITS))/data/$$name.dat > $(COV_UNITS)/runs/$$name.log 2>&1; \
	   code=$$?; result=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(COV_UNITS)/runs/$$name.log | tail -1); \
	   if [ $$code -ne 0 ] || ! echo "$$result" | grep -q ", 0 failed$$"; then verdict=fail; \
	   elif [ ! -s $(COV_UNITS)/data/$$name.dat ]; then verdict=no-data; else verdict=pass; fi; \
	   echo "$$verdict $$binary $$options: $${result:-no result line}, exit $$code"' | tee $(COV_UNITS)/runs.log
	@echo "coverage-units: $$(grep -c '^pass' $(COV_UNITS)/runs.log) passed, $$(grep -c '^fail' $(COV_UNITS)/runs.log) failed," \
	  "$$(grep -c '^no-data' $(COV_UNITS)/runs.log) passed without a data file"
	@test -s $(COV_UNITS)/runs.log && ! grep -qv '^pass' $(COV_UNITS)/runs.log

# REPORT
# Fails when a case or a unit run fails or leaves no data, when the data cannot be read,
# or below the bar. The two halves run one after the other, each with COV_JOBS jobs.
# COV_RST=doc/coverage.rst also replaces the generated part of that document.
COV_RST ?=

.NOTPARALLEL: coverage
coverage: coverage-top coverage-units
	python3 tb/coverage_report.py --bar $(COV_BAR) $(if $(COV_RST),--rst $(COV_RST)) \
	  --top $(COV_BUILD)/top/data/*.dat --unit $(COV_UNITS)/data/*.dat > $(COV_BUILD)/report.rst; \
	  status=$$?; tail -n 1 $(COV_BUILD)/report.rst; exit $$status
	grep -q '^[0-9]* passed, 0 failed$$' $(COV_BUILD)/top/cases.log
	! grep -qv '^pass' $(COV_UNITS)/runs.log
