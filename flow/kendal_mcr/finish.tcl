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
if {$::hook_step eq "open"} {
  set setup_target 2
  set hold_target 3
  set swap_limit 24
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

  # One swap to SLVT, kept when the check it serves (setup or hold) improves and the other
  # check stays at or above its floor; returns 1 when kept
  proc swap_to_slvt {inst check floor label endpoint} {
    set old [$inst getMaster]
    set before [expr {$check eq "setup" ? [sta::worst_slack_scene SS max] : [sta::worst_slack_scene FF min]}]
    $inst swapMaster [slvt_twin $inst]
    set setup [sta::worst_slack_scene SS max]
    set hold [sta::worst_slack_scene FF min]
    lassign [expr {$check eq "setup" ? [list $setup $hold] : [list $hold $setup]}] served other
    if {$other < $floor || $served <= $before} {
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
      set inst [$block findInst [get_full_name $cell]]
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
    incr swaps [swap_to_slvt $inst setup $hold_floor "setup by Vt" $endpoint]
  }
  puts [format "setup by Vt: %d cells swapped; setup %.2f ps at SS, hold %.2f ps at FF after" $swaps \
    [expr {1e12 * [sta::worst_slack_scene SS max]}] [expr {1e12 * [sta::worst_slack_scene FF min]}]]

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
      set name [get_full_name [get_cells -of_objects $driver]]
      set inst [$block findInst $name]
      if {[slvt_twin $inst] ne "NULL" && ![dict exists $tried $name]} {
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
    incr swaps [swap_to_slvt $inst hold [expr {$setup_start - 1e-13}] "hold by Vt" $endpoint]
  }
  puts [format "hold by Vt: %d cells swapped; setup %.2f ps at SS, hold %.2f ps at FF after" $swaps \
    [expr {1e12 * [sta::worst_slack_scene SS max]}] [expr {1e12 * [sta::worst_slack_scene FF min]}]]
}
