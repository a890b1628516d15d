name,figure,value
sangli_mma,bench_cycles,3667
sangli_mma,bench_tile_cycles,264
sangli_mma,cell_area_um2,10182.3
sangli_mma,core_area_um2,27754.3
sangli_mma,die_area_um2,28494
sangli_mma,hold_slack_ns,0.007423
sangli_mma,period_ns,1.25
sangli_mma,setup_slack_ns,0.072481
sangli_mma,synth_cells,56457
