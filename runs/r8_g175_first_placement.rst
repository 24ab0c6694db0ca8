R8: first placement of the 175 MHz grade
=========================================

The grade's first run, ``make GRADE=g175`` on commit 3ef7acf, synthesized both levels at
5.714 ns from the frozen RTL and placed them in the released outlines. That commit's top
lacked its grade settings file and named a port-register stage whose script came in the
next commit, so the run used the settings file of 640af4c cut to its die size and left
the stage out. The flow is otherwise the released one. The class tables were written by
``flow/path_classes.tcl`` on the run's databases, at the slow corner with estimated
wires. The tile is shown at detailed placement with ideal clocks. The top is shown behind
its clock tree, because with ideal clocks the tiles' views carry their own insertion
delay into every tile output (the tile scan outputs read -0.527 ns there).

Synthesis gave 19,724 cells in the tile (19,530 at 150 MHz) and 365,092 um2 with scan
flops, 60.0% of the released core. The top gave 347,383 um2, 62.0% with the macros.

.. list-table:: cpg_tile at detailed placement, ideal clocks
   :header-rows: 1

   * - class
     - endpoints
     - worst slack (ns)
     - worst path
   * - tile_sum
     - 168
     - +0.701
     - ``u_sum.enabled_delay_4[0]$_DFF_PN0_/Q`` to ``u_sum.sum_rover_i[15]$_DFF_PN0_/D``
   * - slip_ramp
     - 1304
     - +0.742
     - ``g_pair[0].u_pair.u_slip_ramp.running$_DFFE_PN0P_/Q`` to ``g_pair[0].u_pair.rover_offset[46]$_DFFE_PN0P_/D``
   * - products
     - 528
     - +0.756
     - ``g_pair[1].u_pair.rover_gain_2[2]$_DFF_PN0_/Q`` to ``g_pair[1].u_pair.u_rover_q_product.scaled_delayed[15]$_DFF_PN0_/D``
   * - phase_accumulator
     - 416
     - +0.776
     - ``g_pair[1].u_pair.rate[0]$_DFFE_PN0P_/Q`` to ``g_pair[1].u_pair.frequency[22]$_DFFE_PN0P_/D``
   * - code_nco
     - 304
     - +0.790
     - ``g_pair[0].u_pair.rover_code_rate[1]$_DFFE_PN0P_/Q`` to ``g_pair[0].u_pair.u_rover_code.bit_index[5]$_DFFE_PN0P_/D``
   * - other
     - 3872
     - +0.809
     - ``g_pair[1].u_pair.shadow_diff_code_rate[1]$_DFFE_PN0P_/Q`` to ``g_pair[1].u_pair.rover_code_rate[31]$_DFFE_PN0P_/D``
   * - reset_recovery
     - 3359
     - +1.280
     - ``rst_sample_n`` to ``g_pair[1].u_pair.config_rover_code[40]$_DFFE_PN0P_/RESET_B``
   * - outputs
     - 152
     - +1.799
     - ``u_port.truth_data[59]$_DFF_PN0_/Q`` to ``truth_data[59]``
   * - inputs
     - 126
     - +2.114
     - ``scan_in[0]`` to ``g_pair[0].u_pair.config_rover_code[59]$_DFFE_PN0P_/SCD``

The tile meets 5.714 ns in every class, and sign-off's timing of its routed layout gave
+0.956 ns setup and +0.083 ns hold. The planned short classes of the tile (code NCOs,
slip ramp, phase accumulator, tile sum) are all within 0.11 ns of each other, with about
0.7 ns in hand.

.. list-table:: cpg_top behind the clock tree
   :header-rows: 1

   * - class
     - endpoints
     - worst slack (ns)
     - worst path
   * - dac_outputs
     - 65
     - +0.022
     - ``u_combiner.dac_data[23]$_DFF_P_/Q`` to ``dac_data[23]``
   * - dac_enable
     - 1
     - +0.056
     - ``dac_enable`` to ``u_combiner.enable_sample$_DFF_PP0_/D``
   * - tile_reset_pin
     - 4
     - +0.116
     - ``u_reset_sample.stage[1]$_DFF_PN0_/Q`` to ``u_tile_1/rst_sample_n``
   * - combiner
     - 923
     - +0.128
     - ``u_combiner.capture_base_q[19]$_DFF_P_/Q`` to ``u_combiner.sum_base_q[20]$_DFF_P_/D``
   * - tile_ports
     - 640
     - +0.153
     - ``u_tile_1/scan_out[2]`` to ``scan_out[18]``
   * - sram_read
     - 288
     - +0.154
     - ``u_geo_queue_b.u_macro/A_DOUT[51]`` to ``u_geo_queue_b.read_data[51]$_DFF_P_/D``
   * - sram_clients
     - 2798
     - +0.191
     - ``u_epoch_pipe.epoch_number[0]$_DFFE_PP1P_/Q`` to ``u_slip_scheduler.u_divider.remainder[5]$_DFFE_PP_/D``
   * - other
     - 3262
     - +0.220
     - ``u_slip_scheduler.slip_read_pointer[5]$_DFFE_PP0P_/Q`` to ``u_host_rx.u_fifo.rd_data[9]$_DFFE_PP0P_/D``
   * - inputs
     - 126
     - +0.263
     - ``scan_in[5]`` to ``u_geo_queue_b.read_data[32]$_DFF_P_/SCD``
   * - sram_inputs
     - 354
     - +0.297
     - ``u_slip_scheduler.slip_read_pointer[5]$_DFFE_PP0P_/Q`` to ``u_slip_queue.u_macro/A_ADDR[6]``
   * - reset_recovery
     - 817
     - +0.958
     - ``u_reset_sample.stage[1]$_DFF_PN0_/Q`` to ``u_geometry_feeder.read_address[0]$_DFFE_PP0P_/RESET_B``
   * - into_tiles
     - 472
     - +2.588
     - ``repeat_par_data[248]$_DFF_P_/Q`` to ``u_tile_3/par_data[56]``
   * - outputs
     - 35
     - +3.948
     - ``u_host_tx.m_axis_tdata[27]$_DFFE_PP0P_/Q`` to ``m_axis_tdata[27]``

At global route the top stopped under the flow's slack floor:

::

    global route: setup -0.993 ns, hold 0.098 ns, TNS -1.659 ns
    -0.993  u_reset_sample.stage[1]$_DFF_PN0_ -> u_tile_1 (rst_sample_n)
    -0.417  dac_enable (in) -> u_combiner.enable_sample$_DFF_PP0_/D
    -0.249  u_reset_sample.stage[1]$_DFF_PN0_ -> u_tile_0 (rst_sample_n)

Three classes are short, and their causes are these.

- The reset into the tiles. The top's reset net of 700 loads ran through 13 levels of
  buffers that repair strings as chains, 3.4 ns from the synchronizer to ``u_tile_1``,
  and each tile's reset runs through 9 (22 in the released tile) before its registers,
  which the tile's view turns into a setup time of 1.4 to 2.4 ns at its reset pin.
- ``dac_enable``. Its register was placed 755 um west of the pin, in the combiner, and the
  port buffer (``sg13g2_buf_1``) drove the 0.1 pF wire with a slew of 0.65 ns. The
  register's clock also arrived 0.4 ns before the reference register's at the slow corner.
- The DAC outputs met the budget by 5 to 14 ps, with a delay cell and a hold buffer on
  each, which the hold repair added with its margin of 0.1 ns.

The two structures that bear on every class were measured on this run.

.. list-table::
   :header-rows: 1

   * - structure
     - R7, 150 MHz
     - R8, first run at 175 MHz
   * - top ``clk_sample`` tree
     - 755 buffers in 30 levels for 3,567 sinks
     - 792 buffers in 33 levels; mean register arrival 3.79 ns at the slow corner, tile
       clock pins at 2.03 ns
   * - tile reset ``rst_sample_n``
     - 651 buffers in 22 levels for 3,359 sinks
     - 532 buffers in 9 levels
   * - top reset of the sample domain
     - 173 buffers in 18 levels for 700 sinks
     - 146 buffers in 13 levels

The top's registers wait for the tiles. The tree drives each tile's clock pin early by the
latest clock path of the tile's view (1.54 to 2.02 ns at the slow corner, by input slew),
and reaching the pins, the farthest 3.3 mm from the east-edge clock pin, took 2.03 ns with
buffers every 200 um. The registers' mean of 3.79 ns is those two and the leaf levels. A
root nearer the middle of the tile row would not shorten the path from the east pin to
``u_tile_0``; fewer, longer stages on it and a shallower tile tree would. With 5% OCV on
both sides of a port path, which share no part of the tree, the insertion costs such a
path about a tenth of itself, 0.38 ns here.

The reset trees are deep because repair buffers a net of hundreds or thousands of loads
as chains of buffers with two to eight loads each, one after another, and the released
flow's 4 by 4 grid of buffers in front of the tile's reset left each grid cell's 210 loads
to that. The fixes are recorded in R9.

The run records of the grade quote each level's worst paths from a sign-off run. This run
has none: the top stopped at global route, and the tile's sign-off timing output was
replaced by later runs before the path report existed. The class tables above stand in.
