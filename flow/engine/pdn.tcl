# Engine power grid

set ::from_database 1
source [file dirname [info script]]/libraries.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the bump map
set bumps {}
set map [open $::env(BUMP_MAP)]
foreach line [split [read $map] \n] {
  regexp {^# outline_um ([0-9.]+) ([0-9.]+) pitch_um ([0-9.]+) pad_um ([0-9.]+) strips ([0-9]+)} $line -> \
    map_width map_height bump_pitch bump_pad pad_strips
  if {[regexp {^(B\d+_\d+),(VDD|VSS),([0-9.]+),([0-9.]+)$} $line -> name net x y]} {
    lappend bumps [list $name $net $x $y]
  }
}
close $map
set die [$block getDieArea]
set die_x_dbu [$die xMax]
set die_y_dbu [$die yMax]
set die_width [ord::dbu_to_microns $die_x_dbu]
set die_height [ord::dbu_to_microns [$die yMax]]
if {abs($map_width - $die_width) > 0.001 || abs($map_height - $die_height) > 0.001} {
  error "the bump map is for $map_width x $map_height um and the die is $die_width x $die_height um: run scripts/bump_map.py"
}

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the grid
# Its pins are the bump pads, added after pdngen, never its straps.
define_pdn_grid -name engine -voltage_domains CORE -starts_with POWER

# Add rails in the spine and the west strip
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Find the rows of the spine
set row_west $die_width
set row_east 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < [ord::microns_to_dbu [expr {$die_width / 2}]]} {
    continue
  }
  set row_west [expr {min($row_west, [ord::dbu_to_microns [$box xMin]])}]
  set row_east [expr {max($row_east, [ord::dbu_to_microns [$box xMax]])}]
}
if {$row_east <= $row_west} {
  error "no row runs along the spine"
}

# Add M3 straps over the rows
# The top's cells draw 1.7 uA/um2 over the spine on average and up to 10.6 uA/um2 in a 10 um square
# at its ends (workload power, TT). The M1 and M2 rails together are 28 ohm/um and each serves
# 0.54 um of row, so a rail fed at both ends of a span L drops 10.6 x 0.54 x 28 x L^2 / 8 nV, which is
# 0.5 mV at L = 5 um. The straps are vertical, so they take none of the horizontal tracks of the
# buses, and V2 alone joins them to the rails. A 0.234 um strap is 2.8 ohm/um and collects 53 uA/um
# at the hottest place, so it drops 1.9 mV between M8 straps 10 um apart. The first strap stands
# on the first M3 track that keeps it inside the west strip's rows, so that their 7.9 um get straps
# of each net at both ends and every V2 cut lies inside its rail. From the spine's first row, the
# strip's rails were fed from one side and its hold buffers read the block's worst drop, 14.3 mV
# (engine-route-8); 0.5 um inside the rows, its last VSS strap fell just beyond them
# (engine-route-9); centred on the rows' edge, its V2 cuts overran the M2 rails (V2.M2.EN.1,
# engine-route-12). Each strap is centred on
# an M3 track and its neighbour of the other net stands 70 tracks away, so that it covers exactly
# seven tracks and leaves the tracks beside it free for the pins of the cells below it.
set m3 [$tech findLayer M3]
set m3_track_origin 0.009
set m3_track_pitch 0.036
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $m3} {
    lassign [$grid getGridPatternX 0] origin count step
    set m3_track_origin [ord::dbu_to_microns $origin]
    set m3_track_pitch [ord::dbu_to_microns $step]
  }
}
set rail_strap_width 0.234
set rail_strap_pitch [expr {140 * $m3_track_pitch}]
set first_row [$die xMax]
foreach row [$block getRows] {
  set first_row [expr {min($first_row, [[$row getBBox] xMin])}]
}
set first_row [ord::dbu_to_microns $first_row]
set rail_strap_offset [expr {$m3_track_origin + $m3_track_pitch * ceil(($first_row + $rail_strap_width / 2 - $m3_track_origin) / $m3_track_pitch)}]
add_pdn_stripe -grid engine -layer M3 -width $rail_strap_width \
  -spacing [expr {$rail_strap_pitch / 2 - $rail_strap_width}] -pitch $rail_strap_pitch -offset $rail_strap_offset

# Add an M3 strap at the east end of the rows
# The pitch from the west leaves the rails' east ends fed from one side. In release-13 the last VDD
# strap stood 4.8 um short of the rows' end, and the cells there read the top's worst VDD drop
# (11.3 mV at 576.3 um). The net whose last strap stands further from the end gets one more strap
# on the last M3 track that keeps it 40 nm or more inside the rows. pdngen drops a strap that ends
# 18 nm short of the keep-out below.
set east_strap [expr {$m3_track_origin + $m3_track_pitch * floor(($row_east - $rail_strap_width / 2 - 0.04 - $m3_track_origin) / $m3_track_pitch)}]
set last_strap [expr {$rail_strap_offset + $rail_strap_pitch / 2 * floor(($row_east - $rail_strap_width / 2 - $rail_strap_offset) / ($rail_strap_pitch / 2))}]
set last_net [expr {round(($last_strap - $rail_strap_offset) / ($rail_strap_pitch / 2)) % 2 == 0 ? "VDD" : "VSS"}]
set east_net [expr {$last_net eq "VDD" ? "VSS" : "VDD"}]
if {$east_strap - $last_strap < 4 * $rail_strap_width} {
  error "the east end strap at $east_strap um stands too close to the last strap at $last_strap um"
}
add_pdn_stripe -grid engine -layer M3 -width $rail_strap_width -pitch $rail_strap_pitch \
  -offset $east_strap -number_of_straps 1 -nets $east_net

# Keep M3 out of the east pin keep-out
# Straps beyond the east end of the rows would feed no cell and stand in the way of the egress pins.
# pdngen leaves out what an obstruction covers, so one is held there while the grid is made.
set keep_out [odb::dbObstruction_create $block $m3 [ord::microns_to_dbu $row_east] 0 \
  [$die xMax] [$die yMax]]

# Add the M8 mesh
# M8 and M9 are 0.401 ohm a square and at most 2 um wide, so the mesh is made of many 2 um straps.
# M8 has a VDD and a VSS strap every 10 um, 2.5 um either side of every bump row and of the lines
# 10 um and 20 um from it, which is 2.0 ohm a square for each net across the die. Every M8 strap
# takes a via stack from each M3 strap that it crosses, so a denser M8 would take more of the
# spine's horizontal tracks.
set mesh_width 2.0
set m8_pitch [expr {$bump_pitch / 5}]
add_pdn_stripe -grid engine -layer M8 -width $mesh_width -spacing [expr {5.0 - $mesh_width}] \
  -pitch $m8_pitch -offset [expr {fmod($bump_pitch / 2 - 2.5, $m8_pitch)}] -extend_to_boundary

# Add M9 straps for pdngen's V8 arrays
# pdngen holds M9 straps to the layer's 80 nm track pitch, on which sixteen straps can't share a
# 50 um bump pitch evenly. It makes these straps only for the V8 array of a crossing of two 2 um
# straps, and the mesh below draws M9 itself.
add_pdn_stripe -grid engine -layer M9 -width $mesh_width -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary

# Connect the layers
# The M3 straps reach M8 through a stack at each crossing, at most four cut rows tall, so that the
# stacks line up across the spine under the M8 straps and block only the few horizontal tracks there.
# A stack carries up to 0.53 mA (10.6 uA/um2 over 5 by 10 um). pdngen's own rule for V5 gives a
# single cut of 11.8 ohm, 6 mV at that current, so the stack takes the kit's VIA56 in an array
# instead, and twelve cuts a level drop 2.5 mV. The V6 and V8 cuts need a wider pitch than pdngen's
# default arrays to meet the deck's spacing.
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M3}
add_pdn_connect -grid engine -layers {M3 M8} -cut_pitch 0.078 -max_rows 4 -dont_use_vias {^M6_M5$}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# Add M7 straps over the tiles and connect them to the tiles' M6 straps
# A VDD and a VSS strap every 10 um cross each tile's M6 straps of either net every 10.8 um, inside
# the via pitch of 20 um that the tile's IR run is fed at.
set m7_width 0.544
set m7_pitch 10.0
define_pdn_grid -name tiles -macro -cells csv_tile -voltage_domains CORE -halo 0 -starts_with POWER
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 2.5
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}
pdngen -dont_add_pins
odb::dbObstruction_destroy $keep_out

# Check the east end strap
set east_found 0
foreach swire [[$block findNet $east_net] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m3 && [$box xMin] + [$box xMax] == 2 * [ord::microns_to_dbu $east_strap]} {
      incr east_found
    }
  }
}
if {$east_found == 0} {
  error "pdngen drew no $east_net strap at the rows' east end ($east_strap um)"
}
puts [format "pdn: %s strap at the rows' east end, x = %.3f um, %.3f um from the last %s strap" \
  $east_net $east_strap [expr {$east_strap - $last_strap}] $last_net]


# Find the via that pdngen made between an M8 and an M9 strap
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set mesh_via {}
foreach box [[lindex [[$block findNet VDD] getSWires] 0] getWires] {
  if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M8"} {
    set mesh_via [$box getBlockVia]
    break
  }
}
if {$mesh_via eq ""} {
  error "pdngen made no M8-M9 via"
}

set m9_strap_pitch [expr {$bump_pitch / 16.0}]

# Draw the M9 mesh and the bump pads
# M9 carries no vias below it but V8, so it is filled as densely as the deck allows: 2 um straps with
# 1.125 um between them, VDD and VSS in turn, sixteen to a bump pitch. That is 1.25 ohm a square
# for each net along the die. A pad is the four straps under its bump, 11.375 um wide with slots of
# 1.125 um between them, and as tall as the bump map's pad. The two straps of the bump's own net run
# on through the pad, so the bump feeds the mesh directly. The two of the other net stop 1.125 um
# short of the pad, and a strip of the bump's net fills the pad between their ends, joined by V8 to
# the M8 strap of its net under the pad. Every strip is a pin of the net, so the supply enters only
# there, and no M9 shape is wider than the deck's 2 um.
proc dbu {microns} {
  return [expr {round($microns * 1000)}]
}
set strap_pitch [dbu $m9_strap_pitch]
set strap_first [dbu [expr {floor(1000 * fmod($bump_pitch / 2 + $m9_strap_pitch / 2, 2 * $m9_strap_pitch)) / 1000}]]
set strip_half [dbu [expr {$mesh_width / 2}]]
set slot [expr {$strap_pitch - 2 * $strip_half}]
set pad_half [expr {($pad_strips * $strap_pitch - $slot + 1) / 2}]
set pad_half_y [dbu [expr {$bump_pad / 2}]]
set cut_half [expr {$pad_half_y + $slot}]
set swires [dict create]
set m8_straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  dict set swires $net_name $swire
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      if {[$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getTopLayer] getName] eq "M9"} {
        odb::dbSBox_destroy $box
      }
    } elseif {[$box getTechLayer] eq $m9} {
      odb::dbSBox_destroy $box
    } elseif {[$box getTechLayer] eq $m8} {
      dict lappend m8_straps $net_name [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
set strap_count [expr {($die_x_dbu - $strap_first - $strip_half) / $strap_pitch + 1}]

# Find each strap's cuts and each pad's strips
set cuts [dict create]
set islands {}
set pins {}
foreach bump $bumps {
  lassign $bump name net_name x y
  set x [dbu $x]
  set y [dbu $y]
  set first [expr {int(ceil(double($x - $pad_half - $strap_first + $strip_half) / $strap_pitch))}]
  set strips {}
  for {set index $first} {$strap_first + $index * $strap_pitch - $strip_half < $x + $pad_half} {incr index} {
    set centre [expr {$strap_first + $index * $strap_pitch}]
    if {$centre - $strip_half < $x - $pad_half || $centre + $strip_half > $x + $pad_half} {
      error "bump $name: the M9 strap at [ord::dbu_to_microns $centre] um crosses the edge of its pad"
    }
    lappend strips $centre
    if {($index % 2 == 0 ? "VDD" : "VSS") ne $net_name} {
      dict lappend cuts $index [expr {$y - $cut_half}] [expr {$y + $cut_half}]
      lappend islands [list $net_name $centre [expr {$y - $pad_half_y}] [expr {$y + $pad_half_y}]]
    }
  }
  if {[llength $strips] != $pad_strips} {
    error "bump $name lies over [llength $strips] M9 straps, not $pad_strips"
  }
  lappend pins [list $net_name $y $strips]
}

# Draw the straps and their V8 arrays
proc add_mesh_piece {net_name centre low high} {
  upvar m9 m9 strip_half strip_half mesh_via mesh_via swires swires m8_straps m8_straps
  set swire [dict get $swires $net_name]
  odb::dbSBox_create $swire $m9 [expr {$centre - $strip_half}] $low [expr {$centre + $strip_half}] $high STRIPE
  set vias 0
  foreach strap_y [dict get $m8_straps $net_name] {
    if {$strap_y - $strip_half >= $low && $strap_y + $strip_half <= $high} {
      odb::dbSBox_create $swire $mesh_via $centre $strap_y STRIPE
      incr vias
    }
  }
  return $vias
}
set vias 0
for {set index 0} {$index < $strap_count} {incr index} {
  set net_name [expr {$index % 2 == 0 ? "VDD" : "VSS"}]
  set centre [expr {$strap_first + $index * $strap_pitch}]
  set low 0
  set pieces {}
  if {[dict exists $cuts $index]} {
    foreach {cut_low cut_high} [lsort -integer -stride 2 [dict get $cuts $index]] {
      if {$cut_low > $low} {
        lappend pieces $low $cut_low
      }
      set low $cut_high
    }
  }
  if {$low < $die_y_dbu} {
    lappend pieces $low $die_y_dbu
  }
  foreach {low high} $pieces {
    incr vias [add_mesh_piece $net_name $centre $low $high]
  }
}
foreach island $islands {
  lassign $island net_name centre low high
  if {[add_mesh_piece $net_name $centre $low $high] != 1} {
    error "the pad strip of $net_name at [ord::dbu_to_microns $centre] um does not meet one M8 strap of its net"
  }
  incr vias
}

# Make the strips the nets' pins
set pads 0
foreach pad $pins {
  lassign $pad net_name y strips
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  foreach centre $strips {
    odb::dbBox_create $pin $m9 [expr {$centre - $strip_half}] [expr {$y - $pad_half_y}] [expr {$centre + $strip_half}] [expr {$y + $pad_half_y}]
  }
  $pin setPlacementStatus FIRM
  incr pads
}
# Fill the gaps between the M8 straps
# At the spine's ends the M8 and M9 mesh gives about half of the top's VDD drop (ir-split-1), and
# M8 carries no stack but those of its 2 um straps. Each 3 um gap between two straps takes a
# 1 um strap, of VDD and VSS in turn, at the 1 um spacing that the deck asks of wide metal. It
# joins the M9 straps of its net through V8 arrays of eight cut rows.
set gap_via [odb::dbVia_create $block via8_9_2000_1000_8_18_114_114]
set gap_params [$mesh_via getViaParams]
$gap_params setNumCutRows 8
$gap_via setViaParams $gap_params
set m8_boxes {}
foreach net_name {VDD VSS} {
  foreach box [[dict get $swires $net_name] getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m8} {
      lappend m8_boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
}
set m8_boxes [lsort -integer -index 0 $m8_boxes]
set m9_pieces [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach box [[dict get $swires $net_name] getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9} {
      dict lappend m9_pieces $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}
set gap_half [dbu 0.5]
set gap_straps 0
set gap_vias 0
foreach lower [lrange $m8_boxes 0 end-1] upper [lrange $m8_boxes 1 end] {
  if {[lindex $upper 0] - [lindex $lower 1] != [dbu 3.0]} {
    continue
  }
  set net_name [expr {$gap_straps % 2 == 0 ? "VDD" : "VSS"}]
  set centre [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
  odb::dbSBox_create [dict get $swires $net_name] $m8 [lindex $lower 2] [expr {$centre - $gap_half}] \
    [lindex $lower 3] [expr {$centre + $gap_half}] STRIPE
  foreach piece [dict get $m9_pieces $net_name] {
    lassign $piece x low high
    if {$low <= $centre - $gap_half && $high >= $centre + $gap_half} {
      odb::dbSBox_create [dict get $swires $net_name] $gap_via $x $centre STRIPE
      incr gap_vias
    }
  }
  incr gap_straps
}
puts "pdn: $gap_straps M8 straps of 1 um in the gaps, with $gap_vias V8 arrays"

puts [format "pdn: %d bump pads of %d M9 strips, M3 straps every %.3f um from x = %.3f to %.3f um, M7 straps every %g um over the tiles, M8 every %g um, %d M9 straps every %.3f um with %d V8 arrays, %g um wide" \
  $pads $pad_strips $rail_strap_pitch $rail_strap_offset $row_east $m7_pitch $m8_pitch $strap_count $m9_strap_pitch $vias $mesh_width]

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves them without one, which stops the power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/grid.odb
