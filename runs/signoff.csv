name,figure,value
lambarene_ecp,bench_first_beat_ns,575
lambarene_ecp,bench_last_beat_ns,21375
lambarene_ecp,bench_pixels_per_cycle,4
lambarene_ecp,cell_area_um2,10488.9
lambarene_ecp,core_area_um2,70947
lambarene_ecp,die_area_um2,70947
lambarene_ecp,excepted_endpoints,4264
lambarene_ecp,exceptions,14
lambarene_ecp,hold_slack_ns,0.00571
lambarene_ecp,max_delays_ns,1
lambarene_ecp,period_ns,1
lambarene_ecp,power_mw,77.1546
lambarene_ecp,setup_slack_ns,0.102969
lambarene_ecp,synth_cells,44892
lambarene_ecp,timed_endpoints,72246
lambarene_ecp,wire_length_um,894470
