name,figure,value
cpg_tile,bench_epoch_latency_cycles,4
cpg_tile,bench_epoch_update_cycles_per_pair,4
cpg_tile,bench_output_words_per_cycle,1
cpg_tile,bench_phase_to_output_cycles,11
cpg_tile,cell_area_um2,361151
cpg_tile,core_area_um2,559713
cpg_tile,die_area_um2,578928
cpg_tile,excepted_endpoints,0
cpg_tile,exceptions,4
cpg_tile,hold_slack_ns,0.09983
cpg_tile,period_ns,6.667
cpg_tile,power_mw,23.0742
cpg_tile,setup_slack_ns,0.863518
cpg_tile,synth_cells,15910
cpg_tile,timed_endpoints,20510
cpg_tile,wire_length_um,889746
cpg_tile_g175,bench_epoch_latency_cycles,4
cpg_tile_g175,bench_epoch_update_cycles_per_pair,4
cpg_tile_g175,bench_output_words_per_cycle,1
cpg_tile_g175,bench_phase_to_output_cycles,11
cpg_tile_g175,cell_area_um2,360608
cpg_tile_g175,core_area_um2,559713
cpg_tile_g175,die_area_um2,578928
cpg_tile_g175,excepted_endpoints,0
cpg_tile_g175,exceptions,4
cpg_tile_g175,hold_slack_ns,0.090161
cpg_tile_g175,period_ns,5.714
cpg_tile_g175,power_mw,26.6916
cpg_tile_g175,setup_slack_ns,0.392913
cpg_tile_g175,synth_cells,16053
cpg_tile_g175,timed_endpoints,20510
cpg_tile_g175,wire_length_um,893067
cpg_top,bench_epoch_latency_cycles,4
cpg_top,bench_epoch_update_cycles_per_pair,4
cpg_top,bench_output_words_per_cycle,1
cpg_top,bench_phase_to_output_cycles,11
cpg_top,cell_area_um2,375427
cpg_top,core_area_um2,4.94463e+06
cpg_top,die_area_um2,5.1525e+06
cpg_top,excepted_endpoints,2030
cpg_top,exceptions,13
cpg_top,hold_slack_ns,0.117025
cpg_top,max_delays_ns,46.667
cpg_top,period_ns,6.667
cpg_top,power_mw,118.809
cpg_top,setup_slack_ns,0.731389
cpg_top,synth_cells,11011
cpg_top,timed_endpoints,19572
cpg_top,wire_length_um,2.3991e+06
cpg_top_g175,bench_epoch_latency_cycles,4
cpg_top_g175,bench_epoch_update_cycles_per_pair,4
cpg_top_g175,bench_output_words_per_cycle,1
cpg_top_g175,bench_phase_to_output_cycles,11
cpg_top_g175,cell_area_um2,377348
cpg_top_g175,core_area_um2,4.94463e+06
cpg_top_g175,die_area_um2,5.1525e+06
cpg_top_g175,excepted_endpoints,2030
cpg_top_g175,exceptions,13
cpg_top_g175,hold_slack_ns,0.104882
cpg_top_g175,max_delays_ns,45.714
cpg_top_g175,period_ns,5.714
cpg_top_g175,power_mw,137.676
cpg_top_g175,setup_slack_ns,0.186415
cpg_top_g175,synth_cells,11202
cpg_top_g175,timed_endpoints,19572
cpg_top_g175,wire_length_um,2.40808e+06
