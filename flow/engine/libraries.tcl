# Engine libraries

# Read timing libraries, the tile's view among them
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Read physical libraries for a session that starts from a netlist
if {![info exists ::from_database] || !$::from_database} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}
