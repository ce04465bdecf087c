# Hand-off timing view of a final layout

# Read the final layout with this corner's libraries only
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
set corner $::env(VIEW_CORNER)
set design [[ord::get_db_block] getName]
puts "timing view: $design at corner $corner"

# Time the layout on its own tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_clock_latency -digits 1

# Write the view
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib
puts "timing view: wrote $::env(VIEW_DIR)/${design}_$corner.lib"
