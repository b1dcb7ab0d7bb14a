name,figure,value
arbutus_dsc,bench_cycles,12585
arbutus_dsc,bench_first_word_latency,23
arbutus_dsc,bench_pixels_per_cycle,2
arbutus_dsc,cell_area_um2,12638.5
arbutus_dsc,core_area_um2,47869.8
arbutus_dsc,die_area_um2,48878.1
arbutus_dsc,excepted_endpoints,9344
arbutus_dsc,exceptions,9
arbutus_dsc,hold_slack_ns,0.008487
arbutus_dsc,max_delays_ns,10.943
arbutus_dsc,period_ns,0.943
arbutus_dsc,power_mw,65.8183
arbutus_dsc,setup_slack_ns,0.031767
arbutus_dsc,synth_cells,75233
arbutus_dsc,timed_endpoints,68126
arbutus_dsc,wire_length_um,524343
