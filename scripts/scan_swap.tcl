# Functional flops to scan flops
# Every DFFHQN becomes the SDFH of the same drive and Vt with its enable on scan_en. SDFH has
# only QN, as DFFHQN does, so the data path is unchanged and the chains invert. The flops of
# the reset and crossing synchronizers keep their plain cells and stay out of the chains.

set block [ord::get_db_block]
set db [ord::get_db]

set synchronizers {}
set scopes [open $out_dir/synchronizers.txt r]
foreach line [split [read $scopes] \n] {
  if {[string trim $line] ne ""} {
    # The database escapes the brackets of flattened names.
    lappend synchronizers [string map {[ \\[ ] \\]} [string trim $line]].
  }
}
close $scopes

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Flops fed from a net directly or through at most depth gates
proc fed_flops {net depth} {
  global flop_pattern
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $flop_pattern $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {$depth > 0 && [$inst findITerm Y] ne "NULL"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend flops {*}[fed_flops $output [expr {$depth - 1}]]
      }
    }
  }
  return $flops
}

# Synchronizer stages: the flops inside the scopes, and the second stages that they feed through
# the reset gating, which carry the name of the wire that the synchronizer drives
set kept {}
foreach inst [$block getInsts] {
  if {![regexp $flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  foreach scope $synchronizers {
    if {[string first $scope [$inst getName]] == 0} {
      dict set kept [$inst getName] $inst
    }
  }
}
foreach inst [dict values $kept] {
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} {
    foreach next [fed_flops $output 2] {
      dict set kept [$next getName] $next
    }
  }
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp $flop_pattern [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $kept $name]} {
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [format $scan_flop_format $size $vt]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

set report [open $out_dir/reports/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "synchronizer flops kept [dict size $kept]"
foreach name [lsort [dict keys $kept]] {
  puts $report "  $name"
}
close $report
puts "scan swap: $swapped flops, [dict size $kept] synchronizer flops kept"
