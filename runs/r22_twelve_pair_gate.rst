R22: synthesis and trial placements of the twelve-pair derivative
==================================================================

Release 1.4 builds a derivative with three pairs a tile, twelve in all, at 150 MHz. Its
plan puts the block at about 6.94 mm2, under 1% inside the 7 mm2 outline, so synthesis
and trial placements of both levels decided it before any other work. Each trial ran the
flow of the working tree (commits 63d5ce1 to 753832b, with the derivative's settings of
951eba7) to detailed placement, ``make GRADE=p3 tile-place utilization`` in a clone of
its own, with only the tile's die changed. The chosen tile was then routed and its views
written, and the top was derived from them at 62% and placed.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area
     - with scan flops
     - plan's estimate
   * - tile, 2 pairs (R21)
     - 15,910
     - 3,359
     - 282,906 um2
     - 331,727 um2
     -
   * - tile, 3 pairs
     - 23,835
     - 4,851
     - 417,894 um2
     - 488,406 um2
     - about 489,000 um2
   * - top, 8 pairs (R21)
     - 11,021
     - 3,974
     - 689,726 um2
     - 319,463 um2 without SRAMs
     -
   * - top, 12 pairs
     - 11,182
     - 4,002
     - 692,776 um2
     - 322,920 um2 without SRAMs
     -

The third pair adds 1,492 registers and 135,000 um2 to the tile, and the top's per-pair
logic adds 161 cells. The size check (``make GRADE=p3 size-check``) found three pairs in
the synthesized tile, twelve pairs and truth records of 51 words in the bench from the
derivative's file list, and the same in the model.

Tile window
-----------

Placement and repair add 19,300 to 20,300 um2 to the 488,406 um2 of cells with scan flops.
A core keeps the tile in both bands when the start is at least 59% and the placed figure at
most 62%: 820,400 to 827,800 um2.

.. list-table::
   :header-rows: 1

   * - trial
     - core (um)
     - core area
     - start
     - placed
     - added by repair
     - worst slack at placement
   * - rule at 60%
     - 856.32 x 952.56
     - 815,696 um2
     - 59.9%
     - 62.4% (fails)
     - 20,257 um2
     - +0.92 ns
   * - A, 253 rows of 1,796 sites
     - 862.08 x 956.34
     - 824,442 um2
     - 59.2%
     - 61.6%
     - 19,711 um2
     - +0.91 ns
   * - B, 254 rows of 1,794 sites
     - 861.12 x 960.12
     - 826,779 um2
     - 59.1%
     - 61.4%
     - 19,290 um2
     - +0.88 ns
   * - C, 252 rows of 1,800 sites
     - 864.00 x 952.56
     - 823,012 um2
     - 59.3%
     - 61.7%
     - 19,414 um2
     - +0.84 ns

Candidate A sits near the middle of the window, 0.24 points over 59% at the start and
0.37 points under 62% placed, and keeps the tile's aspect ratio. Its die is
872.64 x 971.46 um (847,735 um2). Area recovery was not needed and was not tried.

Top
---

The floorplan's rule, with the tiles of candidate A as macros, sized the top's core at 62%:
322,920 um2 of cells with scan flops and 3,818,947 um2 of tiles and SRAMs in a core of
3,655.68 x 1,829.52 um (6,688,140 um2, 61.9% at the start). With the flow's margins the die
is 3,696.00 x 1,874.88 um, 6,929,556 um2 and 1.97:1, 1.0% under the 7 mm2 outline. The
tile row, with 19.68 um channels, fits the core's width, and the SRAM tiers fit its height.
The top placed at 62.6% with +0.48 ns of setup slack at placement (ideal clocks), and
global routing ended with 5 gcell edges over the adjusted capacity, all with free tracks.

The gate of the plan holds: the derivative fits the outline at the requirements'
utilization, and the work went on. The dies are fixed in the derivative's settings
(commit 951eba7), so that they stay put when repair or the tile's views move a little.

First routing
-------------

Both levels then routed on the fixed dies with no router violation and no antenna
violation. The flow's own figures on the routed databases, with the slow corner for setup
and the fast one for hold:

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
   * - tile
     - +0.604 ns
     - +0.083 ns
   * - top
     - +0.628 ns
     - +0.100 ns

Not run here: sign-off. R23 is the derivative's first sign-off run.
