# Routing tail of a level whose detailed routing is bounded (ROUTE_END_ITER_<level>): the
# router's later passes on the routed ECO database (7_2_eco), on fewer threads than the bounded
# passes (TAIL_THREADS_<level>), written as 7_eco. A pin without an access point stops it as it
# stops an ECO pass (flow/access_retry.tcl), and the Makefile runs it again.
#
# Why: the top's router, left to its own end on 14 threads, was killed for memory (41 to 49 GB
# on this 48 GB machine, runs D12 and D14) in its first "guides tiles" iteration, which comes
# once the markers fall below about a hundred and sizes each worker to the guides of a marker's
# nets (crossings and table-write nets span up to 67 x 148 um: about 2.5 GB a worker). The
# router's thread count is fixed when detailed_route starts (set_thread_count between single
# steps does not change it), and detailed_route cannot resume a pass, so the tail is a session
# of its own: single steps, the first in the incremental mode, which rips up no clean wire and
# finds the markers, then steps in the DRC mode, which work only where markers lie.
source flow/common.tcl

set ::clock_tree_built 1
open_stage $out_dir/7_2_eco.odb {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers_min-$top_routing_layer -clock $clock_layers_min-$top_routing_layer
run_hook route_tail open

# Step settings, in drt::step_dr's order: worker size in gcells, offset, maze iterations,
# route-shape cost, marker cost, fixed-shape cost, marker decay, rip-up mode (3 incremental,
# 0 DRC), follow guides. The costs double every seven steps, as offsets go round, the way the
# router's own schedule raises them; guides are kept, so that crossings stay on M7.
set tail_steps [expr {[info exists ::env(TAIL_STEPS)] ? $::env(TAIL_STEPS) : 42}]
source flow/access_retry.tcl
set retry_file $out_dir/reports/7_eco.access_retry.txt
proc tail_step {settings} {
  set step_log [route_or_note_access $::retry_file [concat drt::step_dr $settings]]
  set counts [regexp -all -inline {Number of violations = (\d+)} $step_log]
  return [expr {[llength $counts] ? [lindex $counts end] : ""}]
}

clear_retry_cells $retry_file
route_or_note_access $retry_file [list detailed_route -single_step_dr \
  -output_drc $out_dir/reports/7_eco_drc.rpt -verbose 1]
set markers [tail_step {7 0 8 8 32 8 0.95 3 true}]
if {$markers eq ""} {
  error "the incremental step reported no marker count"
}
puts "routing tail: step 0 (incremental): $markers markers"
set offsets {-1 -2 -3 -4 -5 -6 0}
for {set step 1} {$step <= $tail_steps && $markers > 0} {incr step} {
  set scale [expr {1 << min(3, ($step - 1) / 7)}]
  set offset [lindex $offsets [expr {($step - 1) % 7}]]
  set count [tail_step [list 7 $offset 8 [expr {8 * $scale}] [expr {32 * $scale}] [expr {8 * $scale}] 0.95 0 true]]
  if {$count ne ""} {
    set markers $count
  }
  puts "routing tail: step $step (offset $offset, costs x$scale): $markers markers"
}
drt::step_end
puts "routing tail: $markers markers after [expr {$step - 1}] steps"
check_antennas -report_file $out_dir/reports/7_eco_antenna.txt
run_hook route_tail done
write_stage 7_eco

extract_routed $out_dir/7_eco.spef
# The report, in a session of its own (flow/report_stage.tcl)
exec env STAGE_DB=7_eco openroad -no_init -no_splash -threads $threads -exit flow/report_stage.tcl \
  >@ stdout 2>@ stderr
