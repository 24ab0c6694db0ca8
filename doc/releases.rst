Petrel-CPG releases
===================

Release 1.7
-----------

Release 1.7 changes only the packet decoder, which takes every packet without waiting for
a strobe. A configuration that still waits in a pair when word A of the next
``PAIR_CONFIG`` to that pair arrives is never applied, so no strobe applies the words of
two packets (Petrel-CPG interface, Channel pair). The tiles' netlists and GDS are release
1.6's, and the dies, pin maps and spare cells are release 1.5's. The release is the commit
that records run R35, whose RTL, constraints, flow and sign-off configurations are those
of b55d115, on which R35 ran ``make signoff`` of each build from a clean checkout, with
the locked limits beside it.

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_g175: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS cpg_tile_p3: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_p3: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS cpg_tile_p3_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_p3_eco: 31 passed; not applicable: rebuilt, faults, record

Every script of the project passes at every build, ``signoff/pending`` is empty and
``make signoff`` exits 0 at every build, so release 1.7 is signed off. R35 ran with
``--record``, so its record check wrote the figures that later runs are compared with.

.. list-table::
   :header-rows: 1

   * - item
     - twelve pairs, 150 MHz (release 1.6)
     - eight pairs, 150 MHz (release 1.6)
     - eight pairs, 175 MHz (release 1.6)
   * - top utilization, start and placed
     - 62.7%, 63.3% (62.8%, 63.3%)
     - 62.5%, 63.4% (62.6%, 63.4%)
     - 62.6%, 63.4% (the same)
   * - power, workload
     - 158.00 mW (158.48 mW)
     - 118.11 mW (118.52 mW)
     - 136.98 mW (137.05 mW)
   * - setup, top
     - +0.748 ns (+0.397 ns)
     - +0.854 ns (+0.506 ns)
     - +0.070 ns (+0.140 ns)
   * - flat setup and hold
     - +0.338 and +0.065 ns (+0.229 and +0.065 ns)
     - +0.588 and +0.074 ns (+0.462 and +0.074 ns)
     - +0.030 and +0.055 ns (+0.046 and +0.055 ns)
   * - longest scan chain, top
     - 577 (578)
     - 569 (570)
     - 569 (570)

Release 1.6
-----------

Release 1.6 adds a memory built-in self-test of the six SRAMs at the top of every build,
started and read over the host link (``MEM_TEST``), with a collar in each SRAM wrapper and
both SRAM clock pins on the same early branch of the tree (SRAM clock lead 1.1 ns at every
grade). It mends two faults of the RTL: a truth record cut by the next strobe keeps its
epoch number and status, and one whose header was not taken is not sent; and the decoder
holds a ``PAIR_CONFIG`` for a pair until the strobe after that pair's previous word C,
while the pair's word A withdraws a configuration still waiting for its window, so that
no strobe applies the words of two packets. The final stage times the routed layout at
the scaled corners of sign-off, so the routed-layout check judges sign-off's figures. The
dies, pin maps and spare cells are release 1.5's. The twelve-pair tile's area recovery
keeps a guard band of 0.5 ns (R30). The release is the commit that records run R33, whose
RTL, constraints, flow and sign-off configurations are those of 456e0b5, on which R33 ran
``make signoff`` of each build from a clean checkout, with the locked limits beside it.

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_g175: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS cpg_tile_p3: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_p3: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS cpg_tile_p3_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_p3_eco: 31 passed; not applicable: rebuilt, faults, record

Every script of the project passes at every build, ``signoff/pending`` is empty and ``make signoff`` exits 0 at every build, so release 1.6 is signed off. R33 ran with ``--record``, so its record check wrote the figures
that later runs are compared with.

.. list-table::
   :header-rows: 1

   * - item
     - twelve pairs, 150 MHz (release 1.5)
     - eight pairs, 150 MHz (release 1.5)
     - eight pairs, 175 MHz (release 1.5)
   * - top utilization, start and placed
     - 62.8%, 63.3% (62.3%, 62.9%)
     - 62.6%, 63.4% (61.9%, 62.7%)
     - 62.6%, 63.4% (61.9%, 62.8%)
   * - power, workload, memory test idle
     - 158.48 mW (158.54 mW)
     - 118.52 mW (118.69 mW)
     - 137.05 mW (137.02 mW)
   * - power during the memory test (estimate)
     - 83.28 mW
     - 80.04 mW
     - 93.53 mW
   * - setup, tile and top
     - +0.664 / +0.397 ns
     - +0.978 and +0.506 ns (+1.205 and +0.557 ns)
     - +0.289 and +0.140 ns (+0.454 and +0.257 ns)
   * - flat setup and hold
     - +0.229 / +0.065 ns
     - +0.462 and +0.074 ns (+0.465 and +0.078 ns)
     - +0.046 and +0.055 ns (+0.168 and +0.056 ns)
   * - longest scan chain, top
     - 578 (535)
     - 570 (527)
     - 570 (527)

Release 1.5
-----------

Release 1.5 adds spare clusters at every level of every build, each quarter of a level's
spare flops behind a clock gate that stays closed in normal operation, a diode at each
signal input of the top, and a metal-only ECO stage, rehearsed once on the twelve-pair
block at both levels. The eight-pair dies grew for the spare cells to 725.76 x 808.92 um
(tile) and 3,210.72 x 1,632.96 um (top), within release 1.3's caps (R26). The twelve-pair
block keeps its outline and pin map. The RTL does not change. It is the commit that
records run R28 and the release's documents, 3a690fe, and its RTL, constraints, flow and
sign-off configurations are those of commit 3ed907f, on which R28 ran ``make signoff`` of each
build from a clean checkout, with the locked limits beside it. The commits after 3ed907f
change the hand-off check's count of drivers without parasitics (fe9287a), documents, run
records, pictures and ``runs/signoff.csv``.

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_g175: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_p3: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_p3: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_p3_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_p3_eco: 31 passed; not applicable: rebuilt, faults, record

Every script of the project passes at every build, ``signoff/pending`` is empty and
``make signoff`` exits 0 at every build, so release 1.5 is signed off. R28 ran with
``--record``, so its record check wrote the figures that later runs are compared with.

.. list-table::
   :header-rows: 1

   * - item
     - twelve pairs, 150 MHz (release 1.4)
     - eight pairs, 150 MHz (release 1.4)
     - eight pairs, 175 MHz (release 1.4)
   * - tile die
     - 872.64 x 971.46 um (the same)
     - 725.76 x 808.92 um, 587,081 um2 (719.04 x 805.14 um)
     - the same as 150 MHz
   * - top die
     - 3,696.00 x 1,874.88 um, 6.93 mm2 (the same)
     - 3,210.72 x 1,632.96 um, 5.24 mm2 (3,184.80 x 1,617.84 um)
     - the same as 150 MHz
   * - spare clusters, tile and top
     - 25 and 76
     - 16 and 64
     - 16 and 64
   * - tile utilization, start and placed
     - 59.9%, 61.9% (59.2%, 61.6%)
     - 59.3%, 61.5% (59.3%, 61.7%)
     - 59.5%, 61.6% (59.5%, 61.5%)
   * - top utilization, start and placed
     - 62.3%, 62.9% (61.9%, 62.5%)
     - 61.9%, 62.7% (61.9%, 62.8%)
     - 61.9%, 62.8% (62.0%, 62.9%)
   * - power, ``cpg_top`` with its four tiles, every spare gate closed
     - 158.54 mW (158.82 mW)
     - 118.69 mW (118.60 mW)
     - 137.02 mW (136.87 mW)
   * - the same with one quarter open, estimated
     - 158.95 to 159.28 mW
     - 119.00 to 119.17 mW
     - 137.42 to 137.59 mW
   * - mean ``clk_sample`` latency of the top's registers, slow corner
     - 2.333 ns (2.469 ns)
     - 2.316 ns (2.322 ns)
     - 2.256 ns (2.297 ns)
   * - mean insertion of the tile, slow corner
     - 1.413 ns (1.421 ns)
     - 1.182 ns (1.229 ns)
     - 1.170 ns (1.177 ns)
   * - worst setup and hold, tile
     - +0.312, +0.090 ns
     - +1.205, +0.090 ns
     - +0.454, +0.083 ns
   * - worst setup and hold, top
     - +0.699, +0.121 ns
     - +0.557, +0.115 ns
     - +0.257, +0.086 ns
   * - flat timing, setup and hold
     - +0.056, +0.070 ns
     - +0.465, +0.078 ns
     - +0.168, +0.056 ns
   * - strict antenna worst, tile and top
     - 180.0, 180.0
     - 178.7, 178.7
     - 175.3, 179.9
   * - longest scan chain
     - 610
     - 527
     - 527

The rehearsal changes the twelve-pair tile's epoch-relative counter and the top's
``dac_valid`` after reset with placed spare cells and metal alone (``eco/README.rst``).
Sign-off's ``frozen`` check found no cell added, removed, moved or resized at either
level, with 14 and 15 nets rerouted, and equivalence proved each ECO netlist equal to the
patched RTL's synthesis. Its views are not handed off.

The hand-off of each build was written from a clean checkout of 3a690fe, with R28's
sign-off reports copied beside it: each of the three manifests names 3a690fe with no dirty
mark and links all 35 files to R28's PASS reports, every file equals the one that R28's
own checkout wrote, byte for byte, and ``make handoff-check`` passes at every build. The
commits after 3a690fe change only the design review's coverage column and this record.
Release 1.4 stays buildable: a clean checkout of
51d5887 built both levels of the 150 MHz grade to GDS and views, placing at 61.7% and
62.8% as in R25.

Release 1.4
-----------

Release 1.4 adds the twelve-pair block, three pairs a tile, at 150 MHz, the size nearest
the plan, and keeps the eight-pair block of both grades on release 1.3's dies, pin maps
and grid. It is the commit that records run R25, and its RTL, constraints, flow and
sign-off configurations are those of commit 9ee527a, on which R25 ran ``make signoff`` of
each build from a clean checkout, with the locked limits beside it. The RTL differs from
release 1.3 only in the header that takes the pair count from a define. The eight-pair
netlists of both grades synthesize byte for byte as in release 1.3, and equivalence
proves them equal to release 1.3's RTL (R22).

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_g175: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_p3: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_p3: 30 passed; not applicable: frozen, rebuilt, faults, record

Every script of the project passes at every build, ``signoff/pending`` is empty and
``make signoff`` exits 0 at every build, so release 1.4 is signed off.

.. list-table::
   :header-rows: 1

   * - item
     - twelve pairs, 150 MHz
     - eight pairs, 150 MHz (release 1.3)
     - eight pairs, 175 MHz (release 1.3)
   * - tile die
     - 872.64 x 971.46 um, 847,735 um2
     - 719.04 x 805.14 um (the same)
     - the same
   * - top die
     - 3,696.00 x 1,874.88 um, 6.93 mm2
     - 3,184.80 x 1,617.84 um, 5.15 mm2 (the same)
     - the same
   * - tile utilization, start and placed
     - 59.2%, 61.6%
     - 59.3%, 61.7% (the same)
     - 59.5%, 61.5% (the same)
   * - top utilization, start and placed
     - 61.9%, 62.5%
     - 61.9%, 62.8% (the same)
     - 62.0%, 62.9% (the same)
   * - synthesized cells, whole block
     - 106,512
     - 74,651 (the same)
     - 75,414 (the same)
   * - power, ``cpg_top`` with its four tiles
     - 158.82 mW, 13.24 mW a pair
     - 118.60 mW (118.81 mW)
     - 136.87 mW (137.68 mW)
   * - mean ``clk_sample`` latency of the top's registers, slow corner
     - 2.469 ns
     - 2.322 ns (2.300 ns)
     - 2.297 ns (2.260 ns)
   * - mean insertion of the tile, slow corner
     - 1.421 ns
     - 1.229 ns (1.227 ns)
     - 1.177 ns (1.173 ns)
   * - worst setup, tile and top
     - +0.766 ns, +0.839 ns
     - +0.874 ns, +0.854 ns (+0.864, +0.731 ns)
     - +0.426 ns, +0.223 ns (+0.393, +0.186 ns)
   * - worst hold, tile and top (fast corner)
     - +0.109 ns, +0.119 ns
     - +0.094 ns, +0.118 ns (+0.100, +0.117 ns)
     - +0.092 ns, +0.102 ns (+0.090, +0.105 ns)
   * - flat timing, setup and hold
     - +0.523 ns, +0.085 ns
     - +0.608 ns, +0.074 ns (+0.585, +0.085 ns)
     - +0.096 ns, +0.073 ns (+0.122, +0.055 ns)
   * - static IR drop, both levels, ``VDD``
     - 0.53%
     - 0.46% (0.46%)
     - 0.54% (0.54%)
   * - strict antenna deck, worst metal ratio, tile and top's GDS
     - 178.9, 179.8
     - 179.7, 179.7 (top 200.0)
     - 171.2, 179.5 (top 199.8)

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

- ``rtl/cpg_config.vh`` takes ``PAIRS_PER_TILE`` from a define, with 2 as the default,
  and ``RTL_DEFINES`` of the build passes it to synthesis, the equivalence reference,
  every RTL simulation and the model (TP-1).
- ``GRADE=p3`` builds the twelve-pair block with its own settings, design files, bench
  file list, sign-off configurations and locked limits. A size check stops its flow
  unless the tile holds three pairs and the bench and the model report twelve pairs and
  records of 51 words (R22, R23).
- Each build's chain bound comes from its own figure of the specification: 600 flops,
  and 610 with twelve pairs (TP-3).
- The twelve-pair top spaces its trunk buffers 1,200 um apart (R23).
- The router's antenna repair runs with its 10% margin on the detailed wires too, and
  the strict antenna check covers both levels' GDS and holds the worst gate 5% under the
  limit (R24).
- The tile has a diode at each of its 129 input pins, so the tile's views of both
  eight-pair grades changed, though not their outlines or pins (R23).
- CI checks the three builds side by side.

Hand-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is commit 51d5887. ``make handoff handoff-check SIGNOFF_RUN=R25``, and the
same with ``GRADE=g175`` and ``GRADE=p3``, ran in clean checkouts of that commit, with
R25's sign-off reports copied into their build folders, so each build's manifest names
51d5887 with no dirty mark and links all 35 files to R25's PASS reports. The twelve-pair
views stand in ``build/p3/handoff/`` with a manifest of their own. Every file has the
same content as the hand-off that R25 wrote in its recording checkouts. The view-load
check passes for each build, with these worst slacks of ``func`` in ns. They are the
layout tool's figures on the hand-off views, which time the output ports lower than
sign-off does (``tools/README.rst``).

.. list-table::
   :header-rows: 1

   * - build and level
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - 150 MHz, ``cpg_tile``
     - +0.608
     - +0.271
     - +2.283
     - +0.148
     - +2.611
     - +0.074
   * - 150 MHz, ``cpg_top``
     - +0.771
     - +0.342
     - +1.335
     - +0.195
     - +1.600
     - +0.100
   * - 175 MHz, ``cpg_tile``
     - +0.118
     - +0.214
     - +1.778
     - +0.125
     - +2.123
     - +0.070
   * - 175 MHz, ``cpg_top``
     - +0.070
     - +0.258
     - +0.542
     - +0.137
     - +0.760
     - +0.073
   * - twelve pairs, ``cpg_tile``
     - +0.523
     - +0.294
     - +2.050
     - +0.150
     - +2.472
     - +0.073
   * - twelve pairs, ``cpg_top``
     - +0.645
     - +0.281
     - +1.335
     - +0.183
     - +1.600
     - +0.101

Known limitations of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The twelve-pair top is 1.0% under the 7 mm2 outline, and its tile has 0.24 and
  0.37 points of room in its utilization bands.
- The twelve-pair top's mean latency moved by 0.4 ns between layouts of the same
  settings, and R25's 2.469 ns is 0.33 ns under the target.
- The other limitations of release 1.3 hold, with the figures of R25 given in the README,
  except the antenna margin, which is now 10% at every level.

Release 1.3
-----------

Release 1.3 stays buildable from its commit 848ac5f: in R25 a clean checkout of it built
both levels of the 150 MHz grade to GDS and views, with R21's placed utilization of 61.7%
and 62.8%.

Release 1.3 gives the tile and the top one smaller outline for both grades, derived from
the gated design, so that the tile is back at the specification's utilization. It is
commit 848ac5f, which records run R21, and its RTL, constraints, flow and sign-off
configuration are those of commit 546fbea, on which R21 ran ``make signoff`` for each grade from a clean
checkout, with the locked limits beside it, but for one pattern of the repair-class
report (commit fa34d4f), which no stage of the flow reads. The RTL and the testbench are
those of release 1.2, and every cycle count, truth record and first-transfer figure is
unchanged.

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_g175: 30 passed; not applicable: frozen, rebuilt, faults, record

Every script of the project passes at both grades, ``signoff/pending`` is empty and
``make signoff`` exits 0 at both grades, so release 1.3 is signed off.

.. list-table::
   :header-rows: 1

   * - item
     - 150 MHz grade (release 1.2)
     - 175 MHz grade (release 1.2)
   * - tile die
     - 719.04 x 805.14 um, 578,928 um2 (749.28 x 839.16 um, 628,766 um2)
     - the same
   * - top die
     - 3,184.80 x 1,617.84 um, 5.15 mm2 (3,298.56 x 1,674.54 um, 5.52 mm2)
     - the same
   * - tile utilization, start and placed
     - 59.3%, 61.7% (54.5%, 56.8%)
     - 59.5%, 61.5% (54.7%, 56.5%)
   * - top utilization, start and placed
     - 61.9%, 62.8% (61.5%, 62.2%)
     - 62.0%, 62.9% (61.5%, 62.3%)
   * - power, ``cpg_top`` with its four tiles
     - 118.81 mW (119.45 mW)
     - 137.68 mW (139.14 mW)
   * - mean ``clk_sample`` latency of the top's registers, slow corner
     - 2.300 ns (2.336 ns)
     - 2.260 ns (2.204 ns)
   * - mean insertion of the tile, slow corner
     - 1.227 ns (1.182 ns)
     - 1.173 ns (1.176 ns)
   * - worst setup, tile and top
     - +0.864 ns, +0.731 ns (+1.094, +0.849 ns)
     - +0.393 ns, +0.186 ns (+0.303, +0.132 ns)
   * - worst hold, tile and top (fast corner)
     - +0.100 ns, +0.117 ns (+0.084, +0.121 ns)
     - +0.090 ns, +0.105 ns (+0.080, +0.070 ns)
   * - flat timing, setup and hold
     - +0.585 ns, +0.085 ns (+0.616, +0.090 ns)
     - +0.122 ns, +0.055 ns (+0.059, +0.037 ns)
   * - static IR drop, both levels, ``VDD``
     - 0.46% (0.49%)
     - 0.54% (0.58%)
   * - strict antenna deck, worst metal ratio
     - 200.0 (199.8)
     - 199.8 (199.1)

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- The tile's and the top's settings fix one die each for both grades, sized from trial
  placements of both grades (run R18; Petrel-CPG specification, section Floorplan).
- The top's leaf clock clusters are sized from ``sg13g2_buf_4`` at the slow corner, as
  the tile's have been since release 1.2, which keeps the block's power under release
  1.2's on the denser tiles (run R19).
- Every pin is placed by script, centred in its group's stretch, so that both grades
  share one pin map. In release 1.2 the grades' pins stood up to 11.52 um apart (run R20).
- After its repairs the global-route stage buffers every port that repair left facing
  logic (run R20).
- Sign-off judges each level's die area, and the block's power against release 1.2's
  figures, as goals.
- The four utilization and floorplan rows of release 1.2 have left ``signoff/pending``.

Hand-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is commit 848ac5f. ``make handoff handoff-check SIGNOFF_RUN=R21`` and the same
with ``GRADE=g175`` ran in clean checkouts of that commit, with R21's sign-off reports
copied into their build folders (the same SHA-256 as in R21), so each grade's manifest
names 848ac5f with no dirty mark and links all 35 files to R21's PASS reports. Every file
has the same content as the hand-off that R21 wrote in its recording clones. The
view-load check passes for both, with these worst slacks in ns.

.. list-table::
   :header-rows: 1

   * - grade, level and mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - 150 MHz, ``cpg_tile``, ``func``
     - +0.585
     - +0.258
     - +2.264
     - +0.148
     - +2.601
     - +0.079
   * - 150 MHz, ``cpg_top``, ``func``
     - +0.647
     - +0.305
     - +1.233
     - +0.179
     - +1.539
     - +0.100
   * - 175 MHz, ``cpg_tile``, ``func``
     - +0.122
     - +0.215
     - +1.781
     - +0.122
     - +2.128
     - +0.070
   * - 175 MHz, ``cpg_top``, ``func``
     - +0.135
     - +0.240
     - +0.547
     - +0.127
     - +0.756
     - +0.055

Known limitations of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The tile's utilization has about 0.3 points of room at each edge of its bands at
  150 MHz (59.3% at the start, 61.7% placed).
- The strict antenna deck's worst gate reads exactly its limit of 200.0 at 150 MHz.
- The other limitations of release 1.2 hold, with the figures of R21 given in the README.

Release 1.2
-----------

Release 1.2 is commit 4b7afd8, and it stays buildable from that commit. A clean checkout
of it rebuilt both levels of the 150 MHz grade to GDS and views on this machine during the
work on release 1.3, with R17's placed figures (the tile at 56.8%, the top at 62.2%).

Release 1.2 cuts the block's power by more than a third at both grades. Clock gates in
the RTL replace the enable multiplexers of the register groups that seldom load (1,594
registers in each tile and 1,733 at the top), and both levels build shallower clock trees.
It is the commit that records run R17, and its RTL, constraints, flow and sign-off
configuration are those of commit 8b660a7, on which R17 ran ``make signoff`` for each grade
from a clean checkout, with the locked limits beside it, but for the long-epoch bench
that commit 2ea9af4 adds to the sign-off configurations' coverage and mutant checks. The testbench is that of release
1.0, and every cycle count, truth record and first-transfer figure is unchanged.

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_g175: 30 passed; not applicable: frozen, rebuilt, faults, record

Every script of the project passes at both grades but the tile's utilization and
floorplan checks, which stand open in ``signoff/pending``: the release keeps the released
outline, and the gated tile synthesizes 9% smaller, so it places at 56.8% and 56.5%
against 60% within 2 points. Release 1.2 is therefore not signed off by the project's own
definition while that item is open.

.. list-table::
   :header-rows: 1

   * - item
     - 150 MHz grade
     - 175 MHz grade
   * - power, ``cpg_top`` with its four tiles
     - 119.45 mW (191.29 mW in 1.1; target 153.0 mW)
     - 139.14 mW (218.79 mW in 1.1; target 175.0 mW)
   * - power, one tile
     - 22.85 mW (36.58 mW)
     - 26.65 mW (42.61 mW)
   * - mean ``clk_sample`` latency of the top's registers, slow corner
     - 2.336 ns (3.511 ns; target 2.8 ns)
     - 2.204 ns (2.718 ns; target 2.8 ns)
   * - mean insertion of the tile, slow corner
     - 1.182 ns (1.555 ns; target 1.56 ns)
     - 1.176 ns (1.587 ns; target 1.56 ns)
   * - worst setup, tile and top
     - +1.094 ns, +0.849 ns
     - +0.303 ns, +0.132 ns
   * - worst hold, tile and top (fast corner)
     - +0.084 ns, +0.121 ns
     - +0.080 ns, +0.070 ns
   * - flat timing, setup and hold
     - +0.616 ns, +0.090 ns
     - +0.059 ns, +0.037 ns
   * - clock-gate enables behind the tree, worst setup and hold
     - +0.782 ns, +0.353 ns
     - +0.550 ns, +0.341 ns
   * - placed utilization, tile and top
     - 56.8% (open), 62.2%
     - 56.5% (open), 62.3%
   * - cell area added by placement and repair, tile and top
     - 13,800 um2 (4.2%), 41,653 um2 (13.0%)
     - 11,033 um2 (3.3%), 42,452 um2 (13.2%)
   * - static IR drop, both levels, ``VDD``
     - 0.49%
     - 0.58%
   * - hand-off
     - ``build/handoff/``, 35 files
     - ``build/g175/handoff/``, 35 files

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- Each pair has eleven more clock gates and the top 49, each fed from its domain's
  free-running clock, opened by ``test_mode`` and enabled by the condition that selected
  the multiplexer it replaces (Petrel-CPG specification, section Clock gating).
- Both levels place their trunk buffers 600 um apart, and the tile's leaf clusters are
  sized from the leaf buffer at the slow corner.
- The 150 MHz grade takes the released outline from its settings instead of from its own
  synthesis, as the 175 MHz grade did.
- Each tie cell serves at most eight loads near it, in place of a buffer tree on the top's
  tie-high net.
- Sign-off judges the block's power, the top's latency and the tile's insertion as goals,
  and ``make gate-check``, ``power-classes`` and ``repair-classes`` are new.
- The 175 MHz grade's limits files are now among the locked limits.

Hand-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff handoff-check SIGNOFF_RUN=R17`` and the same with ``GRADE=g175`` ran on the
R17 builds. Each grade's manifest lists 35 files and the sign-off runs, with commit
8b660a7 marked dirty because the recording run had rewritten ``runs/signoff.csv``. The
view-load check passes for both, with these worst slacks in ns.

.. list-table::
   :header-rows: 1

   * - grade, level and mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - 150 MHz, ``cpg_tile``, ``func``
     - +0.791
     - +0.214
     - +2.213
     - +0.126
     - +2.576
     - +0.063
   * - 150 MHz, ``cpg_top``, ``func``
     - +0.616
     - +0.352
     - +1.282
     - +0.196
     - +1.560
     - +0.103
   * - 175 MHz, ``cpg_tile``, ``func``
     - +0.059
     - +0.223
     - +1.798
     - +0.126
     - +2.138
     - +0.058
   * - 175 MHz, ``cpg_top``, ``func``
     - +0.084
     - +0.168
     - +0.603
     - +0.085
     - +0.796
     - +0.041

In ``shift`` every setup slack is above 12 ns and the hold slacks are those of ``func``.

Known limitations of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The tile's utilization is open at both grades, as above.
- The clock-gate check before the tree allows 0.5 ns for a gate's branch, less than the
  0.95 ns (tile) and 0.73 ns (top) by which the gates of R17 lead their registers. The
  check behind the tree and sign-off's slack check time every gate.
- The clock skew rose with the gates' branches in the tile at 150 MHz and at the top,
  against the plan's aim of the released figures, with every slack positive.
- The antenna margin is thin: 199.8 (150 MHz) and 199.1 (175 MHz) against 200.
- The locked testbench never runs an epoch longer than 1,024 samples. Commit 2ea9af4,
  after R17, adds a long-epoch bench that tests slip offsets up to 4,001 and catches the
  tile's counter mutant that survived in R17. Sign-off counts it in its coverage and
  mutant checks, not at a release, and the layout and sign-off files are those of R17.
- The other limitations of release 1.1 hold, but for its figures of the DAC margin and
  of the lock.

Release 1.1
-----------

Release 1.1 adds a 175 MHz speed grade of the same block and keeps the 150 MHz grade. It
is the commit that records run R12, and its RTL, constraints, flow and sign-off
configuration are those of commit 2a71454, on which R12 ran ``make signoff`` for each
grade from a clean checkout, with the locked limits beside it. The RTL and the testbench
are those of release 1.0.

::

    SIGNOFF PASS cpg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS cpg_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS cpg_tile_g175: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS cpg_top_g175: 31 passed; not applicable: frozen, rebuilt, faults

Every script of the project passes at both grades as well, so both grades are signed off.
Run R11 on commit 6186721 gave the same sign-off figures, but its stand-alone constraints
of the top at 175 MHz missed the level's own timing by up to 124 ps, because one file
served every corner. Commit 2a71454 writes one file a corner, and changes nothing else
that the layout or sign-off reads.

.. list-table::
   :header-rows: 1

   * - item
     - 150 MHz grade
     - 175 MHz grade
   * - sign-off names
     - ``cpg_tile``, ``cpg_top``
     - ``cpg_tile_g175``, ``cpg_top_g175``
   * - ``clk_sample`` in ``func``
     - 6.667 ns
     - 5.714 ns
   * - worst setup, tile and top
     - +1.240 ns, +0.488 ns
     - +0.549 ns, +0.094 ns
   * - worst hold, tile and top (fast corner)
     - +0.093 ns, +0.117 ns
     - +0.085 ns, +0.093 ns
   * - flat timing, setup and hold
     - +0.431 ns, +0.075 ns
     - +0.049 ns, +0.057 ns
   * - placed utilization, tile and top
     - 61.9%, 62.8%
     - 61.8%, 62.9%
   * - cell area added by placement and repair, tile and top
     - 12,983 um2 (3.6%), 43,981 um2 (12.7%)
     - 11,242 um2 (3.1%), 46,872 um2 (13.5%)
   * - power, tile and top with its tiles
     - 36.58 mW, 191.29 mW
     - 42.61 mW, 218.79 mW
   * - first ``m_axis`` word after a reset
     - ``clk_fabric`` edge 17
     - edge 16
   * - hand-off
     - ``build/handoff/``, 35 files
     - ``build/g175/handoff/``, 35 files

The cell area added is the placed cell area (``make utilization``) less the synthesized
cells with their scan flops at the floorplan. Both grades keep the outline, pin map and
supply grid of release 1.0.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

These change the 150 MHz grade's layout as well, which R11 and R12 sign off again:

- every net of 100 loads or more (the resets and ``scan_en``) is driven by a balanced tree
  of buffers by place before timing repair, three levels for the tile's reset where
  repair alone made 22;
- each DAC port's register is locked at the east edge in its pin's row;
- one buffer stands in front of each tile's clock pin, so that the tiles' registers meet
  the top's mean latency rather than come out ahead of it;
- the SRAM clock lead is timed at each SRAM's pin with its buffer in place;
- hold repair mends, with 20 ps in hand, the ends that its margin leaves missing;
- flat timing counts the top's port budgets from the top's own registers, as the
  specification does.

The stand-alone SDC of each level and mode is now written one file a corner, each counting
the port budgets from that corner's reference register. That changes the hand-off of both
grades (35 files, where release 1.0 had 27) and no layout.

Only the 175 MHz grade places the top's clock buffers 600 um apart, holds its SRAM clock
lead to 0.75 to 0.95 ns, gives back tile area on half of the paths with slack, and pads
the DAC ports' hold to the fast corner's need alone.

Hand-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff handoff-check SIGNOFF_RUN=R12`` and the same with ``GRADE=g175`` ran on the
R12 builds. Each grade's manifest lists 35 files, with the commit 2a71454 and the
sign-off runs. The view-load check passes for both, with these worst slacks in ns, each
session reading its own corner's SDC.

.. list-table::
   :header-rows: 1

   * - grade, level and mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - 150 MHz, ``cpg_tile``, ``func``
     - +0.969
     - +0.287
     - +2.256
     - +0.147
     - +2.596
     - +0.068
   * - 150 MHz, ``cpg_top``, ``func``
     - +0.434
     - +0.335
     - +1.102
     - +0.187
     - +1.445
     - +0.101
   * - 175 MHz, ``cpg_tile``, ``func``
     - +0.379
     - +0.287
     - +1.772
     - +0.145
     - +2.116
     - +0.057
   * - 175 MHz, ``cpg_top``, ``func``
     - +0.049
     - +0.259
     - +0.472
     - +0.070
     - +0.718
     - +0.057

In ``shift`` every setup slack is above 12 ns and the hold slacks are those of ``func``.

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The DAC margin at 175 MHz is thin: +0.094 ns setup and +0.093 ns hold at the top.
- The antenna margin is thin: 199.2 (150 MHz) and 199.6 (175 MHz) against 200.
- The 175 MHz grade's limits files were not among the locked limits in this release.
  They copied the released ones with the grade's period and DAC budget, and the sign-off
  command's lock check noted that their limits were the project's own.
- The limitations of release 1.0 below hold for both grades, but for its antenna figure.

Release 1.0
-----------

Release 1.0 is commit 36651df, which carries the tag ``v1.0`` in repositories that
have it. Its RTL, constraints, flow and sign-off
configuration are those of commit 54130ac, on which run R5 gave SIGNOFF PASS for
``cpg_tile`` and ``cpg_top`` from a clean checkout, with every script of the project
passing. Between 54130ac and 36651df only the documents and run records changed, and
the ECO stage now dates the database that it passes on unchanged, so that make does not
run the stage again on every call. Run R6 repeated ``make signoff`` from a clean
checkout of commit 0cfce0d, which records R5, and gave the same sign-off figures at both
levels. Run R7 ran ``make signoff`` on 36651df itself from a clean checkout, with the same
result, and its hand-off files have the same SHA-256 as those built from R6.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
   * - sign-off run
     - R5, commit 54130ac, ``make signoff`` from a clean checkout
   * - sign-off command
     - ``signoff`` 1.6d, SIGNOFF PASS at both levels
   * - RTL freeze
     - commit 104f10c
   * - channel pairs
     - two a tile, eight in all
   * - outline
     - 3298.56 x 1674.54 um (5.52 mm2)

Hand-off contents
~~~~~~~~~~~~~~~~~

``make handoff SIGNOFF_RUN=R5`` builds the hand-off in ``build/handoff/`` from the final
databases. It is built, not committed, and its manifest gives the SHA-256 of every file
with the commit and the sign-off run. ``make handoff-check`` loads each level's views in a
clean timing session, one a mode and corner.

.. list-table::
   :header-rows: 1

   * - files
     - ``cpg_tile``
     - ``cpg_top``
   * - layout and abstract
     - ``cpg_tile.gds``, ``cpg_tile.lef``
     - ``cpg_top.gds`` (tiles and SRAMs merged), ``cpg_top.lef``
   * - netlist with scan
     - ``cpg_tile.v``
     - ``cpg_top.v``, with ``cpg_tile`` as a cell
   * - Liberty
     - ``cpg_tile_slow.lib``, ``cpg_tile_typ.lib``, ``cpg_tile_fast.lib``
     - ``cpg_top_slow.lib``, ``cpg_top_typ.lib``, ``cpg_top_fast.lib``
   * - SPEF
     - ``cpg_tile_slow.spef``, ``cpg_tile_typ.spef``, ``cpg_tile_fast.spef``
     - ``cpg_top_slow.spef``, ``cpg_top_typ.spef``, ``cpg_top_fast.spef``
   * - constraints
     - ``cpg_tile_func.sdc``, ``cpg_tile_shift.sdc``
     - ``cpg_top_func.sdc``, ``cpg_top_shift.sdc``
   * - register placement
     - ``registers/``: placement script, plan, settings, setup and check
     -

The hand-off holds 27 files besides its manifest: 16 of the tile, five of them the
register kit, and 11 of the top.

The view-load check gave these worst slacks in ns on the hand-off built from run R6, with
no driver left without parasitics in any session.

.. list-table::
   :header-rows: 1

   * - level and mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - ``cpg_tile``, ``func``
     - +0.757
     - +0.274
     - +2.213
     - +0.143
     - +2.574
     - +0.062
   * - ``cpg_tile``, ``shift``
     - +18.257
     - +0.274
     - +18.866
     - +0.143
     - +19.211
     - +0.062
   * - ``cpg_top``, ``func``
     - +0.472
     - +0.283
     - +1.127
     - +0.172
     - +1.479
     - +0.104
   * - ``cpg_top``, ``shift``
     - +12.139
     - +0.283
     - +12.793
     - +0.172
     - +13.145
     - +0.104

Changes since RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL has not changed since commit 104f10c except for one comment line, which says
that ``rtl/cpg_sine_table.v`` is generated by ``model/sine_table.py``. The other changes
since then are these:

- the self-checking top-level testbench and its reference model package, and a directed
  bench that measures the first transfer at each port after each reset;
- a post-route ECO stage at each level, which added 23 hold buffers at the top in R5 and
  left the tile unchanged;
- timing views written one corner a session without the input driver, stand-alone SDC,
  and the hand-off with its manifest and view-load check;
- the shift-mode SDC of the top bounds the clock-domain crossings as the functional SDC
  does;
- the die-area goals of RTL freeze in the limits, the strict antenna check of the top's
  GDS, the register check on the final tile, and the clock, pin and grid reports;
- the sine table generator with its CI check, and one clock-gate model for simulation.

Known limitations
~~~~~~~~~~~~~~~~~

- Each tile holds two channel pairs, not the planned four, because three or four pairs a
  tile do not fit the 7 mm2 outline at the specification's utilization (runs R1 and R2).
- The antenna margin is thin. The worst gate of the strict check reads 199.0 against a
  limit of 200, and 463 gate shapes lie between 150 and 200.
- The static IR drop assumes ideal supplies at the block's TopMetal2 pins. The chip's own
  drop comes on top of it.
- Metal density was not checked, and the block holds no metal fill.
- At the top, DRC and LVS take the tiles and SRAMs as black boxes. Each tile passes both in
  its own run, and the SRAMs are the kit's.
- The SRAMs' BIST ports are tied off, so the memories cannot be tested from the chip.
- Equivalence with the RTL is proved with scan off. In sign-off's comparison of the tile's
  routed netlist with the RTL, 58 of 10,229 points (product registers) rest on random
  simulation. The equivalence tool proves the routed netlists of both levels equal to the
  RTL (``make equiv-final``).
- Power comes from a run without cell delays, so glitch power is left out.
- Five mutants survive, four in the tile and one at the top. Petrel-CPG verification,
  section Coverage and mutants, shows why none can change an output that the interface
  fixes.
