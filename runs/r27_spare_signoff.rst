R27: first sign-off with spare cells, and the rehearsal's first run
===================================================================

``make signoff`` of each build ran from clean checkouts of commit c623da7, side by side
(5, 4 and 4 threads), with the spare clusters of R26 at every level. A first start on
303aa28 was stopped after half an hour, because every netlist check ended ERROR (below).
The rehearsal's ECO stage and its sign-off ran in the working tree of 9029728. The run
found five faults, each fixed before the release run R28.

Net and cell of one name
------------------------

Sign-off's netlist reader stopped on every level of 303aa28::

    Cannot add cell `\spare_0_0_low0` because a signal with the same name was already created

The spares stage had named each tie net after its tie cell. ``rtl``, ``structure``,
``equiv``, ``crossings``, ``power`` and ``ir`` ended ERROR. The ties and quarter registers
now have names of their own (``spare_R_C_tielo0``, ``spare_quarterN_register``) and the
nets keep theirs (c623da7). On the rebuilt twelve-pair tile, ``structure`` and ``equiv``
passed.

Quarter registers on a tie
--------------------------

The spares stage took the reset that most ``clk_sample`` registers share. At the top most
of those registers have no reset, and synthesis ties their RESET_B pins to one tie-high
net, so the tops' quarter registers were tied out of reset. The stage now skips tied pins,
and the floorplan check holds each quarter register on a reset that no tie drives; on the
twelve-pair top of c623da7 it fails on all four registers (dfda0f4, 5d7f636).

The record check
----------------

Every level passed every check but ``record``, which holds the main figures to within 2%
of ``runs/signoff.csv``, and ``levels`` at the tops, which follows the tiles' verdicts::

    fail setup_slack_ns: 1.1411, recorded as 0.874 (within 0.133)
    fail wire_length_um: 9.125e+05, recorded as 8.9114e+05 (within 1.78e+04)
    fail cell_area_um2: 3.9969e+05, recorded as 3.741e+05 (within 7.48e+03)

The figures move by design (spare cells, larger eight-pair dies), so R28 runs with
``--record`` and the release commits the new ``runs/signoff.csv``.

Spare cells moved after placement
---------------------------------

In the eight-pair tile of both grades, 264 to 276 of the 320 spare cells stood more than
10 um from their placed sites in the final database, up to 109 um. Repair after the clock
tree placed the cells again (``The cells were placed again: wire +1.2%``) on that tile
alone. The place stage now makes every spare cell firm once it is legal, and no spare cell
moves between the placed and the final database at any level (5d7f636).

Rehearsal
---------

The ECO stage applied both change files, and the ECO sign-off of the tile stopped at
``mutants`` and ``coverage``::

    error run: [[extra_bench]]: there is no file build/p3/eco/src/tests/bench/cpg_top_long_epoch_tb.sv

The patched copy held no long-epoch bench. Unpatched, that bench fails on the patched RTL
(2,217 errors of ``dac_valid`` held low before the first applied epoch), so it is now
patched as well and copied into the patched sources, and passes both epoch lengths
(9029728). Checks that ran on the ECO tile before the stop passed: ``lock``, ``design``,
``size``, ``placement``, ``structure``, ``antenna``, ``frozen``, ``crossings``, ``equiv``,
``grid``, ``lvs`` and ``drc``.

The first change file of the top named a reset branch by the net name that repair gave it
(``net28434``). Once the spare cells were held in place that net no longer reached a reset
pin, and the stage still applied the line. The change files now name such a net by the pin
of a register beside the cluster (``@u_epoch_pipe.tile_load[3]$_DFF_PP0_/RESET_B``), which
names the same net in every layout (3ed907f).

Hand-off check
--------------

CI's dry run on 9029728 failed ``handoff-check`` at the 175 MHz and twelve-pair builds::

    check_views: cpg_tile func slow: 308 drivers without parasitics and 0 with them in part

Every listed driver was a spare gate's output, which drives no net. The check now leaves
such outputs out and still counts any listed pin that it cannot find (3907734).

Figures
-------

Sign-off's figures of c623da7 before the fixes, for comparison with R28 (setup at the slow
corner, hold at the fast corner):

.. list-table::
   :header-rows: 1

   * - level
     - setup (ns)
     - hold (ns)
     - power (mW)
     - mean clock latency, slow (ns)
   * - ``cpg_tile``
     - +1.141
     - +0.077
     - 23.04
     - 1.158
   * - ``cpg_top``
     - +0.937
     - +0.107
     - 119.28
     - 2.279
   * - ``cpg_top_g175``
     - +0.187
     - +0.090
     - 137.40
     - 2.214
   * - ``cpg_tile_p3``
     - +0.467
     - +0.080
     - 33.08
     - 1.498
   * - ``cpg_top_p3``
     - +0.622
     - +0.117
     - 159.79
     - 2.676

The strict antenna deck read 178.9 on the 150 MHz top and 179.2 on the 175 MHz top,
both under 190.
