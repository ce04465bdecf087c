# Tile pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set middle [expr {$die_width / 2}]

# Collect ports by name, bits in ascending order
proc tile_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Give each group of ports its own stretch of the north edge, in order from west to east
# A stretch is as long as its share of the pins, so bus bits keep their order at the edge.
proc tile_edge_groups {groups start end} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set position $start
  foreach group $groups {
    set next [expr {$position + ($end - $start) * [llength $group] / double($total)}]
    set_io_pin_constraint -pin_names $group -region [format "top:%.3f-%.3f" $position $next]
    set position $next
  }
}

# Group the interfaces
# The north edge faces the spine. Words enter on the west half and slots leave on the east half,
# which follows the data flow through the tile. Configuration, credits, reset and scan sit between
# them, on either side of the clock. Each 64-bit word of a beat, and each slot with its user bits,
# is one group, and the beat's valid, last and due stamp form another.
set west_groups {}
for {set word 0} {$word < 8} {incr word} {
  set bits {}
  for {set bit [expr {64 * $word}]} {$bit < 64 * ($word + 1)} {incr bit} {
    lappend bits "in_data\[$bit\]"
  }
  lappend west_groups $bits
}
lappend west_groups [tile_ports {in_count* in_valid in_last}]
set east_groups [list [tile_ports {out_valid out_last out_due*}]]
for {set slot 0} {$slot < 8} {incr slot} {
  set bits {}
  for {set bit [expr {64 * $slot}]} {$bit < 64 * ($slot + 1)} {incr bit} {
    lappend bits "out_data\[$bit\]"
  }
  for {set bit [expr {12 * $slot}]} {$bit < 12 * ($slot + 1)} {incr bit} {
    lappend bits "out_user\[$bit\]"
  }
  lappend east_groups $bits
}
set middle_west [tile_ports {in_credit cfg_valid cfg_addr* cfg_data* cfg_idle}]
set middle_east [tile_ports {rst_n scan_en scan_in* scan_out* out_credit}]

# Check that every signal port has a place
set assigned [concat {*}$west_groups {*}$east_groups $middle_west $middle_east clk]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $assigned} {
    error "pins: port [$bterm getName] belongs to no interface"
  }
}
foreach name $assigned {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: no port $name"
  }
}

# Place the clock in the middle of the edge
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary

# Reserve stretches of the north edge
set corner 1.0
set middle_half 4.0
set west_end [expr {$middle - $middle_half}]
set east_start [expr {$middle + $middle_half}]
tile_edge_groups $west_groups $corner $west_end
tile_edge_groups [list $middle_west] $west_end [expr {$middle - 0.5}]
tile_edge_groups [list $middle_east] [expr {$middle + 0.5}] $east_start
tile_edge_groups $east_groups $east_start [expr {$die_width - $corner}]

# Place the rest on M3 and M5, at every second track at least
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance $corner
puts [format "pins: %d stream inputs west, %d stream outputs east, %d between" \
  [llength [concat {*}$west_groups]] [llength [concat {*}$east_groups]] \
  [expr {[llength $middle_west] + [llength $middle_east] + 1}]]
