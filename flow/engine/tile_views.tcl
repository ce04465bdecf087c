# Routed tile views for the top's clock tree

# Read the routed tile at one corner
set ::from_database 1
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TILE_DATABASE)

# Time the tile against its own tree
# The views of the placed tile have ideal clocks, so their clock-to-output arcs leave out the
# tile's tree and carry no clock tree delay for the top's tree to balance against.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Report the tile's own latency at this corner
set corner $::env(VIEW_CORNER)
puts "views: corner $corner"
report_clock_latency -digits 1

# Write the timing view
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
