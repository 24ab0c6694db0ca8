R9: closing the 175 MHz grade
=============================

Each step below was judged on the grade's routed layouts with ``signoff run --only
timing`` at both levels and the project's flat timing, and landed in the commit named.
Slacks are sign-off's, setup at the slow corner and hold at the fast, in ns.

.. list-table::
   :header-rows: 1

   * - step
     - tile setup / hold
     - top setup / hold
     - flat setup / hold
   * - R8, the first run (3ef7acf)
     - +0.956 / +0.083
     - top stopped at global route, -0.993
     - not run
   * - balanced trees for wide nets, DAC registers at their pins, SRAM clock lead timed
       at the pin, hold repair without margin for what the margin left (640af4c)
     - +0.727 / +0.079
     - +0.065 / +0.055
     - -0.084 / +0.205
   * - top clock buffers 600 um apart
     - unchanged
     - +0.147 / +0.103
     - -0.198 / +0.132
   * - DAC ports' hold padding to the fast corner's need alone
     - unchanged
     - +0.146 / +0.098
     - -0.029 / +0.114
   * - a buffer in front of each tile's clock pin, 20 ps in hand for that padding
     - unchanged
     - +0.135 / +0.093
     - +0.104 / +0.049
   * - area recovery in the tile; flat port budgets from the top's own registers (ef91b27)
     - +0.549 / +0.085
     - +0.094 / +0.093
     - +0.049 / +0.057

Reset. Every signal net of 100 loads or more now gets a tree by place before timing
repair: the loads are split into equal groups across the longer side, eight at most to a
buffer, so every load sits at the same depth. The trees of ``scan_en`` and ``test_mode``
are held, because the functional constraints make them look idle and repair took 971 of
their buffers out in the first try, leaving 23 loads on a net. The tile's reset then has
3 levels of its own (8 with what repair adds for slew), and the top's 11. The reset into
the tiles went from -0.993 to +0.26 ns at the top.

DAC ports. Each DAC register is locked at the east edge in its pin's row. Locked, not
firm, because timing repair moves firm cells along late paths and took ``dac_enable``'s
register 630 um west again. The layout tool padded the DAC outputs for hold with up to
0.6 ns at the slow corner, which sign-off found 0.23 ns clear of hold: the tool times an
output port from an earlier arrival at its reference pin than sign-off does. The outputs
now get no padding before the post-route ECO, ``dac_enable`` none up to the repair's
margin, and both then get what the fast corner needs with 20 ps in hand.

Clock tree. With buffers 600 um apart the top's tree has 17 levels for 29 and the
registers' mean arrival is 2.47 ns for 3.50 at the slow corner, the tile pins 1.00 ns for
2.03. The OCV cost of a DAC port path falls with it. The tree builder drives each tile's
clock pin early by the latest clock path of the tile's view, which left the tiles'
registers 0.14 ns ahead of the top's on average at the slow corner (flat timing, 2.698 and
2.839 ns): a buffer in front of each tile's clock pin brings them together.

SRAM clocks. The lead is now timed at the SRAM pin with its buffer in place, trying
branches nearest first. On the first routed layout of the grade the read and input
classes balanced at leads of 0.6 to 1.05 ns, so the window is 0.75 to 0.95 ns. After
legalization and repair the leads are 0.61 to 0.96 ns, and the worst read path has
+0.27 ns and the worst SRAM input +0.82 ns in the flow's timing.

Area. The trees and the repairs at 5.714 ns left the tile at 62.3% placed, over the 62%
that the utilization check allows. Area recovery on half of the paths with slack brings it
to 61.8% (376,334 um2 of cells), and the tile's setup slack from +0.727 to +0.549 ns. The
die stays the released one.

Flat timing. The script read the top's constraints in the flat design, where the mean
clock arrival that the port budgets count from takes in the 13,436 tile registers. The
specification counts the budgets from the mean over the level's own registers, as the
top's sign-off and hand-off constraints do, so the script now picks the top's register
nearest the top's own mean as each clock's reference. That is the last row's flat figure.
Counted the old way, the same layout's DAC outputs read -0.001 ns of hold at the fast
corner.

What did not work. Driving the whole top tree from the registers' mean was not tried:
a tile clock pin later than the view asks would cost every path from the top into the
tiles its hold. A root in the middle of the tile row was not tried either, because the
path from the east-edge clock pin to ``u_tile_0`` stays 3.3 mm long whatever the root.

The layout of the last step is the one that R11 signed off at 175 MHz, and R11's record
lists its worst paths. The earlier steps' sign-off timing output was replaced by each
next step, so their worst paths are not recorded beyond the slacks above.
