# Scan chains by location
# The scan flops of each clock domain are cut by height into that domain's chains of equal
# length. Each chain then runs east and back west through an even number of bands of its
# strip, so that both of its ends lie at the west edge with the scan pins: scan_in to the
# first SI, the last QN to scan_out. The chains invert, since SDFH has only QN.

set block [ord::get_db_block]
set band_um 10.0
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return [list $bterm $net]
}

# Loads of a net, through buffers that placement may have put on it
proc buffered_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[buffered_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# Entry stages of hardened blocks' chains
# The RTL puts a flop between each scan_in port and the block's scan_in pin. It joins no chain of
# this level: its SI takes the port as D does, so it shifts the same in either mode.
set entry_stages {}
if {[info exists scan_retimed_blocks]} {
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach {kind load} [concat {*}[buffered_loads [$bterm getNet]]] {
      if {$kind eq "pin" && [string match SDFH* [[[$load getInst] getMaster] getName]] \
        && [[$load getMTerm] getName] eq "D"} {
        dict set entry_stages $chain [$load getInst]
      }
    }
  }
}
set entry_names [lmap inst [dict values $entry_stages] {$inst getName}]

# Scan flops by domain
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $entry_names [$inst getName]] >= 0} {
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_chains $domain]} {
    error "scan flop [$inst getName] is clocked from '$domain', which has no chain"
  }
  lassign [$inst getLocation] x y
  lappend flops($domain) [list $x $y $inst]
  set flop_clock([$inst getName]) [[[$inst findITerm CLK] getNet] getName]
}

set report [open $out_dir/reports/scan_chains.txt w]
set order [open $out_dir/scan_chains.txt w]
dict for {domain chains} $scan_chains {
  if {![info exists flops($domain)]} {
    error "no scan flops on $domain"
  }
  set by_height [lsort -integer -index 1 $flops($domain)]
  set total [llength $by_height]
  set count [llength $chains]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set chain [lindex $chains $k]
    set end [expr {($k + 1) * $total / $count}]
    set strip [lrange $by_height $start [expr {$end - 1}]]
    set start $end

    # Out east and back west through the strip's bands
    set low [lindex $strip 0 1]
    set high [lindex $strip end 1]
    set bands [expr {2 * max(1, round(($high - $low) / (2.0 * $band_um * $dbu)))}]
    set height [expr {max(1.0, double($high - $low + 1) / $bands)}]
    set ordered {}
    foreach flop $strip {
      lassign $flop x y inst
      set band [expr {min($bands - 1, int(($y - $low) / $height))}]
      lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set members [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

    # A level that sets scan_group_by_clock keeps the flops of each clock net (each clock gate's
    # and the ungated one) together, so that scan hops between subtrees of the clock tree, whose
    # skew costs hold buffers, come only at the groups' ends. The groups run east along the
    # strip's lower half and back west along its upper half.
    if {[info exists scan_group_by_clock] && $scan_group_by_clock} {
      set groups {}
      foreach member $members {
        dict lappend groups $flop_clock([[lindex $member 2] getName]) $member
      }
      set middle [expr {($low + $high) / 2.0}]
      set ranked {}
      dict for {net group} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $group {
          lassign [[lindex $member 2] getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set mean_x [expr {$sum_x / [llength $group]}]
        set upper [expr {$sum_y / [llength $group] > $middle}]
        lappend ranked [list $upper [expr {$upper ? -$mean_x : $mean_x}] $group]
      }
      set members {}
      foreach entry [lsort -integer -index 0 [lsort -real -index 1 $ranked]] {
        lappend members {*}[lindex $entry 2]
      }
    }

    lassign [port_net "scan_in\[$chain\]"] scan_in input_net
    set previous $input_net
    puts $order "chain $chain scan_in\[$chain\]"
    foreach member $members {
      set inst [lindex $member 2]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_qn]
        $output connect $previous
      }
      puts $order "  [string map {\\ {}} [$inst getName]]"
    }

    # scan_out was tied low in the netlist; its tie cell goes.
    lassign [port_net "scan_out\[$chain\]"] scan_out tied_net
    foreach iterm [$tied_net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie cell"
      }
    }
    $scan_out disconnect
    foreach iterm [$tied_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tied_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied_net getITerms]] == 0 && [llength [$tied_net getBTerms]] == 0} {
      odb::dbNet_destroy $tied_net
    }
    $scan_out connect $previous
    puts $order "chain $chain scan_out\[$chain\]"
    puts $report [format "chain %2d  %-8s %5d flops" $chain $domain [llength $members]]
  }
}

# Chains through hardened blocks
# A level that lists blocks in scan_retimed_blocks passes each of their chains through a scan
# flop of its own at both scan ports, so that a block's chain never meets the port budget across
# the die. The entry flop is the RTL's, moved to its port; the exit flop is added here. Both keep
# the block's clock and take the chain on D as well as SI, so they shift the same in either mode.
if {[info exists scan_retimed_blocks]} {
  set enable_net [[$block findBTerm scan_en] getNet]
  set stage_x [expr {[[$block getCoreArea] xMin] + 2 * $dbu}]

  # Flop beside its port
  proc place_at_port {inst port x} {
    set box [[lindex [$port getBPins] 0] getBBox]
    $inst setLocation $x [expr {([$box yMin] + [$box yMax] - [[$inst getMaster] getHeight]) / 2}]
    $inst setPlacementStatus PLACED
  }

  # Block pin that a net reaches through buffers and inverters
  proc block_pin {net blocks} {
    for {set depth 0} {$depth < 16} {incr depth} {
      set next ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[lsearch -exact $blocks $master] >= 0} {
          return $iterm
        }
        if {[regexp {^(BUF|HB|INV)} $master]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$next eq ""} {
        return ""
      }
      set net $next
    }
    return ""
  }

  set retimed 0
  dict for {chain stage} $entry_stages {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set entry [block_pin [[$stage findITerm QN] getNet] $scan_retimed_blocks]
    if {$entry eq ""} {
      error "scan entry flop [$stage getName] of scan_in\[$chain\] reaches no hardened block"
    }
    set inst [$entry getInst]
    if {![regexp {^scan_in(\[[0-9]+\])$} [[$entry getMTerm] getName] -> bit]} {
      error "scan_in\[$chain\] enters [$inst getName] at [[$entry getMTerm] getName]"
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set exit [$inst findITerm scan_out$bit]
    if {[buffered_loads [$exit getNet]] ne [list [list port $out_port]]} {
      error "[$inst getName] scan_out$bit does not drive scan_out\[$chain\] alone"
    }
    set domain [clock_source [$inst findITerm clk]]
    set clock_net [[$block findBTerm $domain] getNet]

    # Entry flop: the port on SI as on D, beside the port
    # Timing-driven global placement buffered its input toward where it first stood, up to 450 um
    # east of the port (-92 ps on the port path after the tree). Those buffers go, and repair
    # buffers the net again from the port.
    set port_net [$bterm getNet]
    set net [[$stage findITerm D] getNet]
    set buffers {}
    while {$net ne $port_net} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        error "scan entry flop [$stage getName] is not fed from scan_in\[$chain\] through buffers"
      }
      lappend buffers $driver
      set net [[$driver findITerm A] getNet]
    }
    foreach pin {D SI} {
      [$stage findITerm $pin] disconnect
      [$stage findITerm $pin] connect $port_net
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    [$stage findITerm SE] connect $enable_net
    place_at_port $stage $bterm $stage_x

    # Exit flop between the net that reached the port and the port, which keeps its net
    set port_net [$out_port getNet]
    set exit_net [odb::dbNet_create $block scan_out_stage_${chain}_d]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $exit_net
      }
    }
    set master [[ord::get_db] findMaster [format $::scan_flop_format 1 L]]
    set exit_stage [odb::dbInst_create $block $master scan_out_stage_$chain]
    foreach pin {D SI} {
      [$exit_stage findITerm $pin] connect $exit_net
    }
    [$exit_stage findITerm CLK] connect $clock_net
    [$exit_stage findITerm SE] connect $enable_net
    [$exit_stage findITerm QN] connect $port_net
    place_at_port $exit_stage $out_port $stage_x

    set name [string map {\\ {}} [$inst getName]]
    puts $order "chain $chain scan_in\[$chain\]"
    puts $order "  [string map {\\ {}} [$stage getName]]"
    puts $order "  $name scan_in$bit scan_out$bit"
    puts $order "  scan_out_stage_$chain"
    puts $order "chain $chain scan_out\[$chain\]"
    puts $report [format "chain %2d  %-8s %5d flops through %s chain %s" $chain $domain 2 $name [string trim $bit {[]}]]
    incr retimed
  }
  puts "scan chains through hardened blocks, with a flop at each port: $retimed"
}
close $order
close $report
