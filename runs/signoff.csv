name,figure,value
vtc_slice,bench_hit_footprints_per_cycle,4
vtc_slice,bench_hit_latency_cycles,4
vtc_slice,bench_parked_fraction,0
vtc_slice,bench_refill_blocks_per_cycle,0.998
vtc_slice,bench_refill_end_ns,2897.1
vtc_slice,bench_refill_start_ns,1077.1
vtc_slice,bench_uneven_blocks_per_cycle,0.9813
vtc_slice,bench_uneven_end_ns,2897.1
vtc_slice,bench_uneven_fixed_blocks_per_cycle,0.9941
vtc_slice,bench_uneven_lowest_blocks_per_cycle,0.938
vtc_slice,bench_uneven_parked_blocks_per_cycle,0.939
vtc_slice,bench_uneven_start_ns,1077.1
vtc_slice,cell_area_um2,7058.16
vtc_slice,core_area_um2,17202.7
vtc_slice,die_area_um2,17785.7
vtc_slice,excepted_endpoints,0
vtc_slice,exceptions,2
vtc_slice,hold_slack_ns,0.00393
vtc_slice,period_ns,0.909
vtc_slice,power_mw,32.1296
vtc_slice,setup_slack_ns,0.00196
vtc_slice,synth_cells,42220
vtc_slice,timed_endpoints,33114
vtc_slice,wire_length_um,328722
vtc_top,bench_hit_footprints_per_cycle,4
vtc_top,bench_hit_latency_cycles,4
vtc_top,bench_parked_fraction,0
vtc_top,bench_refill_blocks_per_cycle,0.998
vtc_top,bench_refill_end_ns,2897.1
vtc_top,bench_refill_start_ns,1077.1
vtc_top,bench_uneven_blocks_per_cycle,0.9813
vtc_top,bench_uneven_end_ns,2897.1
vtc_top,bench_uneven_fixed_blocks_per_cycle,0.9941
vtc_top,bench_uneven_lowest_blocks_per_cycle,0.938
vtc_top,bench_uneven_parked_blocks_per_cycle,0.939
vtc_top,bench_uneven_start_ns,1077.1
vtc_top,cell_area_um2,9476.68
vtc_top,core_area_um2,113812
vtc_top,die_area_um2,117066
vtc_top,excepted_endpoints,2506
vtc_top,exceptions,11
vtc_top,hold_slack_ns,-0.01459
vtc_top,max_delays_ns,1.409
vtc_top,period_ns,0.909
vtc_top,power_mw,166.515
vtc_top,setup_slack_ns,-0.063032
vtc_top,synth_cells,42221
vtc_top,timed_endpoints,67758
vtc_top,wire_length_um,928168
