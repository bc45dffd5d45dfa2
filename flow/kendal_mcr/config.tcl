# kendal_mcr settings

# Synthesis
set synth_blackboxes {mcr_slice}

# Hardened slices and their views
set hard_macros {mcr_slice}
set slice_views build/mcr_slice/views
set extra_lefs [list $slice_views/mcr_slice.lef]
foreach corner {SS TT FF} {
  set extra_liberty($corner) [list $slice_views/mcr_slice.$corner.lib]
}

# Floorplan (um)
set west_margin 7.0
set east_margin 2.0
set slice_channel 10.0
set south_strip 5.0
set spine 26.0
set north_strip 5.0
set macro_halo 1.08
set top_routing_layer M7

# Power grid
# The bumps stand in columns 25 um apart from x = 17.5 um, alternately VDD and VSS, as the
# sign-off configuration's power sources give them; each column has its M9 strap.
set bump_first_column 17.5
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0}
set strap_m8 {-width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0}
set strap_m9 {-width 1.6 -spacing 23.4 -pitch 50.0}

# Placement
# Over the slices only M7 is free, so the router's estimate counts nearly every tile there
# as overflow. The top is placed for timing alone.
set place_routability 0

# Scan: the top's own chains, one a clock
set scan_chains {clk {32} apb_pclk {33}}
