R26: trial placements with spare cells
======================================

Release 1.5 adds spare clusters at every level. Spare cells are placed cells, so both
utilization figures count them, and the plan expected the eight-pair tile to leave its
placed band on the released die. Trial placements of all three builds came first, with
the spares stage of commit 303aa28 and ``make GRADE=... tile-place utilization`` in the
working tree, before the other work of the release.

Spare cells
-----------

A cluster of two flops takes 283.0 um2 and one of a single flop 214.1 um2. Each level
also has four quarter gates with their enable registers and ties, 114.3 um2 each.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - pitch (um)
     - clusters
     - flops a cluster
     - spare area (um2)
   * - tile, 8 pairs
     - 4 x 4
     - 178.8 x 198.5
     - 16
     - 2
     - 4,986
   * - top, 8 pairs
     - 16 x 4
     - 198.2 x 157.5
     - 64
     - 2
     - 18,572
   * - tile, 12 pairs
     - 5 x 5
     - 172.4 x 191.3
     - 25
     - 1
     - 5,810
   * - top, 12 pairs
     - 19 x 4
     - 192.4 x 177.3
     - 76
     - 2
     - 21,969

The tops hold more clusters than the plan's 45 and 55, because the band between the
first SRAM tier's halo and the tile row is 630 um tall on the eight-pair top and 709 um on
the twelve-pair top, so a pitch of at most 200 um takes four rows.

Eight-pair tile
---------------

On the released core of 559,713 um2 the spare cells put the 150 MHz tile at 60.2% to
start and 62.6% placed, and the 175 MHz tile at 60.4% and 62.4%, both over the 62%
ceiling. Placement and repair added 13,566 um2 at 150 MHz and 11,202 um2 at 175 MHz to
the cells with scan flops and spares. The core that places both grades 0.3 points under
the ceiling is 567,700 um2, and on the site and row grid it becomes 210 rows of 1,490
sites:

.. list-table::
   :header-rows: 1

   * - core (um)
     - area (um2)
     - 150 MHz start / placed
     - 175 MHz start / placed
   * - 708.48 x 790.02 (release 1.4)
     - 559,713
     - 60.2% / 62.6%
     - 60.4% / 62.4%
   * - 715.20 x 793.80
     - 567,726
     - 59.3% / 61.5%
     - 59.5% / 61.6%

The die is 725.76 x 808.92 um (587,081 um2), under release 1.3's cap of 590,000 um2.
The 150 MHz tile has no area recovery.

Eight-pair top
--------------

The top was derived at 62% by the floorplan's rule from these tiles, with its spare cells
counted: a core of 3,169.92 x 1,587.60 um at 150 MHz and one site wider at 175 MHz. The
die is the wider one, 3,210.72 x 1,632.96 um (5,242,977 um2, 1.97:1), under the cap of
5,250,000 um2 by 7,023 um2. Both grades start at 61.9% and place at 62.9% (150 MHz) and
62.8% (175 MHz).

Twelve-pair block
-----------------

The twelve-pair tile keeps its released outline (872.64 x 971.46 um). With 25 one-flop
clusters it starts at 59.9%. Repair at placement with area recovery of 50% gave back
0.7% of the cell area, and the tile placed at 61.9% of its 824,442 um2 core (510,256
um2), 898 um2 under the ceiling. The recovery cost the placement's slack: 0.862 ns before
it and 0.121 ns after, with estimated wires. Without recovery the tile would place at
about 62.3% (R25's 61.6% and the spare cells' 0.7 points, not run). The tile holds all 25
clusters, on a pitch of 172.4 x 191.3 um.

The tile's chains take 4,880 flops, 610 on each of the eight, exactly the bound: the 25
spare flops and four enable registers fill the 29 flops of room.

The top keeps its outline (3,696.00 x 1,874.88 um) and starts at 62.3% with 76 clusters,
placing at 62.9%. Its longest chain holds 535 flops.

Routed in the same tree, the layouts gave these slacks at the flow's final step (slow
setup / fast hold, ns), which sign-off then judges in R27:

.. list-table::
   :header-rows: 1

   * - level
     - 150 MHz
     - 175 MHz
     - 12 pairs
   * - tile
     - +0.976 / +0.051
     - +0.243 / +0.067
     - +0.196 / +0.048
   * - top
     - +0.938 / +0.101
     - +0.147 / +0.063
     - +0.599 / +0.100

Not run: a trial of the twelve-pair tile without area recovery, and any die between the
two eight-pair cores above.
