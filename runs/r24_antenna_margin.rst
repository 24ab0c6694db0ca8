R24: an antenna margin on the detailed wires
============================================

In R21 the strict antenna deck read the worst gate of the 150 MHz top at exactly 200.0,
the limit, and 199.8 at 175 MHz, although the repair after global route runs with a ratio
margin of 10%. Release 1.4 asks for every level of every build to keep its worst strict
reading at least 5% under the limit, at most 190.

Cause
-----

The router mends an antenna fault by itself with a jumper, a short bridge up to a higher
layer, and it sizes the gate's side of the bridge to just under the limit. On the global
routes the flow's antenna check counts only what a jumper cannot mend, so the repair with
its margin finds nothing there. In the R21 tile the global routes held unprotected ratios
of up to 477.5 while the check reported no violation; the detailed router then reported 10
violations and inserted 10 jumpers, and at the top 170 and 200 nets in two rounds. The
worst tile gates read 6.6, 4.5 and 4.2 on the global routes and 197.6, 193.1 and 181.7
after detailed routing. The router's own verbose check gives the same ratios as the
strict deck (197.6, 193.1 and 192.8 in the tile, 200.0, 198.5 and 198.3 at the top), so
neither the deck's stricter diode rule nor the tile's abstract is the cause. A larger
margin at global route would not reach the bridged nets, and was not tried.

Fix
---

After detailed routing, and again after the ECO's routing, the flow runs the antenna
repair with the level's margin of 10% on the detailed wires and routes the touched nets
again (``flow/detail_route.tcl``, ``flow/eco.tcl``). The strict check (``make
tile-antennas top-antennas``) now runs on both levels' GDS in ``make signoff`` and fails
when the worst gate is less than ``ANTENNA_MARGIN`` (5%) under the limit. Given the
report of R21's 150 MHz top it fails, as it must::

    worst metal ratio 200.0 at (1709.635, 743.640) um in cpg_top
    margin: worst 200.0 against 190, 5% under the limit of 200: FAIL

Study
-----

The study ran on copies of R21's 150 MHz databases: the tile's route stage and GDS with the
change, then the top's route, ECO, final stage and GDS on R21's tile views, then a top GDS
merged with the new tile. The strict deck ran on each.

.. list-table::
   :header-rows: 1

   * - figure
     - R21
     - with the repair on the detailed wires
   * - tile, strict worst
     - 197.6 (20 gate shapes from 150 up)
     - 179.0 (12)
   * - top's own nets, strict worst
     - 200.0 (79 gate shapes over 190)
     - 178.3 (none over 190)
   * - top with the new tile merged, strict worst
     - 200.0
     - 179.0, in the tile
   * - router violations after routing and the ECO
     - 0
     - 0
   * - diodes added by the new repair
     -
     - 0 at both levels: the repair used jumpers alone (4 nets in the tile, 57 at the top)
   * - time added to the route stage
     -
     - under a second at each level
   * - flow's slack of the tile and the top
     - 
     - the tile's unchanged; the top +0.705 ns setup (slow) and +0.095 ns hold (fast)

Not run in the study: the 175 MHz grade, the twelve-pair derivative, a top rebuilt on the
new tile's views, and sign-off. All of them ran in the release run.
