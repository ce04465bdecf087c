# Tile floorplan and scan check

# The floorplan holds the netlist with its scan flops and port buffers at the target, and placement's
# timing repair then adds buffer trees (3 to 4 points were seen), so the upper bound is looser.
set utilization_target 52.0
set utilization_below 1.0
set utilization_above 5.0
set aspect_tolerance 0.05
set clock_offset_limit 1.0
set pin_layers {M3 M5}
set top_layer M6
set chain_count 4
set chain_spread 1
set strap_pitch_limit 20.0
set slvt_limit 32.0

set failures 0
proc check {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# Read the placed tile
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
set core [$block getCoreArea]
puts "checking [$block getName] in $::env(CHECK_DEF): die [format %.2f $die_width] x [format %.2f $die_height] um"

# Check utilization and shape
set cell_area 0.0
set unplaced 0
set outside_core 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside_core
  }
}
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * $cell_area / $core_area}]
check [expr {$utilization >= $utilization_target - $utilization_below && $utilization <= $utilization_target + $utilization_above}] \
  [format "utilization %.1f%% (cells and taps over the core), target %.0f%% -%.0f +%.0f" $utilization $utilization_target $utilization_below $utilization_above]
set aspect [expr {$die_height / $die_width}]
check [expr {abs($aspect - 1.0) <= $aspect_tolerance}] [format "aspect ratio %.3f, target 1 +- %.2f" $aspect $aspect_tolerance]

# Check the threshold mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master]} {
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
check [expr {$slvt_share <= $slvt_limit}] [format "%d of %d cells SLVT (%.1f%%, at most %.0f%%)" $slvt $cells $slvt_share $slvt_limit]

# Check keep-outs
# No cell may stand outside the core, which keeps the pin escape on the north edge free.
check [expr {$unplaced == 0}] "$unplaced cells unplaced"
check [expr {$outside_core == 0}] "$outside_core cells outside the core (pin escape and edge margins)"

# Check pin sides by interface
set middle [expr {$die_width / 2}]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set found 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set top [expr {[$box yMax] / $dbu}]
      set found 1
    }
  }
  if {!$found} {
    check 0 "port [$bterm getName] has no pin"
    continue
  }
  dict set pins [$bterm getName] [list $x $top $layer]
}
set off_edge {}
set off_layer {}
foreach {name place} $pins {
  lassign $place x top layer
  if {abs($top - $die_height) > 0.001} {
    lappend off_edge $name
  }
  if {$layer ni $pin_layers} {
    lappend off_layer $name
  }
}
check [expr {[llength $off_edge] == 0}] "[llength $off_edge] of [dict size $pins] pins off the north edge [lrange $off_edge 0 4]"
check [expr {[llength $off_layer] == 0}] "[llength $off_layer] of [dict size $pins] pins on layers other than [join $pin_layers { and }] [lrange $off_layer 0 4]"

proc pin_span {pins patterns} {
  set low 1e9
  set high -1e9
  set count 0
  foreach {name place} $pins {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set low [expr {min($low, [lindex $place 0])}]
        set high [expr {max($high, [lindex $place 0])}]
        incr count
        break
      }
    }
  }
  return [list $low $high $count]
}
lassign [pin_span $pins {in_data* in_count* in_valid in_last}] in_low in_high in_count
lassign [pin_span $pins {out_data* out_user* out_valid out_last out_due*}] out_low out_high out_count
lassign [pin_span $pins {cfg_* in_credit out_credit}] between_low between_high between_count
check [expr {$in_count > 0 && $in_high < $middle}] [format "%d in_ stream pins on the west half (%.2f to %.2f um, middle %.2f)" $in_count $in_low $in_high $middle]
check [expr {$out_count > 0 && $out_low > $middle}] [format "%d out_ stream pins on the east half (%.2f to %.2f um)" $out_count $out_low $out_high]
check [expr {$between_count > 0 && $between_low > $in_high && $between_high < $out_low}] \
  [format "%d cfg_ and credit pins between the streams (%.2f to %.2f um)" $between_count $between_low $between_high]
if {[dict exists $pins clk]} {
  set clock_x [lindex [dict get $pins clk] 0]
  check [expr {abs($clock_x - $middle) <= $clock_offset_limit}] [format "clk at %.2f um, within %.1f um of the middle" $clock_x $clock_offset_limit]
} else {
  check 0 "clk has a pin"
}

# Check routing layers
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set flow [open $::env(CHECK_FLOW)]
set text [read $flow]
close $flow
if {[regexp -line {^\s*set_routing_layers\s.*-signal\s+M(\d+)-M(\d+)} $text -> low high]} {
  check [expr {$low >= 1 && $high <= $top_level}] "flow routes signals on M$low to M$high, within M1 to $top_layer"
} else {
  check 0 "flow sets the signal routing layers"
}
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
check [expr {$high_shapes == 0}] "$high_shapes wires above $top_layer"

# Check the supply straps that the top's M7 straps drop onto
foreach name {VDD VSS} {
  set centers {}
  set full 1
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $top_layer} {
        lappend centers [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
          set full 0
        }
      }
    }
  }
  set centers [lsort -real $centers]
  set gap 0.0
  if {[llength $centers]} {
    set gap [expr {max([lindex $centers 0], $die_height - [lindex $centers end])}]
    for {set index 1} {$index < [llength $centers]} {incr index} {
      set gap [expr {max($gap, [lindex $centers $index] - [lindex $centers [expr {$index - 1}]])}]
    }
  }
  check [expr {[llength $centers] > 0 && $full && $gap <= $strap_pitch_limit}] \
    [format "%s has %d %s straps across the die, largest gap %.1f um (at most %.0f)" $name [llength $centers] $top_layer $gap $strap_pitch_limit]
}

# Follow a net through buffers and inverters to the scan inputs and ports that it reaches
proc scan_reach {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend flops $inst
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

# Check the scan chains
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
check [expr {$plain_flops == 0}] "$plain_flops flops without scan"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check 0 "chain $chain has a scan_in port with a net"
    continue
  }
  lassign [scan_reach [$bterm getNet]] next ports
  set length 0
  set broken ""
  while {1} {
    if {[llength $next] != 1} {
      set broken "[llength $next] scan inputs after stage $length"
      break
    }
    set inst [lindex $next 0]
    if {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]]} {
      set broken "stage $length reaches [$inst getName] again"
      break
    }
    dict set scan_flops [$inst getName] 1
    incr length
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set broken "[$inst getName] has no QN net"
      break
    }
    lassign [scan_reach $output] next ports
    if {"scan_out\[$chain\]" in $ports} {
      break
    }
  }
  check [expr {$broken eq "" && [llength $next] == 0}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops $broken"
  lappend lengths $length
}
set stitched 0
dict for {name on_chain} $scan_flops {
  incr stitched $on_chain
}
check [expr {$stitched == [dict size $scan_flops]}] "$stitched of [dict size $scan_flops] scan flops on a chain"
if {[llength $lengths] == $chain_count} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check [expr {$spread <= $chain_spread}] "chain lengths [join $lengths {, }] differ by $spread (at most $chain_spread)"
}

# Report the verdict
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
