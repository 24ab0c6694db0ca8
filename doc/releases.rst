Petrel-CPG releases
===================

Release 1.1
-----------

Release 1.1 adds a 175 MHz speed grade of the same block and keeps the 150 MHz grade. It
is the commit that records run R11, and its RTL, constraints, flow and sign-off
configuration are those of commit 6186721, on which R11 ran ``make signoff`` for each
grade from a clean checkout. The RTL and the testbench are those of release 1.0.

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS cpg_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS cpg_top_g175: 30 passed; not applicable: lock, frozen, rebuilt, faults

At 150 MHz every script of the project passes as well, so that grade is signed off. At
175 MHz every script passes but the check of the top's stand-alone constraints, which
stands open in ``signoff/pending`` (see Known limitations), so that grade is not signed
off.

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
     - ``build/handoff/``, 27 files
     - ``build/g175/handoff/``, 27 files

The cell area added is the placed cell area (``make utilization``) less the synthesized
cells with their scan flops at the floorplan. Both grades keep the outline, pin map and
supply grid of release 1.0.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

These change the 150 MHz grade's layout as well, which R11 signs off again:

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

Only the 175 MHz grade places the top's clock buffers 600 um apart, holds its SRAM clock
lead to 0.75 to 0.95 ns, gives back tile area on half of the paths with slack, and pads
the DAC ports' hold to the fast corner's need alone.

Hand-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff handoff-check SIGNOFF_RUN=R11`` and the same with ``GRADE=g175`` were run on
the R11 builds. Each grade's manifest lists 27 files, with the commit 6186721 and the
sign-off runs. The view-load check passes for both, with these worst slacks in ns.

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
     - +2.257
     - +0.148
     - +2.595
     - +0.067
   * - 150 MHz, ``cpg_top``, ``func``
     - +0.434
     - +0.335
     - +1.105
     - +0.187
     - +1.447
     - +0.101
   * - 175 MHz, ``cpg_tile``, ``func``
     - +0.379
     - +0.288
     - +1.771
     - +0.146
     - +2.117
     - +0.057
   * - 175 MHz, ``cpg_top``, ``func``
     - +0.044
     - +0.135
     - +0.473
     - +0.072
     - +0.720
     - +0.032

In ``shift`` every setup slack is above 12 ns and the hold slacks are those of ``func``.

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- At 175 MHz the top's stand-alone constraints differ from the level's own timing by up
  to 25 ps of hold at the fast corner and 124 ps at the slow one, over the check's 5 ps.
  The written SDC counts the port budgets from one register at every corner, and the
  DAC ports' slack follows the clock path that register shares with them. It stands in
  ``signoff/pending``.
- The DAC margin at 175 MHz is thin: +0.094 ns setup and +0.093 ns hold at the top.
- The antenna margin is thin: 199.2 (150 MHz) and 199.6 (175 MHz) against 200.
- In R11 the sign-off command found no lock folder beside the clean checkouts, so its lock
  check was not applicable there; R10, in the project's own tree, passed it.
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
