# Engine placement

set ::from_database 1
source [file dirname [info script]]/libraries.tcl
read_db $::env(RESULTS_DIR)/grid.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# Set wire values and routing layers
# Signals stay on M2 to M7, and M8 and M9 carry the supply alone. M1 holds the cells' pins and rails.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use $::env(DONT_USE_CELLS)

# Fix the tiles
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Find the tile columns and the spine
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set spine_low 0
set spine_high [ord::dbu_to_microns [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "csv_tile"} {
    continue
  }
  set box [$inst getBBox]
  set t [string range [$inst getName] 6 end]
  set column_low([expr {$t / 2}]) [ord::dbu_to_microns [$box xMin]]
  set column_high([expr {$t / 2}]) [ord::dbu_to_microns [$box xMax]]
  if {[$box yMin] == 0} {
    set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
  }
}

# Place the top's cells
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Find the gates that feed a register's data pin alone, up to a depth
# A register pulled away from its input mux would leave the mux behind, so these go with it.
proc data_drivers {inst depth} {
  set found {}
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL" || $depth == 0} {
    return $found
  }
  set frontier [list $iterm]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach sink $frontier {
      set net [$sink getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        continue
      }
      foreach term [$net getITerms] {
        set driver [$term getInst]
        if {![$term isOutputSignal] || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
          continue
        }
        lappend found $driver
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Pull a unit's registers into a stretch of the spine
# Registers are found by their instance names. The group keeps its order along the spine and its
# spread, narrowed where the stretch is shorter, and is centred on the stretch. The gates up to a
# depth in front of each register go with it. The registers stay fixed while the rest is placed
# again around them.
proc pull {name low_x high_x pattern {depth 2}} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "no register matches $pattern"
  }
  set xs [lmap inst $members { lindex [$inst getLocation] 0 }]
  set from [tcl::mathfunc::min {*}$xs]
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - $from, 1)}]
  set low [ord::microns_to_dbu $low_x]
  set high [expr {[ord::microns_to_dbu $high_x] - [ord::microns_to_dbu 1.1]}]
  set scale [expr {min(1.0, double($high - $low) / $spread)}]
  set start [expr {($low + $high) / 2 - round($spread * $scale / 2)}]
  set site [ord::microns_to_dbu 0.054]
  set followers 0
  foreach inst $members x $xs {
    set y [lindex [$inst getLocation] 1]
    set x [expr {(round($start + ($x - $from) * $scale) / $site) * $site}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::pulled $inst
    foreach cell [data_drivers $inst $depth] {
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      lappend ::pulled $cell
      incr followers
    }
  }
  puts [format "place: pulled %-10s %5d registers and %5d of their gates from %6.1f to %6.1f um into %6.1f to %6.1f um" \
    $name [llength $members] $followers [ord::dbu_to_microns $from] [ord::dbu_to_microns [expr {$from + $spread}]] \
    $low_x $high_x]
}

# Pull the units to their places in the data flow
# The ingress slices stay at the west pins and the egress slices at the east pins, so that the port
# paths are short, and each channel's link register sits under the input pins of its two tiles. The
# long hop between an end and a column is then a path from register to register.
set pulled {}
set keep_out 5.0
set end_depth 50.0
pull ingress $keep_out [expr {$keep_out + $end_depth}] {^g_ingress\[\d\]\.u_ingress_slice\.}
for {set k 0} {$k < 4} {incr k} {
  pull link$k $column_low($k) [expr {($column_low($k) + $column_high($k)) / 2}] \
    "^g_ingress\\\[$k\\\]\\.u_ingress_link\\."
}

# Pull the egress units along each channel
# The egress slices go to the east pins without the gates in front of them, because those gates
# merge the column's two receivers, and pulling them east would drag both receivers' wires and
# then the receivers themselves along the spine. The receivers and the arbiter stay at their column.
# The spine stage sits halfway between the column and the east band, so that the hop from the
# arbiter's merge to the stage and the hop from the stage to the slice are about equally long.
set east_low [expr {$die_width - $keep_out - $end_depth}]
set east_high [expr {$die_width - $keep_out}]
pull egress $east_low $east_high {^g_egress\[\d\]\.u_egress_slice\.} 0
set stage_width 30.0
for {set k 0} {$k < 4} {incr k} {
  set middle [expr {($column_low($k) + $column_high($k)) / 2}]
  pull receiver$k $middle $column_high($k) "^g_link\\\[([expr {2 * $k}]|[expr {2 * $k + 1}])\\\]\\.u_egress_receiver\\." 0
  pull arbiter$k $middle $column_high($k) "^g_egress\\\[$k\\\]\\.u_egress_arbiter\\." 0
  set stage_x [expr {($middle + ($east_low + $east_high) / 2) / 2}]
  pull stage$k [expr {$stage_x - $stage_width / 2}] [expr {$stage_x + $stage_width / 2}] \
    "^g_egress\\\[$k\\\]\\.u_egress_stage\\." 0
}
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
foreach inst $pulled {
  $inst setPlacementStatus PLACED
}

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

# Report where each unit of the data flow landed
# Units are found by their instance names; each should sit at its column or its end of the spine.
set units [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(g_[a-z]+\[\d\]\.u_[a-z_]+|u_[a-z_]+)\.} $name -> unit]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend units $unit [ord::dbu_to_microns $x]
}
foreach unit [lsort -dictionary [dict keys $units]] {
  set xs [dict get $units $unit]
  set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  puts [format "place: %-36s %6d cells, mean x %6.1f um, from %6.1f to %6.1f um" $unit [llength $xs] \
    $mean [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# Report timing at the slow corner
estimate_parasitics -placement
puts "worst slack [format %.1f [sta::worst_slack -max]] ps"
puts "tns [format %.1f [sta::total_negative_slack -max]] ps"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area

write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/placed.v
