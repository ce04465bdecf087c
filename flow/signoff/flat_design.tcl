# Flat design across the hierarchy

# Read the corner's libraries
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Link the blocks' netlists under the top
# No LEF is read, so the timer keeps the hierarchy. A net that crosses a block's edge stays one net
# through a hierarchical pin, and each level's parasitics annotate their own side of it.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN_NAME)
puts "flat design: linked $::env(DESIGN_NAME) from [llength $::env(FLAT_NETLISTS)] netlists"

# Annotate the top and every block instance
set blocks [get_cells -filter "is_hierarchical == 1" *]
if {[llength $blocks] == 0} {
  error "flat design: the top holds no block instance"
}
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach block $::blocks {
    read_spef -path [get_full_name $block] $::env(FLAT_BLOCK_SPEF)
  }
}
read_parasitics

# Constrain the mode on the built tree
# The SDC counts the port budgets from the register nearest the mean clock arrival, which it finds
# on the wires' parasitics as it is read, so those come first. They are read once more after the
# SDC has set the ports' loads.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics
puts "flat design: parasitics of the top and of [llength $blocks] block instances"

# Capture what a report command prints
proc report_text {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# Check that every driver with a load is annotated
# Drivers whose net has no load (unused sum or carry outputs of adder cells) carry no timing and
# are only counted.
set unloaded 0
set unannotated {}
foreach line [split [report_text report_parasitic_annotation -report_unannotated] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  set driver [get_pins -quiet $line]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $line]
  }
  if {[llength $driver] != 1} {
    error "flat design: unparsed line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {[llength $net] == 1} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend unannotated $line
  }
}
puts "flat design: $unloaded drivers without a load and without parasitics"
if {[llength $unannotated] > 0} {
  error "flat design: [llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}
