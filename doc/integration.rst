Petrel-CPG integration notes
============================

.. |run| replace:: R35 (commit b55d115)
.. |layout| replace:: the final databases of commit b55d115
.. |eco run| replace:: the ECO stage of run R35 on the layouts of commit b55d115

Petrel-CPG is delivered as one hard block, ``cpg_top``, with four instances of the
hardened tile ``cpg_tile`` and six SRAM macros inside it. You place ``cpg_top`` as a
macro, give it ``clk_sample`` at the east edge and ``clk_fabric`` at the west, and feed
its supply over its TopMetal2 straps. The ports and their behaviour are in Petrel-CPG
interface, and the plan behind the numbers is in Petrel-CPG specification.

Release 1.6 adds the memory self-test at the top of every build and mends two faults of
the RTL. A truth record cut by the next strobe now keeps its epoch number and status, and
word A of a pair's ``PAIR_CONFIG`` withdraws a configuration that still waits in that
pair (see Petrel-CPG interface). Release 1.7 takes every packet without waiting for a
strobe. The outline, pin, grid, spare-cell, fill and scan-chain
figures on this page are read from |layout|, of the 150 MHz grade unless a figure names
another build. The timing, power, IR-drop, clock latency and skew and antenna figures were
measured on the same layouts in the sign-off run |run|. The 175 MHz grade and the
twelve-pair block have sections of their own below. ``make clock-report pin-report
INTEGRATION_OUT=DIR`` prints the clock, pin and grid figures again from the databases in
``build/``, one file a level and corner in ``DIR``. The IR-drop figures are sign-off's,
and the antenna figures come from ``make tile-antennas top-antennas``, both recorded in
the run's record. The reset figures are measured on the RTL by
``make reset-first-transfer``.

Changes from release 1.5
------------------------

Release 1.6 adds a memory self-test of the six SRAMs. You start it with ``MEM_TEST``
(opcode 10) on ``s_axis`` in ``func`` mode, and it answers with a result packet of type 4
after 5,904 ``clk_sample`` cycles, 39.4 us at 150 MHz and 33.7 us at 175 MHz. A
``MEM_TEST`` that the admission rule refuses is dropped with error code 6 (Petrel-CPG
interface, section Memory self-test, and Memory self-test under Test below). The BIST pins
of every SRAM, tied off up to release 1.5, are now driven by the test's collar beside each
macro (see SRAM tie-offs).

Two mends change what the host link sees. A truth record cut by the next strobe keeps its
epoch number and record status. A configuration that still waits in a pair when word A of
the next ``PAIR_CONFIG`` to that pair arrives is never applied, so no strobe applies the
words of two packets. The decoder takes the second packet at once, as any other, and the
later configuration applies at the first strobe after its own word C.

The clock tree now holds every SRAM clock pin about 1.0 ns or more ahead of the registers'
mean at every grade, so that the collars' BIST inputs meet hold (Petrel-CPG specification,
section Speed grade at 175 MHz). The test adds 300 registers on ``clk_sample`` at the top,
which move its clock latency later and lengthen its scan chains.

The dies, tile origins, pin maps and supply straps of all three builds are those of release
1.5, as the pin report of |layout| shows, so your placement of the block, its pins and its
straps stay as they are. Read the new GDS, LEF, Liberty views, netlists and SPEF of both
levels, and rebalance the DAC interface block's clock to the new latency at every corner.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5
     - release 1.6
   * - ``clk_sample`` registers of ``cpg_top``, eight and twelve pairs
     - 3689 and 3741
     - 3989 and 4045
   * - DAC clock latency from the ``clk_sample`` pin, 150 MHz (slow, typical, fast)
     - 2.313, 1.449, 0.960 ns
     - 2.424, 1.537, 1.038 ns
   * - DAC clock latency from the ``clk_sample`` pin, 175 MHz
     - 2.254, 1.424, 0.960 ns
     - 2.622, 1.642, 1.094 ns
   * - DAC clock latency from the ``clk_sample`` pin, twelve pairs
     - 2.329, 1.493, 1.024 ns
     - 2.555, 1.643, 1.125 ns
   * - SRAM clock pins ahead of the registers' mean, slow corner, 150 and 175 MHz
     - 0.65 to 1.05 ns and 0.80 to 0.88 ns
     - 1.10 to 1.54 ns and 1.16 to 1.42 ns
   * - longest scan chain of ``cpg_top``, eight and twelve pairs
     - 527 and 535 flops
     - 570 and 578 flops

The release 1.5 figures are those of run R28 and the release 1.6 figures those of run R33
(commit 456e0b5).

Changes from release 1.4
------------------------

Release 1.5 adds spare cells to every level of every build, so that a fix found after the
base layers are made needs new metal masks alone, and a flow stage that makes such a
change. The ports, cycle counts and first-transfer figures do not change.

The eight-pair block of both grades has new dies, which grew to hold the spare cells and
stay within release 1.3's caps of 590,000 um2 for the tile and 5,250,000 um2 for the top.
Both grades still share one outline, pin map and grid.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 1.5
   * - ``cpg_tile`` outline
     - 719.04 x 805.14 um (0.579 mm2)
     - 725.76 x 808.92 um (0.587 mm2), core 715.20 x 793.80 um
   * - ``cpg_top`` outline
     - 3,184.80 x 1,617.84 um (5.15 mm2)
     - 3,210.72 x 1,632.96 um (5.24 mm2, 1.97:1)
   * - tile origins in ``cpg_top``, all R0
     - x 124.32, 863.04, 1,601.76 and 2,340.48 um, y 790.02 um
     - x 123.84, 869.28, 1,614.72 and 2,360.16 um, y 801.36 um
   * - spare clusters
     - none
     - 16 in each tile and 64 at the top, with four quarter gates at each level
   * - antenna diodes at the top's own input pins
     - none
     - 81, one at each signal input except ``clk_sample`` and ``clk_fabric``
   * - longest scan chain of ``cpg_top`` and of each tile
     - 509 and 420 flops
     - 527 and 425 flops
   * - DAC clock latency from the ``clk_sample`` pin, 150 MHz (slow, typical, fast)
     - 2.321, 1.470, 0.996 ns
     - 2.313, 1.449, 0.960 ns
   * - DAC clock latency from the ``clk_sample`` pin, 175 MHz
     - 2.293, 1.436, 0.952 ns
     - 2.254, 1.424, 0.960 ns

The release 1.4 figures are those of run R25 and the release 1.5 figures those of run R28
(commit 3ed907f).

Every pin group keeps its edge, layer and order, but the pins move with the longer edges,
and the supply straps and the ring follow the larger outline (see Outline and pins and
Power). Read the new LEF, GDS, Liberty
views, netlists and SPEF of both levels, place the new outline and route your chip to its
pins and straps. Rebalance the DAC interface block's clock to the new latency at every
corner. The twelve-pair block keeps its outline, tile origins, pin map and supply
pins as released in 1.4, so it drops into your chip unchanged.

Every level now holds spare clusters and four quarter gates (see Spare cells). Their flops
are on the scan chains, which are longer (see Test). The top has a diode at each of its
signal input pins, as the tile has had at its own since release 1.4 (see Antennas). A
new flow stage makes metal-only changes on a level's final database, and one such change
is rehearsed on the twelve-pair block (see Metal-only changes). The rehearsal's views are
not part of any hand-off.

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

The outline of ``cpg_top`` is 3210.72 x 1632.96 um (5.24 mm2), with the core from
(20.16, 22.68) to (3190.56, 1610.28) um. The LEF blocks every layer from Metal1 to
TopMetal2 over the whole outline, so your routing must stay off it except at the pins.
Every signal pin is on Metal3, on the west or east edge, below the tile row. The table
gives each group's span along its edge, from the outline's south-west corner, as read
from the pins of |layout|.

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
     - 181.44 to 249.48
   * - host input stream
     - ``s_axis_*`` (35)
     - west
     - Metal3
     - 486.36 to 514.92
   * - host output stream
     - ``m_axis_*`` (35)
     - west
     - Metal3
     - 661.08 to 689.64
   * - west control
     - ``epoch_pulse``, ``clk_fabric``, ``rst_fabric_n``, ``rst_sample_n``
     - west
     - Metal3
     - 775.74 to 778.26
   * - DAC output
     - ``dac_data[63:0]``, ``dac_valid`` (65)
     - east
     - Metal3
     - 361.20 to 414.96
   * - east control
     - ``dac_enable``, ``clk_sample``
     - east
     - Metal3
     - 774.90 to 775.74

The tile is 725.76 x 808.92 um, with the core from (5.28, 7.56) to (720.48, 801.36) um,
and stands four times in R0 along the north edge of the top, with its origin at x 123.84,
869.28, 1614.72 and 2360.16 um (``u_tile_0`` to ``u_tile_3``) and y 801.36 um, so the
channels between tiles are 19.68 um wide. Its LEF blocks Metal1 to Metal5, and all of its
pins are on Metal2 on its south edge, in these spans of x from its own origin, as read
from the pins of |layout|.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - span (x, um)
   * - parameter bus
     - ``par_*`` (72)
     - 56.16 to 124.32
   * - epoch, clock, reset, pair status
     - ``epoch_*``, ``clk_sample``, ``rst_sample_n``, ``slip_free``, ``pair_enabled`` (8)
     - 184.80 to 191.52
   * - truth
     - ``truth_*`` (68)
     - 249.60 to 313.92
   * - navigation
     - ``nav_req_*``, ``nav_rsp_*`` (48)
     - 399.84 to 444.96
   * - partial sums
     - ``psum_base_i``, ``psum_base_q``, ``psum_rover_i``, ``psum_rover_q`` (19 each)
     - 496.80 to 514.08, 545.76 to 563.04, 594.24 to 611.52, 643.20 to 660.48
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (18)
     - 691.20 to 707.52

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal. Its supply pins are the
TopMetal2 straps of its grid, which run east-west over the whole outline (x from 3.66 to
3207.06 um). You must connect every one of them, at the west edge, the east edge or both,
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
     - y 8.68 and 1624.28 um, and 15.68 and 1617.28 um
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
pitch) over Metal1 rails, and its supply pins are its ten ``VDD`` and eleven ``VSS``
Metal5 straps (first centres at y 83.16 and 45.36 um from the tile's origin), which the
top joins from TopMetal1. These figures are read from |layout|.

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
     - 0.175% (2.09 mV)
     - 0.279% (3.34 mV)
     - 0.45%
     - 2.55%
   * - ``VSS``
     - 0.138% (1.65 mV)
     - 0.270% (3.23 mV)
     - 0.41%
     - 2.59%

Clocks
------

``clk_sample`` (150 MHz) and ``clk_fabric`` (100 MHz) are asynchronous, and the block
needs no phase relation between them. Each has its own tree. The top's ``clk_sample`` tree
drives the top's registers, the SRAM clock pins, which it drives early to ease the hold
of the macros' functional and BIST inputs (1.08 to 1.55 ns ahead of the registers' mean
at the slow corner), and the four tile clock pins, which it drives early by the tile's own
insertion delay. The table gives the latency from the clock pin of the level at each
corner, in ns, as
``make clock-report`` measured it in |run|. A pin's latency is taken midway between its
early and late arrival with the 5% derates, and skew is the maximum less the minimum over
the registers. Clock gates and macros are not counted as registers. The trees run through
the block's clock gates (24 in each tile, 42 on ``clk_sample`` with the memory
self-test's own and 8 on ``clk_fabric`` at the top), which ``test_mode`` opens, and
through the four spare quarter gates of each level on ``clk_sample``, which ``scan_en``
opens (see Spare cells).

.. list-table::
   :header-rows: 1

   * - level, clock, sinks
     - slow (min, mean, max, skew)
     - typical
     - fast
   * - ``cpg_top``, ``clk_sample``, 3981 registers
     - 2.404, 2.457, 2.578, 0.174
     - 1.538, 1.575, 1.659, 0.121
     - 1.038, 1.068, 1.135, 0.096
   * - ``cpg_top``, ``clk_sample``, 6 SRAM clock pins
     - 0.911 to 1.378
     - 0.630 to 0.926
     - 0.455 to 0.655
   * - ``cpg_top``, ``clk_sample``, 4 tile clock pins
     - 1.356 to 1.535
     - 0.873 to 1.016
     - 0.593 to 0.711
   * - ``cpg_top``, ``clk_fabric``, 417 registers
     - 1.042, 1.058, 1.072, 0.030
     - 0.658, 0.673, 0.684, 0.025
     - 0.439, 0.451, 0.459, 0.021
   * - ``cpg_tile``, ``clk_sample``, 3395 registers
     - 1.150, 1.190, 1.229, 0.079
     - 0.720, 0.747, 0.775, 0.055
     - 0.471, 0.490, 0.510, 0.040

The registers inside a tile are therefore reached about 2.55 to 2.73 ns (slow), 1.62 to
1.76 ns (typical) and 1.08 to 1.20 ns (fast) after the edge at the top's ``clk_sample``
pin, the sum of the tile pin and the tile's own mean. Each tile clock pin has one buffer in front of it, which the
tree builder's own balance against the tile's view leaves out (Petrel-CPG specification,
section Clock tree).

Every port budget counts from the mean latency of the port's clock over the registers of
the level, not from the clock pin. The register nearest that mean differs between
corners, so each corner has its own SDC (``cpg_top_func_slow.sdc``,
``cpg_top_func_typ.sdc``, ``cpg_top_func_fast.sdc`` and the same for ``shift``), which
names that corner's register as its reference. Read the file of the corner that you time.
The port registers are held close to the mean, and in |run| the DAC output registers
lie from 18 ps early to 11 ps late at the slow corner, the ``dac_enable`` register 7 ps
early and the ``epoch_pulse`` register 12 ps late.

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
from the edge at the ``clk_sample`` pin, that is 2.457 ns at the slow corner, 1.575 ns at
the typical and 1.068 ns at the fast (2.313, 1.449 and 0.960 ns in release 1.5). Because
the latency spans 1.39 ns across the corners, balance the DAC interface block's clock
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
``test_mode`` at 1 every clock gate of the logic is open and each reset synchronizer
passes its pin straight through, and ``scan_en`` at 1 opens the spare quarter gates. In a
capture cycle, with ``scan_en`` at 0, a quarter gate follows the bit shifted into its
enable register. In functional use, tie ``test_mode`` and ``scan_en`` to 0. The scan
ports are timed with 40% of the shift period outside the block. Chain ``c`` runs from
``scan_in[c]`` to ``scan_out[c]``. The spare flops and the quarter enable registers of
each level are on its chains, and the lengths in |layout| are these.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each chain
   * - 0 to 5
     - ``clk_sample``
     - 569
   * - 6
     - ``clk_sample``
     - 567
   * - 7
     - ``clk_fabric``
     - 417
   * - 8 + 8t to 14 + 8t, tile t from 0 to 3
     - ``clk_sample``
     - 425
   * - 15 + 8t
     - ``clk_sample``
     - 420

``scan_out`` is held at 0 while ``scan_en`` is 0. The SRAMs are not on any chain.

Memory self-test
~~~~~~~~~~~~~~~~

The six SRAMs are tested by the block's own March test, which writes and reads every word
through the macros' BIST ports at the speed of ``clk_sample``. The test runs in ``func``
mode, so hold ``test_mode`` and ``scan_en`` at 0 and run both clocks at their functional
rates. The decoder takes ``MEM_TEST`` only while every pair is disabled and nothing is
pending: no ``PAIR_CONFIG`` waits for its strobe, neither geometry bank is committed, the
slip queue is empty and neither the parameter bus nor the navigation fetcher holds a word
(Petrel-CPG interface, section Memory self-test). Right after a sample-domain reset all of
this holds. Otherwise disable every pair, let a strobe pass the last ``PAIR_CONFIG`` and
release both banks first. Then send the one-word packet ``0xCA00_0000`` with ``tlast`` on
``s_axis``. A ``MEM_TEST`` sent at any other time is dropped with error code 6.

The test takes 5,904 ``clk_sample`` cycles, 39.4 us at 150 MHz (both eight-pair and
twelve-pair blocks) and 33.7 us at 175 MHz, and the decoder takes no other packet until it
ends. It answers on ``m_axis`` with a result packet of type 4 (header ``0xD400_0008``).
Word 0 holds the fail flags of memories 0 to 5 and is 0 when every memory passed. Word 1
is the cycle count, 5,904. Words 2 to 7 give, for each memory, the background, element and
address of its first failing read and the number of failing reads. After the test the
SRAMs' contents are undefined, so write the navigation store, the geometry banks and the
differential-state table again before you enable a pair. A sample-domain reset aborts the
test, and no result is sent.

``make mem-test-power`` gives the power at the typical corner and the static IR drop over
the test's window of the bench's ``mem_test`` run, on the layouts of |run|. The top counts
each tile as a macro at the tile's own figure, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - build
     - ``cpg_top`` with its four tiles, during the test
     - static IR drop during the test
   * - eight pairs, 150 MHz
     - 79.60 mW (each tile 4.08 mW)
     - 0.103% at the top and 0.099% in the tile
   * - eight pairs, 175 MHz
     - 93.41 mW (each tile 4.78 mW)
     - 0.129% at the top and 0.105% in the tile
   * - twelve pairs, 150 MHz
     - 82.54 mW, of which each tile takes 4.77 mW and the SRAMs 36.47 mW
     - 0.118% at the top and 0.085% in the tile

Spare cells
-----------

Every level of every build carries spare cells, so that a fix found after the base layers
are made needs new metal masks alone (see Metal-only changes). They stand in clusters on a
grid over the area where the level's own logic is placed. Each cluster holds the cells of
a small fix, as Petrel-CPG specification, section Spare cells, gives them, and a cell is
named ``spare_ROW_COLUMN_CELL``, with row 0 at the south and column 0 at the west (for
example ``spare_2_1_nand0``).

.. list-table::
   :header-rows: 1

   * - ``CELL``
     - master
     - pins
   * - ``flop0``, ``flop1``
     - ``sg13g2_sdfrbp_1``
     - ``D``, ``SCD``, ``SCE``, ``CLK``, ``RESET_B``, ``Q``, ``Q_N``
   * - ``nand0``, ``nand1``
     - ``sg13g2_nand2_1``
     - ``A``, ``B``, ``Y``
   * - ``nor0``, ``nor1``
     - ``sg13g2_nor2_1``
     - ``A``, ``B``, ``Y``
   * - ``inv0``, ``inv1``
     - ``sg13g2_inv_1``
     - ``A``, ``Y``
   * - ``mux0``
     - ``sg13g2_mux2_1``
     - ``A0``, ``A1``, ``S``, ``X``
   * - ``xnor0``
     - ``sg13g2_xnor2_1``
     - ``A``, ``B``, ``Y``
   * - ``aoi0``
     - ``sg13g2_a21oi_1``
     - ``A1``, ``A2``, ``B1``, ``Y``
   * - ``oai0``
     - ``sg13g2_o21ai_1``
     - ``A1``, ``A2``, ``B1``, ``Y``
   * - ``buf0``
     - ``sg13g2_buf_4``
     - ``A``, ``X``
   * - ``diode0``, ``diode1``
     - ``sg13g2_antennanp``
     - ``A``
   * - ``tielo0`` to ``tielo2``
     - ``sg13g2_tielo``
     - ``L_LO``
   * - ``tiehi0``
     - ``sg13g2_tiehi``
     - ``L_HI``

The clusters of the twelve-pair tile hold ``flop0`` alone, because its chains have room
for no more. In the released layout every gate input is tied low and every gate output is
open. ``tielo0`` drives ``spare_ROW_COLUMN_low0``, which ties both NAND2 and both NOR2.
``tielo1`` drives ``spare_ROW_COLUMN_low1``, which ties both inverters, the MUX2, the
XNOR2 and ``A1`` of the AOI21. ``tielo2`` drives ``spare_ROW_COLUMN_low2``, which ties
``A2`` and ``B1`` of the AOI21, the OAI21, the buffer and the ``D`` pin of each flop.
``tiehi0`` drives ``spare_ROW_COLUMN_high``, which holds the flops' ``RESET_B`` pins
inactive. The diodes' pins are open. Each flop is on a scan chain, with ``SCD`` from the
chain, ``SCE`` on ``scan_en`` and ``Q`` to the next flop of the chain (net
``spare_ROW_COLUMN_flopI_scan``), and its ``Q_N`` pin is open. Its ``CLK`` pin takes the
gated clock of its quarter. The gates, ties and diodes are marked ``dont_touch``.

Quarter gates
~~~~~~~~~~~~~

Each level's core is split into four quarters from west to east, and the spare flops of a
quarter are clocked through one clock gate, so that they draw no clock power in normal
operation. Quarter ``N`` (0 to 3) has these cells:

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - connections
   * - ``spare_quarterN_gate``
     - ``sg13g2_slgcp_1``
     - ``CLK`` on ``clk_sample``, ``SCE`` on ``scan_en``, ``GATE`` on
       ``spare_quarterN_enable``, ``GCLK`` drives ``spare_quarterN_clock``
   * - ``spare_quarterN_register``
     - ``sg13g2_sdfrbp_1``
     - ``CLK`` on the free-running ``clk_sample``, ``RESET_B`` on the level's sample reset,
       ``D`` on ``spare_quarterN_low``, ``Q`` drives ``spare_quarterN_enable``, ``SCD``
       and ``SCE`` on its chain
   * - ``spare_quarterN_tielo``
     - ``sg13g2_tielo``
     - ``L_LO`` drives ``spare_quarterN_low``
   * - ``spare_quarterN_tiehi``
     - ``sg13g2_tiehi``
     - ``L_HI`` drives ``spare_quarterN_high``, which has no load

The clock tree buffers ``spare_quarterN_clock`` into leaf nets named
``clknet_leaf_*_spare_quarterN_clock``, which reach the flops. The enable register resets
low and loads its low tie, so the gate stays closed in functional use and opens in scan
shift through ``scan_en``. Metal-only changes gives the change that opens a quarter.

Where the clusters stand
~~~~~~~~~~~~~~~~~~~~~~~~

The pictures show each level of the eight-pair block at 150 MHz and of the twelve-pair
block, drawn by ``flow/spare_map.py`` from |layout|. The
black box is the die, the thin grey line is the core and the grey boxes are the tiles and
SRAMs. Each dot stands at the centre of a cluster's cells, coloured by its quarter (blue,
red, green and purple for quarters 0 to 3). Each square is a quarter gate in its
quarter's colour, and the dotted lines are the quarter boundaries.

.. figure:: images/spare_map_tile.png

   ``cpg_tile``, eight pairs, 150 MHz

.. figure:: images/spare_map_top.png

   ``cpg_top``, eight pairs, 150 MHz

.. figure:: images/spare_map_tile_p3.png

   ``cpg_tile``, twelve pairs

.. figure:: images/spare_map_top_p3.png

   ``cpg_top``, twelve pairs

The grid takes the fewest columns and rows that keep its pitch at most 200 um each way,
so that the wire from a changed net to a spare cell runs at most about 200 um. In a tile
it covers the core. At the top it covers the band from 15 um above the first SRAM tier to
15 um below the tile row, over the width of the core, and no cluster stands in a channel,
a macro halo or a tile's footprint. The 175 MHz grade has the grid of the 150 MHz grade.
A column that falls on a quarter boundary belongs to the quarter east of it.

.. list-table::
   :header-rows: 1

   * - level
     - area of the grid (um)
     - grid, pitch (um)
     - clusters, flops each
     - spare area
     - quarter boundaries (x, um)
   * - ``cpg_tile``, eight pairs
     - (5.28, 7.56) to (720.48, 801.36)
     - 4 x 4, 178.8 x 198.5
     - 16, 2
     - 4,986 um2
     - 184.08, 362.88, 541.68
   * - ``cpg_top``, eight pairs
     - (20.16, 156.46) to (3190.56, 786.36)
     - 16 x 4, 198.2 x 157.5
     - 64, 2
     - 18,598 um2 (18,605 um2 at 175 MHz)
     - 812.76, 1605.36, 2397.96
   * - ``cpg_tile``, twelve pairs
     - (5.28, 7.56) to (867.36, 963.90)
     - 5 x 5, 172.4 x 191.3
     - 25, 1
     - 5,810 um2
     - 220.80, 436.32, 651.84
   * - ``cpg_top``, twelve pairs
     - (20.16, 156.46) to (3675.84, 865.74)
     - 19 x 4, 192.4 x 177.3
     - 76, 2
     - 21,991 um2
     - 934.08, 1848.00, 2761.92

The spare area includes the four quarter gates with their enable registers and ties. The
tables below give each cluster's centre, the mean of the centres of its cells, in um from
the level's origin, as read from |layout|.

The place stage holds every spare cell in place once it is legal, and no spare cell moves
between the placed and the final database at any level. Each cluster's centre is within
6.6 um of its grid centre in the eight-pair tile and 9.3 um in the twelve-pair tile, each
cell is within 25 um of its cluster's centre, and no cell stands outside its grid cell. The grid centres of the eight-pair tile
are x 94.7, 273.5, 452.3 and 631.1 um for columns 0 to 3, and y 106.8, 305.2, 503.7 and
702.1 um for rows 0 to 3. Column ``c`` is quarter ``c``.

.. list-table:: ``cpg_tile``, eight pairs, 150 MHz, cluster centres (x, y)
   :header-rows: 1

   * - row
     - column 0
     - column 1
     - column 2
     - column 3
   * - 0
     - 95.7, 111.1
     - 274.6, 112.1
     - 453.8, 112.3
     - 630.2, 109.7
   * - 1
     - 96.4, 306.9
     - 274.5, 307.5
     - 453.2, 307.1
     - 631.5, 307.3
   * - 2
     - 96.4, 507.0
     - 275.1, 510.0
     - 453.5, 507.2
     - 632.0, 508.8
   * - 3
     - 95.6, 704.0
     - 274.4, 705.4
     - 453.5, 705.0
     - 631.8, 704.0

.. list-table:: ``cpg_tile``, eight pairs, 175 MHz, cluster centres (x, y)
   :header-rows: 1

   * - row
     - column 0
     - column 1
     - column 2
     - column 3
   * - 0
     - 95.7, 112.5
     - 274.5, 111.7
     - 454.3, 110.5
     - 632.4, 110.9
   * - 1
     - 97.4, 308.1
     - 275.2, 307.7
     - 453.3, 307.7
     - 631.2, 307.3
   * - 2
     - 95.4, 506.4
     - 276.6, 509.4
     - 454.2, 506.6
     - 632.8, 508.4
   * - 3
     - 96.9, 704.4
     - 274.7, 705.2
     - 454.3, 705.6
     - 632.7, 705.8

The grid centres of the twelve-pair tile are x 91.5, 263.9, 436.3, 608.7 and 781.2 um for
columns 0 to 4, and y 103.2, 294.5, 485.7, 677.0 and 868.3 um for rows 0 to 4.

.. list-table:: ``cpg_tile``, twelve pairs, cluster centres (x, y)
   :header-rows: 1

   * - row
     - column 0, quarter 0
     - column 1, quarter 1
     - column 2, quarter 2
     - column 3, quarter 2
     - column 4, quarter 3
   * - 0
     - 89.5, 106.3
     - 262.6, 107.5
     - 434.5, 107.1
     - 606.6, 105.8
     - 781.1, 105.6
   * - 1
     - 91.3, 295.3
     - 262.2, 294.8
     - 435.6, 294.6
     - 608.7, 295.7
     - 779.9, 295.3
   * - 2
     - 89.7, 487.8
     - 263.2, 488.2
     - 445.0, 488.9
     - 607.9, 487.0
     - 784.5, 487.2
   * - 3
     - 89.1, 681.0
     - 262.6, 679.8
     - 435.4, 681.9
     - 606.6, 681.2
     - 780.2, 680.2
   * - 4
     - 90.5, 868.8
     - 262.8, 868.8
     - 435.5, 869.2
     - 608.1, 869.2
     - 781.1, 869.2

At the top the clusters stand on the grid. The table gives the grid centres of the
columns in each quarter and of the rows.

.. list-table:: ``cpg_top``, grid centres (um)
   :header-rows: 1

   * - quarter or rows
     - eight pairs, both grades
     - twelve pairs
   * - quarter 0
     - columns 0 to 3, x 119.2, 317.4, 515.5, 713.7
     - columns 0 to 4, x 116.4, 308.8, 501.2, 693.6, 886.0
   * - quarter 1
     - columns 4 to 7, x 911.8, 1110.0, 1308.1, 1506.3
     - columns 5 to 8, x 1078.4, 1270.8, 1463.2, 1655.6
   * - quarter 2
     - columns 8 to 11, x 1704.4, 1902.6, 2100.7, 2298.9
     - columns 9 to 13, x 1848.0, 2040.4, 2232.8, 2425.2, 2617.6
   * - quarter 3
     - columns 12 to 15, x 2497.0, 2695.2, 2893.3, 3091.5
     - columns 14 to 18, x 2810.0, 3002.4, 3194.8, 3387.2, 3579.6
   * - rows 0 to 3
     - y 235.2, 392.7, 550.1, 707.6
     - y 245.1, 422.4, 599.8, 777.1

A cluster whose grid centre falls within two rows (7.56 um) of a navigation buffer's halo
is moved north or south out of it, inside its grid cell. Every other cluster's centre is
within 5.5 um of its grid centre (5.7 um at 175 MHz, 4.7 um with twelve pairs), each
moved cluster's centre is within 9.3 um of its planned centre, and every cell of a
cluster at the top is within 27 um of the cluster's centre. No spare cell stands outside
its grid cell or in a macro's halo. The moved clusters are these:

.. list-table:: ``cpg_top``, clusters moved off the grid centre
   :header-rows: 1

   * - level
     - cluster
     - planned centre (x, y)
     - centre, 150 MHz
     - centre, 175 MHz
   * - eight pairs
     - 0_6, 0_7, 0_8, 0_9
     - column's x, 230.7
     - (1308.4, 232.3), (1506.9, 234.9), (1704.9, 234.9), (1903.2, 234.9)
     - (1308.6, 234.9), (1506.7, 234.9), (1705.1, 234.9), (1903.2, 234.9)
   * - eight pairs
     - 1_6, 1_7, 1_8, 1_9
     - column's x, 394.6
     - (1307.8, 403.4), (1507.6, 401.6), (1706.1, 401.8), (1903.7, 403.8)
     - (1308.6, 401.6), (1509.6, 399.2), (1705.8, 401.6), (1903.5, 399.6)
   * - twelve pairs
     - 0_7, 0_8, 0_10, 0_11
     - column's x, 230.7
     - (1463.7, 234.9), (1655.1, 234.9), (2041.2, 234.7), (2233.4, 234.9)
     -

The quarter enable registers, which a change that opens a quarter rewires, stand here
(centres in um). Their gates are the squares in the pictures.

.. list-table:: Quarter enable registers (x, y)
   :header-rows: 1

   * - level
     - quarter 0
     - quarter 1
     - quarter 2
     - quarter 3
   * - ``cpg_tile``, eight pairs, 150 MHz
     - 127.7, 504.6
     - 315.4, 504.6
     - 493.4, 504.6
     - 666.2, 504.6
   * - ``cpg_tile``, eight pairs, 175 MHz
     - 128.2, 504.6
     - 323.0, 504.6
     - 490.1, 504.6
     - 663.8, 504.6
   * - ``cpg_top``, eight pairs, 150 MHz
     - 350.4, 391.2
     - 1343.0, 398.8
     - 1942.6, 398.8
     - 2728.8, 391.2
   * - ``cpg_top``, eight pairs, 175 MHz
     - 350.4, 391.2
     - 1342.1, 395.0
     - 1939.7, 398.8
     - 2728.8, 391.2
   * - ``cpg_tile``, twelve pairs
     - 138.7, 485.7
     - 298.1, 485.7
     - 648.0, 485.7
     - 814.1, 485.7
   * - ``cpg_top``, twelve pairs
     - 534.2, 599.1
     - 1300.3, 421.5
     - 2266.6, 421.5
     - 3231.8, 599.1

Each quarter's high tie stands near its enable register, within 16 um at every level but
two. In the 175 MHz tile quarter 1's is 23 um away, and in the twelve-pair tile quarter
0's is 27 um away.

Metal-only changes
------------------

A fix after the base layers of a release are made uses the spare cells that already stand
in the layout and changes the metal layers alone. It may alter the masks of Metal1 to
Metal5, TopMetal1 and TopMetal2 and of the vias between them (Via1 to Via4, TopVia1 and
TopVia2). Cont, GatPoly, Activ, the implants and every other base layer
stay as released. Inside the tile only Metal1 to Metal4 carry signals, so a tile change
alters Metal1 to Metal4 and Via1 to Via3 and keeps the tile's Metal5 grid and pins. The
top's signals use Metal1 to Metal5, and its TopMetal1 and TopMetal2 grid stays. The four
tiles are placements of one master, so a change in the tile changes all four.

A change is a scripted stage (``flow/metal_eco.tcl``) on a level's final routed database,
which make rebuilds from the release's RTL and scripts. It moves pins of placed cells
between nets and routes the touched nets again incrementally. No instance is added,
removed, moved or resized, and the fill stays. To make one:

1. Write a change file for each level that you change (``eco/cpg_tile_p3.change`` and
   ``eco/cpg_top_p3.change``), with one line for each pin that the change touches, as
   ``INSTANCE PIN LEAVES_NET JOINS_NET``, with ``-`` for no net. Text after ``#`` is a
   comment. A net given as ``@INSTANCE/PIN`` is the net on that pin in the release, which
   is safer than a name that repair gave, because such names change with each layout. Use
   only spare cells, leave no input open and give each net exactly one driver.
2. Write the same change into the RTL, the reference model and the bench as patches in
   ``eco/`` (``rtl.patch``, ``model.patch`` and ``bench.patch``), which make applies to
   copies in ``build/p3/eco/src``. The released RTL, the model and the locked testbench do
   not change. Give each new register the name of the spare flop that it stands for and
   read its ``Q_N`` pin, so that equivalence pairs them and the scan chain through ``Q``
   stays as it is.
3. Run ``make GRADE=p3 eco-sources eco eco-gds eco-views``, which patches the copies and
   runs the stage, the GDS and the views of both levels in ``build/p3/eco/``. The top's
   stage reads the changed tile's views. ``make GRADE=p3 signoff`` runs the whole flow,
   the release and then the change, with every check below.

The make rules serve the twelve-pair build, which carries the rehearsed change, and stop
with a message in the eight-pair builds. The rehearsal's change files join each spare
flop's ``RESET_B`` to the net on the ``RESET_B`` pin of the register beside it, and the
other nets that they name carry RTL signals (for example ``u_port.port_strobe``). Check
them again whenever the twelve-pair layouts are rebuilt.

.. list-table::
   :header-rows: 1

   * - check
     - what it covers
     - how to run it
   * - the ECO stage
     - the change file, one driver on each touched net, every cell as it was after each
       route, antennas mended only with jumpers and with the clusters' spare diodes joined
       by metal, no router violation, setup and hold on the extracted wires at the slow and
       fast corners in ``func`` and ``shift``, and the slew, capacitance and fanout limits.
       It stops on any failure and keeps no database when timing fails.
     - ``make GRADE=p3 eco``
   * - sign-off at the ECO's names
     - ``cpg_tile_p3_eco`` and ``cpg_top_p3_eco``, with the twelve-pair block's locked
       limits and a ``[frozen]`` table started from the release's final database
       (``build/p3/cpg_*/final/final.def``). It keeps the base layers, placement, clock
       tree, pins and their order, outline, ports and the grid layers above the level's
       signal layers, and no cell may be added, removed, moved or resized.
     - ``make GRADE=p3 eco-signoff``
   * - equivalence
     - sign-off's check of the ECO's netlist against the synthesis of the patched copy
     - ``make GRADE=p3 eco-signoff``, which runs ``eco-synth`` first
   * - flat timing
     - the changed top with the changed tile in each of its four places
     - ``make GRADE=p3 eco-flat-timing``
   * - strict antenna deck
     - the ECO's GDS of both levels, worst gate at most 190
     - ``make GRADE=p3 signoff``, or ``make GRADE=p3 tile-antennas
       ANTENNA_GDS=build/p3/eco/cpg_tile/eco.gds ANTENNA_OUT=build/p3/eco/cpg_tile/antennas``
       and the same with ``top-antennas`` and ``cpg_top``
   * - benches and model
     - the patched bench on the patched RTL, the locked bench failing where the change is
       seen, and the model's tests on the patched model
     - ``make GRADE=p3 eco-bench eco-bench-fails eco-model``

The stage writes its databases, GDS and views in ``build/p3/eco/``, apart from the
release's. ``make handoff`` does not read them, so the rehearsal's views are not handed
off and the twelve-pair hand-off stays the release's.

To open a quarter's spare clock, move its enable register's ``D`` pin from the low tie to
the high tie with this line in the level's change file (here quarter 2):

::

    spare_quarter2_register  D  spare_quarter2_low  spare_quarter2_high

The register then loads 1 on the first ``clk_sample`` edge after the sample reset ends,
and the gate opens. The patched RTL must hold the same register (reset 0, ``D`` at 1) and
the clock gate that it enables, which clocks the spare flops that the change uses. Opening a quarter
in the tile opens it in all four tiles. ``make spare-report`` gives the power of one
opened quarter.

Rehearsal
~~~~~~~~~

One metal-only change is rehearsed at each level of the twelve-pair block. Both keep the
port list, and each opens one quarter's spare clock for the flop that it uses.

In the tile, the strobe of an epoch that is not applied (because its bank was not
committed or its preload was incomplete) restarts the epoch-relative sample counter in
the release, although every pair keeps integrating the last applied epoch. A slip ramp
armed in such an epoch then starts on a count from a load edge that loaded nothing. After
the change the counter restarts on the load edge of an applied epoch and counts on
through one that is not applied. Until the first applied epoch after a reset every load
edge still restarts it, so that the counter has an origin from the first strobe on. You
see the change at the tile's ports in the partial sums and truth words of a ramp armed
in an epoch that is not applied. Two NAND2 of cluster 2_1 set ``spare_2_1_flop0`` on the
first applied strobe after reset, and the cluster's OAI21 and an inverter give the
counter's strobe register its new restart.

At the top, ``dac_valid`` follows ``dac_enable`` in the release from the first edges after
a sample-domain reset, while every word is still zero. After the change ``dac_valid``
stays 0 after each reset of the sample domain until the generator has applied an epoch.
It can first be 1 after edge 3 of the first applied epoch, edge 0 being the edge that
first samples that epoch's ``epoch_pulse`` high, and then follows ``dac_enable`` as before.
The first sample of the loaded parameters reaches ``dac_data`` after edge 15. The DAC
ports keep their registers, because the new logic stands between the ``dac_enable``
capture register and the ``dac_valid`` register. An inverter and a NAND2 of cluster 3_16
set ``spare_3_16_flop0`` on the east tile's ``epoch_load`` register, and the cluster's
other inverter and its NOR2 qualify ``dac_valid`` with it. The cluster's buffer drives the
wire of about 740 um to the ``dac_valid`` register.

The rehearsal starts from the final layouts of release 1.7 in |run|. Both changes signed
off at their own names in |run|, with ``SIGNOFF PASS cpg_tile_p3_eco`` (29 passed) and
``SIGNOFF PASS cpg_top_p3_eco`` (31 passed). Sign-off's frozen check found no change to
the base layers, placement, clock tree, pins, outline or ports, and equivalence proved
each ECO netlist equal to the synthesis of the patched RTL. The strict antenna deck read
179.8 on the ECO's GDS of both levels in |run|.

The figures below come from |eco run|, in the stage's logs ``build/p3/eco/cpg_tile/eco.log``
and ``build/p3/eco/cpg_top/eco.log``. They are the stage's own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpg_tile``
     - ``cpg_top``
   * - cluster, quarter opened
     - 2_1, quarter 1
     - 3_16, quarter 3
   * - spare cells used
     - 6 (``spare_quarter1_register``, ``spare_2_1_flop0``, ``nand0``, ``nand1``,
       ``oai0`` and ``inv0``)
     - 7 (``spare_quarter3_register``, ``spare_3_16_flop0``, ``inv0``, ``inv1``,
       ``nand0``, ``nor0`` and ``buf0``)
   * - other cells rewired
     - 1, the ``D`` pin of ``u_port.counter_strobe``
     - 1, the ``D`` pin of ``u_combiner.dac_valid``
   * - pins moved, nets created
     - 17, 5
     - 17, 6
   * - nets rerouted
     - 15
     - 16
   * - wire of those nets, before and after
     - 1,715.6 and 2,721.8 um, 1,006.2 um added
     - 1,626.8 and 2,817.5 um, 1,190.6 um added
   * - other nets whose wires the router changed
     - 2, no clock net (``g_pair[1].u_pair.u_rover_code.fraction[5]`` and
       ``scan_en_tree_1_0_5_0``)
     - none
   * - cells added, removed, moved or resized
     - none of 61,730
     - none of 181,760
   * - antenna faults
     - none in the router's check or after the route
     - 1 in the router's check, none after the route
   * - antenna repairs by the stage
     - no jumper and no spare diode
     - no jumper and no spare diode
   * - worst touched net in the router's antenna check, share of its limit
     - 73.6% (the net that ``u_port.counter_strobe``'s ``D`` pin leaves)
     - 39.8% (``u_epoch_pipe.tile_load[3]``, which ``spare_3_16_inv0`` joins)
   * - router violations after the route, slew, capacitance and fanout faults
     - none
     - none
   * - run time of the stage after reading the database
     - 17 s
     - 21 s

The stage timed each level on its extracted wires, the top with the changed tile's timing
views. Worst slack of each level, in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``cpg_tile``, setup / hold
     - ``cpg_top``, setup / hold
   * - ``func``, slow
     - +0.338 / +0.202
     - +0.488 / +0.294
   * - ``func``, fast
     - +2.490 / +0.051
     - +1.555 / +0.098
   * - ``shift``, slow
     - +17.776 / +0.202
     - +19.347 / +0.294
   * - ``shift``, fast
     - +19.066 / +0.051
     - +22.222 / +0.098

Worst slack of the paths through the changed pins, over both corners, in ns. The recovery
check at the new flop's ``RESET_B`` pin is given apart. The enable register's ``D`` pin is
on a constant, so no path passes through it. Every path through the changed pins has more
slack than the level's worst setup path at the slow corner and its worst hold path at the
fast corner, so none of those worst paths passes through a changed pin.

.. list-table::
   :header-rows: 1

   * - mode, check
     - ``cpg_tile``
     - ``cpg_top``
   * - ``func``, setup
     - +4.192 (``RESET_B`` +1.928)
     - +4.832 (``RESET_B`` +3.245)
   * - ``func``, hold
     - +0.203
     - +0.184
   * - ``shift``, setup
     - +37.525 (``RESET_B`` +35.261)
     - +38.165 (``RESET_B`` +36.667)
   * - ``shift``, hold
     - +0.203
     - +0.184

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

The BIST pins are driven by the memory self-test's collar in each wrapper, with
``A_BIST_CLK`` on the ``A_CLK`` net. You start the test over the host link with
``MEM_TEST`` (Petrel-CPG interface, section Memory self-test).

Fill and density
----------------

The flow fills the gaps in the rows of both levels with plain fill cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``), 120,980 at the top and 21,382 in each tile in
|layout|. It places no decap cells, because the kit's decap cells break rule M1.b, and it
inserts no metal fill, so neither the databases nor the GDS hold a fill shape.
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
     - 179.3 at (328.4, 210.8) um on Metal3
     - 173.0 at (217.7, 10.1) um on Metal3
   * - tile GDS, gate shapes between 150 and 200
     - 26
     - 18
   * - top's merged GDS, worst gate
     - 180.0 on a net of the top at (2194.1, 777.7) um on Metal4, and 179.3 at the
       tile's worst gate in each of the four tiles (at (452.2, 1010.3) um in ``u_tile_0``)
     - 178.8 on a net of the top at (3165.4, 410.8) um on Metal4
   * - top's merged GDS, worst gate on a net of the top
     - 180.0, the same gate
     - 178.8, the same gate
   * - top's merged GDS, gate shapes between 150 and 200
     - 260
     - 187

In a copy of the GDS of run R4, before the tile had diodes of its own, 26 tile inputs
failed with ratios of 213 to 603 once the 516 tile-input diodes of the top were taken
out, so the top keeps them.

The same holds one level up. The block's LEF gives the gate area and metal of each input
pin, but the router of your chip may not count the block's own metal behind the pin.
Since release 1.5 the top has an antenna diode at each of its 81 signal input pins,
inside its own outline at the pin, as the tile has at its inputs, so the gates behind
those pins are protected whatever layer your wire arrives on. The two clock pins,
``clk_sample`` and ``clk_fabric``, have no diode. Put a diode beside each of them on your
side, or check the merged chip GDS with a deck that counts the block's metal.

The 175 MHz grade
-----------------

The 175 MHz grade is the same block with ``clk_sample`` at 5.714 ns. You build it with
``make GRADE=g175``, and its hand-off lands in ``build/g175/handoff/`` with its own
manifest. Its outline, pin map, supply grid and tile placement are those of the 150 MHz
grade, so either grade drops into the same place on your chip, and every section above
holds for it except for the figures below, all from |run| on the grade's final databases.

The DAC budget stays 4.333 ns in and out, as at 150 MHz, which leaves 1.18 ns inside the
block at the slow corner. The budget counts from the mean latency of ``clk_sample`` over
the top's registers, and the DAC registers stand at their pins within 152 ps of that mean
at every corner (from 122 to 152 ps late at the slow corner). The host streams keep 4.5 ns and
``epoch_pulse`` 3.3 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``cpg_top``, ``clk_sample``, 3981 registers (min, mean, max, skew)
     - 2.426, 2.577, 2.751, 0.325
     - 1.525, 1.622, 1.721, 0.197
     - 1.022, 1.088, 1.144, 0.121
   * - ``cpg_top``, ``clk_sample``, 6 SRAM clock pins
     - 1.113 to 1.541
     - 0.711 to 0.964
     - 0.486 to 0.640
   * - ``cpg_top``, ``clk_sample``, 4 tile clock pins
     - 1.247 to 1.568
     - 0.783 to 0.977
     - 0.524 to 0.646
   * - ``cpg_tile``, ``clk_sample``, 3395 registers
     - 1.227, 1.291, 1.341, 0.114
     - 0.768, 0.813, 0.843, 0.075
     - 0.503, 0.538, 0.561, 0.059
   * - ``cpg_top``, ``clk_fabric``, 417 registers
     - 1.064, 1.079, 1.110, 0.046
     - 0.668, 0.683, 0.706, 0.038
     - 0.440, 0.455, 0.470, 0.030

Deliver your DAC clock with 2.577 ns (slow), 1.622 ns (typical) and 1.088 ns (fast) of
latency from the ``clk_sample`` pin (2.254, 1.424 and 0.960 ns in release 1.5). The margin
is thin. Sign-off gives ``dac_enable`` +0.070 ns of setup, the top's worst setup path,
and +0.132 ns of hold, against +0.119 ns on the top's worst hold path (``s_axis_tdata``).
The reset into a tile has +0.261 ns of setup, and flat timing with the tiles in place
gives +0.030 ns of setup and +0.055 ns of hold.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpg_tile``
     - ``cpg_top``, with its four tiles
   * - power, workload activity, typical corner
     - 26.50 mW (22.95 mW at 150 MHz)
     - 136.98 mW (118.11 mW at 150 MHz)
   * - static IR drop, ``VDD``
     - 0.200% (2.40 mV)
     - 0.322% (3.86 mV)
   * - static IR drop, ``VSS``
     - 0.166% (1.99 mV)
     - 0.312% (3.74 mV)
   * - both levels, ``VDD`` and ``VSS``
     - 0.52% and 0.48%, which leaves your chip 2.48% and 2.52%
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
budgets, scan ports, SRAM tie-offs and memory self-test of the sections above hold
unchanged. The layout figures of the first table are read from |layout|, and the others
come from |run| on the same databases.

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
     - 161,107
     - 33,381

The pin groups keep the order and the placement rule of the eight-pair block, but they sit
at other positions on the larger edges. Route your chip to the pins of the twelve-pair LEF.
The outlines, cores, tile origins, pin spans and supply straps of both levels in |layout|
are those of releases 1.4 and 1.5 in every figure of the table, so a chip built for the
twelve-pair block of either release takes this one in the same place.

Clock latency from the ``clk_sample`` pin at each corner, in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``cpg_top``, ``clk_sample``, 4033 registers (min, mean, max, skew)
     - 2.569, 2.619, 2.688, 0.119
     - 1.645, 1.685, 1.734, 0.089
     - 1.107, 1.147, 1.187, 0.080
   * - ``cpg_top``, ``clk_sample``, 6 SRAM clock pins
     - 1.321 to 1.609
     - 0.843 to 1.016
     - 0.565 to 0.671
   * - ``cpg_top``, ``clk_sample``, 4 tile clock pins
     - 1.199 to 1.436
     - 0.768 to 0.906
     - 0.519 to 0.599
   * - ``cpg_tile``, ``clk_sample``, 4880 registers
     - 1.394, 1.437, 1.496, 0.102
     - 0.875, 0.903, 0.943, 0.067
     - 0.576, 0.599, 0.626, 0.049
   * - ``cpg_top``, ``clk_fabric``, 417 registers
     - 1.088, 1.101, 1.122, 0.034
     - 0.690, 0.706, 0.722, 0.032
     - 0.467, 0.483, 0.495, 0.027

Deliver your DAC clock with 2.619 ns (slow), 1.685 ns (typical) and 1.147 ns (fast) of
latency from the ``clk_sample`` pin (2.329, 1.493 and 1.024 ns in release 1.5). The DAC
output registers stand from 23 ps before to 50 ps after that mean at the slow corner, and
``dac_enable`` has +0.782 ns of setup. The top's tree spaces its trunk buffers 1,200 um apart, because the die is wider than the eight-pair
top's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpg_tile``
     - ``cpg_top``, with its four tiles
   * - power, workload activity, typical corner
     - 32.77 mW (22.95 mW with two pairs)
     - 158.00 mW (118.11 mW with eight pairs), 13.17 mW a pair
   * - static IR drop, ``VDD``
     - 0.166% (1.99 mV)
     - 0.352% (4.22 mV)
   * - static IR drop, ``VSS``
     - 0.139% (1.67 mV)
     - 0.327% (3.93 mV)
   * - both levels, ``VDD`` and ``VSS``
     - 0.52% and 0.47%, which leaves your chip 2.48% and 2.53%
     -
   * - current from ``VDD``, typical corner, from the power at 1.2 V
     - 27.3 mA over 12 Metal5 straps, 2.3 mA a strap on average (1.9 mA with two pairs)
     -
   * - strict antenna deck, worst gate
     - 179.8
     - 179.0 in the top's own nets, and 179.8 at the tile's worst gate with the tiles
       merged

A Metal5 strap of 2.2 um carries 4.4 mA by the kit's DC limit of
2 mA/um. The solver feeds
every tile pin as an ideal source, so the share of the busiest strap was not measured.

The first-transfer figures, the cycle counts and the truth record are those of the
eight-pair block except where the pair count enters: a truth record holds 51 words after
its header, and the preload after each epoch takes 48 parameter-bus cycles. Each tile's
eight scan chains hold 610 flops each with the spare flops, so a load at 25 MHz takes
24.4 us. The top's longest chain holds 577 flops.

Known limitations
-----------------

- No build has the planned four pairs a tile, which do not fit the 7 mm2 outline at the
  specification's utilization. The twelve-pair block, with three, is 1.0% under the
  outline, and the eight-pair block has two.
- The IR drop is static and assumes ideal supplies on every TopMetal2 pin. It was not
  run with your chip's bumps or grid.
- Metal density was not checked, and the block holds no metal fill.
- A metal-only change has been rehearsed on the twelve-pair block alone, and the make
  rules of the ECO stage serve that build only.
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
