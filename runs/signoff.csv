name,figure,value
cpg_tile,bench_epoch_latency_cycles,4
cpg_tile,bench_epoch_update_cycles_per_pair,4
cpg_tile,bench_mem_test_cycles,5904
cpg_tile,bench_mem_test_end_ns,39728.3
cpg_tile,bench_mem_test_start_ns,366.4
cpg_tile,bench_output_words_per_cycle,1
cpg_tile,bench_phase_to_output_cycles,11
cpg_tile,cell_area_um2,366779
cpg_tile,core_area_um2,567726
cpg_tile,die_area_um2,587082
cpg_tile,excepted_endpoints,0
cpg_tile,exceptions,4
cpg_tile,hold_slack_ns,0.078002
cpg_tile,period_ns,6.667
cpg_tile,power_mw,22.949
cpg_tile,setup_slack_ns,0.978203
cpg_tile,synth_cells,15975
cpg_tile,timed_endpoints,20598
cpg_tile,wire_length_um,884603
cpg_tile_g175,bench_epoch_latency_cycles,4
cpg_tile_g175,bench_epoch_update_cycles_per_pair,4
cpg_tile_g175,bench_mem_test_cycles,5904
cpg_tile_g175,bench_mem_test_end_ns,34081.8
cpg_tile_g175,bench_mem_test_start_ns,346.4
cpg_tile_g175,bench_output_words_per_cycle,1
cpg_tile_g175,bench_phase_to_output_cycles,11
cpg_tile_g175,cell_area_um2,366712
cpg_tile_g175,core_area_um2,567726
cpg_tile_g175,die_area_um2,587082
cpg_tile_g175,excepted_endpoints,0
cpg_tile_g175,exceptions,4
cpg_tile_g175,hold_slack_ns,0.072187
cpg_tile_g175,period_ns,5.714
cpg_tile_g175,power_mw,26.5041
cpg_tile_g175,setup_slack_ns,0.288573
cpg_tile_g175,synth_cells,16099
cpg_tile_g175,timed_endpoints,20598
cpg_tile_g175,wire_length_um,897316
cpg_tile_p3,bench_epoch_latency_cycles,4
cpg_tile_p3,bench_epoch_update_cycles_per_pair,4
cpg_tile_p3,bench_mem_test_cycles,5904
cpg_tile_p3,bench_mem_test_end_ns,39728.3
cpg_tile_p3,bench_mem_test_start_ns,366.4
cpg_tile_p3,bench_output_words_per_cycle,1
cpg_tile_p3,bench_phase_to_output_cycles,11
cpg_tile_p3,cell_area_um2,534216
cpg_tile_p3,core_area_um2,824442
cpg_tile_p3,die_area_um2,847735
cpg_tile_p3,excepted_endpoints,0
cpg_tile_p3,exceptions,4
cpg_tile_p3,hold_slack_ns,0.075423
cpg_tile_p3,period_ns,6.667
cpg_tile_p3,power_mw,32.7709
cpg_tile_p3,setup_slack_ns,0.664289
cpg_tile_p3,synth_cells,23784
cpg_tile_p3,timed_endpoints,29566
cpg_tile_p3,wire_length_um,1.40315e+06
cpg_top,bench_epoch_latency_cycles,4
cpg_top,bench_epoch_update_cycles_per_pair,4
cpg_top,bench_mem_test_cycles,5904
cpg_top,bench_mem_test_end_ns,39728.3
cpg_top,bench_mem_test_start_ns,366.4
cpg_top,bench_output_words_per_cycle,1
cpg_top,bench_phase_to_output_cycles,11
cpg_top,cell_area_um2,427837
cpg_top,core_area_um2,5.03333e+06
cpg_top,die_area_um2,5.24298e+06
cpg_top,excepted_endpoints,2378
cpg_top,exceptions,13
cpg_top,hold_slack_ns,0.11526
cpg_top,max_delays_ns,46.667
cpg_top,period_ns,6.667
cpg_top,power_mw,118.112
cpg_top,setup_slack_ns,0.853751
cpg_top,synth_cells,12784
cpg_top,timed_endpoints,22000
cpg_top,wire_length_um,2.62821e+06
cpg_top_g175,bench_epoch_latency_cycles,4
cpg_top_g175,bench_epoch_update_cycles_per_pair,4
cpg_top_g175,bench_mem_test_cycles,5904
cpg_top_g175,bench_mem_test_end_ns,34081.8
cpg_top_g175,bench_mem_test_start_ns,346.4
cpg_top_g175,bench_output_words_per_cycle,1
cpg_top_g175,bench_phase_to_output_cycles,11
cpg_top_g175,cell_area_um2,431161
cpg_top_g175,core_area_um2,5.03333e+06
cpg_top_g175,die_area_um2,5.24298e+06
cpg_top_g175,excepted_endpoints,2378
cpg_top_g175,exceptions,13
cpg_top_g175,hold_slack_ns,0.118545
cpg_top_g175,max_delays_ns,45.714
cpg_top_g175,period_ns,5.714
cpg_top_g175,power_mw,136.976
cpg_top_g175,setup_slack_ns,0.069665
cpg_top_g175,synth_cells,12993
cpg_top_g175,timed_endpoints,22000
cpg_top_g175,wire_length_um,2.61344e+06
cpg_top_p3,bench_epoch_latency_cycles,4
cpg_top_p3,bench_epoch_update_cycles_per_pair,4
cpg_top_p3,bench_mem_test_cycles,5904
cpg_top_p3,bench_mem_test_end_ns,39728.3
cpg_top_p3,bench_mem_test_start_ns,366.4
cpg_top_p3,bench_output_words_per_cycle,1
cpg_top_p3,bench_phase_to_output_cycles,11
cpg_top_p3,cell_area_um2,437539
cpg_top_p3,core_area_um2,6.68814e+06
cpg_top_p3,die_area_um2,6.92956e+06
cpg_top_p3,excepted_endpoints,2402
cpg_top_p3,exceptions,13
cpg_top_p3,hold_slack_ns,0.113866
cpg_top_p3,max_delays_ns,46.667
cpg_top_p3,period_ns,6.667
cpg_top_p3,power_mw,158.003
cpg_top_p3,setup_slack_ns,0.747624
cpg_top_p3,synth_cells,12933
cpg_top_p3,timed_endpoints,22190
cpg_top_p3,wire_length_um,2.86856e+06
cpg_tile_p3_eco,bench_epoch_latency_cycles,4
cpg_tile_p3_eco,bench_epoch_update_cycles_per_pair,4
cpg_tile_p3_eco,bench_mem_test_cycles,5904
cpg_tile_p3_eco,bench_mem_test_end_ns,39728.3
cpg_tile_p3_eco,bench_mem_test_start_ns,366.4
cpg_tile_p3_eco,bench_output_words_per_cycle,1
cpg_tile_p3_eco,bench_phase_to_output_cycles,11
cpg_tile_p3_eco,cell_area_um2,534216
cpg_tile_p3_eco,core_area_um2,824442
cpg_tile_p3_eco,die_area_um2,847735
cpg_tile_p3_eco,excepted_endpoints,0
cpg_tile_p3_eco,exceptions,4
cpg_tile_p3_eco,hold_slack_ns,0.075437
cpg_tile_p3_eco,period_ns,6.667
cpg_tile_p3_eco,power_mw,32.8862
cpg_tile_p3_eco,setup_slack_ns,0.664289
cpg_tile_p3_eco,synth_cells,23795
cpg_tile_p3_eco,timed_endpoints,29570
cpg_tile_p3_eco,wire_length_um,1.40416e+06
cpg_top_p3_eco,bench_epoch_latency_cycles,4
cpg_top_p3_eco,bench_epoch_update_cycles_per_pair,4
cpg_top_p3_eco,bench_mem_test_cycles,5904
cpg_top_p3_eco,bench_mem_test_end_ns,39728.3
cpg_top_p3_eco,bench_mem_test_start_ns,366.4
cpg_top_p3_eco,bench_output_words_per_cycle,1
cpg_top_p3_eco,bench_phase_to_output_cycles,11
cpg_top_p3_eco,cell_area_um2,437539
cpg_top_p3_eco,core_area_um2,6.68814e+06
cpg_top_p3_eco,die_area_um2,6.92956e+06
cpg_top_p3_eco,excepted_endpoints,2404
cpg_top_p3_eco,exceptions,13
cpg_top_p3_eco,hold_slack_ns,0.113866
cpg_top_p3_eco,max_delays_ns,46.667
cpg_top_p3_eco,period_ns,6.667
cpg_top_p3_eco,power_mw,158.958
cpg_top_p3_eco,setup_slack_ns,0.747623
cpg_top_p3_eco,synth_cells,12909
cpg_top_p3_eco,timed_endpoints,22194
cpg_top_p3_eco,wire_length_um,2.86975e+06
