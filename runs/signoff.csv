name,figure,value
cpg_tile,bench_epoch_latency_cycles,4
cpg_tile,bench_epoch_update_cycles_per_pair,4
cpg_tile,bench_output_words_per_cycle,1
cpg_tile,bench_phase_to_output_cycles,11
cpg_tile,cell_area_um2,397820
cpg_tile,core_area_um2,608735
cpg_tile,die_area_um2,628766
cpg_tile,excepted_endpoints,0
cpg_tile,exceptions,4
cpg_tile,hold_slack_ns,0.092699
cpg_tile,period_ns,6.667
cpg_tile,power_mw,36.5782
cpg_tile,setup_slack_ns,1.23995
cpg_tile,synth_cells,19530
cpg_tile,timed_endpoints,20466
cpg_tile,wire_length_um,1.03838e+06
cpg_tile_g175,bench_epoch_latency_cycles,4
cpg_tile_g175,bench_epoch_update_cycles_per_pair,4
cpg_tile_g175,bench_output_words_per_cycle,1
cpg_tile_g175,bench_phase_to_output_cycles,11
cpg_tile_g175,cell_area_um2,399986
cpg_tile_g175,core_area_um2,608735
cpg_tile_g175,die_area_um2,628766
cpg_tile_g175,excepted_endpoints,0
cpg_tile_g175,exceptions,4
cpg_tile_g175,hold_slack_ns,0.084575
cpg_tile_g175,period_ns,5.714
cpg_tile_g175,power_mw,42.6147
cpg_tile_g175,setup_slack_ns,0.549432
cpg_tile_g175,synth_cells,19724
cpg_tile_g175,timed_endpoints,20466
cpg_tile_g175,wire_length_um,1.0192e+06
cpg_top,bench_epoch_latency_cycles,4
cpg_top,bench_epoch_update_cycles_per_pair,4
cpg_top,bench_output_words_per_cycle,1
cpg_top,bench_phase_to_output_cycles,11
cpg_top,cell_area_um2,414082
cpg_top,core_area_um2,5.30826e+06
cpg_top,die_area_um2,5.52357e+06
cpg_top,excepted_endpoints,2034
cpg_top,exceptions,13
cpg_top,hold_slack_ns,0.117238
cpg_top,max_delays_ns,46.667
cpg_top,period_ns,6.667
cpg_top,power_mw,191.294
cpg_top,setup_slack_ns,0.488364
cpg_top,synth_cells,14374
cpg_top,timed_endpoints,19482
cpg_top,wire_length_um,2.54825e+06
cpg_top_g175,bench_epoch_latency_cycles,4
cpg_top_g175,bench_epoch_update_cycles_per_pair,4
cpg_top_g175,bench_output_words_per_cycle,1
cpg_top_g175,bench_phase_to_output_cycles,11
cpg_top_g175,cell_area_um2,404553
cpg_top_g175,core_area_um2,5.30826e+06
cpg_top_g175,die_area_um2,5.52357e+06
cpg_top_g175,excepted_endpoints,2030
cpg_top_g175,exceptions,13
cpg_top_g175,hold_slack_ns,0.092512
cpg_top_g175,max_delays_ns,45.714
cpg_top_g175,period_ns,5.714
cpg_top_g175,power_mw,218.788
cpg_top_g175,setup_slack_ns,0.094013
cpg_top_g175,synth_cells,14522
cpg_top_g175,timed_endpoints,19480
cpg_top_g175,wire_length_um,2.55422e+06
