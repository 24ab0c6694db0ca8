R20: one pin map and leaner top trees, stopped on a bare scan port at 175 MHz
=============================================================================

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` and the same with ``GRADE=g175`` ran side
by side on commit 00da84a, each in a new clone with an empty build folder and the locked
limits beside it (47 and 44 minutes). The commit adds two changes to R19's: the top's leaf
clock clusters are sized from ``sg13g2_buf_4`` as the tile's are (68c98a1), and every pin
is placed by script, so that both grades share one pin map (00da84a). The 150 MHz grade
signed off in full, and its ``make signoff`` exited 0. The 175 MHz top failed one check:

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    FAIL  electrical   18 of 19 items passed, 856 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[6]
    SIGNOFF FAIL cpg_top_g175 (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The run was stopped after the 175 MHz sign-off, before its project scripts.

Cause and fix
-------------

The scan pins now stand lower on the west edge (y 178.50 to 246.54 um). Placement put a
wire-length buffer (``max_length25561``) behind ``scan_in[6]``, and the timing repair at
global route, which removed 74 buffers, took it out, because no functional path crosses a
scan input:

::

    == place/placed        scan_in[6]: max_length25561 sg13g2_buf_4 A
    == groute/groute       scan_in[6]: u_diff_table.read_data\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 SCD

Commit 546fbea buffers again, after the repairs of the global-route stage, every port
whose net meets a cell other than a buffer, a delay cell, an antenna diode or a tile.
Trial runs of both grades buffered ``scan_in[6]`` at the 175 MHz top and ``test_mode`` in
the 150 MHz tile (which meets two clock gates directly; sign-off had not flagged it), and
``signoff run --only electrical`` passed at all four names. R21 runs on that commit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 150 MHz, R19
     - 150 MHz, R20
     - 175 MHz, R19
     - 175 MHz, R20
   * - block power
     - 119.46 mW
     - 118.39 mW
     - 138.81 mW
     - 137.68 mW
   * - tile power
     - 22.95 mW
     - 23.07 mW
     - 26.59 mW
     - 26.69 mW
   * - worst setup, tile and top
     - +0.909, +0.597 ns
     - +0.864, +0.907 ns
     - +0.265, +0.320 ns
     - +0.393, +0.186 ns
   * - worst hold, tile and top
     - +0.091, +0.115 ns
     - +0.100, +0.117 ns
     - +0.077, +0.042 ns
     - +0.090, +0.104 ns
   * - top's mean ``clk_sample`` latency, slow
     - 2.127 ns
     - 2.129 ns
     - 2.146 ns
     - 2.261 ns
   * - tile's mean insertion, slow
     - 1.175 ns
     - 1.227 ns
     - 1.151 ns
     - 1.173 ns

The top's sized leaves took 1.07 mW off the block at 150 MHz and 1.13 mW at 175 MHz, with
the pin map, against R19. The tiles' pins moved with the pin map, and each tile takes about
0.1 mW more than in R19.
