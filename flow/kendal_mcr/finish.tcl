# kendal_mcr final-stage steps

# Hold by Vt on the capture clock
# The routed database can keep a hold miss that the last ECO pass's repair had cleared before
# its route: run E11 repaired hold to +7.4 ps and read -5.0 ps at FF once routed, on one scan
# input (u_broadcast.g_column[2].upstream_op[1]_reg/SI), launched from the region group
# clk_region_0_south_1 and captured 57 ps later from clk_region_0_south_2. A swap between the
# kit's LVT and SLVT flavours keeps a cell's outline and pins, so it needs no routing: the
# buffers on the capture clock path, from the leaf up, are swapped to SLVT one at a time, the
# earlier capture taking the miss away, until hold at FF reaches the target. A swap that would
# lower the setup WNS at SS by more than 0.1 ps, or leave hold no better, is undone, and the stage stops when no
# buffer is left to swap. Timing is read from the tail's parasitics, which a swap leaves valid.
#
# Setup by Vt on the data path
# The routing tail can lengthen a path that the ECO pass had left passing: RT2 took the
# output desc_oif[322] from +2.0 to -4.9 ps at SS (a south-row crossing to the north edge).
# The same swap, on the worst setup path's own cells from the endpoint back, runs first, until
# setup at SS reaches its target; a swap that would take hold at FF below its target (or below
# where it stood, if lower) or leave setup no better is undone.
#
# Slice inputs reached by a slow slew
# The slice's timing model reads an input's setup optimistically when a slow slew reaches its
# pin: on F9, g_slice[0].u_slice/tbl_valid, driven by an INVx2 over 31 fF of the table-write
# broadcast, saw 291 ps of slew and read +32.8 ps on the views, but -2.7 ps flat (run FL4,
# inside the slice at oif_cmd_wdata[62]_reg, through its input fanout tree), 35.5 ps apart.
# Between the two steps above, each slice input with more than slow_input_slew of slew and
# less than slow_input_room of slack at SS gets the top's cells on its worst path swapped to
# SLVT, from the pin back; a swap is kept when the pin's slack improves, the setup WNS at SS
# stays at or above where it stood, and hold at FF at or above its target (or where it stood,
# if lower). A flat trial on F9's netlist with two such swaps (that INVx2 and the broadcast
# register that drives it) read that path at +50.2 ps and the level's flat WNS at +3.4 ps.
#
# Outputs by Vt on the launching slice's clock tap
# Flat timing reads every output below the top on the slice's views, since the flat layout's
# mean clock arrival, from which the port budgets count, takes in the slices' own registers
# (17.3 ps on F8, run FL3; 15.6 ps on F13, where desc_oif[261] read +15.1 ps on the views and
# -0.5 ps flat in run FL8). The top's cells on such a path are already SLVT and BUFx12f or
# stronger (the routing tail's outputs' rule), and the rest of the delay is the crossing's
# wire. After the setup step, each output under flat_output_offset + setup_target on the views
# at SS whose worst path starts in a slice gets that slice's clock tap (the top's last clock
# buffer before the slice's clock pin) swapped to SLVT, so that the slice's registers launch
# earlier; a swap is kept when the output's slack improves, the setup WNS at SS stays at or
# above where it stood, and hold at FF at or above its target (or where it stood, if lower).
# A flat trial on F13 with slice 2's tap in SLVT read desc_oif[261] at +9.1 ps, the level's
# flat setup WNS from -0.5 to +5.7 ps at SS, flat hold 15.6 to 11.0 ps at SS and 3.0 ps at FF
# unchanged (the SDC's reference register chosen before the swap).
if {$::hook_step eq "open"} {
  set setup_target 2
  set flat_output_offset 17.3
  set hold_target 3
  set swap_limit 24
  set slow_input_slew 200
  set slow_input_room 100
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/7_eco.spef
  }
  set ::free_test_pins 0
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set db [ord::get_db]
  set block [ord::get_db_block]

  proc slvt_twin {inst} {
    set master [$inst getMaster]
    if {![string match *_L [$master getName]]} {
      return NULL
    }
    set twin [[ord::get_db] findMaster [regsub {_L$} [$master getName] _SL]]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
      return NULL
    }
    return $twin
  }

  # What a swap serves: setup (the WNS at SS), hold (the WNS at FF), or one pin's setup slack
  proc served_slack {served} {
    switch -- $served {
      setup {
        return [sta::worst_slack_scene SS max]
      }
      hold {
        return [sta::worst_slack_scene FF min]
      }
      default {
        return [expr {1e-12 * [get_property $served slack_max]}]
      }
    }
  }

  # One swap to SLVT, kept when what it serves improves and setup at SS and hold at FF stay at
  # or above their floors; returns 1 when kept
  proc swap_to_slvt {inst served setup_floor hold_floor label endpoint} {
    set old [$inst getMaster]
    set before [served_slack $served]
    $inst swapMaster [slvt_twin $inst]
    set setup [sta::worst_slack_scene SS max]
    set hold [sta::worst_slack_scene FF min]
    if {$setup < $setup_floor || $hold < $hold_floor || [served_slack $served] <= $before} {
      $inst swapMaster $old
      puts [format "%s: %s to SLVT undone (setup %.2f ps, hold %.2f ps)" $label [$inst getName] \
        [expr {1e12 * $setup}] [expr {1e12 * $hold}]]
      return 0
    }
    puts [format "%s: %s to SLVT for %s: setup %.2f ps at SS, hold %.2f ps at FF" $label [$inst getName] \
      $endpoint [expr {1e12 * $setup}] [expr {1e12 * $hold}]]
    return 1
  }

  set setup_start [sta::worst_slack_scene SS max]
  set hold_floor [expr {min([sta::worst_slack_scene FF min], 1e-12 * $hold_target)}]
  puts [format "setup by Vt: setup %.2f ps at SS, hold %.2f ps at FF before" \
    [expr {1e12 * $setup_start}] [expr {1e12 * [sta::worst_slack_scene FF min]}]]
  set swaps 0
  set tried {}
  while {[sta::worst_slack_scene SS max] < 1e-12 * $setup_target && $swaps < $swap_limit} {
    set path [lindex [find_timing_paths -path_delay max -corner SS -sort_by_slack] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set candidates {}
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && [slvt_twin $inst] ne "NULL" && ![dict exists $tried [$inst getName]]} {
        lappend candidates $inst
      }
    }
    if {![llength $candidates]} {
      puts "setup by Vt: no LVT cell left on the path to $endpoint; stopped"
      break
    }
    set inst [lindex $candidates 0]
    dict set tried [$inst getName] 1
    incr swaps [swap_to_slvt $inst setup -1 $hold_floor "setup by Vt" $endpoint]
  }
  puts [format "setup by Vt: %d cells swapped; setup %.2f ps at SS, hold %.2f ps at FF after" $swaps \
    [expr {1e12 * [sta::worst_slack_scene SS max]}] [expr {1e12 * [sta::worst_slack_scene FF min]}]]

  # Outputs that the flat reading puts under the setup target, by Vt on the launching slice's
  # clock tap
  set floor_setup [sta::worst_slack_scene SS max]
  set floor_hold [expr {min([sta::worst_slack_scene FF min], 1e-12 * $hold_target)}]
  set swaps 0
  set short_ports {}
  foreach port [get_ports -filter "direction==output" *] {
    set slack [get_property $port slack_max]
    if {[string is double -strict $slack] && $slack < $flat_output_offset + $setup_target} {
      lappend short_ports [list $slack $port]
    }
  }
  foreach entry [lsort -real -index 0 $short_ports] {
    lassign $entry slack port
    set name [get_full_name $port]
    set path [lindex [find_timing_paths -to $port -path_delay max -corner SS] 0]
    set start [get_property [lindex [get_property $path points] 0] pin]
    set slice [get_cells -quiet -of_objects $start]
    if {$slice eq "" || [get_property $slice ref_name] ne "mcr_slice"} {
      puts [format "outputs by tap: %s (%.2f ps) starts outside a slice; left" $name $slack]
      continue
    }
    set clock_net [get_nets -of_objects [get_pins [get_full_name $slice]/clk]]
    set driver [lindex [get_pins -of_objects $clock_net -filter "direction==output"] 0]
    set tap [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[slvt_twin $tap] eq "NULL"} {
      puts [format "outputs by tap: %s (%.2f ps): the tap %s has no LVT to swap; left" $name $slack [$tap getName]]
      continue
    }
    puts [format "outputs by tap: %s, %.2f ps at SS before, launched in %s" $name $slack [get_full_name $slice]]
    incr swaps [swap_to_slvt $tap $port $floor_setup $floor_hold "outputs by tap" $name]
    puts [format "outputs by tap: %s, %.2f ps at SS after" $name [get_property $port slack_max]]
  }
  puts [format "outputs by tap: %d outputs under %.1f ps, %d taps swapped; setup %.2f ps at SS, hold %.2f ps at FF after" \
    [llength $short_ports] [expr {$flat_output_offset + $setup_target}] $swaps \
    [expr {1e12 * [sta::worst_slack_scene SS max]}] [expr {1e12 * [sta::worst_slack_scene FF min]}]]

  # Slice inputs reached by a slow slew, by Vt on the top's cells of their paths
  set slow_pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name==mcr_slice" *] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slew] && [string is double -strict $slack] && $slew > $slow_input_slew &&
        $slack < $slow_input_room} {
      lappend slow_pins $pin
    }
  }
  set floor_setup [sta::worst_slack_scene SS max]
  set floor_hold [expr {min([sta::worst_slack_scene FF min], 1e-12 * $hold_target)}]
  set swaps 0
  foreach pin $slow_pins {
    set name [get_full_name $pin]
    puts [format "slow slice inputs: %s, %.1f ps of slew, %.2f ps of slack at SS before" $name \
      [get_property $pin slew_max] [get_property $pin slack_max]]
    set path [lindex [find_timing_paths -to $pin -path_delay max -corner SS] 0]
    foreach point [lreverse [get_property $path points]] {
      set driver [get_property $point pin]
      if {[get_property $driver direction] ne "output" || [get_cells -quiet -of_objects $driver] eq ""} {
        continue
      }
      set inst [[sta::sta_to_db_pin $driver] getInst]
      if {![[$inst getMaster] isBlock] && [slvt_twin $inst] ne "NULL"} {
        incr swaps [swap_to_slvt $inst $pin $floor_setup $floor_hold "slow slice inputs" $name]
      }
    }
    puts [format "slow slice inputs: %s, %.2f ps of slack at SS after" $name [get_property $pin slack_max]]
  }
  puts [format "slow slice inputs: %d pins, %d cells swapped; setup %.2f ps at SS, hold %.2f ps at FF after" \
    [llength $slow_pins] $swaps [expr {1e12 * [sta::worst_slack_scene SS max]}] \
    [expr {1e12 * [sta::worst_slack_scene FF min]}]]

  set setup_start [sta::worst_slack_scene SS max]
  set hold_start [sta::worst_slack_scene FF min]
  puts [format "hold by Vt: setup %.2f ps at SS, hold %.2f ps at FF before" \
    [expr {1e12 * $setup_start}] [expr {1e12 * $hold_start}]]
  set swaps 0
  set tried {}
  while {[sta::worst_slack_scene FF min] < 1e-12 * $hold_target && $swaps < $swap_limit} {
    set path [lindex [find_timing_paths -path_delay min -corner FF -sort_by_slack] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set owner [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
    set clock_pin [get_pins -quiet $owner/CLK]
    if {$clock_pin eq ""} {
      set clock_pin [get_pins -quiet $owner/clk]
    }
    if {$clock_pin eq ""} {
      puts "hold by Vt: $endpoint has no clock pin named CLK or clk; stopped"
      break
    }
    # The capture clock path's cells, leaf first, that have an SLVT twin of the same outline
    set candidates {}
    set net [get_nets -of_objects $clock_pin]
    while {$net ne ""} {
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
      if {$driver eq ""} {
        break
      }
      # The database's own instance, found by object: the timer gives the name without the
      # escapes that the database keeps (g_slice\[5\]...), and findInst then returned NULL and
      # stopped the stage on RT9's database
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {$inst ne "NULL" && [slvt_twin $inst] ne "NULL" && ![dict exists $tried [$inst getName]]} {
        lappend candidates $inst
      }
      set input [lindex [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"] 0]
      set net [expr {$input eq "" ? "" : [get_nets -quiet -of_objects $input]}]
    }
    if {![llength $candidates]} {
      puts "hold by Vt: no LVT cell left on the capture clock path of $endpoint; stopped"
      break
    }
    set inst [lindex $candidates 0]
    dict set tried [$inst getName] 1
    incr swaps [swap_to_slvt $inst hold [expr {$setup_start - 1e-13}] -1 "hold by Vt" $endpoint]
  }
  puts [format "hold by Vt: %d cells swapped; setup %.2f ps at SS, hold %.2f ps at FF after" $swaps \
    [expr {1e12 * [sta::worst_slack_scene SS max]}] [expr {1e12 * [sta::worst_slack_scene FF min]}]]
}
