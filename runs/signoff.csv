name,figure,value
lambarene_ecp,bench_first_beat_ns,575
lambarene_ecp,bench_last_beat_ns,21375
lambarene_ecp,bench_pixels_per_cycle,4
lambarene_ecp,cell_area_um2,10488.4
lambarene_ecp,core_area_um2,70947
lambarene_ecp,die_area_um2,70947
lambarene_ecp,excepted_endpoints,4268
lambarene_ecp,exceptions,14
lambarene_ecp,hold_slack_ns,0.010238
lambarene_ecp,max_delays_ns,1.833
lambarene_ecp,period_ns,1
lambarene_ecp,power_mw,55.1647
lambarene_ecp,setup_slack_ns,0.111832
lambarene_ecp,synth_cells,44441
lambarene_ecp,timed_endpoints,72448
lambarene_ecp,wire_length_um,880186
lambarene_ecp_eco1,bench_first_beat_ns,575
lambarene_ecp_eco1,bench_last_beat_ns,21375
lambarene_ecp_eco1,bench_pixels_per_cycle,4
lambarene_ecp_eco1,cell_area_um2,10611.3
lambarene_ecp_eco1,core_area_um2,70947
lambarene_ecp_eco1,die_area_um2,70947
lambarene_ecp_eco1,excepted_endpoints,4268
lambarene_ecp_eco1,exceptions,14
lambarene_ecp_eco1,hold_slack_ns,0.011391
lambarene_ecp_eco1,max_delays_ns,1
lambarene_ecp_eco1,period_ns,1
lambarene_ecp_eco1,power_mw,77.3249
lambarene_ecp_eco1,setup_slack_ns,0.097966
lambarene_ecp_eco1,synth_cells,44472
lambarene_ecp_eco1,timed_endpoints,72376
lambarene_ecp_eco1,wire_length_um,898143
lambarene_ecp_g12,bench_first_beat_ns,575
lambarene_ecp_g12,bench_last_beat_ns,21375
lambarene_ecp_g12,bench_pixels_per_cycle,4
lambarene_ecp_g12,cell_area_um2,10488.4
lambarene_ecp_g12,core_area_um2,70947
lambarene_ecp_g12,die_area_um2,70947
lambarene_ecp_g12,excepted_endpoints,4268
lambarene_ecp_g12,exceptions,14
lambarene_ecp_g12,hold_slack_ns,0.010238
lambarene_ecp_g12,max_delays_ns,0.833
lambarene_ecp_g12,period_ns,0.833
lambarene_ecp_g12,power_mw,60.6671
lambarene_ecp_g12,setup_slack_ns,0.028118
lambarene_ecp_g12,synth_cells,44441
lambarene_ecp_g12,timed_endpoints,72448
lambarene_ecp_g12,wire_length_um,880186
