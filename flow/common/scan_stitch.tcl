# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the chain settings
foreach name {SCAN_CHAINS SCAN_FIRST_PORT SCAN_PIN_EDGE SCAN_PASSES} {
  if {![info exists ::env($name)]} {
    error "scan stitch: $name is not set"
  }
}
set chain_count $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)
set passes $::env(SCAN_PASSES)
if {$passes < 2 || $passes % 2} {
  error "scan stitch: SCAN_PASSES must be even, not $passes"
}

# Set the axes from the edge that holds the scan pins
# Chains lie side by side across that edge, in the order of their ports, and each pass runs away
# from the edge or back towards it. An even number of passes ends every chain at the pin edge.
switch $::env(SCAN_PIN_EDGE) {
  north {
    set across 1
    set along 2
    set away -decreasing
    set toward -increasing
  }
  west {
    set across 2
    set along 1
    set away -increasing
    set toward -decreasing
  }
  default {
    error "scan stitch: SCAN_PIN_EDGE must be north or west, not $::env(SCAN_PIN_EDGE)"
  }
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count * $passes} {
  error "scan stitch: $flop_count scan flops for $chain_count chains of $passes passes"
}

# Split the flops into strips of equal count, one chain each
# A chain's strip is cut into passes of equal count in the same direction, and the chain
# runs through them in turn, so that it starts and ends near the pin edge.
set sorted [lsort -real -index $across $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $sorted $first $last]
  set order {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set low [expr {$pass * [llength $strip] / $passes}]
    set high [expr {($pass + 1) * [llength $strip] / $passes - 1}]
    set direction [expr {$pass % 2 ? $toward : $away}]
    lappend order {*}[lsort -real $direction -index $along [lrange $strip $low $high]]
  }
  lappend chains $order
}

# Put each synchronizer first stage just before its second stage
# The names of first stages are glob patterns in SCAN_SYNC_FIRST_STAGES. A first stage must feed
# its second stage and nothing else, so it takes the place in front of that flop and the flop
# that stood there takes its place. Chain lengths do not change, and no chain ends on a first stage.
set first_stages {}
if {[info exists ::env(SCAN_SYNC_FIRST_STAGES)]} {
  set first_stages $::env(SCAN_SYNC_FIRST_STAGES)
}
proc scan_position {chains inst} {
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set index 0
    foreach entry [lindex $chains $chain] {
      if {[lindex $entry 0] eq $inst} {
        return [list $chain $index]
      }
      incr index
    }
  }
  error "scan stitch: [$inst getName] is on no chain"
}
proc scan_swap_entries {chains from to} {
  set entry [lindex $chains {*}$from]
  lset chains {*}$from [lindex $chains {*}$to]
  lset chains {*}$to $entry
  return $chains
}
set pairs {}
set matches [dict create]
foreach entry $flops {
  set inst [lindex $entry 0]
  set matched 0
  foreach pattern $first_stages {
    if {[string match $pattern [$inst getName]]} {
      dict incr matches $pattern
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"
      || ![string match SDFH* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "scan stitch: first stage [$inst getName] does not feed one scan flop's D alone"
  }
  set second [[lindex $loads 0] getInst]
  lassign [scan_position $chains $second] chain index
  if {$index == 0} {
    set chains [scan_swap_entries $chains [list $chain 0] [list $chain 1]]
    set index 1
  }
  set chains [scan_swap_entries $chains [scan_position $chains $inst] [list $chain [expr {$index - 1}]]]
  lappend pairs $inst $second
}
foreach pattern $first_stages {
  if {![dict exists $matches $pattern]} {
    error "scan stitch: no scan flop matches the first stage $pattern"
  }
}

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

# Return the distance in um from an instance to a port
proc scan_pin_distance {inst port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($dbu)}
}

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so the data invert at every stage of a chain.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_port + $chain}]
  set previous [scan_port_net "scan_in\[$port\]"]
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
  set bterm [$block findBTerm "scan_out\[$port\]"]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port scan_out\[$port\]"
  }
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    scan_remove_tie $tied
  }
  $bterm connect $previous
  lappend lengths [llength [lindex $chains $chain]]
}

# Check each synchronizer pair on its net
foreach {first second} $pairs {
  set loads {}
  foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set expected [list "[$second getName]/D" "[$second getName]/SI"]
  if {[lsort $loads] ne [lsort $expected]} {
    error "scan stitch: first stage [$first getName] drives $loads"
  }
  puts "scan stitch: first stage [$first getName] feeds [$second getName] alone"
}

# Write the chains for the scan test and the checks
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_port + $chain}]
  puts $record "chain $port scan_in\[$port\] scan_out\[$port\] [llength [lindex $chains $chain]]"
  foreach entry [lindex $chains $chain] {
    puts $record "  [[lindex $entry 0] getName]"
  }
}
close $record

# Report the chain ends and wire lengths
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_port + $chain}]
  set order [lindex $chains $chain]
  set wire 0.0
  for {set index 1} {$index < [llength $order]} {incr index} {
    lassign [lindex $order [expr {$index - 1}]] - x0 y0
    lassign [lindex $order $index] - x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  puts [format "scan stitch: chain %d, %d flops, %.0f um between flops, %.1f um from scan_in, %.1f um to scan_out" \
    $port [llength $order] $wire [scan_pin_distance [lindex $order 0 0] "scan_in\[$port\]"] \
    [scan_pin_distance [lindex $order end 0] "scan_out\[$port\]"]]
}
puts "scan stitch: $flop_count flops in $chain_count chains of [join $lengths {, }]"
