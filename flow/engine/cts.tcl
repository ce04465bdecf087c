# Engine clock tree

# Read both corners, the routed tile's views among them
# Hold is repaired at SS and FF together, and setup at SS.
define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(RESULTS_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE_CELLS)

# Keep the tree on M5 to M7
# The trunk crosses the whole spine, and clock nets are priced by the layers that they are routed
# on, so the lower layers' resistance would add about 20 ps to every latency. M6 is then the only
# horizontal clock layer, and where the spine is crowded the router drops the wide rule and detours.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# Hold the clock mux beside the clock pins
# Left free, the tree builder moves the mux to the middle of the spine. scan_clk is a plain net
# up to the mux in mode func, so repair then buffers its 480 um with small cells, and in mode shift
# the registers were clocked up to 887 ps after the pin at SS. Locked where placement puts it,
# beside the pins, the mux feeds one tree that both modes share, for about 17 ps more latency in
# mode func.
set mux [[ord::get_db_block] findInst u_clock_mux.u_clock_select]
$mux setPlacementStatus LOCKED
puts "cts: clock mux locked at [$mux getLocation]"

# Build the tree
# The tree reads each tile's own latency from the clock tree arcs of its view, so the tile clk pins
# are reached that much earlier than the spine's registers. The latency of the spine's registers is
# set by the depth of their tree, so the leaves aim at a slow corner slew of 55 ps rather than the
# libraries' 33 ps, and every level gets the wide rule. An aim of 65 ps made every latency about
# 10 ps longer.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr full
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: tree built"

# Size up the clock gates whose registers miss the tree's slew aim
# Synthesis maps every clock gate to ICGx1, and the stages bar the larger gates. The tree builder
# does not size a barred gate, so a gate that drives seven registers across 25 um of the spine gave
# them 66.6 ps of slew at TT against the 60 ps limit (the run of commit 862dc5e); at this point
# 237 of the 1,757 gates gave their registers more than the 55 ps aim at SS. Freed for the tree
# builder, the larger gates replaced 1,700 of them, cut the tree's buffers from 772 to 246 and
# moved the clock so far that hold repair crowded the spine's east end, which then did not route
# (clock-slew-1). Here only the gates over the aim are sized, to ICGx2 and then, where still over,
# to ICGx3, so that the tree stays as it was built.
proc gate_sink_slew {gate} {
  set worst 0.0
  set out [get_pins -of_objects $gate -filter "direction==output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $out] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set sized [dict create]
foreach step {2 3} {
  set over {}
  foreach gate [get_cells -hierarchical -filter "ref_name=~ICGx*"] {
    if {[gate_sink_slew $gate] > $::env(CTS_MAX_SLEW)} {
      lappend over $gate
    }
  }
  foreach gate $over {
    set flavor [regsub {^ICGx[0-9]+_} [get_property $gate ref_name] {}]
    replace_cell $gate [get_lib_cells */ICGx${step}_$flavor]
    dict incr sized ICGx$step
  }
  estimate_parasitics -placement
}
set still 0
foreach gate [get_cells -hierarchical -filter "ref_name=~ICGx*"] {
  if {[gate_sink_slew $gate] > $::env(CTS_MAX_SLEW)} {
    incr still
  }
}
set sized [dict merge {ICGx2 0 ICGx3 0} $sized]
puts "cts: [dict get $sized ICGx2] clock gates sized to ICGx2 and [dict get $sized ICGx3] to ICGx3, $still still over $::env(CTS_MAX_SLEW) ps"

# Source the constraints again with the tree built
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes ss -digits 1
report_clock_skew -scenes ss -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold with a margin at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Set the tree's buffers midway between a VDD and a VSS strap
# The spine's M3 straps stand 2.52 um apart, VDD and VSS in turn, so a cell on a strap of one net
# is fed by the other net's rails from straps 2.52 um away on both sides, the farthest that a cell
# can be. The tree's buffers switch every cycle and draw the largest currents in the spine: the
# top's worst VDD drop was at two leaf buffers on a VSS strap, 3 mV above the rail 3 um beside them
# (engine-route-15), and at one leaf buffer 0.4 um from a VSS strap in the next trial. Midway, each
# net's nearest strap is 1.26 um away, which cuts the worst rail resistance to a buffer by a
# quarter. Each buffer moves to the nearest such place that no moved buffer or fixed cell takes,
# at most two places away, and is held there while the rest are legalized around it.
set block [ord::get_db_block]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M3"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set straps [lsort -integer -unique $straps]
set places {}
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
  lappend places [expr {($left + $right) / 2}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row_y [dict keys $row_spans] {
    if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
      dict lappend taken $row_y [list [$box xMin] [$box xMax]]
    }
  }
}
proc place_is_free {taken row_spans y low high} {
  set inside 0
  foreach span [dict get $row_spans $y] {
    if {[lindex $span 0] <= $low && $high <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$low < [lindex $span 1] && [lindex $span 0] < $high} {
        return 0
      }
    }
  }
  return 1
}
set held {}
set shifts {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set old_x [$box xMin]
  set width [expr {[$box xMax] - $old_x}]
  set centre [expr {$old_x + $width / 2}]
  set y [$box yMin]
  set ranked [lsort -integer -index 0 [lmap place $places { list [expr {abs($place - $centre)}] $place }]]
  foreach candidate [lrange $ranked 0 2] {
    set low [expr {[lindex $candidate 1] - $width / 2}]
    set low [expr {round(double($low) / $site_width) * $site_width}]
    set high [expr {$low + $width}]
    if {[place_is_free $taken $row_spans $y $low $high]} {
      $inst setLocation $low $y
      $inst setPlacementStatus LOCKED
      dict lappend taken $y [list $low $high]
      lappend held $inst
      lappend shifts [expr {abs($low - $old_x)}]
      break
    }
  }
}
if {[llength $held]} {
  puts [format "cts: %d tree buffers set midway between straps, moved %.3f um on average and %.3f um at most" \
    [llength $held] [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$shifts] / [llength $held]}]] \
    [ord::dbu_to_microns [lindex [lsort -integer $shifts] end]]]
}

# Legalize
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report the tree and timing at each corner
# The latencies with the tiles' own trees added are those of every register of the block.
estimate_parasitics -placement
report_cts
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 1
  report_clock_latency -scenes $corner -include_internal_latency -digits 1
  report_clock_skew -scenes $corner -include_internal_latency -digits 1
}

# Report the clock arrival at each tile clk pin at SS
for {set t 0} {$t < 8} {incr t} {
  set pin [get_pins u_tile$t/clk]
  puts [format "cts: u_tile$t/clk latest %.1f ps" [get_property $pin arrival_max_rise]]
}
report_design_area
foreach corner {ss ff} {
  puts "cts: corner $corner"
  report_checks -scene $corner -path_delay max -format end -group_path_count 5 -digits 1
  report_checks -scene $corner -path_delay min -format end -group_path_count 5 -digits 1
}
report_checks -scene ss -path_delay max -fields {slew cap fanout} -digits 1
report_checks -scene ff -path_delay min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Write the top with its tree
write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
