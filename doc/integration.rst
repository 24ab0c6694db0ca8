Petrel-CPG integration notes
============================

.. |run| replace:: R21 (commit 546fbea)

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
``make top-antennas``, both recorded in the run's record. The reset figures are measured
on the RTL by ``make reset-first-transfer``.

Changes from release 1.2
------------------------

Release 1.3 gives the block and its tile a smaller outline, one for both grades, with the
same ports, pin order, grid layers and pitches, cycle counts and first-transfer figures.
Both grades now have exactly the same pin map, which release 1.2 did not quite give: there
the 175 MHz grade's host output and DAC groups stood 4.20 and 7.56 um north of the
150 MHz grade's. If your chip used release 1.2, change these:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - outline of ``cpg_top``
     - 3298.56 x 1674.54 um (5.52 mm2)
     - 3184.80 x 1617.84 um (5.15 mm2)
   * - pins of ``cpg_top``, west edge, y from the south-west corner (scan, host input,
       host output, control)
     - 346.08, 425.04, 603.96 (608.16 at 175 MHz) and 778.68 um at the first pin
     - 178.50, 479.22, 651.00 and 764.40 um at both grades
   * - pins of ``cpg_top``, east edge (DAC outputs, then ``dac_enable`` and ``clk_sample``)
     - 686.28 (693.84 at 175 MHz) and 775.32 um at the first pin
     - 355.74 and 763.56 um at both grades
   * - supply straps of ``cpg_top`` on TopMetal2
     - 21 ``VDD`` and 22 ``VSS``, x 3.66 to 3294.90 um
     - 20 ``VDD`` and 21 ``VSS`` on the same centres, x 3.66 to 3181.14 um, and the
       ring at y 8.68, 15.68, 1602.16 and 1609.16 um
   * - outline of ``cpg_tile``
     - 749.28 x 839.16 um
     - 719.04 x 805.14 um
   * - tile origins in ``cpg_top``
     - x 120.48, 889.44, 1658.40, 2427.36 um, y 812.70 um
     - x 124.32, 863.04, 1601.76, 2340.48 um, y 790.02 um
   * - DAC clock latency from the ``clk_sample`` pin, 150 MHz (slow, typical, fast)
     - 2.331, 1.464, 0.976 ns
     - 2.295, 1.454, 0.985 ns
   * - DAC clock latency from the ``clk_sample`` pin, 175 MHz
     - 2.202, 1.386, 0.923 ns
     - 2.258, 1.427, 0.963 ns
   * - ``clk_fabric`` mean latency, slow corner, 150 and 175 MHz
     - 1.09 and 1.08 ns
     - 1.05 and 1.06 ns
   * - power with the workload, typical corner, 150 and 175 MHz
     - 119.45 and 139.14 mW
     - 118.81 and 137.68 mW
   * - static IR drop of both levels, ``VDD``, 150 and 175 MHz
     - 0.49% and 0.58%
     - 0.46% and 0.54%

Place the block on its new outline, move your pins and straps to the new positions, and
rebalance the DAC interface block's clock to the new latency at every corner, since every
DAC budget counts from the mean latency of ``clk_sample`` over the top's registers. Read
the new LEF, Liberty views and SPEF.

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
     - 0.166% (1.99 mV)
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
needs no phase relation between them. Each has its own tree. The top's ``clk_sample``
tree drives the top's registers, the SRAM clock pins, which it drives early to ease the
macros' input hold (0.80 to 1.05 ns ahead of the registers' mean at the slow corner), and the four
tile clock pins, which it drives early by the tile's own insertion delay. The table gives the latency from the clock pin of the
level at each corner, in ns, as ``make clock-report`` measured it in |run|. A pin's
latency is taken midway between its early and late arrival with the 5% derates, and skew
is the maximum less the minimum over the registers. Clock gates and macros are not
counted as registers. The trees run through the block's clock gates (24 in each tile, 41
on ``clk_sample`` and 8 on ``clk_fabric`` at the top), which ``test_mode`` opens.

.. list-table::
   :header-rows: 1

   * - level, clock, sinks
     - slow (min, mean, max, skew)
     - typical
     - fast
   * - ``cpg_top``, ``clk_sample``, 3557 registers
     - 2.210, 2.295, 2.419, 0.210
     - 1.392, 1.454, 1.543, 0.151
     - 0.939, 0.985, 1.049, 0.110
   * - ``cpg_top``, ``clk_sample``, 6 SRAM clock pins
     - 1.247 to 1.495
     - 0.792 to 0.957
     - 0.534 to 0.655
   * - ``cpg_top``, ``clk_sample``, 4 tile clock pins
     - 1.170 to 1.355
     - 0.747 to 0.863
     - 0.510 to 0.581
   * - ``cpg_top``, ``clk_fabric``, 417 registers
     - 1.038, 1.053, 1.070, 0.032
     - 0.655, 0.667, 0.680, 0.025
     - 0.435, 0.445, 0.455, 0.021
   * - ``cpg_tile``, ``clk_sample``, 3359 registers
     - 1.187, 1.231, 1.300, 0.113
     - 0.737, 0.772, 0.817, 0.080
     - 0.478, 0.506, 0.535, 0.057

The registers inside a tile are therefore reached about 2.48 ns (slow), 1.57 ns (typical)
and 1.05 ns (fast) after the edge at the top's ``clk_sample`` pin, the sum of the tile pin
and the tile's own mean. Each tile clock pin has one buffer in front of it, which the
tree builder's own balance against the tile's view leaves out (Petrel-CPG specification,
section Clock tree).

Every port budget counts from the mean latency of the port's clock over the registers of
the level, not from the clock pin. The register nearest that mean differs between
corners, so each corner has its own SDC (``cpg_top_func_slow.sdc``,
``cpg_top_func_typ.sdc``, ``cpg_top_func_fast.sdc`` and the same for ``shift``), which
names that corner's register as its reference. Read the file of the corner that you time.
The port registers are held close to the mean, and in |run| the DAC output registers
lie from 16 ps early to 23 ps late at the slow corner, the ``dac_enable`` register 4 ps
early and the ``epoch_pulse`` register 13 ps early.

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
from the edge at the ``clk_sample`` pin, that is 2.295 ns at the slow corner, 1.454 ns at
the typical and 0.985 ns at the fast (2.331, 1.464 and 0.976 ns in release 1.2). Because the
latency spans 1.31 ns across the corners,
balance the DAC interface block's clock against the block's insertion delay at every
corner, for example by timing the link with the Liberty views, rather than with one fixed
delay. Any difference comes out of the 4.333 ns. A DAC clock that arrives early by d
takes d from the time for ``dac_data`` to reach the DAC registers and from the hold
margin of ``dac_enable``. A DAC clock that arrives late by d takes d from the time for
``dac_enable`` and from the hold margin of ``dac_data``.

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
(``sg13g2_fill_1`` to ``sg13g2_fill_8``), 119,699 at the top and 21,272 in each tile in
|run|. It places no decap cells, because the kit's decap cells break rule M1.b, and it
inserts no metal fill, so neither the databases nor the GDS of |run| hold a fill shape.
Sign-off ran the kit's DRC deck without the density rules. Your chip's metal fill and
density check must therefore cover the block's area, on the merged GDS.

Antennas
--------

Sign-off's antenna check passes at both levels in |run|, with no net over a limit. At
the top, every tile input has an antenna diode beside its pin (516 in all), because the
sign-off check counts the tile's own metal behind each pin, which the router's check
does not count.

``make top-antennas`` checks the top's merged GDS with a stricter copy of the kit's
antenna deck, in which a diode protects a gate only from the metal that joins it from
below. In |run| it found no gate over the limit of 200, but the worst gate, on a net of
the top at (1709.6, 743.6) um on Metal3, reads exactly 200.0, and 357 gate shapes lie
between 150 and 200, so no margin is left. At 175 MHz the worst ratio is 199.8, with 387
gate shapes between 150 and 200. With the 516 tile-input diodes taken out of a copy of
the GDS, 26 tile inputs failed with ratios of 213 to 603, so the diodes are needed. The figures without diodes come from a
copy of the GDS of run R4.

The same holds one level up. The block's LEF gives the gate area and metal of each input
pin, but the router of your chip may not count the block's own metal behind the pin. Put
an antenna diode beside each input pin of the block on your side, as the top does for its
tiles, or check the merged chip GDS with a deck that counts it.

The 175 MHz grade
-----------------

The 175 MHz grade is the same block with ``clk_sample`` at 5.714 ns. You build it with
``make GRADE=g175``, and its hand-off lands in ``build/g175/handoff/`` with its own
manifest. Its outline, pin map, supply grid and tile placement are those of the 150 MHz
grade, so either grade drops into the same place on your chip, and every section above
holds for it except for the figures below, all from |run| on the grade's final databases.

The DAC budget stays 4.333 ns in and out, as at 150 MHz, which leaves 1.18 ns inside the
block at the slow corner. The budget counts from the mean latency of ``clk_sample`` over
the top's registers, and the DAC registers stand at their pins within 37 ps of that mean
at every corner (23 to 37 ps early at the slow corner). The host streams keep 4.5 ns and
``epoch_pulse`` 3.3 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``cpg_top``, ``clk_sample``, 3557 registers (min, mean, max, skew)
     - 2.195, 2.258, 2.360, 0.165
     - 1.379, 1.427, 1.495, 0.116
     - 0.925, 0.963, 1.009, 0.083
   * - ``cpg_top``, ``clk_sample``, 6 SRAM clock pins
     - 1.330 to 1.501
     - 0.846 to 0.956
     - 0.574 to 0.651
   * - ``cpg_top``, ``clk_sample``, 4 tile clock pins
     - 1.167 to 1.350
     - 0.744 to 0.844
     - 0.508 to 0.556
   * - ``cpg_tile``, ``clk_sample``, 3359 registers
     - 1.141, 1.178, 1.234, 0.094
     - 0.709, 0.742, 0.781, 0.071
     - 0.461, 0.491, 0.516, 0.055
   * - ``cpg_top``, ``clk_fabric``, 417 registers
     - 1.046, 1.065, 1.098, 0.051
     - 0.657, 0.673, 0.695, 0.039
     - 0.441, 0.450, 0.463, 0.022

Deliver your DAC clock with 2.258 ns (slow), 1.427 ns (typical) and 0.963 ns (fast) of
latency from the ``clk_sample`` pin (2.202, 1.386 and 0.923 ns in release 1.2). The margin
is thin: sign-off gives ``dac_enable`` +0.235 ns of setup and +0.105 ns of hold, the top's
worst setup is +0.186 ns on the reset into a tile, and flat timing with the tiles in place
gives +0.122 ns and +0.055 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpg_tile``
     - ``cpg_top``, with its four tiles
   * - power, workload activity, typical corner
     - 26.69 mW (23.07 mW at 150 MHz)
     - 137.68 mW (118.81 mW at 150 MHz)
   * - static IR drop, ``VDD``
     - 0.200% (2.40 mV)
     - 0.341% (4.10 mV)
   * - static IR drop, ``VSS``
     - 0.165% (1.98 mV)
     - 0.340% (4.08 mV)
   * - both levels, ``VDD`` and ``VSS``
     - 0.54% and 0.51%, which leaves your chip 2.46% and 2.49%
     -

The first transfer after each reset is counted as above. At 5.714 ns the first word of
the status answer on ``m_axis`` comes on ``clk_fabric`` edge 16 at every phase (17 at
6.667 ns), because about 51 to 57 ns of its path runs on ``clk_sample``. The ``s_axis``,
``dac_valid`` and ``epoch_pulse`` figures are those of the 150 MHz grade.

Known limitations
-----------------

- Each tile holds two channel pairs, not the planned four, so the block has eight. Three
  or four pairs a tile do not fit the 7 mm2 outline at the specification's utilization.
- The SRAMs' BIST ports are tied off, so the memories cannot be tested from the chip.
- The antenna margin is gone at one gate. In the strict check the worst gate reads
  exactly the limit of 200.0 (150 MHz) and 199.8 (175 MHz), with 357 and 387 gate shapes
  between 150 and 200.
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
