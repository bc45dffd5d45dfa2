# Views of a hardened level for the level above: abstract LEF and netlist, or one corner's timing model
source flow/common.tcl

set source_db $out_dir/$::env(STAGE_DB).odb
set view $::env(VIEW)
file mkdir $out_dir/views

if {$view eq "abstract"} {
  read_db $source_db
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$level.lef
  write_verilog $out_dir/views/$level.v
  exit
}

# One corner a session, from the SDC without its driving cell: with several corners loaded
# the fast view would get the slow clock-to-output, and a driver would be counted into
# every arc of the model.
set ::writing_views 1
read_corners [list $view]
read_db $source_db
read_sdc $sdc_file
set_parasitics
set before_tree [string match {[1-4]_*} $::env(STAGE_DB)]
if {$before_tree} {
  estimate_parasitics -placement
}
set lib_file $out_dir/views/$level.$view.lib
write_timing_model -library_name ${level}_$view -cell_name $level $lib_file

# A placed level has no clock tree yet, and the model's clock-tree-path arcs then carry only
# the clock gates' delay. With ideal clocks at the top, the timer subtracts that latency
# from every output arc (171 ps on the slice), so those arcs are dropped until the tree exists.
if {$before_tree} {
  set model [open $lib_file r]
  set lines [split [read $model] \n]
  close $model
  set kept {}
  set dropped 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[string trim $line] eq "timing() \{" && [regexp {_clock_tree_path;} [lindex $lines [expr {$i + 2}]]]} {
      set indent [string range $line 0 [expr {[string first t $line] - 1}]]
      while {[lindex $lines $i] ne "$indent\}"} {
        incr i
      }
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != 2} {
    error "expected the two clock-tree-path arcs of the clock pin, found $dropped"
  }
  set model [open $lib_file w]
  puts -nonewline $model [join $kept \n]
  close $model
}
