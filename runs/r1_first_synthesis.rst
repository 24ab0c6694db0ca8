R1: first synthesis and placement at four pairs a tile
======================================================

The first synthesis ran at the planned four pairs a tile, with every unit and all six
SRAMs at full size, at the slow corner.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area (um2)
   * - ``cpg_tile``
     - 39,232
     - 6,347
     - 617,073
   * - ``cpg_top``, own logic
     - 17,023
     - 4,578
     - 336,640 (without the SRAMs' 428,007)

That is 173,950 cells in all against the planned 113,000. Flops are half of the tile's
area: each pair holds about 1,500, mostly shadow and active parameters, the held
configuration, the slip slot and ramp, the truth captures and the pipeline.

Placement met setup at both levels (tile +0.646 ns, top +0.105 ns), but the floorplan
check failed three targets:

- the tile's eight chains held 794 flops each, over the 600 allowed;
- the fabric chain at the top held 691 flops, most of them the words of the receive FIFO;
- the top outline, sized from the synthesized area, came to 4,323 x 2,189 um (9.46 mm2),
  over the 7 mm2 limit.

A trial synthesis at three and two pairs a tile followed (R2).
