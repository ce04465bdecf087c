# Tile placement

set ::from_database 1
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Keep signals on M2 to M6
# M1 holds the cells' pins and rails, and the layers above M6 belong to the top.
set_routing_layers -signal M2-M6 -clock M2-M6

# Bar cells as the flow's settings say
set_dont_use $::env(DONT_USE_CELLS)

# Place globally for the scan order
global_placement -density $::env(PLACE_DENSITY) -skip_io

# Stitch the scan chains by location
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Buffer the ports
# Case analysis holds scan_en at 0 in this mode, and buffering skips a port so held. It is lifted
# while the ports and then the scan_en tree are buffered, and put back for timing, so that the tree
# is built for slew and load alone.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set_case_analysis 0 [get_ports scan_en]

# Place for timing
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Repair slew, load and fan-out, the scan_en tree too
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the threshold mix
set counts [dict create cells 0 slvt 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master]} {
    dict incr counts cells
    if {[string match *_SL $master]} {
      dict incr counts slvt
    }
  }
}
puts [format "cells: %d placed, %d SLVT (%.1f%%)" [dict get $counts cells] [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# Report timing at this corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 200 -slack_max 0 -format summary -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1

# Write the placed tile
write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/placed.v
