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
# make mutant_proofs runs one eqcheck job for each step in MUTANT_PROOF_STEPS, each on a wrapper
# from formal/ around the smallest module that holds the step, and fails unless every step is
# proved. A wrapper masks what its reader ignores, or replaces inputs that the driving module never
# gives, the same way in the reference and in the netlist, since eqcheck takes no assumptions.
#
#   tile20_order  dispatch and extractor with the tile 20 edit, order_eor compared under order_valid
#   tile20_back   the unedited back with order_eor cleared where order_valid is 0, against the back
#   tile90_back   the back with the tile 90 edit, after one reset of RESET_MIN cycles, with no issue
#                 in a reset cycle that follows another
#   engine1_lane  the lane with the engine 1 edit, every valid request of type 1 or 2
#
# make mutant_proofs_case runs two bad cases, which must be found to differ: tile20_order with the
# edit moved to p = 0 (mutant tile20_bad), and engine1_lane with its types left free.

MUTANT_PROOF_STEPS ?= tile20_order tile20_back tile90_back engine1_lane
MUTANT_PROOF_WALL_S ?= 900
MUTANT_BACK_RTL = rtl/csv_pkg.sv rtl/csv_carry_save_tree.sv rtl/csv_convert_lane.sv rtl/csv_date_unit.sv \
  rtl/csv_packer.sv rtl/csv_tile_egress.sv rtl/csv_tile_back.sv
MUTANT_ORDER_RTL = rtl/csv_pkg.sv rtl/csv_clock_gate.sv rtl/csv_dispatch.sv rtl/csv_extractor.sv formal/tile20_order.sv
MUTANT_LANE_RTL = rtl/csv_pkg.sv rtl/csv_carry_save_tree.sv rtl/csv_convert_lane.sv formal/engine1_lane.sv

.PHONY: mutant_proofs mutant_proofs_case $(addprefix mutant_proof_,$(MUTANT_PROOF_STEPS))

$(addprefix mutant_proof_,$(MUTANT_PROOF_STEPS)): MUTANT_EQ_WALL_S = $(MUTANT_PROOF_WALL_S)

mutant_proof_tile20_order:
	$(call mutant_eq_run,proof_tile20_order,tile20,tile20_order,$(MUTANT_ORDER_RTL))

mutant_proof_tile20_back:
	$(call mutant_eq_run,proof_tile20_back,,tile20_back,$(MUTANT_BACK_RTL) formal/tile20_back.sv,-G CLEAR=1,-G CLEAR=0)

mutant_proof_tile90_back:
	$(call mutant_eq_run,proof_tile90_back,tile90,tile90_back,$(MUTANT_BACK_RTL) formal/tile90_back.sv)

mutant_proof_engine1_lane:
	$(call mutant_eq_run,proof_engine1_lane,engine1_lane,engine1_lane,$(MUTANT_LANE_RTL))

# run every step, then judge them all
mutant_proofs:
	@failed=""; \
	for name in $(MUTANT_PROOF_STEPS); do \
	  $(MAKE) --no-print-directory mutant_proof_$$name || failed="$$failed $$name"; \
	  test "$$(cat $(MUTANT_EQ_DIR)/proof_$$name/verdict 2>/dev/null)" = equivalent || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant_proofs: not proved:$$failed"; exit 1; fi; \
	echo "mutant_proofs: every step proved"

# both bad cases must differ
mutant_proofs_case: MUTANT_EQ_WALL_S = $(MUTANT_PROOF_WALL_S)
mutant_proofs_case:
	$(call mutant_eq_run,case_tile20_order,tile20_bad,tile20_order,$(MUTANT_ORDER_RTL))
	$(call mutant_eq_run,case_engine1_lane,engine1_lane,engine1_lane,$(MUTANT_LANE_RTL),-G HOLD_TYPE=0,-G HOLD_TYPE=0)
	@for name in case_tile20_order case_engine1_lane; do \
	  test "$$(cat $(MUTANT_EQ_DIR)/$$name/verdict)" = "not equivalent" \
	    || { echo "mutant_proofs_case: $$name was not found to differ"; exit 1; }; \
	done
	@echo "mutant_proofs_case: both bad cases differ, as they must"
