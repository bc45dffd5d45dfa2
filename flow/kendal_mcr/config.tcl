# kendal_mcr settings

# Synthesis
set synth_blackboxes {mcr_slice}

# Hardened slices: views, layout, netlist and parasitics
# SLICE_BUILD reads them from another copy of the slice's build folder.
set hard_macros {mcr_slice}
set slice_build [expr {[info exists ::env(SLICE_BUILD)] ? $::env(SLICE_BUILD) : "build/mcr_slice"}]
set slice_views $slice_build/views
set extra_lefs [list $slice_views/mcr_slice.lef]
foreach corner {SS TT FF} {
  set extra_liberty($corner) [list $slice_views/mcr_slice.$corner.lib]
}
set extra_gds [list $slice_build/final.gds]

# Floorplan (um)
# The west margin takes the slice 0 and 4 spine pins and the top's west ports side by side.
set west_margin 12.0
set east_margin 2.0
set slice_channel 11.0
set south_strip 5.0
# The first routed tops, on a 26 um spine, left 24,871 violations after the first pass of detailed
# routing, most of them in the spine, and at the kit's global-route adjustment the spine overflowed.
set spine 34.0
set north_strip 5.0
set macro_halo 1.08
set top_routing_layer M7

# Power grid
# Bumps are 16 um pads in columns 25 um apart from x = 17.5 um, alternately VDD and VSS, in
# rows 50 um apart (flow/kendal_mcr/bumps.py writes them as sign-off's power sources). Each
# column has four M9 straps of its rail under its pads.
set bump_first_column 17.5
set bump_column_pitch 25.0
set bump_first_row 25.0
set bump_row_pitch 50.0
set bump_size 16.0
set m9_offsets {-6.0 -2.0 2.0 6.0}
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0}
set strap_m8 {-width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0}
set strap_m9_width 1.6

# Placement
# Over the slices only M7 is free, so the router's estimate counts nearly every tile there
# as overflow. The top is placed for timing alone.
set place_routability 0
# At the common 0.62 the timing-driven placer packed the spine's logic into solid clusters in
# its western third and left the east nearly empty; detailed routing of those clusters had
# 17,984 violations at 60% of its first pass and was still rising. The spine and strips have
# about 22,000 um2 for about 4,000 um2 of cells, so the target density is lowered to spread them.
set place_density 0.40

# Scan: the top's own chains, one a clock
set scan_chains {clk {32} apb_pclk {33}}
set scan_group_by_clock 1
# Each slice chain gets a flop of the top at both of its west-edge ports, because the slices'
# own scan pins use the whole 40% budget and the far column lies 500 um from the edge.
set scan_retimed_blocks {mcr_slice}
