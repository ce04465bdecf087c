# Functional ECO of release 1.2: the patched RTL into both routed levels
#
# The patches in eco/ are applied to a copy of rtl/, tb/, tests/ and designs/ under $(ECO_SRC).
# Each level's patched RTL is synthesized with the release's settings (gatesyn), its registers and
# clock gates take the release netlist's names, eqcheck lists the endpoints whose next state
# differs, scripts/eco_cones.py copies their new cones into the release's routed netlist (each net
# that a SAT check proves equal to a release net is taken from the release), eqcheck proves the
# patched release netlist equal to the new one, and laypnr runs flow/eco/functional.tcl on the
# release's final database. The tile is done first, and the top takes the ECO'd tile's views.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TILE_DIR := $(ECO_DIR)/$(TILE)
ECO_ENGINE_DIR := $(ECO_DIR)/$(ENGINE)
ECO_VIEW_DIR := $(ECO_ENGINE_DIR)/tile_views
ECO_THREADS ?= 8
ECO_EQCHECK_WALL_S ?= 1800
ECO_LIBERTY := $(addprefix --liberty ,$(ENGINE_LIBS_SS))
ECO_CELL_LEFS := $(addprefix --lef ,$(TILE_CELL_LEFS))

.PHONY: eco eco_sources eco_tile eco_engine eco_force
eco_force:
eco: eco_tile eco_engine
eco_sources: $(ECO_SRC)/applied
eco_tile: $(ECO_TILE_DIR)/final.gds
eco_engine: $(ECO_ENGINE_DIR)/final.gds

# Patched sources
# The copy holds the whole project, so that its own make runs the RTL-level checks on the patched
# RTL in a build folder of its own.
ECO_COPIED := $(filter-out build,$(wildcard *))
ECO_HASHED := rtl tb tests designs model tools Makefile
$(ECO_SRC).inputs: eco_force
	$(call tile_hash,$(ECO_PATCHES) $(shell git ls-files $(ECO_HASHED) 2>/dev/null || find $(ECO_HASHED) -type f | sort),$(ECO_COPIED))

# The copy is made beside the old one and takes its place at once, since a sign-off run may be
# reading the old one.
$(ECO_SRC)/applied: $(ECO_SRC).inputs
	rm -rf $(ECO_SRC).next
	mkdir -p $(ECO_SRC).next
	cp -r $(ECO_COPIED) $(ECO_SRC).next/
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  (cd $(ECO_SRC).next && git apply --whitespace=nowarn $(CURDIR)/$$patch) || exit 1; \
	done
	@echo "eco: regenerating the bench cases of the patched copy"
	cd $(ECO_SRC).next && $(PYTHON) tests/cases/generate.py > /dev/null
	rm -rf $(ECO_SRC).old
	if [ -d $(ECO_SRC) ]; then mv $(ECO_SRC) $(ECO_SRC).old; fi
	mv $(ECO_SRC).next $(ECO_SRC)
	rm -rf $(ECO_SRC).old
	for level in $(TILE) $(ENGINE); do \
	  python3 scripts/eco_design.py --design $(ECO_SRC)/designs/$$level.json --prefix $(ECO_SRC) \
	    --output $(ECO_DIR)/designs/$$level.json || exit 1; \
	done
	touch $@

# The level's RTL list from the patched design description, under the copy
eco_rtl = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

# Synthesis of the patched RTL with the release's settings
$(ECO_TILE_DIR)/synth.inputs: eco_force $(ECO_SRC)/applied
	$(call tile_hash,$(call eco_rtl,$(TILE)) $(TILE_SDC_FUNC) tools/synth.tcl $(TILE_LIBS_SS),$(TILE_DONT_USE) $(TILE_CLOCK_GATE) $(TILE_LEAK_PRICE) $(TILE_SYNTH_MARGIN) $(TILE_THREADS))

$(ECO_TILE_DIR)/synth.v: $(ECO_TILE_DIR)/synth.inputs
	rm -rf $(ECO_TILE_DIR)/stages
	gatesyn tools/synth.tcl -top $(TILE) -files '$(call eco_rtl,$(TILE))' -libs '$(TILE_LIBS_SS)' \
	  -sdc $(TILE_SDC_FUNC) -out $(ECO_TILE_DIR) -dont_use '$(TILE_DONT_USE)' \
	  -clock_gate $(TILE_CLOCK_GATE) -leak_price $(TILE_LEAK_PRICE) -margin $(TILE_SYNTH_MARGIN) -threads $(TILE_THREADS) \
	  -parameters '' > $(ECO_TILE_DIR)/synth.log 2>&1 || { tail -20 $(ECO_TILE_DIR)/synth.log; exit 1; }
	@grep '^synth:' $(ECO_TILE_DIR)/synth.log

# The margin lengthens register paths in synthesis, as the tile's does, since the new cones keep
# the depth that synthesis gives them
ECO_ENGINE_SYNTH_MARGIN ?= 0
$(ECO_ENGINE_DIR)/synth.inputs: eco_force $(ECO_SRC)/applied
	$(call tile_hash,$(call eco_rtl,$(ENGINE)) $(ENGINE_SDC_FUNC) tools/synth.tcl $(ENGINE_LIBS_SS) $(ENGINE_TILE_LIB_SS),$(ENGINE_DONT_USE) $(ENGINE_CLOCK_GATE) $(ENGINE_LEAK_PRICE) $(ENGINE_THREADS) $(ECO_ENGINE_SYNTH_MARGIN))

$(ECO_ENGINE_DIR)/synth.v: $(ECO_ENGINE_DIR)/synth.inputs
	rm -rf $(ECO_ENGINE_DIR)/stages
	gatesyn tools/synth.tcl -top $(ENGINE) -files '$(call eco_rtl,$(ENGINE))' \
	  -libs '$(ENGINE_LIBS_SS) $(ENGINE_TILE_LIB_SS)' -blackbox $(TILE) \
	  -sdc $(ENGINE_SDC_FUNC) -out $(ECO_ENGINE_DIR) -dont_use '$(ENGINE_DONT_USE)' \
	  -clock_gate $(ENGINE_CLOCK_GATE) -leak_price $(ENGINE_LEAK_PRICE) -margin $(ECO_ENGINE_SYNTH_MARGIN) \
	  -threads $(ENGINE_THREADS) > $(ECO_ENGINE_DIR)/synth.log 2>&1 || { tail -20 $(ECO_ENGINE_DIR)/synth.log; exit 1; }
	@grep '^synth:' $(ECO_ENGINE_DIR)/synth.log

# Netlist patch of one level: $(1) level, $(2) release folder, $(3) ECO folder, $(4) extra LEF, $(5) extra Liberty
# The equivalence jobs run in the real folder with their inputs one folder below.
define eco_patch_rules
$(3)/aligned.v: $(3)/synth.v $(2)/synth.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --top $(1) --old $(2)/synth.v --new $(3)/synth.v \
	  --lef $(TILE_TECH_LEF) $(ECO_CELL_LEFS) $(4) --aligned $$@

$(3)/points.txt: $(3)/aligned.v
	rm -rf $(3)/differ
	mkdir -p $(3)/differ/in
	cp $(2)/synth.v $(3)/differ/in/release.v
	cp $(3)/aligned.v $(3)/differ/in/patched_rtl.v
	$$(call eco_job,$(3)/differ,release.v,patched_rtl.v,$(1),$(5))
	cd $$(realpath $(3))/differ && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$$$?; \
	  if [ $$$$status = 0 ]; then echo "eco: the patched RTL of $(1) equals the release"; exit 1; fi; \
	  if [ $$$$status != 1 ]; then tail -5 eqcheck.log; echo "eco: eqcheck gave no answer ($$$$status)"; exit 1; fi
	sed -n 's/.*Found difference for PO: \(.*\) (index [0-9]*)$$$$/\1/p' $(3)/differ/eqcheck.log > $$@
	@test -s $$@ || { echo "eco: eqcheck found differences but listed none"; exit 1; }
	@echo "eco: $(1): $$$$(wc -l < $$@) endpoints differ"

$(3)/patch.tcl: $(3)/points.txt $(2)/final.v scripts/eco_cones.py
	cp $(3)/points.txt $(3)/points_all.txt
	rm -rf $(3)/proof
	mkdir -p $(3)/proof/in
	cp $(3)/aligned.v $(3)/proof/in/patched_rtl.v
	$$(call eco_job,$(3)/proof,patched_rtl.v,patched_release.v,$(1),$(5))
	@# eqcheck lists differing points in no fixed number, so each round adds those that the proof
	@# of the round before still finds, until the patched release netlist equals the new one
	for round in 1 2 3 4; do \
	  rm -rf $(3)/sat; mkdir -p $(3)/sat; \
	  python3 scripts/eco_cones.py --top $(1) --old $(2)/synth.v --new $(3)/aligned.v --routed $(2)/final.v \
	    --lef $(TILE_TECH_LEF) $(ECO_CELL_LEFS) $(4) $(ECO_LIBERTY) --points $(3)/points_all.txt --work $(3)/sat \
	    --patch $(3)/patch.next --report $(3)/patch.rpt --patched $(3)/proof/in/patched_release.v || exit 1; \
	  (cd $$(realpath $(3))/proof && eqcheck --config job.yaml > eqcheck.log 2>&1); status=$$$$?; \
	  if [ $$$$status = 0 ]; then break; fi; \
	  if [ $$$$status != 1 ]; then tail -5 $(3)/proof/eqcheck.log; echo "eco: eqcheck gave no answer ($$$$status)"; exit 1; fi; \
	  sed -n 's/.*Found difference for PO: \(.*\) (index [0-9]*)$$$$/\1/p' $(3)/proof/eqcheck.log >> $(3)/points_all.txt; \
	  echo "eco: $(1): round $$$$round left $$$$(grep -c 'Found difference for PO' $(3)/proof/eqcheck.log) points, added"; \
	  if [ $$$$round = 4 ]; then echo "eco: the patched release netlist of $(1) still differs after 4 rounds"; exit 1; fi; \
	done
	@tail -1 $(3)/proof/eqcheck.log | sed 's/.*Verdict: /eco: $(1) patch: /'
	cp $(3)/proof/in/patched_release.v $(3)/patched.v
	mv $(3)/patch.next $$@
endef

# Job file of a paired comparison: $(1) folder, $(2) golden, $(3) candidate, $(4) top, $(5) extra Liberty
# The jobs judge the next state of each register. Pulses on clocks and resets are left to timing,
# since the routed netlist's buffered reset tree reads to the checker as a possible pulse.
define eco_job
	{ echo "input_paths: ['in/$(2)', 'in/$(3)']"; \
	  echo "verilog_design1_top: '$(4)'"; \
	  echo "verilog_design2_top: '$(4)'"; \
	  echo "liberty_files: [$(call tile_yaml_list,$(ENGINE_LIBS_SS) $(5))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0$(if $(5),$(tile_comma) test_mode: 0)}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(ECO_THREADS)"; \
	  echo "budget_wall_s: $(ECO_EQCHECK_WALL_S)"; \
	  echo "max_reported_differences: 100000"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml
endef

$(eval $(call eco_patch_rules,$(TILE),$(TILE_DIR),$(ECO_TILE_DIR),,))
$(eval $(call eco_patch_rules,$(ENGINE),$(ENGINE_DIR),$(ECO_ENGINE_DIR),--lef $(ENGINE_TILE_LEF),$(abspath $(ENGINE_TILE_LIB_SS))))

# Tile layout: the cones go into the release's final tile, which is repaired, routed and filled
# The repair keeps 10 ps of setup in hand and pads hold to 2 ps, since every end that the release
# left between 2 and 5 ps would otherwise take a buffer.
ECO_TILE_SETUP_MARGIN ?= 10
ECO_TILE_HOLD_MARGIN ?= 2
$(ECO_TILE_DIR)/routed.inputs: eco_force $(ECO_TILE_DIR)/patch.tcl
	$(call tile_hash,$(TILE_DIR)/final.odb $(ECO_TILE_DIR)/patch.tcl $(TILE_SDC_FUNC) flow/eco/functional.tcl,$(TILE_LIBS_FF) $(TILE_LAYOUT_DONT_USE) $(ECO_TILE_SETUP_MARGIN) $(ECO_TILE_HOLD_MARGIN) $(TILE_ROUTE_THREADS))

$(ECO_TILE_DIR)/routed.odb: $(ECO_TILE_DIR)/routed.inputs
	$(tile_layout_env) $(tile_corner_env) RESULTS_DIR=$(ECO_TILE_DIR) START_DATABASE=$(TILE_DIR)/final.odb \
	  ECO_PATCH=$(ECO_TILE_DIR)/patch.tcl ROUTE_SIGNAL_LAYERS=M2-M6 ROUTE_CLOCK_LAYERS=M4-M6 ECO_REPAIR=1 \
	  SETUP_SLACK_MARGIN=$(ECO_TILE_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_TILE_HOLD_MARGIN) \
	  laypnr -threads $(TILE_ROUTE_THREADS) -no_splash -exit -log $(ECO_TILE_DIR)/eco.log flow/eco/functional.tcl \
	  > /dev/null || { tail -20 $(ECO_TILE_DIR)/eco.log; exit 1; }
	@grep '^eco:' $(ECO_TILE_DIR)/eco.log

$(ECO_TILE_DIR)/final.odb: $(ECO_TILE_DIR)/routed.odb flow/tile/finish.tcl
	$(tile_layout_env) $(tile_corner_env) RESULTS_DIR=$(ECO_TILE_DIR) FILL_CELLS='$(TILE_FILL_CELLS)' \
	  $(TILE_LAYPNR) -log $(ECO_TILE_DIR)/finish.log flow/tile/finish.tcl > /dev/null \
	  || { tail -20 $(ECO_TILE_DIR)/finish.log; exit 1; }
	@grep -E '^(finish:|worst slack|tns)' $(ECO_TILE_DIR)/finish.log
	cp $(TILE_DIR)/scan_chains.txt $(TILE_DIR)/power_straps.txt $(TILE_DIR)/abstract.sdc $(ECO_TILE_DIR)/
	cp $(TILE_DIR)/$(TILE).lef $(ECO_TILE_DIR)/$(TILE).lef

$(ECO_TILE_DIR)/final.def $(ECO_TILE_DIR)/final.v: $(ECO_TILE_DIR)/final.odb

$(ECO_TILE_DIR)/final.gds: $(ECO_TILE_DIR)/final.odb
	$(PYTHON_EXE) flow/tile/merge_gds.py --def $(ECO_TILE_DIR)/final.def --lefs '$(TILE_TECH_LEF) $(TILE_CELL_LEFS)' \
	  --cells '$(TILE_GDS_CELLS)' --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(TILE) --out $@ \
	  > $(ECO_TILE_DIR)/merge_gds.log 2>&1 || { tail -20 $(ECO_TILE_DIR)/merge_gds.log; exit 1; }
	@grep '^gds:' $(ECO_TILE_DIR)/merge_gds.log

# Views of the ECO'd tile, one corner a session
$(ECO_VIEW_DIR)/csv_tile_%.lib: $(ECO_TILE_DIR)/final.odb
	@mkdir -p $(@D)
	$(tile_layout_env) LIB_FILES='$(TILE_LIBS_$(call tile_upper,$*))' SDC_FILE=$(TILE_DIR)/abstract.sdc \
	  TILE_DATABASE=$(ECO_TILE_DIR)/final.odb VIEW_DIR=$(ECO_VIEW_DIR) VIEW_CORNER=$* \
	  $(ENGINE_LAYPNR) -log $(ECO_VIEW_DIR)/views_$*.log flow/engine/tile_views.tcl > /dev/null \
	  || { tail -20 $(ECO_VIEW_DIR)/views_$*.log; exit 1; }

# Top layout: the cones go into the release's final top, which is routed, then repaired by the
# release's timing ECO stage on the ECO'd tile's views, and filled
ECO_ENGINE_VIEWS := $(foreach corner,ss tt ff,$(ECO_VIEW_DIR)/csv_tile_$(corner).lib)
eco_engine_env = $(engine_layout_env) RESULTS_DIR=$(ECO_ENGINE_DIR) \
  LIB_FILES='$(ENGINE_LIBS_SS) $(ECO_VIEW_DIR)/csv_tile_ss.lib' \
  FAST_LIB_FILES='$(ENGINE_LIBS_FF) $(ECO_VIEW_DIR)/csv_tile_ff.lib' \
  SETUP_SLACK_MARGIN='$(ENGINE_SETUP_MARGIN)' HOLD_SLACK_MARGIN='$(ENGINE_HOLD_MARGIN)'

# The new cones come from synthesis, which reads the space and work paths some 320 ps short on
# ideal wires, as it read the release's. Layout repair closed them in the release; here up to three
# rounds of repair on the routed wires rebuild and size them before the release's timing ECO.
ECO_ENGINE_SETUP_MARGIN ?= 10
ECO_ENGINE_HOLD_MARGIN ?= 5
$(ECO_ENGINE_DIR)/routed.inputs: eco_force $(ECO_ENGINE_DIR)/patch.tcl $(ECO_ENGINE_VIEWS)
	$(call tile_hash,$(ENGINE_DIR)/final.odb $(ECO_ENGINE_DIR)/patch.tcl $(ECO_ENGINE_VIEWS) $(ENGINE_SDC_FUNC) flow/eco/functional.tcl,$(ENGINE_LIBS_FF) $(ENGINE_DONT_USE) $(ENGINE_ROUTE_THREADS) $(ECO_ENGINE_SETUP_MARGIN) $(ECO_ENGINE_HOLD_MARGIN))

$(ECO_ENGINE_DIR)/routed.odb: $(ECO_ENGINE_DIR)/routed.inputs
	$(eco_engine_env) START_DATABASE=$(ENGINE_DIR)/final.odb ECO_PATCH=$(ECO_ENGINE_DIR)/patch.tcl \
	  ROUTE_SIGNAL_LAYERS=M2-M7 ROUTE_CLOCK_LAYERS=M5-M7 ECO_REPAIR=1 \
	  SETUP_SLACK_MARGIN=$(ECO_ENGINE_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_ENGINE_HOLD_MARGIN) \
	  laypnr -threads $(ENGINE_ROUTE_THREADS) -no_splash -exit -log $(ECO_ENGINE_DIR)/functional.log flow/eco/functional.tcl \
	  > /dev/null || { tail -20 $(ECO_ENGINE_DIR)/functional.log; exit 1; }
	@grep '^eco:' $(ECO_ENGINE_DIR)/functional.log

$(ECO_ENGINE_DIR)/eco.odb: $(ECO_ENGINE_DIR)/routed.odb flow/engine/eco.tcl $(ENGINE_SDC_SHIFT)
	rm -f $(ECO_ENGINE_DIR)/eco.odb $(ECO_ENGINE_DIR)/eco_drc.rpt
	$(eco_engine_env) SHIFT_SDC_FILE=$(ENGINE_SDC_SHIFT) \
	  TYPICAL_LIB_FILES='$(ENGINE_LIBS_TT) $(ECO_VIEW_DIR)/csv_tile_tt.lib' \
	  SETUP_SLACK_MARGIN='$(ENGINE_ECO_SETUP_MARGIN)' HOLD_SLACK_MARGIN='$(ENGINE_ECO_HOLD_MARGIN)' \
	  CLOCK_SLEW_AIM='$(ENGINE_ECO_CLOCK_SLEW)' \
	  laypnr -threads $(ENGINE_ROUTE_THREADS) -no_splash -exit -log $(ECO_ENGINE_DIR)/eco.log flow/engine/eco.tcl \
	  > /dev/null || { tail -20 $(ECO_ENGINE_DIR)/eco.log; exit 1; }
	@grep -E '^eco:' $(ECO_ENGINE_DIR)/eco.log

$(ECO_ENGINE_DIR)/final.odb: $(ECO_ENGINE_DIR)/eco.odb flow/engine/finish.tcl
	$(eco_engine_env) FILL_CELLS='$(ENGINE_FILL_CELLS)' \
	  $(ENGINE_LAYPNR) -log $(ECO_ENGINE_DIR)/finish.log flow/engine/finish.tcl > /dev/null \
	  || { tail -20 $(ECO_ENGINE_DIR)/finish.log; exit 1; }
	@grep -E '^(finish:|worst slack|tns)' $(ECO_ENGINE_DIR)/finish.log

$(ECO_ENGINE_DIR)/final.def $(ECO_ENGINE_DIR)/final.v: $(ECO_ENGINE_DIR)/final.odb

$(ECO_ENGINE_DIR)/final.gds: $(ECO_ENGINE_DIR)/final.odb $(ECO_TILE_DIR)/final.gds
	$(PYTHON_EXE) flow/tile/merge_gds.py --def $(ECO_ENGINE_DIR)/final.def \
	  --lefs '$(ENGINE_TECH_LEF) $(ENGINE_CELL_LEFS) $(ENGINE_TILE_LEF)' \
	  --cells '$(ECO_TILE_DIR)/final.gds $(wordlist 2,9,$(ENGINE_GDS_CELLS))' \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(ENGINE) --out $@ \
	  > $(ECO_ENGINE_DIR)/merge_gds.log 2>&1 || { tail -20 $(ECO_ENGINE_DIR)/merge_gds.log; exit 1; }
	@grep '^gds:' $(ECO_ENGINE_DIR)/merge_gds.log
