# kendal_mcr routing tail steps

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
