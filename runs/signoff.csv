name,figure,value
cpg_tile,bench_epoch_latency_cycles,4
cpg_tile,bench_epoch_update_cycles_per_pair,4
cpg_tile,bench_output_words_per_cycle,1
cpg_tile,bench_phase_to_output_cycles,11
cpg_tile,cell_area_um2,360692
cpg_tile,core_area_um2,608735
cpg_tile,die_area_um2,628766
cpg_tile,excepted_endpoints,0
cpg_tile,exceptions,4
cpg_tile,hold_slack_ns,0.084157
cpg_tile,period_ns,6.667
cpg_tile,power_mw,22.8452
cpg_tile,setup_slack_ns,1.09443
cpg_tile,synth_cells,15910
cpg_tile,timed_endpoints,20510
cpg_tile,wire_length_um,887476
cpg_tile_g175,bench_epoch_latency_cycles,4
cpg_tile_g175,bench_epoch_update_cycles_per_pair,4
cpg_tile_g175,bench_output_words_per_cycle,1
cpg_tile_g175,bench_phase_to_output_cycles,11
cpg_tile_g175,cell_area_um2,360813
cpg_tile_g175,core_area_um2,608735
cpg_tile_g175,die_area_um2,628766
cpg_tile_g175,excepted_endpoints,0
cpg_tile_g175,exceptions,4
cpg_tile_g175,hold_slack_ns,0.079847
cpg_tile_g175,period_ns,5.714
cpg_tile_g175,power_mw,26.6467
cpg_tile_g175,setup_slack_ns,0.302782
cpg_tile_g175,synth_cells,16053
cpg_tile_g175,timed_endpoints,20510
cpg_tile_g175,wire_length_um,896113
cpg_top,bench_epoch_latency_cycles,4
cpg_top,bench_epoch_update_cycles_per_pair,4
cpg_top,bench_output_words_per_cycle,1
cpg_top,bench_phase_to_output_cycles,11
cpg_top,cell_area_um2,378415
cpg_top,core_area_um2,5.30826e+06
cpg_top,die_area_um2,5.52357e+06
cpg_top,excepted_endpoints,2030
cpg_top,exceptions,13
cpg_top,hold_slack_ns,0.12089
cpg_top,max_delays_ns,46.667
cpg_top,period_ns,6.667
cpg_top,power_mw,119.451
cpg_top,setup_slack_ns,0.84869
cpg_top,synth_cells,11011
cpg_top,timed_endpoints,19572
cpg_top,wire_length_um,2.419e+06
cpg_top_g175,bench_epoch_latency_cycles,4
cpg_top_g175,bench_epoch_update_cycles_per_pair,4
cpg_top_g175,bench_output_words_per_cycle,1
cpg_top_g175,bench_phase_to_output_cycles,11
cpg_top_g175,cell_area_um2,378705
cpg_top_g175,core_area_um2,5.30826e+06
cpg_top_g175,die_area_um2,5.52357e+06
cpg_top_g175,excepted_endpoints,2030
cpg_top_g175,exceptions,13
cpg_top_g175,hold_slack_ns,0.070288
cpg_top_g175,max_delays_ns,45.714
cpg_top_g175,period_ns,5.714
cpg_top_g175,power_mw,139.143
cpg_top_g175,setup_slack_ns,0.132486
cpg_top_g175,synth_cells,11202
cpg_top_g175,timed_endpoints,19572
cpg_top_g175,wire_length_um,2.47115e+06
