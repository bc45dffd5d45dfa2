# kendal_mcr power grid
# M1 and M2 rails and M5 and M6 straps serve the top's rows; M7 straps cross everything and land
# on the slices' M6 supply pins; the M8 and M9 mesh above takes the bumps. Each bump column has
# four M9 straps of its rail under its pads, so that a pad feeds every strap it covers.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and mesh
# Stripe offsets count from the core edge to the first strap's centre.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_stripe -grid core -layer M7 {*}$strap_m7
add_pdn_stripe -grid core -layer M8 {*}$strap_m8
set rail_pitch [expr {2 * $bump_column_pitch}]
foreach net {VDD VSS} first [list $bump_first_column [expr {$bump_first_column + $bump_column_pitch}]] {
  foreach offset $m9_offsets {
    add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_m9_width -pitch $rail_pitch \
      -offset [expr {$first + $offset - $core_margin_um}]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the deck's cut spacing, hence the pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: the M7 straps join their M6 pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $hard_macros -halo [lrepeat 4 0]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# M7 straps kept off the slices' north and south pins
# The slices' north and south pins take their landings from M7 directly above them. Where a
# strap crossed a pin, the router shorted its landing to the strap or bent M7 beside it (run T4:
# 23 M7 shorts to VDD and VSS, 18 bends, 30 M7 spacing faults, all at those edges), so each strap
# is cut across a band at each such edge: from the halo's outer edge to 1 um inside the slice.
# The pieces keep their M8 vias on either side of the band.
set ::slice_pin_band_inside 1.0
if {[info commands pdngen_stock] eq ""} {
  rename pdngen pdngen_stock
  proc pdngen {args} {
    global macro_halo
    pdngen_stock {*}$args
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inside [expr {round($::slice_pin_band_inside * $dbu)}]
    set outside [expr {round($macro_halo * $dbu)}]
    set bands {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        foreach band [list [list [expr {[$box yMin] - $outside}] [expr {[$box yMin] + $inside}]] \
                           [list [expr {[$box yMax] - $inside}] [expr {[$box yMax] + $outside}]]] {
          lappend bands [list [$box xMin] [lindex $band 0] [$box xMax] [lindex $band 1]]
        }
      }
    }
    set cut 0
    set removed 0
    set again 1
    while {$again} {
    set again 0
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
          set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          foreach band $bands {
            lassign $band bx0 by0 bx1 by1
            if {[$sbox xMax] <= $bx0 || [$sbox xMin] >= $bx1 || [$sbox yMax] <= $by0 || [$sbox yMin] >= $by1} {
              continue
            }
            if {[$sbox isVia]} {
              set via [$sbox getTechVia]
              if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
              }
              if {"M7" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
                odb::dbSBox_destroy $sbox
                incr removed
              }
              break
            }
            set layer [$sbox getTechLayer]
            if {[$layer getName] ne "M7"} {
              break
            }
            lassign $box x0 y0 x1 y1
            if {$y0 < $by0} {
              odb::dbSBox_create $swire $layer $x0 $y0 $x1 $by0 STRIPE
            }
            if {$y1 > $by1} {
              odb::dbSBox_create $swire $layer $x0 $by1 $x1 $y1 STRIPE
            }
            odb::dbSBox_destroy $sbox
            incr cut
            set again 1
            break
          }
        }
      }
    }
    }
    puts "M7 straps cut at the slices' north and south pins: $cut cuts, $removed vias removed"
  }
}
