R23: first sign-off of the twelve-pair derivative
=================================================

R23 ran ``make GRADE=p3 signoff THREADS=8`` from a clean checkout of commit 951eba7, with
the dies of R22, before any other change for the derivative. The run was stopped after
the sign-off command had judged both levels, because two faults had shown, and the
project's scripts were left to the next runs.

Verdicts
--------

::

    SIGNOFF FAIL cpg_tile_p3 (not signed off): 28 passed; failed: record
    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: repeat_nav_data[28] on Metal3 at
            u_tile_0/nav_rsp_data[28] (ratio 252.95, at most 200.00)
    FAIL  goals        5 of 6 items passed
            fail clock_arrival_clk_sample_func_slow_1p08V_125C_ns: 2.8151 (at most 2.8)
    SIGNOFF FAIL cpg_top_p3 (not signed off): 27 passed; failed: antenna, levels, goals, record

The record check fails at both levels because ``runs/signoff.csv`` has no row of the
derivative before its first run with ``--record``, and the top's level check fails
because it reads the tile's verdict. Every other check passed: the bench with twelve
pairs (the same four figures as the eight-pair block), gate-level simulation, coverage,
mutants, equivalence, the RTL comparison, timing in both modes at every corner, the
electrical, clock, port and constraint checks, routing, grid, IR drop, DRC and LVS.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpg_tile_p3``
     - ``cpg_top_p3``
   * - setup, slow corner
     - +0.743 ns
     - +0.752 ns
   * - hold, worst corner
     - +0.106 ns
     - +0.113 ns
   * - power, workload, typical corner
     - 32.85 mW
     - 158.93 mW with the four tiles
   * - mean clock arrival, slow corner
     - 1.422 ns
     - 2.815 ns
   * - cell area
     - 531,913 um2
     - 380,661 um2

Antenna fault
-------------

The net runs from the top's repeater register of ``nav_rsp_data[28]`` to the input buffer
of ``u_tile_0``, an ``sg13g2_buf_1`` about 30 um inside the pin. The top's diode beside
the tile input joins the net only on Metal4, so on Metal3 the top's wire to the pin and
the tile's own wire behind it are cut off from any diode, with the gate of the small
buffer alone. The flow's own check cannot see it, because the tile's abstract has no gate
area on its pins. Commit 2dfdd66 puts a diode at each input pin inside the tile (129 in
the three-pair tile), which joins the net on the lowest layers whatever the level above
brings. On the rebuilt derivative the sign-off antenna check of the top passes
(``signoff run signoff/cpg_top_p3.toml --only antenna``), and the strict deck reads the
worst gate of the top's GDS at 178.9, in a tile.

Clock latency
-------------

The top's die is 16% wider than the eight-pair top's, so its ``clk_sample`` tree reaches
farther from the pin on the east edge: the flow's clock report of this database gives the
same mean as sign-off, 2.815 ns at the slow corner, with the tile clock pins at 1.503 to
1.542 ns. After the tile gained its diodes, the rebuilt top of the same settings came out
at 2.727 ns, so the figure moves by about 0.1 ns with small changes of placement.

The derivative's top therefore takes trunk buffers 1,200 um apart, where the eight-pair
tops keep 600 um. Trials of the top's stages from the floorplan on, with the tile of
commit 2dfdd66 and only the spacing changed, gave these figures from the flow's clock
report at the slow corner:

.. list-table::
   :header-rows: 1

   * - spacing
     - mean register latency
     - skew over the registers
     - DAC registers against the mean
     - flow's setup, slow
   * - 600 um
     - 2.727 ns
     - 0.211 ns
     - -0.079 to -0.060 ns
     - +0.702 ns
   * - 900 um
     - 2.055 ns
     - 0.386 ns
     - -0.125 to -0.105 ns
     - +0.555 ns
   * - 1,200 um
     - 2.060 ns
     - 0.379 ns
     - +0.021 to +0.039 ns
     - +0.737 ns

With 1,200 um the tree check, the gate check before and behind the tree and flat timing
at the slow and fast corners in both modes passed (flat setup +0.523 ns, hold +0.085 ns).
The skew over the top's registers nearly doubles, while the port registers of each group
stay within 39 ps of the mean. A first start of the release run on commit d915b40 was
stopped after twelve minutes, because this setting changed the derivative.
