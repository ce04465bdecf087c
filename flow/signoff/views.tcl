# Hand-off parasitics and abstract of a final layout

# Read the final layout at one corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
set corner $::env(VIEW_CORNER)
set design [[ord::get_db_block] getName]
puts "views: $design at corner $corner"

# Extract with the kit's rules and write the SPEF
# The kit has one set of extraction rules, so every corner's file holds the same parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/${design}_$corner.spef
puts "views: wrote $::env(VIEW_DIR)/${design}_$corner.spef"

# Write the abstract once, from the slow corner's session
# A level owns every layer that it uses over its whole area (the tile M1 to M6, the top M1 to M9),
# so those layers are blocked whole.
if {[info exists ::env(VIEW_LEF)] && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
}
