# Clock arrivals at the slices' taps and the top's registers, and the slices' own insertion delay

# Rising clk arrival at a pin: {corner {early late}} in seconds
proc clock_arrival_at {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop} [$path tag] -> corner]} {
        continue
      }
      dict set found $corner $side [$path arrival]
    }
    $paths finish
  }
  set arrivals {}
  dict for {corner sides} $found {
    dict set arrivals $corner [list [dict get $sides min] [dict get $sides max]]
  }
  return $arrivals
}

# The slice's internal insertion delay at each corner (s), from its Liberty's clock-tree-path arcs
proc slice_insertion {corner} {
  global extra_liberty
  set file [lindex $extra_liberty($corner) 0]
  set text [read [set channel [open $file r]]]
  close $channel
  set delays {}
  foreach kind {min max} {
    set pattern [string cat {timing_type\s*:\s*} $kind {_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}]
    if {[regexp -- $pattern $text -> value]} {
      lappend delays [expr {$value * 1e-12}]
    }
  }
  if {[llength $delays] != 2} {
    return {}
  }
  return $delays
}

# Arrivals of grouped registers at one corner: {group {count low high mean}} in seconds, with
# groups mapping a register's name to its group
proc group_arrivals {groups corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $groups $name]} {
      continue
    }
    set arrivals [clock_arrival_at $pin]
    if {[dict exists $arrivals $corner]} {
      lassign [dict get $arrivals $corner] early late
      dict lappend times [dict get $groups $name] [expr {($early + $late) / 2}]
    }
  }
  set summary {}
  dict for {group values} $times {
    dict set summary $group [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return $summary
}

# Taps, register arrivals and their spread at each loaded corner, midway between early and late,
# and each group's registers where groups are given
proc report_clock_taps {file {groups {}}} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set out [open $file w]
  set taps {}
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mcr_slice"} {
      lappend slices [$inst getName]
    }
  }
  foreach inst [lsort $slices] {
    set pin [sta::find_pin "[string map {\\ {}} $inst]/clk"]
    dict for {corner times} [clock_arrival_at $pin] {
      dict set taps $corner $inst [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    }
  }
  set registers {}
  set locals {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[regexp {^(mcr_slice|ICG)} [[[$pin instance] cell] name]]} {
      continue
    }
    set local [string match g_reset_slice* [sta::get_full_name $pin]]
    dict for {corner times} [clock_arrival_at $pin] {
      set time [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
      dict lappend registers $corner $time
      if {$local} {
        dict lappend locals $corner $time
      }
    }
  }
  set summary {}
  dict for {corner values} $registers {
    set insertion [slice_insertion $corner]
    set internal [expr {[llength $insertion] ? ([lindex $insertion 0] + [lindex $insertion 1]) / 2 : 0.0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $out [format "corner %s: slice insertion %.1f ps%s" $corner [expr {1e12 * $internal}] \
      [expr {[llength $insertion] ? "" : " (the slice's Liberty has no clock-tree-path arcs)"}]]
    set effective {}
    dict for {inst time} [dict get $taps $corner] {
      lappend effective [expr {$time + $internal}]
      puts $out [format "  %-22s tap %6.1f ps  tap + insertion %6.1f ps" [string map {\\ {}} $inst] \
        [expr {1e12 * $time}] [expr {1e12 * ($time + $internal)}]]
    }
    set tap_low [tcl::mathfunc::min {*}$effective]
    set tap_high [tcl::mathfunc::max {*}$effective]
    set tap_mean [expr {[tcl::mathop::+ {*}$effective] / [llength $effective]}]
    puts $out [format "  slice taps + insertion: %.1f to %.1f ps, spread %.1f ps, mean %.1f ps" \
      [expr {1e12 * $tap_low}] [expr {1e12 * $tap_high}] [expr {1e12 * ($tap_high - $tap_low)}] [expr {1e12 * $tap_mean}]]
    puts $out [format "  top registers (%d): %.1f to %.1f ps, spread %.1f ps, mean %.1f ps" [llength $values] \
      [expr {1e12 * $low}] [expr {1e12 * $high}] [expr {1e12 * ($high - $low)}] [expr {1e12 * $mean}]]
    set local_mean $mean
    if {[dict exists $locals $corner]} {
      set local_values [dict get $locals $corner]
      set local_mean [expr {[tcl::mathop::+ {*}$local_values] / [llength $local_values]}]
      puts $out [format "  of which reset stages and port gates (%d): %.1f to %.1f ps, mean %.1f ps" [llength $local_values] \
        [expr {1e12 * [tcl::mathfunc::min {*}$local_values]}] [expr {1e12 * [tcl::mathfunc::max {*}$local_values]}] \
        [expr {1e12 * $local_mean}]]
    }
    set all_low [expr {min($low, $tap_low)}]
    set all_high [expr {max($high, $tap_high)}]
    puts $out [format "  slice mean less register mean %.1f ps; all taps and registers spread %.1f ps" \
      [expr {1e12 * ($tap_mean - $mean)}] [expr {1e12 * ($all_high - $all_low)}]]
    if {[dict size $groups]} {
      dict for {group figures} [group_arrivals $groups $corner] {
        lassign $figures count group_low group_high group_mean
        puts $out [format "  group %-10s (%4d): %.1f to %.1f ps, mean %.1f ps, %+.1f ps from the slices" $group $count \
          [expr {1e12 * $group_low}] [expr {1e12 * $group_high}] [expr {1e12 * $group_mean}] \
          [expr {1e12 * ($group_mean - $tap_mean)}]]
      }
    }
    dict set summary $corner [list $tap_mean $mean $tap_low $tap_high $low $high $local_mean]
  }
  close $out
  return $summary
}
