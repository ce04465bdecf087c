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
  regexp {^# outline_um ([0-9.]+) ([0-9.]+) pitch_um ([0-9.]+) pad_um ([0-9.]+)} $line -> \
    map_width map_height bump_pitch bump_pad
  if {[regexp {^(B\d+_\d+),(VDD|VSS),([0-9.]+),([0-9.]+)$} $line -> name net x y]} {
    lappend bumps [list $name $net $x $y]
  }
}
close $map
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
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

# Add M7 straps over the spine
# The spine's rails reach M7 through stacked vias, whose M4 and M6 pads block the horizontal tracks
# that the spine is sized for. A VDD and a VSS strap every 80 um feed its few cells, and the tiles
# get their own denser straps below.
set m7_width 0.544
set spine_pitch 80.0
add_pdn_stripe -grid engine -layer M7 -width $m7_width -spacing [expr {5.0 - $m7_width}] \
  -pitch $spine_pitch -offset 2.5 -extend_to_boundary

# Add the M8 and M9 mesh between the bumps
# Two M8 straps, one of each net, pass 2.5 um either side of the centre of every bump row, so that
# every pad lies over a strap of its own net, and a second pair runs midway between the rows. M9
# straps run between the bump columns, clear of the pads.
set mesh_width 1.6
set m8_pitch [expr {$bump_pitch / 2}]
add_pdn_stripe -grid engine -layer M8 -width $mesh_width -spacing [expr {5.0 - $mesh_width}] \
  -pitch $m8_pitch -offset [expr {$bump_pitch / 2 - 2.5}] -extend_to_boundary
add_pdn_stripe -grid engine -layer M9 -width $mesh_width -spacing [expr {5.0 - $mesh_width}] \
  -pitch $bump_pitch -offset [expr {$bump_pitch - 2.5}] -extend_to_boundary

# Connect the layers
# The V6 and V8 cuts need a wider pitch than pdngen's default arrays to meet the deck's spacing.
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# Add M7 straps over the tiles and connect them to the tiles' M6 straps
# A VDD and a VSS strap every 10 um cross each tile's M6 straps of either net every 10.8 um, inside
# the via pitch of 20 um that the tile's IR run is fed at.
set m7_pitch 10.0
define_pdn_grid -name tiles -macro -cells csv_tile -voltage_domains CORE -halo 0 -starts_with POWER
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 2.5
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}
pdngen -dont_add_pins

# Find the vias that pdngen made between M8 and M9
set mesh_via {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] eq "M8"} {
        set mesh_via $via
        break
      }
    }
  }
}
if {$mesh_via eq ""} {
  error "pdngen made no M8-M9 via"
}

# Add the bump pads on M9 with their vias to the M8 strap of their net
# Each pad becomes a pin of its net, so the supply enters only at the bumps.
set m9 [$tech findLayer M9]
set m8 [$tech findLayer M8]
set half [ord::microns_to_dbu [expr {$bump_pad / 2}]]
set via_step [ord::microns_to_dbu 2.0]
set pads 0
foreach bump $bumps {
  lassign $bump name net_name x y
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  odb::dbSBox_create $swire $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] STRIPE
  set joined 0
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m8} {
      continue
    }
    if {[$box yMin] >= $y + $half || [$box yMax] <= $y - $half || [$box xMax] <= $x - $half || [$box xMin] >= $x + $half} {
      continue
    }
    set strap_y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set offset -2} {$offset <= 2} {incr offset} {
      odb::dbSBox_create $swire $mesh_via [expr {$x + $offset * $via_step}] $strap_y STRIPE
      incr joined
    }
  }
  if {!$joined} {
    error "bump $name has no M8 strap of $net_name under its pad"
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $pin setPlacementStatus FIRM
  incr pads
}
puts "pdn: $pads bump pads on M9, M7 straps at $m7_pitch um over tiles and $spine_pitch um over the spine, M8 and M9 mesh of $mesh_width um straps"

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves them without one, which stops the power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/grid.odb
