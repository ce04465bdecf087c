# Equivalence runs of surviving mutants
#
# make mutant_equiv copies the RTL for each mutant in MUTANT_EQ_NAMES into $(MUTANT_EQ_DIR)/NAME,
# edits the copy with scripts/mutant_rtl.py, synthesizes the edited tile with gatesyn and proves it
# against the reference of the unedited RTL with eqcheck, after MUTANT_EQ_RESET_CYCLES of reset at
# the tile's pin. Each run leaves its verdict in NAME/verdict. The target fails unless every run
# proves its mutant equal, since no answer within the budget is no proof.
#
# make mutant_equiv_case runs tile20 on csv_dispatch alone, whose outputs show the mutation, and
# passes only when eqcheck finds the difference.

MUTANT_EQ_DIR = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/mutant_equiv
MUTANT_EQ_NAMES ?= tile20 tile90 engine1
MUTANT_EQ_RESET_CYCLES ?= 7
MUTANT_EQ_WALL_S ?= 1800
MUTANT_EQ_THREADS ?= 3
MUTANT_EQ_LIBS = $(TILE_LIBS_SS)
mutant_eq_yaml_list = $(subst ' ','$(comma) ',$(foreach item,$(1),'$(item)'))
comma := ,

# Prove one pair: $(1) folder, $(2) mutant or empty for the unedited RTL, $(3) top, $(4) RTL files of
# the top, package first, $(5) and $(6) further words for the reference and for synthesis
define mutant_eq_run
	@echo "mutant_equiv: $(or $(2),unedited RTL) on $(3) in $(MUTANT_EQ_DIR)/$(1)"
	rm -rf $(MUTANT_EQ_DIR)/$(1)
	mkdir -p $(MUTANT_EQ_DIR)/$(1)/in
	$(if $(2),$(PYTHON) scripts/mutant_rtl.py --mutant $(2) --out $(MUTANT_EQ_DIR)/$(1)/rtl,cp -r rtl $(MUTANT_EQ_DIR)/$(1)/rtl)
	gatesyn ref --top $(3) $(5) $(addprefix --lib ,$(MUTANT_EQ_LIBS)) --findings $(MUTANT_EQ_DIR)/$(1)/in/findings.txt \
	  -o $(MUTANT_EQ_DIR)/$(1)/in/ref.v $(4) > $(MUTANT_EQ_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -20 $(MUTANT_EQ_DIR)/$(1)/ref.log; exit 1; }
	gatesyn --top $(3) $(6) $(addprefix --lib ,$(MUTANT_EQ_LIBS)) --same-polarity --threads $(MUTANT_EQ_THREADS) \
	  --stages $(MUTANT_EQ_DIR)/$(1)/in/stages -o $(MUTANT_EQ_DIR)/$(1)/in/net.v \
	  $(patsubst rtl/%,$(MUTANT_EQ_DIR)/$(1)/rtl/%,$(4)) > $(MUTANT_EQ_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_EQ_DIR)/$(1)/synth.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(3)'"; \
	  echo "verilog_design2_top: '$(3)'"; \
	  echo "liberty_files: [$(call mutant_eq_yaml_list,$(MUTANT_EQ_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  $(if $(filter csv_tile,$(3)),echo "constants: {scan_en: 0}";) \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: $(MUTANT_EQ_RESET_CYCLES)"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(MUTANT_EQ_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; } > $(MUTANT_EQ_DIR)/$(1)/job.yaml
	cd $(MUTANT_EQ_DIR)/$(1) && { eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > status; }
	@case $$(cat $(MUTANT_EQ_DIR)/$(1)/status) in \
	  0) echo "equivalent" ;; 1) echo "not equivalent" ;; 2) echo "undecided" ;; *) echo "no run" ;; \
	esac > $(MUTANT_EQ_DIR)/$(1)/verdict
	@grep -E 'Verdict' $(MUTANT_EQ_DIR)/$(1)/eqcheck.log | cut -c1-400 || tail -5 $(MUTANT_EQ_DIR)/$(1)/eqcheck.log
	@echo "mutant_equiv: $(1): $$(cat $(MUTANT_EQ_DIR)/$(1)/verdict)"
endef

.PHONY: mutant_equiv mutant_equiv_case $(addprefix mutant_equiv_,$(MUTANT_EQ_NAMES))

$(addprefix mutant_equiv_,$(MUTANT_EQ_NAMES)): mutant_equiv_%:
	$(call mutant_eq_run,$*,$*,csv_tile,$(TILE_RTL))

# run every mutant, then judge them all
mutant_equiv:
	@failed=""; \
	for name in $(MUTANT_EQ_NAMES); do \
	  $(MAKE) --no-print-directory mutant_equiv_$$name || failed="$$failed $$name"; \
	  test "$$(cat $(MUTANT_EQ_DIR)/$$name/verdict 2>/dev/null)" = equivalent || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant_equiv: not proved:$$failed"; exit 1; fi; \
	echo "mutant_equiv: every mutant proved equivalent"

# the same edit must show on the dispatch alone
mutant_equiv_case:
	$(call mutant_eq_run,tile20_dispatch,tile20,csv_dispatch,rtl/csv_pkg.sv rtl/csv_dispatch.sv)
	@test "$$(cat $(MUTANT_EQ_DIR)/tile20_dispatch/verdict)" = "not equivalent" \
	  || { echo "mutant_equiv_case: the dispatch alone was not found to differ"; exit 1; }
	@echo "mutant_equiv_case: the dispatch alone differs, as it must"

# Module-level proofs
#
# make mutant_proofs proves the three survivors step by step, each step on a wrapper from formal/
# around the smallest module that holds it, and fails unless every step is proved:
#
#   tile20_order   eqcheck: dispatch and extractor with the tile 20 edit equal the unedited ones,
#                  order_eor compared only where order_valid is set
#   tile20_reader  SymbiYosys: no output of the back is unknown while order_eor is unknown wherever
#                  order_valid is 0
#   tile90_reset   SymbiYosys: no output of the back is unknown while slot_valid is unknown in reset
#                  wherever tile control 90 would keep a 1, for resets of 7 cycles or more with no
#                  issue in a reset cycle that follows another; a cover shows the premise reachable
#   tile90_issue   SymbiYosys: the extractor issues nothing in a cycle that follows a reset cycle
#   engine1_lane   eqcheck: the lane with the engine 1 edit equals the unedited lane, for valid
#                  requests of type 1 or 2
#
# make mutant_proofs_case runs one bad case for each step, and passes only when every one fails.
#
# Two premises of these steps are not proved: the reset of 7 cycles or more of tile90_reset and the
# request types of engine1_lane. make mutant_premises checks both in simulation, on every run of
# the tile and engine benches.

MUTANT_PROOF_STEPS ?= tile20_order tile20_reader tile90_reset tile90_issue engine1_lane
MUTANT_PROOF_WALL_S ?= 3600
MUTANT_BACK_RTL = rtl/csv_pkg.sv rtl/csv_carry_save_tree.sv rtl/csv_convert_lane.sv rtl/csv_date_unit.sv \
  rtl/csv_packer.sv rtl/csv_tile_egress.sv rtl/csv_tile_back.sv
MUTANT_ORDER_RTL = rtl/csv_pkg.sv rtl/csv_clock_gate.sv rtl/csv_dispatch.sv rtl/csv_extractor.sv formal/tile20_order.sv
MUTANT_LANE_RTL = rtl/csv_pkg.sv rtl/csv_carry_save_tree.sv rtl/csv_convert_lane.sv formal/engine1_lane.sv
MUTANT_ISSUE_RTL = rtl/csv_pkg.sv rtl/csv_clock_gate.sv rtl/csv_extractor.sv tb/cells/ICGx1_ASAP7_75t_L.v \
  formal/extractor_reset.sv

# Prove one step in SymbiYosys: $(1) folder, $(2) mutant or empty, $(3) top, $(4) files, $(5) -G
# words, $(6) tasks, $(7) unknown for an unknown-value step, which builds its model with
# formal/known_outputs.py and is proved by abc pdr. Any other step reads the files itself and is
# proved by k-induction.
define mutant_sby_run
	@echo "mutant_proofs: $(or $(2),unedited RTL) on $(3) in $(MUTANT_EQ_DIR)/$(1)"
	rm -rf $(MUTANT_EQ_DIR)/$(1)
	mkdir -p $(MUTANT_EQ_DIR)/$(1)
	$(if $(2),$(PYTHON) scripts/mutant_rtl.py --mutant $(2) --out $(MUTANT_EQ_DIR)/$(1)/rtl,cp -r rtl $(MUTANT_EQ_DIR)/$(1)/rtl)
	$(if $(7),FORMAL_OUT=$(MUTANT_EQ_DIR)/$(1)/model.il \
	  FORMAL_SCRIPT="read_slang $(abspath $(patsubst rtl/%,$(MUTANT_EQ_DIR)/$(1)/rtl/%,$(4))) --top $(3) $(5); \
	  hierarchy -top $(3); proc; flatten; chformal -remove; memory_map; opt_clean" \
	  yosys -q -l $(MUTANT_EQ_DIR)/$(1)/model.log -y formal/known_outputs.py > /dev/null \
	  || { tail -20 $(MUTANT_EQ_DIR)/$(1)/model.log; exit 1; })
	{ echo "[tasks]"; \
	  $(foreach task,$(6),echo "$(task)";) \
	  echo "[options]"; \
	  echo "prove: mode prove"; \
	  $(if $(filter cover,$(6)),echo "cover: mode cover"; echo "cover: depth 12";) \
	  echo "[engines]"; \
	  echo "prove: $(if $(7),abc pdr,smtbmc)"; \
	  $(if $(filter cover,$(6)),echo "cover: smtbmc";) \
	  echo "[script]"; \
	  $(if $(7),echo "read_rtlil $(MUTANT_EQ_DIR)/$(1)/model.il";, \
	    echo "read_slang $(abspath $(patsubst rtl/%,$(MUTANT_EQ_DIR)/$(1)/rtl/%,$(4))) --top $(3) $(5)";) \
	  echo "prep -top $(3)"; } > $(MUTANT_EQ_DIR)/$(1)/proof.sby
	cd $(MUTANT_EQ_DIR)/$(1) && for task in $(6); do \
	  timeout $(MUTANT_PROOF_WALL_S) sby -f proof.sby $$task > $$task.log 2>&1; echo $$? > $$task.status; \
	done
	@for task in $(6); do \
	  case $$(cat $(MUTANT_EQ_DIR)/$(1)/$$task.status) in \
	    0) echo "$$task passed" ;; 2) echo "$$task failed" ;; 124) echo "$$task undecided" ;; *) echo "$$task no run" ;; \
	  esac; \
	done > $(MUTANT_EQ_DIR)/$(1)/tasks
	@if [ "$$(grep -c passed $(MUTANT_EQ_DIR)/$(1)/tasks)" = "$(words $(6))" ]; then echo proved; \
	  elif grep -q "prove failed" $(MUTANT_EQ_DIR)/$(1)/tasks; then echo failed; \
	  else echo undecided; fi > $(MUTANT_EQ_DIR)/$(1)/verdict
	@grep -h "DONE" $(MUTANT_EQ_DIR)/$(1)/*.log | cut -c1-200
	@echo "mutant_proofs: $(1): $$(cat $(MUTANT_EQ_DIR)/$(1)/verdict) ($$(paste -sd, $(MUTANT_EQ_DIR)/$(1)/tasks))"
endef

.PHONY: mutant_proofs mutant_proofs_case $(addprefix mutant_proof_,$(MUTANT_PROOF_STEPS))

mutant_proof_tile20_order: MUTANT_EQ_WALL_S = $(MUTANT_PROOF_WALL_S)
mutant_proof_tile20_order:
	$(call mutant_eq_run,proof_tile20_order,tile20,tile20_order,$(MUTANT_ORDER_RTL))

mutant_proof_tile20_reader:
	$(call mutant_sby_run,proof_tile20_reader,,tile20_reader,$(MUTANT_BACK_RTL) formal/tile20_reader.sv,,prove,unknown)

mutant_proof_tile90_reset:
	$(call mutant_sby_run,proof_tile90_reset,tile90_unknown,tile90_reset,$(MUTANT_BACK_RTL) formal/tile90_reset.sv,,prove cover,unknown)

mutant_proof_tile90_issue:
	$(call mutant_sby_run,proof_tile90_issue,,extractor_reset,$(MUTANT_ISSUE_RTL),,prove)

mutant_proof_engine1_lane: MUTANT_EQ_WALL_S = $(MUTANT_PROOF_WALL_S)
mutant_proof_engine1_lane:
	$(call mutant_eq_run,proof_engine1_lane,engine1_lane,engine1_lane,$(MUTANT_LANE_RTL))

# run every step, then judge them all
mutant_proofs:
	@failed=""; \
	for name in $(MUTANT_PROOF_STEPS); do \
	  $(MAKE) --no-print-directory mutant_proof_$$name || failed="$$failed $$name"; \
	  case "$$(cat $(MUTANT_EQ_DIR)/proof_$$name/verdict 2>/dev/null)" in \
	    equivalent|proved) ;; *) failed="$$failed $$name" ;; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant_proofs: not proved:$$failed"; exit 1; fi; \
	echo "mutant_proofs: every step proved"; \
	echo "mutant_proofs: the reset length of tile90_reset and the types of engine1_lane are premises, checked by make mutant_premises"

# every bad case must fail
mutant_proofs_case: MUTANT_EQ_WALL_S = $(MUTANT_PROOF_WALL_S)
mutant_proofs_case:
	$(call mutant_eq_run,case_tile20_order,tile20_bad,tile20_order,$(MUTANT_ORDER_RTL))
	$(call mutant_sby_run,case_tile20_reader,,tile20_reader,$(MUTANT_BACK_RTL) formal/tile20_reader.sv,-G UNKNOWN_ALL=1,prove,unknown)
	$(call mutant_sby_run,case_tile90_reset,tile90_unknown,tile90_reset,$(MUTANT_BACK_RTL) formal/tile90_reset.sv,-G HOLD_ISSUE=0,prove,unknown)
	$(call mutant_sby_run,case_tile90_issue,,extractor_reset,$(MUTANT_ISSUE_RTL),-G FIRST_CYCLE=1,prove)
	$(call mutant_eq_run,case_engine1_lane,engine1_lane,engine1_lane,$(MUTANT_LANE_RTL),-G HOLD_TYPE=0,-G HOLD_TYPE=0)
	@for name in case_tile20_order case_tile20_reader case_tile90_reset case_tile90_issue case_engine1_lane; do \
	  case "$$(cat $(MUTANT_EQ_DIR)/$$name/verdict)" in \
	    "not equivalent"|failed) ;; *) echo "mutant_proofs_case: $$name was not found to fail"; exit 1 ;; \
	  esac; \
	done
	@echo "mutant_proofs_case: every bad case fails, as it must"

# Premises of the proofs, checked in simulation
#
# make mutant_premises builds the tile bench and the engine bench each with formal/premise_checks.sv,
# whose checkers are bound into every csv_convert_lane (a valid request has type 1 or 2) and every
# csv_tile_back (every reset lasts PREMISE_MIN_RESET_CYCLES or more), and runs every run that the
# level's sign-off design lists for its bench. A run fails on BENCH FAIL, on an error of the
# checker, on a simulator exit other than 0, or when it prints no premise count or does not end with
# BENCH PASS. This is a check by simulation on the benches' runs, not a proof.
#
# make mutant_premises_case builds the checker with its types narrowed to integer only and with its
# least reset raised to 9 cycles, one cycle over the benches' pulses, and passes only when the
# checker fails every one of these runs while the bench itself passes.

PREMISE_DIR = $(BUILD)/sim/premises
PREMISE_LEVELS = csv_tile csv_engine
PREMISE_THREADS ?= 3
PREMISE_RUNS ?= 12
premise_runs = $(PYTHON) -c 'import json, sys, tomllib; \
  design = tomllib.load(open(sys.argv[1], "rb"))["design"]; \
  print("\n".join(json.load(open(design))["bench"]["plusargs"]))' signoff/$(1).toml
premise_sim = poppy sim --threads $(PREMISE_THREADS) --top $(1)_tb $(sim_cells) $(call latency_sources,$(1)) \
  $(2) formal/premise_checks.sv

# Run one bench with the checker and judge each run: $(1) level, $(2) folder, $(3) defines
# The checker's count is printed from a final block, so it may follow BENCH PASS; the last line
# is judged without it.
define premise_level
	@rm -rf $(2)/$(1)
	@mkdir -p $(2)/$(1)
	@$(call premise_runs,$(1)) > $(2)/$(1)/runs
	@test "$$(wc -l < $(2)/$(1)/runs)" -eq $(PREMISE_RUNS) \
	  || { echo "mutant_premises: $(1) lists $$(wc -l < $(2)/$(1)/runs) runs, not $(PREMISE_RUNS)"; exit 1; }
	@count=0; failed=0; \
	while read -r args; do \
	  count=$$((count + 1)); \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(2)/$(1)/$$name.log; \
	  $(call premise_sim,$(1),$(3)) $$args < /dev/null > $$log 2>&1; status=$$?; \
	  verdict=pass; \
	  test $$status -eq 0 || verdict="simulator exit $$status"; \
	  grep -q '^premise: [0-9]' $$log || verdict="no premise count"; \
	  grep -Eq '^premise: (0 lane requests|.* 0 resets)' $$log && verdict="nothing checked"; \
	  test "$$(grep -v '^premise: [0-9]' $$log | tail -1)" = "BENCH PASS" || verdict="no BENCH PASS at the end"; \
	  grep -q 'premise failed' $$log && verdict="premise error"; \
	  grep -q '^BENCH FAIL' $$log && verdict="BENCH FAIL"; \
	  test "$$verdict" = pass || failed=$$((failed + 1)); \
	  echo "mutant_premises: $(1) $$count/$(PREMISE_RUNS) $$name: $$verdict"; \
	  grep -h '^premise: [0-9]' $$log | sed 's/^/  /'; \
	  grep -h 'premise failed' $$log | head -2 | sed 's/^/  /'; \
	  echo "$$name $$verdict" >> $(2)/$(1)/verdicts; \
	done < $(2)/$(1)/runs; \
	echo "mutant_premises: $(1): $$((count - failed)) of $$count runs passed"

endef

.PHONY: mutant_premises mutant_premises_case

mutant_premises:
	$(foreach level,$(PREMISE_LEVELS),$(call premise_level,$(level),$(PREMISE_DIR)))
	@failed=""; \
	for level in $(PREMISE_LEVELS); do \
	  test "$$(grep -c ' pass$$' $(PREMISE_DIR)/$$level/verdicts)" = $(PREMISE_RUNS) || failed="$$failed $$level"; \
	done; \
	test -z "$$failed" || { echo "mutant_premises: runs failed in$$failed"; exit 1; }
	@echo "mutant_premises: every run of both benches passed with the checker bound"

# Run one bad case and require the checker's failure: $(1) level, $(2) run, $(3) defines, $(4) name
define premise_case
	@mkdir -p $(PREMISE_DIR)/case
	@echo "mutant_premises_case: $(1) +test=$(2) with $(3)"
	@$(call premise_sim,$(1),$(3)) +test=$(2) < /dev/null > $(PREMISE_DIR)/case/$(4).log 2>&1; status=$$?; \
	grep -h '^premise' $(PREMISE_DIR)/case/$(4).log | head -3 | sed 's/^/  /'; \
	grep -h 'premise failed' $(PREMISE_DIR)/case/$(4).log | head -2 | sed 's/^/  /'; \
	test $$status -ne 0 && grep -q 'premise failed' $(PREMISE_DIR)/case/$(4).log \
	  && ! grep -q '^BENCH FAIL' $(PREMISE_DIR)/case/$(4).log \
	  || { echo "mutant_premises_case: $(4) did not fail on the checker (exit $$status)"; exit 1; }
	@echo "mutant_premises_case: $(4) failed on the checker, as it must"

endef

mutant_premises_case:
	@rm -rf $(PREMISE_DIR)/case
	$(call premise_case,csv_tile,basic,-D PREMISE_INTEGER_ONLY,tile_integer_only)
	$(call premise_case,csv_tile,reset,-D PREMISE_MIN_RESET_CYCLES=9,tile_reset_9)
	$(call premise_case,csv_engine,basic,-D PREMISE_INTEGER_ONLY,engine_integer_only)
	$(call premise_case,csv_engine,reset,-D PREMISE_MIN_RESET_CYCLES=9,engine_reset_9)
	@echo "mutant_premises_case: every bad case fails on the checker, as it must"
