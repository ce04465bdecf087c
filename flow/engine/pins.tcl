# Engine pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set row_dbu [ord::microns_to_dbu 0.27]

# Collect every second track of the horizontal layers over a stretch of an edge
# M2 tracks next to a rail are skipped.
proc edge_slots {low high} {
  set slots {}
  foreach name {M2 M4 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    set tracks {}
    foreach y [[[ord::get_db_block] findTrackGrid $layer] getGridY] {
      set from_rail [expr {$y % $::row_dbu}]
      if {$name eq "M2" && ($from_rail < 30 || $from_rail > $::row_dbu - 30)} {
        continue
      }
      if {$y >= [ord::microns_to_dbu $low] && $y <= [ord::microns_to_dbu $high]} {
        lappend tracks $y
      }
    }
    set index 0
    foreach y [lsort -integer -unique $tracks] {
      if {$index % 2 == 0} {
        lappend slots [list $y $name]
      }
      incr index
    }
  }
  lsort -integer -index 0 $slots
}

# Place ports evenly over the slots of a vertical edge
proc place_on_edge {ports x low high} {
  set slots [edge_slots $low $high]
  set count [llength $ports]
  if {$count > [llength $slots]} {
    error "[llength $slots] pin slots between $low and $high um for $count ports"
  }
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {$index * [llength $slots] / $count}]] y name
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $name] getWidth]]
    set center [expr {$x == 0 ? 0.15 : $x - 0.15}]
    place_pin -pin_name $port -layer $name -location "$center [ord::dbu_to_microns $y]" \
      -pin_size "0.3 $width"
    incr index
  }
  puts "placed $count pins between $low and $high um"
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Find the spine from the lower tiles
set spine_low 0
set spine_high $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "csv_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == 0} {
    set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
  }
}

# Place the stream pins on the ends of the spine
# Channel 0 is lowest on both ends, each channel's bits in order.
set margin 1.0
set ingress {}
set egress {}
for {set k 0} {$k < 4} {incr k} {
  lappend ingress {*}[port_names ingress${k}_*]
  lappend egress {*}[port_names egress${k}_*]
}
place_on_edge $ingress 0 [expr {$spine_low + $margin}] [expr {$spine_high - $margin}]
place_on_edge $egress $die_width [expr {$spine_low + $margin}] [expr {$spine_high - $margin}]

# Place the clocks on the south edge at the southwest corner
set clock_layer [$tech findLayer M5]
set clock_tracks [[$block findTrackGrid $clock_layer] getGridX]
foreach port {clk scan_clk} x {4.0 6.0} {
  set target [ord::microns_to_dbu $x]
  set nearest [lindex $clock_tracks 0]
  foreach track $clock_tracks {
    if {abs($track - $target) < abs($nearest - $target)} {
      set nearest $track
    }
  }
  place_pin -pin_name $port -layer M5 -location "[ord::dbu_to_microns $nearest] 0.15" \
    -pin_size "[ord::dbu_to_microns [$clock_layer getWidth]] 0.3"
}

# Place reset, test and scan pins in the west strip
place_on_edge {rst_n test_mode scan_en} 0 5.0 8.0
place_on_edge [port_names scan_in*] 0 10.0 [expr {$spine_low - 6.0}]
place_on_edge [port_names scan_out*] 0 [expr {$spine_high + 6.0}] [expr {$die_height - 10.0}]

# Keep cells away from the pin edges
# The end pins fill every second track of three layers, so their wires need room to spread before
# they reach the register slices. The rows are shortened as well, so that the taps that end them lie
# outside the keep-out.
proc keep_out {low_x low_y high_x high_y {row_x ""}} {
  set block [ord::get_db_block]
  if {$row_x eq ""} {
    create_blockage -region "$low_x $low_y $high_x $high_y"
  } else {
    # The rows reach row_x, and the blockage begins beyond the end cap that starts each of them
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [ord::dbu_to_microns [$site getWidth]]
    set cap_width [ord::dbu_to_microns [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]]
    set row_start [expr {ceil($row_x / $site_width - 1e-6) * $site_width}]
    create_blockage -region "[expr {$row_start + $cap_width}] $low_y $high_x $high_y"
    set high_x $row_x
  }
  set low_x [ord::microns_to_dbu $low_x]
  set low_y [ord::microns_to_dbu $low_y]
  set high_x [ord::microns_to_dbu $high_x]
  set high_y [ord::microns_to_dbu $high_y]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $high_y || [$box yMax] <= $low_y || [$box xMin] >= $high_x || [$box xMax] <= $low_x} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set left [$box xMin]
    set right [$box xMax]
    if {$left >= $low_x} {
      set left [expr {$left + (($high_x - $left + $step - 1) / $step) * $step}]
    }
    if {$right <= $high_x} {
      set right [expr {$right - (($right - $low_x + $step - 1) / $step) * $step}]
    }
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    if {$right - $left >= $step} {
      odb::dbRow_create $block $name $site $left [$box yMin] $orient $direction [expr {($right - $left) / $step}] $step
    }
  }
}

set keep_out 5.0
# The spine's rows run on to 2 um from the west edge, as the west strip's do, so that the strip's
# first M3 straps of both nets feed their rails. No cell but the rows' end caps stands in the
# keep-out. Cut at the keep-out, the rails' first 2.2 um (VDD) and 4.7 um (VSS) were fed from the
# east alone, and the cells there read the top's worst VSS drop, 12.7 mV on 20 nodes at y = 135 um
# (engine-route-15).
keep_out 0 $spine_low $keep_out $spine_high 2.0
keep_out [expr {$die_width - $keep_out}] $spine_low $die_width $spine_high
keep_out 0 0 2.0 $spine_low
keep_out 0 $spine_high 2.0 $die_height
