# Engine timing ECO

# Read the three corners and the routed top
foreach lib [concat $::env(LIB_FILES) $::env(TYPICAL_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Time each mode at each corner
# Sign-off also times the typical corner, where hold in mode shift came out closest.
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set scenes {}
foreach mode {func shift} {
  foreach {corner libs} [list ss $::env(LIB_FILES) tt $::env(TYPICAL_LIB_FILES) ff $::env(FAST_LIB_FILES)] {
    define_scene ${mode}_$corner -mode $mode -liberty $libs
    lappend scenes ${mode}_$corner
  }
}
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Extract the routed wires
# ASAP7 has one set of extraction rules, so every corner takes the same parasitics. The technology
# LEF gives the cut layers no resistance, so the extraction counted every via as 0 ohm, and a
# 450 um scan_out route with its buffers and their vias read 15 ps faster here than at sign-off.
# The cuts take the platform's via resistances, which its setRC.tcl gives in kilohms.
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set cut_count 0
foreach line [split [read $platform_rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr cut_count
  }
}
close $platform_rc
if {$cut_count == 0} {
  error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "eco: $cut_count cut layers take the platform's via resistance"
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Read the constraints again against the tree
# The port budgets count from the register nearest the mean clock arrival, which is chosen only
# now, on the extracted wires. Chosen before extraction, it made the port hold paths read about
# 10 ps better here than at sign-off.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Bound the top's part of the tiles' scan inputs in mode func
# The func SDC bounds each scan_in port to one period with -ignore_clock_latency, up to the register
# inside the tile that takes it. A tile's view states that register's setup at the tile's scan_in
# pin against the tile's clk pin, so the arc is net of the tile's own clock insertion to that
# register (-36.5 ps at u_tile6/scan_in[1] at SS, where the register's own path and setup take
# about 135 ps). Timed against the views, the bound therefore grants the top's part the tile's
# insertion a second time: in release 1.1 this stage and the sign-off command read the scan_in
# paths as met, and flat timing read -2.6 ps on scan_in[25] to tile 6 (flat-scan-in-1). Here the
# top's part ends at the tile's scan_in pins, bounded by one period less the tile's part of the
# insertion budget (250 ps, specification, section Clocking). With the view's arc, that leaves the
# top's part at most the period less the register's own path and setup, less the margin by which
# the register's insertion stays inside the budget, which is what flat timing asks.
set tile_insertion_budget 250.0
set_mode func
set tile_scan_bound [expr {[get_property [get_clocks clk] period] - $tile_insertion_budget}]
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] -to [get_pins u_tile*/scan_in*] \
  $tile_scan_bound
puts [format "eco: the tiles' scan_in pins are bounded at %.1f ps from the scan_in ports in mode func" \
  $tile_scan_bound]
proc report_tile_scan_in {stage} {
  set worst ""
  foreach pin [get_pins u_tile*/scan_in*] {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  puts [format "eco: %s, tiles' scan_in pins at least %.1f ps of setup, at %s" $stage $worst $where]
}
report_tile_scan_in "routed"

proc report_scenes {stage} {
  foreach scene $::scenes {
    puts "eco: $stage, scene $scene"
    report_checks -scene $scene -path_delay max -format end -group_path_count 5 -digits 1
    report_checks -scene $scene -path_delay min -format end -group_path_count 5 -digits 1
    puts [format "eco: %s, %s setup %.1f hold %.1f" $stage $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_scenes "routed"

# Record each cell's master and place
proc eco_record_cells {} {
  global before
  array unset before
  foreach inst [[ord::get_db_block] getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# Record every cell before the repair
# A cell that keeps its master and place keeps its wires; the rest get routed again.
set block [ord::get_db_block]
eco_record_cells

# Size up the clock gates whose registers read over the slew aim at TT
# Sign-off limits the slew at register clock pins at TT. Repair leaves clock nets alone, and hold
# buffers pushed registers away from their clock gates after the tree was built, so a few ICGx1
# gates still reach 60 ps at TT on the routed wires (clock-slew-1). They are sized ahead of the
# repair, so that hold is repaired on the clock that they give.
proc tt_slew {pin} {
  with_output_to_variable text [list report_slews -scenes func_tt -digits 3 $pin]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "no slew at [get_full_name $pin] in scene func_tt"
  }
  return [expr {max($rise, $fall)}]
}
proc gate_tt_slew {gate} {
  set worst 0.0
  set out [get_pins -of_objects $gate -filter "direction==output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $out] -filter "direction==input"] {
    set worst [expr {max($worst, [tt_slew $pin])}]
  }
  return $worst
}
set gates_sized 0
foreach gate [get_cells -hierarchical -filter "ref_name=~ICGx*"] {
  set worst [gate_tt_slew $gate]
  if {$worst > $::env(CLOCK_SLEW_AIM) && [regexp {^ICGx([12])_(.*)$} [get_property $gate ref_name] -> size flavor]} {
    puts [format "eco: %s reads %.1f ps at TT, %s to ICGx%d" [get_full_name $gate] $worst [get_property $gate ref_name] [expr {$size + 1}]]
    replace_cell $gate [get_lib_cells */ICGx[expr {$size + 1}]_$flavor]
    incr gates_sized
  }
}
puts "eco: $gates_sized clock gates sized up for slew at TT"

# Repair limits, setup and hold in every scene
# Case analysis holds scan_en in both modes, and repair skips a net so held, so the scan_en tree is
# freed for the limit repair alone. Its slew and load are judged in both modes at sign-off.
global_route -start_incremental
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Take hold buffers off ends that miss setup where hold allows
# Hold repair pads the flops behind the ingress data pins, whose paths also carry the pacing's
# compares, and the padding left some of them a few ps short of setup once routed. A hold buffer
# that alone drives such a flop is removed while the flop keeps more than twice the hold margin,
# twice over, and the flop's net is routed again.
set hold_flops {}
foreach pass {1 2} {
  set hold_buffers {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin slack_max] >= $::env(SETUP_SLACK_MARGIN)
        || [get_property $pin slack_min] <= 2 * $::env(HOLD_SLACK_MARGIN) + 5} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction==input"]] != 1} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {[string match hold* $cell]} {
      lappend hold_buffers $cell
      lappend hold_flops [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    }
  }
  puts "eco: pass $pass takes [llength $hold_buffers] hold buffers off ends that miss setup"
  if {[llength $hold_buffers] == 0} {
    break
  }
  remove_buffers {*}$hold_buffers
}

# Legalize the new and resized cells alone, and route them
# Cells that keep their master and place are held while the rest are legalized. Every net of a
# changed or moved cell, and of the cells in extra, loses its wires and is routed again.
proc eco_legalize_and_route {stage extra} {
  global before
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq $master} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Find the cells that changed or moved
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [lrange $before($name) 1 2] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  lappend changed {*}$extra

  # Take the wires off every net of a changed cell
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      dict set touched [$net getName] $net
    }
  }
  set removed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: $stage, [llength $changed] cells changed, $removed of [dict size $touched] nets lose their wires"
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_eco.rpt

  # Route the touched nets in detail
  # The router keeps every other wire and mends only what the new wires disturb. Where a call
  # leaves violations, the nets in them lose their wires and are routed again from a new global
  # route, since the router alone kept one short beside a supply via through repeated calls.
  # After three calls the stage stops.
  set calls 0
  set violations 0
  set violating {}
  while {$calls == 0 || ($violations > 0 && $calls < 3)} {
    if {$calls > 0} {
      global_route -start_incremental
      foreach name $violating {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -end_incremental
    }
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
      -output_drc $::env(RESULTS_DIR)/eco_drc.rpt \
      -droute_stop_file $::env(RESULTS_DIR)/eco.stop -verbose 1
    incr calls
    set violations [eco_violations]
    set violating [eco_violating_nets]
    puts "eco: $stage, $violations router violations on [llength $violating] nets after ECO route call $calls"
  }

  # Stop on violations
  # The database is kept under another name, and that of an earlier pass is deleted, so that make
  # builds the stage again next time.
  if {$violations > 0} {
    file delete -force $::env(RESULTS_DIR)/eco.odb $::env(RESULTS_DIR)/eco.def
    write_db $::env(RESULTS_DIR)/eco_violations.odb
    error "$violations router violations are left, in eco_drc.rpt and eco_violations.odb"
  }
}

proc eco_violating_nets {} {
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
proc eco_violations {} {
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

eco_legalize_and_route "repair" $hold_flops

# Write the repaired top before extraction
write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/eco.def

# Report timing on the new wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_scenes "repaired"
report_tile_scan_in "repaired"

# Pad the scan inputs that read under the hold margin on the extracted wires
# On the trial RTL of the yield, sparse and pair trials the first repair left a scan hop of an
# ingress slice at +1.8 ps on the extracted wires, under a clock gate that the slew sizing had
# made faster, and sign-off read it at -0.1 ps. A hold repair of every end here also pads the
# ingress pins' paths and cost them 3 to 4 ps of setup, so each such scan input alone gets a
# buffer.
eco_record_cells
global_route -start_incremental
set scan_pads 0
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "SI" || [get_property $pin slack_min] >= $::env(HOLD_SLACK_MARGIN)} {
    continue
  }
  puts [format "eco: %s reads %.1f ps of hold, padded" [get_full_name $pin] [get_property $pin slack_min]]
  insert_buffer -buffer_cell $::env(SCAN_PAD_CELL) -load_pins $pin -buffer_name scan_pad -net_name scan_pad
  incr scan_pads
}
if {$scan_pads} {
  eco_legalize_and_route "scan pads" {}
  write_db $::env(RESULTS_DIR)/eco.odb
  write_def $::env(RESULTS_DIR)/eco.def
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  report_scenes "scan inputs padded"
} else {
  global_route -end_incremental
}
puts "eco: $scan_pads scan inputs padded for hold"

# Repair hold again where a scene misses it on the extracted wires
# The first repair times its new and rewired nets by estimate, so its result is routed and
# extracted before hold is judged again. On the trial RTL of the yield, sparse and pair trials the
# extracted wires read -6.7 ps of hold on two scan hops of an ingress slice after a repair at a
# margin of 10 ps. A second repair of setup or hold to the margins here cost the ingress pins'
# paths 3 to 4 ps of setup, and gained nothing at the space flops, which sign-off reads about
# 7 ps better than this stage. So this round runs only where hold misses, and repairs hold alone.
set missed {}
foreach scene $scenes {
  if {[worst_slack -min -scene $scene] < 0} {
    lappend missed $scene
  }
}
if {[llength $missed]} {
  puts "eco: [join $missed {, }] miss hold on the routed wires, hold repaired again"
  eco_record_cells
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  eco_legalize_and_route "hold repair" {}
  write_db $::env(RESULTS_DIR)/eco.odb
  write_def $::env(RESULTS_DIR)/eco.def
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  report_scenes "hold repaired"
  report_tile_scan_in "hold repaired"
} else {
  puts "eco: every scene meets hold on the routed wires, no second repair"
}
# Delay the clock of each register that still misses setup on the extracted wires
# The ends that miss after the repair are port registers of the ingress compares, the link's space
# flops and the egress slices, clocked up to 40 ps before the boundary counts that launch their
# paths, and repair_timing found no further sizing for them on these wires. A buffer on such a
# register's clock pin moves its capture later where the paths from its output keep the setup and
# hold to pay for it, and its arrival stays within the spread of the port registers' arrivals.
set skew_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin slack_max] >= 0} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
  set room_setup 1e9
  set room_hold 1e9
  foreach output $outputs {
    set room_setup [expr {min($room_setup, [get_property $output slack_max])}]
    set room_hold [expr {min($room_hold, [get_property $output slack_min])}]
  }
  if {[llength $clock_pin] != 1 || $room_setup < $::env(SKEW_SETUP_ROOM)
      || $room_hold < $::env(SKEW_HOLD_ROOM)} {
    puts [format "eco: %s misses setup by %.1f ps, its outputs keep %.1f ps of setup and %.1f of hold, not delayed" \
      [get_full_name $pin] [get_property $pin slack_max] $room_setup $room_hold]
    continue
  }
  puts [format "eco: %s misses setup by %.1f ps, its outputs keep %.1f ps of setup and %.1f of hold, clock delayed" \
    [get_full_name $pin] [get_property $pin slack_max] $room_setup $room_hold]
  lappend skew_pins $clock_pin
}
if {[llength $skew_pins]} {
  eco_record_cells
  global_route -start_incremental
  foreach clock_pin $skew_pins {
    insert_buffer -buffer_cell $::env(SKEW_CELL) -load_pins $clock_pin -buffer_name clock_skew -net_name clock_skew
  }
  eco_legalize_and_route "clock skew" {}
  write_db $::env(RESULTS_DIR)/eco.odb
  write_def $::env(RESULTS_DIR)/eco.def
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  report_scenes "clock skew"
  report_tile_scan_in "clock skew"
}
puts "eco: [llength $skew_pins] register clocks delayed for setup"

# Swap the cells of each path still short of the setup aim to SLVT
# A port register of the ingress compares can be left short where its own outputs keep too little
# setup for a later clock (release 1.9's layout: group_parity[19] at -1.4 ps, 14.4 ps on its
# outputs). The SLVT cell of the same function has the LVT cell's footprint and pins, so it keeps
# the cell's place and wires. A cell is swapped only where the paths through its output keep the
# hold room, and the rounds end when a round swaps nothing.
set swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set swapped 0
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin slack_max] >= $::env(SWAP_SETUP_AIM)} {
      continue
    }
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path eq ""} {
      continue
    }
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $point_pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_ASAP7_75t)_L$} $master -> base]} {
        continue
      }
      set twin [get_lib_cells -quiet */${base}_SL]
      if {$twin eq "" || [get_property $point_pin slack_min] < $::env(SKEW_HOLD_ROOM)} {
        continue
      }
      replace_cell $cell [lindex $twin 0]
      incr swapped
    }
  }
  puts [format "eco: swap round %d, %d cells to SLVT, worst setup %.1f ps" $round $swapped [worst_slack -max]]
  incr swaps $swapped
  if {$swapped == 0} {
    break
  }
}
if {$swaps} {
  write_db $::env(RESULTS_DIR)/eco.odb
  write_def $::env(RESULTS_DIR)/eco.def
  report_scenes "swapped"
}
puts "eco: $swaps cells swapped to SLVT for setup"
set worst 0.0
foreach gate [get_cells -hierarchical -filter "ref_name=~ICGx*"] {
  set worst [expr {max($worst, [gate_tt_slew $gate])}]
}
puts [format "eco: repaired, registers behind clock gates at most %.1f ps of slew at TT" $worst]
foreach scene $scenes {
  report_clock_latency -scenes $scene -include_internal_latency -digits 1
  report_clock_skew -scenes $scene -include_internal_latency -digits 1
}

# Report the clock arrival at each tile clk pin at SS
foreach scene {func_ss shift_ss} {
  for {set t 0} {$t < 8} {incr t} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 1 [get_pins u_tile$t/clk]]
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      error "no rising clock arrival at u_tile$t/clk in scene $scene"
    }
    puts "eco: $scene u_tile$t/clk latest $late ps"
  }
}
report_design_area
report_wire_length -detailed_route -summary
