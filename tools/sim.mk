# Simulation of the benches with poppy, in four states
#
# make sim LEVEL=csv_tile TEST=workload runs one bench case outside sign-off, for example to
# look at a failing run with a waveform (SIM_WAVES=1).

LEVEL ?= csv_engine
TEST ?= basic
SIM_ARGS ?=
SIM_THREADS ?= 4
SIM_DIR := $(BUILD)/sim/$(LEVEL)

sim_design = designs/$(LEVEL).json
sim_files = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(sim_design))
sim_cells = $(sort $(wildcard tb/cells/*.v))

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	@echo "sim: $(LEVEL) +test=$(TEST) $(SIM_ARGS)"
	poppy sim --threads $(SIM_THREADS) --top $(LEVEL)_tb $(sim_cells) $(sim_files) \
	  +test=$(TEST) $(SIM_ARGS) $(if $(SIM_WAVES),-vcd $(SIM_DIR)/$(TEST).vcd) \
	  > $(SIM_DIR)/$(TEST).log 2>&1 || { tail -20 $(SIM_DIR)/$(TEST).log; exit 1; }
	@grep -E '^(LATENCY|FIGURE|BENCH)' $(SIM_DIR)/$(TEST).log
