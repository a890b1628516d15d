name,figure,value
sangli_mma,bench_cycles,3667
sangli_mma,bench_tile_cycles,264
sangli_mma,cell_area_um2,8929.26
sangli_mma,core_area_um2,27754.3
sangli_mma,die_area_um2,28494
sangli_mma,excepted_endpoints,58
sangli_mma,exceptions,12
sangli_mma,hold_slack_ns,0.010301
sangli_mma,max_delays_ns,1.25
sangli_mma,period_ns,1.25
sangli_mma,power_mw,31.5702
sangli_mma,setup_slack_ns,0.143334
sangli_mma,synth_cells,41433
sangli_mma,timed_endpoints,59108
sangli_mma,wire_length_um,340928
sangli_mma-937,bench_cycles,3667
sangli_mma-937,bench_tile_cycles,264
sangli_mma-937,cell_area_um2,9031.17
sangli_mma-937,core_area_um2,27754.3
sangli_mma-937,die_area_um2,28494
sangli_mma-937,excepted_endpoints,58
sangli_mma-937,exceptions,12
sangli_mma-937,hold_slack_ns,0.010262
sangli_mma-937,max_delays_ns,2.3166
sangli_mma-937,period_ns,1.0666
sangli_mma-937,power_mw,33.8514
sangli_mma-937,setup_slack_ns,0.045375
sangli_mma-937,synth_cells,41812
sangli_mma-937,timed_endpoints,59108
sangli_mma-937,wire_length_um,342180
sangli_mma-937-compact,bench_cycles,3667
sangli_mma-937-compact,bench_tile_cycles,264
sangli_mma-937-compact,cell_area_um2,8979.27
sangli_mma-937-compact,core_area_um2,18000.8
sangli_mma-937-compact,die_area_um2,18597.5
sangli_mma-937-compact,excepted_endpoints,58
sangli_mma-937-compact,exceptions,12
sangli_mma-937-compact,hold_slack_ns,0.010031
sangli_mma-937-compact,max_delays_ns,2.3166
sangli_mma-937-compact,period_ns,1.0666
sangli_mma-937-compact,power_mw,33.4861
sangli_mma-937-compact,setup_slack_ns,0.026029
sangli_mma-937-compact,synth_cells,41812
sangli_mma-937-compact,timed_endpoints,59108
sangli_mma-937-compact,wire_length_um,322993
sangli_mma-compact,bench_cycles,3667
sangli_mma-compact,bench_tile_cycles,264
sangli_mma-compact,cell_area_um2,9007.54
sangli_mma-compact,core_area_um2,18000.8
sangli_mma-compact,die_area_um2,18597.5
sangli_mma-compact,excepted_endpoints,58
sangli_mma-compact,exceptions,12
sangli_mma-compact,hold_slack_ns,0.010543
sangli_mma-compact,max_delays_ns,1.25
sangli_mma-compact,period_ns,1.25
sangli_mma-compact,power_mw,31.4315
sangli_mma-compact,setup_slack_ns,0.118751
sangli_mma-compact,synth_cells,41433
sangli_mma-compact,timed_endpoints,59108
sangli_mma-compact,wire_length_um,336508
