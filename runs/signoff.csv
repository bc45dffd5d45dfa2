name,figure,value
mcr_slice,bench_blocks_per_cycle,1
mcr_slice,bench_latency_cycles,6
mcr_slice,bench_lookups_per_cycle,1
mcr_slice,cell_area_um2,3966.2
mcr_slice,core_area_um2,16327.7
mcr_slice,die_area_um2,16891.1
mcr_slice,excepted_endpoints,0
mcr_slice,exceptions,4
mcr_slice,hold_slack_ns,0.002438
mcr_slice,latency_spread_cycles,0
mcr_slice,period_ns,0.943
mcr_slice,power_mw,47.3127
mcr_slice,setup_slack_ns,0.000578
mcr_slice,synth_cells,24861
mcr_slice,timed_endpoints,17534
mcr_slice,wire_length_um,279983
