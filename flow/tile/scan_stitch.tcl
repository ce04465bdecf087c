# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: $flop_count scan flops for $chain_count chains"
}

# Split the flops into columns of equal count, one chain each
# Each chain runs down the west half of its column and back up the east half, so that it starts
# and ends near the north edge, where its scan pins are.
set by_x [lsort -real -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set column [lrange $by_x $first $last]
  set half [expr {[llength $column] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set up [lsort -real -increasing -index 2 [lrange $column $half end]]
  lappend chains [concat $down $up]
}

# Keep chain ends off synchronizer first stages
# The names of such stages are given as glob patterns in SCAN_SYNC_FIRST_STAGES.
set first_stages {}
if {[info exists ::env(SCAN_SYNC_FIRST_STAGES)]} {
  set first_stages $::env(SCAN_SYNC_FIRST_STAGES)
}
proc scan_is_first_stage {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
set reordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  set swap $end
  while {$swap >= 0 && [scan_is_first_stage [lindex $chain $swap 0] $first_stages]} {
    incr swap -1
  }
  if {$swap < 0} {
    error "scan stitch: every flop of a chain is a synchronizer first stage"
  }
  if {$swap != $end} {
    set last [lindex $chain $end]
    lset chain $end [lindex $chain $swap]
    lset chain $swap $last
  }
  lappend reordered $chain
}
set chains $reordered

# Return the net on a port, made if it has none
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Return the net of an output pin, made if it has none
proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove the tie cell, and the buffers behind it, that drove a net left without readers
proc scan_remove_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set feed NULL
  if {$driver ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set feed [[$driver findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      return
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  if {$feed ne "NULL"} {
    scan_remove_tie $feed
  }
}

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so the data invert at every stage of a chain.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [scan_port_net "scan_in\[$chain\]"]
  foreach entry [lindex $chains $chain] {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [scan_output_net $inst QN]
  }

  # Move scan_out from its tie to the last flop
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port scan_out\[$chain\]"
  }
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    scan_remove_tie $tied
  }
  $bterm connect $previous
  lappend lengths [llength [lindex $chains $chain]]
}

# Write the chains for the scan test and the checks
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength [lindex $chains $chain]]"
  foreach entry [lindex $chains $chain] {
    puts $record "  [[lindex $entry 0] getName]"
  }
}
close $record
puts "scan stitch: $flop_count flops in $chain_count chains of [join $lengths {, }]"
