# Stage 6: global routing with repair on its parasitics, then antenna repair and detailed routing
# ROUTE_STEP=global writes 6_1_global.odb, which is judged before ROUTE_STEP=detail routes it.
source flow/common.tcl

set step $::env(ROUTE_STEP)

# Settings, which the level's hook may change
# The kit's 0.25 made the router detour around the SRAM pin edges: 42% more wire than the
# placement's HPWL and 100 ps more on the range-match paths than 0.10 gives.
set layer_adjustment 0.10
set setup_margin 3
set hold_margin 8
set hold_buffer_percent 20
set detail_route_args {}
# A trial of a congested level can stop after the first passes of detailed routing and still
# write its database (DETAIL_ROUTE_END_ITER=N)
if {[info exists ::env(DETAIL_ROUTE_END_ITER)]} {
  lappend detail_route_args -droute_end_iter $::env(DETAIL_ROUTE_END_ITER)
}

set ::clock_tree_built 1
set source_db [expr {$step eq "global" ? "5_cts" : "6_1_global"}]
open_stage $out_dir/$source_db.odb {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers_min-$top_routing_layer -clock $clock_layers_min-$top_routing_layer
set_global_routing_layer_adjustment $signal_layers_min-$top_routing_layer $layer_adjustment
run_hook route open

if {$step eq "global"} {
  pin_access
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $out_dir/reports/6_1_congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max

  # Repair on global-route parasitics
  # Each round is routed again from scratch and its timing read anew: a repair judged on its
  # own estimates of the nets it changed missed by 100 ps here, and the incremental router
  # failed on this block (GRT-0228). Up to three rounds.
  for {set round 1} {$round <= 3} {incr round} {
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    detailed_placement
    global_route -congestion_iterations 50 \
      -congestion_report_file $out_dir/reports/6_1_congestion_round$round.rpt
    estimate_parasitics -global_routing
    set setup_slack [expr {1e12 * [sta::worst_slack_scene SS max]}]
    set hold_slack [expr {1e12 * [sta::worst_slack_scene FF min]}]
    puts [format "global route round %d: setup %.1f ps, hold %.1f ps" $round $setup_slack $hold_slack]
    if {$setup_slack >= 0 && $hold_slack >= $hold_margin / 2.0} {
      break
    }
  }
  check_placement -verbose
  global_connect
  report_tns -max
  run_hook route after_global

  write_stage 6_1_global
  set ::free_test_pins 0
  read_sdc $sdc_file
  report_stage 6_1_global
  exit
}

# Antennas, on the global routes
# ASAP7 states no antenna rules and has no diode cell, so there the check finds nothing and
# the repair is skipped.
check_antennas -report_file $out_dir/reports/6_antenna_global.txt
set diodes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$master getName]
    }
  }
}
if {[llength $diodes]} {
  repair_antennas [lindex $diodes 0] -iterations 3
  check_placement -verbose
}

detailed_route -output_drc $out_dir/reports/6_route_drc.rpt -output_maze $out_dir/reports/6_maze.log \
  -drc_report_iter_step 10 -verbose 1 {*}$detail_route_args
check_antennas -report_file $out_dir/reports/6_antenna.txt
run_hook route after_detail
write_stage 6_route

# Picture
source flow/shapes.tcl
write_shapes $out_dir/6_route.shapes
exec $::env(PYTHON_EXE) flow/image.py $out_dir/6_route.shapes $out_dir/$level.routed.png 2>@ stderr

# Extracted timing, the figure to judge the route by
extract_routed $out_dir/6_route.spef
set ::free_test_pins 0
read_sdc $sdc_file
report_stage 6_route
