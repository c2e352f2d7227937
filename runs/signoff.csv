name,figure,value
tmb_tile,bench_load_end_ns,18548
tmb_tile,bench_load_start_ns,6.561
tmb_tile,cell_area_um2,8735.39
tmb_tile,core_area_um2,14041.6
tmb_tile,die_area_um2,14577.2
tmb_tile,excepted_endpoints,0
tmb_tile,exceptions,4
tmb_tile,hold_slack_ns,0.015991
tmb_tile,period_ns,1.111
tmb_tile,power_mw,32.6407
tmb_tile,setup_slack_ns,0.018523
tmb_tile,synth_cells,55095
tmb_tile,timed_endpoints,30480
tmb_tile,wire_length_um,291867
tmb_top,bench_cycles,16467
tmb_top,bench_idle_end_ns,4701.45
tmb_top,bench_idle_start_ns,1368.9
tmb_top,bench_load_end_ns,37509.3
tmb_top,bench_load_start_ns,1214.02
tmb_top,bench_partial_end_ns,23686.2
tmb_top,bench_partial_start_ns,5686.9
tmb_top,cell_area_um2,13372.6
tmb_top,core_area_um2,203913
tmb_top,die_area_um2,207914
tmb_top,excepted_endpoints,605
tmb_top,exceptions,22
tmb_top,hold_slack_ns,0.008875
tmb_top,max_delays_ns,11.111
tmb_top,period_ns,1.111
tmb_top,power_mw,343.433
tmb_top,setup_slack_ns,0.026563
tmb_top,synth_cells,47852
tmb_top,timed_endpoints,89170
tmb_top,wire_length_um,1.30319e+06
tmb_top_eco1,bench_cycles,16467
tmb_top_eco1,bench_idle_end_ns,4701.45
tmb_top_eco1,bench_idle_start_ns,1368.9
tmb_top_eco1,bench_load_end_ns,37509.3
tmb_top_eco1,bench_load_start_ns,1214.02
tmb_top_eco1,bench_partial_end_ns,23686.2
tmb_top_eco1,bench_partial_start_ns,5686.9
tmb_top_eco1,cell_area_um2,15746.1
tmb_top_eco1,core_area_um2,203913
tmb_top_eco1,die_area_um2,207914
tmb_top_eco1,excepted_endpoints,594
tmb_top_eco1,exceptions,22
tmb_top_eco1,hold_slack_ns,0.011877
tmb_top_eco1,max_delays_ns,11.111
tmb_top_eco1,period_ns,1.111
tmb_top_eco1,power_mw,362.354
tmb_top_eco1,setup_slack_ns,0.0205
tmb_top_eco1,synth_cells,47812
tmb_top_eco1,timed_endpoints,89169
tmb_top_eco1,wire_length_um,1.31482e+06
