name,figure,value
cpg_tile,bench_epoch_latency_cycles,4
cpg_tile,bench_epoch_update_cycles_per_pair,4
cpg_tile,bench_output_words_per_cycle,1
cpg_tile,bench_phase_to_output_cycles,11
cpg_tile,cell_area_um2,395091
cpg_tile,core_area_um2,608735
cpg_tile,die_area_um2,628766
cpg_tile,excepted_endpoints,0
cpg_tile,exceptions,4
cpg_tile,hold_slack_ns,0.085664
cpg_tile,period_ns,6.667
cpg_tile,power_mw,36.4309
cpg_tile,setup_slack_ns,1.03197
cpg_tile,synth_cells,19530
cpg_tile,timed_endpoints,20466
cpg_tile,wire_length_um,1.02644e+06
cpg_top,bench_epoch_latency_cycles,4
cpg_top,bench_epoch_update_cycles_per_pair,4
cpg_top,bench_output_words_per_cycle,1
cpg_top,bench_phase_to_output_cycles,11
cpg_top,cell_area_um2,413382
cpg_top,core_area_um2,5.30826e+06
cpg_top,die_area_um2,5.52357e+06
cpg_top,excepted_endpoints,2030
cpg_top,exceptions,13
cpg_top,hold_slack_ns,0.110566
cpg_top,max_delays_ns,46.667
cpg_top,period_ns,6.667
cpg_top,power_mw,190.081
cpg_top,setup_slack_ns,0.54811
cpg_top,synth_cells,14374
cpg_top,timed_endpoints,19480
cpg_top,wire_length_um,2.50446e+06
