Petrel-CPG specification
========================

Petrel-CPG generates the carrier signals of the RTK GNSS test generator. It drives two RF
chains, a base and a rover that see the same satellites, so that an RTK receiver can be
tested against known truth. Each channel pair has one carrier NCO that both outputs share.
The rover adds a differential phase that integrates its own rate, a slip ramp and a
differential code delay. A combiner sums all pairs into one base and one rover complex
sample on every cycle of the 150 MHz sample clock, and the host gets a truth record of
every pair at every epoch.

This page is the plan of the implementation: units, clocking, memories, pipelines,
floorplan, power and the budgets behind them. What is seen at the ports and registers is
in Petrel-CPG interface, which you need to verify the design. How to connect the block is
in Petrel-CPG integration notes.

Design
------

The design has two levels. ``cpg_tile`` is a hardened partition, placed four times
(``u_tile_0`` to ``u_tile_3``). Each tile holds ``PAIRS_PER_TILE`` channel pairs,
allowed from 2 to 5 and set for a whole build by the define ``PAIRS_PER_TILE``, which
``rtl/cpg_config.vh`` reads. Its default is 2: at four pairs a tile
the first synthesis gave 39,232 cells a tile and 173,950 in all, against about 113,000
planned. Three pairs come nearer in cells (131,092), but the top would then need about
7.2 mm2 of core at 62% utilization, over the 7 mm2 outline. Two pairs give 92,798
cells and a top of 5.54 mm2. The clock gates of release 1.2 and the smaller outline of
release 1.3 made room for three pairs, and the twelve-pair derivative below is built
from the same RTL with the define set to 3. ``cpg_top`` holds the host links, the
control units, the six SRAMs and the combiner.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``cpg_pair``
     - tile
     - carrier NCO, rover offset with slip ramp, ambiguity and slip count, base and rover
       Gold-code generators with code NCOs, navigation window, four sine and cosine
       tables, wipe-on and gain, the pair's clock gate and eleven gates of seldom-loaded
       groups
   * - ``cpg_tile_sum``
     - tile
     - masked sum of the pairs into four 19-bit partial sums
   * - ``cpg_tile_port``
     - tile
     - port registers, parameter-bus decode, truth select, navigation requests
   * - ``cpg_host_rx``, ``cpg_host_tx``
     - top
     - AXI4-Stream slave and master on ``clk_fabric``, each with its asynchronous FIFO
   * - ``cpg_packet_decoder``
     - top
     - configuration packets, register writes, status and error packets
   * - ``cpg_geometry_feeder``
     - top
     - bank state, preload of every pair before each epoch
   * - ``cpg_parameter_arbiter``
     - top
     - the parameter bus: slip commands, then configuration, then preload words
   * - ``cpg_epoch_pipe``
     - top
     - samples ``epoch_pulse`` and sends the strobe to every tile at one latency
   * - ``cpg_slip_scheduler``
     - top
     - reads slip events, divides each amount by its length, sends ramp commands
   * - ``cpg_nav_fetcher``
     - top
     - serves navigation-word requests from the navigation buffers
   * - ``cpg_truth_collector``, ``cpg_packet_mux``
     - top
     - truth records, and the order of outgoing packets
   * - ``cpg_combiner``
     - top
     - sums the four tiles, scales, rounds half to even, saturates, drives the DAC port

Every synchronizer (``cpg_sync``, ``cpg_reset_sync``), clock gate (``cpg_clock_gate``)
and SRAM (``cpg_sram_256x64``, ``cpg_sram_256x32``) sits behind its own wrapper.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - scope
   * - ``clk_sample``
     - 6.667 ns (150 MHz)
     - 200 ps
     - 50 ps
     - everything but the fabric side of the host links
   * - ``clk_fabric``
     - 10 ns (100 MHz)
     - 300 ps
     - 50 ps
     - the fabric side of ``cpg_host_rx`` and ``cpg_host_tx``

The clocks are asynchronous. The only crossings are the Gray pointers of the two FIFOs,
the peer-reset flags and the reset pins. A pointer crosses in three stages and a
peer-reset flag in two, so a running side always sees its peer's reset no later than the
pointers that the reset cleared. Because the flag is used as a synchronous clear, no
register of the running domain changes outside its own clock edges.

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% on-chip variation, and
hold also at the fast corner. There are two modes. In ``func`` both ``test_mode`` and
``scan_en`` are 0. In ``shift`` both are 1 and both clocks run at 25 MHz, every clock gate
is open, and each reset synchronizer passes its pin straight through. Scan is full, with
each chain inside one clock domain, so no lockup latch is needed: eight chains a tile,
seven ``clk_sample`` chains and one ``clk_fabric`` chain at the top, each on its own port
pair of ``scan_in[39:0]`` and ``scan_out[39:0]``. A chain holds at most 600 flops, and
at most 610 in the twelve-pair derivative, whose tiles keep their eight chains for a
third pair (4,880 flops with the spare cells, 610 a chain). At 25 MHz a load of 610 flops
takes 24.4 us.

Data path and latency
---------------------

The epoch path has five edges. Edge 0 samples ``epoch_pulse``. A repeater register under
each tile (edge 1), the tile's port register (edge 2) and a strobe register in each pair
(edge 3) follow, and the parameter registers load on edge 4. Every pair has the same
path, so their phases stay consistent. The strobe register of a pair drives about 330
flops (parameter loads and truth captures), which is three levels of fanout-8 buffers.

From the phase register to ``dac_data`` there are eleven edges, against the twelve
allowed:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - level
   * - 1
     - rover phase add and table addresses
     - pair
   * - 2
     - table outputs
     - pair
   * - 3, 4
     - products (amplitude times gain, then sign)
     - pair
   * - 5
     - tile sum
     - tile
   * - 6
     - tile port register
     - tile
   * - 7
     - top capture register
     - top
   * - 8
     - combined sum (carry-save tree and one carry-propagate adder)
     - top
   * - 9
     - scale, round half to even, saturate
     - top
   * - 10
     - transport register
     - top
   * - 11
     - DAC output register
     - top

The phase, frequency and rover-offset accumulators are single-cycle loops with the epoch
load mux. They use parallel-prefix adders, which have the shortest delay of the
structures compared in Low-Power Aspects of Different Adder Topologies, section IV. The
combiner's carry-save tree with one carry-propagate adder keeps the number of full carry
chains to one for each output.

Memories
--------

All six SRAMs are single-port IHP macros at the top, on ``clk_sample``. Read data is
captured by a register at the macro's output pins, with no logic in between, because the
slow-corner clock-to-output takes most of the period. ``A_DLY`` is tied to 1 and the bit
mask is all ones. The BIST port is driven by the memory self-test's collar in the SRAM's
wrapper, with ``A_BIST_CLK`` on the ``A_CLK`` net (see Memory self-test). Each SRAM has
one reading client, which wins, and the decoder as its writing client, which waits.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - content
   * - ``u_geo_queue_a``, ``u_geo_queue_b``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - geometry banks 0 and 1, four epoch slots of 64 words each
   * - ``u_diff_table``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - one differential word a pair for each of the eight epoch slots
   * - ``u_slip_queue``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 128 slip events of two words, in time order
   * - ``u_nav_buffer_a``, ``u_nav_buffer_b``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - navigation words 0 to 7 and 8 to 15 of every pair's store

At five pairs a tile a slot uses 61 of its 64 words and the differential table 160 of its
256, so the whole range of ``PAIRS_PER_TILE`` fits.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - DAC outputs
     - 2.13 ns
     - 6.667 - 4.333 (65%) - 0.2 ns, from the mean clock arrival at the port registers to
       the pin; the registers drive the pins with no logic after them
   * - ``dac_enable``
     - 2.13 ns
     - the same, from the pin to the input register
   * - host streams
     - 5.2 ns
     - 10 - 4.5 - 0.3 ns, in and out, with registers at the pins
   * - ``epoch_pulse``
     - 3.17 ns
     - 6.667 - 3.3 - 0.2 ns, to the input register at the west edge
   * - SRAM read
     - about 6.0 of 6.467 ns
     - slow-corner clock-to-output of the macro, then the capture register's setup
   * - SRAM input hold
     - 0.85 to 1.05 ns
     - the macro's slow-corner hold, met by driving its clock early or by delay cells
   * - accumulator loops
     - about 3.2 ns
     - 56-bit prefix add and load mux at the slow corner
   * - top to tile, tile to top
     - one cycle each
     - every tile port is registered on both sides, so each hop has the wire between two
       registers; the tile's own budgets give each side half the period
   * - tile reset
     - 1.5 ns outside the tile
     - the top's reset synchronizer reaches every tile within 1.5 ns, which leaves the
       tile the rest of the period for its reset tree of about 3,400 flops
   * - scan ports
     - 40% of the period outside
     - in functional mode ``scan_en`` is 0, so the paths from ``scan_in`` into the tiles
       carry no data there and are dropped; shift mode times them at 25 MHz

Floorplan
---------

The top outline is about 2:1. The four tiles stand in one row along the north edge, all
in R0 so that their ports face south, with plain channels of at most 40 um. The SRAMs sit
along the south edge in MX, so that their pins face north into the logic. Six macros need
3,603 um of edge, which does not fit in one row, so the first tier holds, west to east,
the slip-event queue, geometry queues A and B and the differential table (2,770 um), and
the two navigation buffers form a second tier at least 100 um north of it, pins north.
The top logic fills the band between, following the data flow: host links and decoder at
the west, the feeder between the geometry queues and the differential table, repeater
registers under each tile, the combiner and the DAC registers at the east.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - from
   * - tile outline, both grades
     - 725.76 x 808.92 um, 587,081 um2 (core 715.20 x 793.80 um, 567,726 um2, 210 rows
       of 1,490 sites)
     - trial placements of both grades with the spare cells (R26). Placement and repair
       add 13,566 um2 at 150 MHz and 11,202 um2 at 175 MHz to the cells with scan flops
       and spare cells. The least core that places both grades 0.3 points under the 62%
       ceiling is 567,700 um2, which the row and site grid makes 567,726 um2. The die is
       under release 1.3's cap of 590,000 um2, and Spare cells gives the utilization of
       each grade.
   * - top outline, both grades
     - 3,210.72 x 1,632.96 um, 5,242,977 um2 (5.24 mm2, 1.97:1)
     - the four tiles, three plain channels, the SRAM tiers and the top's cells with scan
       flops and spare cells at 62%, with an aspect ratio of 0.5 (R26). That gives a core
       of 3,169.92 x 1,587.60 um at 150 MHz and one site wider at 175 MHz, and the wider
       grade sets the die, which is under release 1.3's cap of 5,250,000 um2 and the 7 mm2
       limit.
   * - SRAM area
     - 0.43 mm2
     - three 784.48 x 118.78 um and three 416.64 x 118.78 um macros

Releases 1.3 and 1.4 had a tile die of 719.04 x 805.14 um and a top die of 3,184.80 x
1,617.84 um, without spare cells. The eight-pair dies grew in release 1.5 for the spare
cells (see Spare cells).

Utilization is the placed standard-cell area plus the macro area (SRAMs, and tiles at the
top) over the core area, with the spare cells counted. The flow derives a core from each
synthesis at the level's starting figure, and the settings fix the die that serves both
grades, sized as the table shows. Pins: the host streams, ``epoch_pulse``, ``clk_fabric``,
both resets and the scan ports are on the west edge; ``dac_*`` and ``clk_sample`` on the
east edge, so that the clock branch to the DAC registers stays short. Tile ports are on
each tile's south edge. Each pin group has a stretch of its edge in proportion to its
size, and its pins are centred in that stretch at two routing tracks a pin, in the order
of the settings, so the pin map follows from the die and the port list alone and both
grades share it.

Inside a tile each pair has a vertical stripe. The phase, frequency and rover-offset
registers of each pair stand in bit-sliced columns, bit 0 at the south, in the middle of
its stripe, and the partial-sum registers stand in columns beside the ``psum_`` ports. A
placement script puts them there, and a check after detailed placement shows every bit
within one row of its site, in order.

Power
-----

The tile's grid is Metal1 rails with Metal4 and Metal5 straps, and the Metal5 straps are
its power pins. Tile signals use Metal1 to Metal4. The top's grid is TopMetal1 and
TopMetal2 over the whole die, Metal5 straps crossing the SRAMs' Metal4 supply pins in
macro grids, and TopMetal1 joined to the tiles' Metal5 pins. Top signals use Metal1 to
Metal5. The static IR-drop budget of 3% is split into 1.5% inside a tile and 1.5% at the
top, because the drops of the two levels add.

Clock tree
----------

The top builds one tree for ``clk_sample``. Its sinks are the top's registers and clock
gates, the SRAM clock pins, which are driven early to ease the macros' input hold, and the
four tile clock pins, which are driven early by the tile's own insertion delay from its
timing view. The tree builder takes that delay from the latest clock path of the view,
which leaves the tile's registers about 0.14 ns ahead of the top's on average at the slow
corner, so one buffer stands in front of each tile's clock pin. ``clk_fabric`` has its own
small tree at the west. Port budgets count from the mean clock arrival over the level's
own registers, and the registers of each port group are held within 2% of the period of
that mean.

Both levels place their trunk buffers 600 um apart, which reaches the far rows with fewer
levels than 200 um and so gives a shorter insertion and fewer buffers. The tile's leaf
clusters are sized from the leaf buffer (``sg13g2_buf_4``) at the slow corner. Its slew
table gives the load it drives at a 0.2 ns slew, 115 fF, which is the fanout limit of eight
register clock pins (2.75 fF each) and 444 um of wire, so a cluster may span 222 um,
taking the wire of eight pins as twice their span. A slew of 0.2 ns at the slow corner is
about 0.13 ns at the typical corner, under sign-off's 150 ps. ``flow/cts.tcl`` derives
these figures from the kit's tables on every run.

Every other net of 100 loads or more (the resets and ``scan_en``) is driven by a
balanced tree of buffers by place, at most eight loads a buffer, built before timing
repair. The tile's reset reaches its 3,359 registers through three levels, where repair
alone strung it through 22. A constant net gets no tree: each tie cell serves at most
eight loads near it.

Clock gating
------------

A group of at least eight registers that share one load enable and hold their value for
most cycles has its own clock gate in place of the enable's multiplexer. Each gate is an
instance of ``cpg_clock_gate`` in the RTL, so the benches, the four-state run, the mutants
and equivalence see the gates that timing and power are signed off with. Gates are never
nested: every gate is fed from the free-running clock of its domain. Its enable is the
condition that selected the multiplexer before, so every register loads on exactly the
edge it did, and no cycle count at a port, truth record or first-transfer figure depends
on the gates. Every gate is open while ``test_mode`` is 1, so in ``shift`` every register
shifts on its chain at 25 MHz.

Each pair has twelve gates, 797 registers behind the eleven new ones:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - bits
     - enable
   * - ``u_clock_gate``
     - phase, frequency, rover offset, code NCOs, navigation window, slip ramp, table and
       product stages
     - 677
     - pair enabled, pending enable with the strobe, parameter write, navigation response
   * - ``u_geometry_0_gate``
     - shadow phase and gains
     - 64
     - geometry word 0 written
   * - ``u_geometry_1_gate``
     - shadow frequency
     - 56
     - geometry word 1 written
   * - ``u_geometry_2_gate``
     - shadow rate and code rate
     - 56
     - geometry word 2 written
   * - ``u_differential_gate``
     - shadow differential rate and code rate
     - 64
     - differential word written
   * - ``u_config_a_gate``, ``u_config_b_gate``, ``u_config_c_gate``
     - held configuration words
     - 52, 62, 62
     - configuration word written
   * - ``u_parameter_gate``
     - rate, gains, code rates, differential rate
     - 136
     - epoch load
   * - ``u_truth_gate``
     - truth captures
     - 128
     - strobe
   * - ``u_command_a_gate``, ``u_command_b_gate`` (slip slot)
     - pending slip command
     - 64, 53
     - slip word written and no configuration clear on the same edge

A parameter write implies ``par_write`` and an epoch load implies that the pair runs, and
either opens the pair's gate, so each of those enables is the write or load alone. The
truth captures were on the free-running clock and stay off the pair's gate.

At the top 49 gates hold 1,733 registers:

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - registers
     - groups
   * - ``cpg_packet_decoder``
     - 10
     - 424
     - header, remaining count, word address, slip write pointer, held word,
       configuration words, write address and data, status word, error counters
   * - ``cpg_geometry_feeder``
     - 9
     - 372
     - target epoch, read address, the four word-buffer entries, cycle counts, epochs not
       applied
   * - ``cpg_truth_collector``
     - 5
     - 132
     - held truth halves, record epoch and flags, dropped and incomplete counters
   * - ``cpg_async_fifo`` (two)
     - 16
     - 528
     - one gate a storage word, on the clock that writes it (``clk_fabric`` for the
       host input, ``clk_sample`` for the host output)
   * - ``cpg_epoch_pipe``
     - 1
     - 36
     - epoch number and record status
   * - ``cpg_slip_scheduler``, ``cpg_divider``
     - 7
     - 207
     - read pointer, event words, counters, divisor, quotient and remainder
   * - ``cpg_packet_mux``
     - 1
     - 34
     - outgoing word

These stay ungated. Registers that load on every cycle have no enable to turn into a gate:
the combiner, the parameter bus, the repeater and truth-capture registers under the tiles,
the table and product stages, the tile port and the tile sum. The FIFOs' read data
registers keep their enable because it qualifies the crossing, and the ``m_axis`` data
registers because they are port registers. The navigation window words and the slip
ramp's running registers (ramp remainder, ambiguity, slip count) keep the pair's gate
alone, because their enables follow the code NCO's bit boundary and the ramp compare,
which are short path classes at 175 MHz. Groups under eight registers keep their
multiplexer.

A gate is clocked ahead of its registers by the delay of its own branch, and its setup time
adds to the enable's path. ``make gate-check`` therefore times every gate's enable on the
placed design with ideal clocks, where setup must cover a margin of 0.5 ns for that branch
(the gate, one buffer level and the leaf at the slow corner), and again behind the tree
with propagated clocks, where setup and hold must be non-negative at the slow and fast
corners. Sign-off times every gate as well. Nothing in the constraints is relaxed for a
gate.

The gates serve the power targets of the block, at both grades, on the workload of the
top's bench at the typical corner:

.. list-table::
   :header-rows: 1

   * - target
     - 150 MHz grade
     - 175 MHz grade
   * - power of ``cpg_top`` with its four tiles
     - at most 119.45 mW, release 1.2's figure (153.0 mW in release 1.2, 20% under
       release 1.1's 191.29 mW)
     - at most 139.14 mW (175.0 mW, 20% under 218.79 mW)
   * - mean ``clk_sample`` latency of the top's registers, slow corner
     - at most 2.8 ns (3.51 ns)
     - at most 2.8 ns (2.72 ns)
   * - mean insertion of the tile, slow corner
     - at most 1.56 ns
     - at most 1.56 ns

Sign-off judges all three as goals of each level, with the die area of each level.

Spare cells
-----------

Every level of every build carries spare cells, so that a small change after the base
layers are made needs new metal masks alone (see Metal-only ECO). They stand in clusters
on a grid over the level's own logic. A cluster holds the gates of a small fix, spare
flops, two antenna diodes that an ECO can join to a net by metal, and its own ties:

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - in a cluster
   * - resettable scan flop
     - ``sg13g2_sdfrbp_1``
     - 2, and 1 in the twelve-pair tile
   * - NAND2
     - ``sg13g2_nand2_1``
     - 2
   * - NOR2
     - ``sg13g2_nor2_1``
     - 2
   * - inverter
     - ``sg13g2_inv_1``
     - 2
   * - MUX2
     - ``sg13g2_mux2_1``
     - 1
   * - XNOR2
     - ``sg13g2_xnor2_1``
     - 1
   * - AOI21
     - ``sg13g2_a21oi_1``
     - 1
   * - OAI21
     - ``sg13g2_o21ai_1``
     - 1
   * - buffer
     - ``sg13g2_buf_4``
     - 1
   * - antenna diode
     - ``sg13g2_antennanp``
     - 2
   * - tie low
     - ``sg13g2_tielo``
     - 3
   * - tie high
     - ``sg13g2_tiehi``
     - 1

A cluster takes 283.0 um2 with two flops and 214.1 um2 with one (R26). Its cells are named
``spare_ROW_COLUMN_CELL``, with row 0 at the south and column 0 at the west (for example
``spare_1_1_nand0``).

The grid has a pitch of at most 200 um each way, so that the wire from a changed net to a
spare cell runs at most about 200 um. It covers the area where the level's own logic is
placed. In the tile that is the core. At the top it is the band between the halo of the
first SRAM tier and the halo of the tile row, over the width of the core. No cluster
stands in a plain channel, a macro halo or a tile's footprint. A cluster whose centre
falls in the halo of a second-tier SRAM is moved north or south out of it, inside its grid
cell. The grid takes the fewest columns and rows that keep the pitch at most 200 um, and
each cluster stands at the centre of its grid cell:

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - pitch (um)
     - clusters
     - flops a cluster
     - spare area (um2)
   * - tile, eight pairs
     - 4 x 4
     - 178.8 x 198.5
     - 16
     - 2
     - 4,986
   * - top, eight pairs
     - 16 x 4
     - 198.2 x 157.5
     - 64
     - 2
     - 18,572
   * - tile, twelve pairs
     - 5 x 5
     - 172.4 x 191.3
     - 25
     - 1
     - 5,810
   * - top, twelve pairs
     - 19 x 4
     - 192.4 x 177.3
     - 76
     - 2
     - 21,969

The spare area includes the four quarter gates of the level, 114.3 um2 each with their
enable registers and ties. The tile cores of 715.20 x 793.80 um and 862.08 x 956.34 um
take 4 x 4 and 5 x 5 clusters. The band at the top is 630 um tall on the eight-pair top
and 709 um on the twelve-pair top, which takes four rows, and the widths of the two cores
take 16 and 19 columns (R26).

Quarter gates
~~~~~~~~~~~~~

Each level's core is split into four quarters from west to east, and the spare flops of
each quarter are clocked by one clock gate (``spare_quarter0_gate`` to
``spare_quarter3_gate``, ``sg13g2_slgcp_1``) on ``clk_sample``, so that they draw no clock
power in normal operation. The gate's enable (net ``spare_quarterN_enable``) comes from
its enable register (``spare_quarterN_register``, ``sg13g2_sdfrbp_1``) on the
free-running ``clk_sample``. The register takes the sample domain's reset and resets low, and its D pin is tied low by the
quarter's low tie (net ``spare_quarterN_low``). The gate is therefore closed in ``func``
and opens in ``shift`` through its scan enable pin, which takes ``scan_en``. Because the
enable comes from a register, ``make gate-check`` and sign-off time it as they time any
other gate's enable. The block's power targets (see Clock gating) hold with every spare
gate closed.

To open a quarter, you move its register's D pin from the low tie to the quarter's high
tie (net ``spare_quarterN_high``), which drives nothing else. That is a metal change. The
register then loads 1 on the first ``clk_sample`` edge after reset, and the gate opens. In
the tile, opening a quarter opens it in all four tiles at once, because the four tiles are
placements of one master.

Scan, ties and repair
~~~~~~~~~~~~~~~~~~~~~

The spare flops and the enable registers are scan flops on the level's chains, because
scan is full and the floorplan check holds every scan flop to exactly one chain. Each
build keeps its chain bound, 600 flops, and 610 in the twelve-pair derivative. The
twelve-pair tile had 4,851 flops on its eight chains in release 1.4, which leaves 29 flops
of room under 8 x 610 = 4,880. Two flops a cluster and the four enable registers would
need 54, so the twelve-pair tile's clusters hold one flop each. Its 25 spare flops and
four enable registers fill the chains to 4,880 flops, 610 on each (R26). The twelve-pair
top's longest chain holds 535 flops.

A spare flop has its reset pin tied inactive by the cluster's high tie, its D pin tied
low and its scan enable on ``scan_en``. Every gate input of a cluster is tied low, through
three low ties of at most eight loads each, the kit's fanout limit. The gates, ties and
diodes are marked ``dont_touch``, so timing repair does not size or remove them. The
spare flops are left free for the tree builder and repair, which may size them.

The spares stage runs after global placement and before scan stitching. It creates each
cluster at the centre of its grid cell, in three short rows of cells, and places each
quarter gate among its quarter's clusters. Detailed placement then legalizes them with the
rest of the design. The floorplan check requires one whole cluster of these masters inside
each grid cell, every spare flop on its quarter's gate with its reset tied high, and every
quarter gate behind an enable register with D tied low.

Utilization
~~~~~~~~~~~

Spare cells are placed cells, so the placed utilization counts them. The starting figures
of 60% and 62% count them as well, as they count the scan flops that also come after
synthesis, because the floorplan reserves their area from the start. The floorplan finds
the grid from the core that it derives and sizes the core again with the spare area.

On release 1.4's eight-pair tile core of 559,713 um2 the spare cells start the tile at
60.2% (150 MHz) and 60.4% (175 MHz) and place it at 62.6% and 62.4%, over the 62%
ceiling (R26). Area recovery at 150 MHz is left out, because it gave back 2,277 um2 in
R18 and cost 0.26 mW a tile in R19, 1.04 mW for the four tiles, more than the 0.85 mW that
R25 left under the block's power goal. The shared die grows instead, as the Floorplan
table derives, and the top is derived from the new tiles at 62%.

The twelve-pair top is 1.0% under the 7 mm2 outline and has no room for a larger tile, so
the twelve-pair tile keeps its released outline and pin map. Its repair at placement gives
area back on half of the paths that have slack, which returned 0.7% of the cell area in
R26 and cost slack at placement (0.862 ns before and 0.121 ns after, with estimated
wires). The twelve-pair top keeps its outline too.

.. list-table::
   :header-rows: 1

   * - build
     - tile, start / placed
     - top, start / placed
   * - eight pairs, 150 MHz
     - 59.3% / 61.5%
     - 61.9% / 62.9%
   * - eight pairs, 175 MHz
     - 59.5% / 61.6%
     - 61.9% / 62.8%
   * - twelve pairs
     - 59.9% / 61.9%
     - 62.3% / 62.9%

The figures are those of the trial placements in R26.

Speed grade at 175 MHz
----------------------

The block has a second speed grade, with ``clk_sample`` at 175 MHz (5.714 ns) in ``func``.
It is built from the same RTL and testbench as the 150 MHz grade, and one commit signs
off both. ``make GRADE=g175`` selects the grade's constraints
(``constraints/*_g175_*.sdc``), its settings over each level's own
(``flow/*/settings_g175.tcl``), its build folder ``build/g175`` and its sign-off names
``cpg_tile_g175`` and ``cpg_top_g175``. Without ``GRADE`` every file of the 150 MHz grade
is used as released. Every target of the requirements holds at the grade, with the
differences below.

.. list-table::
   :header-rows: 1

   * - target
     - 150 MHz grade
     - 175 MHz grade
   * - ``clk_sample`` in ``func``
     - 6.667 ns
     - 5.714 ns
   * - ``clk_fabric``, both clocks in ``shift``
     - 10 ns, 40 ns
     - 10 ns, 40 ns
   * - uncertainty, OCV, corners
     - 200 ps and 300 ps setup, 50 ps hold, 5%, slow for setup, slow and fast for hold
     - the same
   * - ``dac_*`` in and out
     - 4.333 ns (65%)
     - 4.333 ns, held in ns
   * - ``s_axis_*``, ``m_axis_*``, ``epoch_pulse``
     - 4.5 ns, 4.5 ns, 3.3 ns in
     - the same
   * - tile port budgets
     - half the period a side, 3.333 ns
     - half the period a side, 2.857 ns
   * - tile reset from the top
     - 1.5 ns
     - 1.5 ns
   * - outline
     - tile 725.76 x 808.92 um, top 3,210.72 x 1,632.96 um
     - the same dies, pin map and grid
   * - SRAM clock lead at the pin
     - 1.1 to 1.5 ns (0.8 to 1.2 ns up to release 1.5)
     - 1.1 to 1.3 ns (0.75 to 0.95 ns up to release 1.5)
   * - cycle counts in the sample domain
     - epoch latency 4, phase register to ``dac_data`` 11, epoch update 4 cycles a
       pair, one output word a cycle
     - the same
   * - first ``m_axis`` word after a reset
     - ``clk_fabric`` edge 17
     - ``clk_fabric`` edge 16

The DAC budget stays 4.333 ns in and out and is not scaled with the period. It is the
DAC interface block's own clock-to-output and setup with the wire across the die, which do
not shrink with the sample clock. That leaves 5.714 - 4.333 - 0.2 = 1.18 ns inside the
block at the slow corner, from the mean clock arrival over the top's registers. Every DAC
port has its register locked at the east edge beside its pin, with nothing but the port
buffer between. The hold padding of ``dac_enable`` is sized to the fast corner's need
alone, with 20 ps in hand, and the DAC outputs get none before the post-route ECO. With
5% OCV, the clock insertion delay of the top's registers costs these paths about a tenth
of itself at each corner, so the top's tree places its buffers 600 um apart, where 200 um
gave 29 levels and a mean insertion of 3.50 ns at the slow corner, and 17 levels and
2.47 ns in the grade's first layouts. From release 1.2 both grades have this spacing.

The SRAMs' slow clock-to-output is 5.15 to 5.30 ns, so their read data needs the SRAM
clock early, while the address, data and enable into the SRAM want it late. On the first
routed layout of the grade the two balance at a lead of about 0.6 ns for the slip-event
queue and 0.9 to 1.05 ns for the geometry queues, so each SRAM clock pin is held 0.75 to
0.95 ns ahead of the registers' mean. The flow times each candidate branch with the SRAM's
clock buffer in place, because the buffer and its wire add 0.1 to 0.3 ns to the branch.

Release 1.6 counts the BIST inputs, which come straight from the memory test's collar
registers beside each macro. They hold at the fast corner with the repair's 0.1 ns margin,
without delay cells, only from a lead of 1.0 to 1.28 ns, while the read path and the
functional inputs balance at 1.0 to 1.33 ns at 175 MHz and allow up to 1.8 ns at 150 MHz.
Every grade therefore holds its SRAM clock pins 1.1 ns or more ahead of the registers'
mean (R29).

Both grades share one outline, so that either drops into the same place on the chip. The
60% and 62% of the requirements are the floorplan's starting figures, the synthesized
cells with scan flops and the spare cells over the core. The utilization check reports the
placed figure after repair for each level and holds it within 2 points of the target. The
die was sized from trial placements of both grades (see Floorplan), and the 175 MHz tile's
placement gives area back on half of the paths that have slack, as it has since its first
release, because its repair at 5.714 ns adds more than at 150 MHz.

Counts that cross from one clock to the other depend on the sample period. The status
request that the first-transfer bench sends is written into the input FIFO on
``clk_fabric`` edge 5. Nine ``clk_sample`` edges after the first one that follows (the
pointer synchronizer, the decoder and the packet multiplexer) the answer is written into
the output FIFO, and five ``clk_fabric`` edges after the first one that follows that
write (the pointer synchronizer and the output registers) its first word is taken. The word
therefore comes on edge 10 + ceil((d + 9 Ts) / 10 ns), where Ts is the sample period and
d (0 < d <= Ts) is the time from fabric edge 5 to the next sample edge. That is 17 at
6.667 ns and 16 at 5.714 ns, at every phase. The other first transfers are counted on one
clock and are the same at both grades.

Twelve-pair derivative
----------------------

The derivative holds three pairs a tile, twelve in all, the size nearest the plan's
113,000 cells, at 150 MHz. It is built from the same RTL, constraints and testbench as the
eight-pair block, and one commit signs off both. ``make GRADE=p3`` sets the define
``PAIRS_PER_TILE=3`` for synthesis, the equivalence reference, every simulation of the RTL
and the model, and selects the derivative's settings over each level's own
(``flow/*/settings_p3.tcl``), its build folder ``build/p3``, its bench file list
``tb/cpg_top_p3_tb.f`` (the locked list with the define) and its sign-off names
``cpg_tile_p3`` and ``cpg_top_p3``. The constraints are those of the 150 MHz grade,
which ``constraints/*_p3_*.sdc`` read. Before the tile's floorplan a size check
(``make GRADE=p3 size-check``) stops the flow unless the synthesized tile holds three
pairs, and the bench, elaborated from the derivative's file list, and the model both
report twelve pairs and truth records of 51 words.

.. list-table::
   :header-rows: 1

   * - item
     - eight pairs
     - twelve pairs
   * - tile cells, with scan flops
     - 15,910, 331,727 um2
     - 23,835, 488,406 um2
   * - top cells, with scan flops
     - 11,021, 319,463 um2
     - 11,182, 322,920 um2
   * - tile outline
     - 725.76 x 808.92 um (core 715.20 x 793.80 um)
     - 872.64 x 971.46 um, 847,735 um2 (core 862.08 x 956.34 um, 253 rows of 1,796
       sites)
   * - top outline
     - 3,210.72 x 1,632.96 um, 5.24 mm2
     - 3,696.00 x 1,874.88 um, 6.93 mm2, 1.97:1
   * - tile chains
     - 8, at most 600 flops
     - 8, at most 610 flops (610 in each with the spare flops)
   * - geometry slot words in use, differential table words in use
     - 25 of 64, 64 of 256
     - 37 of 64, 96 of 256
   * - preload after each epoch
     - 32 parameter-bus cycles
     - 48 parameter-bus cycles
   * - truth record
     - 35 words after the header
     - 51 words after the header
   * - cycle counts in the sample domain
     - epoch latency 4, phase register to ``dac_data`` 11, epoch update 4 cycles a
       pair, one output word a cycle
     - the same

The tile's die comes from trial placements, as in release 1.3. In release 1.4, without
spare cells, placement and repair added 19,300 to 20,300 um2 to its cells, so a core of
820,400 to 827,800 um2 kept the start at 59% or more and the placed figure at 62% or less.
The chosen core started the tile at 59.2% and placed it at 61.6%. The top was then
derived by the floorplan's rule at 62%, with the four tiles, three channels of 19.68 um,
the SRAM tiers and its own cells, and started at 61.9%. Its die is 1.0% under the 7 mm2
outline, so about 5,000 um2 more cells in each tile would take the whole margin. Release
1.5 keeps both outlines and adds the spare cells, and Spare cells gives the utilization
that follows. The floorplan's structure is the eight-pair
block's: each pair has its own stripe with its register columns, and the pin groups keep
their order and their placement rule on the wider edges.

The top's ``clk_sample`` tree spaces its trunk buffers 1,200 um apart, where the
eight-pair tops keep 600 um. On the die that is 16% wider, 600 um gave a mean register
latency of 2.73 to 2.82 ns at the slow corner against the 2.8 ns target (R23), and 1,200 um
gives 2.47 ns in the release run R25, with the DAC registers within 17 ps of the mean.
Power rises with the third pair to 158.8 mW for the block at the typical corner, 13.2 mW a
pair against 14.8 mW with eight pairs, because each tile's port logic and tree trunk serve
three pairs. The static IR drop is 0.17% in the tile and 0.35% at the top, and the
three-pair tile draws 27.5 mA over its 12 ``VDD`` straps on Metal5, 2.3 mA a strap on
average, against the 4.4 mA that the kit's DC limit gives a 2.2 um strap.

Metal-only ECO
--------------

Once the base layers of a release are made, a change goes into the metal layers alone and
uses the spare cells. It is a scripted stage (``flow/metal_eco.tcl``) on a level's final
routed database, which make rebuilds from the release's RTL and scripts. The ECO leaves
those unchanged. The stage reads a change file with one line for each pin that the change
touches: the instance, the pin, the net that the pin leaves and the net that it joins,
with ``-`` for none. Text after ``#`` is a comment. This line, for example, opens
quarter 2 of a level's spare flops:

::

    spare_quarter2_register  D  spare_quarter2_low  spare_quarter2_high

The change may use only spare cells that are already placed. No instance is added,
removed, moved or resized, the fill stays, and an input pin may not be left open. The
touched nets lose their wires and are routed again incrementally on the level's signal
layers, and the stage reports any other net whose wire the router changed.

The router's own antenna repair adds diodes, which changes the base layers. The stage
therefore mends an antenna fault on a touched net only with jumpers and by joining a
cluster's spare diodes to the net by metal, and it never adds a diode. A net whose long
run lies on the level's top signal layer (Metal4 in the tile, Metal5 at the top) has no
higher layer to jump to and needs a spare diode. The stage fails on any net that it cannot
mend.

Timing is then checked on the extracted wires at the slow and fast corners in ``func``
and ``shift``, with the slew, capacitance and fanout limits. A failing path may be mended
only with spare buffers and inverters, by further lines in the change file. The stage
writes the level's database, GDS and views in a build folder of its own, apart from the
release's.

A metal-only change may alter the masks of Metal1 to Metal5, TopMetal1 and TopMetal2 and
of the vias between them (Via1 to Via4, TopVia1 and TopVia2). Cont and every layer below
it stay as released.

Sign-off's ``[frozen]`` check, started from the release's final database, judges that the
change is metal-only, with the base layers, placement, pins and their order, outline and
ports kept, and the project writes no comparison of its own. The RTL, model and bench
changes of an ECO are patches in ``eco/`` that make applies to copies, so the released
RTL, the model and the locked testbench do not change. An ECO is signed off at names of
its own with the limits of its build, a ``[frozen]`` table and its own targets
(``cpg_tile_p3_eco`` and ``cpg_top_p3_eco`` for the twelve-pair block).

The metal-only change rehearsed on the twelve-pair block is described in Petrel-CPG
integration notes.

Memory self-test
----------------

Release 1.6 lets production test screen the six SRAMs. A memory built-in self-test writes
and reads every macro through its own BIST port at the build's sample clock, started and
read over the host link in ``func`` mode. What you see at the ports (``MEM_TEST``, code 6,
the result packet, the algorithm and its cycle count) is given in Petrel-CPG interface,
section "Memory self-test".

One controller, ``cpg_mbist``, stands at the top next to the packet decoder. It steps
every element over the 256 addresses of all six macros at once, because all six are 256
words deep. Beside each macro, inside its wrapper, a collar registers what the controller
broadcasts, drives the BIST pins and compares the read data. The broadcast to six collars
spread over about 3 mm has a register stage in each collar, so that wire has a whole
cycle, and each collar's fail bit is registered before it travels back. The compare works
on the register that the functional read already uses at the macro's output pins, so no
logic stands between ``A_DOUT`` and a register.

``A_BIST_CLK`` is on the same net as ``A_CLK``. The Liberty view times ``A_DOUT`` only from
``A_CLK``, while the macro runs its array from ``A_BIST_CLK`` in BIST mode, so the test's
read timing holds only while both pins arrive together. The clock tree therefore hangs both
clock pins of each macro on the same early branch, and the clock report checks their
arrivals at every corner. The read path of the test is the functional read path: the slow
clock-to-output of 5.15 to 5.30 ns against periods of 6.667 and 5.714 ns, with the SRAM
clock lead of each grade.

The controller and the collars are clocked behind one clock gate of the project's cell,
which opens only while a test runs and in ``shift``. The result registers hold behind it,
and a free-running output path sends the result packet. ``A_BIST_MEN``, ``A_BIST_WEN`` and
``A_BIST_REN`` are low whenever no test runs, because the Liberty view charges the BIST
clock pin from them whatever ``A_BIST_EN`` is (49.6 and 26.0 pJ an edge at the typical
corner, about 34 mW at 150 MHz if they were left high). ``A_BIST_EN`` is low while
``test_mode`` is 1, so scan capture never switches the macros' input multiplexer. The
test's flops are scan flops on the top's chains.

The plan budgets the test at about 250 flops and 26,000 um2 at the top. The collars stand
in the channel north of their macros, where the read registers and ties already stand, and
the controller next to the decoder at the west. The twelve-pair top starts at 62.3% and
places at 62.9% in R28, and 26,000 um2 adds about 0.5 points to each. If its band cannot
hold the test, that top is derived again at 62% by the flow's rule, with its tiles
unchanged and the die under 7 mm2. The eight-pair top keeps its die within 5,250,000 um2.

With the test idle and every spare gate closed, the eight-pair block stays within its
power goals of 119.45 and 139.14 mW. The power during a test, with all six macros accessed
every cycle, and its static IR drop are the analysis tool's estimates.

Status
------

The RTL was frozen at the commit that made the truth record's applied bit follow the
recorded strobe, and both levels were routed and signed off on it for releases 1.0 and
1.1. Release 1.2 changes it for the clock gates alone, for the power that sign-off's
per-instance report put in registers that hold their value and in the clock tree. Release
1.5 leaves the RTL as it is, because the flow adds the spare cells and an ECO's RTL
change is a patch in ``eco/``. Release 1.6 adds the memory self-test at the top, and
changes the RTL for two faults that the interface's rules showed: a truth record cut by
the next strobe lost its epoch number and status, and a strobe could apply the words of
two ``PAIR_CONFIG`` packets to one pair. The tile's only change is that word A withdraws
a configuration still waiting in the pair, which adds no flop. Release 1.7 changes only
the packet decoder, which takes every packet without waiting for a strobe. A later change of the RTL needs a reason from a report, a
review or a failing test, named in its commit.
