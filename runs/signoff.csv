name,figure,value
kendal_mcr,bench_blocks_per_cycle,1
kendal_mcr,bench_latency_cycles,6
kendal_mcr,bench_lookups_per_cycle,1
kendal_mcr,cell_area_um2,4946.91
kendal_mcr,core_area_um2,172190
kendal_mcr,die_area_um2,174155
kendal_mcr,excepted_endpoints,6454
kendal_mcr,exceptions,16
kendal_mcr,hold_slack_ns,0.003044
kendal_mcr,latency_spread_cycles,0
kendal_mcr,max_delays_ns,10.943
kendal_mcr,period_ns,0.943
kendal_mcr,power_mw,387.887
kendal_mcr,setup_slack_ns,0.002905
kendal_mcr,synth_cells,25459
kendal_mcr,timed_endpoints,27924
kendal_mcr,wire_length_um,783057
mcr_slice,bench_blocks_per_cycle,1
mcr_slice,bench_latency_cycles,6
mcr_slice,bench_lookups_per_cycle,1
mcr_slice,cell_area_um2,3959.75
mcr_slice,core_area_um2,16327.7
mcr_slice,die_area_um2,16891.1
mcr_slice,excepted_endpoints,0
mcr_slice,exceptions,4
mcr_slice,hold_slack_ns,0.003621
mcr_slice,latency_spread_cycles,0
mcr_slice,period_ns,0.943
mcr_slice,power_mw,47.3087
mcr_slice,setup_slack_ns,0.008493
mcr_slice,synth_cells,24861
mcr_slice,timed_endpoints,17534
mcr_slice,wire_length_um,279582
