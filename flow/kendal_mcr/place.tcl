# kendal_mcr placement steps

# Reset stages and port gates beside their slice's pins
# Each slice has its own copy of the two reset stages and of both port gates (mcr_local_flop).
# They are fixed before global placement on the nearest free sites: the reset stages at the
# slice's rst_n pin, the north gate at its desc_valid pin and the south gate at its req_ready
# pin, so that every gate's output reaches its port AND beside the slice pin.
if {$::hook_step eq "open"} {
  # Repair leaves the scan enable and test mode untimed at the top. Sign-off holds both in every
  # mode, and with them free the slices' own scan-enable trees put every slice pin a period
  # short, so repair spent itself on paths that never exist.
  set_false_path -from [get_ports {scan_en test_mode}]

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round(1.5 * $dbu)}]

  # Slice pin centre in database units
  proc slice_pin_xy {inst pin_name} {
    set mterm [[$inst getMaster] findMTerm $pin_name]
    if {$mterm eq "NULL"} {
      error "mcr_slice has no pin $pin_name"
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    lassign [$inst getOrigin] x y
    return [list [expr {$x + ([$box xMin] + [$box xMax]) / 2}] [expr {$y + ([$box yMin] + [$box yMax]) / 2}]]
  }

  # Sites taken by fixed cells (taps, endcaps, earlier copies), row by row
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] $row]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  # Width of the widest drive of a cell's family (SDFHx1 to SDFHx4 and so on), since repair may
  # still resize a fixed flop: one placed with only its own width beside a tap cell overlapped
  # it once repair had upsized it, and legalization then failed its check (DPL-0033).
  proc family_width {master} {
    set name [$master getName]
    if {![regexp {^(.*x)[0-9p]+(_ASAP7_.*)$} $name -> stem suffix]} {
      return [$master getWidth]
    }
    set width [$master getWidth]
    foreach library [[ord::get_db] getLibs] {
      foreach other [$library getMasters] {
        set other_name [$other getName]
        set drive [string range $other_name [string length $stem] end-[string length $suffix]]
        if {[string match "${stem}*${suffix}" $other_name] && [regexp {^[0-9p]+$} $drive]} {
          set width [expr {max($width, [$other getWidth])}]
        }
      }
    }
    return $width
  }

  # The free site nearest a point, searched outward along the rows nearest it
  proc fix_near {inst x y} {
    upvar rows rows taken taken
    set master [$inst getMaster]
    set width [family_width $master]
    set site [[lindex [lindex $rows 0] 4] getSite]
    set step [$site getWidth]
    set best ""
    foreach row [lsort -integer -index 0 $rows] {
      lassign $row row_y row_x0 row_x1 orient
      set dy [expr {abs($row_y + [$master getHeight] / 2 - $y)}]
      if {$best ne "" && $dy >= [lindex $best 0]} {
        continue
      }
      if {$row_x1 - $row_x0 < $width} {
        continue
      }
      set wanted [expr {$row_x0 + $step * round(double($x - $width / 2 - $row_x0) / $step)}]
      for {set k 0} {$k < 400} {incr k} {
        foreach candidate [list [expr {$wanted + $k * $step}] [expr {$wanted - $k * $step}]] {
          if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
            continue
          }
          set free 1
          if {[dict exists $taken $row_y]} {
            foreach span [dict get $taken $row_y] {
              if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                set free 0
                break
              }
            }
          }
          if {$free} {
            set cost [expr {$dy + abs($candidate + $width / 2 - $x)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $candidate $row_y $orient]
            }
            break
          }
        }
        if {$best ne "" && $k * $step > [lindex $best 0]} {
          break
        }
      }
    }
    if {$best eq ""} {
      error "no free site near [$inst getName]"
    }
    lassign $best - fx fy orient
    $inst setOrient $orient
    $inst setLocation $fx $fy
    $inst setPlacementStatus FIRM
    dict lappend taken $fy [list $fx [expr {$fx + $width}]]
    return [list $fx $fy]
  }

  set copies 0
  set report [open $out_dir/reports/local_flops.txt w]
  foreach inst [$block getInsts] {
    if {![regexp {^g_reset_slice\\?\[([0-7])\\?\]\.(u_[a-z_]+)/} [$inst getName] -> index copy]} {
      continue
    }
    if {![regexp $register_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set slice [$block findInst "g_slice\\\[$index\\\].u_slice"]
    set box [$slice getBBox]
    switch $copy {
      u_column_stage -
      u_slice_stage {
        lassign [slice_pin_xy $slice rst_n] x y
        set x [expr {$x - $gap}]
        set y [expr {$y + ($copy eq "u_column_stage" ? -$gap : $gap)}]
      }
      u_gate_north {
        lassign [slice_pin_xy $slice desc_valid] x y
        set y [expr {[$box yMax] + $gap}]
      }
      u_gate_south {
        lassign [slice_pin_xy $slice req_ready] x y
        set y [expr {[$box yMin] - $gap}]
      }
      default {
        error "unexpected local flop [$inst getName]"
      }
    }
    lassign [fix_near $inst $x $y] fx fy
    puts $report [format "%-44s %8.3f %8.3f" [string map {\\ {}} [$inst getName]] \
      [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}]]
    incr copies
  }
  close $report
  if {$copies != 32} {
    error "found $copies local flops, expected 4 for each of 8 slices"
  }
  puts "local flops fixed beside their slice pins: $copies"
}
