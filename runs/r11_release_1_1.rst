R11: make signoff of both grades from clean checkouts
=====================================================

``make signoff`` (150 MHz) and ``make signoff GRADE=g175`` ran side by side on commit
6186721, each in a new clone with an empty build folder and 7 threads. Both took 48
minutes. The four sign-off names give SIGNOFF PASS, and every figure equals R10's.

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS cpg_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS cpg_top_g175: 30 passed; not applicable: lock, frozen, rebuilt, faults

The clones had no lock folder beside them, so the sign-off command's lock check was not
applicable. Every script of the project passed at 150 MHz (exit 0). At 175 MHz all passed
but the stand-alone constraints check of the top, which ``signoff/pending`` lists (exit 2):

::

    flat: slow func setup wns 0.431 tns 0.000 ns, hold wns 0.315 tns 0.000 ns: pass         (150 MHz)
    flat: fast func setup wns 1.445 tns 0.000 ns, hold wns 0.075 tns 0.000 ns (setup not judged): pass
    flat: slow func setup wns 0.049 tns 0.000 ns, hold wns 0.259 tns 0.000 ns: pass         (175 MHz)
    flat: fast func setup wns 0.718 tns 0.000 ns, hold wns 0.057 tns 0.000 ns (setup not judged): pass
    utilization: 61.9%, target 60% within 2 points: pass                                   (150 MHz tile)
    utilization: 62.8%, target 62% within 2 points: pass                                   (150 MHz top)
    utilization: 61.8%, target 60% within 2 points: pass                                   (175 MHz tile)
    utilization: 62.9%, target 62% within 2 points: pass                                   (175 MHz top)
    sdc check: cpg_top func fast: slack in ns hold 0.0319 (database 0.0572), port hold 0.0319 (database 0.0572), every name matches: FAIL
    antennas: worst metal ratio 199.2 (150 MHz) and 199.6 (175 MHz), PASS

Scan shift through all 48 chains, the four-state reset run, the first transfers at both
periods, the register columns on the placed and final tile, the clock, reset and scan
enable trees, the routed-netlist equivalence and the routed-layout check passed at both
grades. ``make handoff handoff-check`` wrote and loaded each grade's 27 files.

The post-route ECO keeps its hold margins at 175 MHz, 0.1 ns at the top and 0.05 ns in
the tile. The grade's flat timing reads the top's worst hold 36 ps below the top's own
(0.057 against 0.093 ns, both on ``dac_enable``), and the tiles lose at most 0.1 ps of hold
in place against their own timing, both inside those margins.

Worst paths
-----------

From ``make worst-paths`` on each grade's sign-off run. At 175 MHz the tile's margin is in
the slip ramp and the products, and the top's in ``dac_enable`` and the reset into the
tiles. The 175 MHz layout is that of the last step of R9.

150 MHz grade:

.. csv-table:: Worst paths of cpg_tile
   :header: "level", "mode", "check", "slack (ns)", "startpoint", "endpoint", "path group"

   "cpg_tile", "func", "setup, slow", "+1.240", "``g_pair[0].u_pair.strobe$_DFF_PN0_/Q``", "``g_pair[0].u_pair.gain_base[7]$_DFFE_PN0P_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+1.241", "``g_pair[1].u_pair.rover_gain_2[3]$_DFF_PN0_/Q``", "``g_pair[1].u_pair.u_rover_q_product.scaled_delayed[15]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+1.264", "``g_pair[0].u_pair.strobe$_DFF_PN0_/Q``", "``g_pair[0].u_pair.rover_offset[34]$_DFFE_PN0P_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+1.270", "``g_pair[0].u_pair.strobe$_DFF_PN0_/Q``", "``g_pair[0].u_pair.gain_base[5]$_DFFE_PN0P_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+1.273", "``g_pair[0].u_pair.strobe$_DFF_PN0_/Q``", "``g_pair[0].u_pair.gain_base[6]$_DFFE_PN0P_/D``", "clk_sample"
   "cpg_tile", "func", "hold, fast", "+0.093", "``nav_rsp_data[27]``", "``u_port.port_response_data[27]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.391", "``scan_in[1]``", "``u_port.port_response_data[27]$_DFF_PN0_/SCD``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.417", "``g_pair[0].u_pair.u_nav_window.late_word[30]$_DFFE_PN0P_/Q``", "``scan_out[0]``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.429", "``u_port.truth_data[59]$_DFF_PN0_/Q``", "``truth_data[59]``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.449", "``par_data[47]``", "``u_port.port_data[47]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.456", "``scan_in[0]``", "``g_pair[0].u_pair.config_rover_code[45]$_DFFE_PN0P_/SCD``", "clk_sample"
   "cpg_tile", "shift", "hold, fast", "+0.093", "``nav_rsp_data[27]``", "``u_port.port_response_data[27]$_DFF_PN0_/D``", "clk_sample"

.. csv-table:: Worst paths of cpg_top
   :header: "level", "mode", "check", "slack (ns)", "startpoint", "endpoint", "path group"

   "cpg_top", "func", "setup, slow", "+0.488", "``u_reset_sample.stage[1]$_DFF_PN0_/Q``", "``u_tile_3/rst_sample_n``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.561", "``dac_enable``", "``u_combiner.enable_sample$_DFF_PP0_/D``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.922", "``u_combiner.dac_data[48]$_DFF_P_/Q``", "``dac_data[48]``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.935", "``u_combiner.dac_data[57]$_DFF_P_/Q``", "``dac_data[57]``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.942", "``u_combiner.dac_data[58]$_DFF_P_/Q``", "``dac_data[58]``", "clk_sample"
   "cpg_top", "func", "hold, fast", "+0.117", "``s_axis_tdata[13]``", "``u_host_rx.input_data[13]$_DFF_P_/D``", "clk_fabric"
   "cpg_top", "shift", "setup, slow", "+12.228", "``dac_enable``", "``u_combiner.enable_sample$_DFF_PP0_/D``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.588", "``u_combiner.dac_data[48]$_DFF_P_/Q``", "``dac_data[48]``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.601", "``u_combiner.dac_data[57]$_DFF_P_/Q``", "``dac_data[57]``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.609", "``u_combiner.dac_data[58]$_DFF_P_/Q``", "``dac_data[58]``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.623", "``u_combiner.dac_data[4]$_DFF_P_/Q``", "``dac_data[4]``", "clk_sample"
   "cpg_top", "shift", "hold, fast", "+0.117", "``s_axis_tdata[13]``", "``u_host_rx.input_data[13]$_DFF_P_/D``", "clk_fabric"

175 MHz grade:

.. csv-table:: Worst paths of cpg_tile_g175
   :header: "level", "mode", "check", "slack (ns)", "startpoint", "endpoint", "path group"

   "cpg_tile", "func", "setup, slow", "+0.549", "``u_port.port_valid$_DFF_PN0_/Q``", "``g_pair[1].u_pair.u_slip_ramp.reached$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+0.639", "``g_pair[0].u_pair.rover_gain_2[2]$_DFF_PN0_/Q``", "``g_pair[0].u_pair.u_rover_q_product.scaled_delayed[15]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+0.663", "``g_pair[0].u_pair.rover_address[3]$_DFF_PN0_/Q``", "``g_pair[0].u_pair.rover_sin[1]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+0.670", "``g_pair[0].u_pair.base_gain_2[3]$_DFF_PN0_/Q``", "``g_pair[0].u_pair.u_base_q_product.scaled_delayed[15]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+0.684", "``g_pair[0].u_pair.phase[0]$_DFFE_PN0P_/Q``", "``g_pair[0].u_pair.phase[23]$_DFFE_PN0P_/D``", "clk_sample"
   "cpg_tile", "func", "hold, fast", "+0.085", "``scan_in[5]``", "``g_pair[0].u_pair.base_sin[7]$_DFF_PN0_/SCD``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.115", "``u_port.port_data[4]$_DFF_PN0_/Q``", "``scan_out[0]``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.373", "``scan_in[1]``", "``u_port.port_data[11]$_DFF_PN0_/SCD``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.395", "``scan_in[0]``", "``g_pair[0].u_pair.config_rover_code[59]$_DFFE_PN0P_/SCD``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.448", "``u_port.truth_data[57]$_DFF_PN0_/Q``", "``truth_data[57]``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.452", "``u_port.truth_data[53]$_DFF_PN0_/Q``", "``truth_data[53]``", "clk_sample"
   "cpg_tile", "shift", "hold, fast", "+0.085", "``scan_in[5]``", "``g_pair[0].u_pair.base_sin[7]$_DFF_PN0_/SCD``", "clk_sample"

.. csv-table:: Worst paths of cpg_top_g175
   :header: "level", "mode", "check", "slack (ns)", "startpoint", "endpoint", "path group"

   "cpg_top", "func", "setup, slow", "+0.094", "``dac_enable``", "``u_combiner.enable_sample$_DFF_PP0_/D``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.191", "``u_reset_sample.stage[1]$_DFF_PN0_/Q``", "``u_tile_3/rst_sample_n``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.252", "``u_reset_sample.stage[1]$_DFF_PN0_/Q``", "``u_tile_2/rst_sample_n``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.377", "``u_slip_scheduler.u_divider.remainder[0]$_DFFE_PP_/Q``", "``u_slip_scheduler.u_divider.remainder[9]$_DFFE_PP_/D``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.401", "``u_slip_scheduler.u_divider.remainder[0]$_DFFE_PP_/Q``", "``u_slip_scheduler.u_divider.remainder[4]$_DFFE_PP_/D``", "clk_sample"
   "cpg_top", "func", "hold, fast", "+0.093", "``dac_enable``", "``u_combiner.enable_sample$_DFF_PP0_/D``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.713", "``dac_enable``", "``u_combiner.enable_sample$_DFF_PP0_/D``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+13.105", "``u_combiner.dac_data[8]$_DFF_P_/Q``", "``dac_data[8]``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+13.140", "``u_combiner.dac_data[26]$_DFF_P_/Q``", "``dac_data[26]``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+13.146", "``u_combiner.dac_data[13]$_DFF_P_/Q``", "``dac_data[13]``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+13.171", "``u_combiner.dac_data[40]$_DFF_P_/Q``", "``dac_data[40]``", "clk_sample"
   "cpg_top", "shift", "hold, fast", "+0.093", "``dac_enable``", "``u_combiner.enable_sample$_DFF_PP0_/D``", "clk_sample"
