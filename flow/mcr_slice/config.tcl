# mcr_slice settings

# Synthesis
set synth_blackboxes {}

# Floorplan
# The outline follows from the synthesized area: cells after the scan swap, taps and
# an allowance for repair, plus the seven macros, fill 53% of the core at 1.3:1.
set target_utilization 0.53
set outline_aspect 1.3
set repair_allowance 1.04
set top_routing_layer M6

# Macro arrangement (um)
set south_band 8.0
set north_band 6.0
set west_band 16.0
set compare_channel 12.0
set star_channel 10.0
set walker_channel 14.0
set back_gap 1.0
set walker_center_fraction 0.56
set macro_halo 2.0

# Power grid
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# Scan: the slice's four chains, all on clk
set scan_chains {clk {0 1 2 3}}
