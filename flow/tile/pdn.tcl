# Tile power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the grid with its pins on M6
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# Add rails and straps
# M5 straps every 5.4 um tap the rails. The M6 straps alternate VDD and VSS every 5.4 um, so each
# net repeats at 10.8 um from edge to edge, and every M7 strap of the top crosses one of each net at
# that pitch at most. They stop at the die edge and are the tile's supply pins.
set m6_pitch 10.8
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing [expr {$m6_pitch / 2 - 0.288}] \
  -pitch $m6_pitch -offset 2.7 -extend_to_boundary

# Connect the layers
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Write the M6 straps for the top's grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straps [open $::env(RESULTS_DIR)/power_straps.txt w]
puts $straps "# net layer y_center_um width_um x_low_um x_high_um (tile coordinates, R0)"
puts $straps "# pitch_um $m6_pitch"
set counted {}
foreach name {VDD VSS} {
  set count 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      puts $straps [format "%s M6 %.3f %.3f %.3f %.3f" $name \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {double([$box yMax] - [$box yMin]) / $dbu}] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      incr count
    }
  }
  lappend counted "$count $name"
}
close $straps
puts "pdn: M6 straps [join $counted {, }] at a pitch of $m6_pitch um for each net"
