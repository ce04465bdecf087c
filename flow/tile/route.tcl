# Tile routing

# Read both corners and the tile
define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
set step $::env(ROUTE_STEP)
if {$step eq "global"} {
  read_db $::env(RESULTS_DIR)/cts.odb
} else {
  read_db $::env(RESULTS_DIR)/global_route.odb
}

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# Keep signals on M2 to M6 and clock trunks on M4 to M6
set_routing_layers -signal M2-M6 -clock M4-M6

proc report_corners {stage} {
  foreach corner {ss ff} {
    puts "route: $stage, corner $corner"
    report_checks -scene $corner -path_delay max -format end -group_path_count 5 -digits 1
    report_checks -scene $corner -path_delay min -format end -group_path_count 5 -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

if {$step eq "global"} {
  # Route globally
  set_global_routing_layer_adjustment M2-M6 $::env(ROUTE_ADJUSTMENT)
  global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose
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

  # Check antennas on the global routes
  # The platform's technology LEF states no antenna rules and its libraries hold no diode, so a
  # count above 0 stops the stage rather than being repaired.
  set antennas [check_antennas]
  puts "route: $antennas antenna violations on global routes"
  if {$antennas > 0} {
    error "antenna violations on global routes"
  }

  # Report the repaired global route
  estimate_parasitics -global_routing
  report_corners "global route repaired"
  report_checks -scene ss -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -scene ff -path_delay min -digits 1
  report_clock_latency -scenes ss -digits 1
  report_clock_skew -scenes ss -digits 1
  report_design_area
  report_wire_length -global_route -summary
  write_db $::env(RESULTS_DIR)/global_route.odb
} else {
  # Route in detail
  # Touching route.stop in the results folder ends the route early with its violations left.
  detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt \
    -droute_stop_file $::env(RESULTS_DIR)/route.stop -verbose 1

  # Mend the markers left and count those that remain
  set violations [finish_route]
  puts "route: $violations violations after detailed route"

  # Check antennas on the routed wires
  set antennas [check_antennas]
  puts "route: $antennas antenna violations after detailed route"

  # Write the routed tile before extraction
  write_db $::env(RESULTS_DIR)/routed.odb
  write_def $::env(RESULTS_DIR)/routed.def

  # Report timing on extracted wires
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  report_corners "detailed route"
  report_checks -scene ss -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -scene ff -path_delay min -digits 1
  report_clock_latency -scenes ss -digits 1
  report_clock_latency -scenes ff -digits 1
  report_clock_skew -scenes ss -digits 1
  report_wire_length -detailed_route -summary
}
