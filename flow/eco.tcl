# Stage 7: timing ECO on the routed database, timed with its extracted parasitics
# A clean database is passed on unchanged.
source flow/common.tcl

# Targets, which the level's hook may change
# Hold keeps a margin inside the level, since flat timing at the top reads it a few ps worse.
set setup_target 0
set hold_target 5
set hold_buffer_percent 5

set ::clock_tree_built 1
open_stage $out_dir/6_route.odb {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers_min-$top_routing_layer -clock $clock_layers_min-$top_routing_layer
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/6_route.spef
}
run_hook eco open

set setup_slack [expr {1e12 * [sta::worst_slack_scene SS max]}]
set hold_slack [expr {1e12 * [sta::worst_slack_scene FF min]}]
puts [format "routed: setup %.1f ps at SS, hold %.1f ps at FF" $setup_slack $hold_slack]

if {$setup_slack >= $setup_target && $hold_slack >= $hold_target} {
  puts "no ECO needed"
  file copy -force $out_dir/6_route.odb $out_dir/7_eco.odb
  file copy -force $out_dir/6_route.spef $out_dir/7_eco.spef
  set ::free_test_pins 0
  read_sdc $sdc_file
  report_stage 7_eco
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
  set place([$inst getName]) [$inst getLocation]
}

# Edits
global_route -start_incremental
if {$setup_slack < $setup_target} {
  repair_timing -setup -setup_margin $setup_target -repair_tns 100
}
repair_timing -hold -hold_margin $hold_target -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# Wires of every net whose pins changed or moved are routed again.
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
    if {![info exists place([$inst getName])] || $place([$inst getName]) ne [$inst getLocation]} {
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
detailed_route -output_drc $out_dir/reports/7_eco_drc.rpt -verbose 1
run_hook eco done
write_stage 7_eco

extract_routed $out_dir/7_eco.spef
set ::free_test_pins 0
read_sdc $sdc_file
report_stage 7_eco
