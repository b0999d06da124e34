name,figure,value
vwc,bench_cycles,85546
vwc,bench_mem_occupancy_pct,52.13
vwc,bench_resolver_pixels_per_cycle,8
vwc,bench_tile_underruns,0
vwc,cell_area_um2,2.41706e+06
vwc,core_area_um2,6.27727e+06
vwc,die_area_um2,6.50079e+06
vwc,excepted_endpoints,71971
vwc,exceptions,15
vwc,hold_slack_ns,0.060704
vwc,max_delays_ns,13
vwc,multicycles,3
vwc,period_ns,7.5
vwc,power_mw,142.845
vwc,setup_slack_ns,1.15035
vwc,synth_cells,99009
vwc,timed_endpoints,142505
vwc,wire_length_um,7.7761e+06
