name,figure,value
lambarene_ecp,bench_first_beat_ns,575
lambarene_ecp,bench_last_beat_ns,21375
lambarene_ecp,bench_pixels_per_cycle,4
lambarene_ecp,cell_area_um2,8457.22
lambarene_ecp,core_area_um2,70947
lambarene_ecp,die_area_um2,70947
lambarene_ecp,excepted_endpoints,4264
lambarene_ecp,exceptions,14
lambarene_ecp,hold_slack_ns,0.004583
lambarene_ecp,max_delays_ns,1
lambarene_ecp,period_ns,1
lambarene_ecp,power_mw,74.7022
lambarene_ecp,setup_slack_ns,0.037903
lambarene_ecp,synth_cells,38105
lambarene_ecp,timed_endpoints,51598
lambarene_ecp,wire_length_um,661904
