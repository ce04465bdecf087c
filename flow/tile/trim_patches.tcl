# Trim the M3 pieces of the grid's via stacks where they end near an M3 track
#
# The M5 straps reach the rails through stacks whose M3 piece runs 0.288 um across the upright M3
# tracks, so both ends of it are short edges that face the wires on the tracks beside it. The
# design rule manual wants 25 nm from such an end to the side of a wire (M3.S.2); the router keeps
# the 18 nm that two long edges need, and the flow's deck does not measure this gap. Each end is
# therefore drawn back until the nearest track on which the router may have put a wire, 18 nm or
# more beyond the end, is 25 nm away. The cuts that the trimmed piece no longer holds are left out,
# and a stack must keep at least half of its V2 and V3 cuts. Only metal of the grid is removed, so
# no signal wire moves.
#
# Sourced by finish.tcl with the routed tile loaded.

proc trim_grid_patches {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m3 [$tech findLayer M3]
  set origin {}
  foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] eq $m3} {
      lassign [$grid getGridPatternX 0] origin count step
    }
  }
  if {$origin eq {}} {
    error "trim: the tile has no M3 tracks"
  }
  set half_wire [expr {[$m3 getWidth] / 2}]
  set spacing [$m3 getSpacing]
  set tip_gap [expr {round(0.025 * [$block getDbUnitsPerMicron])}]

  # The least x of a wire's near edge at or beyond `from` on the east side, and the most on the
  # west side, for wires centred on the M3 tracks
  proc east_wire {from origin step half_wire} {
    set k [expr {int(ceil(double($from + $half_wire - $origin) / $step))}]
    return [expr {$origin + $k * $step - $half_wire}]
  }
  proc west_wire {from origin step half_wire} {
    set k [expr {int(floor(double($from - $half_wire - $origin) / $step))}]
    return [expr {$origin + $k * $step + $half_wire}]
  }

  # The M3 shapes and cuts of each via that has M3 as a layer
  set trimmed_vias [dict create]
  set stacks 0
  set trimmed 0
  set cuts_left_out 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
          continue
        }
        set via [$box getBlockVia]
        set m3_box {}
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m3} {
            set m3_box [list [$shape xMin] [$shape xMax]]
          }
        }
        if {$m3_box eq {}} {
          continue
        }
        incr stacks
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        lassign $m3_box low high
        # the ends in the tile's coordinates, and how far each is drawn back
        set east [expr {$x + $high}]
        set west [expr {$x + $low}]
        set east_edge [east_wire [expr {$east + $spacing}] $origin $step $half_wire]
        set west_edge [west_wire [expr {$west - $spacing}] $origin $step $half_wire]
        set east_back [expr {max(0, $tip_gap - ($east_edge - $east))}]
        set west_back [expr {max(0, $tip_gap - ($west - $west_edge))}]
        if {$east_back == 0 && $west_back == 0} {
          continue
        }
        set key "[$via getName]_$west_back\_$east_back"
        if {![dict exists $trimmed_vias $key]} {
          dict set trimmed_vias $key [trimmed_via $block $via $m3 [expr {$low + $west_back}] [expr {$high - $east_back}] $key]
        }
        lassign [dict get $trimmed_vias $key] new_via left_out
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set shape_type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $new_via $x $y $shape_type
        incr trimmed
        incr cuts_left_out $left_out
      }
    }
  }
  puts "trim: $stacks grid vias with an M3 piece, $trimmed trimmed, $cuts_left_out cuts left out"
  return $trimmed
}

# A copy of `via` whose M3 piece spans low to high in x, holding only the cuts that lie inside it
proc trimmed_via {block via m3 low high name} {
  set new_via [odb::dbVia_create $block $name]
  set cut_layers {}
  set kept 0
  set left_out 0
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    set x0 [$shape xMin]
    set x1 [$shape xMax]
    if {$layer eq $m3} {
      set x0 [expr {max($x0, $low)}]
      set x1 [expr {min($x1, $high)}]
    } elseif {[$layer getType] eq "CUT"} {
      dict incr cut_layers [$layer getName] 1
      if {$x0 < $low || $x1 > $high} {
        incr left_out
        dict incr cut_layers [$layer getName] -1
        continue
      }
    }
    odb::dbBox_create $new_via $layer $x0 [$shape yMin] $x1 [$shape yMax]
  }
  foreach layer_name [dict keys $cut_layers] {
    set all 0
    foreach shape [$via getBoxes] {
      if {[[$shape getTechLayer] getName] eq $layer_name} {
        incr all
      }
    }
    if {2 * [dict get $cut_layers $layer_name] < $all} {
      error "trim: $name would keep [dict get $cut_layers $layer_name] of $all $layer_name cuts"
    }
  }
  return [list $new_via $left_out]
}
