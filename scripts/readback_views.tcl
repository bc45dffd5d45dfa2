# Read-back of the top's hand-off views: the block's LEF and one corner's Liberty model in a fresh
# OpenROAD session, instantiated alone in a wrapper whose ports carry the block's port budgets.
# Run by scripts/check_views_readback.py, which writes the wrapper and compares the result with
# the top's sign-off run. Environment:
#   TECH_LEF, BLOCK_LEF, BLOCK_LIB, BLOCK_MIN_LIB (optional), CELL_LIBS (the kit's Liberty for the SDC's driving cell),
#   WRAPPER (netlist), SDC (the block's functional SDC), ARRIVALS (clock and mean arrival in ps,
#   pairs), SLACKS (output file)
# Every port gets its worst setup and hold slack; a port that no path reaches is written as such.

read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
foreach file $::env(CELL_LIBS) {
  read_liberty $file
}
# The block's model for late paths, and where the hand-off has one, its model for early paths
if {[info exists ::env(BLOCK_MIN_LIB)] && $::env(BLOCK_MIN_LIB) ne ""} {
  read_liberty -max $::env(BLOCK_LIB)
  read_liberty -min $::env(BLOCK_MIN_LIB)
} else {
  read_liberty $::env(BLOCK_LIB)
}
read_verilog $::env(WRAPPER)
link_design kendal_mcr_readback

# The block's SDC states each port budget against a register of the block nearest the mean clock
# arrival (at_mean_arrival, -reference_pin), which a model hides. The sign-off timer launches an
# input from that register's late arrival in a setup check and its early arrival in a hold
# check, and captures an output the same way. Each clock gets two virtual twins whose source
# latency gives those arrivals (ARRIVALS: clock, late, early, in ps): one for the inputs, whose
# launch takes the late latency in setup, and one for the outputs, whose capture takes the early
# latency in setup, so the output twin has the two swapped. The real clock reaches the model's
# clock pin with no latency, and the model's own arcs carry the insertion inside the block.
source /opt/signoff/sdc.tcl
array set late {}
array set early {}
foreach {clock late_ps early_ps} $::env(ARRIVALS) {
  set late($clock) $late_ps
  set early($clock) $early_ps
}
proc at_mean_arrival {clock} {
  global late early
  if {[llength [get_clocks -quiet ${clock}_in]] == 0} {
    set period [get_property [get_clocks $clock] period]
    create_clock -name ${clock}_in -period $period
    set_clock_latency -source -late $late($clock) [get_clocks ${clock}_in]
    set_clock_latency -source -early $early($clock) [get_clocks ${clock}_in]
    create_clock -name ${clock}_out -period $period
    set_clock_latency -source -early $late($clock) [get_clocks ${clock}_out]
    set_clock_latency -source -late $early($clock) [get_clocks ${clock}_out]
  }
  return [list -clock ${clock}_in]
}
rename set_output_delay readback_set_output_delay
proc set_output_delay {args} {
  set words {}
  foreach word $args {
    if {[regexp {^(\S+)_in$} $word -> clock] && [info exists ::late($clock)]} {
      set word ${clock}_out
    }
    lappend words $word
  }
  uplevel 1 [list readback_set_output_delay {*}$words]
}

set sdc_in [open $::env(SDC) r]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_lines {}
set sourced 0
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    incr sourced
    continue
  }
  lappend sdc_lines $line
}
if {$sourced != 1} {
  error "the SDC does not source the sign-off command's clock-arrival procedures once ($sourced)"
}
set sdc_copy [file rootname $::env(SLACKS)].sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $sdc_lines \n]
close $sdc_out
read_sdc $sdc_copy

# The twins take the real clocks' uncertainty, so that a path launched or captured by a twin is
# judged as the sign-off run judges the same port. The values are the SDC's.
foreach clock [array names late] {
  foreach side {setup hold} {
    set pattern "set_clock_uncertainty\\s+-$side\\s+(\\S+)\\s+\\\[get_clocks\\s+$clock\\\]"
    if {![regexp $pattern $sdc_text -> value]} {
      error "no $side uncertainty for $clock in the SDC"
    }
    set_clock_uncertainty -$side $value [get_clocks [list ${clock}_in ${clock}_out]]
  }
}
set_propagated_clock [get_clocks [array names late]]

set out [open $::env(SLACKS) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[llength [get_clocks -quiet $name]] > 0} {
    puts $out "clock\t$name"
    continue
  }
  set line "$direction\t$name"
  foreach {side delay} {setup max hold min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    set worst ""
    set other ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack eq "" || [string is double -strict $slack] == 0 || abs($slack) > 1e20} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set other [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
      }
    }
    if {$worst eq ""} {
      append line "\t$side\tnone\t-"
    } else {
      append line "\t$side\t[format %.4f $worst]\t$other"
    }
  }
  puts $out $line
}
close $out
puts "readback: [llength [get_ports *]] ports written to $::env(SLACKS)"
