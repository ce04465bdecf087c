# Engine clock tree

# Read both corners, the routed tile's views among them
# Hold is repaired at SS and FF together, and setup at SS.
define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(RESULTS_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE_CELLS)

# Keep the tree on M5 to M7
# The trunk crosses the whole spine, and clock nets are priced by the layers that they are routed
# on, so the lower layers' resistance would add about 20 ps to every latency. M6 is then the only
# horizontal clock layer, and where the spine is crowded the router drops the wide rule and detours.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# Hold the clock mux beside the clock pins
# Left free, the tree builder moves the mux to the middle of the spine. scan_clk is a plain net
# up to the mux in mode func, so repair then buffers its 480 um with small cells, and in mode shift
# the registers were clocked up to 887 ps after the pin at SS. Locked where placement puts it,
# beside the pins, the mux feeds one tree that both modes share, for about 17 ps more latency in
# mode func.
set mux [[ord::get_db_block] findInst u_clock_mux.u_clock_select]
$mux setPlacementStatus LOCKED
puts "cts: clock mux locked at [$mux getLocation]"

# Build the tree
# The tree reads each tile's own latency from the clock tree arcs of its view, so the tile clk pins
# are reached that much earlier than the spine's registers. The latency of the spine's registers is
# set by the depth of their tree, so the leaves aim at a slow corner slew of 55 ps rather than the
# libraries' 33 ps, and every level gets the wide rule. An aim of 65 ps made every latency about
# 10 ps longer.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr full
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: tree built"

# Source the constraints again with the tree built
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes ss -digits 1
report_clock_skew -scenes ss -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold with a margin at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize
detailed_placement
check_placement -verbose

# Report the tree and timing at each corner
# The latencies with the tiles' own trees added are those of every register of the block.
estimate_parasitics -placement
report_cts
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 1
  report_clock_latency -scenes $corner -include_internal_latency -digits 1
  report_clock_skew -scenes $corner -include_internal_latency -digits 1
}

# Report the clock arrival at each tile clk pin at SS
for {set t 0} {$t < 8} {incr t} {
  set pin [get_pins u_tile$t/clk]
  puts [format "cts: u_tile$t/clk latest %.1f ps" [get_property $pin arrival_max_rise]]
}
report_design_area
foreach corner {ss ff} {
  puts "cts: corner $corner"
  report_checks -scene $corner -path_delay max -format end -group_path_count 5 -digits 1
  report_checks -scene $corner -path_delay min -format end -group_path_count 5 -digits 1
}
report_checks -scene ss -path_delay max -fields {slew cap fanout} -digits 1
report_checks -scene ff -path_delay min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Write the top with its tree
write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
