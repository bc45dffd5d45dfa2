# kendal_mcr routing steps

if {$::hook_step eq "open"} {
  # The kit's adjustment below M7, not the slice's 0.10: at 0.10 the global router filled the
  # spine to the last track, and detailed routing found no room there for vias, straps and pin
  # access. M7 keeps 0.10, since at 0.25 the router sent descriptor crossings round through the
  # channels on M2 to M5 (about 300 um of wire for 150, -268 ps at SS).
  set_global_routing_layer_adjustment $signal_layers_min-M6 0.25
  set_global_routing_layer_adjustment M7 0.10

  # Layers by resistance: with M7 at 0.10 alone the crossings still read -145 ps before repair,
  # and -15 ps with this option. The stage's own global_route calls take it here.
  if {[info commands global_route_stock] eq ""} {
    rename global_route global_route_stock
    proc global_route {args} {
      global_route_stock -resistance_aware {*}$args
    }
  }

  # Scan enable and test mode untimed for repair, as in placement
  set_false_path -from [get_ports {scan_en test_mode}]

  # FastRoute closes the top routing layer over a macro that obstructs the layer below it, so
  # with M7 on top no wire could cross a slice and every request and descriptor of the far row
  # overflowed. M8 is named as a nominal top layer with no capacity, which leaves M7 open over
  # the slices; the check after global routing holds M8 empty, and detailed routing stops at M7.
  if {$step eq "global"} {
    set_routing_layers -signal $signal_layers_min-M8 -clock $clock_layers_min-M8
    set_global_routing_layer_adjustment M8 1.0
  }
}

if {$::hook_step eq "after_global"} {
  # Crossings of a row held on M7
  # The router's own choice sent some crossings below M7, round a slice or up an open strip
  # inside one (run F5: desc_oif[70], 232 um for 150, -102.8 ps). Every crossing gets guides by
  # rule instead, and the router's choice is reported beside them.
  source flow/kendal_mcr/crossings.tcl
  report_crossings guides $out_dir/reports/6_1_crossings_router.txt
  hold_crossings_on_m7 $out_dir/reports/6_1_crossings.txt

  # No guide above the top routing layer
  set block [ord::get_db_block]
  set above 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "M8"} {
        incr above
        break
      }
    }
  }
  if {$above > 0} {
    error "$above nets have global routes on M8, above the top routing layer $top_routing_layer"
  }

  # Congestion maps: the die, and the spine at a larger scale
  set ::env(QT_QPA_PLATFORM) offscreen
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set low [[[$block findInst "g_slice\\\[0\\\].u_slice"] getBBox] yMax]
  set high [[[$block findInst "g_slice\\\[4\\\].u_slice"] getBBox] yMin]
  set margin [expr {10 * $dbu}]
  set view {}
  foreach {option value} {
    {Heat Maps/Routing Congestion} true
    Nets/Power false
    Nets/Ground false
    Nets/Signal false
    Nets/Clock false
  } {
    lappend view -display_option [list $option $value]
  }
  save_image {*}$view -width 2000 $out_dir/$level.congestion.png
  save_image {*}$view -width 2400 -area [list 0 [expr {double($low - $margin) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double($high + $margin) / $dbu}]] $out_dir/$level.spine_congestion.png
}

if {$::hook_step eq "after_detail"} {
  # A crossing that left M7 is routed once more on the rule's guides, and one still below M7
  # stops the stage, with its database kept for reading. In run D11 one crossing of 924
  # (net15201) jogged 0.64 um on M6 over slice 3 between two M7 columns, against the
  # abstract's obstruction, after six passes.
  source flow/kendal_mcr/crossings.tcl
  set left [report_crossings wires $out_dir/reports/6_route_crossings_first.txt]
  if {[llength $left]} {
    foreach crossing [crossing_nets] {
      lassign $crossing net band far near edge
      if {[$net getName] in $left} {
        odb::dbWire_destroy [$net getWire]
        hold_crossing_on_m7 $net $far $near $edge
      }
    }
    detailed_route -output_drc $out_dir/reports/6_route_crossings_drc.rpt -verbose 1 {*}$detail_route_args
  }
  set left [report_crossings wires $out_dir/reports/6_route_crossings.txt]
  if {[llength $left]} {
    write_db $out_dir/6_route.failed.odb
    error "[llength $left] crossings leave M7 over a row after detailed routing: [lrange $left 0 9]"
  }
}
