# Engine detailed route

# Read both corners and the top with its global routes
define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(RESULTS_DIR)/global_route.odb

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Route in detail on M2 to M7
# M8 and M9 carry the supply alone, as at global route. Touching route.stop in the results folder
# ends the route early with its violations left.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(RESULTS_DIR)/route_drc.rpt \
  -droute_stop_file $::env(RESULTS_DIR)/route.stop -verbose 1

# Mend the markers left and count those that remain
set violations [finish_route]
puts "route: $violations violations after detailed route"

# Check antennas on the routed wires
set antennas [check_antennas]
puts "route: $antennas antenna violations after detailed route"

# Write the routed top before extraction
write_db $::env(RESULTS_DIR)/routed.odb
write_def $::env(RESULTS_DIR)/routed.def

# Report timing on extracted wires at each corner
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss ff} {
  puts "route: detailed route, corner $corner"
  report_checks -scene $corner -path_delay max -format end -group_path_count 10 -digits 1
  report_checks -scene $corner -path_delay min -format end -group_path_count 5 -digits 1
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
}
report_checks -scene ss -path_delay max -fields {slew cap fanout} -digits 1
report_checks -scene ff -path_delay min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_wire_length -detailed_route -summary
