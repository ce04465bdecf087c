# Clock arrival at every register of the top and its blocks

source [file join [file dirname [info script]] flat_design.tcl]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set label "clock report: $corner $mode"

# Find the mode's clock and its registers
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "clock report: the mode has [llength $clocks] clocks, where one is expected"
}
set clock_name [get_full_name [lindex $clocks 0]]
set pins [all_registers -edge_triggered -clock_pins]
if {[llength $pins] == 0} {
  error "clock report: no register found"
}
set clocked [all_registers -edge_triggered -clock_pins -rise_clock $clocks]
if {[llength $clocked] != [llength $pins]} {
  error "clock report: [expr {[llength $pins] - [llength $clocked]}] of [llength $pins] registers take no rising edge of $clock_name"
}
puts "$label $clock_name reaches [llength $pins] registers"

# Read the derated arrivals
foreach pin $pins {
  set name [get_full_name $pin]
  set early($name) [get_property $pin arrival_min_rise]
  set late($name) [get_property $pin arrival_max_rise]
}

# Read the late arrivals again without the derate
# The derate is a timing margin that the slack checks apply, so skew is judged on the arrivals of
# one analysis, and the derated spread is printed for information only.
unset_timing_derate
foreach pin $pins {
  set arrival([get_full_name $pin]) [get_property $pin arrival_max_rise]
}

# Sum up the arrivals over the whole block and by part
# A part is the top's own registers or one block instance, named by the first level of the path.
foreach block $blocks {
  set is_block([get_full_name $block]) 1
}
proc part_of {name} {
  set first [lindex [split $name /] 0]
  if {$first eq $name || ![info exists ::is_block($first)]} {
    return top
  }
  return $first
}
set names [array names arrival]
set first_name [lindex $names 0]
set lowest $first_name
set highest $first_name
set early_lowest $first_name
set late_highest $first_name
foreach name $names {
  if {$arrival($name) < $arrival($lowest)} { set lowest $name }
  if {$arrival($name) > $arrival($highest)} { set highest $name }
  if {$early($name) < $early($early_lowest)} { set early_lowest $name }
  if {$late($name) > $late($late_highest)} { set late_highest $name }
  set part [part_of $name]
  if {![info exists count($part)]} {
    set count($part) 0
    set part_lowest($part) $arrival($name)
    set part_highest($part) $arrival($name)
  }
  incr count($part)
  set part_lowest($part) [expr {min($part_lowest($part), $arrival($name))}]
  set part_highest($part) [expr {max($part_highest($part), $arrival($name))}]
}
set insertion $arrival($highest)
set skew [expr {$arrival($highest) - $arrival($lowest)}]
set spread [expr {$late($late_highest) - $early($early_lowest)}]

# Judge insertion and skew
set figures [list \
  [format "insertion: %.1f ps at %s, limit %.1f ps" $insertion $highest $insertion_limit] \
  [format "earliest: %.1f ps at %s" $arrival($lowest) $lowest] \
  [format "skew: %.1f ps, limit %.1f ps" $skew $skew_limit] \
  [format "derated spread: %.1f ps, from %.1f ps early to %.1f ps late, not judged" \
    $spread $early($early_lowest) $late($late_highest)]]
foreach line $figures {
  puts "$label $line"
}
set failures {}
if {$insertion > $insertion_limit} {
  lappend failures [format "insertion %.1f ps over %.1f ps" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %.1f ps" $skew $skew_limit]
}
if {[llength $failures] == 0} {
  set result "result: pass"
} else {
  set result "result: FAIL, [join $failures {, }]"
}
puts "$label $result"

# Write the report and every register's arrivals
set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock report, corner $corner, mode $mode, clock $clock_name"
puts $report "SDC $::env(SDC_FILE)"
puts $report "netlists $::env(FLAT_NETLISTS)"
puts $report "parasitics $::env(FLAT_TOP_SPEF), $::env(FLAT_BLOCK_SPEF) under [llength $blocks] block instances"
puts $report "registers: [llength $names]"
puts $report ""
foreach line $figures {
  puts $report $line
}
puts $report $result
puts $report ""
puts $report [format "%-10s %9s %12s %12s %10s" part registers "earliest ps" "latest ps" "spread ps"]
foreach part [lsort -dictionary [array names count]] {
  puts $report [format "%-10s %9d %12.1f %12.1f %10.1f" $part $count($part) \
    $part_lowest($part) $part_highest($part) [expr {$part_highest($part) - $part_lowest($part)}]]
}
close $report

set table [open $::env(CLOCK_ARRIVALS) w]
puts $table "# late arrival without derate, derated early and late arrival (ps), register clock pin"
foreach name [lsort -dictionary $names] {
  puts $table [format "%.1f %.1f %.1f %s" $arrival($name) $early($name) $late($name) $name]
}
close $table
puts "$label report $::env(CLOCK_REPORT)"
