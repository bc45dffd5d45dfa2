# Gate on the placed level: every endpoint constrained, every SDC name matched, every macro
# legal and every supply pin on the grid. Any failure stops the session with an error.
source flow/common.tcl

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out_dir/4_place.odb"}]
set report_file $out_dir/reports/check_place.txt
set failures {}
set report [open $report_file w]

# SDC names that match nothing
# Every warning raised while the SDC is read is kept; one about a missing object fails.
rename sta::sta_warn sta::sta_warn_unchecked
proc sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  sta::sta_warn_unchecked $id $message
}
# The gate reads the SDC as sign-off does, with the test pins held.
set ::free_test_pins 0
read_corners {SS FF}
read_db $db_file
read_sdc $sdc_file
set_parasitics
rename sta::sta_warn {}
rename sta::sta_warn_unchecked sta::sta_warn
set unmatched 0
if {[info exists ::sdc_warnings]} {
  foreach warning $::sdc_warnings {
    puts $report "sdc: $warning"
    if {[regexp -nocase {not found|no .* match|matches nothing|no valid objects} $warning]} {
      incr unmatched
    }
  }
}
if {$unmatched > 0} {
  lappend failures "$unmatched SDC names match nothing"
}

# Unconstrained endpoints, unclocked registers, loops
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $out_dir/reports/check_setup.txt
set setup [open $out_dir/reports/check_setup.txt r]
set setup_text [read $setup]
close $setup
puts $report "check_setup:\n$setup_text"
if {[string trim $setup_text] ne ""} {
  lappend failures "check_setup reports problems (see check_setup.txt)"
}

# Macros: allowed master, fixed, inside the core, on the manufacturing grid, no overlap
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set allowed [concat $sram_masters $hard_macros]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[lsearch -exact $allowed $master] < 0} {
    lappend failures "macro $name is a $master, which the flow does not allow"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts $report "macros: [llength $macros]"
foreach master $withdrawn_masters {
  if {[[ord::get_db] findMaster $master] ne "NULL"} {
    lappend failures "withdrawn master $master is in the database"
  }
}

# Cell placement
if {[catch {check_placement -verbose -report_file_name $out_dir/reports/check_placement.txt} message]} {
  lappend failures "check_placement: $message"
}

# Supplies: every power and ground pin on a supply net, and each grid connected
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$floating < 20} {
        puts $report "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out_dir/reports/grid_$net.txt} message]} {
    lappend failures "power grid $net: $message"
  }
}

# Verdict
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "CHECK FAIL" : "CHECK PASS"}]
close $report
if {[llength $failures]} {
  error "placed $level fails [llength $failures] checks: [join $failures {; }]"
}
