# Tile floorplan

source [file join [file dirname [info script]] libraries.tcl]

# Read the synthesized netlist
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Sum the cell area that placement starts from
# Each DFFHQN is counted at the area of the SDFH that replaces it right after the floorplan, and each
# signal port but the clock at that of the buffer that placement puts on it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d+)(_ASAP7_75t_\w+)$} $name -> drive suffix]} {
    set name SDFHx${drive}$suffix
  }
  set cell_area [expr {$cell_area + [master_area $name]}]
}
set port_buffers [expr {[llength [$block getBTerms]] - 1}]
set cell_area [expr {$cell_area + $port_buffers * [master_area $::env(PORT_BUFFER)]}]

# Size a square core for the target utilization
# The core is a whole number of rows and sites. A margin of four rows on the north edge keeps the
# pin escape free of cells, and one of two rows elsewhere keeps the end caps off the die edge.
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {$site eq "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set side [expr {sqrt($cell_area / $utilization)}]
set rows [expr {int(ceil($side / $row_height))}]
set sites [expr {int(ceil($side / $site_width))}]
set margin [expr {2 * $row_height}]
set pin_margin [expr {4 * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + $margin + $pin_margin}]
puts [format "floorplan: cell area %.1f um2 with scan flops and port buffers, core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $cell_area $core_width $core_height $rows $die_width $die_height]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Make routing tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place taps and end caps
# ASAP7 needs a tap within 30 um along each well; 25 um between taps keeps every site inside it.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# Swap in scan flops
source [file join [file dirname [info script]] .. common scan_swap.tcl]

# Place pins
source [file join [file dirname [info script]] pins.tcl]

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Write the floorplan
write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
