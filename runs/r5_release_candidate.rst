R5: release candidate from a clean checkout
===========================================

``make signoff`` ran on commit 54130ac in a new clone with an empty build folder. It
rebuilt both levels from the RTL through the new post-route ECO stage to GDS and views,
ran the sign-off command at each level with the outline goals of RTL freeze in the
limits, and then the project's scripts. Both levels give SIGNOFF PASS, and every script
passes. The command's output is in ``runs/signoff/``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpg_tile`` R4
     - ``cpg_tile`` R5
     - ``cpg_top`` R4
     - ``cpg_top`` R5
   * - setup slack, slow corner
     - +1.032 ns
     - +1.032 ns
     - +0.647 ns
     - +0.548 ns
   * - hold slack, fast corner
     - +0.086 ns
     - +0.086 ns
     - +0.091 ns
     - +0.111 ns
   * - clock skew, port skew
     - 50 ps, 28 ps
     - 50 ps, 28 ps
     - 179 ps, 83 ps
     - 179 ps, 83 ps
   * - static IR drop (limit 1.5%)
     - 0.20%
     - 0.20%
     - 0.47%
     - 0.47%
   * - die (goal)
     - 628,766 um2
     - 628,766 um2 (635,000)
     - 5,523,571 um2
     - 5,523,571 um2 (5,580,000)
   * - placed cells, sign-off's count
     - 22,707
     - 22,707
     - 21,184
     - 21,207
   * - router, DRC, LVS, antenna faults
     - 0
     - 0
     - 0
     - 0

Sign-off's last lines:

::

    SIGNOFF PASS cpg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS cpg_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  goals        5 of 5 items passed, 0 s   (cpg_top: the four bench figures and die_area_um2 5.5236e+06, at most 5.58e+06)

Post-route ECO
--------------

This was the stage's first run at both levels. On the tile it found nothing to repair
and passed the routed database on unchanged::

    eco: nothing to repair (setup 0.757 ns against a margin of 0.050, hold 0.059 ns against 0.050), the routed database is passed on unchanged

On the top, 26 endpoints were under the hold margin of 0.1 ns, mostly SRAM data inputs
and port registers. The stage added 23 hold buffers, resized 11 delay cells and routed
60 nets again, with no router or antenna fault::

    eco: before, setup 0.626 ns slow and 1.537 ns fast, hold 0.222 ns slow and 0.083 ns fast, ...
    eco: after, setup 0.523 ns slow and 1.494 ns fast, hold 0.283 ns slow and 0.100 ns fast, ...

Sign-off's top hold rose from +0.091 to +0.111 ns, and its setup fell from +0.647 to
+0.548 ns, because several of the buffers sit on ports whose setup path is also the
worst. A first trial on R4's routed top, with the repair's default setting, padded ends
that already met the margin and added 1,444 buffers for the same 26 endpoints. The stage
now pads only ends under the margin and moves no placed cell.

The hold margin of the tile's stage rests on flat timing: with the tiles' netlists and
parasitics in place, no tile endpoint loses more than 0.1 ps of hold against the tile's
own timing, at either corner or mode (``make flat-timing``). Flat timing of the top
passes with setup +0.468 ns (slow, ``func``) and hold +0.093 ns (fast).

Scripts
-------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift (``make scan-check``)
     - 48 of 48 chains, longest 509 flops at the top and 420 in the tile
   * - four-state reset (``make reset-x``)
     - 3,959 passed, 0 failed
   * - first transfer after each reset (``make reset-first-transfer``)
     - every figure as specified, at four clock phases
   * - flat timing, slow and fast, ``func`` and ``shift``
     - pass in all four
   * - utilization
     - tile 61.8% and top 62.8% placed, each within 2 points of its target
   * - register columns, placed and final tile
     - 10 of 10 at both
   * - floorplan, trees, routed layout, routed netlists against the RTL
     - pass
   * - stand-alone SDC (``make sdc sdc-check``)
     - 8 of 8 level, mode and corner sessions within 5 ps, the largest gap 3.8 ps (top hold, fast)
   * - strict antenna deck on the top's GDS (``make top-antennas``)
     - no gate over 200, worst 199.0 (11.9 minutes)

Tile-boundary antennas
----------------------

The strict copy of the kit's antenna deck, in which a diode protects a gate only from the
metal that joins it from below, found no gate over the limit of 200 in the top's GDS.
The worst ratio is 199.0, on a top-level net into a NAND gate at (1234.3, 698.1) um,
almost all of it on Metal3 and Metal4. The worst gate inside a tile reads 190.2 on
Metal3, the same in all four. 463 gate shapes lie between 150 and 200, so the margin is
thin but holds. With the 516 tile-input diodes stripped from a copy of R4's GDS, 26
tile inputs failed with ratios of 213 to 603, carried by the top's Metal3 and Metal4, so
the diodes are needed.

Faults found on the way
-----------------------

The first clean-checkout run, on commit 38fde1a, gave SIGNOFF PASS at both levels and
every script passed but the strict antenna check. The deck ran for 12.9 minutes and could
not save its report, because it opens the report path relative to the layout's folder
and make passed a relative folder. The check failed, as a check that cannot run must.
Commit 00b1efd gives the deck absolute paths, and 54130ac makes it list the gates under
the limit, so that the worst ratio is recorded.

Not run
-------

Metal density was not checked, and the block holds no metal fill. The IR drop is fed at
the block's TopMetal2 pins, not at the chip's bumps. The top's DRC and LVS take the tiles
and SRAMs as black boxes; the tile passes both in its own run.
