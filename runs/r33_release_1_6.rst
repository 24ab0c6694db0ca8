R33: sign-off of release 1.6
============================

``make signoff SIGNOFF_FLAGS=--record`` ran from clean checkouts of 456e0b5 at each build,
with the locked limits beside them: 150 MHz and 175 MHz side by side at 4 threads (115 and
128 minutes), and the twelve-pair block at 6 threads. A first start of the twelve-pair run
stopped at once on its top, because processes of R32's stopped run had written into the
new checkout's sign-off folder; it was started again in a fresh checkout. 456e0b5 holds the
memory self-test, the two mends of the RTL, the final stage timed at the scaled corners and
the decoder's one-hot pair mask; the commits after it change documents, run records,
pictures, ``runs/signoff.csv`` and ``runs/signoff/``.

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_g175: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS cpg_tile_p3: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_p3: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS cpg_tile_p3_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_p3_eco: 31 passed; not applicable: rebuilt, faults, record

``make signoff`` exited 0 at every build (115, 128 and 103 minutes).

Every script of the project that ``make signoff`` runs passed at every build: the
four-state reset run, the first transfers after each reset, scan shift through every
chain, utilization, flat timing, register columns, floorplan and tree checks, gate
timing, equivalence of the routed netlists with the RTL, the hand-off constraints and
their check, the routed-layout check and the strict antenna deck. The record check is not
applicable because the run wrote the figures (``--record``): the RTL, the memory test and
the mends move them by design. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - twelve pairs
     - eight pairs, 150 MHz
     - eight pairs, 175 MHz
   * - setup, tile / top (slow)
     - +0.664 / +0.397 ns
     - +0.978 / +0.506 ns
     - +0.289 / +0.140 ns
   * - hold, tile / top (fast)
     - +0.075 / +0.113 ns
     - +0.078 / +0.114 ns
     - +0.072 / +0.100 ns
   * - flat setup / hold
     - +0.229 / +0.065 ns
     - +0.462 / +0.074 ns
     - +0.046 / +0.055 ns
   * - power, workload, memory test idle (goals 119.45 and 139.14 mW)
     - 158.48 mW (158.54 mW)
     - 118.52 mW
     - 137.05 mW
   * - power of one tile
     - 32.77 mW
     - 22.95 mW
     - 26.50 mW
   * - power during the memory test, block (tile), estimate
     - 83.28 mW (4.77 mW)
     - 80.04 mW (4.08 mW)
     - 93.53 mW (4.78 mW)
   * - static IR drop, tile / top, workload
     - 0.17% / 0.35%
     - 0.17% / 0.28%
     - 0.20% / 0.32%
   * - static IR drop during the memory test, tile / top
     - 0.085% / 0.113%
     - 0.099% / 0.109%
     - 0.105% / 0.125%
   * - mean latency of the top / insertion of the tile (slow)
     - 2.559 / 1.433 ns
     - 2.430 / 1.186 ns
     - 2.628 / 1.286 ns
   * - clock skew, tile / top
     - 100 / 246 ps
     - 70 / 189 ps
     - 110 / 127 ps
   * - ``A_CLK`` against ``A_BIST_CLK`` of each SRAM, every corner
     - 0.2 ps apart at most
     - 0.2 ps apart at most
     - 0.2 ps apart at most
   * - strict antenna worst, tile / top
     - 179.8 / 179.8
     - 179.3 / 179.5
     - 173.0 / 179.7
   * - utilization, tile start / placed, top start / placed
     - 59.9 / 61.7%, 62.8 / 63.3%
     - 59.4 / 61.6%, 62.6 / 63.4%
     - 59.5 / 61.5%, 62.6 / 63.4%
   * - longest chain, tile / top
     - 610 / 578
     - 425 / 570
     - 425 / 570

Worst paths (``make worst-paths``), setup at the slow corner: at 150 MHz the top's
synchronized sample reset to the reset pin of ``u_tile_0`` (+0.506 ns) and the tile's
rover code rate to ``u_rover_code.bit_index[5]`` (+0.978 ns); at 175 MHz the top's
``dac_enable`` input to ``u_combiner.enable_sample`` (+0.140 ns, the DAC port's budget)
and the tile's ``u_slip_ramp.running`` to ``rover_offset[10]`` (+0.289 ns). With twelve pairs the tile's worst is ``base_gain_2[2]`` to a product register (+0.664 ns, R30's slack check +0.557 ns) and the top's flat timing +0.229 ns (R28 +0.056 ns), the guard band of R30 at work. The
flat timing at 175 MHz (+0.046 ns) is its thinnest figure; the flow's own scaled report
of R31 gave the same tile +0.046 ns.

The BIST inputs of every SRAM are timed by sign-off's slack check against
``A_BIST_CLK``, which arrives with ``A_CLK`` (the clock report), and pass at every corner.
The memory test's power comes from ``make mem-test-power`` in each checkout after
``make signoff``: each level's sign-off configuration with the bench's ``mem_test`` run and
the test's window of 39.4 us (5,904 sample cycles) as the workload, the top counting each
tile at the tile's power in that window. With the pairs disabled the tiles take little,
and the six SRAMs, accessed every cycle, take most of the block's power.

Mutant survivors (all argued in the Petrel-CPG verification document except the new
``first_fail`` one, which only a failing memory reaches): 150 MHz tile 2, top 2; 175 MHz
tile 3, top 2; twelve pairs tile 1 (``early_valid`` without its reset), top 4 (``first_fail``; ``read_address`` and ``config_pending`` without their resets; and ``!clear`` stuck at 1 in a slip-ramp gate enable of ``u_tile_0.g_pair[2]``, which a slip word must meet on the very edge of a configuring strobe to show, and which has no better test yet). Coverage at the top 99.0% of lines and 98.7% of branches, in the
tile 100% and 99.6% at both eight-pair grades.

The rehearsal ran from this release's final layouts. Its change files took pins by ``@INSTANCE/PIN`` (6e86ad8 for the tile's counter strobe register). Tile: 17 pins, 6 spare cells, 15 nets rerouted, 1,006 um of wire added, 2 other nets' wires changed by the router (no clock net), worst touched net at 73.6% of its antenna limit. Top: 16 nets rerouted, 1,015 um added, 1 other net changed (a ``scan_en`` tree net), worst touched net at 40.9%. Sign-off's frozen check passes at both levels: ``SIGNOFF PASS cpg_tile_p3_eco`` (setup +0.664, hold +0.075 ns) and ``SIGNOFF PASS cpg_top_p3_eco`` (+0.348, +0.113 ns); the strict antenna deck reads 179.8 at both.

The four-state reset run and the first-transfer bench on the rehearsal's patched RTL fail
only on ``dac_valid``, which the rehearsed change holds low after a reset until the first
applied epoch: 3,958 of 3,959 reset checks pass, and the ``s_axis``, ``m_axis`` and
``epoch_pulse`` figures equal the release's (run on the patched copy of the mended RTL
before the decoder's one-hot mask).

Not run: a gate-level run with delays, metal fill and density, DRC and LVS of the top
with the tiles and SRAMs flattened, and any better test for the mutant survivors.
