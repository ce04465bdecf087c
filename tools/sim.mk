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

# Four-state check that no control output of the engine is unknown after reset
xcheck_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/csv_engine.json)

.PHONY: xcheck xcheck_case
xcheck:
	@mkdir -p $(BUILD)/sim/xcheck
	poppy sim --threads $(SIM_THREADS) --top csv_engine_xcheck_tb $(sim_cells) $(xcheck_files) \
	  tb/csv_engine_xcheck_tb.sv > $(BUILD)/sim/xcheck/reset.log 2>&1 || { tail -20 $(BUILD)/sim/xcheck/reset.log; exit 1; }
	@grep -E '^(xcheck|XCHECK)' $(BUILD)/sim/xcheck/reset.log
	@grep -q '^XCHECK PASS' $(BUILD)/sim/xcheck/reset.log

# the check must fail when the reset is left out
xcheck_case:
	@mkdir -p $(BUILD)/sim/xcheck
	@if poppy sim --threads $(SIM_THREADS) --top csv_engine_xcheck_tb $(sim_cells) $(xcheck_files) \
	  tb/csv_engine_xcheck_tb.sv +skip_reset > $(BUILD)/sim/xcheck/no_reset.log 2>&1; then \
	  echo "xcheck_case: the check passed without a reset"; exit 1; \
	fi
	@grep -E '^XCHECK' $(BUILD)/sim/xcheck/no_reset.log
	@grep -q '^XCHECK FAIL' $(BUILD)/sim/xcheck/no_reset.log
	@echo "xcheck_case: the check failed without a reset, as it must"
