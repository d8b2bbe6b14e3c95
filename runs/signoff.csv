name,figure,value
hillstar_mxu,bench_copy_long_cycles,139
hillstar_mxu,bench_copy_short_cycles,43
hillstar_mxu,bench_lanes,2
hillstar_mxu,bench_matmul_cycles,16404
hillstar_mxu,cell_area_um2,10594
hillstar_mxu,copy_cycles_per_window,2
hillstar_mxu,core_area_um2,25983.7
hillstar_mxu,die_area_um2,26689.5
hillstar_mxu,die_aspect_ratio,1.19719
hillstar_mxu,excepted_endpoints,367
hillstar_mxu,exceptions,15
hillstar_mxu,hold_slack_ns,0.004843
hillstar_mxu,matmul_cycles_at_four_lanes,8202
hillstar_mxu,max_delays_ns,1.25
hillstar_mxu,period_ns,1.25
hillstar_mxu,power_mw,57.9919
hillstar_mxu,setup_slack_ns,0.07123
hillstar_mxu,synth_cells,53973
hillstar_mxu,timed_endpoints,68989
hillstar_mxu,wire_length_um,740621
