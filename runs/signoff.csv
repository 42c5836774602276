name,figure,value
scd,bench_block_cycles,512
scd,bench_latency_cycles,2856
scd,bench_mode_change_latency_cycles,2948
scd,bench_slices,3
scd,block_cycles_bound,660
scd,cell_area_um2,20639.9
scd,core_area_um2,76002.6
scd,die_area_um2,78550
scd,die_aspect,1.98913
scd,excepted_endpoints,4098
scd,exceptions,18
scd,hold_slack_ns,0.001195
scd,latency_cycles_bound,3740
scd,max_delays_ns,1
scd,period_ns,1
scd,power_mw,182.126
scd,setup_slack_ns,0.007353
scd,synth_cells,137293
scd,timed_endpoints,79274
scd,wire_length_um,1.55922e+06
scd_eco,bench_block_cycles,512
scd_eco,bench_latency_cycles,2856
scd_eco,bench_mode_change_latency_cycles,2948
scd_eco,bench_slices,3
scd_eco,block_cycles_bound,660
scd_eco,cell_area_um2,20640.6
scd_eco,core_area_um2,76002.6
scd_eco,die_area_um2,78550
scd_eco,die_aspect,1.98913
scd_eco,excepted_endpoints,4098
scd_eco,exceptions,18
scd_eco,hold_slack_ns,0.000424
scd_eco,latency_cycles_bound,3740
scd_eco,max_delays_ns,1
scd_eco,period_ns,1
scd_eco,power_mw,182.127
scd_eco,setup_slack_ns,0.007341
scd_eco,synth_cells,137194
scd_eco,timed_endpoints,79274
scd_eco,wire_length_um,1.55926e+06
