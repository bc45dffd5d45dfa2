# kendal_mcr pins
# Each request bit enters on the south edge right under its slice pin, and each descriptor bit
# leaves on the north edge right over it, so the wires run straight on M7. The far row's bits
# lie half a slice pin pitch (0.24 um) beside the near row's. The other ports take every other
# M4 track of the west edge across the spine, with the clock in its middle, so that their wires
# run straight into the spine and leave the west margin's vertical tracks to slices 0 and 4.

proc slice_pin_center {inst pin_name} {
  set mterm [[$inst getMaster] findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    error "mcr_slice has no pin $pin_name"
  }
  set box [[lindex [$mterm getMPins] 0] getGeometry]
  set box [lindex $box 0]
  lassign [$inst getOrigin] x y
  return [list [expr {$x + ([$box xMin] + [$box xMax]) / 2}] [expr {$y + ([$box yMin] + [$box yMax]) / 2}]]
}

proc place_top_pin {name layer x y width height} {
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -pin_size [list [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
}

proc place_level_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set height [$die yMax]

  # Ports of one slice each, by bus: bit b belongs to slice b / width
  set edge_ports {}
  foreach port [get_ports {req_* desc_*}] {
    set name [get_full_name $port]
    if {![regexp {^([a-z_]+)\[([0-9]+)\]$} $name -> base index]} {
      set base $name
      set index 0
    }
    dict lappend edge_ports $base [list $index $name]
  }
  dict for {base bits} $edge_ports {
    set width [expr {[llength $bits] / 8}]
    foreach bit $bits {
      lassign $bit index name
      set slice [expr {$index / $width}]
      set pin [expr {$width == 1 ? $base : "$base\[[expr {$index % $width}]\]"}]
      set inst [slice_inst $slice]
      lassign [slice_pin_center $inst $pin] x y
      set south [string match req_* $base]
      if {($south && $slice >= 4) || (!$south && $slice < 4)} {
        incr x 240
      }
      set x [expr {16 + 64 * round(($x - 16) / 64.0)}]
      if {$south} {
        place_top_pin $name M7 $x 100 32 200
      } else {
        place_top_pin $name M7 $x [expr {$height - 100}] 32 200
      }
    }
  }

  # West edge, on M4 tracks across the spine
  set west {}
  foreach pattern {apb_* punt_* rst_n scan_en test_mode scan_in* scan_out*} {
    foreach port [get_ports $pattern] {
      lappend west [get_full_name $port]
    }
  }
  set west [linsert $west [expr {[llength $west] / 2}] clk]
  if {[llength $west] + [dict size $edge_ports] == 0 || [llength $west] + [llength [get_ports {req_* desc_*}]] != [llength [get_ports *]]} {
    error "ports without a side"
  }
  set spine_low [[[slice_inst 0] getBBox] yMax]
  set spine_high [[[slice_inst 4] getBBox] yMin]
  set middle [expr {($spine_low + $spine_high) / 2}]
  set count [llength $west]
  set step 96
  set y [expr {12 + 48 * round(($middle - $step * ($count - 1) / 2.0 - 12) / 48.0)}]
  if {$y < $spine_low || $y + $step * ($count - 1) > $spine_high} {
    error "$count west ports do not fit the spine's [expr {($spine_high - $spine_low) / 1000.0}] um"
  }
  foreach name $west {
    place_top_pin $name M4 100 $y 200 24
    incr y $step
  }
}
