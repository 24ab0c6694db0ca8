Petrel-CPG integration notes
============================

.. |run| replace:: R25 (commit 9ee527a)

Petrel-CPG is delivered as one hard block, ``cpg_top``, with four instances of the
hardened tile ``cpg_tile`` and six SRAM macros inside it. You place ``cpg_top`` as a
macro, give it ``clk_sample`` at the east edge and ``clk_fabric`` at the west, and feed
its supply over its TopMetal2 straps. The ports and their behaviour are in Petrel-CPG
interface, and the plan behind the numbers is in Petrel-CPG specification.

Every layout figure on this page comes from run |run|, on the final databases of both
levels of the 150 MHz grade, unless it names the 175 MHz grade, which has a section of its
own below. ``make clock-report pin-report INTEGRATION_OUT=DIR`` prints the clock, pin and
grid figures again from the databases in ``build/``, one file a level and corner in
``DIR``. The IR-drop figures are sign-off's, and the antenna figures come from
``make tile-antennas top-antennas``, both recorded in the run's record. The reset figures
are measured on the RTL by ``make reset-first-transfer``.

Changes from release 1.3
------------------------

Release 1.4 adds the twelve-pair block, in its own section below, and keeps both
eight-pair grades on the dies, pin maps and grid of release 1.3. The outlines of
``cpg_top`` and ``cpg_tile``, the tile origins, every pin position and every supply strap
are unchanged, and so are the ports, cycle counts and first-transfer figures.

Two changes to the flow give both levels new views. The tile now has an antenna diode
(``sg13g2_antennanp``) at each of its 129 signal input pins, placed inside the tile at the
pin. The flow also runs the antenna repair with its 10% ratio margin after detailed
routing and again after the post-route ECO, and the strict antenna check of both levels
now fails unless the worst gate reads at most 190, which is 5% under the limit of 200. If
your chip used release 1.3, these figures change:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 (R21)
     - release 1.4 (R25)
   * - DAC clock latency from the ``clk_sample`` pin, 150 MHz (slow, typical, fast)
     - 2.295, 1.454, 0.985 ns
     - 2.321, 1.470, 0.996 ns
   * - DAC clock latency from the ``clk_sample`` pin, 175 MHz
     - 2.258, 1.427, 0.963 ns
     - 2.293, 1.436, 0.952 ns
   * - ``clk_fabric`` mean latency, slow corner, 150 and 175 MHz
     - 1.053 and 1.065 ns
     - 1.060 and 1.071 ns
   * - power with the workload, typical corner, 150 and 175 MHz
     - 118.81 and 137.68 mW
     - 118.60 and 136.87 mW
   * - static IR drop of both levels, ``VDD``, 150 and 175 MHz
     - 0.46% and 0.54%
     - 0.46% and 0.54%
   * - antenna diodes inside each tile, at its input pins
     - none
     - 129
   * - strict antenna check of the top's merged GDS, worst gate, 150 and 175 MHz
     - 200.0 and 199.8
     - 179.7 and 179.5
   * - gate shapes between 150 and 200 in that check, 150 and 175 MHz
     - 357 and 387
     - 271 and 235
   * - strict antenna check of the tile's own GDS, worst gate, 150 and 175 MHz
     - not run
     - 179.7 and 171.2

Your placement of the block, its pins and its straps stay as they are. Read the new GDS,
LEF, Liberty views, netlists and SPEF of both levels. The LEF of ``cpg_top`` keeps its
outline, pins and blockages, and only the antenna figures of its pins changed. Rebalance
the DAC interface block's clock to the new latency at every corner, since every DAC budget
counts from the mean latency of ``clk_sample`` over the top's registers.

Hand-off views
--------------

``make handoff`` builds these views of each level under ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - ``cpg_top``
     - ``cpg_tile``
   * - layout
     - GDS with the tiles and SRAMs merged
     - GDS
   * - abstract
     - LEF
     - LEF
   * - timing
     - Liberty at the slow, typical and fast corners
     - Liberty at the slow, typical and fast corners
   * - netlist
     - Verilog, with ``cpg_tile`` as a cell
     - Verilog
   * - parasitics
     - SPEF at the slow, typical and fast corners
     - SPEF at the slow, typical and fast corners
   * - constraints
     - stand-alone SDC for ``func`` and ``shift``, one file a corner
     - stand-alone SDC for ``func`` and ``shift``, one file a corner
   * - register placement
     -
     - the placement script of the register columns and its check

The Liberty arcs count from the clock pins and include each level's own clock tree, so
your chip timing sees the insertion delays below without further input. The slow and
fast SPEF scale the capacitance of the kit's nominal extraction by 1.12 and 0.88. The
placement script puts the accumulator, rover-offset and partial-sum registers of the
tile in their columns, and its check shows every bit within one row of its site, in
order.

Outline and pins
----------------

The outline of ``cpg_top`` is 3184.80 x 1617.84 um (5.15 mm2), with the core from
(20.16, 22.68) to (3164.64, 1595.16) um. The LEF blocks every layer from Metal1 to
TopMetal2 over the whole outline, so your routing must stay off it except at the pins.
Every signal pin is on Metal3, on the west or east edge, below the tile row. The table
gives each group's span along its edge, from the outline's south-west corner, as
measured in |run|.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - layer
     - span (y, um)
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[39:0]``, ``scan_out[39:0]`` (82)
     - west
     - Metal3
     - 178.50 to 246.54
   * - host input stream
     - ``s_axis_*`` (35)
     - west
     - Metal3
     - 479.22 to 507.78
   * - host output stream
     - ``m_axis_*`` (35)
     - west
     - Metal3
     - 651.00 to 679.56
   * - west control
     - ``epoch_pulse``, ``clk_fabric``, ``rst_fabric_n``, ``rst_sample_n``
     - west
     - Metal3
     - 764.40 to 766.92
   * - DAC output
     - ``dac_data[63:0]``, ``dac_valid`` (65)
     - east
     - Metal3
     - 355.74 to 409.50
   * - east control
     - ``dac_enable``, ``clk_sample``
     - east
     - Metal3
     - 763.56 to 764.40

The tile is 719.04 x 805.14 um and stands four times in R0 along the north edge of the
top, with its origin at x 124.32, 863.04, 1601.76 and 2340.48 um (``u_tile_0`` to
``u_tile_3``) and y 790.02 um, so the channels between tiles are 19.68 um wide. Its LEF
blocks Metal1 to Metal5, and all of its pins are on Metal2 on its south edge, in these
spans of x measured from its own origin in |run|.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - span (x, um)
   * - parameter bus
     - ``par_*`` (72)
     - 55.20 to 123.36
   * - epoch, clock, reset, pair status
     - ``epoch_*``, ``clk_sample``, ``rst_sample_n``, ``slip_free``, ``pair_enabled`` (8)
     - 183.36 to 190.08
   * - truth
     - ``truth_*`` (68)
     - 247.20 to 311.52
   * - navigation
     - ``nav_req_*``, ``nav_rsp_*`` (48)
     - 396.00 to 441.12
   * - partial sums
     - ``psum_base_i``, ``psum_base_q``, ``psum_rover_i``, ``psum_rover_q`` (19 each)
     - 492.00 to 509.28, 540.48 to 557.76, 588.48 to 605.76, 636.96 to 654.24
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (18)
     - 684.48 to 700.80

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal. Its supply pins are the
TopMetal2 straps of its grid, which run east-west over the whole outline (x from 3.66 to
3181.14 um). You must connect every one of them, at the west edge, the east edge or both,
with chip straps of at least the same width on the same centres.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - first centre, ``VDD`` and ``VSS``
     - role
   * - TopMetal2
     - horizontal
     - 2.2 um
     - 75.6 um
     - y 98.28 and 60.48 um
     - supply pins, 20 ``VDD`` and 21 ``VSS``
   * - TopMetal2
     - horizontal
     - 5.0 um
     - ring
     - y 8.68 and 1609.16 um, and 15.68 and 1602.16 um
     - supply pins, two of each net
   * - TopMetal1
     - vertical
     - 2.2 um
     - 75.6 um
     - x 95.76 and 57.96 um
     - grid under the pins, 41 ``VDD`` and 42 ``VSS`` straps, and a 5 um ring
   * - Metal5
     - horizontal
     - 2.2 um
     - 12.0 um
     - over each SRAM
     - joins the SRAMs' Metal4 supply pins to TopMetal1
   * - Metal1
     - horizontal
     - 0.44 um
     - 7.56 um
     - cell rows
     - standard-cell rails

Each SRAM has three supply pins on Metal4: ``VDD!`` and ``VDDARRAY!`` are both joined to
``VDD`` and ``VSS!`` to ``VSS`` inside the block, so the arrays need no supply of their
own. The tile carries its own grid of Metal4 and Metal5 straps (2.2 um wide, 75.6 um
pitch) over Metal1 rails, and its supply pins are its ten ``VDD`` and ten ``VSS``
Metal5 straps, which the top joins from TopMetal1. These figures were measured in |run|.

Sign-off ran the static IR drop of each level with ideal supplies on that level's
supply pins. The drops of the levels add, and your chip's own drop from its supply to the
TopMetal2 pins adds on top of them. The sum must stay within 3% per rail. The
specification allows each level 1.5%, and with the drops measured in |run| you have the
rest of the 3% for your chip's drop to the pins.

.. list-table::
   :header-rows: 1

   * - rail
     - ``cpg_tile``
     - ``cpg_top``
     - both levels
     - left for your chip
   * - ``VDD``
     - 0.167% (2.00 mV)
     - 0.295% (3.54 mV)
     - 0.46%
     - 2.54%
   * - ``VSS``
     - 0.132% (1.59 mV)
     - 0.294% (3.52 mV)
     - 0.43%
     - 2.57%

Clocks
------

``clk_sample`` (150 MHz) and ``clk_fabric`` (100 MHz) are asynchronous, and the block
needs no phase relation between them. Each has its own tree. The top's ``clk_sample`` tree
drives the top's registers, the SRAM clock pins, which it drives early to ease the macros'
input hold (0.81 to 1.16 ns ahead of the registers' mean at the slow corner), and the four
tile clock pins, which it drives early by the tile's own insertion delay. The table gives
the latency from the clock pin of the level at each corner, in ns, as
``make clock-report`` measured it in |run|. A pin's latency is taken midway between its
early and late arrival with the 5% derates, and skew is the maximum less the minimum over
the registers. Clock gates and macros are not counted as registers. The trees run through
the block's clock gates (24 in each tile, 41 on ``clk_sample`` and 8 on ``clk_fabric`` at
the top), which ``test_mode`` opens.

.. list-table::
   :header-rows: 1

   * - level, clock, sinks
     - slow (min, mean, max, skew)
     - typical
     - fast
   * - ``cpg_top``, ``clk_sample``, 3557 registers
     - 2.275, 2.321, 2.380, 0.105
     - 1.442, 1.470, 1.513, 0.071
     - 0.971, 0.996, 1.028, 0.056
   * - ``cpg_top``, ``clk_sample``, 6 SRAM clock pins
     - 1.166 to 1.515
     - 0.745 to 0.954
     - 0.509 to 0.636
   * - ``cpg_top``, ``clk_sample``, 4 tile clock pins
     - 1.158 to 1.315
     - 0.735 to 0.830
     - 0.499 to 0.555
   * - ``cpg_top``, ``clk_fabric``, 417 registers
     - 1.044, 1.060, 1.082, 0.038
     - 0.662, 0.673, 0.687, 0.025
     - 0.439, 0.450, 0.459, 0.019
   * - ``cpg_tile``, ``clk_sample``, 3359 registers
     - 1.187, 1.233, 1.316, 0.129
     - 0.739, 0.774, 0.830, 0.091
     - 0.481, 0.508, 0.546, 0.064

The registers inside a tile are therefore reached about 2.48 ns (slow), 1.56 ns (typical)
and 1.04 ns (fast) after the edge at the top's ``clk_sample`` pin, the sum of the tile pin
and the tile's own mean. Each tile clock pin has one buffer in front of it, which the
tree builder's own balance against the tile's view leaves out (Petrel-CPG specification,
section Clock tree).

Every port budget counts from the mean latency of the port's clock over the registers of
the level, not from the clock pin. The register nearest that mean differs between
corners, so each corner has its own SDC (``cpg_top_func_slow.sdc``,
``cpg_top_func_typ.sdc``, ``cpg_top_func_fast.sdc`` and the same for ``shift``), which
names that corner's register as its reference. Read the file of the corner that you time.
The port registers are held close to the mean, and in |run| the DAC output registers
lie from 19 ps early to 4 ps late at the slow corner, the ``dac_enable`` register 4 ps
early and the ``epoch_pulse`` register 20 ps early.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside delay, from the mean latency
     - inside budget
   * - ``dac_data``, ``dac_valid``
     - east
     - ``clk_sample``
     - 4.333 ns out (65% of the period)
     - 2.13 ns
   * - ``dac_enable``
     - east
     - ``clk_sample``
     - 4.333 ns in
     - 2.13 ns
   * - ``s_axis_*``, ``m_axis_*``
     - west
     - ``clk_fabric``
     - 4.5 ns in and out
     - 5.2 ns
   * - ``epoch_pulse``
     - west
     - ``clk_sample``
     - 3.3 ns in
     - 3.17 ns

This asks that the clock you deliver to the DAC interface block arrives at that block's
registers together with the mean latency of ``clk_sample`` inside ``cpg_top``. Measured
from the edge at the ``clk_sample`` pin, that is 2.321 ns at the slow corner, 1.470 ns at
the typical and 0.996 ns at the fast (2.295, 1.454 and 0.985 ns in release 1.3). Because
the latency spans 1.33 ns across the corners, balance the DAC interface block's clock
against the block's insertion delay at every corner, for example by timing the link with
the Liberty views, rather than with one fixed delay. Any difference comes out of the
4.333 ns. A DAC clock that arrives early by d takes d from the time for ``dac_data`` to
reach the DAC registers and from the hold margin of ``dac_enable``. A DAC clock that
arrives late by d takes d from the time for ``dac_enable`` and from the hold margin of
``dac_data``.

Drive each input from a cell as strong as ``sg13g2_buf_4`` at most, and load each output
with no more than 20 fF. These are the conditions under which the budgets were signed
off.

Resets
------

Both resets are asynchronous and active low, one for each clock domain, and you may
assert either alone. What each does is in Petrel-CPG interface, section Resets. Each
reset clears its own domain at once and is released through a two-stage synchronizer
(``cpg_reset_sync``). Each reset pin is also sampled by a two-stage synchronizer in the
other domain, which sets that domain's peer-reset flag.

Keep both clocks running while a reset is low, and hold each reset low for at least
three cycles of the slower clock, so that the peer-reset flag of the other domain sees
it. That is 30 ns in functional use and 120 ns with both clocks at 25 MHz. At power-up,
assert both resets together.

Counting the rising edges of the port's own clock after the reset pin rises, with edge 1
the first edge that samples the pin high, each port takes or offers its first transfer on
the edge given here. A transfer is counted on the edge that samples it, so a valid or
ready that rises after edge n gives edge n+1. ``make reset-first-transfer`` measured these
figures on the RTL. It releases each reset a quarter ``clk_sample`` period after a
``clk_sample`` edge and at least 2 ns from any ``clk_fabric`` edge, so that every count is
exact, and it repeats the run with ``clk_fabric`` starting 1.7, 4.2, 6.7 and 9.2 ns after
``clk_sample``. All four phases gave the same figures. The run fails if any figure
changes.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - transfer counted
     - ``rst_fabric_n`` alone
     - ``rst_sample_n`` alone
     - both together
   * - ``s_axis``
     - ``clk_fabric``
     - first word taken, with ``s_axis_tvalid`` high from the release on
     - 4
     - 4
     - 4
   * - ``m_axis``
     - ``clk_fabric``
     - first word of the status packet that answers a one-word ``READ_STATUS``
       presented from the release on, with ``m_axis_tready`` held at 1
     - 17
     - 17
     - 17
   * - ``dac_valid``
     - ``clk_sample``
     - first edge that samples ``dac_valid`` high, with ``dac_enable`` held at 1
     - 1, and 1 on every edge of the reset
     - 5
     - 5
   * - ``epoch_pulse``
     - ``clk_sample``
     - edge that samples the pulse of the first epoch that gets a truth record, for a
       pulse one cycle long
     - 1
     - 4
     - 4

In every case ``s_axis_tready`` rises after edge 3. After a sample-domain reset this
holds when the reset cut no packet, because the rest of a cut packet is taken and
discarded first. The ``m_axis`` figure covers the whole path of a request, through
``s_axis``, both clock crossings and the decoder, at 150 MHz and 100 MHz. At 175 MHz
the same word comes on edge 16, at every phase, and the other figures are unchanged (see
the 175 MHz grade below).

After ``rst_fabric_n`` alone the sample domain runs on. ``dac_valid`` never falls and
every pulse is an epoch. A pulse that the last edge before the release samples still
starts an epoch, but its truth record is dropped because the peer-reset flag is still
set. A pulse on edge 1 is the first whose record is sent. After ``rst_sample_n``,
``dac_valid`` is 1 after edge 4. A pulse that edges 0 to 3 sample high is not an epoch,
which makes edge 4 the earliest start of the first epoch, with the pin low at edge 3.

A release that falls close to an edge can be seen one edge later, which moves each of
these transfers one edge on.

Test
----

Scan is full, with each chain inside one clock domain. In scan shift, set ``test_mode``
and ``scan_en`` to 1, hold both resets at 1, and run both clocks at 25 MHz. With
``test_mode`` at 1 every clock gate is open and each reset synchronizer passes its pin
straight through. In functional use, tie ``test_mode`` and ``scan_en`` to 0. The scan
ports are timed with 40% of the shift period outside the block. Chain ``c`` runs from
``scan_in[c]`` to ``scan_out[c]``, and its lengths in |run| are these.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each chain
   * - 0 to 5
     - ``clk_sample``
     - 509
   * - 6
     - ``clk_sample``
     - 503
   * - 7
     - ``clk_fabric``
     - 417
   * - 8 + 8t to 14 + 8t, tile t from 0 to 3
     - ``clk_sample``
     - 420
   * - 15 + 8t
     - ``clk_sample``
     - 419

``scan_out`` is held at 0 while ``scan_en`` is 0. The SRAMs are not on any chain.

SRAM tie-offs
-------------

The six SRAMs are single-port IHP macros (RM_IHPSG13_1P_256x64_c2_bm_bist and
RM_IHPSG13_1P_256x32_c2_bm_bist), all on ``clk_sample``. Their wrappers tie these pins:

.. list-table::
   :header-rows: 1

   * - pins
     - tied to
   * - ``A_DLY``
     - 1
   * - ``A_BM``
     - all ones
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - all zeros

No BIST port reaches the block's pins, so the SRAMs cannot be tested from the chip.

Fill and density
----------------

The flow fills the gaps in the rows of both levels with plain fill cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``), 119,902 at the top and 21,211 in each tile in
|run|. It places no decap cells, because the kit's decap cells break rule M1.b, and it
inserts no metal fill, so neither the databases nor the GDS of |run| hold a fill shape.
Sign-off ran the kit's DRC deck without the density rules. Your chip's metal fill and
density check must therefore cover the block's area, on the merged GDS.

Antennas
--------

Sign-off's antenna check passes at both levels in |run|, with no net over a limit. The
tile has an antenna diode at each of its 129 signal input pins, inside its own outline, so
its input gates are protected whatever layer the top's wire arrives on. The top's diode
beside a tile pin can join the net on a higher layer than the top's wire to that pin, and
then it does not protect the tile's gate from that wire. At the top, every tile input also
has a diode beside its pin (516 in all), because the sign-off check counts the tile's own
metal behind each pin, which the router's check does not count. The flow repairs antennas
with a 10% ratio margin after global routing, after detailed routing and after the
post-route ECO.

``make tile-antennas top-antennas`` checks the tile's GDS and the top's merged GDS with a
stricter copy of the kit's antenna deck, in which a diode protects a gate only from the
metal that joins it from below. ``make signoff`` runs both, and each fails unless its
worst gate reads at most 190, 5% under the limit of 200. Both passed in |run|:

.. list-table::
   :header-rows: 1

   * - figure
     - 150 MHz
     - 175 MHz
   * - tile GDS, worst gate
     - 179.7 at (413.9, 12.6) um on Metal3
     - 171.2 at (409.1, 673.9) um on Metal3
   * - tile GDS, gate shapes between 150 and 200
     - 22
     - 16
   * - top's merged GDS, worst gate
     - 179.7 on Metal3 at the tile's worst gate, in each of the four tiles (at
       (539.1, 804.2) um in ``u_tile_0``)
     - 179.5 on a net of the top at (2092.9, 184.1) um on Metal3
   * - top's merged GDS, worst gate on a net of the top
     - 178.8 at (2609.2, 159.7) um on Metal3
     - 179.5, the same gate
   * - top's merged GDS, gate shapes between 150 and 200
     - 271
     - 235

In a copy of the GDS of run R4, before the tile had diodes of its own, 26 tile inputs
failed with ratios of 213 to 603 once the 516 tile-input diodes of the top were taken
out, so the top keeps them.

The same holds one level up. The block's LEF gives the gate area and metal of each input
pin, but the router of your chip may not count the block's own metal behind the pin. The
top places no diode at its own input pins. Put an antenna diode beside each input pin of
the block on your side, as the top does for its tiles, or check the merged chip GDS with
a deck that counts it.

The 175 MHz grade
-----------------

The 175 MHz grade is the same block with ``clk_sample`` at 5.714 ns. You build it with
``make GRADE=g175``, and its hand-off lands in ``build/g175/handoff/`` with its own
manifest. Its outline, pin map, supply grid and tile placement are those of the 150 MHz
grade, so either grade drops into the same place on your chip, and every section above
holds for it except for the figures below, all from |run| on the grade's final databases.

The DAC budget stays 4.333 ns in and out, as at 150 MHz, which leaves 1.18 ns inside the
block at the slow corner. The budget counts from the mean latency of ``clk_sample`` over
the top's registers, and the DAC registers stand at their pins within 72 ps of that mean
at every corner (42 to 72 ps early at the slow corner). The host streams keep 4.5 ns and
``epoch_pulse`` 3.3 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``cpg_top``, ``clk_sample``, 3557 registers (min, mean, max, skew)
     - 2.218, 2.293, 2.372, 0.154
     - 1.384, 1.436, 1.496, 0.111
     - 0.919, 0.952, 0.995, 0.076
   * - ``cpg_top``, ``clk_sample``, 6 SRAM clock pins
     - 1.366 to 1.423
     - 0.862 to 0.902
     - 0.578 to 0.609
   * - ``cpg_top``, ``clk_sample``, 4 tile clock pins
     - 1.192 to 1.250
     - 0.748 to 0.792
     - 0.501 to 0.536
   * - ``cpg_tile``, ``clk_sample``, 3359 registers
     - 1.142, 1.181, 1.236, 0.095
     - 0.710, 0.744, 0.782, 0.072
     - 0.462, 0.492, 0.517, 0.055
   * - ``cpg_top``, ``clk_fabric``, 417 registers
     - 1.056, 1.071, 1.092, 0.036
     - 0.666, 0.679, 0.695, 0.028
     - 0.440, 0.453, 0.463, 0.024

Deliver your DAC clock with 2.293 ns (slow), 1.436 ns (typical) and 0.952 ns (fast) of
latency from the ``clk_sample`` pin (2.258, 1.427 and 0.963 ns in release 1.3). The margin
is thin. Sign-off gives ``dac_enable`` +0.223 ns of setup, the top's worst setup path, and
+0.102 ns of hold. The reset into a tile has +0.250 ns of setup, and flat timing with the
tiles in place gives +0.096 ns of setup and +0.073 ns of hold.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpg_tile``
     - ``cpg_top``, with its four tiles
   * - power, workload activity, typical corner
     - 26.69 mW (23.08 mW at 150 MHz)
     - 136.87 mW (118.60 mW at 150 MHz)
   * - static IR drop, ``VDD``
     - 0.200% (2.40 mV)
     - 0.341% (4.09 mV)
   * - static IR drop, ``VSS``
     - 0.164% (1.97 mV)
     - 0.340% (4.07 mV)
   * - both levels, ``VDD`` and ``VSS``
     - 0.54% and 0.50%, which leaves your chip 2.46% and 2.50%
     -

The first transfer after each reset is counted as above. At 5.714 ns the first word of
the status answer on ``m_axis`` comes on ``clk_fabric`` edge 16 at every phase (17 at
6.667 ns), because about 51 to 57 ns of its path runs on ``clk_sample``. The ``s_axis``,
``dac_valid`` and ``epoch_pulse`` figures are those of the 150 MHz grade.

The twelve-pair block
---------------------

The twelve-pair block holds three channel pairs in each tile at 150 MHz. You build it with
``make GRADE=p3``, which sets ``PAIRS_PER_TILE=3``, and its hand-off lands in
``build/p3/handoff/`` with its own manifest. Its views keep the cell names ``cpg_tile``
and ``cpg_top``, but their outlines, pin maps and per-pair port widths differ from the
eight-pair views, so use the views of one hand-off folder together and never mix a
twelve-pair tile with an eight-pair top or the reverse. Every manifest names its build's
sign-off names (``cpg_tile_p3`` and ``cpg_top_p3`` here). The ports, clocks, resets,
budgets, scan ports and SRAM tie-offs of the sections above hold unchanged, and the figures
below come from |run| on the derivative's final databases.

.. list-table::
   :header-rows: 1

   * - item
     - ``cpg_top``
     - ``cpg_tile``
   * - outline
     - 3696.00 x 1874.88 um (6.93 mm2), core from (20.16, 22.68) to (3675.84, 1852.20) um
     - 872.64 x 971.46 um, core from (5.28, 7.56) to (867.36, 963.90) um
   * - tile origins in ``cpg_top``, all R0
     - x 72.48, 964.80, 1857.12 and 2749.44 um, y 880.74 um, channels of 19.68 um
     -
   * - west pins on Metal3, from the south-west corner (scan, host input, host output,
       control)
     - 202.44 to 270.48, 537.18 to 565.74, 729.54 to 758.10 and 853.86 to 856.38 um
     -
   * - east pins on Metal3 (DAC outputs, then ``dac_enable`` and ``clk_sample``)
     - 399.84 to 453.60 and 853.02 to 853.86 um
     -
   * - south pins on Metal2, from the tile's south-west corner (parameter, epoch, truth,
       navigation, the four partial sums, scan)
     -
     - 73.44 to 141.60, 223.68 to 232.32, 311.04 to 375.36, 489.12 to 534.24, then 602.40,
       660.48, 718.56 and 776.64 um for 19 pins each, and 833.76 to 850.08 um
   * - supply pins
     - TopMetal2, 24 straps of 2.2 um a net at a pitch of 75.6 um (first ``VDD`` at
       98.28 um, first ``VSS`` at 60.48 um) and the ring
     - Metal5, 12 ``VDD`` and 13 ``VSS`` straps of 2.2 um at a pitch of 75.6 um (first at
       83.16 and 45.36 um)
   * - fill cells, no metal fill
     - 163,867
     - 33,879

The pin groups keep the order and the placement rule of the eight-pair block, but they sit
at other positions on the larger edges. Route your chip to the pins of the twelve-pair LEF.

Clock latency from the ``clk_sample`` pin at each corner, in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``cpg_top``, ``clk_sample``, 3585 registers (min, mean, max, skew)
     - 2.396, 2.463, 2.544, 0.149
     - 1.521, 1.574, 1.624, 0.103
     - 1.032, 1.074, 1.111, 0.079
   * - ``cpg_top``, ``clk_sample``, 6 SRAM clock pins
     - 1.353 to 1.639
     - 0.874 to 1.039
     - 0.598 to 0.704
   * - ``cpg_top``, ``clk_sample``, 4 tile clock pins
     - 1.196 to 1.403
     - 0.766 to 0.888
     - 0.523 to 0.592
   * - ``cpg_tile``, ``clk_sample``, 4851 registers
     - 1.378, 1.425, 1.497, 0.120
     - 0.867, 0.897, 0.948, 0.081
     - 0.568, 0.594, 0.632, 0.063
   * - ``cpg_top``, ``clk_fabric``, 417 registers
     - 1.095, 1.108, 1.116, 0.021
     - 0.702, 0.709, 0.716, 0.014
     - 0.477, 0.484, 0.489, 0.013

Deliver your DAC clock with 2.463 ns (slow), 1.574 ns (typical) and 1.074 ns (fast) of
latency from the ``clk_sample`` pin. The DAC output registers stand 7 ps before to 12 ps
after that mean at the slow corner, and ``dac_enable`` has +0.922 ns of setup. The top's
tree spaces its trunk buffers 1,200 um apart, because the die is wider than the eight-pair
top's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpg_tile``
     - ``cpg_top``, with its four tiles
   * - power, workload activity, typical corner
     - 32.96 mW (23.08 mW with two pairs)
     - 158.82 mW (118.60 mW with eight pairs), 13.24 mW a pair
   * - static IR drop, ``VDD``
     - 0.171% (2.05 mV)
     - 0.354% (4.25 mV)
   * - static IR drop, ``VSS``
     - 0.133% (1.59 mV)
     - 0.329% (3.95 mV)
   * - both levels, ``VDD`` and ``VSS``
     - 0.53% and 0.46%, which leaves your chip 2.47% and 2.54%
     -
   * - current from ``VDD``, typical corner
     - 27.5 mA over 12 Metal5 straps, 2.3 mA a strap on average (1.9 mA with two pairs)
     -
   * - strict antenna deck, worst gate
     - 178.9
     - 179.8, in the top's own nets, with the tiles merged

A Metal5 strap of 2.2 um carries 4.4 mA by the kit's DC limit of 2 mA/um. The solver feeds
every tile pin as an ideal source, so the share of the busiest strap was not measured.

The first-transfer figures, the cycle counts and the truth record are those of the
eight-pair block except where the pair count enters: a truth record holds 51 words after
its header, and the preload after each epoch takes 48 parameter-bus cycles. Each tile's
eight scan chains hold up to 607 flops, so a load at 25 MHz takes 24.3 us.

Known limitations
-----------------

- No build has the planned four pairs a tile, which do not fit the 7 mm2 outline at the
  specification's utilization. The twelve-pair block, with three, is 1.0% under the
  outline, and the eight-pair block has two.
- The SRAMs' BIST ports are tied off, so the memories cannot be tested from the chip.
- The IR drop is static and assumes ideal supplies on every TopMetal2 pin. It was not
  run with your chip's bumps or grid.
- Metal density was not checked, and the block holds no metal fill.
- At the top, DRC and LVS treat the tile and the SRAMs as black boxes. The tile passes
  both in its own run, and the SRAMs are the kit's.
- The top's sign-off times each tile by its Liberty view. Flat timing with the tiles'
  netlists and parasitics (``make flat-timing``) passes at the slow and fast corners in
  both modes.
- ``m_axis_tready``, ``s_axis_tvalid`` and ``s_axis_tlast`` pass through logic before
  their first registers. They meet their budgets at every corner.
- Equivalence with the RTL is proved with ``scan_en`` and ``test_mode`` at 0. The scan
  paths are simulated by shifting a pattern through every chain of the routed netlists
  (``make scan-check``).
- Power comes from a workload run without cell delays, so glitch power is not included.
- In a gate-level simulation of the block, a register behind a closed clock gate clears
  only on an edge of its reset net. Pulse both resets once before the reset that you
  check from, as the block's own testbench does.
- The testbench's own weak points and the surviving mutants are listed in Petrel-CPG
  verification, sections Coverage and mutants and Known weaknesses.
