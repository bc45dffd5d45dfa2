# kendal_mcr clock tree
# The clock gets a trunk of its own from the west port along the middle of the spine to the
# centre of the eight slice clock pins, and from there an H-tree of its own: two branches along
# the spine, two more to the columns, and in each column's channel one down and one up to the
# slice pins. The top's own sinks are grouped by region, the stretch of spine over each column,
# and each group hangs off its column's branch through a delay chain. The tree builder then
# builds only the trees below the group roots and the clock gates.
source flow/kendal_mcr/clock_taps.tcl

# Clock buffer of the own tree at a point (database units), on a new clock net
proc clock_buffer {name input x y} {
  global clock_tree_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_tree_buffer]
  set inst [odb::dbInst_create $block $master $name]
  # The net is named apart from the buffer: Verilog takes both names into one scope.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  lappend ::own_clock_buffers $inst
  return $net
}

set clock_tree_buffer BUFx12_ASAP7_75t_L
# Longest wire that one buffer of the trunk drives (um)
set trunk_step_um 60.0

# Scan enable and test mode untimed for repair, as in placement; the SDC is read again after the tree.
if {$::hook_step in {open after_tree}} {
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Hold is repaired here with 10 ps more margin. After global routing every repair round routes
# the whole top again, and the thousand scan-chain hold misses that the tree's skew leaves took
# over half an hour there.
if {$::hook_step eq "open"} {
  set hold_margin [expr {$hold_margin + 10}]
}

# Spine repeaters
# Each output of the far row crosses the near row on 135 um of M7 to its port buffer, where
# placement can put no repeater. Without one the slice pin drove the whole wire (400 ps and
# 480 ps of slew on desc_oif), so every such wire gets a strong buffer in the spine beside
# its driver: desc_* of slices 0 to 3 and req_ready of slices 4 to 7.
if {$::hook_step eq "open"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repeater BUFx12f_ASAP7_75t_L
  set repeaters 0
  foreach slice_inst [$block getInsts] {
    if {[[$slice_inst getMaster] getName] ne "mcr_slice"} {
      continue
    }
    regexp {\[([0-7])\\?\]} [$slice_inst getName] -> index
    set far_pattern [expr {$index < 4 ? "desc_*" : "req_ready"}]
    set box [$slice_inst getBBox]
    foreach iterm [$slice_inst getITerms] {
      if {![$iterm isOutputSignal] || ![string match $far_pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      # The crossing net: from the pin, or from the port gate it feeds, to the port buffer
      set net [$iterm getNet]
      for {set depth 0} {$depth < 3} {incr depth} {
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] != 1 || [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          break
        }
        foreach pin [[[lindex $loads 0] getInst] getITerms] {
          if {[$pin isOutputSignal]} {
            set net [$pin getNet]
          }
        }
      }
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver $pin
        }
      }
      lassign [$driver getAvgXY] - x y
      # Just outside the slice edge that the pin is on
      set y [expr {$index < 4 ? [$box yMax] + round(1.5 * $dbu) : [$box yMin] - round(1.5 * $dbu)}]
      set name [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
      insert_buffer -net [sta::find_net [string map {\\ {}} [$net getName]]] -buffer_cell $repeater \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name spine_repeater_${index}_$name -net_name spine_repeater_${index}_${name}_net
      incr repeaters
    }
  }
  puts "spine repeaters on the far rows' outputs: $repeaters"
}

if {$::hook_step eq "before_tree"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm clk] getNet]
  set ::own_clock_buffers {}

  # Sinks of the port: slices, their local flops, the top's registers and clock gates
  set slice_pins {}
  set local_pins {}
  set top_sinks {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $hard_macros [[$inst getMaster] getName]] >= 0} {
      lappend slice_pins $iterm
    } elseif {[regexp {^g_reset_slice\\?\[([0-7])\\?\]\.} [$inst getName] -> index]} {
      dict lappend local_pins $index $iterm
    } else {
      lappend top_sinks $iterm
    }
  }
  if {[llength $slice_pins] != 8 || [llength [concat {*}[dict values $local_pins]]] != 32} {
    error "found [llength $slice_pins] slice clock pins and [llength [concat {*}[dict values $local_pins]]] local flops on [$port_net getName], expected 8 and 32"
  }
  foreach iterm [concat $slice_pins {*}[dict values $local_pins] $top_sinks] {
    $iterm disconnect
  }

  # Slice clock pins, the H-tree's centre and its column and row lines
  set columns {}
  set rows {}
  foreach iterm $slice_pins {
    lassign [$iterm getAvgXY] - x y
    dict set pins [list $x $y] $iterm
    lappend columns $x
    lappend rows $y
  }
  set columns [lsort -integer -unique $columns]
  set rows [lsort -integer -unique $rows]
  if {[llength $columns] != 4 || [llength $rows] != 2} {
    error "slice clock pins stand in [llength $columns] columns and [llength $rows] rows, expected 4 and 2"
  }
  set center_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
  set center_y [expr {([lindex $rows 0] + [lindex $rows end]) / 2}]
  # Buffers in the channels stand this far west of the slice edge.
  set channel_inset [expr {round(3.0 * $dbu)}]

  # Trunk along the middle of the spine
  set start_x [expr {[[$block getCoreArea] xMin] + round(3.0 * $dbu)}]
  set segments [expr {max(1, int(ceil(double($center_x - $start_x) / ($trunk_step_um * $dbu))))}]
  set net $port_net
  for {set k 0} {$k < $segments} {incr k} {
    set x [expr {$start_x + $k * ($center_x - $start_x) / $segments}]
    set net [clock_buffer clk_trunk_$k $net $x $center_y]
  }

  # H-tree: centre, spine branches, column branches, and the taps at the pins
  set root_net [clock_buffer clk_htree_root $net $center_x $center_y]
  set ::column_nets {}
  set ::column_points {}
  set ::tap_buffers {}
  foreach half {west east} pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
    set pair_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set middle_x [expr {($center_x + $pair_x) / 2}]
    set spine_net [clock_buffer clk_htree_spine_$half $root_net $middle_x $center_y]
    set pair_net [clock_buffer clk_htree_pair_$half $spine_net $pair_x $center_y]
    foreach column $pair {
      set index [lsearch -exact $columns $column]
      set column_net [clock_buffer clk_htree_column_$index $pair_net [expr {$column - $channel_inset}] $center_y]
      dict set ::column_nets $index $column_net
      dict set ::column_points $index [list [expr {$column - $channel_inset}] $center_y]
      foreach row $rows {
        set iterm [dict get $pins [list $column $row]]
        set slice [string map {\\ {} . _ [ _ ] {}} [[$iterm getInst] getName]]
        set tap_net [clock_buffer clk_tap_$slice $column_net [expr {$column - $channel_inset}] $row]
        dict lappend ::tap_buffers $index [lindex $::own_clock_buffers end]
        $iterm connect $tap_net
      }
    }
  }

  # Reset stages and port gates of each slice
  # They hang off the slice's tap through a delay chain, the same for every slice, and two
  # buffers beside them: one for the south gate and the reset stages, one for the north gate.
  set ::local_chains {}
  set ::local_groups {}
  foreach iterm $slice_pins {
    set inst [$iterm getInst]
    regexp {\[([0-7])\\?\]} [$inst getName] -> index
    set tap_net [$iterm getNet]
    lassign [$iterm getAvgXY] - x y
    set chain_net [clock_buffer clk_local_${index}_0 $tap_net [expr {$x - $channel_inset}] $y]
    dict set ::local_chains $index [list [lindex $::own_clock_buffers end]]
    set groups {north {} south {}}
    foreach sink [dict get $local_pins $index] {
      dict lappend groups [expr {[string match *u_gate_north* [[$sink getInst] getName]] ? "north" : "south"}] $sink
    }
    dict for {group sinks} $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $sinks {
        lassign [$sink getAvgXY] - sx sy
        incr sum_x $sx
        incr sum_y $sy
      }
      set group_net [clock_buffer clk_local_${index}_$group $chain_net \
        [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
      foreach sink $sinks {
        $sink connect $group_net
      }
      dict lappend ::local_groups $index [lindex $::own_clock_buffers end]
    }
  }

  # Top sinks by region and kind
  # A region is the spine over one column of slices and half of each channel beside it, the
  # west margin going with column 0. Registers in the spine and within 30 um of it share a
  # group. The few south and north of that are grouped by 40 um stretches: for a longer
  # stretch of strip the tree builder put its buffers in the channel, up to 100 um of wire
  # from the strip's far end, and the clock slew there reached 100 ps. Clock gates form groups
  # of their own, those that feed 64 registers or more apart from the others: their registers
  # come a gate and a subtree later, and a wide subtree about 20 ps later than a narrow one.
  set spine_low 0
  set spine_high [[$block getDieArea] yMax]
  foreach iterm $slice_pins {
    set box [[$iterm getInst] getBBox]
    if {[$box yMin] < $center_y} {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    }
  }
  set spine_margin [expr {round(30.0 * $dbu)}]
  set stretch [expr {round(40.0 * $dbu)}]
  set region_edge [expr {round(0.5 * $slice_channel * $dbu)}]
  set sink_groups {}
  foreach iterm $top_sinks {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] - x y
    set region 0
    foreach column $columns {
      if {$x >= $column - $region_edge} {
        set region [lsearch -exact $columns $column]
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set loads 0
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        incr loads [$load isInputSignal]
      }
      set kind [expr {$loads >= 64 ? "wide_gates" : "gates"}]
    } elseif {$y < $spine_low - $spine_margin} {
      set kind south_[expr {$x / $stretch}]
    } elseif {$y > $spine_high + $spine_margin} {
      set kind north_[expr {$x / $stretch}]
    } else {
      set kind spine
    }
    dict lappend sink_groups ${region}_$kind $iterm
  }

  # Group roots at their sinks' centre, each fed through one buffer beside the column's branch
  # The column nets then carry only short stubs besides the taps. With the roots on them
  # directly, the tree builder's wire repair split the column 0 net and put slice 4's tap 40 ps
  # after the others.
  set ::clock_groups {}
  set ::clock_group_of {}
  set tree_nets {}
  dict for {group sinks} $sink_groups {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [$sink getAvgXY] - sx sy
      incr sum_x $sx
      incr sum_y $sy
    }
    set region [lindex [split $group _] 0]
    lassign [dict get $::column_points $region] x y
    set head_net [clock_buffer clk_region_${group}_delay_0 [dict get $::column_nets $region] $x $y]
    set head [lindex $::own_clock_buffers end]
    set net [clock_buffer clk_region_$group $head_net [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    foreach sink $sinks {
      $sink connect $net
    }
    lappend tree_nets [$net getName]
    dict set ::clock_groups $group [list $region [lindex $::own_clock_buffers end] [list $head]]
    foreach sink $sinks {
      set inst [$sink getInst]
      if {[string match *gates $group]} {
        set gated_net [[$inst findITerm GCLK] getNet]
        lappend tree_nets [$gated_net getName]
        foreach load [$gated_net getITerms] {
          if {[$load isInputSignal]} {
            dict set ::clock_group_of [[$load getInst] getName] $group
          }
        }
      } else {
        dict set ::clock_group_of [$inst getName] $group
      }
    }
    puts [format "clock group %s: %d sinks" $group [llength $sinks]]
  }

  # The tree builder works below the group roots and the gates alone: a net left off its list
  # is not buffered again, and a gated net off it gets no tree at all.
  lappend tree_nets [[[$block findBTerm apb_pclk] getNet] getName]
  set cts_args [list -clk_nets [join $tree_nets " "]]
}

if {$::hook_step eq "after_tree"} {
  # Delay chains of the groups, level with the slices' taps plus insertion at the slow corner
  # Each round adds a buffer at the head of every group's chain that is early by more than
  # 12 ps, about half a buffer's delay, and takes one off a chain that is as late. A group late
  # without a chain delays the slices instead, with one buffer ahead of each column's taps.
  set tap_delays 0
  for {set round 0} {$round < 40} {incr round} {
    lassign [dict get [report_clock_taps $out_dir/reports/5_cts.clock_taps.txt] SS] tap_mean
    set arrivals [group_arrivals $::clock_group_of SS]
    set changes 0
    set late 0
    set line {}
    dict for {group entry} $::clock_groups {
      lassign $entry region root chain
      set early [expr {$tap_mean - [lindex [dict get $arrivals $group] 3]}]
      lappend line [format "%s %+.1f" $group [expr {-1e12 * $early}]]
      set column_net [dict get $::column_nets $region]
      set first [expr {[llength $chain] ? [lindex $chain 0] : $root}]
      if {$early > 12e-12} {
        [$first findITerm A] disconnect
        lassign [dict get $::column_points $region] x y
        set next [clock_buffer clk_region_${group}_delay_[llength $chain] $column_net $x $y]
        [$first findITerm A] connect $next
        set chain [linsert $chain 0 [lindex $::own_clock_buffers end]]
        incr changes
      } elseif {$early < -12e-12 && [llength $chain]} {
        set output [[$first findITerm Y] getNet]
        set second [expr {[llength $chain] > 1 ? [lindex $chain 1] : $root}]
        [$second findITerm A] disconnect
        [$second findITerm A] connect $column_net
        set ::own_clock_buffers [lsearch -all -inline -not -exact $::own_clock_buffers $first]
        odb::dbInst_destroy $first
        odb::dbNet_destroy $output
        set chain [lrange $chain 1 end]
        incr changes
      } elseif {$early < -12e-12} {
        set late 1
      }
      dict set ::clock_groups $group [list $region $root $chain]
    }
    puts "round $round: groups against the slices at SS (ps): [join $line {, }]"
    if {$late} {
      dict for {index column_net} $::column_nets {
        set taps [dict get $::tap_buffers $index]
        lassign [dict get $::column_points $index] x y
        foreach tap $taps {
          [$tap findITerm A] disconnect
        }
        set next [clock_buffer clk_tap_delay_${index}_$tap_delays $column_net $x $y]
        foreach tap $taps {
          [$tap findITerm A] connect $next
        }
      }
      incr tap_delays
      incr changes
    }
    if {!$changes} {
      break
    }
    estimate_parasitics -placement
  }

  # Reset stages and port gates level with the other registers, one buffer more on every chain
  # a round
  for {set round 0} {$round < 40} {incr round} {
    lassign [dict get [report_clock_taps $out_dir/reports/5_cts.clock_taps.txt] SS] - register_mean - - - - local_mean
    set early [expr {$register_mean - $local_mean}]
    puts [format "local chains of %d buffers: reset stages and port gates %.1f ps ahead of the registers at SS" \
      [llength [lindex [dict values $::local_chains] 0]] [expr {1e12 * $early}]]
    if {$early < 7.5e-12} {
      break
    }
    dict for {index chain} $::local_chains {
      set last [lindex $chain end]
      set output [[$last findITerm Y] getNet]
      set groups [dict get $::local_groups $index]
      foreach group $groups {
        [$group findITerm A] disconnect
      }
      lassign [$last getLocation] x y
      set next [clock_buffer clk_local_${index}_[llength $chain] $output [expr {$x + 200}] [expr {$y + 135}]]
      foreach group $groups {
        [$group findITerm A] connect $next
      }
      dict lappend ::local_chains $index [lindex $::own_clock_buffers end]
    }
    estimate_parasitics -placement
  }
  set chains [lmap {group entry} $::clock_groups {expr {"$group [llength [lindex $entry 2]]"}}]
  puts "own clock buffers: [llength $::own_clock_buffers], tap delays $tap_delays, group chains: [join $chains {, }]"
}

# A second hold pass: the first stops short on a few port and scan paths (RSZ-0064), which a
# fresh one repairs with a few dozen buffers.
if {$::hook_step eq "done"} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  report_worst_slack -min
  report_clock_taps $out_dir/reports/5_cts.clock_taps.txt $::clock_group_of
}
