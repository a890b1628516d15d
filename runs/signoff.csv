name,figure,value
sangli_mma,bench_cycles,3667
sangli_mma,bench_tile_cycles,264
sangli_mma,cell_area_um2,9224.45
sangli_mma,core_area_um2,27754.3
sangli_mma,die_area_um2,28494
sangli_mma,excepted_endpoints,58
sangli_mma,exceptions,12
sangli_mma,hold_slack_ns,0.010783
sangli_mma,max_delays_ns,1.25
sangli_mma,period_ns,1.25
sangli_mma,power_mw,33.199
sangli_mma,setup_slack_ns,0.058404
sangli_mma,synth_cells,42319
sangli_mma,timed_endpoints,61038
sangli_mma,wire_length_um,345058
sangli_mma-937,bench_cycles,3667
sangli_mma-937,bench_tile_cycles,264
sangli_mma-937,cell_area_um2,9124.37
sangli_mma-937,core_area_um2,27754.3
sangli_mma-937,die_area_um2,28494
sangli_mma-937,excepted_endpoints,58
sangli_mma-937,exceptions,12
sangli_mma-937,hold_slack_ns,0.010675
sangli_mma-937,max_delays_ns,2.3166
sangli_mma-937,period_ns,1.0666
sangli_mma-937,power_mw,35.3017
sangli_mma-937,setup_slack_ns,0.052317
sangli_mma-937,synth_cells,42020
sangli_mma-937,timed_endpoints,61038
sangli_mma-937,wire_length_um,330086
