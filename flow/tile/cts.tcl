# Tile clock tree

# Read both corners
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
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on M5
# The platform's clock value is 51 ohm/um, near M2's, while long clock wires are routed on M4 to
# M6 (19 ohm/um on M5), so the stock value builds a tree with too many levels.
set_wire_rc -clock -layer M5

# Build the tree
# The skew bound keeps the registers on port paths close to the mean arrival, which the port
# budgets count from.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: tree built"
report_clock_latency -scenes ss -digits 1
report_clock_skew -scenes ss -digits 1

# Source the constraints again with the tree built
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold with a margin at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize
detailed_placement
check_placement -verbose

# Report the tree and timing at each corner
estimate_parasitics -placement
report_cts
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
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

# Write the tile with its tree
write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
