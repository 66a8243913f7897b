# NETLIST SMOKE TEST
# The synthesized netlist runs one top-level case with the scoreboard in Verilator. The flow's own
# synthesis script writes the JSON here, and the JSON is written out as Verilog. The ECP5 cells come
# from Yosys's installed models, the block RAMs from the RAM model of the wrapper tests, and the
# PLLs, clock buffers, DDR cells and delays from tb/gate.
NETLIST_DIR     := $(BUILD)/netlist
NETLIST_JSON    := $(NETLIST_DIR)/aoip.json
NETLIST_V       := $(NETLIST_DIR)/aoip_netlist.v
NETLIST_OBJ     := $(NETLIST_DIR)/obj
NETLIST_BIN     := $(NETLIST_OBJ)/Vtb_top
NETLIST_STAMP   := $(NETLIST_DIR)/synth-$(SYNTH_HASH)$(if $(wildcard $(NETLIST_JSON)),,-missing)
NETLIST_LIB     := $(shell yosys-config --datdir 2>/dev/null)
NETLIST_MODELS  := tb/unit/wrap/ecp5_ebr_model.sv tb/gate/ecp5_clock_io_models.sv tb/gate/netlist_top.sv
NETLIST_CASES   ?= tests/cases/top/short/host_frames.args
NETLIST_TIMEOUT ?= 14400
NETLIST_THREADS ?= 1
NETLIST_JOBS    ?= 4

.PHONY: netlist netlist-build netlist-smoke

netlist: $(NETLIST_V)

# Keyed by the flow's synthesis hash, as the flow's own stage is
$(NETLIST_STAMP):
	@mkdir -p $(NETLIST_DIR)
	rm -f $(NETLIST_DIR)/synth-*
	flow/synth.sh aoip_top $(NETLIST_JSON) $(RTL_SRC) $(WRAP_ECP5)
	@if grep -q 'ABC: execution of command .* failed' $(NETLIST_DIR)/aoip.log; then \
	  echo "netlist: yosys-abc failed during synthesis, see $(NETLIST_DIR)/aoip.log"; fi
	touch $(NETLIST_DIR)/synth-$(SYNTH_HASH)

# The RAM model declares only the parameters it acts on, so the others are dropped once they are
# seen at their defaults.
$(NETLIST_V): $(NETLIST_STAMP) tb/gate/netlist_ram_params.py
	python3 tb/gate/netlist_ram_params.py $(NETLIST_JSON) $(NETLIST_DIR)/aoip_ram.json
	yosys -q -l $(NETLIST_DIR)/convert.log -p "read_json $(NETLIST_DIR)/aoip_ram.json; \
	  rename aoip_top aoip_top_netlist; write_verilog -noattr $@" > /dev/null
	grep -q "End of script" $(NETLIST_DIR)/convert.log

# cells_sim.v and simcells.v are libraries, so the RAM model's DP16KD takes the place of the black
# box in cells_sim.v and only $_TBUF_ is taken from simcells.v.
netlist-build: $(NETLIST_BIN)

$(NETLIST_BIN): $(NETLIST_V) $(NETLIST_MODELS) $(wildcard tb/top/*.sv tb/top/*.svh) $(MODEL_DPI_SRC) $(MODEL_HDR)
	@test -d "$(NETLIST_LIB)/ecp5" || { echo "netlist-build: no Yosys cell library at '$(NETLIST_LIB)'"; exit 1; }
	@mkdir -p $(NETLIST_OBJ)
	verilator --binary --timing --top-module tb_top --timescale 1ps/1ps -O3 --x-assign unique --x-initial unique \
	  -Wno-fatal --threads $(NETLIST_THREADS) --build-jobs $(NETLIST_JOBS) -CFLAGS "-O2 -I$(MODEL_INC)" \
	  -DAOIP_NETLIST -Itb/top -I$(NETLIST_LIB)/ecp5 -Mdir $(NETLIST_OBJ) \
	  -v $(NETLIST_LIB)/ecp5/cells_sim.v -v $(NETLIST_LIB)/simcells.v $(NETLIST_MODELS) $(NETLIST_V) \
	  $(SIM_TB) $(MODEL_DPI_SRC) > $(NETLIST_DIR)/build.log 2>&1 || { tail -40 $(NETLIST_DIR)/build.log; exit 1; }
	@printf 'netlist-build: %s Verilator warnings in %s\n' "$$(grep -c '%Warning' $(NETLIST_DIR)/build.log)" \
	  $(NETLIST_DIR)/build.log

netlist-smoke: $(NETLIST_BIN)
	tb/top/run_case.sh -j 1 -t $(NETLIST_TIMEOUT) $(NETLIST_BIN) $(NETLIST_DIR)/cases $(NETLIST_CASES)
