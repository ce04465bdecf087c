# Tile power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the grid with its pins on M6
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# Add rails and straps
# The M5 straps are 0.312 um wide, the third width of the layer's table. At 0.12 um the M5 run from
# a row to its M6 strap held the largest share of the drop under most clock buffer clusters.
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.312 -spacing 0.072 -pitch 5.4 -offset 0.3

# Pair the M6 straps
# A VSS and a VDD strap run side by side, and the pairs repeat every 10.8 um, centred on the core.
# Straps that alternated every 5.4 um always left one net a gap of 5.4 um or more at the south or
# north rows, and the cells there were fed over the whole gap on M5. The pairs stop at the die edge
# and are the tile's supply pins, and every M7 strap of the top crosses each net every 10.8 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
set m6_pitch 10.8
set m6_width 0.288
set m6_spacing 0.072
set m6_pair [expr {$m6_width + $m6_spacing}]
set m6_pairs [expr {int(floor(($core_height - $m6_pair) / $m6_pitch)) + 1}]
set m6_offset [expr {($core_height - ($m6_pairs - 1) * $m6_pitch - $m6_pair) / 2}]
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset [format %.3f $m6_offset] -extend_to_boundary

# Connect the layers
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Write the M6 straps for the top's grid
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
