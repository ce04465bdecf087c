# Tile views for the top

set ::from_database 1
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULTS_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the timing view of this session's corner
estimate_parasitics -placement
set corner $::env(ABSTRACT_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Write the abstract once, from the slow corner's session
# The tile owns M1 to M6 over its whole area, so those layers are blocked whole.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
