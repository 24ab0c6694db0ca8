R18: trial placements for one smaller outline
=============================================

Release 1.2 keeps the outlines that release 1.1 sized, so the gated tile starts at 54.5%
and places at 56.8% (150 MHz), against 60% within a point and within 2 points. R18 sizes
one new tile die for both grades from trial placements of both, then derives the top from
it. Each trial ran the flow of commit 4ccd477 to detailed placement in a clone of its own,
from the synthesized netlists of R17, with only the die and the repair setting changed.
The chosen settings then ran through routing and every project check at both grades in
the work tree, and became commit c0ce60d.

Window
------

A core C keeps a grade in both bands when its synthesized cells S (with scan flops) and
its placed cells P satisfy S / C >= 59% and P / C <= 62%. With R17's figures the window
is 557,300 to 562,200 um2. The first candidate is the core of 209 rows of 1,476 sites
near the middle of it, 708.48 x 790.02 um (559,713 um2), in a die of
719.04 x 805.14 um (578,929 um2), which keeps the tile's aspect ratio.

Tile trials
-----------

From ``make tile-place tile-report utilization tile-check repair-classes`` on each trial.
Slack is the flow's, with ideal clocks at the slow corner:

.. list-table::
   :header-rows: 1

   * - trial
     - die (um)
     - start
     - placed
     - added by repair
     - worst slack at placement
   * - R17, 150 MHz
     - 749.28 x 839.16
     - 54.5%
     - 56.8%
     - 13,800 um2
     - +1.074 ns
   * - R17, 175 MHz
     - 749.28 x 839.16
     - 54.7%
     - 56.5%
     - 11,033 um2
     - +0.017 ns
   * - 150 MHz
     - 719.04 x 805.14
     - 59.3%
     - 61.7%
     - 13,657 um2
     - +0.922 ns
   * - 150 MHz, area recovery at 50%
     - 719.04 x 805.14
     - 59.3%
     - 61.3%
     - 11,380 um2
     - +0.220 ns
   * - 175 MHz, as released
     - 719.04 x 805.14
     - 59.5%
     - 61.5%
     - 11,164 um2
     - -0.001 ns

The floorplan and register checks passed in every trial (50 and 10 checks), the
register columns included, since 209 rows hold both pairs' 72-row columns. With the
trials' own repair the window is 557,100 to 562,200 um2 without area recovery at
150 MHz, and 555,100 to 562,200 um2 with it. The 150 MHz start bounds it from above
in both cases.

Area recovery at 150 MHz
------------------------

Recovery moves the 150 MHz tile's placed figure from 61.7% to 61.3%, but the binding
margin is the 150 MHz start, 59.27% against 59%, which recovery does not move. Routed
and timed flat with the top, it cost the block's setup margin:

::

    flat: slow func setup wns 0.084 tns 0.000 ns, hold wns 0.313 tns 0.000 ns: pass    (recovery)
    flat: slow func setup wns 0.249 tns 0.000 ns, hold wns 0.310 tns 0.000 ns: pass    (none)

With recovery the worst flat path is the tile's rover Q product
(``u_rover_q_product.scaled_delayed[15]``), which recovery slows to its own margin. Keeping
the wide-net trees out of recovery was tried as well and gave +0.078 ns, since the
tile's reset path keeps 2.09 ns in the tile either way. Without recovery the worst flat
path is the top's divider (``u_slip_scheduler.u_divider``). The 150 MHz tile therefore
keeps its released setting, without recovery, and the 175 MHz tile keeps its own.

Chosen die and margins
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 150 MHz
     - 175 MHz
     - band
     - margin
   * - tile start
     - 59.27%
     - 59.50%
     - 59% to 61%
     - 0.27 and 0.50 points
   * - tile placed
     - 61.71%
     - 61.49%
     - 58% to 62%
     - 0.29 and 0.51 points

The core sits 2,642 um2 above the least and 2,536 um2 under the largest core of the
window. The margins are fixed figures of the synthesized and placed netlists, which
``make`` rebuilds exactly from one commit at a pinned thread count.

Top
---

The top's floorplan derives its core from the synthesized cells with scan flops and the
macros (four tiles on the new die and six SRAMs) at 62% and an aspect ratio of 0.5. That
gives 3,143.52 x 1,572.48 um at 150 MHz (319,463 um2 of cells) and two sites wider at
175 MHz (320,712 um2). The die is the wider, 3,184.80 x 1,617.84 um (5,152,506 um2,
1.97:1), fixed in the top's settings for both grades:

.. list-table::
   :header-rows: 1

   * - figure
     - 150 MHz, R17
     - 150 MHz
     - 175 MHz, R17
     - 175 MHz
   * - start
     - 61.5%
     - 61.9%
     - 61.5%
     - 62.0%
   * - placed
     - 62.2%
     - 62.8%
     - 62.3%
     - 62.8%
   * - worst slack at placement
     - +0.166 ns
     - +0.355 ns
     - -0.457 ns
     - -0.623 ns
   * - worst slack at global route
     - +0.146 ns
     - +0.327 ns
     - -0.567 ns
     - -0.534 ns
   * - congested gcells
     - 3
     - 6
     - 9
     - 13

The 175 MHz top's negative slack before the tree is the SRAM read paths, which close
only once the tree clocks the SRAMs early, as in R17. The floorplan check passed at both
grades (83 checks): three channels of 19.68 um with no cells in them, the SRAM tiers in
MX with the second tier 110 um north of the first, the DAC port registers at the east
edge and the pins on the west and east edges in the released order. The routed flow of
both grades then passed the utilization, flat timing, register, floorplan, tree and
clock-gate checks:

::

    utilization: 61.7%, target 60% within 2 points: pass        (150 MHz tile; 61.5% at 175 MHz)
    utilization: 62.8%, target 62% within 2 points: pass        (150 MHz top; 62.8% at 175 MHz)
    flat: slow func setup wns 0.249 tns 0.000 ns, hold wns 0.310 tns 0.000 ns: pass   (150 MHz)
    flat: slow func setup wns 0.052 tns 0.000 ns, hold wns 0.137 tns 0.000 ns: pass   (175 MHz)
    flat: fast func setup wns 0.785 tns 0.000 ns, hold wns 0.012 tns 0.000 ns (setup not judged): pass   (175 MHz)

The 175 MHz flat hold of +0.012 ns at the fast corner is thinner than R17's +0.037 ns and
is watched in the sign-off run. The strict antenna deck was started on both grades and
stopped unfinished, to free the cores for sign-off, which runs it again.
