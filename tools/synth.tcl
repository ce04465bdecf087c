# Synthesis of one level

# Read the options
# A level that holds hardened blocks names them under -blackbox and lists their timing views after
# the cell libraries, since the first library sets the units.
array set option {-blackbox {} -parameters {} -clock_gate ICGx1_ASAP7_75t_L -threads 8 -leak_price 0.04 -margin 0 -sdc_dir /opt/signoff}
foreach {key value} $argv {
  if {![string match -* $key]} { error "synth.tcl: option expected, got '$key'" }
  set option($key) $value
}
foreach key {-top -files -libs -sdc -out -dont_use} {
  if {![info exists option($key)]} { error "synth.tcl: $key is missing" }
}
set top $option(-top)
set out $option(-out)
file mkdir $out
puts "synth: $top from [llength $option(-files)] files into $out"

# Pin threads
set_thread_count $option(-threads)

# Read libraries
read_liberty -dont_use $option(-dont_use) {*}$option(-libs)

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates for enabled registers
set_clock_gating -cells $option(-clock_gate)

# Set tie cells and layout figures
# The derate figure is a margin on register paths for the wires and buffer trees that placement adds.
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port
set_layout_estimate -figures [list leak_price $option(-leak_price) derate $option(-margin)]

# Read the design
# A trial can set the top's parameters (NAME=VALUE) without an edit of the RTL.
set boxes {}
foreach box $option(-blackbox) { lappend boxes -blackbox $box }
set parameters {}
foreach assignment $option(-parameters) { lappend parameters -parameter $assignment }
read_rtl -top $top {*}$boxes {*}$parameters {*}$option(-files)
read_sdc -read_dir $option(-sdc_dir) $option(-sdc)

# Build
synthesize -stages $out/stages
write_hints $out/stages
report_results
report_estimate -path_count 3
write_netlist $out/synth.v

# Count cells by kind and threshold
set counts [dict create cells 0 flops 0 gates 0 slvt 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *DFF* $master] || [string match SDF* $master]} { dict incr counts flops }
  if {[string match ICG* $master]} { dict incr counts gates }
  if {[string match *_SL $master]} { dict incr counts slvt }
}
set share [expr {[dict get $counts cells] ? 100.0 * [dict get $counts slvt] / [dict get $counts cells] : 0}]
set summary [open $out/synth.summary w]
puts $summary "cells [dict get $counts cells]"
puts $summary "flops [dict get $counts flops]"
puts $summary "clock_gates [dict get $counts gates]"
puts $summary "slvt_cells [dict get $counts slvt]"
puts $summary [format "slvt_pct %.2f" $share]
puts $summary [format "area_um2 %.1f" $area]
puts $summary "ideal_wire_slack_ps [worst_slack -max]"
close $summary
puts [format "synth: %d cells, %d flops, %d clock gates, SLVT %.1f%%, %.0f um2, slack %.1f ps by ideal clocks and fan-out wires" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts gates] $share $area [worst_slack -max]]
