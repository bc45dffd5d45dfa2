# Timing of the routed kendal_mcr at one corner and mode a session (CORNER=SS or FF, MODE=func or
# shift): the top with the slice's timing model (VIEW=top), or flat with the slice's own netlist
# and parasitics in each copy (VIEW=flat)

set ::env(LEVEL) kendal_mcr
source flow/tech.tcl
source flow/config.tcl
set corner $::env(CORNER)
set view $::env(VIEW)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set top build/kendal_mcr
set slice $slice_build
set report $top/reports/timing_$view.$mode.$corner.txt

foreach file $liberty($corner) {
  read_liberty $file
}
if {$view eq "flat"} {
  read_verilog $slice/final.v
} else {
  read_liberty [lindex $extra_liberty($corner) 0]
}
read_verilog $top/final.v
link_design kendal_mcr

# Parasitics: the top's, then in a flat run the slice's for each copy
read_spef $top/final.spef
if {$view eq "flat"} {
  set copies 0
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "mcr_slice"} {
      read_spef -path [get_full_name $cell] $slice/final.spef
      incr copies
    }
  }
  if {$copies != 8} {
    error "found $copies slice copies, expected 8"
  }
}

set ::clock_tree_built 1
# The flow's settings free the test pins for repair; sign-off's modes hold them, and so does this
# run (free, the scan-enable tree read -6.2 ns at SS on the counters' SE pins).
set ::free_test_pins 0
read_sdc constraints/kendal_mcr.$mode.sdc
if {$view eq "flat"} {
  # The slice's constraints derate its SRAMs, which have a typical view only, by 10%; a flat
  # run reads no slice constraints.
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
}
set_propagated_clock [all_clocks]

# Slew and load limits of every cell pin: sign-off reads the slices by their timing models,
# whose input pins carry no limit, so only the flat run sees the slices' own input cells.
set electrical [file rootname $report].electrical.txt
report_check_types -max_slew -max_capacitance -violators > $electrical
set channel [open $electrical r]
set section ""
set over [dict create slew 0 capacitance 0]
set worst [dict create slew 0.0 capacitance 0.0]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^max (slew|capacitance)$} $line -> section]} {
    continue
  }
  if {[string first VIOLATED $line] < 0} {
    continue
  }
  if {$section eq "" || ![regexp {^\S+\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+) \(VIOLATED\)$} $line -> slack]} {
    error "cannot read this line of $electrical: $line"
  }
  dict incr over $section
  dict set worst $section [expr {max([dict get $worst $section], -$slack)}]
}
close $channel

set channel [open $report w]
puts $channel [format "%s timing in %s at %s: worst setup %.1f ps, worst hold %.1f ps" $view $mode $corner \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $channel [format "%s electrical in %s at %s: %d pins over their slew limit (worst by %.1f ps), %d over their capacitance limit (worst by %.1f fF)" \
  $view $mode $corner [dict get $over slew] [dict get $worst slew] [dict get $over capacitance] \
  [dict get $worst capacitance]]
close $channel

# South-row descriptors: the desc_* bits of slices 0 to 3
set south {}
set credits {}
foreach port [get_ports desc_*] {
  set name [get_full_name $port]
  if {![regexp {^(desc_[a-z_]+)\[([0-9]+)\]$} $name -> base bit]} {
    continue
  }
  set width [expr {[llength [get_ports "$base\[*\]"]] / 8}]
  if {$bit / $width < 4} {
    if {$base eq "desc_credit"} {
      lappend credits $port
    } else {
      lappend south $port
    }
  }
}
set side [expr {$corner eq "FF" ? "min" : "max"}]
foreach path_side [list $side [expr {$side eq "max" ? "min" : "max"}]] {
  report_checks -to $south -path_delay $path_side -group_path_count 8 -format end >> $report
  report_checks -from $credits -path_delay $path_side -group_path_count 4 -format end >> $report
}
report_checks -to $south -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
