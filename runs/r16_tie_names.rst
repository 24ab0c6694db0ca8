R16: first sign-off on the released outline, stopped on the top's tie names
===========================================================================

``make signoff`` of both grades ran side by side on commit 737ec6b, each in a new clone.
Both tiles passed every check but the record, whose figures the release moves on
purpose:

::

    FAIL  record       13 of 18 items passed, 0 s
            fail cell_area_um2: 3.6069e+05, recorded as 3.9782e+05 (within 7.96e+03)
            fail power_mw: 22.845, recorded as 36.578 (within 0.732)
            fail setup_slack_ns: 1.0944, recorded as 1.24 (within 0.133)
            fail synth_cells: 15910, recorded as 19530 (within 391)
            fail wire_length_um: 8.8748e+05, recorded as 1.0384e+06 (within 2.08e+04)
    SIGNOFF FAIL cpg_tile (not signed off): 28 passed; failed: record; ...

The top failed at both grades on its final netlist:

::

    error run: yosys exited with 1: .../cpg_top/layout/final.v:58422: ERROR: Failed to detect width for identifier \_14944__74!
    FAIL  parasitics   0 of 3 items passed, 448 s
            fail slow_1p08V_125C: 478 of 17175 loaded nets have no or partial parasitics (unrouted or open?): _14944__0, ...

Cause and fix
-------------

The grouped tie cells of dbe2527 and their output nets had the same names (``_14944__0``
and so on), 514 of them, so the written Verilog declared each name as a wire and as a
cell, and the parasitics of those nets were not matched. Commit 8b660a7 names the nets
``NAME_out``, and a rebuilt top's netlist has no name twice. The run was stopped there,
and R17 runs with ``--record``.

Budget check on the first routed tiles
--------------------------------------

The tiles of R16 are the first routed tiles of the release, so the savings were budgeted
on them. From ``make power-classes``:

.. list-table::
   :header-rows: 1

   * - class, one tile
     - 150 MHz, R13
     - 150 MHz, R16
     - 175 MHz, R13
     - 175 MHz, R16
   * - registers behind the new gates
     - none
     - 1,594, 0.717 mW
     - none
     - 1,594, 0.830 mW
   * - enable registers behind a pair gate
     - 2,254, 13.171 mW
     - 916, 6.264 mW
     - 2,254, 15.186 mW
     - 916, 7.244 mW
   * - other registers behind a pair gate
     - 438, 3.927 mW
     - 438, 3.892 mW
     - 438, 4.503 mW
     - 438, 4.500 mW
   * - enable and plain registers on a free clock
     - 667, 4.345 mW
     - 411, 2.987 mW
     - 667, 5.055 mW
     - 411, 3.487 mW
   * - clock gates
     - 2, 0.016 mW
     - 24, 0.065 mW
     - 2, 0.019 mW
     - 24, 0.075 mW
   * - clock-tree buffers
     - 540, 10.321 mW
     - 590, 4.293 mW
     - 556, 12.114 mW
     - 617, 5.014 mW
   * - other buffers and delay cells
     - 6,076, 1.178 mW
     - 3,955, 1.086 mW
     - 6,108, 1.472 mW
     - 3,855, 1.269 mW
   * - logic
     - 12,770, 3.622 mW
     - 10,933, 3.541 mW
     - 12,966, 4.266 mW
     - 10,987, 4.227 mW
   * - tile
     - 36.578 mW
     - 22.845 mW
     - 42.615 mW
     - 26.647 mW

Each tile saves 13.73 mW at 150 MHz and 15.97 mW at 175 MHz, so the four tiles save 54.9
and 63.9 mW against the 38.3 and 43.8 mW that the targets need from the block. The gates
and their registers cost 0.78 and 0.91 mW a tile, counted in these totals. A gated register
takes 0.45 uW where an enable register took 5.8 uW, and the tree takes less than half,
although it has more buffers, because the leaves behind a closed gate stop and the tree
is four levels shallower. No further saving is needed at either grade. The tile's mean
insertion at the slow corner is 1.182 ns at 150 MHz and 1.176 ns at 175 MHz, against 1.56.
