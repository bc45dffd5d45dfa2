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
