R7: make signoff on release 1.0
===============================

``make signoff`` ran on commit 36651df, release 1.0, in a new clone with an empty
build folder. It took 42.9 minutes with 8 threads. Both levels give SIGNOFF PASS, and
every line of the sign-off command's output, its figures included, equals that of R6
and R5 but for the check times. Every script passes with the figures of R6.

::

    SIGNOFF PASS cpg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS cpg_top: 31 passed; not applicable: frozen, rebuilt, faults
    flat: slow func setup wns 0.468 tns 0.000 ns, hold wns 0.283 tns 0.000 ns: pass
    flat: fast func setup wns 1.472 tns 0.000 ns, hold wns 0.093 tns 0.000 ns (setup not judged): pass
    antennas: worst metal ratio 199.0 at (1234.335, 698.140) um in cpg_top, PASS

The tile's post-route ECO stage ran once, against nine times in R6, because it now dates
the copy that it passes on. Its output is unchanged.

``make handoff handoff-check SIGNOFF_RUN=R7`` wrote the 27 files of the hand-off, and
each has the same SHA-256 as the file built from R6, the GDS of both levels included. The
view-load check passes with the slacks of R6 in all twelve sessions.

Worst paths
-----------

These tables were added later, by ``make worst-paths`` (``flow/worst_paths.tcl``) on the
layouts and parasitics that sign-off wrote in R7, with R7's tile views at the top. Each
lists, per level and mode, the five worst setup endpoints at the slow corner and the
worst hold endpoint at the fast corner. The worst slack of each mode and corner equals
sign-off's own figure within 2 ps. In ``func`` the tile's margin is in the code NCOs'
bit index and the top's in ``dac_enable``, the reset into the tiles and the tile scan
outputs.

.. csv-table:: Worst paths of cpg_tile
   :header: "level", "mode", "check", "slack (ns)", "startpoint", "endpoint", "path group"

   "cpg_tile", "func", "setup, slow", "+1.032", "``g_pair[0].u_pair.u_rover_code.fraction[1]$_DFFE_PN0P_/Q``", "``g_pair[0].u_pair.u_rover_code.bit_index[5]$_DFFE_PN0P_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+1.035", "``g_pair[1].u_pair.rover_code_rate[1]$_DFFE_PN0P_/Q``", "``g_pair[1].u_pair.u_rover_code.bit_index[5]$_DFFE_PN0P_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+1.051", "``g_pair[0].u_pair.u_base_code.fraction[1]$_DFFE_PN0P_/Q``", "``g_pair[0].u_pair.u_base_code.bit_index[5]$_DFFE_PN0P_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+1.109", "``g_pair[1].u_pair.frequency[25]$_DFFE_PN0P_/Q``", "``g_pair[1].u_pair.phase[45]$_DFFE_PN0P_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+1.112", "``g_pair[0].u_pair.enabled$_DFF_PN0_/Q``", "``u_sum.sum_base_i[18]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "func", "hold, fast", "+0.086", "``nav_rsp_data[1]``", "``u_port.port_response_data[1]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.304", "``scan_in[0]``", "``g_pair[0].u_pair.config_rover_code[45]$_DFFE_PN0P_/SCD``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.314", "``par_data[59]``", "``u_port.port_data[59]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.377", "``par_data[47]``", "``u_port.port_data[47]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.425", "``g_pair[0].u_pair.u_nav_window.late_word[30]$_DFFE_PN0P_/Q``", "``scan_out[0]``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.436", "``u_port.truth_data[48]$_DFF_PN0_/Q``", "``truth_data[48]``", "clk_sample"
   "cpg_tile", "shift", "hold, fast", "+0.086", "``nav_rsp_data[1]``", "``u_port.port_response_data[1]$_DFF_PN0_/D``", "clk_sample"

.. csv-table:: Worst paths of cpg_top
   :header: "level", "mode", "check", "slack (ns)", "startpoint", "endpoint", "path group"

   "cpg_top", "func", "setup, slow", "+0.548", "``dac_enable``", "``u_combiner.enable_sample$_DFF_PP0_/D``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.854", "``u_reset_sample.stage[1]$_DFF_PN0_/Q``", "``u_tile_0/rst_sample_n``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.975", "``u_tile_3/scan_out[1]``", "``scan_out[33]``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.979", "``u_combiner.capture_rover_i[2]$_DFF_P_/Q``", "``u_combiner.sum_rover_i[19]$_DFF_P_/D``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.985", "``u_host_tx.u_fifo.write_gray[2]$_DFFE_PP0P_/Q``", "``u_truth_collector.truth_incomplete[15]$_DFFE_PP0P_/D``", "clk_sample"
   "cpg_top", "func", "hold, fast", "+0.111", "``u_packet_decoder.write_data[45]$_DFFE_PP_/Q``", "``u_geo_queue_a.u_macro/A_DIN[45]``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.215", "``dac_enable``", "``u_combiner.enable_sample$_DFF_PP0_/D``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.753", "``u_combiner.dac_data[1]$_DFF_P_/Q``", "``dac_data[1]``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.822", "``u_combiner.dac_data[49]$_DFF_P_/Q``", "``dac_data[49]``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.829", "``u_combiner.dac_data[57]$_DFF_P_/Q``", "``dac_data[57]``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.844", "``u_combiner.dac_data[28]$_DFF_P_/Q``", "``dac_data[28]``", "clk_sample"
   "cpg_top", "shift", "hold, fast", "+0.111", "``u_packet_decoder.write_data[45]$_DFFE_PP_/Q``", "``u_geo_queue_a.u_macro/A_DIN[45]``", "clk_sample"
