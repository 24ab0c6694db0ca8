Petrel-CPG integration notes
============================

.. |run| replace:: R17 (commit 8b660a7)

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

Changes from release 1.1
------------------------

Release 1.2 keeps the outline, pins, supply grid, ports, cycle counts and first-transfer
figures of release 1.1 at both grades, so the block drops into the same place. It adds
clock gates on the register groups that seldom load and builds shallower clock trees.
If your chip used release 1.1, change these:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - DAC clock latency from the ``clk_sample`` pin, 150 MHz (slow, typical, fast)
     - 3.52, 2.22, 1.53 ns
     - 2.33, 1.46, 0.98 ns
   * - DAC clock latency from the ``clk_sample`` pin, 175 MHz
     - 2.72, 1.70, 1.13 ns
     - 2.20, 1.39, 0.92 ns
   * - ``clk_fabric`` mean latency, slow corner, 150 and 175 MHz
     - 1.20 and 0.77 ns
     - 1.09 and 1.08 ns
   * - power with the workload, typical corner, 150 and 175 MHz
     - 191.29 and 218.79 mW
     - 119.45 and 139.14 mW
   * - static IR drop of both levels, ``VDD``, 150 and 175 MHz
     - 0.69% and 0.81%
     - 0.49% and 0.58%

Rebalance the DAC interface block's clock to the new latency at every corner, since every
DAC budget counts from the mean latency of ``clk_sample`` over the top's registers. Read
the new Liberty views, which carry the new arcs, and the new SPEF. The supply may be sized
for the lower power, and your share of the IR-drop budget grows by the same margin.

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

The outline of ``cpg_top`` is 3298.56 x 1674.54 um (5.52 mm2), with the core from
(20.16, 22.68) to (3278.40, 1651.86) um. The LEF blocks every layer from Metal1 to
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
     - 346.08 to 414.12
   * - host input stream
     - ``s_axis_*`` (35)
     - west
     - Metal3
     - 425.04 to 453.60
   * - host output stream
     - ``m_axis_*`` (35)
     - west
     - Metal3
     - 620.76 to 649.32
   * - west control
     - ``epoch_pulse``, ``clk_fabric``, ``rst_fabric_n``, ``rst_sample_n``
     - west
     - Metal3
     - 778.68 to 781.20
   * - DAC output
     - ``dac_data[63:0]``, ``dac_valid`` (65)
     - east
     - Metal3
     - 679.56 to 733.32
   * - east control
     - ``dac_enable``, ``clk_sample``
     - east
     - Metal3
     - 775.32 to 776.16

The tile is 749.28 x 839.16 um and stands four times in R0 along the north edge of the
top. Its LEF blocks Metal1 to Metal5, and all of its pins are on Metal2 on its south
edge, in these spans of x measured from its own origin in |run|.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - span (x, um)
   * - parameter bus
     - ``par_*`` (72)
     - 112.32 to 180.48
   * - epoch, clock, reset, pair status
     - ``epoch_*``, ``clk_sample``, ``rst_sample_n``, ``slip_free``, ``pair_enabled`` (8)
     - 196.80 to 203.52
   * - truth
     - ``truth_*`` (68)
     - 309.12 to 373.44
   * - navigation
     - ``nav_req_*``, ``nav_rsp_*`` (48)
     - 409.92 to 455.04
   * - partial sums
     - ``psum_base_i``, ``psum_base_q``, ``psum_rover_i``, ``psum_rover_q`` (19 each)
     - 499.20 to 516.48, 550.08 to 567.36, 627.84 to 645.12, 678.72 to 696.00
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (18)
     - 700.80 to 717.12

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal. Its supply pins are the
TopMetal2 straps of its grid, which run east-west over the whole outline (x from 3.66 to
3294.90 um). You must connect every one of them, at the west edge, the east edge or both,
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
     - supply pins, 21 ``VDD`` and 22 ``VSS``
   * - TopMetal2
     - horizontal
     - 5.0 um
     - ring
     - y 8.68 and 1665.86 um, and 15.68 and 1658.86 um
     - supply pins, two of each net
   * - TopMetal1
     - vertical
     - 2.2 um
     - 75.6 um
     - x 95.76 and 57.96 um
     - grid under the pins, 43 straps of each net, and a 5 um ring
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
pitch) over Metal1 rails, and its supply pins are its ten ``VDD`` and eleven ``VSS``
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
     - 0.197% (2.36 mV)
     - 0.294% (3.53 mV)
     - 0.49%
     - 2.51%
   * - ``VSS``
     - 0.117% (1.41 mV)
     - 0.258% (3.09 mV)
     - 0.38%
     - 2.62%

Clocks
------

``clk_sample`` (150 MHz) and ``clk_fabric`` (100 MHz) are asynchronous, and the block
needs no phase relation between them. Each has its own tree. The top's ``clk_sample``
tree drives the top's registers, the SRAM clock pins, which it drives early to ease the
macros' input hold (0.88 to 1.11 ns ahead of the registers' mean at the slow corner), and the four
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
     - 2.243, 2.331, 2.460, 0.217
     - 1.402, 1.464, 1.551, 0.150
     - 0.925, 0.976, 1.034, 0.109
   * - ``cpg_top``, ``clk_sample``, 6 SRAM clock pins
     - 1.223 to 1.447
     - 0.769 to 0.912
     - 0.510 to 0.604
   * - ``cpg_top``, ``clk_sample``, 4 tile clock pins
     - 1.213 to 1.447
     - 0.757 to 0.899
     - 0.504 to 0.603
   * - ``cpg_top``, ``clk_fabric``, 417 registers
     - 1.082, 1.093, 1.109, 0.027
     - 0.683, 0.697, 0.711, 0.028
     - 0.459, 0.473, 0.484, 0.025
   * - ``cpg_tile``, ``clk_sample``, 3359 registers
     - 1.138, 1.184, 1.244, 0.106
     - 0.705, 0.742, 0.777, 0.072
     - 0.457, 0.486, 0.508, 0.051

The registers inside a tile are therefore reached about 2.53 ns (slow), 1.58 ns (typical)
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
lie from 77 to 20 ps early at the slow corner, the ``dac_enable`` register 70 ps early and
the ``epoch_pulse`` register 39 ps late.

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
from the edge at the ``clk_sample`` pin, that is 2.33 ns at the slow corner, 1.46 ns at
the typical and 0.98 ns at the fast (3.52, 2.22 and 1.53 ns in release 1.1). Because the
latency spans 1.35 ns across the corners,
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
(``sg13g2_fill_1`` to ``sg13g2_fill_8``), 130,380 at the top and 24,749 in each tile in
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
below. In |run| it found no gate over the limit of 200. The worst ratio is 199.8, on a
net of the top at (337.8, 169.1) um, on Metal4, and the worst gate inside a tile reads
196.3, on Metal3. 455 gate shapes lie between 150 and 200, so the margin is thin. At
175 MHz the worst ratio is 199.1, with 396 gate shapes between 150 and 200. With
the 516 tile-input diodes taken out of a copy of the GDS, 26 tile inputs failed with
ratios of 213 to 603, so the diodes are needed. The figures without diodes come from a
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
the top's registers, and the DAC registers stand at their pins within 91 ps of that mean
at every corner (41 to 91 ps late at the slow corner). The host streams keep 4.5 ns and ``epoch_pulse`` 3.3 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``cpg_top``, ``clk_sample``, 3557 registers (min, mean, max, skew)
     - 2.132, 2.202, 2.295, 0.163
     - 1.336, 1.386, 1.454, 0.118
     - 0.885, 0.923, 0.975, 0.090
   * - ``cpg_top``, ``clk_sample``, 6 SRAM clock pins
     - 1.231 to 1.452
     - 0.793 to 0.914
     - 0.535 to 0.611
   * - ``cpg_top``, ``clk_sample``, 4 tile clock pins
     - 1.176 to 1.267
     - 0.748 to 0.794
     - 0.507 to 0.530
   * - ``cpg_tile``, ``clk_sample``, 3359 registers
     - 1.144, 1.179, 1.221, 0.078
     - 0.708, 0.742, 0.771, 0.063
     - 0.460, 0.488, 0.508, 0.048
   * - ``cpg_top``, ``clk_fabric``, 417 registers
     - 1.065, 1.078, 1.094, 0.030
     - 0.671, 0.686, 0.699, 0.029
     - 0.451, 0.464, 0.474, 0.024

Deliver your DAC clock with 2.20 ns (slow), 1.39 ns (typical) and 0.92 ns (fast) of
latency from the ``clk_sample`` pin (2.72, 1.70 and 1.13 ns in release 1.1). The margin is
thin: sign-off gives ``dac_enable`` +0.317 ns of setup and +0.070 ns of hold, the top's
worst setup is +0.132 ns on the reset into a tile, and flat timing with the tiles in place
gives +0.059 ns and +0.037 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpg_tile``
     - ``cpg_top``, with its four tiles
   * - power, workload activity, typical corner
     - 26.65 mW (22.85 mW at 150 MHz)
     - 139.14 mW (119.45 mW at 150 MHz)
   * - static IR drop, ``VDD``
     - 0.237% (2.85 mV)
     - 0.343%
   * - static IR drop, ``VSS``
     - 0.136% (1.64 mV)
     - 0.301%
   * - both levels, ``VDD`` and ``VSS``
     - 0.58% and 0.44%, which leaves your chip 2.42% and 2.56%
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
- The antenna margin is thin. In the strict check the worst gate reads 199.8 (150 MHz)
  and 199.1 (175 MHz) against a limit of 200, with 455 and 396 gate shapes between 150
  and 200.
- The tile's utilization is 56.8% placed (150 MHz) and 56.5% (175 MHz), under the
  specification's 60% within 2 points, because release 1.2 keeps the released outline
  while its gated tile synthesizes 9% smaller. The outline, pins and grid are those of
  release 1.1.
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
