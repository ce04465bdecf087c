# Port slacks of a final layout or of its timing view

# Read this corner's libraries
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Load the routed layout, or the view inside a wrapper with the same ports
set source $::env(SLACK_SOURCE)
if {$source eq "layout"} {
  read_db $::env(SLACK_DATABASE)
} else {
  read_verilog $::env(SLACK_NETLIST)
  link_design $::env(SLACK_TOP)
}

# Constrain both alike
# ::clock_tree_built stays unset, so the port budgets count from the clock edge at the clock port
# in both sessions. The view holds no register that could serve as the reference of the mean
# register arrival.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extract the routed layout as its view was written
if {$source eq "layout"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Write the worst setup and hold slack through each port but the clocks
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set out [open $::env(SLACK_FILE) w]
puts $out "# port slacks in ps, $source of [current_design]: port setup hold"
set count 0
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} continue
  puts $out "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  incr count
}
close $out
puts "port slacks: $source of [current_design], $count ports written to $::env(SLACK_FILE)"
