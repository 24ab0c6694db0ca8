R19: first sign-off on the new dies, 0.014 mW over the power goal at 150 MHz
============================================================================

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` and the same with ``GRADE=g175`` ran side
by side on commit a659f92, each in a new clone with an empty build folder and the locked
limits beside it (39 minutes each). The 175 MHz grade signed off in full and
``make signoff`` exited 0. At 150 MHz the top failed one goal:

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    FAIL  goals        7 of 8 items passed, 0 s
            fail power_mw: 119.46 (at most 119.45)
    SIGNOFF FAIL cpg_top (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_g175: 30 passed; not applicable: frozen, rebuilt, faults, record

Every script of the project passed at both grades, the utilization and floorplan checks
of both levels included (tile 61.7% and 61.5% placed, top 62.8% at both grades), so the
150 MHz ``make signoff`` exited 2 on the power goal alone.

Cause
-----

From ``make power-classes`` at 150 MHz, against R17 on the released dies:

.. list-table::
   :header-rows: 1

   * - class
     - tile, R17
     - tile, R19
     - top's own cells, R17
     - top's own cells, R19
   * - registers, all classes
     - 13.860 mW
     - 13.830 mW
     - 16.032 mW
     - 15.934 mW
   * - clock-tree buffers
     - 590, 4.293 mW
     - 605, 4.321 mW
     - 695, 8.759 mW
     - 679, 8.552 mW
   * - other buffers and delay cells
     - 1.086 mW
     - 1.109 mW
     - 1.908 mW
     - 1.802 mW
   * - logic
     - 3.541 mW
     - 3.626 mW
     - 1.089 mW
     - 1.089 mW
   * - level
     - 22.845 mW
     - 22.951 mW
     - 28.070 mW
     - 27.660 mW

The top's shorter wires gave back 0.41 mW, but each denser tile takes 0.106 mW more, 0.42
mW for four. The tile's wire is 0.3% shorter, yet its wire capacitance at the typical
corner rose from 137.6 to 138.6 pF, and its hold buffers from 107 to 202, because its
input port registers now sit up to 53 ps after the tile's mean clock arrival (R17: 3 ps
before it), so the inputs, timed from the mean, need more padding.

Three remedies were tried on the 150 MHz layouts, each measured with
``signoff run --only power`` in a clone of its own:

.. list-table::
   :header-rows: 1

   * - trial
     - tile
     - block
   * - R19 as run
     - 22.951 mW
     - 119.46 mW
   * - tile area recovery at 50%, setup margin 0.05 ns
     - 23.210 mW
     -
   * - tile area recovery at 50%, setup margin 0.5 ns
     - 23.015 mW
     -
   * - tile inputs padded for hold to the fast corner's need alone
     - 22.943 mW (26.626 mW at 175 MHz, R19 26.592)
     -
   * - top's leaf clusters sized from ``sg13g2_buf_4`` at the slow corner
     - 22.951 mW
     - 118.26 mW (136.31 mW at 175 MHz, R19 138.81)

Recovery downsizes drivers, and the slower edges cost more internal power in their loads
than the smaller cells save. The hold padding moved the tile's power by less than
placement noise. The top's tree, however, still used the stock sink clusters with
``sg13g2_buf_8`` and ``sg13g2_buf_16`` leaves, while the tile has sized its leaves from
``sg13g2_buf_4`` since release 1.2. With the tile's rule the top's tree has 714 buffers
on ``clk_sample`` and the trial gave:

::

    flat: slow func setup wns 0.559 tns 0.000 ns, hold wns 0.310 tns 0.000 ns: pass    (150 MHz; R19 +0.249)
    flat: fast func setup wns 0.777 tns 0.000 ns, hold wns 0.053 tns 0.000 ns (setup not judged): pass   (175 MHz; R19 +0.012)
    clocks: clk_sample  3557 registers, latency min 2.148 mean 2.233 max 2.339 ns, skew 0.191 ns   (150 MHz, slow)

The tree, floorplan and clock-gate checks passed at both grades. Commit 68c98a1 takes the
tile's leaf rule into the top's settings for both grades.

Pin maps
--------

``make pin-report`` of both grades showed that the two grades do not share one pin map,
although they share the dies. The pin placer chose each group's place inside its stretch
from the netlist, so on the new dies the tile's parameter, truth and navigation groups and
the top's host and DAC groups stood up to 21 um apart between the grades:

::

    group navigation  48 ports, south edge, Metal2, from 388.80 to 433.92 um    (150 MHz tile)
    group navigation  48 ports, south edge, Metal2, from 367.68 to 412.80 um    (175 MHz tile)
    group output      65 ports, east edge, Metal3, from 661.08 to 714.84 um     (150 MHz top)
    group output      65 ports, east edge, Metal3, from 669.48 to 723.24 um     (175 MHz top)

``make pin-report`` on the databases of R17 shows the same on the released dies (the top's DAC group 7.56 um
apart). Commit 00da84a centres each group in its stretch at two tracks a pin, so the pin
map follows from the die and the port list alone. In trial runs of both grades the DEF
pins of both levels were identical, and the floorplan, utilization, tree, gate and
register checks passed. R20 runs on that commit.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - 150 MHz
     - 175 MHz
   * - worst setup, tile and top
     - +0.909 ns, +0.597 ns
     - +0.265 ns, +0.320 ns
   * - worst hold, tile and top
     - +0.091 ns, +0.115 ns
     - +0.077 ns, +0.042 ns
   * - flat, setup and hold
     - +0.249 ns, +0.094 ns
     - +0.052 ns, +0.012 ns
   * - block power
     - 119.46 mW
     - 138.81 mW
   * - top's mean ``clk_sample`` latency, slow
     - 2.127 ns
     - 2.146 ns
   * - tile's mean insertion, slow
     - 1.175 ns
     - 1.151 ns
   * - strict antenna deck, worst metal ratio of 200
     - 199.5, 433 gate shapes over 150
     - 199.5, 467 gate shapes over 150
