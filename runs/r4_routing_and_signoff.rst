R4: routing and sign-off at both levels
=======================================

The flow went on from the placed databases of R3 through the clock trees, global and
detailed routing, fill, the GDS and the views of each level, and sign-off ran whole at
each level, the tile first. Both levels pass.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpg_tile``
     - ``cpg_top``
   * - setup slack, slow corner
     - +1.032 ns
     - +0.647 ns
   * - hold slack, fast corner
     - +0.086 ns
     - +0.091 ns
   * - clock skew
     - 50 ps
     - 179 ps
   * - port skew
     - 28 ps
     - 83 ps
   * - router and DRC violations, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - static IR drop (limit 1.5%)
     - 0.20%
     - 0.47%
   * - power on the workload
     - 36.4 mW
     - 190.1 mW, of which 145.9 mW are the tiles and SRAMs
   * - utilization (sign-off's figure)
     - 64.9%
     - 63.2%
   * - die
     - 749.28 x 839.16 um
     - 3298.56 x 1674.54 um
   * - lines and branches covered
     - 100%, 99.6%
     - 99.3%, 98.8%
   * - mutants caught, all and control
     - 93.3%, 90%
     - 100%, 95%

Global routing of the top ended with three gcell edges one track over the derated
capacity, all with free tracks, under the tiles' pins. With Metal3 derated by 0.5, as the
first setting had it, 29 edges were over; 0.3 left three, and detailed routing was clean.
The flow stops on overflow beyond the real tracks.

Four faults came up on the way and were fixed before the passing runs.

- Sign-off found antenna ratios of 215 and 320 against 200 on two nets into the tiles,
  where the router's own check saw none, because it does not count the tile's metal
  behind each pin. The top now places a diode beside every tile input (516 in all).

- The first whole run of the top failed the crossings check on the tiles' scan inputs,
  which the functional constraints drop. They now have a crossing entry of their own,
  with that reason.
- Gate simulation failed from random start states. A truth word of a pair that was never
  enabled held its random power-up value, because its registers sit behind a closed clock
  gate and clear only on an edge of their reset net, and a synchronized reset that starts
  low gives none. The bench now pulses both resets once before the real reset and judges
  reset values only from the second assertion.
- Flat timing of the top with both tiles' netlists and parasitics failed hold in shift
  mode by 1.83 ns at the FIFO pointer synchronizers, because the scan flops still check
  their functional input against the other clock. Shift mode now bounds the FIFO
  crossings as functional mode does, and flat timing passes in both modes.

The top's sign-off times each tile by its Liberty view. The project's flat timing, with
the tiles' netlists and parasitics in place, passes at the slow and fast corners in both
modes. The IR drop is fed over the supply pins on TopMetal2, as the integration notes
place the supply, and was not run with the chip's own bumps. The stricter antenna deck
that sign-off's notes describe for blocks with hardened partitions was not run.
