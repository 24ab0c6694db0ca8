R15: first sign-off run with the clock gates, stopped
=====================================================

Commit a728ac1 holds the gated RTL of both levels (56ab27c, 2d5ba60), the shorter trees
(3bec7b4), the grouped tie cells (dbe2527) and the new sign-off goals. ``make signoff`` of
both grades started side by side in new clones.

Both flows reached the final databases with positive slack (the flow's own figures):

::

    150 MHz tile: slow setup +0.899 ns, fast hold +0.065 ns
    150 MHz top:  slow setup +0.612 ns, fast hold +0.103 ns
    175 MHz tile: slow setup +0.162 ns, fast hold +0.055 ns
    175 MHz top:  slow setup +0.160 ns, fast hold +0.031 ns

The run was stopped in sign-off, because the 150 MHz grade had sized its dies from its own
synthesis, as every earlier release of that grade did:

::

    floorplan: 331727 um2 of cells with scan flops, core 705.60 x 786.24 um, die 716.16 x 801.36 um, utilization 59.8%

The gates take 1,594 enable multiplexers out of the tile and 1,733 out of the top, so the
synthesized tile is 9% smaller and its die came out 716.16 x 801.36 um, and the top's
3,173.76 x 1,614.06 um, against the released 749.28 x 839.16 um and 3,298.56 x
1,674.54 um. The release keeps the released outlines, pin map and grid, so 4434ba5 gives
both grades the released dies from each level's settings.

On the released die the tile then places at 56.8%, under the 58% that the utilization
check allows (60% within 2 points), while the top places at 62.2%:

::

    utilization: 56.8%, target 60% within 2 points: FAIL
    utilization: 62.2%, target 62% within 2 points: pass

The outline and the utilization band cannot both hold for the gated tile without a smaller
die or added cells. The outline is kept, because the chip places either grade in the same
spot, and the tile's utilization is listed as open in ``signoff/pending`` at both grades
(737ec6b).
