# Tile flow: synthesis, floorplan, placement, views and equivalence
#
# Synthesis runs gatesyn, layout runs laypnr on the scripts in flow/tile, and the equivalence check
# runs eqcheck. Each step writes into $(TILE_DIR) and is redone only when the content of its inputs
# changes: a step's .inputs file holds a hash of its input files and settings, and is rewritten only
# when that hash changes.

BUILD ?= build
TILE ?= csv_tile
TILE_DIR := $(BUILD)/$(TILE)
TILE_THREADS ?= 8

# Sources
# The RTL list comes from the design's description where there is one, else from rtl/ whole.
TILE_DESIGN ?= designs/$(TILE).json
ifndef TILE_RTL
TILE_RTL := $(if $(wildcard $(TILE_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN)),rtl/csv_pkg.sv $(filter-out rtl/csv_pkg.sv,$(sort $(wildcard rtl/*.sv))))
endif
TILE_SDC_FUNC ?= constraints/csv_tile.func.sdc

# Parameters of the top for a trial (NAME=VALUE), none for the frozen tile
TILE_PARAMETERS ?=

# Kit
# The machine's flow and Python lie here when the environment does not name them.
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TILE_VTS ?= LVT SLVT
TILE_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
tile_libs = $(foreach vt,$(TILE_VTS), \
  $(TILE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TILE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(TILE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TILE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TILE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
TILE_LIBS_SS := $(strip $(call tile_libs,SS))
TILE_LIBS_FF := $(strip $(call tile_libs,FF))
TILE_LIBS_TT := $(strip $(call tile_libs,TT))
TILE_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TILE_CELL_LEFS := $(foreach vt,$(TILE_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)

# Settings by stage
# Synthesis and layout bar the platform's thin cells, the scan flops (swapped in after the
# floorplan), DFFHQx4 (no scan twin), falling-edge, asynchronous and latch cells, and every clock
# gate but ICGx1. Layout may add SLVT cells where timing needs them, as synthesis may. The synthesis
# margin lengthens register paths by 10% for the wires and buffer trees that placement adds.
TILE_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
TILE_CLOCK_GATE ?= ICGx1_ASAP7_75t_L
TILE_LAYOUT_DONT_USE ?= $(TILE_DONT_USE)
TILE_LEAK_PRICE ?= 0.04
TILE_SYNTH_MARGIN ?= 0.1
# The tile's cells with scan flops and port buffers come to 9,716.8 um2. At 53.2% the die was
# 136.242 by 136.890 um, 18,650 um2, over the limit of 18,000 um2, and the taller tiles cut the
# top's spine from 111.780 to 106.380 um, since the bump rows hold the top's height. At 55.5% the
# die is 133.434 by 134.190 um, 17,906 um2, as tall as release 1.5's tile.
TILE_UTILIZATION ?= 55.5
TILE_PLACE_DENSITY ?= 0.62
TILE_EQCHECK_WALL_S ?= 3600
TILE_EQCHECK_RESET_CYCLES ?= 1

# Environment of the layout scripts, in the flow's variable names
tile_layout_env = PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TILE_TECH_LEF)' \
  SC_LEF='$(firstword $(TILE_CELL_LEFS))' ADDITIONAL_LEFS='$(wordlist 2,9,$(TILE_CELL_LEFS))' \
  DESIGN_NAME='$(TILE)' RESULTS_DIR='$(TILE_DIR)' PLACE_SITE=asap7sc7p5t \
  TAP_CELL_NAME=TAPCELL_ASAP7_75t_L PORT_BUFFER=BUFx2_ASAP7_75t_L DONT_USE_CELLS='$(TILE_LAYOUT_DONT_USE)' \
  CORE_UTILIZATION='$(TILE_UTILIZATION)' PLACE_DENSITY='$(TILE_PLACE_DENSITY)'
TILE_LAYPNR := laypnr -threads $(TILE_THREADS) -no_splash -exit

# Rewrite $@ only when the hash of the files in $(1) and the words in $(2) changes
define tile_hash
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: tile_synth tile_floorplan tile_place tile_abstract tile_equiv tile_check tile_check_case tile_picture tile_all tile_force
tile_force:

tile_synth: $(TILE_DIR)/synth.v
tile_floorplan: $(TILE_DIR)/floorplan.odb
tile_place: $(TILE_DIR)/placed.odb
tile_abstract: $(TILE_DIR)/$(TILE).lef $(foreach corner,ss ff tt,$(TILE_DIR)/$(TILE)_$(corner).lib)
tile_equiv: $(TILE_DIR)/eqcheck/passed
tile_all: tile_check tile_abstract tile_equiv

# Synthesis
$(TILE_DIR)/synth.inputs: tile_force
	$(call tile_hash,$(TILE_RTL) $(TILE_SDC_FUNC) tools/synth.tcl $(TILE_LIBS_SS),$(TILE) $(TILE_RTL) $(TILE_LIBS_SS) $(TILE_DONT_USE) $(TILE_CLOCK_GATE) $(TILE_LEAK_PRICE) $(TILE_SYNTH_MARGIN) $(TILE_THREADS) $(TILE_PARAMETERS))

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.inputs
	rm -rf $(TILE_DIR)/stages
	gatesyn tools/synth.tcl -top $(TILE) -files '$(TILE_RTL)' -libs '$(TILE_LIBS_SS)' \
	  -sdc $(TILE_SDC_FUNC) -out $(TILE_DIR) -dont_use '$(TILE_DONT_USE)' \
	  -clock_gate $(TILE_CLOCK_GATE) -leak_price $(TILE_LEAK_PRICE) -margin $(TILE_SYNTH_MARGIN) -threads $(TILE_THREADS) \
	  -parameters '$(TILE_PARAMETERS)' > $(TILE_DIR)/synth.log 2>&1 || { tail -20 $(TILE_DIR)/synth.log; exit 1; }
	@grep '^synth:' $(TILE_DIR)/synth.log

# Floorplan, scan swap, pins and power grid
TILE_FLOORPLAN_SCRIPTS := $(addprefix flow/tile/,libraries.tcl floorplan.tcl pins.tcl pdn.tcl) flow/common/scan_swap.tcl
$(TILE_DIR)/floorplan.inputs: tile_force $(TILE_DIR)/synth.v
	$(call tile_hash,$(TILE_DIR)/synth.v $(TILE_SDC_FUNC) $(TILE_FLOORPLAN_SCRIPTS),$(TILE_UTILIZATION) $(TILE_VTS) $(TILE_THREADS))

$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/floorplan.inputs
	$(tile_layout_env) LIB_FILES='$(TILE_LIBS_SS)' SDC_FILE=$(TILE_SDC_FUNC) \
	  $(TILE_LAYPNR) -log $(TILE_DIR)/floorplan.log flow/tile/floorplan.tcl > /dev/null \
	  || { tail -20 $(TILE_DIR)/floorplan.log; exit 1; }
	@grep -E '^(floorplan|scan swap|pins|pdn):' $(TILE_DIR)/floorplan.log

# Placement with scan stitching
# Four chains start and end at the north edge, each going down one half of its column and back up
# the other.
TILE_SCAN_CHAINS ?= 4
TILE_SCAN_PASSES ?= 2
tile_scan_env = SCAN_CHAINS=$(TILE_SCAN_CHAINS) SCAN_FIRST_PORT=0 SCAN_PIN_EDGE=north SCAN_PASSES=$(TILE_SCAN_PASSES)
TILE_PLACE_SCRIPTS := $(addprefix flow/tile/,libraries.tcl place.tcl) flow/common/scan_stitch.tcl
$(TILE_DIR)/place.inputs: tile_force $(TILE_DIR)/floorplan.odb
	$(call tile_hash,$(TILE_DIR)/floorplan.odb $(TILE_SDC_FUNC) $(TILE_PLACE_SCRIPTS),$(TILE_PLACE_DENSITY) $(TILE_LAYOUT_DONT_USE) $(tile_scan_env) $(TILE_THREADS))

$(TILE_DIR)/placed.odb: $(TILE_DIR)/place.inputs
	$(tile_layout_env) $(tile_scan_env) LIB_FILES='$(TILE_LIBS_SS)' SDC_FILE=$(TILE_SDC_FUNC) \
	  $(TILE_LAYPNR) -log $(TILE_DIR)/place.log flow/tile/place.tcl > /dev/null \
	  || { tail -20 $(TILE_DIR)/place.log; exit 1; }
	@grep -E '^(scan stitch|cells:|worst slack|tns)' $(TILE_DIR)/place.log

$(TILE_DIR)/placed.def $(TILE_DIR)/placed.v: $(TILE_DIR)/placed.odb

# Views for the top, one corner a session
# The views are timed from a copy of the mode's SDC without set_driving_cell, since a driver on the
# clock port would enter every arc of the model.
$(TILE_DIR)/abstract.sdc: tile_force
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $(TILE_SDC_FUNC) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(TILE_DIR)/abstract.inputs: tile_force $(TILE_DIR)/placed.odb $(TILE_DIR)/abstract.sdc
	$(call tile_hash,$(TILE_DIR)/placed.odb $(TILE_DIR)/abstract.sdc flow/tile/libraries.tcl flow/tile/abstract.tcl,$(TILE_VTS))

$(TILE_DIR)/$(TILE)_%.lib: $(TILE_DIR)/abstract.inputs
	$(tile_layout_env) LIB_FILES='$(TILE_LIBS_$(call tile_upper,$*))' SDC_FILE=$(TILE_DIR)/abstract.sdc \
	  ABSTRACT_CORNER=$* \
	  $(TILE_LAYPNR) -log $(TILE_DIR)/abstract_$*.log flow/tile/abstract.tcl > /dev/null \
	  || { tail -20 $(TILE_DIR)/abstract_$*.log; exit 1; }

$(TILE_DIR)/$(TILE).lef: $(TILE_DIR)/$(TILE)_ss.lib
tile_upper = $(if $(filter ss,$(1)),SS,$(if $(filter ff,$(1)),FF,TT))

# Equivalence of the placed netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one folder below. The scan outputs leave the reference and a copy of the netlist,
# scan_en is held at 0, and both designs are compared after rst_n has been low, as the tile is
# always reset before use.
TILE_EQ_DIR = $(realpath $(TILE_DIR))/eqcheck
$(TILE_DIR)/eqcheck.inputs: tile_force $(TILE_DIR)/placed.odb
	$(call tile_hash,$(TILE_RTL) $(TILE_DIR)/placed.v tools/eqcheck_netlist.tcl,$(TILE_LIBS_SS) $(TILE_EQCHECK_WALL_S) $(TILE_EQCHECK_RESET_CYCLES) $(TILE_PARAMETERS))

$(TILE_DIR)/eqcheck/passed: $(TILE_DIR)/eqcheck.inputs
	rm -rf $(TILE_DIR)/eqcheck
	mkdir -p $(TILE_DIR)/eqcheck/in
	cp -r $(TILE_DIR)/stages $(TILE_DIR)/eqcheck/in/stages
	gatesyn ref --top $(TILE) $(addprefix --lib ,$(TILE_LIBS_SS)) $(addprefix -G ,$(TILE_PARAMETERS)) --remove-port scan_out \
	  --findings $(TILE_DIR)/eqcheck/in/findings.txt -o $(TILE_DIR)/eqcheck/in/ref.v $(TILE_RTL) \
	  > $(TILE_DIR)/eqcheck/ref.log 2>&1 || { tail -20 $(TILE_DIR)/eqcheck/ref.log; exit 1; }
	$(tile_layout_env) LIB_FILES='$(TILE_LIBS_SS)' EQCHECK_NETLIST=$(TILE_DIR)/eqcheck/in/net.v \
	  $(TILE_LAYPNR) -log $(TILE_DIR)/eqcheck/netlist.log tools/eqcheck_netlist.tcl > /dev/null \
	  || { tail -20 $(TILE_DIR)/eqcheck/netlist.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TILE)'"; \
	  echo "verilog_design2_top: '$(TILE)'"; \
	  echo "liberty_files: [$(call tile_yaml_list,$(TILE_LIBS_SS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: $(TILE_EQCHECK_RESET_CYCLES)"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TILE_THREADS)"; \
	  echo "budget_wall_s: $(TILE_EQCHECK_WALL_S)"; \
	  echo "report_json: 'report.json'"; } > $(TILE_DIR)/eqcheck/job.yaml
	cd $(TILE_EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	@tail -3 $(TILE_DIR)/eqcheck/eqcheck.log
	touch $@

tile_comma := ,
tile_yaml_list = $(subst ' ','$(tile_comma) ',$(foreach item,$(1),'$(item)'))

# Floorplan and scan check of the placed tile, and the check seen to fail on a pin moved off its edge
tile_check_env = CHECK_LEFS='$(TILE_TECH_LEF) $(TILE_CELL_LEFS)' CHECK_FLOW=flow/tile/place.tcl
tile_check: $(TILE_DIR)/placed.odb
	$(tile_check_env) CHECK_DEF=$(TILE_DIR)/placed.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(TILE_DIR)/check.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|check)' $(TILE_DIR)/check.log; exit $$status

tile_check_case: $(TILE_DIR)/placed.odb
	$(tile_check_env) CASE_SOURCE_DEF=$(TILE_DIR)/placed.def CASE_DEF=$(TILE_DIR)/pin_moved.def \
	  openroad -no_splash -exit tests/cases/floorplan_pin_moved.tcl 2>&1 | grep '^case:'
	if $(tile_check_env) CHECK_DEF=$(TILE_DIR)/pin_moved.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(TILE_DIR)/pin_moved.log 2>&1; then \
	  echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	grep '^FAIL' $(TILE_DIR)/pin_moved.log
	grep -q '^FAIL: 1 of .* pins off the north edge' $(TILE_DIR)/pin_moved.log

# Picture of the placed tile
$(TILE_DIR)/placed.png: $(TILE_DIR)/placed.odb
	PICTURE_DEF=$(TILE_DIR)/placed.def PICTURE_LEFS='$(TILE_TECH_LEF) $(TILE_CELL_LEFS)' PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/tile/picture.tcl > $(TILE_DIR)/picture.log 2>&1
tile_picture: $(TILE_DIR)/placed.png

# Settings of the clock tree, routing and finishing stages
# The tree is built of SLVT buffers, which keep its insertion delay inside the tile's 250 ps at SS
# where LVT buffers reached 260 ps. Hold is repaired at SS and FF with a margin of 5 ps, for the
# flat timing of the assembled block, because a larger margin is paid on every short scan path.
TILE_CTS_BUFFERS ?= BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
TILE_CTS_ROOT_BUFFER ?= BUFx24_ASAP7_75t_SL
TILE_CTS_MAX_SKEW ?= 30
TILE_SETUP_MARGIN ?= 0
TILE_HOLD_MARGIN ?= 5
TILE_ROUTE_ADJUSTMENT ?= 0.25
TILE_ROUTE_THREADS ?= 8
TILE_FILL_CELLS ?= $(foreach vt,$(TILE_VTS),FILLERxp5_ASAP7_75t_$(subst VT,,$(vt)) FILLER_ASAP7_75t_$(subst VT,,$(vt)))
TILE_GDS_CELLS := $(foreach vt,$(TILE_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
tile_corner_env = LIB_FILES='$(TILE_LIBS_SS)' FAST_LIB_FILES='$(TILE_LIBS_FF)' SDC_FILE=$(TILE_SDC_FUNC) \
  SETUP_SLACK_MARGIN='$(TILE_SETUP_MARGIN)' HOLD_SLACK_MARGIN='$(TILE_HOLD_MARGIN)'

.PHONY: tile_cts tile_global_route tile_route tile_final
tile_cts: $(TILE_DIR)/cts.odb
tile_global_route: $(TILE_DIR)/global_route.odb
tile_route: $(TILE_DIR)/routed.odb
tile_final: $(TILE_DIR)/final.gds

# Clock tree, timing repair against the tree and legalization
$(TILE_DIR)/cts.inputs: tile_force $(TILE_DIR)/placed.odb
	$(call tile_hash,$(TILE_DIR)/placed.odb $(TILE_SDC_FUNC) flow/tile/cts.tcl,$(TILE_LIBS_FF) $(TILE_CTS_ROOT_BUFFER) $(TILE_CTS_BUFFERS) $(TILE_CTS_MAX_SKEW) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) $(TILE_LAYOUT_DONT_USE) $(TILE_THREADS))

$(TILE_DIR)/cts.odb: $(TILE_DIR)/cts.inputs
	$(tile_layout_env) $(tile_corner_env) CTS_ROOT_BUFFER=$(TILE_CTS_ROOT_BUFFER) CTS_BUFFERS='$(TILE_CTS_BUFFERS)' CTS_MAX_SKEW='$(TILE_CTS_MAX_SKEW)' \
	  $(TILE_LAYPNR) -log $(TILE_DIR)/cts.log flow/tile/cts.tcl > /dev/null \
	  || { tail -20 $(TILE_DIR)/cts.log; exit 1; }
	@grep -E '^(cts:|worst slack|tns|Design area)' $(TILE_DIR)/cts.log

# Global route with timing repair on its wires
$(TILE_DIR)/global_route.inputs: tile_force $(TILE_DIR)/cts.odb
	$(call tile_hash,$(TILE_DIR)/cts.odb $(TILE_SDC_FUNC) flow/tile/route.tcl,$(TILE_LIBS_FF) $(TILE_ROUTE_ADJUSTMENT) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) $(TILE_LAYOUT_DONT_USE) $(TILE_THREADS))

$(TILE_DIR)/global_route.odb: $(TILE_DIR)/global_route.inputs
	$(tile_layout_env) $(tile_corner_env) ROUTE_STEP=global ROUTE_ADJUSTMENT='$(TILE_ROUTE_ADJUSTMENT)' \
	  $(TILE_LAYPNR) -log $(TILE_DIR)/global_route.log flow/tile/route.tcl > /dev/null \
	  || { tail -20 $(TILE_DIR)/global_route.log; exit 1; }
	@grep -E '^(route:|worst slack|tns)' $(TILE_DIR)/global_route.log

# Detailed route
# The router's thread count is pinned so that its results repeat from run to run.
$(TILE_DIR)/routed.inputs: tile_force $(TILE_DIR)/global_route.odb
	$(call tile_hash,$(TILE_DIR)/global_route.odb $(TILE_SDC_FUNC) flow/tile/route.tcl,$(TILE_LIBS_FF) $(TILE_ROUTE_THREADS))

$(TILE_DIR)/routed.odb: $(TILE_DIR)/routed.inputs
	$(tile_layout_env) $(tile_corner_env) ROUTE_STEP=detailed \
	  laypnr -threads $(TILE_ROUTE_THREADS) -no_splash -exit -log $(TILE_DIR)/route.log flow/tile/route.tcl > /dev/null \
	  || { tail -20 $(TILE_DIR)/route.log; exit 1; }
	@grep -E '^(route:|worst slack|tns)' $(TILE_DIR)/route.log

# Filler cells, final database, DEF and the merged GDS
$(TILE_DIR)/final.inputs: tile_force $(TILE_DIR)/routed.odb
	$(call tile_hash,$(TILE_DIR)/routed.odb $(TILE_SDC_FUNC) flow/tile/finish.tcl flow/tile/trim_patches.tcl flow/tile/merge_gds.py $(TILE_GDS_CELLS),$(TILE_LIBS_FF) $(TILE_FILL_CELLS))

$(TILE_DIR)/final.odb: $(TILE_DIR)/final.inputs
	$(tile_layout_env) $(tile_corner_env) FILL_CELLS='$(TILE_FILL_CELLS)' \
	  $(TILE_LAYPNR) -log $(TILE_DIR)/finish.log flow/tile/finish.tcl > /dev/null \
	  || { tail -20 $(TILE_DIR)/finish.log; exit 1; }
	@grep -E '^(finish:|worst slack|tns)' $(TILE_DIR)/finish.log

$(TILE_DIR)/final.def: $(TILE_DIR)/final.odb

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def
	$(PYTHON_EXE) flow/tile/merge_gds.py --def $(TILE_DIR)/final.def --lefs '$(TILE_TECH_LEF) $(TILE_CELL_LEFS)' \
	  --cells '$(TILE_GDS_CELLS)' --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(TILE) --out $@ \
	  > $(TILE_DIR)/merge_gds.log 2>&1 || { tail -20 $(TILE_DIR)/merge_gds.log; exit 1; }
	@grep '^gds:' $(TILE_DIR)/merge_gds.log
