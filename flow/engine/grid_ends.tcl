# Mend the ends of the top's grid shapes on the routed top
#
# Two kinds of end break the design rule manual's bars, and both are mended in the grid's own metal,
# so that no signal wire, cell or timing changes:
#
# 1. V2 cuts at an M2 rail's end. A rail strap's V2 cut is as wide as the strap, and M2 must enclose
#    it by 5 nm on two opposite sides (V2.M2.EN.1). Where a strap stands over the end of a row, as
#    the strap at x = 445.725 um does over the rows between tiles 4 and 6, the rail ends flush with
#    the cut. The rail is drawn on under the cut and by its own width beyond it, into the halo
#    beside the tile. The stage stops if a signal wire on M2 stands within 18 nm of that piece.
# 2. M3 strap ends facing a wire's end. The design rule manual wants 25 nm between a short edge
#    and a long one (M3.S.2), and the router keeps 18 nm from a strap's end to the tip of a wire
#    below or above it. Such a strap end is drawn back to 25 nm from the tip, and a via of the
#    strap that the shorter strap no longer holds is left out.
#
# Every V2 cut of the grid and every strap end is measured again afterwards, and the stage stops
# on one that still misses its bar. Sourced by finish.tcl with the filled top loaded.

namespace eval grid_ends {
  variable enclosure 5
  variable tip_gap 25
  variable spacing 18
}

# The grid's M2 rails, M3 straps and the vias of both nets: {swire box} pairs by kind
proc grid_ends::grid_shapes {block} {
  set m2 [[ord::get_db_tech] findLayer M2]
  set m3 [[ord::get_db_tech] findLayer M3]
  set shapes [dict create rails {} straps {} vias {}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          dict lappend shapes vias [list $swire $box]
        } elseif {[$box getTechLayer] eq $m2} {
          dict lappend shapes rails [list $swire $box]
        } elseif {[$box getTechLayer] eq $m3} {
          dict lappend shapes straps [list $swire $box]
        }
      }
    }
  }
  return $shapes
}

# The layers of a grid via: {bottom top}
proc grid_ends::via_layers {box} {
  set via [$box getBlockVia]
  if {$via ne "NULL"} {
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  set via [$box getTechVia]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# The signal shapes on one layer whose boxes meet a window: {xMin yMin xMax yMax}
proc grid_ends::signal_shapes {block layer_name windows} {
  set found {}
  # the windows share a few bands in y, so each shape is held first to the bands
  set bands [dict create]
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    dict lappend bands [list $wy0 $wy1] [list $wx0 $wx1]
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set hit 0
        dict for {band spans} $bands {
          lassign $band wy0 wy1
          if {$y0 >= $wy1 || $y1 <= $wy0} {
            continue
          }
          foreach span $spans {
            lassign $span wx0 wx1
            if {$x0 < $wx1 && $x1 > $wx0} {
              set hit 1
              break
            }
          }
          if {$hit} {
            break
          }
        }
        if {$hit} {
          lappend found $box
        }
      }
    }
  }
  return $found
}

# 1. Draw the M2 rails on under V2 cuts at their ends
proc grid_ends::rail_ends {block} {
  variable enclosure
  variable spacing
  set m2 [[ord::get_db_tech] findLayer M2]
  set shapes [grid_shapes $block]
  set pieces {}
  foreach entry [dict get $shapes vias] {
    lassign $entry swire box
    if {[via_layers $box] ne {M2 M3}} {
      continue
    }
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach rail_entry [dict get $shapes rails] {
      set rail [lindex $rail_entry 1]
      if {[$rail yMin] > $y || [$rail yMax] < $y || [$rail xMin] > ($x0 + $x1) / 2 || [$rail xMax] < ($x0 + $x1) / 2} {
        continue
      }
      if {$x0 - [$rail xMin] < $enclosure || [$rail xMax] - $x1 < $enclosure} {
        set width [expr {[$rail yMax] - [$rail yMin]}]
        lappend pieces [list $swire [expr {$x0 - $width}] [$rail yMin] [expr {$x1 + $width}] [$rail yMax]]
      }
      break
    }
  }
  # the pieces must stand clear of every signal wire on M2
  set windows {}
  foreach piece $pieces {
    lassign $piece swire x0 y0 x1 y1
    lappend windows [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
  }
  if {[llength $windows] > 0} {
    set near [signal_shapes $block M2 $windows]
    if {[llength $near] > 0} {
      error "grid ends: [llength $near] signal shapes on M2 stand within $spacing nm of a rail piece to be drawn, the first at $near"
    }
  }
  foreach piece $pieces {
    lassign $piece swire x0 y0 x1 y1
    odb::dbSBox_create $swire $m2 $x0 $y0 $x1 $y1 FOLLOWPIN
  }
  puts "grid ends: [llength $pieces] M2 rail pieces drawn under V2 cuts at rail ends"
}

# The V2 cuts that lie within the enclosure of an M2 rail end, or on no rail
proc grid_ends::short_rail_ends {block} {
  variable enclosure
  set shapes [grid_shapes $block]
  set short 0
  set cuts 0
  foreach entry [dict get $shapes vias] {
    set box [lindex $entry 1]
    if {[via_layers $box] ne {M2 M3}} {
      continue
    }
    incr cuts
    set best -1
    foreach rail_entry [dict get $shapes rails] {
      set rail [lindex $rail_entry 1]
      if {[$rail yMin] <= [$box yMin] && [$rail yMax] >= [$box yMax] && [$rail xMin] <= [$box xMin] && [$rail xMax] >= [$box xMax]} {
        set best [expr {max($best, min([$box xMin] - [$rail xMin], [$rail xMax] - [$box xMax]))}]
      }
    }
    if {$best < $enclosure} {
      incr short
      puts "grid ends: V2 cut at [$box xMin] [$box yMin] lies within $enclosure nm of its rail's end"
    }
  }
  return [list $cuts $short]
}

# The strap ends and the signal tips that face them within the bar: {swire box side gap tip}
proc grid_ends::strap_tips {block} {
  variable tip_gap
  set shapes [grid_shapes $block]
  set windows {}
  foreach entry [dict get $shapes straps] {
    set box [lindex $entry 1]
    lappend windows [list [$box xMin] [expr {[$box yMin] - $tip_gap}] [$box xMax] [$box yMin]]
    lappend windows [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $tip_gap}]]
  }
  set near [signal_shapes $block M3 $windows]
  set tips {}
  foreach entry [dict get $shapes straps] {
    lassign $entry swire box
    foreach shape $near {
      lassign $shape x0 y0 x1 y1
      if {$x0 >= [$box xMax] || $x1 <= [$box xMin]} {
        continue
      }
      if {$y1 <= [$box yMin] && [$box yMin] - $y1 < $tip_gap} {
        lappend tips [list $swire $box bottom [expr {[$box yMin] - $y1}] $y1]
      } elseif {$y0 >= [$box yMax] && $y0 - [$box yMax] < $tip_gap} {
        lappend tips [list $swire $box top [expr {$y0 - [$box yMax]}] $y0]
      }
    }
  }
  return $tips
}

# 2. Draw strap ends back from the tips that face them
proc grid_ends::strap_ends {block} {
  variable tip_gap
  set m3 [[ord::get_db_tech] findLayer M3]
  set tips [strap_tips $block]
  # the new extent of each strap
  set extents [dict create]
  foreach tip $tips {
    lassign $tip swire box side gap edge
    if {![dict exists $extents $box]} {
      dict set extents $box [list $swire [$box yMin] [$box yMax]]
    }
    lassign [dict get $extents $box] swire low high
    if {$side eq "bottom"} {
      set low [expr {max($low, $edge + $tip_gap)}]
    } else {
      set high [expr {min($high, $edge - $tip_gap)}]
    }
    dict set extents $box [list $swire $low $high]
  }
  set shapes [grid_shapes $block]
  set vias_left_out 0
  set destroyed [dict create]
  dict for {box extent} $extents {
    lassign $extent swire low high
    set x0 [$box xMin]
    set x1 [$box xMax]
    # leave out the strap's vias that the shorter strap no longer holds whole
    foreach entry [dict get $shapes vias] {
      lassign $entry via_swire via_box
      if {$via_swire ne $swire || [dict exists $destroyed $via_box] || "M3" ni [via_layers $via_box]} {
        continue
      }
      if {[$via_box xMax] <= $x0 || [$via_box xMin] >= $x1} {
        continue
      }
      if {[$via_box yMax] <= [$box yMin] || [$via_box yMin] >= [$box yMax]} {
        continue
      }
      if {[$via_box yMin] < $low || [$via_box yMax] > $high} {
        puts "grid ends: via [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax] [via_layers $via_box] of strap [$box xMin] [$box yMin]..[$box yMax] now $low..$high"
        dict set destroyed $via_box 1
        odb::dbSBox_destroy $via_box
        incr vias_left_out
      }
    }
    set shape_type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $m3 $x0 $low $x1 $high $shape_type
  }
  puts "grid ends: [llength $tips] wire tips within $tip_gap nm of an M3 strap end, [dict size $extents] strap ends drawn back, $vias_left_out vias left out"
}

proc grid_ends::mend {} {
  set block [ord::get_db_block]
  rail_ends $block
  strap_ends $block
  lassign [short_rail_ends $block] cuts short
  set tips [strap_tips $block]
  puts "grid ends: $cuts V2 cuts of the grid, $short within the enclosure of a rail end; [llength $tips] wire tips within the bar of a strap end"
  if {$short > 0 || [llength $tips] > 0} {
    error "grid ends: $short V2 cuts at rail ends and [llength $tips] strap ends still miss their bars"
  }
}
