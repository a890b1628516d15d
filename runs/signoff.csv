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
sangli_mma-937,cell_area_um2,9030.56
sangli_mma-937,core_area_um2,27754.3
sangli_mma-937,die_area_um2,28494
sangli_mma-937,excepted_endpoints,58
sangli_mma-937,exceptions,12
sangli_mma-937,hold_slack_ns,0.010265
sangli_mma-937,max_delays_ns,2.3166
sangli_mma-937,period_ns,1.0666
sangli_mma-937,power_mw,33.85
sangli_mma-937,setup_slack_ns,0.04493
sangli_mma-937,synth_cells,41812
sangli_mma-937,timed_endpoints,59108
sangli_mma-937,wire_length_um,342172
sangli_mma-937-compact,bench_cycles,3667
sangli_mma-937-compact,bench_tile_cycles,264
sangli_mma-937-compact,cell_area_um2,9009.3
sangli_mma-937-compact,core_area_um2,18000.8
sangli_mma-937-compact,die_area_um2,18597.5
sangli_mma-937-compact,excepted_endpoints,58
sangli_mma-937-compact,exceptions,12
sangli_mma-937-compact,hold_slack_ns,0.010301
sangli_mma-937-compact,max_delays_ns,2.3166
sangli_mma-937-compact,period_ns,1.0666
sangli_mma-937-compact,power_mw,33.5098
sangli_mma-937-compact,setup_slack_ns,0.047851
sangli_mma-937-compact,synth_cells,41812
sangli_mma-937-compact,timed_endpoints,59108
sangli_mma-937-compact,wire_length_um,322936
sangli_mma-compact,bench_cycles,3667
sangli_mma-compact,bench_tile_cycles,264
sangli_mma-compact,cell_area_um2,8994.23
sangli_mma-compact,core_area_um2,18000.8
sangli_mma-compact,die_area_um2,18597.5
sangli_mma-compact,excepted_endpoints,58
sangli_mma-compact,exceptions,12
sangli_mma-compact,hold_slack_ns,0.009636
sangli_mma-compact,max_delays_ns,1.25
sangli_mma-compact,period_ns,1.25
sangli_mma-compact,power_mw,31.5458
sangli_mma-compact,setup_slack_ns,0.081828
sangli_mma-compact,synth_cells,41433
sangli_mma-compact,timed_endpoints,59108
sangli_mma-compact,wire_length_um,337162
