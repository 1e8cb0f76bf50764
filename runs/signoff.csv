name,figure,value
cobalt_wme,bench_cycles,53727
cobalt_wme,bench_lane_code_words_per_kcycle,1000
cobalt_wme,bench_latency_cycles,4096
cobalt_wme,bench_marked_macroblocks_pct,5.2
cobalt_wme,bench_marked_slices_pct,15.4
cobalt_wme,cell_area_um2,15549.7
cobalt_wme,core_area_um2,45163
cobalt_wme,die_area_um2,47057.2
cobalt_wme,excepted_endpoints,37992
cobalt_wme,exceptions,21
cobalt_wme,hold_slack_ns,0.008206
cobalt_wme,max_delays_ns,1
cobalt_wme,period_ns,1
cobalt_wme,power_mw,51.5702
cobalt_wme,setup_slack_ns,0.051498
cobalt_wme,synth_cells,95507
cobalt_wme,timed_endpoints,76151
cobalt_wme,wire_length_um,743546
