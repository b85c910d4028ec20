name,figure,value
awb_stats,bench_pixel_rate,1.9624
awb_stats,cell_area_um2,1345.35
awb_stats,core_area_um2,6479.35
awb_stats,die_area_um2,6688.02
awb_stats,excepted_endpoints,0
awb_stats,exceptions,6
awb_stats,hold_slack_ns,0.010355
awb_stats,period_ns,0.8888
awb_stats,power_mw,14.9531
awb_stats,setup_slack_ns,0.004459
awb_stats,synth_cells,10300
awb_stats,timed_endpoints,10494
awb_stats,wire_length_um,75829.8
awb_top,bench_cycles,70400
awb_top,bench_search_end_ns,57294
awb_top,bench_search_start_ns,13679
awb_top,bench_vblank_cycles,184645
awb_top,bench_zone_cycles,12243
awb_top,cell_area_um2,6381.64
awb_top,core_area_um2,74742.7
awb_top,die_area_um2,75961.7
awb_top,excepted_endpoints,10081
awb_top,exceptions,14
awb_top,hold_slack_ns,0.003634
awb_top,max_delays_ns,8.8888
awb_top,period_ns,0.8888
awb_top,power_mw,85.9763
awb_top,setup_slack_ns,-0.071734
awb_top,synth_cells,33703
awb_top,timed_endpoints,24149
awb_top,wire_length_um,704220
