R2: two pairs a tile
====================

The sizing parameter was set from a trial synthesis at each size, with everything else
equal:

.. list-table::
   :header-rows: 1

   * - pairs a tile
     - tile cells
     - tile area (um2)
     - top cells
     - all cells
     - against 113,000
   * - 4
     - 39,232
     - 617,073
     - 17,023
     - 173,950
     - +60,950
   * - 3
     - 29,148
     - 466,525
     - 14,500
     - 131,092
     - +18,092
   * - 2
     - 19,606
     - 316,561
     - 14,374
     - 92,798
     - -20,202

Three pairs come nearest in cells, but such a tile needs about 0.92 mm2 at 60%
utilization, and the top, which counts the tiles and SRAMs as macro area, then needs
about 7.2 mm2 of core at 62%, over the 7 mm2 outline. Two pairs fit, with a top of 5.54
mm2, so ``PAIRS_PER_TILE`` is 2. The cell count stays 20,202 under the plan's estimate,
which is no limit of the specification. The receive and transmit FIFOs went from 16 to 8
entries, which brought the fabric chain from 691 to 417 flops.

Placement at two pairs a tile then gave:

.. code-block:: text

   cpg_tile  die 751.20 x 839.16 um, utilization 59.9% planned, 61.7% placed
   cpg_top   die 3301.44 x 1678.32 um, utilization 61.9% planned, 62.9% placed
   floorplan check: 50 passed, 0 failed (tile); 83 passed, 0 failed (top)

The tile missed setup by 82 ps (TNS -0.93 ns). Every failing endpoint was the recovery
check of a partial-sum register, from the ``rst_sample_n`` port. R3 deals with it.
