R3: reset and scan budgets
==========================

R2's worst tile paths were recovery checks from ``rst_sample_n``:

.. code-block:: text

   Startpoint: rst_sample_n (input port clocked by clk_sample)
   u_sum.sum_base_i[11]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)  6.255  6.336  -0.082 (VIOLATED)

The tile gave every input half the period as outside delay, but the reset reaches about
3,400 flops through its own buffer tree, and 3.33 ns does not cover it. The reset is driven
by the top's synchronizer, whose register and buffered wire reach every tile within 1.5
ns. The tile's reset budget is now 1.5 ns outside, and the top times the same path
against the tile's timing view. The tile went to +0.972 ns.

The top then showed -0.132 ns from ``scan_in`` ports on the west edge to the scan inputs
of ``u_tile_3`` at the east, in functional mode:

.. code-block:: text

   u_tile_3/scan_in[5] (cpg_tile)   6.071   6.203   -0.132 (VIOLATED)

In functional mode ``scan_en`` is held at 0, so no tile flop takes its scan input, but the
tile's timing view cannot follow the case analysis through its pins. The functional
constraints drop the paths from ``scan_in`` to the tiles' scan inputs, with that reason;
shift mode still times them at 25 MHz. The top went to +0.449 ns, with a combiner sum at
+0.465 ns as the worst register path.

.. list-table::
   :header-rows: 1

   * - level
     - WNS before
     - WNS after
     - TNS after
   * - tile
     - -0.082 ns
     - +0.972 ns
     - 0
   * - top
     - -0.132 ns
     - +0.449 ns
     - 0

Sign-off's early run on the placed DEF of the top then stopped on via rules of the kit's
technology LEF, which the flow had read but sign-off's platform lacks. The flow now reads
the platform's LEFs, and the early run passes at both levels. The placed netlists are
proved equal to the RTL with ``scan_en`` held at 0.
