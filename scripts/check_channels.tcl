# Engine channel check

# Gaps and strips follow the specification, section Floorplan. The column pitch and the west strip
# are rounded down to the 0.144 um pin grid, so a gap may be up to one grid step under 12 um and
# never over it, which is also the requirement's limit for a plain channel.
set gap_target 12.0
set gap_below 0.144
set gap_above 0.0
# The spine must hold the wires of its busiest cut (specification, section Spine height), and every
# column's spine must be the same height, since the rows are straight.
set spine_least 99.2
set spine_tolerance 0.05
set edge_tolerance 0.001

set failures 0
proc check {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc within {value target below above} {
  expr {$value >= $target - $below - 1e-6 && $value <= $target + $above + 1e-6}
}

# Read the placed top
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
puts [format "checking %s in %s: die %.3f x %.3f um" [$block getName] $::env(CHECK_DEF) $die_width $die_height]

# Find the tiles
set tiles {}
for {set t 0} {$t < 8} {incr t} {
  set inst [$block findInst u_tile$t]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "csv_tile"} {
    check 0 "u_tile$t is a csv_tile instance"
    continue
  }
  set box [$inst getBBox]
  dict set tiles $t [list \
    [expr {([$box xMin] - [$die xMin]) / $dbu}] [expr {([$box yMin] - [$die yMin]) / $dbu}] \
    [expr {([$box xMax] - [$die xMin]) / $dbu}] [expr {([$box yMax] - [$die yMin]) / $dbu}] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
if {[dict size $tiles] != 8} {
  puts "check_channels: [expr {8 - [dict size $tiles]}] tiles missing"
  exit 1
}

# Check orientation and placement status
# Tile t stands in column t/2 and row t%2, and the upper row is mirrored about the x axis.
dict for {t place} $tiles {
  lassign $place low_x low_y high_x high_y orient status
  set expected [expr {$t % 2 ? "MX" : "R0"}]
  check [expr {$orient eq $expected}] "u_tile$t orientation $orient, expected $expected"
  check [expr {$status in {FIRM LOCKED COVER}}] "u_tile$t placement status $status, fixed"
}

# Check the gaps between the tile columns
proc tile_field {tiles t index} {
  lindex [dict get $tiles $t] $index
}
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 3} {incr column} {
    set west [expr {2 * $column + $row}]
    set east [expr {$west + 2}]
    set gap [expr {[tile_field $tiles $east 0] - [tile_field $tiles $west 2]}]
    check [within $gap $gap_target $gap_below $gap_above] \
      [format "gap u_tile%d to u_tile%d %.3f um, target %.1f -%.3f +%.3f" $west $east $gap $gap_target $gap_below $gap_above]
  }
}

# Check the spine
set first_spine {}
for {set column 0} {$column < 4} {incr column} {
  set lower [expr {2 * $column}]
  set upper [expr {$lower + 1}]
  set spine [expr {[tile_field $tiles $upper 1] - [tile_field $tiles $lower 3]}]
  if {$first_spine eq ""} {
    set first_spine $spine
  }
  check [expr {$spine >= $spine_least && abs($spine - $first_spine) <= $spine_tolerance}] \
    [format "spine at column %d (u_tile%d to u_tile%d) %.3f um, at least %.1f and within %.2f of column 0" \
      $column $lower $upper $spine $spine_least $spine_tolerance]
}

# Check the west strip and the other die edges
foreach t {0 1} {
  set strip [tile_field $tiles $t 0]
  check [within $strip $gap_target $gap_below $gap_above] \
    [format "west strip beside u_tile%d %.3f um, target %.1f -%.3f +%.3f" $t $strip $gap_target $gap_below $gap_above]
}
foreach t {0 2 4 6} {
  set gap [tile_field $tiles $t 1]
  check [within $gap 0.0 $edge_tolerance $edge_tolerance] [format "u_tile%d to the south edge %.3f um, target 0" $t $gap]
}
foreach t {1 3 5 7} {
  set gap [expr {$die_height - [tile_field $tiles $t 3]}]
  check [within $gap 0.0 $edge_tolerance $edge_tolerance] [format "u_tile%d to the north edge %.3f um, target 0" $t $gap]
}

# Report the east edge
# The specification gives the outline and the tile positions but no figure for this gap.
foreach t {6 7} {
  set gap [expr {$die_width - [tile_field $tiles $t 2]}]
  puts [format "info: u_tile%d to the east edge %.3f um, no target in the specification" $t $gap]
}

# Check that no cell overlaps a tile
set overlaps {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set low_x [expr {([$box xMin] - [$die xMin]) / $dbu}]
  set low_y [expr {([$box yMin] - [$die yMin]) / $dbu}]
  set high_x [expr {([$box xMax] - [$die xMin]) / $dbu}]
  set high_y [expr {([$box yMax] - [$die yMin]) / $dbu}]
  dict for {t place} $tiles {
    lassign $place tile_low_x tile_low_y tile_high_x tile_high_y
    if {$low_x < $tile_high_x && $high_x > $tile_low_x && $low_y < $tile_high_y && $high_y > $tile_low_y} {
      lappend overlaps "[$inst getName] on u_tile$t"
    }
  }
}
check [expr {[llength $overlaps] == 0}] "[llength $overlaps] of $cells cells overlap a tile [join [lrange $overlaps 0 4] {, }]"

# Report the verdict
if {$failures} {
  puts "check_channels: $failures checks failed"
  exit 1
}
puts "check_channels: all checks passed"
