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
	@grep -E '^(LATENCY|FIGURE|RATE|BENCH)' $(SIM_DIR)/$(TEST).log

# Directed latency cases, outside the sign-off benches
#
# make latency_cases runs every case in both benches and fails when any slot is over its bound
# or a run gives no result. LATENCY_CASES=NAME runs some of them. The runs take +diagnose, so
# that a miss is measured to the end of the case rather than stopping at the first slot.

LATENCY_CASES ?= beat_latency beat_gap_latency dense_latency empty_latency sparse_latency \
  short_date_latency mixed_date_latency paced_latency paced_plain_latency paced_date_latency \
  date_run_latency quoted_date_latency split_group_latency record_burst_latency \
  marker_burst_latency random_numeric_latency quoted_numeric_latency burst_queue_latency \
  pair_latency record_pass skip_run_latency pair_order_latency pair_load_latency pair_mix_latency \
  pair_sweep_latency
LATENCY_DIR = $(BUILD)/sim/latency
LATENCY_LEVELS = csv_tile csv_engine
latency_sources = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/$(1).json)
latency_logs = $(foreach name,$(LATENCY_CASES),$(foreach level,$(LATENCY_LEVELS),$(LATENCY_DIR)/$(level)/$(name).log))

# Run one case: $(1) case, $(2) level
define latency_run
	@echo "latency_cases: $(1) in the $(2) bench"
	@poppy sim --threads $(SIM_THREADS) --top $(2)_tb $(sim_cells) $(call latency_sources,$(2)) \
	  +test=$(1) +diagnose > $(LATENCY_DIR)/$(2)/$(1).log 2>&1 \
	  || echo "SIMULATOR EXIT $$?" >> $(LATENCY_DIR)/$(2)/$(1).log

endef

.PHONY: latency_cases
latency_cases:
	@rm -rf $(LATENCY_DIR)
	@mkdir -p $(addprefix $(LATENCY_DIR)/,$(LATENCY_LEVELS))
	$(foreach name,$(LATENCY_CASES),$(foreach level,$(LATENCY_LEVELS),$(call latency_run,$(name),$(level))))
	@$(PYTHON) scripts/latency_report.py $(latency_logs)

# Directed ingress rate cases of the engine bench, outside the sign-off benches
#
# make rate_cases runs each case that asserts least ingress rates and fails when any rate is under
# its least or a run gives no result. All four also run in the engine's sign-off bench, chained
# behind other runs.

RATE_CASES ?= quoted_date_tile_rate timestamp_skip_rate channel_mix_rate block_rate
RATE_DIR = $(BUILD)/sim/rate

.PHONY: rate_cases
rate_cases:
	@rm -rf $(RATE_DIR)
	@mkdir -p $(RATE_DIR)
	$(foreach name,$(RATE_CASES),$(call rate_run,$(name)))
	@$(PYTHON) scripts/rate_report.py --cases tests/cases $(foreach name,$(RATE_CASES),$(RATE_DIR)/$(name).log)

# Run one case in the engine bench: $(1) case
define rate_run
	@echo "rate_cases: $(1) in the csv_engine bench"
	@poppy sim --threads $(SIM_THREADS) --top csv_engine_tb $(sim_cells) $(call latency_sources,csv_engine) \
	  +test=$(1) > $(RATE_DIR)/$(1).log 2>&1 || echo "SIMULATOR EXIT $$?" >> $(RATE_DIR)/$(1).log

endef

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

# Scan shift of the final netlists in mode shift
#
# make scan_shift LEVEL=csv_tile runs the routed tile, LEVEL=csv_engine the routed top with its
# eight tiles. The netlists are read from the build folder and never remade here.

SCAN_DIR = $(BUILD)/sim/scan_shift
SCAN_SEED ?= 1
SCAN_LIMIT ?= 4096
SCAN_BROKEN_CHAIN ?= 2
scan_models = $(SCAN_DIR)/cells/asap7_L.v $(SCAN_DIR)/cells/asap7_SL.v
scan_netlists_csv_tile = $(TILE_DIR)/final.v
scan_netlists_csv_engine = $(TILE_DIR)/final.v $(ENGINE_DIR)/final.v

# The kit's cell models carry the RVT suffix only, so each threshold in use gets a renamed copy.
$(SCAN_DIR)/cells/asap7_%.v: $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
	@mkdir -p $(@D)
	@test -n "$^" || { echo "scan_shift: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# Run the bench on netlists: $(1) level, $(2) netlists, $(3) log
define scan_run
rm -f $(3); flops=$$($(PYTHON) scripts/scan_flop_count.py --top $(1) $(2)) && \
poppy sim --threads $(SIM_THREADS) -nospecify --top csv_scan_shift_tb -G LEVEL='"$(1)"' --seed $(SCAN_SEED) \
  $(scan_models) $(2) tb/csv_scan_shift_tb.sv +limit=$(SCAN_LIMIT) \
  +chain_record=$(TILE_DIR)/scan_chains.txt \
  +flops=$$flops > $(3) 2>&1
endef

.PHONY: scan_shift scan_shift_case
scan_shift: $(scan_models)
	@test -n "$(scan_netlists_$(LEVEL))" || { echo "scan_shift: LEVEL must be csv_tile or csv_engine"; exit 1; }
	@for file in $(scan_netlists_$(LEVEL)) $(TILE_DIR)/scan_chains.txt; do \
	  test -f $$file || { echo "scan_shift: $$file is missing"; exit 1; }; \
	done
	@echo "scan_shift: $(LEVEL), seed $(SCAN_SEED)"
	@start=$$(date +%s); status=0; \
	$(call scan_run,$(LEVEL),$(scan_netlists_$(LEVEL)),$(SCAN_DIR)/$(LEVEL).log) || status=$$?; \
	grep -E '^(scan|SCAN)' $(SCAN_DIR)/$(LEVEL).log || tail -20 $(SCAN_DIR)/$(LEVEL).log; \
	echo "scan_shift: $$(($$(date +%s) - start)) s, log $(SCAN_DIR)/$(LEVEL).log"; \
	test $$status -eq 0 && test "$$(tail -1 $(SCAN_DIR)/$(LEVEL).log)" = "SCAN PASS"

# the check must fail on a tile netlist with one chain broken
scan_shift_case: $(scan_models)
	@for file in $(TILE_DIR)/final.v $(TILE_DIR)/scan_chains.txt; do \
	  test -f $$file || { echo "scan_shift_case: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(SCAN_DIR)/broken
	$(PYTHON) scripts/break_scan_chain.py --netlist $(TILE_DIR)/final.v --record $(TILE_DIR)/scan_chains.txt \
	  --chain $(SCAN_BROKEN_CHAIN) --out $(SCAN_DIR)/broken/final.v
	@if $(call scan_run,csv_tile,$(SCAN_DIR)/broken/final.v,$(SCAN_DIR)/broken.log); then \
	  grep -E '^(scan|SCAN)' $(SCAN_DIR)/broken.log; \
	  echo "scan_shift_case: the check passed a broken chain"; exit 1; \
	fi
	@grep -E '^(scan|SCAN)' $(SCAN_DIR)/broken.log || { tail -20 $(SCAN_DIR)/broken.log; exit 1; }
	@test "$$(tail -1 $(SCAN_DIR)/broken.log)" = "SCAN FAIL"
	@grep -Eq '^scan chain +$(SCAN_BROKEN_CHAIN): .*FAIL$$' $(SCAN_DIR)/broken.log
	@test $$(grep -Ec '^scan chain +[0-9]+: .*PASS$$' $(SCAN_DIR)/broken.log) -eq 3
	@echo "scan_shift_case: chain $(SCAN_BROKEN_CHAIN) failed and the other three passed, as they must"
