# Crossings of a slice row: nets between an edge strip and the spine, held on M7 over the row

# Rows of slices as y bands, with the slices' x spans
proc crossing_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  }
  return $rows
}

proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every signal net with pins on both sides of a row: {net band far near edge}, where far holds
# the pins in the edge strip that lie in a slice's columns, near those in the spine, and edge
# those inside the row, which are slices' west pins (the table-write broadcast also feeds a
# buffer in the strip). A net whose strip pins lie in a channel or the west margin may run there
# on any layer.
proc crossing_nets {} {
  set block [ord::get_db_block]
  set rows [crossing_rows]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set crossings {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [pin_centre [$iterm getBBox]]
    }
    foreach bterm [$net getBTerms] {
      lappend points [pin_centre [$bterm getBBox]]
    }
    dict for {band spans} $rows {
      lassign $band y0 y1
      set far {}
      set near {}
      set edge {}
      foreach point $points {
        lassign $point x y
        set over 0
        foreach span $spans {
          if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
            set over 1
          }
        }
        set outer [expr {$y0 > $middle ? $y > $y1 : $y < $y0}]
        set inner [expr {$y0 > $middle ? $y < $y0 : $y > $y1}]
        if {$outer && $over} {
          lappend far $point
        } elseif {$inner} {
          lappend near $point
        } elseif {!$outer} {
          lappend edge $point
        }
      }
      if {[llength $far] && [llength $near]} {
        lappend crossings [list $net $band $far $near $edge]
      }
    }
  }
  return $crossings
}

# Shapes of a net's routing, {layer x0 y0 x1 y1}: its guides, or its detailed wires
proc net_guide_shapes {net} {
  set shapes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend shapes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}

proc net_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set layer [[$decoder getLayer] getName]
        set last {}
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set top [[$via getTopLayer] getName]
        set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
      } \
      $odb::dbWireDecoder_RECT {
        if {[llength $last]} {
          lassign $last x y
          lappend shapes [list $layer $x $y $x $y]
        }
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last]} {
          lassign $last xa ya
          lassign $point xb yb
          lappend shapes [list $layer [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] \
            [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
        }
        set last $point
      }
  }
  return $shapes
}

# Report of every crossing: layers inside the row's band, length against the Manhattan distance.
# A crossing with any shape below M7 over a slice, less one gcell at each edge, has left M7.
proc report_crossings {source file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set m7 [[$tech findLayer M7] getRoutingLevel]
  set margin [expr {round(0.6 * $dbu)}]
  set out [open $file w]
  puts $out [format "%-34s %-9s %-12s %9s %9s %6s" net row "band layers" "length" "distance" "ratio"]
  set left {}
  set count 0
  set worst_ratio 0.0
  set rows [crossing_rows]
  foreach crossing [crossing_nets] {
    lassign $crossing net band far near edge
    lassign $band y0 y1
    set shapes [expr {$source eq "guides" ? [net_guide_shapes $net] : [net_wire_shapes $net]}]
    if {![llength $shapes]} {
      close $out
      error "crossing [$net getName] has no $source"
    }
    set layers {}
    set length 0
    set below 0
    foreach shape $shapes {
      lassign $shape name x0 y0s x1 y1s
      if {$source eq "guides"} {
        # Guides are gcells wide: count a run's length along its layer only
        set layer [$tech findLayer $name]
        set span [expr {[$layer getDirection] eq "HORIZONTAL" ? $x1 - $x0 : $y1s - $y0s}]
        if {$span > $margin} {
          incr length $span
        }
      } else {
        incr length [expr {($x1 - $x0) + ($y1s - $y0s)}]
      }
      if {$y1s > $y0 + $margin && $y0s < $y1 - $margin} {
        if {$name ni $layers} {
          lappend layers $name
        }
        if {[[$tech findLayer $name] getRoutingLevel] < $m7} {
          foreach span [dict get $rows $band] {
            if {$x1 > [lindex $span 0] + $margin && $x0 < [lindex $span 1] - $margin} {
              set below 1
            }
          }
        }
      }
    }
    set xs {}
    set ys {}
    foreach point [concat $far $near $edge] {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    set distance [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set ratio [expr {double($length) / max(1, $distance)}]
    set worst_ratio [expr {max($worst_ratio, $ratio)}]
    set row [expr {$y0 > [[$block getDieArea] yMax] / 2 ? "north" : "south"}]
    puts $out [format "%-34s %-9s %-12s %9.1f %9.1f %6.2f%s" [$net getName] $row [join [lsort $layers] ,] \
      [expr {double($length) / $dbu}] [expr {double($distance) / $dbu}] $ratio [expr {$below ? "  LEAVES M7" : ""}]]
    if {$below} {
      lappend left [$net getName]
    }
    incr count
  }
  puts $out "crossings: $count, leaving M7 over a row: [llength $left], worst length ratio [format %.2f $worst_ratio]"
  close $out
  puts "crossings ($source): $count, leaving M7 over a row: [llength $left], worst length ratio [format %.2f $worst_ratio]"
  if {$count == 0} {
    error "no crossing found"
  }
  return $left
}

# Guides for a crossing by rule: an M7 column over the row from each strip pin to the spine
# row of the nearest spine pin, runs on M6 along that row, M5 columns in the spine to the other
# spine pins, and via stacks at every pin. The column is the nearest of its width that keeps clear of
# the M7 supply straps (clear_m7_column). The column and the runs are five gcells wide and three
# tall: one gcell wide, a column under a VDD and VSS strap pair (1.73 um) had no free M7 track, and
# the router left the guides for M6 over the slice, shorting to its obstruction and supply pins
# (run D9, 148 M6 markers over the slices after ten passes).
proc gcell_index {grid value} {
  set index 0
  for {set i 0} {$i < [llength $grid]} {incr i} {
    if {[lindex $grid $i] <= $value} {
      set index $i
    }
  }
  return $index
}

# The x spans of the top's M7 supply straps, read once a session
proc m7_strap_spans {} {
  if {[info exists ::crossing_m7_straps]} {
    return $::crossing_m7_straps
  }
  set block [ord::get_db_block]
  set seen {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M7" && [$box getDY] > [$box getDX]} {
          dict set seen [list [$box xMin] [$box xMax]] 1
        }
      }
    }
  }
  set ::crossing_m7_straps [dict keys $seen]
  return $::crossing_m7_straps
}

# The column of five gcells nearest gcell i whose span keeps a margin from every M7 strap. A
# column that took in a strap left the router a track beside it, where the strap's width asks
# more spacing than the track has (run D13: 86 markers along straps over the slices), or sent it
# under the strap on M6 over a slice (D11's net15201, D13's net16027).
proc clear_m7_column {xs i last_column} {
  set margin [expr {round(0.1 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  for {set step 0} {$step <= 12} {incr step} {
    foreach c [list [expr {$i - $step}] [expr {$i + $step}]] {
      if {$c - 2 < 0 || $c + 2 > $last_column} {
        continue
      }
      set x0 [lindex $xs [expr {$c - 2}]]
      set x1 [lindex $xs [expr {$c + 3}]]
      set clear 1
      foreach span [m7_strap_spans] {
        lassign $span s0 s1
        if {$s1 + $margin > $x0 && $s0 - $margin < $x1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $c
      }
    }
  }
  error "no M7 column clear of the supply straps within 12 gcells of gcell $i"
}

proc hold_crossing_on_m7 {net far near {edge {}}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  lappend xs [$die xMax]
  set ys [$grid getGridY]
  lappend ys [$die yMax]
  set cells {}
  foreach point [concat $far $near] {
    lassign $point x y
    lappend cells [list [gcell_index $xs $x] [gcell_index $ys $y]]
  }
  set far_cells [lrange $cells 0 [expr {[llength $far] - 1}]]
  set near_cells [lrange $cells [llength $far] end]
  set reference [lindex $far_cells 0 0]
  set anchor [lindex [lsort -integer -index 0 [lmap cell $near_cells {
    list [expr {abs([lindex $cell 0] - $reference)}] {*}$cell
  }]] 0]
  lassign $anchor - ai aj

  # {level via_level i0 j0 i1 j1}
  set guide_list {}
  set last_column [expr {[llength $xs] - 2}]
  set last_row [expr {[llength $ys] - 2}]
  foreach cell $far_cells {
    lassign $cell i j
    set c [clear_m7_column $xs $i $last_column]
    set i0 [expr {$c - 2}]
    set i1 [expr {$c + 2}]
    for {set level 1} {$level <= 5} {incr level} {
      lappend guide_list [list $level [expr {$level + 1}] $i $j $i $j]
    }
    lappend guide_list [list 6 7 [expr {min($i0, $i)}] [expr {max(0, $j - 1)}] [expr {max($i1, $i)}] \
      [expr {min($last_row, $j + 1)}]]
    lappend guide_list [list 7 7 $i0 [expr {min($j, $aj)}] $i1 [expr {max($j, $aj)}]]
    lappend guide_list [list 6 7 [expr {min($i0, $ai)}] [expr {max(0, $aj - 1)}] \
      [expr {max($i1, $ai)}] [expr {min($last_row, $aj + 1)}]]
  }
  foreach cell $near_cells {
    lassign $cell i j
    for {set level 1} {$level <= 6} {incr level} {
      lappend guide_list [list $level [expr {$level + 1}] $i $j $i $j]
    }
    if {$j != $aj} {
      lappend guide_list [list 5 5 $i [expr {min($j, $aj)}] $i [expr {max($j, $aj)}]]
      lappend guide_list [list 5 6 $i $aj $i $aj]
    }
    lappend guide_list [list 6 6 [expr {min($i, $ai)}] [expr {max(0, $aj - 1)}] \
      [expr {max($i, $ai)}] [expr {min($last_row, $aj + 1)}]]
  }

  # West pins of a slice: a column in the channel or margin west of the pin, from the spine row
  # down to the pin's row, and a run on M6 (or a landing from M7) into the pin
  set reach [expr {round(2.4 * [$block getDbUnitsPerMicron])}]
  foreach point $edge {
    lassign $point x y
    set i [gcell_index $xs $x]
    set j [gcell_index $ys $y]
    set ci [gcell_index $xs [expr {max(0, $x - $reach)}]]
    lappend guide_list [list 6 7 [expr {min($ci, $ai)}] [expr {max(0, $aj - 1)}] \
      [expr {max($ci, $ai)}] [expr {min($last_row, $aj + 1)}]]
    lappend guide_list [list 5 6 $ci [expr {min($j, $aj)}] $i [expr {max($j, $aj)}]]
    lappend guide_list [list 6 7 $ci [expr {max(0, $j - 1)}] $i [expr {min($last_row, $j + 1)}]]
    lappend guide_list [list 7 7 $ci [expr {max(0, $j - 1)}] $i [expr {min($last_row, $j + 1)}]]
  }

  $net clearGuides
  foreach guide $guide_list {
    lassign $guide level via_level i0 j0 i1 j1
    set box [odb::new_Rect [lindex $xs $i0] [lindex $ys $j0] [lindex $xs [expr {$i1 + 1}]] [lindex $ys [expr {$j1 + 1}]]]
    set created [odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer $via_level] $box 0]
    if {$level == 1} {
      $created setIsConnectedToTerm 1
    }
  }
}

# Every crossing's guides by the rule above, then the report, which must find none below M7
proc hold_crossings_on_m7 {report_file} {
  set count 0
  foreach crossing [crossing_nets] {
    lassign $crossing net band far near edge
    hold_crossing_on_m7 $net $far $near $edge
    incr count
  }
  puts "crossings held on M7 by rule: $count"
  set left [report_crossings guides $report_file]
  if {[llength $left]} {
    error "[llength $left] crossings leave M7 over a row: [lrange $left 0 9]"
  }
}
