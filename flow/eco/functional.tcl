# Functional ECO on a routed database

# Read both corners and the start
define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(START_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set block [ord::get_db_block]

# Take out the fillers
remove_fillers

# Record every cell of the start
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set start_cells [array size before]

# Find a cell or net under its name as written in a netlist
# The database escapes the brackets inside some hierarchical names, and not those of a bus bit.
proc find_object {kind name} {
  set block [ord::get_db_block]
  set command [expr {$kind eq "inst" ? "findInst" : "findNet"}]
  set object [$block $command $name]
  if {$object eq "NULL"} {
    set object [$block $command [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL" && [regexp {^(.*)\[(\d+)\]$} $name -> stem bit]} {
    set object [$block $command "[string map {[ \\[ ] \\]} $stem]\[$bit\]"]
  }
  return $object
}

# Keep track of the nets whose pins change
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}
proc patch_net {reference} {
  lassign $reference kind name
  set net [find_object net $name]
  if {$net eq "NULL"} {
    if {$kind ne "new"} {
      error "the net $name of the patch is not in the database"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}
proc reconnect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Add the new cones
# The global router follows every edit from here on, so that only the nets that change are routed.
global_route -start_incremental
source $::env(ECO_PATCH)
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  lappend added [odb::dbInst_create $block $master $name]
}
foreach connection $eco_connections {
  lassign $connection name pin reference
  set iterm [[find_object inst $name] findITerm $pin]
  reconnect $iterm [patch_net $reference]
}

# Move each changed endpoint onto its new cone
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  set inst [find_object inst $name]
  if {$inst eq "NULL"} {
    error "the endpoint $name is not in the database"
  }
  reconnect [$inst findITerm $pin] [patch_net $reference]
}
puts "eco: [llength $added] cells added, [llength $eco_endpoints] endpoints moved onto new cones"

# Remove the logic that nothing reads any more
# Registers, clock gates, blocks, taps and the cells of the clock tree stay whatever they drive.
proc keeps {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match {DFF*} $name] || [string match {SDF*} $name]
      || [string match {ICG*} $name] || [string match {TAPCELL*} $name] || [string match {clkbuf*} [$inst getName]]} {
    return 1
  }
  return 0
}
proc unread {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}
set removed {}
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    if {[keeps $inst] || ![unread $inst]} {
      continue
    }
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      touch $net
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    set sweep 1
  }
}
set nets_removed 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
set new_removed 0
foreach name $removed {
  if {![info exists before($name)]} {
    incr new_removed
  }
}
puts "eco: [llength $removed] cells removed as unread, $new_removed of them new, $nets_removed nets removed"

# Put each new cell at the centre of the cells that it connects to
# New cells that connect only to new cells take their places from the previous pass.
set placed_new {}
foreach cell $eco_cells {
  set inst [$block findInst [lindex $cell 0]]
  if {$inst ne "NULL"} {
    lappend placed_new $inst
  }
}
array set position {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $placed_new {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists before($name)]} {
          lassign [$neighbour getLocation] x y
        } elseif {[info exists position($name)]} {
          lassign $position($name) x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
        incr count
      }
    }
    if {$count > 0} {
      set position([$inst getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $placed_new {
  set name [$inst getName]
  if {![info exists position($name)]} {
    error "the new cell $name connects to no placed cell"
  }
  $inst setLocation {*}$position($name)
  $inst setPlacementStatus PLACED
}
global_connect

# Legalize the new cells alone
proc legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists ::before($name)] && [lindex $::before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_changed

# Route the nets whose pins changed or moved
proc changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists ::before($name)] || [lindex $::before($name) 0] ne [[$inst getMaster] getName]
        || [lrange $::before($name) 1 2] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  return $changed
}
proc eco_route {label} {
  foreach inst [changed_cells] {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  set unwired 0
  dict for {name net} $::touched {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      dict unset ::touched $name
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "eco: $label, $unwired of [dict size $::touched] touched nets lose their wires"
  lappend ::rerouted {*}[dict keys $::touched]
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_$label.rpt
  set calls 0
  set violations -1
  while {$violations != 0 && $calls < 3} {
    if {$calls > 0} {
      global_route -start_incremental
      foreach name [violating_nets] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -end_incremental
    }
    detailed_route -bottom_routing_layer [lindex [split $::env(ROUTE_SIGNAL_LAYERS) -] 0] \
      -top_routing_layer [lindex [split $::env(ROUTE_SIGNAL_LAYERS) -] 1] \
      -output_drc $::env(RESULTS_DIR)/eco_drc.rpt -verbose 1
    incr calls
    set violations [route_violations]
    puts "eco: $label, $violations router violations after route call $calls"
  }
  if {$violations > 0} {
    write_db $::env(RESULTS_DIR)/eco_violations.odb
    error "$violations router violations are left, in eco_drc.rpt and eco_violations.odb"
  }
  set ::touched [dict create]
}
proc violating_nets {} {
  set names {}
  set report [open $::env(RESULTS_DIR)/eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set names $name 1
        }
      }
    }
  }
  close $report
  return [dict keys $names]
}
proc route_violations {} {
  set count 0
  set report [open $::env(RESULTS_DIR)/eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}
set rerouted {}
eco_route patch

# Report timing on the extracted wires
proc report_corners {label} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  foreach corner {ss ff} {
    report_checks -scene $corner -path_delay max -format end -group_path_count 5 -digits 1
    report_checks -scene $corner -path_delay min -format end -group_path_count 5 -digits 1
    puts [format "eco: %s, corner %s setup %.1f hold %.1f" $label $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}
report_corners "patched"
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/patched_layout.v

# Repair setup and hold on the routed wires
# Each round repairs on the wires of the round before, until setup is met or three rounds are spent.
set round 0
while {$::env(ECO_REPAIR) && $round < 3 && ($round == 0 || [worst_slack -max -scene ss] < 0)} {
  incr round
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_cell_moves
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
  legalize_changed
  eco_route repair_$round
  report_corners "repaired in round $round"
}

# Count what changed
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} {
    if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[lrange $before($name) 1 2] ne [$inst getLocation]} {
      incr moved
    }
  }
}
set kept 0
foreach name [array names before] {
  if {[$block findInst $name] ne "NULL"} {
    incr kept
  }
}
puts [format "eco: %d start cells, %d kept, %d removed, %d added, %d resized, %d moved, %d nets rerouted" \
  $start_cells $kept [expr {$start_cells - $kept}] [expr {[llength [$block getInsts]] - $kept}] $resized $moved \
  [llength [lsort -unique $rerouted]]]

# Write the patched database
write_db $::env(RESULTS_DIR)/routed.odb
write_def $::env(RESULTS_DIR)/routed.def
