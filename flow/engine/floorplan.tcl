# Engine floorplan

source [file dirname [info script]]/libraries.tcl

read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# Find the tiles
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "csv_tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
set expected [lmap t {0 1 2 3 4 5 6 7} { string cat u_tile $t }]
if {$tiles ne $expected} {
  error "expected the tiles $expected, found: $tiles"
}
set master [[$block findInst u_tile0] getMaster]
set tile_width [ord::dbu_to_microns [$master getWidth]]
set tile_height [ord::dbu_to_microns [$master getHeight]]

# Count the wires along the spine
# Each column's cut carries the ingress channels that run on to the east, the egress channels from
# the west, and the links of its own two tiles, half of which cross the middle of the column.
set link_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    incr link_pins
  }
}
set busiest 0
for {set column 0} {$column < 4} {incr column} {
  set cut $link_pins
  for {set k 0} {$k < 4} {incr k} {
    if {$k > $column} {
      incr cut [llength [get_ports ingress${k}_*]]
    }
    if {$k < $column} {
      incr cut [llength [get_ports egress${k}_*]]
    }
  }
  puts "spine cut at column $column: $cut wires"
  set busiest [expr {max($busiest, $cut)}]
}
set edge_pins [expr {max([llength [get_ports ingress*]], [llength [get_ports egress*]])}]

# Size the spine from the busiest cut and from the end pins
# Horizontal wires use M2 at 30% and M4 and M6 at 60% of their tracks. End pins take every second
# track of M2 (three of the six tracks of a row that miss the rail), M4 and M6.
set wires_per_um [expr {0.3 / 0.036 + 0.6 / 0.048 + 0.6 / 0.064}]
set pins_per_um [expr {3 / $row_height + 0.5 / 0.048 + 0.5 / 0.064}]
set spine_for_wires [expr {$busiest / $wires_per_um}]
set spine_for_pins [expr {$edge_pins / $pins_per_um}]
set spine [expr {max($spine_for_wires, $spine_for_pins)}]
puts [format "spine: %.1f um for %d wires, %.1f um for %d end pins" \
  $spine_for_wires $busiest $spine_for_pins $edge_pins]

# Round the outline up to whole rows and sites
# The die ends half a pad beyond a row of bumps, so that the last row of pads lies inside it.
set bump_pitch 50.0
set bump_first 25.0
set bump_pad 10.0
set least_height [expr {2 * $tile_height + $spine}]
set bump_rows [expr {int(ceil(($least_height - $bump_first - $bump_pad / 2) / $bump_pitch)) + 1}]
set die_height [expr {$bump_first + ($bump_rows - 1) * $bump_pitch + $bump_pad / 2}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
set spine [expr {$die_height - 2 * $tile_height}]

# Columns stand 12 um apart, which gives a 100 um pitch at the planned tile size of 88 um. Tile
# positions are kept on a 0.144 um grid, where the M3 and M5 tracks meet, so that every tile pin
# lands on a track; the strip and the gaps then stay at or just under 12 um.
set strip 12.0
set gap 12.0
set pin_grid 0.144
set column_pitch [expr {floor(($tile_width + $gap) / $pin_grid + 1e-6) * $pin_grid}]
set strip [expr {floor($strip / $pin_grid + 1e-6) * $pin_grid}]
set die_width [expr {$strip + 3 * $column_pitch + $tile_width + 0.2}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
puts [format "outline: %.3f x %.3f um, spine %.3f um, tiles %.3f x %.3f um" \
  $die_width $die_height $spine $tile_width $tile_height]

# Make the die and the rows
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the tiles
# Tile t sits in column t/2 and row t%2. The upper row is mirrored so that every pin edge faces the spine.
foreach name $tiles {
  set t [string range $name 6 end]
  set x [expr {$strip + ($t / 2) * $column_pitch}]
  if {$t % 2 == 0} {
    place_macro -macro_name $name -location "$x 0" -orientation R0
  } else {
    place_macro -macro_name $name -location "$x [expr {$tile_height + $spine}]" -orientation MX
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# Cut the rows around the tiles
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Drop the rows in the gaps between tile columns
# The top's cells belong in the spine and the west strip, and rows this narrow get no taps.
set spine_low [expr {$tile_height}]
set spine_high [expr {$tile_height + $spine}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set low_x [ord::dbu_to_microns [$box xMin]]
  set low_y [ord::dbu_to_microns [$box yMin]]
  set high_y [ord::dbu_to_microns [$box yMax]]
  if {$low_x > $strip / 2 && ($high_y <= $spine_low || $low_y >= $spine_high)} {
    odb::dbRow_destroy $row
  }
}

# Place the pins
source [file dirname [info script]]/pins.tcl

# Add the taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# Swap in scan flops
source [file join [file dirname [info script]] .. common scan_swap.tcl]

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
