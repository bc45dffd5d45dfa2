# Outline shapes of a placed level for its picture: cells by unit, macros, straps and pins

proc write_shapes {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  set die [$block getDieArea]
  puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
      set kind tap
    } elseif {[regexp {^((?:u|g)_[a-z0-9_]+(?:\\?\[[0-9]+\\?\])?)\.} [$inst getName] -> unit]} {
      set kind [string map {\\ {}} $unit]
    } else {
      set kind other
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer in {M5 M6 M7 M8 M9}} {
          puts $out "strap [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set grow 300
        puts $out "pin [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]"
      }
    }
  }
  close $out
}
