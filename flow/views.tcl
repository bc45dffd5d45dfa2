# Views of a hardened level for the level above: abstract LEF and netlist, or one corner's
# timing model and parasitics
source flow/common.tcl

set source_db $out_dir/$::env(STAGE_DB).odb
set view $::env(VIEW)
set before_tree [string match {[1-4]_*} $::env(STAGE_DB)]
file mkdir $out_dir/views

# Rectangles that cover a box less some holes, as horizontal bands
proc cover_less {box holes} {
  lassign $box x0 y0 x1 y1
  set ys [list $y0 $y1]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    lappend ys [expr {max($y0, min($y1, $hy0))}] [expr {max($y0, min($y1, $hy1))}]
  }
  set ys [lsort -integer -unique $ys]
  set rectangles {}
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set bottom [lindex $ys $i]
    set top [lindex $ys [expr {$i + 1}]]
    set cuts {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 <= $bottom && $hy1 >= $top} {
        lappend cuts [list [expr {max($x0, $hx0)}] [expr {min($x1, $hx1)}]]
      }
    }
    set x $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $x} {
        lappend rectangles [list $x $bottom $cx0 $top]
      }
      set x [expr {max($x, $cx1)}]
    }
    if {$x < $x1} {
      lappend rectangles [list $x $bottom $x1 $top]
    }
  }
  return $rectangles
}

if {$view eq "abstract"} {
  read_db $source_db
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lef_file $out_dir/views/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef_file.full
  write_verilog $out_dir/views/$level.v

  # Access to the pins
  # The bloated abstract covers each routing layer whole. A window round every signal pin is
  # cut from the pin layer, so that the router can drop a via onto the pin. It reaches 0.064 um
  # past the pin's ends, room for a via's enclosure, but only one spacing past its sides: a
  # window one track wide there let the router run the neighbouring track flush against the
  # obstruction, about one short a west pin (run D7, runs/top_route.rst).
  # Only the pin layer is cut. Windows on M5 at the north and south pins let the router land on
  # a pin from below, beside the slice's own V5 under it, which the abstract does not show (run
  # T4: 56 V5 spacing faults at those pins), so every pin now takes its landing from M7, whose
  # straps the top keeps off the pins' edges and on which the top holds its crossings by rule.
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set pin_tech_layer [$tech findLayer $pin_layer]
  set along [expr {round(0.064 * $dbu)}]
  set across [$pin_tech_layer getSpacing]
  if {[$pin_tech_layer getDirection] eq "HORIZONTAL"} {
    lassign [list $along $across] clear_x clear_y
  } else {
    lassign [list $across $along] clear_x clear_y
  }
  array set windows [list [$pin_tech_layer getName] {}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend windows([$pin_tech_layer getName]) [list [expr {[$box xMin] - $clear_x}] \
          [expr {[$box yMin] - $clear_y}] [expr {[$box xMax] + $clear_x}] [expr {[$box yMax] + $clear_y}]]
      }
    }
  }

  # The slice's own metal within a wide shape's spacing of its edges must be narrow, since the
  # obstruction states the layers' minimum width as its design-rule width (below).
  set wide_reach [expr {round(0.072 * $dbu)}]
  set wide_near_edge 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" ||
            [$layer getRoutingLevel] > [$pin_tech_layer getRoutingLevel]} {
          continue
        }
        if {min([$sbox getDX], [$sbox getDY]) <= [$layer getWidth]} {
          continue
        }
        if {[$sbox xMin] < [$die xMin] + $wide_reach || [$sbox yMin] < [$die yMin] + $wide_reach ||
            [$sbox xMax] > [$die xMax] - $wide_reach || [$sbox yMax] > [$die yMax] - $wide_reach} {
          puts "wide [$layer getName] shape of [$net getName] within 0.072 um of the edge: [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
          incr wide_near_edge
        }
      }
    }
  }
  if {$wide_near_edge > 0} {
    error "$wide_near_edge wide supply shapes lie within a wide shape's spacing of the slice's edges"
  }

  # Obstruction on every routing layer up to the pin layer: the whole outline less the windows.
  # The bloated abstract left a 1.08 um strip inside the east edge open on M1 to M4, and a top
  # crossing was routed up it on M2 to M5 (run F5). Each layer states its minimum width as the
  # obstruction's design-rule width: as one wide shape the router held every wire 0.072 um from
  # it, and every via landing on a west pin broke that rule (run D8, 6,174 markers). The slice's
  # own metal beside its pins is signal wire of minimum width, which the check above holds.
  set input [open $lef_file.full r]
  set lines [split [read $input] \n]
  close $input
  set output [open $lef_file w]
  set in_obs 0
  set skip 0
  set windowed 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [string trim $line] eq "END"} {
      set in_obs 0
      set skip 0
      for {set level 1} {$level <= [$pin_tech_layer getRoutingLevel]} {incr level} {
        set layer [$tech findRoutingLayer $level]
        set name [$layer getName]
        puts $output "    LAYER $name DESIGNRULEWIDTH [format %.3f [expr {double([$layer getWidth]) / $dbu}]] ;"
        set holes [expr {[info exists windows($name)] ? $windows($name) : {}}]
        foreach rectangle [cover_less [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $holes] {
          set values {}
          foreach value $rectangle {
            lappend values [format %.4f [expr {double($value) / $dbu}]]
          }
          puts $output "     RECT  [join $values { }] ;"
          incr windowed
        }
      }
    }
    if {$in_obs && [regexp {^\s*LAYER (\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
      set skip [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" &&
        [$layer getRoutingLevel] <= [$pin_tech_layer getRoutingLevel]}]
    }
    if {$in_obs && $skip} {
      continue
    }
    puts $output $line
  }
  close $output
  file delete $lef_file.full
  if {$windowed == 0} {
    error "the abstract has no obstruction section to write the routing layers into"
  }
  foreach layer [array names windows] {
    puts "pin windows on $layer: [llength $windows($layer)]"
  }
  exit
}

# One corner a session, from the SDC without its driving cell: with several corners loaded
# the fast view would get the slow clock-to-output, and a driver would be counted into
# every arc of the model.
set ::writing_views 1
set ::clock_tree_built [expr {!$before_tree}]
read_corners [list $view]
read_db $source_db
if {$before_tree} {
  read_sdc $sdc_file
  set_parasitics
  estimate_parasitics -placement
} else {
  extract_routed $out_dir/views/$level.$view.spef
  read_spef $out_dir/views/$level.$view.spef
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# Clock pin slew
# The top's H-tree taps drive the slice clock pin at these slews (run F5: 24.5 to 25.3 ps at
# SS, 17.5 to 18.3 at TT, 14.2 to 15.0 at FF). The model gets the slew in place of a driver,
# since at zero slew the slice's insertion came out 3 ps short at FF and 7.5 ps at SS.
array set clock_pin_slew {SS 25 TT 18 FF 14.5}
if {[info exists clock_pin_slew($view)]} {
  set_input_transition $clock_pin_slew($view) [get_ports clk]
}

# The SDC's output load is set after the parasitics were read, and write_timing_model then
# adds it to every clock-to-output arc on top of the load that the top presents (4 fF, 5.4 ps
# at FF and 11.5 ps at SS). Reading the parasitics again takes it out.
if {!$before_tree} {
  read_spef $out_dir/views/$level.$view.spef
}
set lib_file $out_dir/views/$level.$view.lib
write_timing_model -library_name ${level}_$view -cell_name $level $lib_file

# Derated checks
# write_timing_model writes nominal delays whatever the derates say, and the top's derates
# reach the model's delay arcs but not its setup and hold checks, so the slice's own OCV was
# missing from every input (run F5: hold 8 to 10 ps short at FF). Each check is rewritten
# from this session's derated paths, with the input at time zero and no uncertainty, since
# the top adds its own.
# An input whose SDC delay names a reference pin (the top's APB inputs, on apb_pclk) cannot
# take a new delay in OpenSTA; it keeps the model's own checks, and the log lists it.
set rewritten {}
set modelled {}
foreach port [all_inputs -no_clocks] {
  if {[catch {set_input_delay 0 -clock clk $port}]} {
    puts "input check kept as modelled: [get_full_name $port]"
    dict set modelled [get_full_name $port] 1
  } else {
    lappend rewritten $port
  }
}
set_clock_uncertainty 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]
# The model's checks are scalars. Where INPUT_DRIVER names the SDC's driving cell, the rewritten
# inputs are driven by it, so that each check is taken at the slew that the level above
# presents, and each check leaves out the cell's own delay (the input's arrival), which the
# level above counts on its side of the pin. Without it the checks are taken at an ideal slew
# (run HO4: the top's input setup 10.0 ps better than sign-off at SS).
set input_driver [expr {[info exists ::env(INPUT_DRIVER)] ? $::env(INPUT_DRIVER) : ""}]
if {$input_driver ne "" && [llength $rewritten] > 0} {
  set_driving_cell -lib_cell $input_driver -pin Y $rewritten
}
proc driver_delay {path} {
  if {$::input_driver eq ""} {
    return 0.0
  }
  return [get_property [lindex [get_property $path points] 0] arrival]
}
set derated {}
foreach port $rewritten {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set path [find_timing_paths -${edge}_from $port -path_delay min]
    if {[llength $path] == 1} {
      dict set derated $name hold_rising $edge [expr {-[get_property $path slack] + [driver_delay $path]}]
    }
    set path [find_timing_paths -${edge}_from $port -path_delay max]
    if {[llength $path] == 1} {
      dict set derated $name setup_rising $edge [expr {$period - [get_property $path slack] - [driver_delay $path]}]
    }
  }
}

set model [open $lib_file r]
set lines [split [read $model] \n]
close $model
set pin ""
set check ""
set edge ""
set checks 0
set rewritten 0
set unrewritten {}
set kept {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (\w+);} $line -> check]} {
  } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
  } elseif {$check in {setup_rising hold_rising} && ![dict exists $modelled $pin] &&
            [regexp {^(\s*values\(")[-0-9.]+("\);)$} $line -> head tail]} {
    incr checks
    if {[dict exists $derated $pin $check $edge]} {
      set line [format "%s%.5f%s" $head [dict get $derated $pin $check $edge] $tail]
      incr rewritten
    } else {
      dict set unrewritten $pin 1
    }
  }
  lappend kept $line
}
# A check with no derated figure (an input that no single path leaves in this mode: the top's
# scan_en and test_mode, F7's views) keeps the model's figure, and the log lists its input; a
# model with no check rewritten stops the stage.
foreach pin [dict keys $unrewritten] {
  puts "check kept as modelled, no derated path: $pin"
}
if {$rewritten == 0} {
  error "derated figures for $rewritten of the model's $checks check values"
}
set model [open $lib_file w]
puts -nonewline $model [join $kept \n]
close $model
puts "checks rewritten with derates: $rewritten of $checks; inputs whose checks stay as modelled: [dict size $modelled] with a reference pin, [dict size $unrewritten] with no derated path"

# Model for early paths
# write_timing_model gives each clock-to-output arc one table, from the late path, and the level
# above derates that table for its early paths too; where an output also has a shorter path, an
# early path through the model is then later than the layout's (run HO4: the top's output hold
# 10.8 ps better than sign-off at SS). Where MIN_VIEW is set, a second model,
# LEVEL.CORNER.min.lib for read_liberty -min, takes each output's clock-to-output tables less the
# difference between its late and early nominal arrivals (derates off), edge by edge.
if {[info exists ::env(MIN_VIEW)] && $::env(MIN_VIEW) ne ""} {
  unset_timing_derate
  set early_less {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      # A search frees the paths of the one before it, so each arrival is read at once
      set arrivals {}
      foreach delay {max min} {
        set path [find_timing_paths -${edge}_to $port -path_delay $delay]
        if {[llength $path] == 1} {
          lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
        }
      }
      if {[llength $arrivals] == 2} {
        dict set early_less $name $edge [expr {max(0.0, [lindex $arrivals 0] - [lindex $arrivals 1])}]
      }
    }
  }
  set model [open $lib_file r]
  set lines [split [read $model] \n]
  close $model
  set kept {}
  set pin ""
  set check ""
  set table ""
  set shifted 0
  set widest 0.0
  foreach line $lines {
    if {[regexp {^\s*library\s*\((\S+)\)} $line -> name]} {
      set line [string map [list $name ${name}_min] $line]
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
      set table ""
    } elseif {[regexp {timing_type : (\w+);} $line -> check]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$check eq "rising_edge" && $table in {cell_rise cell_fall} &&
              [dict exists $early_less $pin [string range $table 5 end]] &&
              [regexp {^(\s*(?:values\()?")([-0-9., ]+)("(?:, \\|\);))$} $line -> head numbers tail]} {
      set less [dict get $early_less $pin [string range $table 5 end]]
      set values {}
      foreach value [split $numbers ,] {
        lappend values [format %.5f [expr {[string trim $value] - $less}]]
      }
      set line "$head[join $values {, }]$tail"
      incr shifted
      set widest [expr {max($widest, $less)}]
    }
    lappend kept $line
  }
  if {$shifted == 0} {
    error "no clock-to-output table of the model was shifted for early paths"
  }
  set min_file [file rootname $lib_file].min.lib
  set model [open $min_file w]
  puts -nonewline $model [join $kept \n]
  close $model
  puts "early-path model [file tail $min_file]: $shifted table rows shifted, outputs [dict size $early_less], largest shift [format %.1f $widest] ps"
}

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
