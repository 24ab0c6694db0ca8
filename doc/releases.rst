Petrel-CPG releases
===================

Release 1.1
-----------

Release 1.1 adds a 175 MHz speed grade of the same block and keeps the 150 MHz grade. It
is the commit that records run R12, and its RTL, constraints, flow and sign-off
configuration are those of commit 2a71454, on which R12 ran ``make signoff`` for each
grade from a clean checkout, with the locked limits beside it. The RTL and the testbench
are those of release 1.0.

::

    SIGNOFF PASS cpg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS cpg_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS cpg_tile_g175: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS cpg_top_g175: 31 passed; not applicable: frozen, rebuilt, faults

Every script of the project passes at both grades as well, so both grades are signed off.
Run R11 on commit 6186721 gave the same sign-off figures, but its stand-alone constraints
of the top at 175 MHz missed the level's own timing by up to 124 ps, because one file
served every corner. Commit 2a71454 writes one file a corner, and changes nothing else
that the layout or sign-off reads.

.. list-table::
   :header-rows: 1

   * - item
     - 150 MHz grade
     - 175 MHz grade
   * - sign-off names
     - ``cpg_tile``, ``cpg_top``
     - ``cpg_tile_g175``, ``cpg_top_g175``
   * - ``clk_sample`` in ``func``
     - 6.667 ns
     - 5.714 ns
   * - worst setup, tile and top
     - +1.240 ns, +0.488 ns
     - +0.549 ns, +0.094 ns
   * - worst hold, tile and top (fast corner)
     - +0.093 ns, +0.117 ns
     - +0.085 ns, +0.093 ns
   * - flat timing, setup and hold
     - +0.431 ns, +0.075 ns
     - +0.049 ns, +0.057 ns
   * - placed utilization, tile and top
     - 61.9%, 62.8%
     - 61.8%, 62.9%
   * - cell area added by placement and repair, tile and top
     - 12,983 um2 (3.6%), 43,981 um2 (12.7%)
     - 11,242 um2 (3.1%), 46,872 um2 (13.5%)
   * - power, tile and top with its tiles
     - 36.58 mW, 191.29 mW
     - 42.61 mW, 218.79 mW
   * - first ``m_axis`` word after a reset
     - ``clk_fabric`` edge 17
     - edge 16
   * - hand-off
     - ``build/handoff/``, 35 files
     - ``build/g175/handoff/``, 35 files

The cell area added is the placed cell area (``make utilization``) less the synthesized
cells with their scan flops at the floorplan. Both grades keep the outline, pin map and
supply grid of release 1.0.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

These change the 150 MHz grade's layout as well, which R11 and R12 sign off again:

- every net of 100 loads or more (the resets and ``scan_en``) is driven by a balanced tree
  of buffers by place before timing repair, three levels for the tile's reset where
  repair alone made 22;
- each DAC port's register is locked at the east edge in its pin's row;
- one buffer stands in front of each tile's clock pin, so that the tiles' registers meet
  the top's mean latency rather than come out ahead of it;
- the SRAM clock lead is timed at each SRAM's pin with its buffer in place;
- hold repair mends, with 20 ps in hand, the ends that its margin leaves missing;
- flat timing counts the top's port budgets from the top's own registers, as the
  specification does.

The stand-alone SDC of each level and mode is now written one file a corner, each counting
the port budgets from that corner's reference register. That changes the hand-off of both
grades (35 files, where release 1.0 had 27) and no layout.

Only the 175 MHz grade places the top's clock buffers 600 um apart, holds its SRAM clock
lead to 0.75 to 0.95 ns, gives back tile area on half of the paths with slack, and pads
the DAC ports' hold to the fast corner's need alone.

Hand-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff handoff-check SIGNOFF_RUN=R12`` and the same with ``GRADE=g175`` ran on the
R12 builds. Each grade's manifest lists 35 files, with the commit 2a71454 and the
sign-off runs. The view-load check passes for both, with these worst slacks in ns, each
session reading its own corner's SDC.

.. list-table::
   :header-rows: 1

   * - grade, level and mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - 150 MHz, ``cpg_tile``, ``func``
     - +0.969
     - +0.287
     - +2.256
     - +0.147
     - +2.596
     - +0.068
   * - 150 MHz, ``cpg_top``, ``func``
     - +0.434
     - +0.335
     - +1.102
     - +0.187
     - +1.445
     - +0.101
   * - 175 MHz, ``cpg_tile``, ``func``
     - +0.379
     - +0.287
     - +1.772
     - +0.145
     - +2.116
     - +0.057
   * - 175 MHz, ``cpg_top``, ``func``
     - +0.049
     - +0.259
     - +0.472
     - +0.070
     - +0.718
     - +0.057

In ``shift`` every setup slack is above 12 ns and the hold slacks are those of ``func``.

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The DAC margin at 175 MHz is thin: +0.094 ns setup and +0.093 ns hold at the top.
- The antenna margin is thin: 199.2 (150 MHz) and 199.6 (175 MHz) against 200.
- The 175 MHz grade's limits files are not among the locked limits. They copy the
  released ones with the grade's period and DAC budget, and the sign-off command's lock
  check notes that their limits are the project's own.
- The limitations of release 1.0 below hold for both grades, but for its antenna figure.

Release 1.0
-----------

Release 1.0 is commit 36651df, which carries the tag ``v1.0`` in repositories that
have it. Its RTL, constraints, flow and sign-off
configuration are those of commit 54130ac, on which run R5 gave SIGNOFF PASS for
``cpg_tile`` and ``cpg_top`` from a clean checkout, with every script of the project
passing. Between 54130ac and 36651df only the documents and run records changed, and
the ECO stage now dates the database that it passes on unchanged, so that make does not
run the stage again on every call. Run R6 repeated ``make signoff`` from a clean
checkout of commit 0cfce0d, which records R5, and gave the same sign-off figures at both
levels. Run R7 ran ``make signoff`` on 36651df itself from a clean checkout, with the same
result, and its hand-off files have the same SHA-256 as those built from R6.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
   * - sign-off run
     - R5, commit 54130ac, ``make signoff`` from a clean checkout
   * - sign-off command
     - ``signoff`` 1.6d, SIGNOFF PASS at both levels
   * - RTL freeze
     - commit 104f10c
   * - channel pairs
     - two a tile, eight in all
   * - outline
     - 3298.56 x 1674.54 um (5.52 mm2)

Hand-off contents
~~~~~~~~~~~~~~~~~

``make handoff SIGNOFF_RUN=R5`` builds the hand-off in ``build/handoff/`` from the final
databases. It is built, not committed, and its manifest gives the SHA-256 of every file
with the commit and the sign-off run. ``make handoff-check`` loads each level's views in a
clean timing session, one a mode and corner.

.. list-table::
   :header-rows: 1

   * - files
     - ``cpg_tile``
     - ``cpg_top``
   * - layout and abstract
     - ``cpg_tile.gds``, ``cpg_tile.lef``
     - ``cpg_top.gds`` (tiles and SRAMs merged), ``cpg_top.lef``
   * - netlist with scan
     - ``cpg_tile.v``
     - ``cpg_top.v``, with ``cpg_tile`` as a cell
   * - Liberty
     - ``cpg_tile_slow.lib``, ``cpg_tile_typ.lib``, ``cpg_tile_fast.lib``
     - ``cpg_top_slow.lib``, ``cpg_top_typ.lib``, ``cpg_top_fast.lib``
   * - SPEF
     - ``cpg_tile_slow.spef``, ``cpg_tile_typ.spef``, ``cpg_tile_fast.spef``
     - ``cpg_top_slow.spef``, ``cpg_top_typ.spef``, ``cpg_top_fast.spef``
   * - constraints
     - ``cpg_tile_func.sdc``, ``cpg_tile_shift.sdc``
     - ``cpg_top_func.sdc``, ``cpg_top_shift.sdc``
   * - register placement
     - ``registers/``: placement script, plan, settings, setup and check
     -

The hand-off holds 27 files besides its manifest: 16 of the tile, five of them the
register kit, and 11 of the top.

The view-load check gave these worst slacks in ns on the hand-off built from run R6, with
no driver left without parasitics in any session.

.. list-table::
   :header-rows: 1

   * - level and mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - ``cpg_tile``, ``func``
     - +0.757
     - +0.274
     - +2.213
     - +0.143
     - +2.574
     - +0.062
   * - ``cpg_tile``, ``shift``
     - +18.257
     - +0.274
     - +18.866
     - +0.143
     - +19.211
     - +0.062
   * - ``cpg_top``, ``func``
     - +0.472
     - +0.283
     - +1.127
     - +0.172
     - +1.479
     - +0.104
   * - ``cpg_top``, ``shift``
     - +12.139
     - +0.283
     - +12.793
     - +0.172
     - +13.145
     - +0.104

Changes since RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL has not changed since commit 104f10c except for one comment line, which says
that ``rtl/cpg_sine_table.v`` is generated by ``model/sine_table.py``. The other changes
since then are these:

- the self-checking top-level testbench and its reference model package, and a directed
  bench that measures the first transfer at each port after each reset;
- a post-route ECO stage at each level, which added 23 hold buffers at the top in R5 and
  left the tile unchanged;
- timing views written one corner a session without the input driver, stand-alone SDC,
  and the hand-off with its manifest and view-load check;
- the shift-mode SDC of the top bounds the clock-domain crossings as the functional SDC
  does;
- the die-area goals of RTL freeze in the limits, the strict antenna check of the top's
  GDS, the register check on the final tile, and the clock, pin and grid reports;
- the sine table generator with its CI check, and one clock-gate model for simulation.

Known limitations
~~~~~~~~~~~~~~~~~

- Each tile holds two channel pairs, not the planned four, because three or four pairs a
  tile do not fit the 7 mm2 outline at the specification's utilization (runs R1 and R2).
- The antenna margin is thin. The worst gate of the strict check reads 199.0 against a
  limit of 200, and 463 gate shapes lie between 150 and 200.
- The static IR drop assumes ideal supplies at the block's TopMetal2 pins. The chip's own
  drop comes on top of it.
- Metal density was not checked, and the block holds no metal fill.
- At the top, DRC and LVS take the tiles and SRAMs as black boxes. Each tile passes both in
  its own run, and the SRAMs are the kit's.
- The SRAMs' BIST ports are tied off, so the memories cannot be tested from the chip.
- Equivalence with the RTL is proved with scan off. In sign-off's comparison of the tile's
  routed netlist with the RTL, 58 of 10,229 points (product registers) rest on random
  simulation. The equivalence tool proves the routed netlists of both levels equal to the
  RTL (``make equiv-final``).
- Power comes from a run without cell delays, so glitch power is left out.
- Five mutants survive, four in the tile and one at the top. Petrel-CPG verification,
  section Coverage and mutants, shows why none can change an output that the interface
  fixes.
