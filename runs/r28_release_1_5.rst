R28: release 1.5, spare cells at every level and the rehearsed metal-only ECO
=============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at each build from clean checkouts of commit
3ed907f, side by side (5, 5 and 4 threads), with the locked limits beside the checkouts.
At the twelve-pair build it also built the rehearsed ECO of both levels, signed it off at
its own names, timed its top flat with the changed tiles and ran the strict antenna deck
on its GDS. The runs took 83 minutes (150 MHz), 90 minutes (175 MHz) and 87 minutes
(twelve pairs). ``--record`` wrote the new figures to ``runs/signoff.csv``, because the
spare cells and the eight-pair dies move them (R27), so the record check is not
applicable in this run and compares the next one. Every level passed every other check::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_g175: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_p3: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_p3: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_p3_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_p3_eco: 31 passed; not applicable: rebuilt, faults, record

``make signoff`` exited 0 at every build: every script of the project passed (four-state
reset, first transfer, scan shift, utilization, flat timing, register columns, floorplan
and spare checks, trees, gate timing, equivalence, stand-alone constraints, routed layout
and the strict antenna deck of every GDS). The sign-off command's output of each name is
in ``runs/signoff/``. The hand-off step of the run failed on the spare gates' floating
outputs, which fe9287a fixed in the hand-off check alone; the release's hand-off is
written from a clean checkout of the release commit.

Results
-------

Setup at the slow corner and hold at the fast corner are sign-off's; flat timing is the
project's (``make flat-timing``). Power is sign-off's, on the workload at the typical
corner, with every spare gate closed.

.. list-table::
   :header-rows: 1

   * - figure
     - 150 MHz (R25)
     - 175 MHz (R25)
     - twelve pairs (R25)
     - rehearsal
   * - tile setup / hold (ns)
     - +1.205 / +0.090 (+0.874 / +0.094)
     - +0.454 / +0.083 (+0.426 / +0.092)
     - +0.312 / +0.090 (+0.766 / +0.109)
     - +0.312 / +0.090
   * - top setup / hold (ns)
     - +0.557 / +0.115 (+0.854 / +0.118)
     - +0.257 / +0.086 (+0.223 / +0.102)
     - +0.699 / +0.121 (+0.839 / +0.119)
     - +0.527 / +0.121
   * - flat setup / hold (ns)
     - +0.465 / +0.078 (+0.608 / +0.074)
     - +0.168 / +0.056 (+0.096 / +0.073)
     - +0.056 / +0.070 (+0.523 / +0.085)
     - +0.055 / +0.071
   * - power of the block (mW)
     - 118.69 (118.60), goal 119.45
     - 137.02 (136.87), goal 139.14
     - 158.54 (158.82)
     - 159.59
   * - power of one tile (mW)
     - 23.06 (23.08)
     - 26.64 (26.69)
     - 32.87 (32.96)
     - 33.00
   * - mean ``clk_sample`` latency of the top, slow (ns)
     - 2.316 (2.322)
     - 2.256 (2.297)
     - 2.333 (2.469)
     - 2.333
   * - mean insertion of the tile, slow (ns)
     - 1.182 (1.229)
     - 1.170 (1.177)
     - 1.413 (1.421)
     - 1.413
   * - clock skew, tile / top, slow (ps)
     - 119 / 122 (129 / 105)
     - 126 / 157 (95 / 154)
     - 123 / 190 (120 / 149)
     -
   * - IR drop, tile / top (% of VDD)
     - 0.18 / 0.28
     - 0.21 / 0.32
     - 0.17 / 0.35
     - 0.17 / 0.35
   * - strict antenna worst, tile / top GDS
     - 178.7 / 178.7 (179.7 / 179.7)
     - 175.3 / 179.9 (171.2 / 179.5)
     - 180.0 / 180.0 (178.9 / 179.8)
     - 180.0 / 180.0
   * - utilization of the tile, start / placed
     - 59.3% / 61.5% (59.3% / 61.7%)
     - 59.5% / 61.6% (59.5% / 61.5%)
     - 59.9% / 61.9% (59.2% / 61.6%)
     -
   * - utilization of the top, start / placed
     - 61.9% / 62.7% (61.9% / 62.8%)
     - 61.9% / 62.8% (62.0% / 62.9%)
     - 62.3% / 62.9% (61.9% / 62.5%)
     -
   * - longest chain, tile / top
     - 425 / 527 (420 / 509)
     - 425 / 527
     - 610 / 535 (607 / 513)
     -
   * - clock-gate enables behind the tree, worst setup / hold (ns), tile / top
     - +1.348 / +0.373, +1.048 / +0.289
     - +1.481 / +0.314, +0.672 / +0.293
     - +0.937 / +0.340, +0.889 / +0.305
     -

The twelve-pair tile lost setup margin to the area recovery that lets it hold its spare
cells on the released outline (R26): +0.312 ns at sign-off and +0.056 ns in flat timing,
where R25 had +0.766 and +0.523 ns. The 175 MHz top's worst setup rose from +0.223 to
+0.257 ns.

Spare cells
-----------

From ``make spare-report`` on the final databases, with sign-off's power of each level.
The increment of an open quarter is the analysis tool's estimate of the branch below that
quarter's gate clocked every cycle, not a figure of the workload. A tile's quarter opens
in all four tiles at once, so the block pays four times the tile's increment.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare area (um2), share of the cells
     - one quarter open, added (mW)
     - block with that quarter open (mW)
   * - tile, 150 MHz
     - 16
     - 4,986, 1.35%
     - 0.117 to 0.120
     - 119.16 to 119.17
   * - top, 150 MHz
     - 64
     - 18,612, 4.71%
     - 0.316 to 0.414
     - 119.00 to 119.10
   * - tile, 175 MHz
     - 16
     - 4,986, 1.36%
     - 0.122 to 0.143
     - 137.51 to 137.59
   * - top, 175 MHz
     - 64
     - 18,612, 4.68%
     - 0.399 to 0.519
     - 137.42 to 137.54
   * - tile, twelve pairs
     - 25
     - 5,810, 1.08%
     - 0.109 to 0.185
     - 158.98 to 159.28
   * - top, twelve pairs
     - 76
     - 21,991, 5.47%
     - 0.410 to 0.492
     - 158.95 to 159.04

Both eight-pair grades stay within their power goals with any one quarter open. The top's
spare area is 40 um2 over the plan's 18,572 um2, because repair sized up one spare flop
that drives a long scan link.

Rehearsal
---------

The ECO stage applied each change file to the release's final database in 15 s a level.
Sign-off's ``frozen`` check, started from the release's final DEF, found no change to the
base layers, placement, clock tree, pins, pin order, outline, ports or the grid layers
above the signal layers, and the goals held cells added, removed, moved and resized at 0.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpg_tile_p3_eco``
     - ``cpg_top_p3_eco``
   * - spare cells used
     - quarter 1's register, ``spare_2_1``: flop0, nand0, nand1, oai0, inv0
     - quarter 3's register, ``spare_3_16``: flop0, inv0, inv1, nand0, nor0, buf0
   * - pins moved
     - 17
     - 17
   * - nets rerouted (sign-off's ``nets_rerouted``)
     - 14
     - 15
   * - wire before / after / added (um)
     - 1,076.8 / 1,749.1 / 672.4
     - 737.9 / 2,187.5 / 1,449.6
   * - other nets whose wires the router changed
     - 0
     - 0
   * - antennas
     - no fault; worst touched net at 52.2% of its limit
     - one fault that the router bridged with a jumper; worst touched net at 83.8%
   * - worst slack through the changed pins, setup / hold (ns)
     - +1.242 (``RESET_B``) / +0.186
     - +3.331 (``RESET_B``) / +0.182
   * - power, against the release (mW)
     - 33.00 against 32.87
     - 159.59 against 158.54 for the block
   * - equivalence against the patched copy's synthesis
     - proved
     - proved

The tile's wire runs 672 um, longer than the grid's reach of 200 um, because the spare
flop's reset joins the branch at the counter strobe register, which stands farther from
the cluster than the other nets. The top's change drives about 740 um to the
``dac_valid`` register at the east edge through the cluster's buffer.

Not run
-------

The four-state reset run and the first-transfer bench run on the released RTL only; on
the patched RTL the first fails one check and the second finds four figures different,
both from the changed ``dac_valid``. No bench test holds an epoch that is not applied
before the first applied one, so the tile change's first clause rests on equivalence
alone.
