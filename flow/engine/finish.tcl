# Engine finish

# Read both corners and the repaired top
define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(RESULTS_DIR)/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Fill the rows
# Only plain fillers are placed, because decap cells added after routing can break spacing to
# the signal wires on M1.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
puts "finish: $fillers filler cells"

# Check the routing with the fillers in place
set violations [finish_route]
puts "finish: $violations router violations"

# Mend the grid's ends that the design rule manual's bars forbid
source [file dirname [info script]]/grid_ends.tcl
grid_ends::mend

# Write the final top before extraction
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) FILLER*] $::env(RESULTS_DIR)/final.v

# Report timing on extracted wires at each corner
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss ff} {
  puts "finish: corner $corner"
  report_checks -scene $corner -path_delay max -format end -group_path_count 10 -digits 1
  report_checks -scene $corner -path_delay min -format end -group_path_count 5 -digits 1
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_wire_length -detailed_route -summary
