# kendal_mcr routing tail steps

# Output paths with room for the flat reading
# Flat timing (run FL3, on F8) read the south-row outputs 17.3 ps worse than the top on the
# slice's views: the flat layout's mean clock arrival, from which the port budgets count, takes
# in the slices' own registers, which the tree clocks about 17 ps before the top's, so every
# output's required time comes that much earlier (1,038.2 ps against 1,055.0). Three outputs
# missed by up to 4.2 ps there (desc_oif[322], [261], [361]) where sign-off on the views read
# +13.1 ps. Their paths, read on F8 at SS: a BUFx3 in the spine drives the crossing's 40 fF of
# M7 with 130 to 165 ps of slew (26 ps in the cell, 70 ps on the wire, 58 ps in the far
# buffer), and a BUFx2 drives the port (28 to 35 ps against 19 ps for a BUFx12f). Before the
# tail routes, each output that reads under output_room at SS here gets, on its worst path's
# own cells in the top: a buffer whose output slews over drive_slew_limit resized to BUFx12f,
# the port's own buffer to BUFx12f if it is weaker, and every LVT cell of them swapped to SLVT.
# The room is the flat reading's 17.3 ps and as much again for the tail, whose routing moved
# desc_oif[322] by 22.8 ps in run RT2 (from +17.9 ps on E11's database to -4.9 ps).
# Resized cells are legalized with every other cell locked; their nets and their row
# neighbours' nets are routed again, crossings among them on the rule's M7 guides, by the
# tail's own passes. A trial of these edits on E11's database, timed on its old wires, took
# 59 outputs under 40 ps to 15.2 ps and more (154 cells, 78 of them resized, 1.4 um of
# legalization at most); the paths that gained least are limited by the crossing's wire.
if {$::hook_step eq "open"} {
  set output_room 40
  set drive_slew_limit 60
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/7_2_eco.spef
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  source flow/kendal_mcr/crossings.tcl
  # The port budgets are measured once the parasitics are read.
  set ::free_test_pins 0
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set buffer_order {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

  # The master of inst's Vt flavour at least as strong as size (a BUFx name); NULL if inst is
  # no buffer of the list
  proc stronger_buffer {inst size} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(S?L)$} $name -> own vt]} {
      return NULL
    }
    if {[lsearch $::buffer_order $own] >= [lsearch $::buffer_order $size]} {
      return NULL
    }
    return [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
  }

  set ports {}
  foreach port [get_ports -filter "direction==output" *] {
    set slack [get_property $port slack_max]
    if {$slack ne "" && $slack < $output_room} {
      lappend ports [list $slack [get_full_name $port]]
    }
  }
  set ports [lsort -real -index 0 $ports]
  puts "output room: [llength $ports] outputs under $output_room ps at SS"

  set_routing_layers -signal $signal_layers_min-M8 -clock $clock_layers_min-M8
  set_global_routing_layer_adjustment $signal_layers_min-$top_routing_layer 0.25
  set_global_routing_layer_adjustment M8 1.0
  global_route -start_incremental
  set changed {}
  foreach entry $ports {
    lassign $entry slack port
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max -corner SS] 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $changed [$inst getName]]} {
        continue
      }
      set old [[$inst getMaster] getName]
      set net [$iterm getNet]
      set master NULL
      if {[llength [$net getBTerms]]} {
        set master [stronger_buffer $inst BUFx12f]
      } elseif {[get_property $pin slew_max] > $drive_slew_limit} {
        set master [stronger_buffer $inst BUFx12f]
      }
      if {$master ne "NULL"} {
        $inst swapMaster $master
      }
      if {[string match *_L [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
      }
      if {[[$inst getMaster] getName] ne $old} {
        dict set changed [$inst getName] $old
        puts [format "output room: %s (%.1f ps): %s %s to %s" $port $slack [$inst getName] $old \
          [[$inst getMaster] getName]]
      }
    }
  }

  # Legalization moves only the resized cells.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst [dict keys $changed] {
    set box [[$block findInst $inst] getBBox]
    dict set before $inst [list [$box xMin] [$box yMin]]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets of resized cells and of the cells within half a micron of them in their rows; a swap
  # of Vt alone keeps the outline and the pins.
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.5 * $dbu)}]
  set boxes {}
  dict for {name old} $changed {
    set inst [$block findInst $name]
    if {[regsub {_S?L$} $old {} ] ne [regsub {_S?L$} [[$inst getMaster] getName] {}] ||
        [dict get $before $name] ne [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]} {
      lappend boxes [$inst getBBox]
    }
  }
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach other $boxes {
      if {[$box yMin] == [$other yMin] && [$box xMax] > [$other xMin] - $reach && [$box xMin] < [$other xMax] + $reach} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "output room: [dict size $changed] cells changed, [llength $boxes] resized or moved, [dict size $nets] nets to route again"
  global_route -end_incremental
  set left [report_crossings guides $out_dir/reports/7_eco_crossings_guides.txt]
  foreach crossing [crossing_nets] {
    lassign $crossing net band far near edge
    if {[$net getName] in $left} {
      hold_crossing_on_m7 $net $far $near $edge
    }
  }
  puts "output room: crossings held on M7 by rule after the incremental global route: [llength $left]"
  set_routing_layers -signal $signal_layers_min-$top_routing_layer -clock $clock_layers_min-$top_routing_layer
  foreach entry $ports {
    lassign $entry slack port
    puts [format "output room: %s %.1f ps before, %.1f ps after on the old wires" $port $slack \
      [get_property [get_ports $port] slack_max]]
  }
  puts [format "output room: setup %.2f ps at SS, hold %.2f ps at FF after the edits" \
    [expr {1e12 * [sta::worst_slack_scene SS max]}] [expr {1e12 * [sta::worst_slack_scene FF min]}]]
}


# Every crossing still on M7 over its row; one that left it stops the stage, with its database
# kept for reading (the tail cannot route a crossing again on the rule's guides: another
# detailed_route would route the whole level again)
if {$::hook_step eq "done"} {
  source flow/kendal_mcr/crossings.tcl
  set left [report_crossings wires $out_dir/reports/7_eco_crossings.txt]
  if {[llength $left]} {
    write_db $out_dir/7_eco.failed.odb
    error "[llength $left] crossings leave M7 over a row after the routing tail: [lrange $left 0 9]"
  }
}
