# CSV parse engine build

BUILD ?= build
PYTHON ?= /usr/bin/python3
SIGNOFF_JOBS ?= 4
export BUILD

include tools/tile.mk
include tools/engine.mk
include tools/sim.mk

.PHONY: all ci model_test cases cases_check docs function function_tile function_engine early early_tile early_engine

all: tile_all tile_final engine_final

# reference model
model_test:
	@echo "model: unit tests"
	$(PYTHON) -m unittest model/test_csv_model.py

# regenerate the bench cases
cases:
	$(PYTHON) tests/cases/generate.py

# check that the committed cases are the generator's output
cases_check:
	@echo "cases: regenerating into $(BUILD)/cases"
	@rm -rf $(BUILD)/cases
	@mkdir -p $(BUILD)/cases
	@cp -r model tests $(BUILD)/cases/
	@cd $(BUILD)/cases && $(PYTHON) tests/cases/generate.py > /dev/null
	@for file in tests/cases/*.hex; do \
	  cmp -s $$file $(BUILD)/cases/$$file || { echo "cases: $$file differs from the generator's output"; exit 1; }; \
	done
	@echo "cases: every committed case equals the generator's output"

# documents build without warnings
docs:
	@for file in doc/*.rst tests/cases/README.rst tools/README.rst; do \
	  echo "docs: $$file"; \
	  $(PYTHON) -m docutils --halt=warning $$file /dev/null || exit 1; \
	done

# bench, design, coverage and mutants at both levels
function: function_tile function_engine

function_tile:
	signoff run signoff/csv_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function_tile

function_engine:
	signoff run signoff/csv_engine.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function_engine

# constraints and taps before routing
early: early_tile early_engine

early_tile: $(TILE_DIR)/placed.def
	signoff run signoff/csv_tile.toml --early $(TILE_DIR)/placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_tile

early_engine: $(ENGINE_DIR)/synth.v tile_abstract engine_tile_views
	signoff run signoff/csv_engine.toml --early $(ENGINE_DIR)/synth.v -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_engine

# SLVT share of the placed tile and the top's netlist
.PHONY: vt_check vt_check_case
vt_check: $(TILE_DIR)/placed.v $(ENGINE_DIR)/synth.v
	$(PYTHON) scripts/check_vt_share.py --limit 32 $^

# the share check must refuse a netlist over the limit
vt_check_case:
	@if $(PYTHON) scripts/check_vt_share.py --limit 32 tests/cases/vt_share_over.v; then \
	  echo "vt_check_case: the check passed a netlist over the limit"; exit 1; \
	else \
	  echo "vt_check_case: the check refused the netlist over the limit, as it must"; \
	fi

# continuous integration
ci: model_test cases_check docs function xcheck xcheck_case tile_check tile_check_case tile_eqcheck early vt_check vt_check_case
	@echo "ci: every step passed"

# layout pictures for the documents
PICTURE_LEFS = $(TILE_TECH_LEF) $(TILE_CELL_LEFS)

.PHONY: pictures
pictures: doc/images/engine_placed.png doc/images/tile_placed.png

doc/images/engine_placed.png: $(ENGINE_DIR)/placed.def $(TILE_DIR)/csv_tile.lef flow/engine/picture.tcl
	@mkdir -p $(@D) $(BUILD)/pictures
	PICTURE_DEF=$(ENGINE_DIR)/placed.def PICTURE_LEFS='$(PICTURE_LEFS) $(TILE_DIR)/csv_tile.lef' \
	  PICTURE_PNG=$(BUILD)/pictures/engine_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/engine/picture.tcl > $(BUILD)/pictures/engine.log 2>&1
	convert $(BUILD)/pictures/engine_placed.png -resize 800x -colors 64 -strip $@

doc/images/tile_placed.png: $(TILE_DIR)/placed.png
	@mkdir -p $(@D)
	convert $(TILE_DIR)/placed.png -resize 400x -colors 64 -strip $@

# the top's steps read the placed tile's views
$(ENGINE_DIR)/synth.inputs: | $(ENGINE_TILE_LIB_SS)
$(ENGINE_DIR)/floorplan.inputs: | $(ENGINE_TILE_LEF)
