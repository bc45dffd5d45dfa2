# Detailed routing stopped by a pin without an access point (DRT-1231)
#
# On a routed database the router can stop on a pin that no change touched (runs E7 and E9 at
# the top: g_slice\[3\].u_counters.access_index\[2\]_reg/SE, g_slice\[4\].u_counters.count\[51\]_reg/SI).
# The stage then names the pin's cell in its retry file and fails; the Makefile runs it again
# in a fresh process (retry_stage), which clears the wires of every net on the cells named
# there before it routes. Routing again in the same session is not sound: run E8's stopped
# router kept its markers counted (882 at 10% of the first pass against E7's 441).

# Clears the wires of the nets of every cell named in the retry file; returns their count
proc clear_retry_cells {retry_file} {
  if {![file exists $retry_file]} {
    return 0
  }
  set block [ord::get_db_block]
  set f [open $retry_file r]
  set cells [split [string trim [read $f]] \n]
  close $f
  set count 0
  foreach inst_name $cells {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$retry_file names $inst_name, which is not in the database"
    }
    set cleared {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend cleared [$net getName]
      }
    }
    puts "wires of [llength $cleared] nets of $inst_name cleared before routing: $cleared"
    incr count [llength $cleared]
  }
  return $count
}

# Runs a routing command; on DRT-1231 names the pin's cell in the retry file and fails
proc route_or_note_access {retry_file command} {
  set route_log ""
  if {![catch {tee -variable route_log $command} message]} {
    return $route_log
  }
  if {![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error "detailed routing failed: $message"
  }
  set block [ord::get_db_block]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "detailed routing stopped on $pin_name, whose cell $inst_name is not in the database"
  }
  # A cell named before, whose nets were cleared, stops the attempts
  if {[file exists $retry_file]} {
    set f [open $retry_file r]
    set named [split [string trim [read $f]] \n]
    close $f
    if {[$inst getName] in $named} {
      error "detailed routing stopped again on $pin_name without an access point, after its\
        cell's nets were cleared"
    }
  }
  set f [open $retry_file a]
  puts $f [$inst getName]
  close $f
  error "detailed routing stopped on $pin_name without an access point; [$inst getName] is\
    named in $retry_file for the next attempt"
}
