name,figure,value
cpg_tile,bench_epoch_latency_cycles,4
cpg_tile,bench_epoch_update_cycles_per_pair,4
cpg_tile,bench_output_words_per_cycle,1
cpg_tile,bench_phase_to_output_cycles,11
cpg_tile,cell_area_um2,361893
cpg_tile,core_area_um2,559713
cpg_tile,die_area_um2,578928
cpg_tile,excepted_endpoints,0
cpg_tile,exceptions,4
cpg_tile,hold_slack_ns,0.093877
cpg_tile,period_ns,6.667
cpg_tile,power_mw,23.0768
cpg_tile,setup_slack_ns,0.874
cpg_tile,synth_cells,15910
cpg_tile,timed_endpoints,20510
cpg_tile,wire_length_um,891140
cpg_tile_g175,bench_epoch_latency_cycles,4
cpg_tile_g175,bench_epoch_update_cycles_per_pair,4
cpg_tile_g175,bench_output_words_per_cycle,1
cpg_tile_g175,bench_phase_to_output_cycles,11
cpg_tile_g175,cell_area_um2,361233
cpg_tile_g175,core_area_um2,559713
cpg_tile_g175,die_area_um2,578928
cpg_tile_g175,excepted_endpoints,0
cpg_tile_g175,exceptions,4
cpg_tile_g175,hold_slack_ns,0.091865
cpg_tile_g175,period_ns,5.714
cpg_tile_g175,power_mw,26.6903
cpg_tile_g175,setup_slack_ns,0.426255
cpg_tile_g175,synth_cells,16053
cpg_tile_g175,timed_endpoints,20510
cpg_tile_g175,wire_length_um,894365
cpg_tile_p3,bench_epoch_latency_cycles,4
cpg_tile_p3,bench_epoch_update_cycles_per_pair,4
cpg_tile_p3,bench_output_words_per_cycle,1
cpg_tile_p3,bench_phase_to_output_cycles,11
cpg_tile_p3,cell_area_um2,532632
cpg_tile_p3,core_area_um2,824442
cpg_tile_p3,die_area_um2,847735
cpg_tile_p3,excepted_endpoints,0
cpg_tile_p3,exceptions,4
cpg_tile_p3,hold_slack_ns,0.109447
cpg_tile_p3,period_ns,6.667
cpg_tile_p3,power_mw,32.9623
cpg_tile_p3,setup_slack_ns,0.766174
cpg_tile_p3,synth_cells,23835
cpg_tile_p3,timed_endpoints,29492
cpg_tile_p3,wire_length_um,1.41215e+06
cpg_top,bench_epoch_latency_cycles,4
cpg_top,bench_epoch_update_cycles_per_pair,4
cpg_top,bench_output_words_per_cycle,1
cpg_top,bench_phase_to_output_cycles,11
cpg_top,cell_area_um2,374102
cpg_top,core_area_um2,4.94463e+06
cpg_top,die_area_um2,5.1525e+06
cpg_top,excepted_endpoints,2030
cpg_top,exceptions,13
cpg_top,hold_slack_ns,0.118252
cpg_top,max_delays_ns,46.667
cpg_top,period_ns,6.667
cpg_top,power_mw,118.598
cpg_top,setup_slack_ns,0.853817
cpg_top,synth_cells,11011
cpg_top,timed_endpoints,19572
cpg_top,wire_length_um,2.3907e+06
cpg_top_g175,bench_epoch_latency_cycles,4
cpg_top_g175,bench_epoch_update_cycles_per_pair,4
cpg_top_g175,bench_output_words_per_cycle,1
cpg_top_g175,bench_phase_to_output_cycles,11
cpg_top_g175,cell_area_um2,374474
cpg_top_g175,core_area_um2,4.94463e+06
cpg_top_g175,die_area_um2,5.1525e+06
cpg_top_g175,excepted_endpoints,2030
cpg_top_g175,exceptions,13
cpg_top_g175,hold_slack_ns,0.1018
cpg_top_g175,max_delays_ns,45.714
cpg_top_g175,period_ns,5.714
cpg_top_g175,power_mw,136.874
cpg_top_g175,setup_slack_ns,0.222916
cpg_top_g175,synth_cells,11202
cpg_top_g175,timed_endpoints,19572
cpg_top_g175,wire_length_um,2.41053e+06
cpg_top_p3,bench_epoch_latency_cycles,4
cpg_top_p3,bench_epoch_update_cycles_per_pair,4
cpg_top_p3,bench_output_words_per_cycle,1
cpg_top_p3,bench_phase_to_output_cycles,11
cpg_top_p3,cell_area_um2,379436
cpg_top_p3,core_area_um2,6.68814e+06
cpg_top_p3,die_area_um2,6.92956e+06
cpg_top_p3,excepted_endpoints,2054
cpg_top_p3,exceptions,13
cpg_top_p3,hold_slack_ns,0.118923
cpg_top_p3,max_delays_ns,46.667
cpg_top_p3,period_ns,6.667
cpg_top_p3,power_mw,158.824
cpg_top_p3,setup_slack_ns,0.838672
cpg_top_p3,synth_cells,11172
cpg_top_p3,timed_endpoints,19714
cpg_top_p3,wire_length_um,2.70536e+06
