name,figure,value
arbutus_dsc,bench_cycles,12585
arbutus_dsc,bench_first_word_latency,23
arbutus_dsc,bench_pixels_per_cycle,2
arbutus_dsc,cell_area_um2,12622.8
arbutus_dsc,core_area_um2,47869.8
arbutus_dsc,die_area_um2,48878.1
arbutus_dsc,excepted_endpoints,41820
arbutus_dsc,exceptions,8
arbutus_dsc,hold_slack_ns,0.008221
arbutus_dsc,max_delays_ns,10.943
arbutus_dsc,period_ns,0.943
arbutus_dsc,power_mw,65.8414
arbutus_dsc,setup_slack_ns,0.019288
arbutus_dsc,synth_cells,75216
arbutus_dsc,timed_endpoints,84364
arbutus_dsc,wire_length_um,520841
arbutus_dsc_eco1,bench_cycles,12585
arbutus_dsc_eco1,bench_first_word_latency,23
arbutus_dsc_eco1,bench_pixels_per_cycle,2
arbutus_dsc_eco1,cell_area_um2,12733.5
arbutus_dsc_eco1,core_area_um2,47869.8
arbutus_dsc_eco1,die_area_um2,48878.1
arbutus_dsc_eco1,excepted_endpoints,41938
arbutus_dsc_eco1,exceptions,8
arbutus_dsc_eco1,hold_slack_ns,0.008624
arbutus_dsc_eco1,max_delays_ns,10.943
arbutus_dsc_eco1,period_ns,0.943
arbutus_dsc_eco1,power_mw,66.2616
arbutus_dsc_eco1,setup_slack_ns,0.014824
arbutus_dsc_eco1,synth_cells,82390
arbutus_dsc_eco1,timed_endpoints,84649
arbutus_dsc_eco1,wire_length_um,564156
arbutus_dsc_fast,bench_cycles,12585
arbutus_dsc_fast,bench_first_word_latency,23
arbutus_dsc_fast,bench_pixels_per_cycle,2
arbutus_dsc_fast,cell_area_um2,13005.7
arbutus_dsc_fast,core_area_um2,47869.8
arbutus_dsc_fast,die_area_um2,48878.1
arbutus_dsc_fast,excepted_endpoints,41938
arbutus_dsc_fast,exceptions,8
arbutus_dsc_fast,hold_slack_ns,0.003072
arbutus_dsc_fast,max_delays_ns,10.833
arbutus_dsc_fast,period_ns,0.833
arbutus_dsc_fast,power_mw,75.1919
arbutus_dsc_fast,setup_slack_ns,0.019641
arbutus_dsc_fast,synth_cells,78634
arbutus_dsc_fast,timed_endpoints,84649
arbutus_dsc_fast,wire_length_um,546715
arbutus_dsc_lp,bench_cycles,12585
arbutus_dsc_lp,bench_first_word_latency,23
arbutus_dsc_lp,bench_pixels_per_cycle,2
arbutus_dsc_lp,cell_area_um2,12947.5
arbutus_dsc_lp,core_area_um2,47869.8
arbutus_dsc_lp,die_area_um2,48878.1
arbutus_dsc_lp,excepted_endpoints,41938
arbutus_dsc_lp,exceptions,8
arbutus_dsc_lp,hold_slack_ns,0.002659
arbutus_dsc_lp,max_delays_ns,10.943
arbutus_dsc_lp,period_ns,0.943
arbutus_dsc_lp,power_mw,45.7196
arbutus_dsc_lp,setup_slack_ns,0.019833
arbutus_dsc_lp,synth_cells,78730
arbutus_dsc_lp,timed_endpoints,84667
arbutus_dsc_lp,wire_length_um,534508
