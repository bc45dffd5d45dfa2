# kendal_mcr clock tree
# The tree builder clocks the top's registers with the slices taken off the clock net. The clock
# then gets a trunk of its own from the west port along the middle of the spine to the centre of
# the eight slice clock pins, and from there an H-tree of its own: two branches along the spine,
# two more to the columns, and in each column's channel one down and one up to the pins. The tree
# builder's tree hangs off the same centre through a delay branch, which brings the registers'
# mean arrival level with the slices' taps plus their internal insertion delay.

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
  # Slices and their local flops off the clock net until the own tree exists
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set ::slice_clock_pins {}
  set ::local_clock_pins {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $hard_macros [[$inst getMaster] getName]] >= 0} {
      lappend ::slice_clock_pins $iterm
    } elseif {[regexp {^g_reset_slice\\?\[([0-7])\\?\]\.} [$inst getName] -> index]} {
      dict lappend ::local_clock_pins $index $iterm
    }
  }
  foreach iterm [concat $::slice_clock_pins {*}[dict values $::local_clock_pins]] {
    $iterm disconnect
  }
  if {[llength $::slice_clock_pins] != 8 || [llength [concat {*}[dict values $::local_clock_pins]]] != 32} {
    error "found [llength $::slice_clock_pins] slice clock pins and [llength [concat {*}[dict values $::local_clock_pins]]] local flops on [$clock_net getName], expected 8 and 32"
  }
}

if {$::hook_step eq "after_tree"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_port [$block findBTerm clk]
  set port_net [$clock_port getNet]
  set ::own_clock_buffers {}

  # The tree builder's root
  # The port net leads through the buffers that repair put on the long wire to the tree's root
  # buffer, whose net is the first that branches. The repair buffers go; the own trunk replaces them.
  set net $port_net
  set chain {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  if {![llength $chain]} {
    error "the tree builder left no root buffer on [$port_net getName]"
  }
  set tree_root [lindex $chain end]
  foreach inst [lrange $chain 0 end-1] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  [$tree_root findITerm A] disconnect
  puts "tree builder's root [$tree_root getName] at [format "%.1f %.1f" [expr {double([[$tree_root getBBox] xMin]) / $dbu}] \
    [expr {double([[$tree_root getBBox] yMin]) / $dbu}]] um, [expr {[llength $chain] - 1}] repair buffers removed"

  # Slice clock pins, the H-tree's centre and its column and row lines
  set columns {}
  set rows {}
  foreach iterm $::slice_clock_pins {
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
  set trunk_end $net

  # H-tree: centre, spine branches, column branches, and the taps at the pins
  set root_net [clock_buffer clk_htree_root $trunk_end $center_x $center_y]
  foreach half {west east} pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
    set pair_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set middle_x [expr {($center_x + $pair_x) / 2}]
    set spine_net [clock_buffer clk_htree_spine_$half $root_net $middle_x $center_y]
    set pair_net [clock_buffer clk_htree_pair_$half $spine_net $pair_x $center_y]
    foreach column $pair {
      set index [lsearch -exact $columns $column]
      set column_net [clock_buffer clk_htree_column_$index $pair_net [expr {$column - $channel_inset}] $center_y]
      foreach row $rows {
        set iterm [dict get $pins [list $column $row]]
        set slice [string map {\\ {} . _ [ _ ] {}} [[$iterm getInst] getName]]
        set tap_net [clock_buffer clk_tap_$slice $column_net [expr {$column - $channel_inset}] $row]
        $iterm connect $tap_net
      }
    }
  }

  # Reset stages and port gates of each slice
  # They hang off the slice's tap through a delay chain, the same for every slice, and two
  # buffers beside them: one for the south gate and the reset stages, one for the north gate.
  set local_chains {}
  set local_groups {}
  foreach iterm $::slice_clock_pins {
    set inst [$iterm getInst]
    regexp {\[([0-7])\\?\]} [$inst getName] -> index
    set tap_net [$iterm getNet]
    lassign [$iterm getAvgXY] - x y
    set chain_net [clock_buffer clk_local_${index}_0 $tap_net [expr {$x - $channel_inset}] $y]
    dict set local_chains $index [list [lindex $::own_clock_buffers end]]
    set groups {north {} south {}}
    foreach sink [dict get $::local_clock_pins $index] {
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
      dict lappend local_groups $index [lindex $::own_clock_buffers end]
    }
  }

  # Delay branch from the centre to the tree builder's root
  set branch_net [clock_buffer clk_register_delay_0 $trunk_end $center_x $center_y]
  set branch [list [lindex $::own_clock_buffers end]]
  [$tree_root findITerm A] connect $branch_net
  estimate_parasitics -placement

  # Register arrivals level with the slices' taps plus insertion, at the slow corner
  # Each round adds a buffer to whichever side is early by more than 12 ps, about half a
  # buffer's delay: the register branch, or the slices' side just ahead of the H-tree's root.
  set root_buffer [lindex $::own_clock_buffers [lsearch -exact [lmap inst $::own_clock_buffers {$inst getName}] clk_htree_root]]
  set slice_delays 0
  for {set round 0} {$round < 40} {incr round} {
    lassign [dict get [report_clock_taps $out_dir/reports/5_cts.clock_taps.txt] SS] tap_mean register_mean
    set early [expr {$tap_mean - $register_mean}]
    puts [format "delay branch of %d buffers, %d ahead of the H-tree: registers %.1f ps ahead of the slices at SS" \
      [llength $branch] $slice_delays [expr {1e12 * $early}]]
    if {abs($early) < 12e-12} {
      break
    }
    if {$early > 0} {
      set output [[[lindex $branch end] findITerm Y] getNet]
      [$tree_root findITerm A] disconnect
      set next [clock_buffer clk_register_delay_[llength $branch] $output $center_x $center_y]
      [$tree_root findITerm A] connect $next
      lappend branch [lindex $::own_clock_buffers end]
    } else {
      set input [[$root_buffer findITerm A] getNet]
      [$root_buffer findITerm A] disconnect
      set next [clock_buffer clk_slice_delay_$slice_delays $input $center_x $center_y]
      [$root_buffer findITerm A] connect $next
      incr slice_delays
    }
    estimate_parasitics -placement
  }

  # Reset stages and port gates level with the other registers, one buffer more on every chain
  # a round
  for {set round 0} {$round < 40} {incr round} {
    lassign [dict get [report_clock_taps $out_dir/reports/5_cts.clock_taps.txt] SS] - register_mean - - - - local_mean
    set early [expr {$register_mean - $local_mean}]
    puts [format "local chains of %d buffers: reset stages and port gates %.1f ps ahead of the registers at SS" \
      [llength [lindex [dict values $local_chains] 0]] [expr {1e12 * $early}]]
    if {$early < 7.5e-12} {
      break
    }
    dict for {index chain} $local_chains {
      set last [lindex $chain end]
      set output [[$last findITerm Y] getNet]
      set groups [dict get $local_groups $index]
      foreach group $groups {
        [$group findITerm A] disconnect
      }
      lassign [$last getLocation] x y
      set next [clock_buffer clk_local_${index}_[llength $chain] $output [expr {$x + 200}] [expr {$y + 135}]]
      foreach group $groups {
        [$group findITerm A] connect $next
      }
      dict lappend local_chains $index [lindex $::own_clock_buffers end]
    }
    estimate_parasitics -placement
  }
  puts "own clock buffers: [llength $::own_clock_buffers], delay branch [llength $branch]"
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
  report_clock_taps $out_dir/reports/5_cts.clock_taps.txt
}
