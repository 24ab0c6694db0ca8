R25: release 1.4, three builds signed off on one commit
========================================================

R25 ran ``make signoff SIGNOFF_FLAGS=--record`` of each build (the 150 MHz grade, the
175 MHz grade and the twelve-pair derivative) from a clean checkout of commit 9ee527a,
three side by side at 5 threads each, with the locked limits beside the checkouts. Each
checkout then wrote its hand-off (``make handoff handoff-check``), power and repair
classes, the clock and pin reports, the worst paths and the pictures. ``make signoff``
took 76, 73 and 90 minutes and exited 0 at every build.

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_g175: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_p3: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_p3: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable because the run wrote its figures to
``runs/signoff.csv``. Every project script passed at every build: the four-state reset
run, the first transfers, scan shift, utilization, flat timing, the register columns on
the placed and final tile, the floorplan and tree checks, the gate check, equivalence of
the routed netlists, the stand-alone constraints and their check, the routed-layout
check and the strict antenna check of both levels. The sign-off output is in
``runs/signoff/``.

Eight-pair grades against R21
-----------------------------

The eight-pair grades changed only by the antenna repair on the detailed wires (R24) and
the diodes at the tile's 129 input pins (R23). Their dies, pin maps and grid are
release 1.3's.

.. list-table::
   :header-rows: 1

   * - figure
     - 150 MHz, R21
     - 150 MHz, R25
     - 175 MHz, R21
     - 175 MHz, R25
   * - setup, tile and top
     - +0.864, +0.731 ns
     - +0.874, +0.854 ns
     - +0.393, +0.186 ns
     - +0.426, +0.223 ns
   * - hold, tile and top (fast)
     - +0.100, +0.117 ns
     - +0.094, +0.118 ns
     - +0.090, +0.105 ns
     - +0.092, +0.102 ns
   * - flat timing, setup and hold
     - +0.585, +0.085 ns
     - +0.608, +0.074 ns
     - +0.122, +0.055 ns
     - +0.096, +0.073 ns
   * - power, block (tile)
     - 118.81 mW (23.07)
     - 118.60 mW (23.08)
     - 137.68 mW (26.69)
     - 136.87 mW (26.69)
   * - top's mean latency, tile's insertion, slow
     - 2.300, 1.227 ns
     - 2.322, 1.229 ns
     - 2.260, 1.173 ns
     - 2.297, 1.177 ns
   * - skew over the registers, tile and top, slow (``make clock-report``)
     - 113, 210 ps
     - 129, 105 ps
     - 94, 165 ps
     - 95, 154 ps
   * - utilization placed, tile and top
     - 61.7%, 62.8%
     - 61.7%, 62.8%
     - 61.5%, 62.9%
     - 61.5%, 62.9%
   * - IR drop ``VDD``, tile and top
     - 0.17%, 0.30%
     - 0.17%, 0.30%
     - 0.20%, 0.34%
     - 0.20%, 0.34%
   * - strict antenna worst, tile and top's GDS
     - 197.6, 200.0
     - 179.7, 179.7
     - not run, 199.8
     - 171.2, 179.5
   * - ``dac_enable`` setup and hold
     -
     -
     - +0.235, +0.105 ns
     - +0.223, +0.102 ns

The 175 MHz top's worst setup path is ``dac_enable``, and its flat setup fell by 26 ps
but stays positive. The tile's skew at 150 MHz rose by 16 ps, and the top's fell at both
grades. The mutant survivors at both grades are the five of release 1.3 (tile 7, 92 and
99, top 97 and 100).

Twelve-pair derivative
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpg_tile_p3``
     - ``cpg_top_p3``
   * - die
     - 872.64 x 971.46 um, 847,735 um2
     - 3,696.00 x 1,874.88 um, 6,929,556 um2, 1.97:1
   * - utilization, start and placed
     - 59.2%, 61.6%
     - 61.9%, 62.5%
   * - synthesized cells
     - 23,835
     - 11,172
   * - setup (slow), hold (fast)
     - +0.766 ns, +0.109 ns
     - +0.839 ns, +0.119 ns
   * - flat timing, setup and hold
     -
     - +0.523 ns, +0.085 ns
   * - gate check behind the tree, setup and hold
     - +1.346 ns, +0.425 ns
     - +1.434 ns, +0.320 ns
   * - mean clock arrival, slow, typical, fast
     - 1.425, 0.897, 0.594 ns (sign-off 1.421 ns)
     - 2.463, 1.574, 1.074 ns (sign-off 2.469 ns)
   * - skew over the registers, slow
     - 120 ps
     - 149 ps
   * - power, workload, typical corner
     - 32.96 mW
     - 158.82 mW with its four tiles
   * - IR drop, ``VDD`` and ``VSS``
     - 0.171%, 0.133%
     - 0.354%, 0.329%
   * - strict antenna worst
     - 178.9
     - 179.8 (top's GDS with the tiles)
   * - longest scan chain
     - 607 flops
     - 607 flops (40 chains)
   * - mutant survivors
     - 96, 107
     - 100, 106

The top's worst setup path is the reset into ``u_tile_3`` (+0.839 ns), and the DAC input
``dac_enable`` has +0.922 ns. The DAC registers stand 7 ps before to 12 ps after the
mean of the top's registers at the slow corner, the tile clock pins at 1.196 to 1.403 ns
and the SRAM clock pins at 1.353 to 1.639 ns. With buffers 1,200 um apart the top's tree
came out at 2.463 ns, not the 2.06 ns of R23's trial, because the rebuilt top placed
differently; it is 0.33 ns under the target. The four mutant survivors are the same
mutations as in the eight-pair block, under other numbers, and the constant inversion in
``cpg_tile_port`` was killed.

Power by pair, against release 1.3 at 150 MHz (same workload and corner):

.. list-table::
   :header-rows: 1

   * - figure
     - 8 pairs (R21)
     - 8 pairs (R25)
     - 12 pairs (R25)
   * - block
     - 118.81 mW, 14.85 mW a pair
     - 118.60 mW, 14.83 mW a pair
     - 158.82 mW, 13.24 mW a pair
   * - tile
     - 23.07 mW, 11.54 mW a pair
     - 23.08 mW, 11.54 mW a pair
     - 32.96 mW, 10.99 mW a pair
   * - the top's own cells and SRAMs
     - 26.53 mW
     - 26.29 mW
     - 26.98 mW
   * - clock tree buffers, tile and top
     - 
     - 4.49 and 7.08 mW
     - 6.33 and 7.21 mW

By class (``make power-classes``), the three-pair tile spends 45.4% in the registers
behind the pairs' gates, 19.2% in its clock tree and 16.8% in logic; the top's own power
is 52.5% plain registers and 26.7% clock tree. The tile's port logic and tree trunk are
shared by three pairs instead of two, which is why a pair costs less.

Cells added over synthesis with scan flops (``make repair-classes``): the three-pair tile
gains 19,712 um2 at placement (4.0%) and 44,226 um2 to the final database (9.1%), of which
the reset and scan-enable trees take 732 buffers each; the top gains 41,347 um2 at
placement (12.8%) and 56,517 um2 to the final database (17.5%).

Supply pins of the tile: the three-pair tile draws 27.5 mA from ``VDD`` at the typical
corner (32.96 mW at 1.2 V) over 12 Metal5 pin straps of 2.2 um, 2.29 mA a strap on
average, against 1.92 mA over 10 straps in the two-pair tile. The kit's DC limit of
2 mA/um gives such a strap 4.4 mA. The static solver feeds every pin as an ideal source,
so the share of the busiest strap was not measured.

Release 1.3 stays buildable: a clean checkout of its commit 848ac5f built both levels of
the 150 MHz grade to GDS and views (``make route gds views utilization``, exit 0), with
R21's placed utilization of 61.7% and 62.8%.

Not run in R25: density checks and metal fill, the top's DRC and LVS with the tiles and
SRAMs flattened, and power with glitches.
