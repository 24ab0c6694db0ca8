R12: per-corner hand-off constraints, and make signoff of both grades
=====================================================================

In R11 every check passed at both grades but one: the top's stand-alone constraints at
175 MHz, written for the hand-off, gave a clean session up to 124 ps of hold away from
the level's own timing, against the check's 5 ps.

::

    sdc check: cpg_top func fast: slack in ns hold 0.0319 (database 0.0572), port hold 0.0319 (database 0.0572), every name matches: FAIL
    sdc check: cpg_top func slow: slack in ns setup 0.0439 (database 0.0491), hold 0.1350 (database 0.2587), port setup 0.0439 (database 0.0491), port hold 0.1350 (database 0.2767), every name matches: FAIL

Cause
-----

Every port budget counts from the register whose clock arrival is nearest the mean, and
the level's own session finds that register at each corner (``u_nav_buffer_b.read_data[29]``
at the slow corner, ``u_combiner.capture_rover_i[58]`` at the fast one at 175 MHz). The
written file served every corner, so it named one register for both
(``u_packet_decoder.config_words[46]``). The DAC registers share a different part of the
clock tree with that register than with each corner's own, so the credit for the shared
clock path on the DAC ports moved by up to 124 ps. Two earlier attempts, keeping the DAC
hold padding and leaving port registers out of the candidates, did not close it at
175 MHz (R10, R11).

Fix
---

Commit 2a71454 writes one SDC a level, mode and corner (slow, typical and fast), each
naming its own corner's reference register, and the check and the hand-off check read the
file of the corner that they time. Nothing that the layout or sign-off reads changed.
Before the clean run, the new files were written and checked on copies of R11's routed
databases, where every check of both grades matched the level's own slack to 0.1 ps, and
the broken-copy check failed on the renamed port in all three files.

.. list-table::
   :header-rows: 1

   * - ``cpg_top`` at 175 MHz, ``func``
     - level's own session (ns)
     - R11, one file
     - R12, the corner's file
   * - setup, slow
     - 0.0491
     - 0.0439
     - 0.0491
   * - hold, slow
     - 0.2587
     - 0.1350
     - 0.2587
   * - port hold, slow
     - 0.2767
     - 0.1350
     - 0.2767
   * - hold, fast
     - 0.0572
     - 0.0319
     - 0.0572

Run
---

``make signoff THREADS=7`` and ``make signoff THREADS=7 GRADE=g175`` ran side by side on
commit 2a71454, each in a new clone with an empty build folder and the locked limits beside
it, followed by ``make handoff handoff-check SIGNOFF_RUN=R12``. The runs took 51 and 49
minutes. Both exited 0, so every script of the project passed at both grades.

::

    SIGNOFF PASS cpg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS cpg_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS cpg_tile_g175: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS cpg_top_g175: 31 passed; not applicable: frozen, rebuilt, faults

The lock check ran this time and passed at every name. For the grade's names it notes
that their limits files are the project's own, since the grade's limits are copies of the
released ones with the period and the DAC budget changed. Every figure of the four sign-off
reports equals R11's but the simulation times, and ``runs/signoff/`` holds the command's
output of R12.

::

    sdc check: cpg_top func slow: slack in ns setup 0.0491 (database 0.0491), hold 0.2587 (database 0.2587), port setup 0.0491 (database 0.0491), port hold 0.2767 (database 0.2767), every name matches: pass
    sdc check: cpg_top func fast: slack in ns hold 0.0572 (database 0.0572), port hold 0.0572 (database 0.0572), every name matches: pass
    flat: slow func setup wns 0.431 tns 0.000 ns, hold wns 0.315 tns 0.000 ns: pass         (150 MHz)
    flat: fast func setup wns 1.445 tns 0.000 ns, hold wns 0.075 tns 0.000 ns (setup not judged): pass
    flat: slow func setup wns 0.049 tns 0.000 ns, hold wns 0.259 tns 0.000 ns: pass         (175 MHz)
    flat: fast func setup wns 0.718 tns 0.000 ns, hold wns 0.057 tns 0.000 ns (setup not judged): pass
    utilization: 61.8%, target 60% within 2 points: pass                                   (175 MHz tile)
    utilization: 62.9%, target 62% within 2 points: pass                                   (175 MHz top)
    worst metal ratio 199.2 at (1332.800, 366.470) um in cpg_top                           (150 MHz)
    worst metal ratio 199.6 at (1915.555, 390.360) um in cpg_top                           (175 MHz)

Utilization at 150 MHz is 61.9% and 62.8%, as in R11. Each grade's hand-off holds 35
files, six of them the SDC of each level, and the view-load check passed in all 24
sessions, each reading its own corner's file. At 175 MHz the top now reads +0.049 ns setup
and +0.259 ns hold at the slow corner and +0.057 ns hold at the fast one, the level's own
figures, where R11's single file gave +0.044, +0.135 and +0.032.

Worst paths
-----------

From ``make worst-paths`` on each grade's R12 sign-off run. Every row equals R11's.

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
