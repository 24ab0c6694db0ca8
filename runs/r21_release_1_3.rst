R21: release 1.3, both grades on one smaller outline
====================================================

Run
---

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` and the same with ``GRADE=g175`` ran side
by side on commit 546fbea, each in a new clone with an empty build folder and the locked
limits beside it (39 and 38 minutes), followed by ``make handoff handoff-check`` and the
report targets (``power-classes``, ``repair-classes``, ``clock-report``, ``pin-report``,
``worst-paths``, ``doc-images``). Both ``make signoff`` runs exited 0:

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_g175: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable in a run with ``--record``, which wrote the new figures
into ``runs/signoff.csv``. The goals passed at every name: the block's power at release
1.2's figures, the top's mean latency, the tile's insertion and the new die areas. Every
script of the project passed at both grades, and ``signoff/pending`` is empty:

::

    utilization: 61.7%, target 60% within 2 points: pass          (150 MHz tile; 61.5% at 175 MHz)
    utilization: 62.8%, target 62% within 2 points: pass          (150 MHz top; 62.9% at 175 MHz)
    floorplan check: 50 passed, 0 failed                          (tile, both grades; 83 at the top)
    flat: slow func setup wns 0.585 tns 0.000 ns, hold wns 0.298 tns 0.000 ns: pass        (150 MHz)
    flat: fast func setup wns 1.539 tns 0.000 ns, hold wns 0.085 tns 0.000 ns (setup not judged): pass
    flat: slow func setup wns 0.122 tns 0.000 ns, hold wns 0.240 tns 0.000 ns: pass        (175 MHz)
    flat: fast func setup wns 0.756 tns 0.000 ns, hold wns 0.055 tns 0.000 ns (setup not judged): pass
    reset-x: 3959 passed, 0 failed
    scan shift: 8 passed, 0 failed                                (tile; 40 at the top with its tiles)
    register check: 10 passed, 0 failed                           (placed and final tile, and the kit)
    tree check: 52 passed, 0 failed                               (tile; 107 at the top)
    antennas: PASS

The first-transfer bench (both periods, four phases each), the routed netlists'
equivalence, the stand-alone constraints (12 sessions a grade) and the routed-layout
check passed as well.

The repair classes failed in this run on the new port buffers of 546fbea, whose names
the buffer insertion numbers (``test_mode_port_buffer18150``). Commit fa34d4f mends the
pattern of that report script, which no stage of the flow reads, and the classes below
were made again with it from R21's databases.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R17, 150 / 175 MHz
     - R21, 150 / 175 MHz
   * - tile die
     - 749.28 x 839.16 um, 628,766 um2
     - 719.04 x 805.14 um, 578,928 um2
   * - top die
     - 3,298.56 x 1,674.54 um, 5,523,571 um2
     - 3,184.80 x 1,617.84 um, 5,152,497 um2
   * - tile start and placed
     - 54.5% and 56.8% / 54.7% and 56.5%
     - 59.3% and 61.7% / 59.5% and 61.5%
   * - top start and placed
     - 61.5% and 62.2% / 61.5% and 62.3%
     - 61.9% and 62.8% / 62.0% and 62.9%

Power
-----

From ``make power-classes``, typical corner, the workload of the top's bench:

.. list-table::
   :header-rows: 1

   * - class
     - tile, 150 MHz, R17 and R21
     - top's own cells, 150 MHz
     - tile, 175 MHz
     - top's own cells, 175 MHz
   * - registers, all classes
     - 13.860 and 13.832 mW
     - 16.032 and 15.890 mW
     - 16.061 and 16.093 mW
     - 18.544 and 18.246 mW
   * - clock gates
     - 0.065 and 0.066 mW
     - 0.113 and 0.113 mW
     - 0.075 and 0.076 mW
     - 0.130 and 0.130 mW
   * - clock-tree buffers
     - 590, 4.293 and 615, 4.492 mW
     - 695, 8.759 and 837, 7.294 mW
     - 617, 5.014 and 604, 5.043 mW
     - 698, 10.207 and 795, 8.200 mW
   * - other buffers and delay cells
     - 1.086 and 1.108 mW
     - 1.908 and 1.963 mW
     - 1.269 and 1.221 mW
     - 2.194 and 2.864 mW
   * - logic
     - 3.541 and 3.575 mW
     - 1.089 and 1.084 mW
     - 4.227 and 4.259 mW
     - 1.287 and 1.276 mW
   * - level
     - 22.845 and 23.074 mW
     - 28.070 and 26.513 mW
     - 26.647 and 26.692 mW
     - 32.557 and 30.910 mW

.. list-table::
   :header-rows: 1

   * - block, ``cpg_top`` with its four tiles
     - R17
     - R21
     - goal
   * - 150 MHz
     - 119.45 mW
     - 118.81 mW
     - at most 119.45 mW
   * - 175 MHz
     - 139.14 mW
     - 137.68 mW
     - at most 139.14 mW

The top's tree, with leaves sized from ``sg13g2_buf_4``, has more buffers but 1.47 and
2.01 mW less clock power. Each denser tile takes 0.23 mW more at 150 MHz and 0.05 mW
more at 175 MHz, mostly in its tree, which the new pin map and the shorter core changed.

Added cells
-----------

``make repair-classes`` against the synthesized netlists with scan flops:

.. list-table::
   :header-rows: 1

   * - level and grade
     - placed, R17 and R21
     - final, R17 and R21
     - hold buffers in the final database, R17 and R21
   * - tile, 150 MHz
     - 13,800 and 13,643 um2
     - 28,965 and 29,424 um2
     - 107 and 157
   * - top, 150 MHz
     - 41,653 and 43,660 um2
     - 58,952 and 55,963 um2
     - 211 and 190
   * - tile, 175 MHz
     - 11,033 and 11,422 um2
     - 27,800 and 27,595 um2
     - 109 and 148
   * - top, 175 MHz
     - 42,452 and 46,879 um2
     - 57,994 and 56,637 um2
     - 87 and 164

The top's final database has 2,524 and 3,400 um2 less clock-tree buffer area (buffers of
4 in place of 8 and 16 at the leaves), and at 150 MHz its placement added 829 um2 more
capacitance repair and 622 um2 more wire-length repair than R17, on the pins' new places. The tiles' hold buffers rose at the inputs, whose
port registers now sit nearer the tile's mean clock arrival or after it.

Clocks
------

From ``make clock-report``, mean latency of the registers from the level's clock pin and
skew over them, in ns:

.. list-table::
   :header-rows: 1

   * - level and grade
     - slow, R17 and R21
     - typical
     - fast
     - skew at slow, R17 and R21
   * - top, 150 MHz
     - 2.331 and 2.295
     - 1.464 and 1.454
     - 0.976 and 0.985
     - 0.217 and 0.210
   * - tile, 150 MHz
     - 1.184 and 1.231
     - 0.742 and 0.772
     - 0.486 and 0.506
     - 0.106 and 0.113
   * - top, 175 MHz
     - 2.202 and 2.258
     - 1.386 and 1.427
     - 0.923 and 0.963
     - 0.163 and 0.165
   * - tile, 175 MHz
     - 1.179 and 1.178
     - 0.742 and 0.742
     - 0.488 and 0.491
     - 0.078 and 0.094

Sign-off's goals read the top's mean latency at the slow corner as 2.300 ns (150 MHz) and
2.260 ns (175 MHz), and the tile's mean insertion as 1.227 and 1.173 ns, against 2.8 and
1.56 ns. The tile's skew at 175 MHz rose from 78 to 94 ps. Every slack and sign-off's
clock checks pass.

Timing, IR drop and antennas
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 150 MHz, R17 and R21
     - 175 MHz, R17 and R21
   * - worst setup, tile
     - +1.094 and +0.864 ns
     - +0.303 and +0.393 ns
   * - worst setup, top
     - +0.849 and +0.731 ns
     - +0.132 and +0.186 ns
   * - worst hold, tile and top (fast)
     - +0.084, +0.121 and +0.100, +0.117 ns
     - +0.080, +0.070 and +0.090, +0.105 ns
   * - flat, setup and hold
     - +0.616, +0.090 and +0.585, +0.085 ns
     - +0.059, +0.037 and +0.122, +0.055 ns
   * - ``dac_enable`` at 175 MHz, setup and hold
     -
     - +0.317, +0.070 and +0.235, +0.105 ns
   * - IR drop, ``VDD``, tile and top
     - 0.197%, 0.294% and 0.166%, 0.295%
     - 0.237%, 0.343% and 0.200%, 0.341%
   * - IR drop, ``VSS``, tile and top
     - 0.117%, 0.258% and 0.132%, 0.294%
     - 0.136%, 0.301% and 0.165%, 0.340%
   * - strict antenna deck, worst metal ratio (limit 200)
     - 199.8 and 200.0
     - 199.1 and 199.8

The worst setup paths are the tile's code-NCO bit index and slip ramp into the rover
offset, and the top's reset into a tile. The strict antenna deck passes, but at 150 MHz
its worst gate, on Metal3 at the top at (1709.6, 743.6) um, reads exactly the limit of
200.0, with 357 gate shapes between 150 and 200 (387 at 175 MHz). The margin is gone at
that gate, and it stands among the known limitations.

Hand-off and what was not run
-----------------------------

The hand-off of this run was written in the recording clone, so its manifest marks
546fbea dirty. The release's hand-off was written again from clean checkouts of commit
848ac5f, which records R21, with R21's sign-off reports copied into their build folders:
both manifests name 848ac5f with no dirty mark, all 35 files of each grade have the same
SHA-256 as R21's, and ``make handoff-check`` passes at both grades.

Not run: the strict antenna deck's worst gate was not mended, and metal density, glitch
power and IR drop with the chip's own supply remain unchecked, as in release 1.2.
