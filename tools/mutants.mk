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

# Prove one mutant: $(1) folder, $(2) mutant, $(3) top, $(4) RTL files of the top, package first
define mutant_eq_run
	@echo "mutant_equiv: $(2) on $(3) in $(MUTANT_EQ_DIR)/$(1)"
	rm -rf $(MUTANT_EQ_DIR)/$(1)
	mkdir -p $(MUTANT_EQ_DIR)/$(1)/in
	$(PYTHON) scripts/mutant_rtl.py --mutant $(2) --out $(MUTANT_EQ_DIR)/$(1)/rtl
	gatesyn ref --top $(3) $(addprefix --lib ,$(MUTANT_EQ_LIBS)) --findings $(MUTANT_EQ_DIR)/$(1)/in/findings.txt \
	  -o $(MUTANT_EQ_DIR)/$(1)/in/ref.v $(4) > $(MUTANT_EQ_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -20 $(MUTANT_EQ_DIR)/$(1)/ref.log; exit 1; }
	gatesyn --top $(3) $(addprefix --lib ,$(MUTANT_EQ_LIBS)) --same-polarity --threads $(MUTANT_EQ_THREADS) \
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
