R13: release 1.1 rebuilt as the power baseline
==============================================

Release 1.2 cuts the block's power by a fifth at both grades, so its baseline is a clean
rebuild of the release 1.1 commit, b447ada, with the new power report applied to the
result.

Run
---

``make signoff THREADS=7`` and ``make signoff THREADS=7 GRADE=g175`` ran side by side, each
in a new clone of b447ada with an empty build folder and the locked limits beside it. They
took 46 and 47 minutes, both exited 0, and every figure equals R12's.

::

    SIGNOFF PASS cpg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS cpg_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS cpg_tile_g175: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS cpg_top_g175: 31 passed; not applicable: frozen, rebuilt, faults

Power by class
--------------

``make power-classes`` on each grade's sign-off output, typical corner, the workload run of
the top's bench. The top's rows are its own cells. The block takes 191.294 mW at 150 MHz
and 218.788 mW at 175 MHz, the four tiles 146.313 and 170.459 mW of it.

.. list-table::
   :header-rows: 1

   * - class
     - tile, 150 MHz
     - top, 150 MHz
     - tile, 175 MHz
     - top, 175 MHz
   * - enable registers behind a pair gate
     - 2,254, 13.171 mW
     - none
     - 2,254, 15.186 mW
     - none
   * - other registers behind a pair gate
     - 438, 3.927 mW
     - none
     - 438, 4.503 mW
     - none
   * - enable registers on a free clock
     - 272, 1.434 mW
     - 2,010, 10.889 mW
     - 272, 1.673 mW
     - 2,010, 12.494 mW
   * - plain registers
     - 395, 2.911 mW
     - 1,964, 14.240 mW
     - 395, 3.382 mW
     - 1,964, 16.437 mW
   * - clock gates
     - 2, 0.016 mW
     - none
     - 2, 0.019 mW
     - none
   * - clock-tree buffers
     - 540, 10.321 mW
     - 867, 16.384 mW
     - 556, 12.114 mW
     - 630, 15.507 mW
   * - other buffers and delay cells
     - 6,076, 1.178 mW
     - 6,620, 2.153 mW
     - 6,108, 1.472 mW
     - 6,278, 2.347 mW
   * - logic
     - 12,770, 3.622 mW
     - 7,755, 1.146 mW
     - 12,966, 4.266 mW
     - 7,917, 1.350 mW
   * - SRAMs
     - none
     - 6, 0.169 mW
     - none
     - 6, 0.195 mW
   * - level
     - 36.578 mW
     - 44.981 mW
     - 42.615 mW
     - 48.330 mW

An enable register behind a pair gate takes 5.8 uW at 150 MHz on average, a plain one
7.4 uW, and a tree buffer 19 uW. The workload keeps every pair enabled, so the pair gates
save nothing here.

Added cells
-----------

``make repair-classes`` against the synthesized netlists with scan flops:

.. list-table::
   :header-rows: 1

   * - level and grade
     - placed
     - behind the tree
     - final
   * - tile, 150 MHz
     - +12,984 um2 (3.6%)
     - +29,693 um2 (8.2%)
     - +34,016 um2 (9.4%)
   * - top, 150 MHz
     - +43,981 um2 (12.7%)
     - +59,460 um2 (17.1%)
     - +66,922 um2 (19.3%)
   * - tile, 175 MHz
     - +11,242 um2 (3.1%)
     - +28,497 um2 (7.8%)
     - +34,895 um2 (9.6%)
   * - top, 175 MHz
     - +46,871 um2 (13.5%)
     - +52,396 um2 (15.1%)
     - +57,170 um2 (16.5%)

At the top at 150 MHz the placed growth is slew repair (11,717 um2), buffer trees on wide
nets (11,565 um2), tie cells (957, 6,946 um2), wire-length repair (5,930 um2), fanout and
capacitance repair (5,940 um2) and sizing (1,707 um2). One of the wide-net trees, 475
buffers and 4,710 um2, drives a constant: the tie-high net of the reset pins of 3,157
registers without a reset. That tree was taken out in dbe2527.
