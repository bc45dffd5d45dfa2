# Abstract and netlist of the top for chip integration
source flow/common.tcl

read_db $out_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out_dir/views

# Every occupied layer is covered whole, and no window is cut round the pins as for the slice,
# because the top's pins lie on its edges (M7 north and south, M4 west) and are reached from
# outside the outline.
set lef_file $out_dir/views/$level.lef
write_abstract_lef -bloat_occupied_layers $lef_file.full
write_verilog $out_dir/views/$level.v

# Obstructions to the outline
# The bloated abstract ends each obstruction at the extent of the top's own shapes, which stops
# short of the east edge (1.07 um on F5), so every obstruction is widened to the outline to
# keep chip wiring out of the block.
set die [$block getDieArea]
set outline {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend outline [format %.4f [expr {double($value) / $dbu}]]
}
set input [open $lef_file.full r]
set lines [split [read $input] \n]
close $input
set output [open $lef_file w]
set in_obs 0
set widened 0
foreach line $lines {
  set word [string trim $line]
  if {$word eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $word eq "END"} {
    set in_obs 0
  }
  if {$in_obs && [string match "LAYER *" $word]} {
    set written 0
  }
  if {$in_obs && [regexp {^(\s*)RECT } $line -> indent]} {
    if {!$written} {
      puts $output "${indent}RECT  [join $outline { }] ;"
      set written 1
      incr widened
    }
    continue
  }
  puts $output $line
}
close $output
file delete $lef_file.full
if {$widened == 0} {
  error "the abstract has no obstruction to widen"
}
puts "obstructions widened to the outline: $widened layers"

# Read the abstract back
read_lef $lef_file
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "$lef_file holds no macro $level"
}
set missing {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL" || [llength [$mterm getMPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] signal pins missing from $lef_file, first [lindex $missing 0]"
}
puts "abstract $level: [expr {double([$master getWidth]) / $dbu}] x [expr {double([$master getHeight]) / $dbu}] um,\
  [llength [$master getMTerms]] pins, all $signal_pins signal ports among them"
