name,figure,value
tsunami_sre,bench_tile_cycles_85pct,32
tsunami_sre,bench_tile_cycles_clustered,32
tsunami_sre,bench_tile_cycles_clustered_24,32
tsunami_sre,bench_tile_cycles_dense,35
tsunami_sre,bench_tile_cycles_split_rows,32
tsunami_sre,cell_area_um2,20048.9
tsunami_sre,core_area_um2,38001.6
tsunami_sre,die_area_um2,39704.5
tsunami_sre,excepted_endpoints,0
tsunami_sre,exceptions,2
tsunami_sre,hold_slack_ns,-0.148561
tsunami_sre,period_ns,0.889
tsunami_sre,power_mw,144.586
tsunami_sre,setup_slack_ns,-0.82092
tsunami_sre,synth_cells,111901
tsunami_sre,timed_endpoints,83112
tsunami_sre,wire_length_um,1.61878e+06
