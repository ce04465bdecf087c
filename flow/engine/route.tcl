# Engine global route

# Read both corners and the top with its tree
define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(RESULTS_DIR)/cts.odb

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# Keep signals on M2 to M7 and the tree on M5 to M7
# M8 and M9 carry the supply alone, and M1 holds the cells' pins and rails.
set_routing_layers -signal M2-M7 -clock M5-M7

proc report_corners {stage} {
  foreach corner {ss ff} {
    puts "route: $stage, corner $corner"
    report_checks -scene $corner -path_delay max -format end -group_path_count 10 -digits 1
    report_checks -scene $corner -path_delay min -format end -group_path_count 5 -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Route globally
# The route is kept when it ends with overflow, so that its congestion and paths can be read.
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
global_route -allow_congestion -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route"
report_checks -scene ss -path_delay max -fields {slew cap fanout} -digits 1

# Repair limits and timing on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_repair.rpt

# Report the repaired global route
estimate_parasitics -global_routing
report_corners "global route repaired"
report_checks -scene ss -path_delay max -fields {slew cap fanout} -digits 1
report_checks -scene ff -path_delay min -digits 1
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
}
report_failing_paths -format tsv -max_count 40 -file $::env(RESULTS_DIR)/failing_paths.tsv
report_design_area
report_wire_length -global_route -summary
write_db $::env(RESULTS_DIR)/global_route.odb
write_guides $::env(RESULTS_DIR)/route.guide
