# CSV parse engine build

BUILD ?= build
PYTHON ?= /usr/bin/python3
SIGNOFF_JOBS ?= 4
export BUILD

include tools/tile.mk
include tools/engine.mk
include tools/sim.mk
include tools/mutants.mk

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

# Gaps at short edges on M1 to M3 of both levels' GDS
# The design rule deck leaves out spacing at a wire's end (see flow/signoff/short_edge_gaps.drc), so
# this measures every such gap against the design rule manual's bars. The case draws each kind of
# gap once 1 nm under its bar, which the check must find, and once at the bar, which it must pass.
# The report's path is given whole, since the script would take a relative one from the GDS's
# folder.
.PHONY: short_gaps short_gaps_case
SHORT_GAPS_DIR = $(BUILD)/short_gaps
SHORT_GAPS_THREADS ?= 8
short_gaps_run = klayout -b -r flow/signoff/short_edge_gaps.drc -rd gds=$(1) -rd top=$(2) -rd report=$(abspath $(3)) \
  -rd threads=$(SHORT_GAPS_THREADS) > $(3:.lyrdb=.log) 2>&1 || { tail -5 $(3:.lyrdb=.log); exit 1; }

short_gaps: $(TILE_DIR)/final.gds $(ENGINE_DIR)/final.gds flow/signoff/short_edge_gaps.drc scripts/short_gaps_report.py
	@mkdir -p $(SHORT_GAPS_DIR)
	$(call short_gaps_run,$(TILE_DIR)/final.gds,csv_tile,$(SHORT_GAPS_DIR)/csv_tile.lyrdb)
	$(call short_gaps_run,$(ENGINE_DIR)/final.gds,csv_engine,$(SHORT_GAPS_DIR)/csv_engine.lyrdb)
	@failed=0; \
	$(PYTHON_EXE) scripts/short_gaps_report.py $(SHORT_GAPS_DIR)/csv_tile.lyrdb csv_tile || failed=1; \
	$(PYTHON_EXE) scripts/short_gaps_report.py $(SHORT_GAPS_DIR)/csv_engine.lyrdb csv_engine || failed=1; \
	exit $$failed

short_gaps_case: flow/signoff/short_edge_gaps.drc scripts/short_gaps_report.py scripts/short_gaps_case.py
	@mkdir -p $(SHORT_GAPS_DIR)/case
	$(PYTHON_EXE) scripts/short_gaps_case.py $(SHORT_GAPS_DIR)/case
	$(call short_gaps_run,$(SHORT_GAPS_DIR)/case/short.gds,gaps,$(SHORT_GAPS_DIR)/case/short.lyrdb)
	$(call short_gaps_run,$(SHORT_GAPS_DIR)/case/clean.gds,gaps,$(SHORT_GAPS_DIR)/case/clean.lyrdb)
	$(PYTHON_EXE) scripts/short_gaps_report.py $(SHORT_GAPS_DIR)/case/short.lyrdb short \
	  --expect $(SHORT_GAPS_DIR)/case/expected.txt
	@if $(PYTHON_EXE) scripts/short_gaps_report.py $(SHORT_GAPS_DIR)/case/clean.lyrdb clean > /dev/null; then \
	  echo "short_gaps_case: the check found every gap under its bar and none at the bars"; \
	else \
	  $(PYTHON_EXE) scripts/short_gaps_report.py $(SHORT_GAPS_DIR)/case/clean.lyrdb clean; \
	  echo "short_gaps_case: the check reported a gap at its bar"; exit 1; \
	fi

ci: short_gaps_case

# continuous integration
ci: model_test cases_check docs function xcheck xcheck_case tile_check tile_check_case tile_equiv early vt_check vt_check_case
	@echo "ci: every step passed"

# layout pictures for the documents
PICTURE_LEFS = $(TILE_TECH_LEF) $(TILE_CELL_LEFS)

.PHONY: pictures
pictures: doc/images/engine_placed.png doc/images/tile_placed.png doc/images/engine_bumps.png

doc/images/engine_bumps.png: floorplan/bumps.csv $(ENGINE_DIR)/floorplan.def $(TILE_DIR)/csv_tile.lef scripts/bump_picture.py
	@mkdir -p $(@D)
	python3 scripts/bump_picture.py --bumps floorplan/bumps.csv --def $(ENGINE_DIR)/floorplan.def \
	  --lef $(TILE_DIR)/csv_tile.lef --output $@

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

# IR feed points of both levels
# The tile is fed where the top's M7 straps cross its M6 straps, and the top at its bump pads.
.PHONY: ir_sources ir_sources_check
IR_SOURCES_DIR = $(BUILD)/ir_sources

ir_sources: $(TILE_DIR)/floorplan.odb
	$(PYTHON) scripts/ir_sources.py tile --straps $(TILE_DIR)/power_straps.txt --output signoff/csv_tile.sources.toml
	$(PYTHON) scripts/ir_sources.py engine --bumps $(ENGINE_BUMPS) --output signoff/csv_engine.sources.toml

# check that the committed fragments are the generator's output
ir_sources_check: $(TILE_DIR)/floorplan.odb
	@echo "ir_sources: regenerating into $(IR_SOURCES_DIR)"
	@mkdir -p $(IR_SOURCES_DIR)
	@$(PYTHON) scripts/ir_sources.py tile --straps $(TILE_DIR)/power_straps.txt --output $(IR_SOURCES_DIR)/csv_tile.sources.toml
	@$(PYTHON) scripts/ir_sources.py engine --bumps $(ENGINE_BUMPS) --output $(IR_SOURCES_DIR)/csv_engine.sources.toml
	@for level in csv_tile csv_engine; do \
	  cmp -s signoff/$$level.sources.toml $(IR_SOURCES_DIR)/$$level.sources.toml \
	    || { echo "ir_sources: signoff/$$level.sources.toml differs from the generator's output"; exit 1; }; \
	done
	@echo "ir_sources: both committed fragments equal the generator's output"

ci: ir_sources_check

# Channel widths, tile orientation and overlaps of the placed top
# These read the top's placed DEF, which no step of ci builds, so ci leaves them out. The bad case
# moves u_tile2 3 um east in a copy of that DEF, which the check must refuse.
.PHONY: engine_check engine_check_case
CHANNEL_DIR = $(BUILD)/channels
engine_check_env = CHECK_LEFS='$(ENGINE_TECH_LEF) $(ENGINE_CELL_LEFS) $(ENGINE_TILE_LEF)'

engine_check: $(ENGINE_DIR)/placed.odb
	@mkdir -p $(CHANNEL_DIR)
	$(engine_check_env) CHECK_DEF=$(ENGINE_DIR)/placed.def \
	  openroad -no_splash -exit scripts/check_channels.tcl > $(CHANNEL_DIR)/check.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|info|check)' $(CHANNEL_DIR)/check.log; exit $$status
	$(PYTHON) scripts/ir_sources.py tile --straps $(TILE_DIR)/power_straps.txt --lef $(ENGINE_TILE_LEF) \
	  --check-def $(ENGINE_DIR)/placed.def --output $(CHANNEL_DIR)/csv_tile.sources.toml
	$(PYTHON) scripts/ir_sources.py engine --bumps $(ENGINE_BUMPS) \
	  --check-def $(ENGINE_DIR)/placed.def --output $(CHANNEL_DIR)/csv_engine.sources.toml

engine_check_case: $(ENGINE_DIR)/placed.odb
	@mkdir -p $(CHANNEL_DIR)
	awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  $$2 == "u_tile2" && $$3 == "csv_tile" && $$6 == "(" { $$7 += 3 * units; moved = 1 } \
	  { print } END { exit !moved }' $(ENGINE_DIR)/placed.def > $(CHANNEL_DIR)/tile_moved.def
	@grep '^ *- u_tile2 ' $(CHANNEL_DIR)/tile_moved.def
	@if $(engine_check_env) CHECK_DEF=$(CHANNEL_DIR)/tile_moved.def \
	  openroad -no_splash -exit scripts/check_channels.tcl > $(CHANNEL_DIR)/tile_moved.log 2>&1; then \
	  echo "check_channels passed a tile moved 3 um east"; exit 1; fi
	grep '^FAIL' $(CHANNEL_DIR)/tile_moved.log
	grep -q '^FAIL: gap u_tile0 to u_tile2 ' $(CHANNEL_DIR)/tile_moved.log
	grep -q '^FAIL: gap u_tile2 to u_tile4 ' $(CHANNEL_DIR)/tile_moved.log
	@echo "engine_check_case: the check refused the moved tile, as it must"
	awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  /^ *- VDD \+ NET VDD / { pad = 1 } \
	  pad && $$1 == "+" && $$2 == "FIXED" { $$5 += units; pad = 0; moved = 1 } \
	  { print } END { exit !moved }' $(ENGINE_DIR)/placed.def > $(CHANNEL_DIR)/pad_moved.def
	@if $(PYTHON) scripts/ir_sources.py engine --bumps $(ENGINE_BUMPS) --check-def $(CHANNEL_DIR)/pad_moved.def \
	  --output $(CHANNEL_DIR)/pad_moved.sources.toml > $(CHANNEL_DIR)/pad_moved.log 2>&1; then \
	  cat $(CHANNEL_DIR)/pad_moved.log; echo "ir_sources passed a VDD pad moved 1 um north"; exit 1; fi
	grep -q '^ir_sources: VDD: 956 of 960 feed squares inside' $(CHANNEL_DIR)/pad_moved.log
	@echo "engine_check_case: ir_sources refused the moved pad, as it must"

# Sign-off of both levels
# Every level is rebuilt to its GDS, the sign-off command runs in full on the tile and then on the
# top (one at a time, since each takes many GB), and the project's own checks read the final
# layouts. Every check runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_OWN_CHECKS = vt_check engine_check handoff liberty_check flat_timing clock_report xcheck short_gaps
.PHONY: signoff
signoff: tile_final engine_final
	@failed=""; \
	for level in csv_tile csv_engine; do \
	  echo "signoff: $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/$$level || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for level in csv_tile csv_engine; do \
	  echo "signoff: scan_shift LEVEL=$$level"; \
	  $(MAKE) --no-print-directory scan_shift LEVEL=$$level || failed="$$failed scan_shift_$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

