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

# Edits of the second and later passes
# Made from run T6's paths once the incremental global route has started, so that the pass
# legalizes, routes and times what they change as it does its own repairs; the first pass
# (run E10) is as it ran without them.
# - A slice's reset stages and port gates hang off its tap by a delay chain of one length for
#   every slice, balanced at placement. Routed, slice 0's sat 36.9 ps behind the top's registers
#   at SS, its north port gate 49.9 (T6: port skew 47.5 ps against 47.15). A chain whose
#   registers sit behind the mean by more than half the delay of its last buffer loses that
#   buffer, which brings them nearer the mean.
# - An input whose own pin drives a crossing misses setup by the driver's slope over the row
#   (T6: desc_credit[0] -23.8 ps, its pin driving 127 um of M7, 160 ps of slew at the far end,
#   85 ps). Such an input, with negative slack at SS, gets a strong buffer beside its pin.
# - Slew and load repair keeps a margin for the routing that follows, which lengthened nets
#   that had passed (T6: 11 pins over 320 ps, up to 363, that E10 had left clean).
# - A crossing that the incremental global route gave guides off M7 is held on M7 by rule
#   before detailed routing, as the route stage does.
# - Hold is repaired to 12 ps on the slice's views: flat timing read hold 5.3 ps worse than
#   the views on the top's scan inputs (FL2: -2.1 ps at g_slice[6].scan_in_stage[3]_reg/SI,
#   F7's views +3.2), and routing took another 2 ps from E10's repair.
if {$::hook_step eq "open" && $::env(ECO_PASS) >= 2 && [info commands global_route_stock] eq ""} {
  set hold_margin 12
  source flow/kendal_mcr/clock_taps.tcl
  source flow/kendal_mcr/crossings.tcl
  set ::port_buffer_cell BUFx12f_ASAP7_75t_L
  set ::eco_slew_margin 20

  proc eco_local_chains {} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set all {}
    set locals {}
    foreach pin [sta::all_registers -clock_pins] {
      if {[regexp {^(mcr_slice|ICG)} [[[$pin instance] cell] name]]} {
        continue
      }
      # Registers on clk only: the APB registers have no arrival of it
      set arrival [clock_arrival_at $pin]
      if {![dict exists $arrival SS]} {
        continue
      }
      set times [dict get $arrival SS]
      set time [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
      lappend all $time
      if {[regexp {^g_reset_slice\[([0-7])\]} [sta::get_full_name $pin] -> index]} {
        dict lappend locals $index $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    foreach index [lsort -integer [dict keys $locals]] {
      set times [dict get $locals $index]
      set behind [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
      set last 0
      while {[$block findInst clk_local_${index}_[expr {$last + 1}]] ne "NULL"} {
        incr last
      }
      if {$last == 0} {
        error "slice $index has no delay chain past clk_local_${index}_0"
      }
      set buffer [$block findInst clk_local_${index}_$last]
      set in [sta::find_pin clk_local_${index}_$last/A]
      set out [sta::find_pin clk_local_${index}_$last/Y]
      set step [expr {[lindex [dict get [clock_arrival_at $out] SS] 1] - [lindex [dict get [clock_arrival_at $in] SS] 1]}]
      set line [format "slice %d: reset stages and port gates %.1f ps behind the mean at SS, chain of %d, last step %.1f ps" \
        $index [expr {1e12 * $behind}] [expr {$last + 1}] [expr {1e12 * $step}]]
      if {$behind <= $step / 2} {
        puts "$line: kept"
        continue
      }
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      puts "$line: clk_local_${index}_$last removed"
    }
  }

  proc eco_port_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set reach [expr {round(40.0 * $dbu)}]
    set count 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
        continue
      }
      set slack [get_property [get_ports [$bterm getName]] slack_max]
      if {$slack eq "" || $slack >= 0} {
        continue
      }
      lassign [pin_centre [$bterm getBBox]] px py
      set far 0
      foreach iterm [$net getITerms] {
        lassign [pin_centre [$iterm getBBox]] x y
        set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
      }
      if {$far <= $reach} {
        continue
      }
      set x [expr {min(max($px, [$core xMin]), [$core xMax])}]
      set y [expr {min(max($py, [$core yMin]), [$core yMax] - $row_height)}]
      set name port_buffer_[string map {[ _ ] {}} [$bterm getName]]
      insert_buffer -buffer_cell $::port_buffer_cell -net [$net getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name
      puts [format "%s: slack %.1f ps at SS, pin %.1f um from its farthest load: buffer %s at %.2f %.2f" \
        [$bterm getName] $slack [expr {double($far) / $dbu}] $::port_buffer_cell \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr count
    }
    puts "input pins given a buffer: $count"
  }

  rename global_route global_route_stock
  proc global_route {args} {
    global_route_stock {*}$args
    if {"-start_incremental" in $args} {
      eco_local_chains
      eco_port_buffers
      repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_slew_margin
    }
    if {"-end_incremental" in $args} {
      set left [report_crossings guides $::out_dir/reports/${::target_db}_crossings_guides.txt]
      foreach crossing [crossing_nets] {
        lassign $crossing net band far near edge
        if {[$net getName] in $left} {
          hold_crossing_on_m7 $net $far $near $edge
        }
      }
      puts "crossings held on M7 by rule after the incremental global route: [llength $left]"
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
