# Stage 7: timing and slew ECO on the routed database, timed with its extracted parasitics, in
# three passes (ECO_PASS 1 on 6_route, then each on the one before). A clean database is passed
# on unchanged.
source flow/common.tcl

set pass $::env(ECO_PASS)
set source_db [dict get {1 6_route 2 7_1_eco 3 7_2_eco} $pass]
set target_db [dict get {1 7_1_eco 2 7_2_eco 3 7_eco} $pass]

# Targets, which the level's hook may change
# Hold keeps a margin inside the level, since flat timing at the top reads it a few ps worse.
set setup_target 0
set hold_target 5
set hold_buffer_percent 5
# The second pass repairs with margins for the error of the repair's own estimates: after the
# first pass was routed, setup came back 10 ps short and hold 3 ps short of what it had reached.
set setup_margin [expr {$setup_target + 10 * ($pass - 1)}]
set hold_margin [expr {$hold_target + 3 * ($pass - 1)}]
# Sign-off holds clock pins to 60 ps at TT. These slews come from the wire, so SS reads only
# 4% more, and the check runs at SS with a little room.
set clock_slew_limit 58

set ::clock_tree_built 1
open_stage $out_dir/$source_db.odb {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers_min-$top_routing_layer -clock $clock_layers_min-$top_routing_layer
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/$source_db.spef
}
run_hook eco open

set setup_slack [expr {1e12 * [sta::worst_slack_scene SS max]}]
set hold_slack [expr {1e12 * [sta::worst_slack_scene FF min]}]

# Slew: signal pins over their limits, and clock nets with a sink over the clock limit
report_check_types -max_slew -max_capacitance -violators > $out_dir/reports/${target_db}_electrical.txt
set report [open $out_dir/reports/${target_db}_electrical.txt r]
set electrical [regexp -all {VIOLATED} [read $report]]
close $report
set slow_clocks {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $clock_slew_limit} {
    dict set slow_clocks [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
  }
}
puts [format "%s: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over slew or load limits, %d clock nets too slow" \
  $source_db $setup_slack $hold_slack $electrical [dict size $slow_clocks]]

if {$setup_slack >= $setup_target && $hold_slack >= $hold_target && $electrical == 0 && [dict size $slow_clocks] == 0} {
  puts "no ECO needed"
  file copy -force $out_dir/$source_db.odb $out_dir/$target_db.odb
  file copy -force $out_dir/$source_db.spef $out_dir/$target_db.spef
  set ::free_test_pins 0
  read_sdc $sdc_file
  report_stage $target_db
  exit
}

# Nets and places before the edits
set block [ord::get_db_block]
foreach net [$block getNets] {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set net_terms([$net getName]) [lsort $terms]
}
foreach inst [$block getInsts] {
  set place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Edits
global_route -start_incremental

# Slow clock nets
# The tree builder drove up to 15 flops of a gated range entry, spread over 16 um, from one
# buffer or from the clock gate itself. Such a net gets a copy of its driver on the same inputs
# (a clock gate keeps its enable), which takes the half of the sinks farther from the first, so
# the branch keeps its depth.
foreach net [dict keys $slow_clocks] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    error "clock net [$net getName] has no driver or a single sink to split"
  }
  set inst [$driver getInst]
  lassign [$driver getAvgXY] - dx dy
  set ranked {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] - sx sy
    lappend ranked [list [expr {abs($sx - $dx) + abs($sy - $dy)}] $sink $sx $sy]
  }
  set far [lrange [lsort -real -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
  # Names carry the pass: a driver split in one pass can still be too slow in the next, and
  # a second copy of the same name fails to be created (NULL).
  set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$pass]
  set branch [odb::dbNet_create $block [$net getName]_split$pass]
  if {$clone eq "NULL" || $branch eq "NULL"} {
    error "cannot create the split of [$net getName]: [$inst getName]_split$pass or its net exists"
  }
  $branch setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$iterm eq $driver} {
      [$clone findITerm $name] connect $branch
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm $name] connect [$iterm getNet]
    }
  }
  set cx 0
  set cy 0
  foreach entry $far {
    lassign $entry - sink sx sy
    $sink disconnect
    $sink connect $branch
    set cx [expr {$cx + $sx / [llength $far]}]
    set cy [expr {$cy + $sy / [llength $far]}]
  }
  $clone setLocation [expr {round($cx)}] [expr {round($cy)}]
  $clone setPlacementStatus PLACED
  puts "[$net getName]: [llength $far] of [llength $sinks] sinks moved to [$clone getName]"
}

repair_design
if {$setup_slack < $setup_target} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Legalization moves only new and resized cells; the rest are locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists place($name)] &&
      [lindex $place($name) 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed cells and their neighbours in the row
# Routing again only the nets whose pins changed left a neighbour's pin without access
# (DRT-1231), so the nets of cells that abut a new, resized or moved cell go too.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {round(0.5 * $dbu)}]
set near {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place($name)] && $place($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $row [$box yMin]]} {
    continue
  }
  foreach entry [dict get $row [$box yMin]] {
    lassign $entry x0 x1 other
    if {$x1 > [$box xMin] - $reach && $x0 < [$box xMax] + $reach} {
      dict set near [$other getName] 1
    }
  }
}
puts "cells changed or beside a change: [dict size $near]"

# Wires of every net whose pins changed, moved or sit beside a change are routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set terms {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $near [$inst getName]]} {
      set moved 1
    }
  }
  set name [$net getName]
  if {$moved || ![info exists net_terms($name)] || $net_terms($name) ne [lsort $terms]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "nets to route again: $rerouted"
global_route -end_incremental
global_connect
# A level's hook may widen the layers for global routing; detailed routing keeps to the top layer.
set_routing_layers -signal $signal_layers_min-$top_routing_layer -clock $clock_layers_min-$top_routing_layer
detailed_route -output_drc $out_dir/reports/${target_db}_drc.rpt -verbose 1
run_hook eco done
write_stage $target_db

# Timing is read back from the written parasitics: straight after extraction in the session that
# routed, slack read 5 to 75 ps better than a fresh session reading the same SPEF.
extract_routed $out_dir/$target_db.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/$target_db.spef
}
set ::free_test_pins 0
read_sdc $sdc_file
report_stage $target_db
