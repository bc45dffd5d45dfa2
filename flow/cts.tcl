# Stage 5: clock tree, SRAM clocks on the register tree, setup and hold repair, legalization
source flow/common.tcl

# Settings, which the level's hook may change
set setup_margin 5
set hold_margin 6
set hold_buffer_percent 30
set cts_args {}

open_stage $out_dir/4_place.odb {SS FF}
set_routing_layers -signal $signal_layers_min-$top_routing_layer -clock $clock_layers_min-$top_routing_layer
run_hook cts open

# Clock wires are estimated on M5, where the router puts the trunks, instead of the kit's
# average of all layers, which is nearly three times too resistive for them.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clocks off the tree
# The tree builder gives macros a tree of their own, which clocks them well ahead of the
# registers around them. Their clock pins leave the net now and join the register tree below.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$sram_clock_pin is not connected"
  }
  set registers {}
  foreach sink [$net getITerms] {
    if {[regexp $register_pattern [[[$sink getInst] getMaster] getName]]} {
      lappend registers $sink
    }
  }
  if {![llength $registers]} {
    error "[$inst getName] shares its clock net [$net getName] with no register"
  }
  lappend sram_clocks [list $pin $registers]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# Tree
run_hook cts before_tree
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$cts_args

# SRAM clocks on the register tree
# Each SRAM gets a buffer of its own, placed at its clock pin and fed from the net that drives
# the leaf buffer of the nearest register that shared its clock before the tree. The SRAM's
# buffer then stands level with that leaf buffer, and the macro's 25 fF loads only its own
# buffer. Hung on the leaf net itself, the SRAMs came 96 ps after their registers at FF, and
# each input then needed that much more hold delay on top of the macro's 50 ps.
set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_clocks {
  lassign $entry pin registers
  set inst [$pin getInst]
  lassign [$pin getAvgXY] - px py
  set nearest ""
  foreach register $registers {
    lassign [$register getAvgXY] - rx ry
    set distance [expr {abs($rx - $px) + abs($ry - $py)}]
    if {$nearest eq "" || $distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  set leaf [$nearest getNet]
  foreach term [$leaf getITerms] {
    if {[$term isOutputSignal] && [lsearch -exact $clock_buffers [[[$term getInst] getMaster] getName]] >= 0} {
      set parent [[[$term getInst] findITerm A] getNet]
      if {$parent ne "NULL"} {
        set leaf $parent
      }
    }
  }
  set name [$inst getName]
  regsub -all {[.\[\]\\]} $name _ label
  set net [odb::dbNet_create $block clknet_sram_$label]
  $net setSigType CLOCK
  $pin connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$label]
  set master [$buffer getMaster]
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  set box [$inst getBBox]
  if {$px > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + 3 * $dbu}]
  } else {
    set x [expr {[$box xMin] - 3 * $dbu - [$master getWidth]}]
  }
  $buffer setLocation $x [expr {round($py) - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked from %s (%.1f um away) through %s" $name [$leaf getName] \
    [expr {double($best) / $dbu}] [$buffer getName]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Timing after the tree
# Port budgets count from the registers' mean clock arrival, which exists only now, so the
# SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_clock_skew
report_worst_slack -max
report_worst_slack -min
run_hook cts after_tree

# Setup, then hold with a margin for routing and for flat timing at the top
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max

run_hook cts done
write_stage 5_cts

# Reports read the SDC as sign-off does, with the test pins held.
set ::free_test_pins 0
read_sdc $sdc_file
report_stage 5_cts
report_clock_skew >> $out_dir/reports/5_cts.txt
