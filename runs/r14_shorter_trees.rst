R14: shorter clock trees on the release 1.1 RTL
===============================================

The release's latency targets are a mean ``clk_sample`` latency of at most 2.8 ns over the
top's registers and a tile insertion of at most 1.56 ns, both at the slow corner. R13
gives 3.51 ns at the 150 MHz top and 1.555 ns in the tile. Before any RTL change, the
tree settings were tried at 150 MHz on the 1.1 RTL, in the flow alone (placement to the
final database and views, no sign-off), so that the trees' share of the change could be
told apart from the gates'.

Trials
------

Each trial rebuilt the tile's clock tree from the same placement. Means are over the
register clock pins at the slow corner, with wires estimated from placement, against
1.633 ns for R12's tree by the same estimate (1.555 ns at sign-off).

.. list-table::
   :header-rows: 1

   * - leaf buffer and cluster
     - trunk spacing
     - tree buffers
     - levels
     - mean insertion
   * - ``sg13g2_buf_8``, eight sinks (release 1.1)
     - 200 um
     - 540
     - 11
     - 1.633 ns
   * - ``sg13g2_buf_4``, eight sinks within 222 um
     - 200 um
     - 562
     - 12
     - 1.746 ns
   * - ``sg13g2_buf_8``, eight sinks within 508 um
     - 200 um
     - 548
     - 11
     - 1.646 ns
   * - ``sg13g2_buf_4``, eight sinks within 222 um
     - 600 um
     - 520
     - 7
     - 1.247 ns

The smaller leaf buffer alone made the tree slower, because the tree kept its depth: most
of the eleven levels were trunk buffers 200 um apart between the clock pin at the south
edge and the far rows, and a gated branch of 1,346 registers that every other branch was
balanced against. Trunk buffers 600 um apart take four levels out. The last row was kept
(3bec7b4), and the top's tree was given the same spacing, as the 175 MHz grade already
had.

Result
------

The whole flow of both levels then ran with those settings. From ``make clock-report`` on
its final databases and views:

::

    clocks: clk_sample  3359 registers, latency min 1.185 mean 1.212 max 1.249 ns, skew 0.063 ns      (tile, slow)
    clocks: clk_sample tree of 520 buffers and 2 gates to 3359 sinks, at most 7 levels
    clocks: clk_sample  3557 registers, latency min 2.188 mean 2.219 max 2.270 ns, skew 0.082 ns      (top, slow)
    clocks: clk_sample tree of 558 buffers and 0 gates to 3567 sinks, at most 14 levels

.. list-table::
   :header-rows: 1

   * - 150 MHz, slow corner
     - R13 (sign-off)
     - R14 (flow)
   * - tile mean insertion
     - 1.555 ns
     - 1.212 ns
   * - tile tree
     - 540 buffers, 11 levels
     - 520 buffers, 7 levels
   * - top mean latency
     - 3.511 ns
     - 2.219 ns
   * - top tree buffers, both clocks
     - 867
     - 624 (558 on ``clk_sample`` in 14 levels, 66 on ``clk_fabric``)
   * - flow's worst setup, tile and top
     - +1.240 and +0.488 ns (sign-off)
     - +1.220 and +0.812 ns

Both latency targets are met by the trees alone at this grade. Power was not measured in
this run.
