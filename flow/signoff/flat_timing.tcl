# Flat timing of the top and its blocks

source [file join [file dirname [info script]] flat_design.tcl]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label "flat timing: $corner $mode"

# Find the worst end of each side
# Each path group gives its worst end, and the worst of those stands for the side. A side with no
# constrained end cannot be judged, so it stops the run.
proc worst_end {delay} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error "flat timing: no constrained $delay path"
  }
  return [list [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

# Count the failing ends of each side
proc failing_ends {delay} {
  set ends [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set count 0
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      incr count
    }
  }
  return $count
}

# Judge setup and hold
set failures {}
set figures {}
foreach {side delay} {setup max hold min} {
  lassign [worst_end $delay] slack endpoint
  set failing [failing_ends $delay]
  set line [format "%s: %.1f ps at %s, %d failing ends" $side $slack $endpoint $failing]
  lappend figures $line
  puts "$label $line"
  if {$slack < 0} {
    lappend failures [format "%s %.1f ps" $side $slack]
  }
}
if {[llength $failures] == 0} {
  set result "result: pass"
} else {
  set result "result: FAIL, [join $failures {, }]"
}
puts "$label $result"

# Write the report
set report [open $::env(FLAT_REPORT) w]
puts $report "Flat timing, corner $corner, mode $mode"
puts $report "SDC $::env(SDC_FILE)"
puts $report "netlists $::env(FLAT_NETLISTS)"
puts $report "parasitics $::env(FLAT_TOP_SPEF), $::env(FLAT_BLOCK_SPEF) under [llength $blocks] block instances"
puts $report ""
foreach line $figures {
  puts $report $line
}
puts $report $result
puts $report ""
puts $report [report_text report_tns -max -digits 1]
puts $report [report_text report_tns -min -digits 1]
foreach delay {max min} {
  puts $report [report_text report_checks -path_delay $delay -format end -group_path_count 20 -digits 1]
}
foreach delay {max min} {
  puts $report [report_text report_checks -path_delay $delay -group_path_count 20 \
    -fields {slew capacitance input_pins fanout} -digits 1]
}
close $report
puts "$label report $::env(FLAT_REPORT)"
