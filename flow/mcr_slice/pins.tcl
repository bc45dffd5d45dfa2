# mcr_slice pins, all on M6
# Requests enter on the south edge under the lookup macros, descriptors and credits leave on
# the north edge over the walker (low OIF word to the west), and the spine interface, clock,
# reset and scan use the west edge. North and south pins are short right-way M6 bars on the
# edge track, so that the top's M7 wires drop onto them from above.

proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      regexp {\[([0-9]+)\]$} $name -> index
      if {![info exists index]} {
        set index 0
      }
      lappend bits [list $index $name]
      unset index
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Spread names evenly over the free track positions (nm) of one edge.
proc place_edge_pins {edge names positions} {
  global pin_layer
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  set slots [llength $positions]
  if {$count > $slots} {
    error "$count pins for $slots tracks on the $edge edge"
  }
  set length 200
  set width 32
  # A via onto the edge track would put its M5 enclosure outside the die, so north and south
  # bars also cover the next track in, where the router drops onto them from M5.
  set depth 96
  for {set i 0} {$i < $count} {incr i} {
    set slot [expr {$count == 1 ? $slots / 2 : round(double($i) * ($slots - 1) / ($count - 1))}]
    set position [lindex $positions $slot]
    switch $edge {
      west  {set center [list [expr {$length / 2}] $position]; set size [list $length $width]}
      south {set center [list $position [expr {$depth / 2}]]; set size [list $length $depth]}
      north {set center [list $position [expr {[$die yMax] - $depth / 2}]]; set size [list $length $depth]}
    }
    place_pin -pin_name [lindex $names $i] -layer $pin_layer \
      -location [list [expr {[lindex $center 0] / 1000.0}] [expr {[lindex $center 1] / 1000.0}]] \
      -pin_size [list [expr {[lindex $size 0] / 1000.0}] [expr {[lindex $size 1] / 1000.0}]]
  }
}

proc place_level_pins {} {
  global strap_m5 strap_m6 core_margin_um
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]

  set south [port_bits {req_valid req_ready req_direct req_dr req_class req_vrf req_iif req_group req_source req_handle}]
  set north [port_bits {desc_link_reset desc_credit desc_valid desc_first desc_last desc_class desc_handle desc_count desc_oif}]
  set west [port_bits {scan_en test_mode scan_in scan_out rst_n tbl_valid tbl_sel tbl_op tbl_table tbl_index tbl_wdata
    tbl_rvalid tbl_init_done tbl_fence_done tbl_rdata punt_valid punt_ready punt_reason punt_vrf punt_handle punt_source
    punt_group evt_lookup evt_forward evt_assert evt_register evt_drop evt_punt_drop evt_list_cut evt_credit_excess}]
  set west [linsert $west [expr {[llength $west] / 2}] clk]
  if {[llength $south] + [llength $north] + [llength $west] != [llength [get_ports *]]} {
    error "ports without a side: [llength [get_ports *]] ports, [llength $south] south, [llength $north] north, [llength $west] west"
  }

  # North and south bars sit on the M5 and M6 x grid, at least 0.48 um apart, and clear of the
  # M5 strap pairs by one M5 pitch: a bar above a pair left the router no way down to M5.
  set strap_pitch [expr {round(1000 * [dict get $strap_m5 -pitch])}]
  set strap_band [expr {round(1000 * (2 * [dict get $strap_m5 -width] + [dict get $strap_m5 -spacing]))}]
  set strap_first [expr {round(1000 * ($core_margin_um + [dict get $strap_m5 -offset] - [dict get $strap_m5 -width] / 2))}]
  set keep_out [expr {100 + 48}]
  foreach {edge from to} {south 0.15 0.85 north 0.30 0.82} {
    set ${edge}_positions {}
    for {set x [expr {12 + 48 * round($from * $width / 48)}]} {$x < $to * $width} {incr x 480} {
      set phase [expr {($x - $strap_first) % $strap_pitch}]
      if {$phase > $strap_pitch - $keep_out || $phase < $strap_band + $keep_out} {
        continue
      }
      lappend ${edge}_positions $x
    }
  }

  # West pins take the M6 tracks between the straps.
  set pitch [expr {round(1000 * [dict get $strap_m6 -pitch])}]
  set band [expr {round(1000 * (2 * [dict get $strap_m6 -width] + [dict get $strap_m6 -spacing]))}]
  set first [expr {round(1000 * ($core_margin_um + [dict get $strap_m6 -offset]))}]
  set west_positions {}
  for {set y [expr {16 + 64 * 30}]} {$y < $height - 2000} {incr y 64} {
    set phase [expr {($y - $first) % $pitch}]
    if {$phase > $pitch - 150 || $phase < $band + 150} {
      continue
    }
    lappend west_positions $y
  }

  place_edge_pins south $south $south_positions
  place_edge_pins north $north $north_positions
  place_edge_pins west $west $west_positions
}
