# kendal_mcr ECO steps

# Scan enable and test mode untimed for repair, and M8 as a nominal top layer of no capacity
# for the incremental global route, as in routing
if {$::hook_step eq "open"} {
  set_false_path -from [get_ports {scan_en test_mode}]

  set_routing_layers -signal $signal_layers_min-M8 -clock $clock_layers_min-M8
  set_global_routing_layer_adjustment $signal_layers_min-$top_routing_layer 0.25
  set_global_routing_layer_adjustment M8 1.0

  # Detailed routing bounded as in the route stage (DETAIL_ROUTE_END_ITER): run D12's router
  # was killed for memory (49 GB) in its sixth pass, the first "guides tiles" iteration.
  # A pin left without an access point (DRT-1231) stops the pass, and a fresh process routes
  # again with that pin's cell's nets cleared (flow/access_retry.tcl).
  # Run E9 (RL2) stopped so on two untouched pins, the second 40 minutes in, in its third pass,
  # so the pass now routes from the guides alone, as the route stage does (D16 met no DRT-1231):
  # every signal wire goes before the first detailed routing, and the guides stay. The router's
  # passes rip every wire up on a routed database too (E8: 30 minutes for its first), so this
  # costs no extra pass.
  if {[info commands detailed_route_stock] eq ""} {
    source flow/access_retry.tcl
    rename detailed_route detailed_route_stock
    proc detailed_route {args} {
      if {[info exists ::env(DETAIL_ROUTE_END_ITER)]} {
        set args [concat -droute_end_iter $::env(DETAIL_ROUTE_END_ITER) $args]
      }
      set block [ord::get_db_block]
      if {![info exists ::eco_wires_cleared]} {
        set ::eco_wires_cleared 0
        foreach net [$block getNets] {
          if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr ::eco_wires_cleared
          }
        }
        puts "signal wires cleared before detailed routing, guides kept: $::eco_wires_cleared nets"
      }
      route_or_note_access $::out_dir/reports/$::target_db.access_retry.txt [concat detailed_route_stock $args]
      return
    }
  }
}

# Crossings routed again by the pass keep to M7
# A crossing whose wires the pass destroyed was routed on the incremental router's guides, which
# may leave M7. Each that did is routed once more on the rule's guides, and one still below M7
# stops the pass.
if {$::hook_step eq "done"} {
  source flow/kendal_mcr/crossings.tcl
  set left [report_crossings wires $out_dir/reports/${target_db}_crossings_first.txt]
  if {[llength $left]} {
    set block [ord::get_db_block]
    foreach crossing [crossing_nets] {
      lassign $crossing net band far near edge
      if {[$net getName] in $left} {
        odb::dbWire_destroy [$net getWire]
        hold_crossing_on_m7 $net $far $near $edge
      }
    }
    detailed_route -output_drc $out_dir/reports/${target_db}_crossings_drc.rpt -verbose 1
  }
  set left [report_crossings wires $out_dir/reports/${target_db}_crossings.txt]
  if {[llength $left]} {
    write_db $out_dir/$target_db.failed.odb
    error "[llength $left] crossings leave M7 over a row after the ECO pass: [lrange $left 0 9]"
  }
}
