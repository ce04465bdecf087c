# Engine flow: synthesis, floorplan, power grid and placement of the top
#
# Synthesis runs gatesyn with the tile as a black box, and layout runs laypnr on the scripts in
# flow/engine with the tile's abstract. Each step writes into $(ENGINE_DIR) and is redone only when
# the content of its inputs changes: a step's .inputs file holds a hash of its input files and
# settings, and is rewritten only when that hash changes.

BUILD ?= build
ENGINE ?= csv_engine
ENGINE_DIR := $(BUILD)/$(ENGINE)
ENGINE_THREADS ?= 8

# Sources
ENGINE_RTL ?= rtl/csv_pkg.sv $(filter-out rtl/csv_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ENGINE_SDC_FUNC ?= constraints/csv_engine.func.sdc
ENGINE_SDC_SHIFT ?= constraints/csv_engine.shift.sdc
ENGINE_BUMPS ?= floorplan/bumps.csv

# Tile abstract from the tile flow
ENGINE_TILE_LEF ?= $(BUILD)/csv_tile/csv_tile.lef
ENGINE_TILE_LIB_SS ?= $(BUILD)/csv_tile/csv_tile_ss.lib

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ENGINE_VTS ?= LVT SLVT
ENGINE_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ENGINE_LIBS_SS := $(strip $(foreach vt,$(ENGINE_VTS), \
  $(ENGINE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ENGINE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ENGINE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ENGINE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ENGINE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib))
ENGINE_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ENGINE_CELL_LEFS := $(foreach vt,$(ENGINE_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)

# Settings by stage
# Synthesis bars the platform's thin cells, the scan flops, DFFHQx4 (no scan twin), falling-edge,
# asynchronous and latch cells, and every clock gate but ICGx1. Placement bars the same cells.
# OA332x1 is barred too: its pins crowd three M2 tracks, and under the edge of a spine M3 strap the
# router left a short between them (engine-route-8 and engine-route-14).
# FAx1 is barred as well. write_timing_model leaves out the paths through its CON-to-SN arc, which
# runs from one output to another, so the top's SS view read 2.03 ps of setup slack too much at
# ingress2_tuser and ingress2_tvalid, both of which reach a full adder's A pin (liberty-view-1).
ENGINE_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* OA332x1_* FAx1_*
ENGINE_CLOCK_GATE ?= ICGx1_ASAP7_75t_L
ENGINE_LEAK_PRICE ?= 0.04
ENGINE_PLACE_DENSITY ?= 0.45
# Limit repair at placement and in the ECO aims 10% inside the slew and load limits, since routing
# added up to 8 ps of slew on the scan_en tree over placement's estimate.
ENGINE_SLEW_MARGIN ?= 10
ENGINE_CAP_MARGIN ?= 10

# Environment of the layout scripts, in the flow's variable names
engine_layout_env = PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(ENGINE_TECH_LEF)' \
  SC_LEF='$(firstword $(ENGINE_CELL_LEFS))' \
  ADDITIONAL_LEFS='$(wordlist 2,9,$(ENGINE_CELL_LEFS)) $(ENGINE_TILE_LEF)' \
  LIB_FILES='$(ENGINE_LIBS_SS) $(ENGINE_TILE_LIB_SS)' SDC_FILE=$(ENGINE_SDC_FUNC) \
  DESIGN_NAME='$(ENGINE)' RESULTS_DIR='$(ENGINE_DIR)' TAP_CELL_NAME=TAPCELL_ASAP7_75t_L \
  DONT_USE_CELLS='$(ENGINE_DONT_USE)' PLACE_DENSITY='$(ENGINE_PLACE_DENSITY)' \
  BUMP_MAP='$(ENGINE_BUMPS)' SLEW_MARGIN='$(ENGINE_SLEW_MARGIN)' CAP_MARGIN='$(ENGINE_CAP_MARGIN)'
ENGINE_LAYPNR := laypnr -threads $(ENGINE_THREADS) -no_splash -exit

# Rewrite $@ only when the hash of the files in $(1) and the words in $(2) changes
define engine_hash
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: engine_synth engine_floorplan engine_bumps engine_grid engine_place engine_force
engine_force:

engine_synth: $(ENGINE_DIR)/synth.v
engine_floorplan: $(ENGINE_DIR)/floorplan.odb
engine_bumps: $(ENGINE_BUMPS)
engine_grid: $(ENGINE_DIR)/grid.odb
engine_place: $(ENGINE_DIR)/placed.odb

# Synthesis with the tile as a black box
$(ENGINE_DIR)/synth.inputs: engine_force
	$(call engine_hash,$(ENGINE_RTL) $(ENGINE_SDC_FUNC) tools/synth.tcl $(ENGINE_LIBS_SS) $(ENGINE_TILE_LIB_SS),$(ENGINE) $(ENGINE_RTL) $(ENGINE_LIBS_SS) $(ENGINE_DONT_USE) $(ENGINE_CLOCK_GATE) $(ENGINE_LEAK_PRICE) $(ENGINE_THREADS))

$(ENGINE_DIR)/synth.v: $(ENGINE_DIR)/synth.inputs
	rm -rf $(ENGINE_DIR)/stages
	gatesyn tools/synth.tcl -top $(ENGINE) -files '$(ENGINE_RTL)' \
	  -libs '$(ENGINE_LIBS_SS) $(ENGINE_TILE_LIB_SS)' -blackbox csv_tile \
	  -sdc $(ENGINE_SDC_FUNC) -out $(ENGINE_DIR) -dont_use '$(ENGINE_DONT_USE)' \
	  -clock_gate $(ENGINE_CLOCK_GATE) -leak_price $(ENGINE_LEAK_PRICE) -threads $(ENGINE_THREADS) \
	  > $(ENGINE_DIR)/synth.log 2>&1 || { tail -20 $(ENGINE_DIR)/synth.log; exit 1; }
	@grep '^synth:' $(ENGINE_DIR)/synth.log

# Floorplan, tiles, rows, taps, pins and scan swap
ENGINE_FLOORPLAN_SCRIPTS := $(addprefix flow/engine/,libraries.tcl floorplan.tcl pins.tcl) flow/common/scan_swap.tcl
$(ENGINE_DIR)/floorplan.inputs: engine_force $(ENGINE_DIR)/synth.v
	$(call engine_hash,$(ENGINE_DIR)/synth.v $(ENGINE_TILE_LEF) $(ENGINE_TILE_LIB_SS) $(ENGINE_FLOORPLAN_SCRIPTS),$(ENGINE_VTS) $(ENGINE_THREADS))

$(ENGINE_DIR)/floorplan.odb: $(ENGINE_DIR)/floorplan.inputs
	$(engine_layout_env) $(ENGINE_LAYPNR) -log $(ENGINE_DIR)/floorplan.log flow/engine/floorplan.tcl \
	  > /dev/null || { tail -20 $(ENGINE_DIR)/floorplan.log; exit 1; }
	@grep -E '^(spine|outline|placed|scan swap)' $(ENGINE_DIR)/floorplan.log

$(ENGINE_DIR)/floorplan.def: $(ENGINE_DIR)/floorplan.odb

# Bump map from the outline
# The map is committed; it is written again only when the floorplan's outline gives another one.
$(ENGINE_DIR)/bumps.inputs: engine_force $(ENGINE_DIR)/floorplan.odb
	@mkdir -p $(@D)
	@grep '^DIEAREA' $(ENGINE_DIR)/floorplan.def > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(@F): outline changed"; fi

$(ENGINE_BUMPS): $(ENGINE_DIR)/bumps.inputs scripts/bump_map.py
	python3 scripts/bump_map.py --def $(ENGINE_DIR)/floorplan.def --output $@

# Power grid
ENGINE_GRID_SCRIPTS := $(addprefix flow/engine/,libraries.tcl pdn.tcl)
$(ENGINE_DIR)/grid.inputs: engine_force $(ENGINE_DIR)/floorplan.odb $(ENGINE_BUMPS)
	$(call engine_hash,$(ENGINE_DIR)/floorplan.odb $(ENGINE_BUMPS) $(ENGINE_GRID_SCRIPTS),$(ENGINE_THREADS))

$(ENGINE_DIR)/grid.odb: $(ENGINE_DIR)/grid.inputs
	$(engine_layout_env) $(ENGINE_LAYPNR) -log $(ENGINE_DIR)/grid.log flow/engine/pdn.tcl \
	  > /dev/null || { tail -20 $(ENGINE_DIR)/grid.log; exit 1; }
	@grep -E '^pdn:' $(ENGINE_DIR)/grid.log

# Placement of the top's own cells with scan stitching
# The top's flops make scan chains 32 to 39, whose pins are on the west edge. Each chain takes one
# eighth of the spine's height (about 14 um) and crosses the spine's 582 um in an even number of
# passes p. For n of about 2,400 flops a chain, the wire is about p x 582 + n x 14 / (3 p) um, least
# at p = 4.4, so four passes are made. The reset synchronizer's first stage is kept just in front of
# its second stage.
ENGINE_SCAN_PASSES ?= 4
ENGINE_SCAN_SYNC_FIRST_STAGES ?= u_reset_sync.u_first
engine_scan_env = SCAN_CHAINS=8 SCAN_FIRST_PORT=32 SCAN_PIN_EDGE=west SCAN_PASSES=$(ENGINE_SCAN_PASSES) \
  SCAN_SYNC_FIRST_STAGES='$(ENGINE_SCAN_SYNC_FIRST_STAGES)'
ENGINE_PLACE_SCRIPTS := $(addprefix flow/engine/,libraries.tcl place.tcl) flow/common/scan_stitch.tcl
$(ENGINE_DIR)/place.inputs: engine_force $(ENGINE_DIR)/grid.odb
	$(call engine_hash,$(ENGINE_DIR)/grid.odb $(ENGINE_SDC_FUNC) $(ENGINE_PLACE_SCRIPTS),$(ENGINE_PLACE_DENSITY) $(ENGINE_SLEW_MARGIN) $(ENGINE_CAP_MARGIN) $(ENGINE_DONT_USE) $(ENGINE_SCAN_PASSES) $(ENGINE_SCAN_SYNC_FIRST_STAGES) $(ENGINE_THREADS))

$(ENGINE_DIR)/placed.odb: $(ENGINE_DIR)/place.inputs
	$(engine_layout_env) $(engine_scan_env) $(ENGINE_LAYPNR) -log $(ENGINE_DIR)/place.log flow/engine/place.tcl \
	  > /dev/null || { tail -20 $(ENGINE_DIR)/place.log; exit 1; }
	@grep -E '^(place|scan stitch|worst|tns)' $(ENGINE_DIR)/place.log

$(ENGINE_DIR)/placed.def: $(ENGINE_DIR)/placed.odb

# Settings of the clock tree and routing stages
# The tree is balanced against the tiles' own latency, which the top reads from views of the routed
# tile, one corner a session. The placed tile's views have ideal clocks and no tree delay.
# The top's layout steps read the views of the routed tile (routed.odb), and sign-off, flat timing
# and the hand-off read those of the final tile (final.odb). The tile's finish adds fillers and
# draws grid metal back, and moves no signal wire, so that its views stay close to the routed
# tile's (for release 1.7 the 1,168 pin capacitances differ by at most 0.027 fF), and the top's
# layout does not move with them. The routed tile's views equal those of the final tile before
# the grid trim byte for byte.
ENGINE_LIBS_FF := $(subst _SS_,_FF_,$(ENGINE_LIBS_SS))
ENGINE_VIEW_DIR := $(ENGINE_DIR)/tile_views
ENGINE_FLOW_VIEW_DIR := $(ENGINE_DIR)/tile_flow_views
ENGINE_CTS_BUFFERS ?= BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
ENGINE_CTS_ROOT_BUFFER ?= BUFx24_ASAP7_75t_SL
ENGINE_CTS_MAX_SKEW ?= 60
ENGINE_CTS_MAX_SLEW ?= 55
ENGINE_SETUP_MARGIN ?= 0
ENGINE_HOLD_MARGIN ?= 5
ENGINE_ROUTE_ADJUSTMENT ?= 0.25
engine_corner_env = LIB_FILES='$(ENGINE_LIBS_SS) $(ENGINE_FLOW_VIEW_DIR)/csv_tile_ss.lib' \
  FAST_LIB_FILES='$(ENGINE_LIBS_FF) $(ENGINE_FLOW_VIEW_DIR)/csv_tile_ff.lib' \
  SETUP_SLACK_MARGIN='$(ENGINE_SETUP_MARGIN)' HOLD_SLACK_MARGIN='$(ENGINE_HOLD_MARGIN)'

.PHONY: engine_tile_views engine_tile_flow_views engine_cts engine_global_route
engine_tile_views: $(foreach corner,ss ff tt,$(ENGINE_VIEW_DIR)/csv_tile_$(corner).lib)
engine_tile_flow_views: $(foreach corner,ss ff tt,$(ENGINE_FLOW_VIEW_DIR)/csv_tile_$(corner).lib)
engine_cts: $(ENGINE_DIR)/cts.odb
engine_global_route: $(ENGINE_DIR)/global_route.odb

# Views of the routed tile
$(ENGINE_VIEW_DIR)/views.inputs: engine_force $(TILE_DIR)/final.odb $(TILE_DIR)/abstract.sdc
	$(call engine_hash,$(TILE_DIR)/final.odb $(TILE_DIR)/abstract.sdc flow/engine/libraries.tcl flow/engine/tile_views.tcl,$(TILE_VTS))

$(ENGINE_VIEW_DIR)/csv_tile_%.lib: $(ENGINE_VIEW_DIR)/views.inputs
	$(tile_layout_env) LIB_FILES='$(TILE_LIBS_$(call tile_upper,$*))' SDC_FILE=$(TILE_DIR)/abstract.sdc \
	  TILE_DATABASE=$(TILE_DIR)/final.odb VIEW_DIR=$(ENGINE_VIEW_DIR) VIEW_CORNER=$* \
	  $(ENGINE_LAYPNR) -log $(ENGINE_VIEW_DIR)/views_$*.log flow/engine/tile_views.tcl > /dev/null \
	  || { tail -20 $(ENGINE_VIEW_DIR)/views_$*.log; exit 1; }

# Views of the routed tile, for the top's layout steps
$(ENGINE_FLOW_VIEW_DIR)/views.inputs: engine_force $(TILE_DIR)/routed.odb $(TILE_DIR)/abstract.sdc
	$(call engine_hash,$(TILE_DIR)/routed.odb $(TILE_DIR)/abstract.sdc flow/engine/libraries.tcl flow/engine/tile_views.tcl,$(TILE_VTS))

$(ENGINE_FLOW_VIEW_DIR)/csv_tile_%.lib: $(ENGINE_FLOW_VIEW_DIR)/views.inputs
	$(tile_layout_env) LIB_FILES='$(TILE_LIBS_$(call tile_upper,$*))' SDC_FILE=$(TILE_DIR)/abstract.sdc \
	  TILE_DATABASE=$(TILE_DIR)/routed.odb VIEW_DIR=$(ENGINE_FLOW_VIEW_DIR) VIEW_CORNER=$* \
	  $(ENGINE_LAYPNR) -log $(ENGINE_FLOW_VIEW_DIR)/views_$*.log flow/engine/tile_views.tcl > /dev/null \
	  || { tail -20 $(ENGINE_FLOW_VIEW_DIR)/views_$*.log; exit 1; }

# Clock tree, timing repair against the tree and legalization
$(ENGINE_DIR)/cts.inputs: engine_force $(ENGINE_DIR)/placed.odb engine_tile_flow_views
	$(call engine_hash,$(ENGINE_DIR)/placed.odb $(foreach corner,ss ff,$(ENGINE_FLOW_VIEW_DIR)/csv_tile_$(corner).lib) $(ENGINE_SDC_FUNC) flow/engine/cts.tcl,$(ENGINE_LIBS_FF) $(ENGINE_CTS_ROOT_BUFFER) $(ENGINE_CTS_BUFFERS) $(ENGINE_CTS_MAX_SKEW) $(ENGINE_CTS_MAX_SLEW) $(ENGINE_SETUP_MARGIN) $(ENGINE_HOLD_MARGIN) $(ENGINE_DONT_USE) $(ENGINE_THREADS))

$(ENGINE_DIR)/cts.odb: $(ENGINE_DIR)/cts.inputs
	$(engine_layout_env) $(engine_corner_env) CTS_ROOT_BUFFER=$(ENGINE_CTS_ROOT_BUFFER) \
	  CTS_BUFFERS='$(ENGINE_CTS_BUFFERS)' CTS_MAX_SKEW='$(ENGINE_CTS_MAX_SKEW)' CTS_MAX_SLEW='$(ENGINE_CTS_MAX_SLEW)' \
	  $(ENGINE_LAYPNR) -log $(ENGINE_DIR)/cts.log flow/engine/cts.tcl > /dev/null \
	  || { tail -20 $(ENGINE_DIR)/cts.log; exit 1; }
	@grep -E '^(cts:|worst slack|tns|Design area)' $(ENGINE_DIR)/cts.log

# Global route with timing repair on its wires
$(ENGINE_DIR)/global_route.inputs: engine_force $(ENGINE_DIR)/cts.odb
	$(call engine_hash,$(ENGINE_DIR)/cts.odb $(ENGINE_SDC_FUNC) flow/engine/route.tcl,$(ENGINE_LIBS_FF) $(ENGINE_ROUTE_ADJUSTMENT) $(ENGINE_SETUP_MARGIN) $(ENGINE_HOLD_MARGIN) $(ENGINE_DONT_USE) $(ENGINE_THREADS))

$(ENGINE_DIR)/global_route.odb: $(ENGINE_DIR)/global_route.inputs
	$(engine_layout_env) $(engine_corner_env) ROUTE_ADJUSTMENT='$(ENGINE_ROUTE_ADJUSTMENT)' \
	  $(ENGINE_LAYPNR) -log $(ENGINE_DIR)/global_route.log flow/engine/route.tcl > /dev/null \
	  || { tail -20 $(ENGINE_DIR)/global_route.log; exit 1; }
	@grep -E '^(route:|worst slack|tns)' $(ENGINE_DIR)/global_route.log

# Settings of the detailed route and finishing stages
# The router's thread count is pinned so that its results repeat from run to run. The tile is
# taken into the GDS from its own merged GDS, so that it stays one cell referenced eight times.
# The tile's GDS is read first, so that the top reuses the kit's cells that it holds. Read after
# the kit's GDS, each of those cells came in a second time under a new name.
ENGINE_ROUTE_THREADS ?= 8
ENGINE_FILL_CELLS ?= $(foreach vt,$(ENGINE_VTS),FILLERxp5_ASAP7_75t_$(subst VT,,$(vt)) FILLER_ASAP7_75t_$(subst VT,,$(vt)))
ENGINE_GDS_CELLS := $(TILE_DIR)/final.gds \
  $(foreach vt,$(ENGINE_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

.PHONY: engine_route engine_eco engine_final
engine_route: $(ENGINE_DIR)/routed.odb
engine_eco: $(ENGINE_DIR)/eco.odb
engine_final: $(ENGINE_DIR)/final.gds engine_tile_views

# Detailed route
$(ENGINE_DIR)/routed.inputs: engine_force $(ENGINE_DIR)/global_route.odb
	$(call engine_hash,$(ENGINE_DIR)/global_route.odb $(ENGINE_SDC_FUNC) flow/engine/detail_route.tcl,$(ENGINE_LIBS_FF) $(ENGINE_DONT_USE) $(ENGINE_ROUTE_THREADS))

$(ENGINE_DIR)/routed.odb: $(ENGINE_DIR)/routed.inputs
	$(engine_layout_env) $(engine_corner_env) \
	  laypnr -threads $(ENGINE_ROUTE_THREADS) -no_splash -exit -log $(ENGINE_DIR)/route.log flow/engine/detail_route.tcl \
	  > /dev/null || { tail -20 $(ENGINE_DIR)/route.log; exit 1; }
	@grep -E '^(route:|worst slack|tns)' $(ENGINE_DIR)/route.log

# Timing ECO on the routed top in both modes
# Hold is repaired with the margin used before the route. A margin of 10 ps padded the ingress
# pins, whose paths also carry the boundary counts, past their setup on the trial RTL of the yield,
# sparse and pair trials. Clock gates whose registers read over 54 ps at
# TT, the sign-off limit of 60 ps less a tenth, are sized up. Setup is repaired with 15 ps of
# margin, because the final report's extraction read the link's space path 5 ps worse than the
# ECO's own on the pacing RTL (+4.3 ps in the ECO, -0.7 ps after the fill). A register that still
# misses setup on the extracted wires gets a BUFx2 on its clock pin, about 12 ps at SS and 6 at FF,
# where the paths from its outputs keep 30 ps of setup and 15 of hold. On each path still under 3 ps
# the LVT cells whose outputs keep 15 ps of hold are then swapped to their SLVT twins.
ENGINE_ECO_SETUP_MARGIN ?= 15
ENGINE_ECO_HOLD_MARGIN ?= 5
ENGINE_ECO_SKEW_CELL ?= BUFx2_ASAP7_75t_L
ENGINE_ECO_SKEW_SETUP_ROOM ?= 30
ENGINE_ECO_SKEW_HOLD_ROOM ?= 15
ENGINE_ECO_SWAP_SETUP_AIM ?= 3
ENGINE_ECO_CLOCK_SLEW ?= 54
ENGINE_ECO_SCAN_PAD ?= BUFx2_ASAP7_75t_L
ENGINE_LIBS_TT := $(subst _SS_,_TT_,$(ENGINE_LIBS_SS))
ENGINE_ECO_VIEWS := $(foreach corner,ss tt ff,$(ENGINE_FLOW_VIEW_DIR)/csv_tile_$(corner).lib)
$(ENGINE_DIR)/eco.inputs: engine_force $(ENGINE_DIR)/routed.odb
	$(call engine_hash,$(ENGINE_DIR)/routed.odb $(ENGINE_ECO_VIEWS) $(ENGINE_SDC_FUNC) $(ENGINE_SDC_SHIFT) flow/engine/eco.tcl,$(ENGINE_LIBS_TT) $(ENGINE_LIBS_FF) $(ENGINE_DONT_USE) $(ENGINE_SLEW_MARGIN) $(ENGINE_CAP_MARGIN) $(ENGINE_ECO_SETUP_MARGIN) $(ENGINE_ECO_SKEW_CELL) $(ENGINE_ECO_SKEW_SETUP_ROOM) $(ENGINE_ECO_SKEW_HOLD_ROOM) $(ENGINE_ECO_SWAP_SETUP_AIM) $(ENGINE_ECO_HOLD_MARGIN) $(ENGINE_ECO_CLOCK_SLEW) $(ENGINE_ECO_SCAN_PAD) $(ENGINE_ROUTE_THREADS))

$(ENGINE_DIR)/eco.odb: $(ENGINE_DIR)/eco.inputs
	rm -f $(ENGINE_DIR)/eco.odb $(ENGINE_DIR)/eco_drc.rpt
	$(engine_layout_env) $(engine_corner_env) SHIFT_SDC_FILE=$(ENGINE_SDC_SHIFT) \
	  TYPICAL_LIB_FILES='$(ENGINE_LIBS_TT) $(ENGINE_FLOW_VIEW_DIR)/csv_tile_tt.lib' \
	  SETUP_SLACK_MARGIN='$(ENGINE_ECO_SETUP_MARGIN)' HOLD_SLACK_MARGIN='$(ENGINE_ECO_HOLD_MARGIN)' \
	  SKEW_CELL='$(ENGINE_ECO_SKEW_CELL)' SKEW_SETUP_ROOM='$(ENGINE_ECO_SKEW_SETUP_ROOM)' \
	  SKEW_HOLD_ROOM='$(ENGINE_ECO_SKEW_HOLD_ROOM)' SWAP_SETUP_AIM='$(ENGINE_ECO_SWAP_SETUP_AIM)' SCAN_PAD_CELL='$(ENGINE_ECO_SCAN_PAD)' CLOCK_SLEW_AIM='$(ENGINE_ECO_CLOCK_SLEW)' \
	  laypnr -threads $(ENGINE_ROUTE_THREADS) -no_splash -exit -log $(ENGINE_DIR)/eco.log flow/engine/eco.tcl \
	  > /dev/null || { tail -20 $(ENGINE_DIR)/eco.log; exit 1; }
	@grep -E '^eco:' $(ENGINE_DIR)/eco.log

# Filler cells, final database, DEF, netlist and the merged GDS
$(ENGINE_DIR)/final.inputs: engine_force $(ENGINE_DIR)/eco.odb
	$(call engine_hash,$(ENGINE_DIR)/eco.odb $(ENGINE_SDC_FUNC) flow/engine/finish.tcl flow/engine/grid_ends.tcl,$(ENGINE_LIBS_FF) $(ENGINE_FILL_CELLS))

$(ENGINE_DIR)/final.odb: $(ENGINE_DIR)/final.inputs
	$(engine_layout_env) $(engine_corner_env) FILL_CELLS='$(ENGINE_FILL_CELLS)' \
	  $(ENGINE_LAYPNR) -log $(ENGINE_DIR)/finish.log flow/engine/finish.tcl > /dev/null \
	  || { tail -20 $(ENGINE_DIR)/finish.log; exit 1; }
	@grep -E '^(finish:|worst slack|tns)' $(ENGINE_DIR)/finish.log

$(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.v: $(ENGINE_DIR)/final.odb

# The GDS follows final.odb as well, because make keeps the time stamp of final.def, which no
# recipe of its own writes, from before the finish stage ran.
$(ENGINE_DIR)/final.gds: $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.def $(ENGINE_GDS_CELLS) flow/tile/merge_gds.py
	$(PYTHON_EXE) flow/tile/merge_gds.py --def $(ENGINE_DIR)/final.def \
	  --lefs '$(ENGINE_TECH_LEF) $(ENGINE_CELL_LEFS) $(ENGINE_TILE_LEF)' --cells '$(ENGINE_GDS_CELLS)' \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(ENGINE) --out $@ \
	  > $(ENGINE_DIR)/merge_gds.log 2>&1 || { tail -20 $(ENGINE_DIR)/merge_gds.log; exit 1; }
	@grep '^gds:' $(ENGINE_DIR)/merge_gds.log

# Hand-off views, flat timing and the clock report
# These steps read the final databases that $(BUILD) holds and never rebuild them, so that they run
# as well on a layout built in another folder. A missing database or view stops them. The views go
# into $(BUILD)/handoff/<level>/, and the flat reports into $(BUILD)/flat/, one laypnr session for
# each corner, or each corner and mode.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_TILE_DIR := $(HANDOFF_DIR)/$(TILE)
HANDOFF_ENGINE_DIR := $(HANDOFF_DIR)/$(ENGINE)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
HANDOFF_LAYPNR := laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
handoff_libs = $(sort $(subst _SS_,_$(call tile_upper,$(1))_,$(ENGINE_LIBS_SS)) $(TILE_LIBS_$(call tile_upper,$(1))))

# Stop when a file that a step reads is missing
define handoff_require
	@for file in $(1); do test -f $$file || { echo "$(@F): $$file is missing"; exit 1; }; done
endef

.PHONY: handoff tile_handoff engine_handoff flat_timing clock_report flat_timing_case clock_report_case \
  liberty_check liberty_check_case

TILE_HANDOFF_VIEWS := $(addprefix $(HANDOFF_TILE_DIR)/,$(TILE).v $(TILE).gds $(TILE).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TILE)_$(corner).spef $(TILE)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(TILE).$(mode).sdc))
ENGINE_HANDOFF_VIEWS := $(addprefix $(HANDOFF_ENGINE_DIR)/,$(ENGINE).v $(ENGINE).gds $(ENGINE).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(ENGINE)_$(corner).spef $(ENGINE)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(ENGINE).$(mode).sdc))
tile_handoff: $(TILE_HANDOFF_VIEWS)
engine_handoff: $(ENGINE_HANDOFF_VIEWS)
handoff: tile_handoff engine_handoff

# Tile views
# The tile's Liberty views are those of the final tile that sign-off reads (engine_tile_views),
# copied once they are found newer than the final tile.
HANDOFF_TILE_SOURCES := $(TILE_DIR)/final.odb $(TILE_DIR)/final.v $(TILE_DIR)/final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(ENGINE_VIEW_DIR)/$(TILE)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(TILE).$(mode).sdc)
$(HANDOFF_TILE_DIR)/views.inputs: engine_force
	$(call handoff_require,$(HANDOFF_TILE_SOURCES))
	@for corner in $(HANDOFF_CORNERS); do \
	  test $(ENGINE_VIEW_DIR)/$(TILE)_$$corner.lib -nt $(TILE_DIR)/final.odb || { \
	    echo "$(@F): $(ENGINE_VIEW_DIR)/$(TILE)_$$corner.lib is older than the final tile"; exit 1; }; \
	done
	$(call engine_hash,$(HANDOFF_TILE_SOURCES) flow/signoff/views.tcl,$(TILE_VTS) $(HANDOFF_CORNERS))

$(HANDOFF_TILE_DIR)/$(TILE)_%.spef: $(HANDOFF_TILE_DIR)/views.inputs
	PLATFORM_DIR='$(PLATFORM_DIR)' LIB_FILES='$(TILE_LIBS_$(call tile_upper,$*))' \
	  VIEW_DATABASE=$(TILE_DIR)/final.odb VIEW_DIR=$(@D) VIEW_CORNER=$* VIEW_LEF=$(@D)/$(TILE).lef \
	  $(HANDOFF_LAYPNR) -log $(@D)/views_$*.log flow/signoff/views.tcl > /dev/null \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }
	@grep '^views:' $(@D)/views_$*.log
	@if [ $* = ss ]; then \
	  if cmp -s $(@D)/$(TILE).lef $(TILE_DIR)/$(TILE).lef; then \
	    echo "handoff: the routed tile's abstract equals $(TILE_DIR)/$(TILE).lef"; \
	  else \
	    echo "handoff: the routed tile's abstract differs from $(TILE_DIR)/$(TILE).lef"; \
	  fi; \
	fi

$(HANDOFF_TILE_DIR)/$(TILE).lef: $(HANDOFF_TILE_DIR)/$(TILE)_ss.spef
	@test -f $@ || { echo "$@ was not written"; exit 1; }

$(HANDOFF_TILE_DIR)/$(TILE)_%.lib: $(HANDOFF_TILE_DIR)/views.inputs
	cp $(ENGINE_VIEW_DIR)/$(TILE)_$*.lib $@

$(HANDOFF_TILE_DIR)/$(TILE).v: $(HANDOFF_TILE_DIR)/views.inputs
	cp $(TILE_DIR)/final.v $@

$(HANDOFF_TILE_DIR)/$(TILE).gds: $(HANDOFF_TILE_DIR)/views.inputs
	cp $(TILE_DIR)/final.gds $@

$(HANDOFF_TILE_DIR)/$(TILE).%.sdc: $(HANDOFF_TILE_DIR)/views.inputs
	cp constraints/$(TILE).$*.sdc $@

# Top views
# The top's Liberty views are written as the tile's are, one corner a session with the tiles' views
# of that corner, from a copy of the functional SDC without set_driving_cell.
$(ENGINE_DIR)/abstract.sdc: engine_force
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $(ENGINE_SDC_FUNC) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

HANDOFF_ENGINE_SOURCES := $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.v $(ENGINE_DIR)/final.gds \
  $(ENGINE_DIR)/abstract.sdc $(foreach corner,$(HANDOFF_CORNERS),$(ENGINE_VIEW_DIR)/$(TILE)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(ENGINE).$(mode).sdc)
$(HANDOFF_ENGINE_DIR)/views.inputs: engine_force $(ENGINE_DIR)/abstract.sdc
	$(call handoff_require,$(HANDOFF_ENGINE_SOURCES))
	$(call engine_hash,$(HANDOFF_ENGINE_SOURCES) flow/signoff/views.tcl flow/signoff/timing_view.tcl,$(ENGINE_VTS) $(HANDOFF_CORNERS))

$(HANDOFF_ENGINE_DIR)/$(ENGINE)_%.spef: $(HANDOFF_ENGINE_DIR)/views.inputs
	PLATFORM_DIR='$(PLATFORM_DIR)' LIB_FILES='$(call handoff_libs,$*) $(ENGINE_VIEW_DIR)/$(TILE)_$*.lib' \
	  VIEW_DATABASE=$(ENGINE_DIR)/final.odb VIEW_DIR=$(@D) VIEW_CORNER=$* VIEW_LEF=$(@D)/$(ENGINE).lef \
	  $(HANDOFF_LAYPNR) -log $(@D)/views_$*.log flow/signoff/views.tcl > /dev/null \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }
	@grep '^views:' $(@D)/views_$*.log

$(HANDOFF_ENGINE_DIR)/$(ENGINE).lef: $(HANDOFF_ENGINE_DIR)/$(ENGINE)_ss.spef
	@test -f $@ || { echo "$@ was not written"; exit 1; }

$(HANDOFF_ENGINE_DIR)/$(ENGINE)_%.lib: $(HANDOFF_ENGINE_DIR)/views.inputs
	PLATFORM_DIR='$(PLATFORM_DIR)' LIB_FILES='$(call handoff_libs,$*) $(ENGINE_VIEW_DIR)/$(TILE)_$*.lib' \
	  VIEW_DATABASE=$(ENGINE_DIR)/final.odb VIEW_SDC=$(ENGINE_DIR)/abstract.sdc VIEW_DIR=$(@D) VIEW_CORNER=$* \
	  $(HANDOFF_LAYPNR) -log $(@D)/timing_view_$*.log flow/signoff/timing_view.tcl > /dev/null \
	  || { tail -20 $(@D)/timing_view_$*.log; exit 1; }
	@grep '^timing view:' $(@D)/timing_view_$*.log

$(HANDOFF_ENGINE_DIR)/$(ENGINE).v: $(HANDOFF_ENGINE_DIR)/views.inputs
	cp $(ENGINE_DIR)/final.v $@

$(HANDOFF_ENGINE_DIR)/$(ENGINE).gds: $(HANDOFF_ENGINE_DIR)/views.inputs
	cp $(ENGINE_DIR)/final.gds $@

$(HANDOFF_ENGINE_DIR)/$(ENGINE).%.sdc: $(HANDOFF_ENGINE_DIR)/views.inputs
	cp constraints/$(ENGINE).$*.sdc $@

# Liberty views against the routed layouts' port slacks, one session a level, corner and source
# Each view is timed inside a wrapper with its level's ports, and its layout is extracted as the
# view was written. Both read the view's SDC, and each port's setup and hold slack must agree.
LIBERTY_CHECK_DIR := $(HANDOFF_DIR)/liberty_check
LIBERTY_CHECK_TOLERANCE ?= 2
LIBERTY_CHECK_RUNS := $(foreach level,$(TILE) $(ENGINE),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner)))
liberty_check_database = $(if $(filter $(TILE),$(1)),$(TILE_DIR),$(ENGINE_DIR))/final.odb
liberty_check_sdc = $(if $(filter $(TILE),$(1)),$(TILE_DIR),$(ENGINE_DIR))/abstract.sdc

define liberty_check_rules
$(LIBERTY_CHECK_DIR)/$(1)_$(2).layout.txt: $(HANDOFF_DIR)/$(1)/views.inputs flow/signoff/port_slacks.tcl \
  $(if $(filter $(ENGINE),$(1)),$(HANDOFF_TILE_DIR)/$(TILE)_$(2).lib)
	@mkdir -p $(LIBERTY_CHECK_DIR)
	PLATFORM_DIR='$(PLATFORM_DIR)' LIB_FILES='$(call handoff_libs,$(2)) $(if $(filter $(ENGINE),$(1)),$(HANDOFF_TILE_DIR)/$(TILE)_$(2).lib)' \
	  SLACK_SOURCE=layout SLACK_DATABASE=$(call liberty_check_database,$(1)) SDC_FILE=$(call liberty_check_sdc,$(1)) \
	  SLACK_FILE=$(LIBERTY_CHECK_DIR)/$(1)_$(2).layout.txt \
	  $(HANDOFF_LAYPNR) -log $(LIBERTY_CHECK_DIR)/$(1)_$(2).layout.log flow/signoff/port_slacks.tcl > /dev/null \
	  || { tail -20 $(LIBERTY_CHECK_DIR)/$(1)_$(2).layout.log; exit 1; }
	@grep '^port slacks:' $(LIBERTY_CHECK_DIR)/$(1)_$(2).layout.log

$(LIBERTY_CHECK_DIR)/$(1)_$(2).view.txt: $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(LIBERTY_CHECK_DIR)/$(1)_view.v flow/signoff/port_slacks.tcl
	PLATFORM_DIR='$(PLATFORM_DIR)' LIB_FILES='$(call handoff_libs,$(2)) $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib' \
	  SLACK_SOURCE=view SLACK_NETLIST=$(LIBERTY_CHECK_DIR)/$(1)_view.v SLACK_TOP=$(1)_view \
	  SDC_FILE=$(call liberty_check_sdc,$(1)) SLACK_FILE=$(LIBERTY_CHECK_DIR)/$(1)_$(2).view.txt \
	  $(HANDOFF_LAYPNR) -log $(LIBERTY_CHECK_DIR)/$(1)_$(2).view.log flow/signoff/port_slacks.tcl > /dev/null \
	  || { tail -20 $(LIBERTY_CHECK_DIR)/$(1)_$(2).view.log; exit 1; }
	@grep '^port slacks:' $(LIBERTY_CHECK_DIR)/$(1)_$(2).view.log
endef

define liberty_check_wrapper
$(LIBERTY_CHECK_DIR)/$(1)_view.v: $(HANDOFF_DIR)/$(1)/$(1).v scripts/check_liberty.py
	@mkdir -p $(LIBERTY_CHECK_DIR)
	$(PYTHON) scripts/check_liberty.py wrapper --netlist $(HANDOFF_DIR)/$(1)/$(1).v --output $(LIBERTY_CHECK_DIR)/$(1)_view.v
endef

$(foreach level,$(TILE) $(ENGINE),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call liberty_check_rules,$(level),$(corner)))))
$(foreach level,$(TILE) $(ENGINE),$(eval $(call liberty_check_wrapper,$(level))))

# Compare every level and corner, and fail if any differs
liberty_check: $(foreach run,$(LIBERTY_CHECK_RUNS),$(LIBERTY_CHECK_DIR)/$(run).layout.txt $(LIBERTY_CHECK_DIR)/$(run).view.txt)
	@status=0; rm -f $(LIBERTY_CHECK_DIR)/liberty_check.summary; \
	for run in $(LIBERTY_CHECK_RUNS); do \
	  level=$${run%_*}; corner=$${run##*_}; \
	  if [ $$level = $(TILE) ]; then sdc=$(TILE_DIR)/abstract.sdc; else sdc=$(ENGINE_DIR)/abstract.sdc; fi; \
	  $(PYTHON) scripts/check_liberty.py compare --layout $(LIBERTY_CHECK_DIR)/$$run.layout.txt \
	    --view $(LIBERTY_CHECK_DIR)/$$run.view.txt --sdc $$sdc --label "$$level $$corner" \
	    --tolerance $(LIBERTY_CHECK_TOLERANCE) > $(LIBERTY_CHECK_DIR)/$$run.compare.log || status=1; \
	  tee -a $(LIBERTY_CHECK_DIR)/liberty_check.summary < $(LIBERTY_CHECK_DIR)/$$run.compare.log; \
	done; \
	if [ $$status = 0 ]; then echo "liberty_check: every view agrees with its layout" | tee -a $(LIBERTY_CHECK_DIR)/liberty_check.summary; \
	else echo "liberty_check: FAIL" | tee -a $(LIBERTY_CHECK_DIR)/liberty_check.summary; fi; \
	exit $$status

# The check must refuse the fast corner's view of the tile against its slow corner's layout
liberty_check_case: $(LIBERTY_CHECK_DIR)/$(TILE)_ss.layout.txt $(LIBERTY_CHECK_DIR)/$(TILE)_ff.view.txt
	@if $(PYTHON) scripts/check_liberty.py compare --layout $(LIBERTY_CHECK_DIR)/$(TILE)_ss.layout.txt \
	  --view $(LIBERTY_CHECK_DIR)/$(TILE)_ff.view.txt --sdc $(TILE_DIR)/abstract.sdc --label "$(TILE) ss against the ff view" \
	  --tolerance $(LIBERTY_CHECK_TOLERANCE) > $(LIBERTY_CHECK_DIR)/wrong_corner.log; then \
	  cat $(LIBERTY_CHECK_DIR)/wrong_corner.log; echo "liberty_check_case: the check passed the ff view against the ss layout"; exit 1; fi
	@cat $(LIBERTY_CHECK_DIR)/wrong_corner.log
	@grep -q 'FAIL: [0-9]* slacks differ' $(LIBERTY_CHECK_DIR)/wrong_corner.log
	@echo "liberty_check_case: the check refused the ff view against the ss layout, as it must"

# Flat timing and clock report of the top with every tile, one session a corner and mode
# Both read the hand-off netlists and parasitics. The clock limits are the specification's, and
# are held in both modes.
FLAT_DIR := $(BUILD)/flat
FLAT_CASE_DIR := $(FLAT_DIR)/case
FLAT_RUNS := ss_func ss_shift ff_func ff_shift
FLAT_LAYPNR := laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
CLOCK_INSERTION_LIMIT ?= 600
CLOCK_SKEW_LIMIT ?= 100
FLAT_INPUTS := $(HANDOFF_TILE_DIR)/$(TILE).v $(HANDOFF_ENGINE_DIR)/$(ENGINE).v \
  $(foreach corner,ss ff,$(HANDOFF_TILE_DIR)/$(TILE)_$(corner).spef $(HANDOFF_ENGINE_DIR)/$(ENGINE)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(ENGINE).$(mode).sdc) flow/signoff/flat_design.tcl
flat_corner = $(firstword $(subst _, ,$(1)))
flat_mode = $(lastword $(subst _, ,$(1)))
flat_env = LIB_FILES='$(call handoff_libs,$(1))' DESIGN_NAME=$(ENGINE) \
  FLAT_TOP_SPEF=$(HANDOFF_ENGINE_DIR)/$(ENGINE)_$(1).spef FLAT_BLOCK_SPEF=$(HANDOFF_TILE_DIR)/$(TILE)_$(1).spef \
  FLAT_CORNER=$(1) FLAT_MODE=$(2) SDC_FILE=$(3)
flat_netlists = $(HANDOFF_TILE_DIR)/$(TILE).v $(HANDOFF_ENGINE_DIR)/$(ENGINE).v
clock_env = CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)

# Collect the judged lines of every report, and fail on a missing line or a run that failed
define flat_summary
	@status=0; rm -f $(2); \
	for report in $(1); do \
	  run=$$(basename $$report .rpt | sed "s/^clock_//"); \
	  for key in $(3) result; do \
	    [ "$$(grep -c "^$$key: " $$report)" = 1 ] || { echo "$(4): $$report holds no single $$key line" | tee -a $(2); status=1; }; \
	  done; \
	  grep -E "^($$(echo $(3) | tr ' ' '|')|result): " $$report | sed "s/^/$(4): $$run /" | tee -a $(2); \
	  grep -q '^result: pass$$' $$report || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "$(4): every run passed" | tee -a $(2); \
	else echo "$(4): FAIL" | tee -a $(2); fi; \
	exit $$status
endef

FLAT_REPORTS := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).rpt)
$(FLAT_REPORTS): $(FLAT_DIR)/%.rpt: $(FLAT_INPUTS) flow/signoff/flat_timing.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call flat_env,$(call flat_corner,$*),$(call flat_mode,$*),constraints/$(ENGINE).$(call flat_mode,$*).sdc) \
	  FLAT_NETLISTS='$(flat_netlists)' FLAT_REPORT=$@ \
	  $(FLAT_LAYPNR) -log $(FLAT_DIR)/$*.log flow/signoff/flat_timing.tcl > /dev/null \
	  || { tail -20 $(FLAT_DIR)/$*.log; exit 1; }
	@grep '^flat timing:' $(FLAT_DIR)/$*.log

flat_timing: $(FLAT_REPORTS)
	$(call flat_summary,$(FLAT_REPORTS),$(FLAT_DIR)/flat_timing.summary,setup hold,flat timing)

CLOCK_REPORTS := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/clock_$(run).rpt)
$(CLOCK_REPORTS): $(FLAT_DIR)/clock_%.rpt: $(FLAT_INPUTS) flow/signoff/clock_report.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call flat_env,$(call flat_corner,$*),$(call flat_mode,$*),constraints/$(ENGINE).$(call flat_mode,$*).sdc) \
	  $(clock_env) FLAT_NETLISTS='$(flat_netlists)' CLOCK_REPORT=$@ CLOCK_ARRIVALS=$(FLAT_DIR)/clock_$*.arrivals \
	  $(FLAT_LAYPNR) -log $(FLAT_DIR)/clock_$*.log flow/signoff/clock_report.tcl > /dev/null \
	  || { tail -20 $(FLAT_DIR)/clock_$*.log; exit 1; }
	@grep '^clock report:' $(FLAT_DIR)/clock_$*.log

clock_report: $(CLOCK_REPORTS)
	$(call flat_summary,$(CLOCK_REPORTS),$(FLAT_DIR)/clock_report.summary,insertion skew,clock report)

# Flat timing must fail on a period that the layout cannot meet
# The fast corner's functional mode is taken because it passes at the real period.
FLAT_CASE_PERIOD ?= 600
flat_timing_case: $(FLAT_INPUTS) flow/signoff/flat_timing.tcl
	@mkdir -p $(FLAT_CASE_DIR)
	@rm -f $(FLAT_CASE_DIR)/ff_func_tight.rpt
	sed -E 's/^set period [0-9.]+$$/set period $(FLAT_CASE_PERIOD)/' constraints/$(ENGINE).func.sdc \
	  > $(FLAT_CASE_DIR)/$(ENGINE).tight.sdc
	@grep -q '^set period $(FLAT_CASE_PERIOD)$$' $(FLAT_CASE_DIR)/$(ENGINE).tight.sdc \
	  || { echo "flat_timing_case: no period line to tighten"; exit 1; }
	$(call flat_env,ff,func,$(FLAT_CASE_DIR)/$(ENGINE).tight.sdc) \
	  FLAT_NETLISTS='$(flat_netlists)' FLAT_REPORT=$(FLAT_CASE_DIR)/ff_func_tight.rpt \
	  $(FLAT_LAYPNR) -log $(FLAT_CASE_DIR)/ff_func_tight.log flow/signoff/flat_timing.tcl > /dev/null \
	  || { tail -20 $(FLAT_CASE_DIR)/ff_func_tight.log; exit 1; }
	@grep '^flat timing:' $(FLAT_CASE_DIR)/ff_func_tight.log
	@grep -q '^result: FAIL, setup ' $(FLAT_CASE_DIR)/ff_func_tight.rpt \
	  || { echo "flat_timing_case: the check passed a period of $(FLAT_CASE_PERIOD) ps"; exit 1; }
	@echo "flat_timing_case: the check failed at a period of $(FLAT_CASE_PERIOD) ps, as it must"

# The clock report must fail when one tile's clock root buffer is a weak cell
# The bad input is a copy of the tile's netlist under another module name, with the cell on the
# tile's clk port swapped, and a copy of the top's netlist that binds one tile to it.
CLOCK_CASE_TILE ?= u_tile6
CLOCK_CASE_CELL ?= BUFx2_ASAP7_75t_L
CLOCK_CASE_TILE_NETLIST := $(FLAT_CASE_DIR)/$(TILE)_weak_root.v
CLOCK_CASE_ENGINE_NETLIST := $(FLAT_CASE_DIR)/$(ENGINE)_weak_root.v
clock_report_case: $(FLAT_INPUTS) flow/signoff/clock_report.tcl
	@mkdir -p $(FLAT_CASE_DIR)
	@rm -f $(FLAT_CASE_DIR)/clock_weak_root.rpt
	sed -E -e 's/^module $(TILE) \(/module $(TILE)_weak_root (/' \
	  -e 's/^ [A-Za-z0-9_]+ ([^ ]+) \(\.A\(clk\),$$/ $(CLOCK_CASE_CELL) \1 (.A(clk),/' \
	  $(HANDOFF_TILE_DIR)/$(TILE).v > $(CLOCK_CASE_TILE_NETLIST)
	sed -E 's/^ $(TILE) $(CLOCK_CASE_TILE) \(/ $(TILE)_weak_root $(CLOCK_CASE_TILE) (/' \
	  $(HANDOFF_ENGINE_DIR)/$(ENGINE).v > $(CLOCK_CASE_ENGINE_NETLIST)
	@[ "$$(grep -c '^ $(CLOCK_CASE_CELL) [^ ]* (.A(clk),$$' $(CLOCK_CASE_TILE_NETLIST))" = 1 ] \
	  || { echo "clock_report_case: no single cell on the tile's clk port to swap"; exit 1; }
	@[ "$$(grep -c '^ $(TILE)_weak_root $(CLOCK_CASE_TILE) (' $(CLOCK_CASE_ENGINE_NETLIST))" = 1 ] \
	  || { echo "clock_report_case: no single instance $(CLOCK_CASE_TILE) to rebind"; exit 1; }
	@grep '^ $(CLOCK_CASE_CELL) [^ ]* (.A(clk),$$' $(CLOCK_CASE_TILE_NETLIST) \
	  | sed 's/^/clock_report_case: $(CLOCK_CASE_TILE) root /'
	$(call flat_env,ss,func,constraints/$(ENGINE).func.sdc) $(clock_env) \
	  FLAT_NETLISTS='$(HANDOFF_TILE_DIR)/$(TILE).v $(CLOCK_CASE_TILE_NETLIST) $(CLOCK_CASE_ENGINE_NETLIST)' \
	  CLOCK_REPORT=$(FLAT_CASE_DIR)/clock_weak_root.rpt CLOCK_ARRIVALS=$(FLAT_CASE_DIR)/clock_weak_root.arrivals \
	  $(FLAT_LAYPNR) -log $(FLAT_CASE_DIR)/clock_weak_root.log flow/signoff/clock_report.tcl > /dev/null \
	  || { tail -20 $(FLAT_CASE_DIR)/clock_weak_root.log; exit 1; }
	@grep '^clock report:' $(FLAT_CASE_DIR)/clock_weak_root.log
	@grep -q '^result: FAIL, .*skew ' $(FLAT_CASE_DIR)/clock_weak_root.rpt \
	  || { echo "clock_report_case: the report passed a weak clock root in $(CLOCK_CASE_TILE)"; exit 1; }
	@echo "clock_report_case: the report failed on the weak clock root in $(CLOCK_CASE_TILE), as it must"
