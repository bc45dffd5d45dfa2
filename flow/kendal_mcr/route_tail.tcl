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
#
# Slice inputs reached by a slow slew
# The slice's timing model carries no slew limit on its inputs, so neither the ECO passes'
# repair nor sign-off sees the slew that reaches a slice's own input cells. Flat timing on F10
# found 54 of them over the kit's 320 ps at SS (up to 522 ps at g_slice[0]'s tbl_wdata[70]),
# all on the table-write broadcast. Its nets run from the spine to the west pins of two slices
# of a column, 150 um apart; read on F10, tbl_wdata[70]'s net has 43.6 fF of wire, 145 um of it
# on M3 and 33 on M2 down the west margin, and the wire alone takes 170.7 ps and turns the
# BUFx3's 201 ps into 522 ps at the pin. Resizing the drivers (run RT4) left 8 pins over the
# limit, since the wire's own resistance stays. Here the level's slew limit is tightened to
# slice_input_slew for the session, which reaches the slices' input pins too, and the
# resizer's design repair buffers and resizes on those nets; the limit leaves room for the
# wire inside the slice and for the tail's own routing.
#
# Outputs' last nets from a channel held on M7
# That repair alone (run RT5) closed the slew, but two outputs then missed flat: the last nets
# of desc_handle[90] and [91] (net15764 and net15765) run from a repeater in the channel between
# slices 6 and 7 to their port buffers at the north edge. On E11's database each lay on a
# one-gcell M7 column of its global route over the channel (about 100 um of M7), and the tail's
# rip-up moved both off their guides to M3 and M2 in the channel, in run RT3 (F10) as in RT5
# (F12); on F10 they were the only two nets whose M1 to M3 wire inside a row's band grew by more
# than 20 um against E11. In RT5 the channel also held the repair's nets, and net15764's wire
# capacitance rose from 14.8 fF (F10) to 26.6 fF, its slew at the port buffer from 125 to 206
# ps, and the output's slack on the slice's views from +47.5 to +2.8 ps. Every net of the top on
# the worst path of an output under channel_room at SS with a pin in a channel or the margin
# (inside a row's band, outside every slice) and a pin outside the rows, and no crossing, gets
# guides as the crossings have, on a column of five gcells clear of the M7 straps
# (clear_m7_column): a stack at each pin, M6 runs from each pin to the column, and the column on
# M7 between the pins' rows. Its wires are routed again on them by the tail.
if {$::hook_step eq "open"} {
  set output_room 40
  set drive_slew_limit 60
  set slice_input_slew 250
  set channel_room 80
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

  # Places, masters and net pins before the edits
  foreach inst [$block getInsts] {
    set place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  foreach net [$block getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set net_terms([$net getName]) [lsort $terms]
  }

  # Slice input pins over a slew at SS, {slew pin}
  proc slow_slice_inputs {limit} {
    set slow {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name==mcr_slice" *] -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $limit} {
        lappend slow [list $slew [get_full_name $pin]]
      }
    }
    return [lsort -real -decreasing -index 0 $slow]
  }

  # Nets of the top on the worst path of each output under channel_room at SS with a pin in a
  # channel or the margin and a pin outside the rows, crossings apart
  set rows [crossing_rows]
  set crossing_names {}
  foreach crossing [crossing_nets] {
    dict set crossing_names [[lindex $crossing 0] getName] 1
  }
  # 1 for a point in a channel or the margin, 0 over a slice, -1 outside the rows
  proc row_place {rows point} {
    lassign $point x y
    dict for {band spans} $rows {
      if {$y > [lindex $band 0] && $y < [lindex $band 1]} {
        foreach span $spans {
          if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            return 0
          }
        }
        return 1
      }
    }
    return -1
  }
  proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [pin_centre [$iterm getBBox]]
    }
    foreach bterm [$net getBTerms] {
      lappend points [pin_centre [$bterm getBBox]]
    }
    return $points
  }
  set channel_nets {}
  foreach port [get_ports -filter "direction==output" *] {
    set slack [get_property $port slack_max]
    if {$slack eq "" || $slack >= $channel_room} {
      continue
    }
    set path [lindex [find_timing_paths -to $port -path_delay max -corner SS] 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $crossing_names [$net getName]] ||
          [dict exists $channel_nets [$net getName]]} {
        continue
      }
      set places [lmap point [net_points $net] {row_place $rows $point}]
      if {1 in $places && -1 in $places && 0 ni $places} {
        dict set channel_nets [$net getName] [get_full_name $port]
      }
    }
  }
  puts "outputs from a channel: [dict size $channel_nets] nets: $channel_nets"

  # Guides of a net between pins in a channel or the margin and pins outside the rows: a stack
  # at each pin, an M6 run from each pin to a column of five gcells clear of the M7 straps
  # beside the first inner pin, and the column on M7 between the pins' rows
  proc hold_channel_net_on_m7 {net rows} {
    set tech [ord::get_db_tech]
    set area [[ord::get_db_block] getDieArea]
    set gcells [[ord::get_db_block] getGCellGrid]
    set xs [concat [$gcells getGridX] [$area xMax]]
    set ys [concat [$gcells getGridY] [$area yMax]]
    set last_column [expr {[llength $xs] - 2}]
    set last_row [expr {[llength $ys] - 2}]
    set cells {}
    set inner {}
    foreach point [net_points $net] {
      lassign $point x y
      set cell [list [gcell_index $xs $x] [gcell_index $ys $y]]
      lappend cells $cell
      if {[row_place $rows $point] == 1} {
        lappend inner $cell
      }
    }
    set c [clear_m7_column $xs [lindex $inner 0 0] $last_column]
    set i0 [expr {$c - 2}]
    set i1 [expr {$c + 2}]
    set js [lmap cell $cells {lindex $cell 1}]
    set j0 [tcl::mathfunc::min {*}$js]
    set j1 [tcl::mathfunc::max {*}$js]
    # {level via_level i0 j0 i1 j1}
    set guide_list [list [list 7 7 $i0 $j0 $i1 $j1]]
    foreach cell $cells {
      lassign $cell i j
      for {set level 1} {$level <= 6} {incr level} {
        lappend guide_list [list $level [expr {$level + 1}] $i $j $i $j]
      }
      lappend guide_list [list 6 7 [expr {min($i0, $i)}] [expr {max(0, $j - 1)}] \
        [expr {max($i1, $i)}] [expr {min($last_row, $j + 1)}]]
    }
    $net clearGuides
    foreach guide $guide_list {
      lassign $guide level via_level i0 j0 i1 j1
      set box [odb::new_Rect [lindex $xs $i0] [lindex $ys $j0] [lindex $xs [expr {$i1 + 1}]] \
        [lindex $ys [expr {$j1 + 1}]]]
      set created [odb::dbGuide_create $net [$tech findRoutingLayer $level] \
        [$tech findRoutingLayer $via_level] $box 0]
      if {$level == 1} {
        $created setIsConnectedToTerm 1
      }
    }
    return $c
  }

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

  # Hold buffers that cost setup
  # The ECO passes read the routed level's extracted parasitics, and a net that their repairs
  # create has none (EST-0027), so it is timed without wire. In RL5's second ECO pass (E13) the
  # nets that its port buffers and slew repair made read too fast, hold repair buffered them,
  # and each BUFx2 so placed beside its driver then drove the long wire: setup -60.8 ps at SS at
  # g_slice[5]'s req_valid (hold16427, 19.9 fF, 65 ps), -19.5 and -2.5 ps at two more slice
  # inputs, where the first pass's database read +36.7, +158.4 and -35.0 ps (the last mended by
  # the second pass's port buffer) with hold at +12.1, +13.7 and +59.3 ps at FF, without them.
  # Each buffer of the hold repair (hold<N>) on the worst path of an endpoint under setup_room
  # at SS is removed here, and its nets joined; the room is the second ECO pass's setup
  # margin, which the routing after a repair took (flow/eco.tcl). The joined net is read with
  # the wire capacitance of both as a lumped load (set_load), since it has no extracted
  # parasitics; the load stays in force for the rest of the session, over the parasitics that
  # the tail extracts, so the stage's report is made in a session of its own
  # (flow/report_stage.tcl). Where a path through it then reads hold under hold_target at FF
  # or at SS, the buffer is put back, of its master and at its place. A path's buffers are taken in its order until it reaches
  # the room. A trial on E13's database, timed on its wires with the lumped loads, removed six
  # (the first on each of the three inputs above, and one on each of desc_credit[1], [6] and
  # [7]) and kept none: +22.7, +82.3 and
  # +19.2 ps of setup and +13.7, +39.6 and +25.6 ps of hold at FF at the three inputs, and
  # +2.45 ps of setup at SS over the level, where the paths left under the room have no hold
  # buffer.
  set hold_target 5
  set setup_room 10
  set removed_hold 0
  set restored_hold 0
  # Endpoints under the room, worst first, each with the hold buffers of its worst path
  set failing {}
  foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_room] {
    set holds {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $cell]
      if {[regexp {^hold[0-9]+$} $name] && [string match BUFx* [get_property $cell ref_name]]} {
        lappend holds $name
      }
    }
    if {[llength $holds]} {
      lappend failing [list [get_full_name [get_property $path endpoint]] $holds]
    }
  }
  # A path's buffers are taken in its order until the path reaches the room.
  set considered 0
  foreach entry $failing {
    lassign $entry endpoint holds
    set endpoint_object [get_pins -quiet $endpoint]
    if {$endpoint_object eq ""} {
      set endpoint_object [get_ports $endpoint]
    }
    foreach name $holds {
      if {[$block findInst $name] eq "NULL"} {
        continue
      }
      set slack [get_property [lindex [find_timing_paths -to $endpoint_object -path_delay max -corner SS] 0] slack]
      if {$slack >= $setup_room} {
        break
      }
      incr considered
      set inst [$block findInst $name]
      set master [$inst getMaster]
      set location [$inst getLocation]
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
        continue
      }
      set in_name [$in_net getName]
      set out_name [$out_net getName]
      set wire {}
      foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        dict set wire $corner [expr {1e15 * ([[get_nets $in_name] wire_capacitance $scene max] +
          [[get_nets $out_name] wire_capacitance $scene max])}]
      }
      set loads {}
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      # Edited in the database, which the timer follows: the resizer's remove_buffers stops
      # inside the incremental global route (GRT-0703), the joined net's route not reaching its
      # new pins; so the removal, and the buffer's return, are made here.
      foreach load $loads {
        set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
        $iterm disconnect
        $iterm connect $in_net
      }
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      set load_pins [get_pins [lmap load $loads {join $load /}]]
      set_load [dict get $wire SS] [get_nets $in_name]
      set worst {}
      foreach corner {FF SS} {
        dict set worst $corner [get_property [lindex [find_timing_paths -through $load_pins -path_delay min -corner $corner] 0] slack]
      }
      if {min([dict get $worst FF], [dict get $worst SS]) < $hold_target} {
        set_load 0 [get_nets $in_name]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        set out_net [odb::dbNet_create $block $out_name]
        [$inst findITerm A] connect $in_net
        [$inst findITerm Y] connect $out_net
        foreach load $loads {
          set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
          $iterm disconnect
          $iterm connect $out_net
        }
        incr restored_hold
        puts [format "hold buffers that cost setup: %s kept (%s), hold %.1f ps at FF and %.1f at SS without it" \
          $name [$master getName] [dict get $worst FF] [dict get $worst SS]]
      } else {
        incr removed_hold
        puts [format "hold buffers that cost setup: %s removed (%s, %.1f fF of wire on its nets), hold %.1f ps at FF and %.1f at SS without it" \
          $name [$master getName] [dict get $wire SS] [dict get $worst FF] [dict get $worst SS]]
      }
    }
  }
  puts [format "hold buffers that cost setup: %d endpoints under %d ps with one, %d buffers read, %d removed, %d kept; setup %.2f ps at SS, hold %.2f ps at FF" \
    [llength $failing] $setup_room $considered $removed_hold $restored_hold [expr {1e12 * [sta::worst_slack_scene SS max]}] \
    [expr {1e12 * [sta::worst_slack_scene FF min]}]]

  # Input pins that drive a long wire
  # An input port is driven by the SDC's BUFx4, and where its pin itself drives the wire to a
  # distant load, that wire's slew reaches the load: in RT9, req_valid[4] drove 27.4 fF over the
  # 135 um to its repeater beside g_slice[4] (96 ps of slew, 60 ps), and its path to the slice's
  # pin missed setup by 3.5 ps at SS, where the tail's first reading had +2.4 ps. As the second
  # ECO pass does for inputs that miss (flow/kendal_mcr/eco.tcl), each input under setup_room at
  # SS whose pin lies more than 40 um from the far corner of its net's pins gets a BUFx12f
  # beside the pin.
  set port_buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]
  set reach [expr {40.0 * [$block getDbUnitsPerMicron]}]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set port_buffers 0
  foreach port [all_inputs -no_clocks] {
    set slack [get_property $port slack_max]
    if {![string is double -strict $slack] || $slack >= $setup_room} {
      continue
    }
    set bterm [$block findBTerm [get_full_name $port]]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    # The reach is read to the far corner of the box round the net's pins.
    set pin [pin_centre [$bterm getBBox]]
    set box [$net getTermBBox]
    set far [expr {max(abs([$box xMin] - [lindex $pin 0]), abs([$box xMax] - [lindex $pin 0])) +
      max(abs([$box yMin] - [lindex $pin 1]), abs([$box yMax] - [lindex $pin 1]))}]
    if {$far <= $reach} {
      continue
    }
    # Beside the pin, inside the core and on a row
    set dbu [$block getDbUnitsPerMicron]
    lassign [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $row_height}]] left bottom right top
    set x [expr {double(min(max([lindex $pin 0], $left), $right)) / $dbu}]
    set y [expr {double(min(max([lindex $pin 1], $bottom), $top)) / $dbu}]
    set name tail_port_buffer_[regsub -all {[][]} [$bterm getName] _]
    insert_buffer -buffer_cell [$port_buffer_master getName] -net [$net getName] -location [list $x $y] -buffer_name $name
    incr port_buffers
    puts [format "input pins: %s, %.1f ps at SS, pin %.1f um from its farthest load: %s at %.2f %.2f" \
      [$bterm getName] $slack [expr {double($far) / $dbu}] $name $x $y]
  }
  puts [format "input pins given a buffer: %d; setup %.2f ps at SS, hold %.2f ps at FF" $port_buffers \
    [expr {1e12 * [sta::worst_slack_scene SS max]}] [expr {1e12 * [sta::worst_slack_scene FF min]}]]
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

  # Slice inputs: the level's slew limit tightened for this session, and the design repair
  set slow [slow_slice_inputs $slice_input_slew]
  puts [format "slow slice inputs: %d pins over %d ps at SS before the repair, worst %s" [llength $slow] \
    $slice_input_slew [lindex $slow 0]]
  set_max_transition $slice_input_slew [current_design]
  repair_design
  set slow [slow_slice_inputs $slice_input_slew]
  puts [format "slow slice inputs: %d pins over %d ps at SS after the repair, worst %s" [llength $slow] \
    $slice_input_slew [lindex $slow 0]]
  # Back to the kit's own limit for the rest of the session
  set_max_transition 320 [current_design]

  # New and resized cells are legalized with every other cell locked.
  set locked {}
  set edited {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists place($name)]} {
      dict set edited $name new
    } elseif {[lindex $place($name) 1] ne [[$inst getMaster] getName]} {
      dict set edited $name [lindex $place($name) 1]
    }
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $edited $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets of new, resized or moved cells, of the cells within half a micron of them in their
  # rows, and of every net whose pins changed; a swap of Vt alone keeps the outline and the pins.
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.5 * $dbu)}]
  set boxes {}
  set added 0
  dict for {name old} $edited {
    set inst [$block findInst $name]
    if {$old eq "new"} {
      incr added
      lappend boxes [$inst getBBox]
    } elseif {[regsub {_S?L$} $old {}] ne [regsub {_S?L$} [[$inst getMaster] getName] {}] ||
        [lindex $place($name) 0] ne [$inst getLocation]} {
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
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![info exists net_terms([$net getName])] || $net_terms([$net getName]) ne [lsort $terms]} {
      dict set nets [$net getName] $net
    }
  }
  foreach name [dict keys $channel_nets] {
    dict set nets $name [$block findNet $name]
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "output room and slow slice inputs: [dict size $edited] cells changed, $added of them new, [llength $boxes] new, resized or moved, [dict size $nets] nets to route again"
  global_route -end_incremental
  set left [report_crossings guides $out_dir/reports/7_eco_crossings_guides.txt]
  foreach crossing [crossing_nets] {
    lassign $crossing net band far near edge
    if {[$net getName] in $left} {
      hold_crossing_on_m7 $net $far $near $edge
    }
  }
  puts "output room: crossings held on M7 by rule after the incremental global route: [llength $left]"
  foreach name [dict keys $channel_nets] {
    set column [hold_channel_net_on_m7 [$block findNet $name] $rows]
    puts "outputs from a channel: $name held on M7 on the column of gcells [expr {$column - 2}] to [expr {$column + 2}]"
  }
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
