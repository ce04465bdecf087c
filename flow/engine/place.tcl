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

# Give the ingress slices a deeper band than the egress slices
# Hold repair puts the largest share of the top's hold buffers in front of the slice registers.
# With a band of 50 um the cells from 25 to 50 um took 75% of the spine after the repair at global
# route, and most of the router's violations stayed west of 50 um.
set ingress_depth 75.0
pull ingress $keep_out [expr {$keep_out + $ingress_depth}] {^g_ingress\[\d\]\.u_ingress_slice\.}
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

# Stitch the scan chains by location
# The chains are stitched once the pulled units have their places, since an order taken from the
# first placement would cross the spine wherever a unit was pulled.
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Split located items into groups of at most a count, by halving along the longer side
proc location_groups {items most} {
  if {[llength $items] <= $most} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $most] \
    [location_groups [lrange $sorted $half end] $most]
}

# Take down the buffers that timing-driven placement put on scan_en
# Placement buffered the 21,000 loads of scan_en by their first places, as a chain of buffers 21
# deep, and the pulled units then spread each of its nets across the spine. The loads are collected
# here and the buffers removed, so that the tree can be built again from the final places.
set scan_enable [[$block findBTerm scan_en] getNet]
set items {}
set level [list $scan_enable]
set removed 0
while {[llength $level]} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        incr removed
      } else {
        set box [$iterm getBBox]
        lappend items [list $iterm [$box xCenter] [$box yCenter]]
      }
    }
    if {$net ne $scan_enable} {
      odb::dbNet_destroy $net
    }
  }
  set level $next
}
puts "place: $removed buffers taken off scan_en, [llength $items] loads"

# Build the scan_en tree by location
# The loads are grouped by place, at most 24 to a leaf buffer and 8 to each buffer above, and every
# buffer stands on the load nearest to the middle of its group, which is on a row. repair_design
# then sizes the tree. Leaves of 48 loads met the slew limit here and missed it by 8 ps once routed,
# where a pulled unit spread its loads across the spine.
set tree_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tree_size 0
set most 24
while {[llength $items] > 1} {
  set next {}
  foreach group [location_groups $items $most] {
    set middle_x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
    set nearest {}
    foreach item $group {
      set distance [expr {abs([lindex $item 1] - $middle_x) + abs([lindex $item 2] - $middle_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        lassign $item - x y
      }
    }
    set buffer [odb::dbInst_create $block $tree_buffer scan_en_buffer_$tree_size]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_en_tree_$tree_size]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr tree_size
  }
  set items $next
  set most 8
}
[lindex $items 0 0] connect $scan_enable
puts "place: scan_en tree of $tree_size buffers built"

# Buffer the ports and repair slew, capacitance and fanout
# Case analysis holds scan_en at 0 in this mode, and buffering and repair skip a net so held. It is
# lifted before the wire estimate, so that the scan_en tree is repaired for slew and load alone.
# Lifted only after the estimate, repair left slews of up to 1.5 ns on the tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

# Hold each port to its buffer
# The ECO's timing repair once took the buffer off egress0_tready and drove logic from the port,
# so every net between a port and its buffer is kept from repair in the later stages.
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} {
    continue
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "place: $held port nets held to their buffers"

# Report the scan_en tree
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set buffers 0
set widest 0
set sinks 0
while {[llength $level]} {
  set next {}
  foreach net $level {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level $next
  incr depth
}
puts "place: scan_en reaches $sinks pins through $buffers buffers [expr {$depth - 1}] deep, at most $widest loads a net"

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
