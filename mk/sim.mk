# TOP-LEVEL SIMULATION
SIM_DIR     := $(BUILD)/sim
SIM_OBJ     := $(SIM_DIR)/obj
SIM_BIN     := $(SIM_OBJ)/Vtb_top
SIM_TB      := tb/top/aoip_dpi_pkg.sv tb/top/transit_pkg.sv tb/top/rgmii_phy_model.sv tb/top/tdm_codec_model.sv \
               tb/top/jitter_cleaner_model.sv tb/top/spi_host_model.sv tb/top/hyperram_model.sv \
               tb/top/mdio_phy_model.sv tb/top/tb_top.sv
SIM_INCLUDES := tb/top/robust_cases.svh tb/top/host_cases.svh tb/top/full_size_cases.svh tb/top/vlan_cases.svh \
                tb/top/order_cases.svh
SIM_THREADS       ?= 1
SIM_JOBS          ?= 3
SIM_SHORT_TIMEOUT ?= 1800
SIM_LONG_TIMEOUT  ?= 14400

# The probes need the timebase and the sample writer inside the core. Until
# both are instantiated the build drops them and every case fails.
SIM_PROBES   = $(if $(and $(shell grep -ls 'u_timebase' rtl/top/aoip_core.sv),$(shell grep -ls 'u_sample_writer' rtl/top/aoip_core.sv)),,-DAOIP_NO_PROBES)

SIM_FLAGS    = --binary --timing --top-module tb_top --timescale 1ps/1ps \
               -O3 --x-assign unique --x-initial unique -Wno-fatal \
               --threads $(SIM_THREADS) --build-jobs $(SIM_JOBS) \
               -CFLAGS "-O2 -I$(abspath $(MODEL_INC))" $(SIM_PROBES) -Itb/top

# The metastable variant resolves synchronizers late at random (AOIP_METASTABLE). The binary does not
# depend on the defines, so it gets an object folder of its own.
SIM_DEFINES      ?=
SIM_META_OBJ     := $(SIM_DIR)/obj_metastable
SIM_META_BIN     := $(SIM_META_OBJ)/Vtb_top
SIM_META_TIMEOUT ?= 1800

.PHONY: sim-build sim-short sim-long sim-metastable-build sim-metastable sim-bad

sim-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_TB) $(SIM_INCLUDES) $(RTL_SRC) $(WRAP_GENERIC) $(MODEL_DPI_SRC) $(MODEL_HDR) mk/sim.mk
	@test -n "$(MODEL_DPI_SRC)" || { echo "sim-build: MODEL_DPI_SRC is empty, no scoreboard to link"; exit 1; }
	@mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) $(SIM_DEFINES) -Mdir $(SIM_OBJ) $(RTL_SRC) $(WRAP_GENERIC) $(SIM_TB) \
	  $(abspath $(MODEL_DPI_SRC)) > $(SIM_DIR)/build.log 2>&1 || { tail -40 $(SIM_DIR)/build.log; exit 1; }
	@printf 'sim-build: %s Verilator warnings in %s\n' "$$(grep -c '%Warning' $(SIM_DIR)/build.log)" $(SIM_DIR)/build.log

sim-metastable-build: $(SIM_META_BIN)

$(SIM_META_BIN): $(SIM_TB) $(SIM_INCLUDES) $(RTL_SRC) $(WRAP_GENERIC) $(MODEL_DPI_SRC) $(MODEL_HDR) mk/sim.mk
	@mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) -DAOIP_METASTABLE $(SIM_DEFINES) -Mdir $(SIM_META_OBJ) $(RTL_SRC) $(WRAP_GENERIC) $(SIM_TB) \
	  $(abspath $(MODEL_DPI_SRC)) > $(SIM_DIR)/build_metastable.log 2>&1 || { tail -40 $(SIM_DIR)/build_metastable.log; exit 1; }
	@printf 'sim-metastable-build: %s Verilator warnings in %s\n' "$$(grep -c '%Warning' $(SIM_DIR)/build_metastable.log)" $(SIM_DIR)/build_metastable.log

sim-metastable: $(SIM_META_BIN)
	tb/top/run_case.sh -j $(SIM_JOBS) -t $(SIM_META_TIMEOUT) $(SIM_META_BIN) $(SIM_DIR)/metastable tests/cases/top/metastable/*.args

sim-short: $(SIM_BIN)
	tb/top/run_case.sh -j $(SIM_JOBS) -t $(SIM_SHORT_TIMEOUT) $(SIM_BIN) $(SIM_DIR)/short tests/cases/top/short/*.args

sim-long: $(SIM_BIN)
	tb/top/run_case.sh -j $(SIM_JOBS) -t $(SIM_LONG_TIMEOUT) $(SIM_BIN) $(SIM_DIR) tests/cases/top/long/*.args

# Bad inputs to the robustness cases, each of which must fail with its named message
sim-bad: $(SIM_BIN)
	tb/top/run_bad.sh -j $(SIM_JOBS) $(SIM_BIN) $(SIM_DIR)/bad tests/cases/top/bad/*.args
