R35: sign-off of release 1.7
============================

``make signoff SIGNOFF_FLAGS=--record`` ran from clean checkouts of b55d115 at each build,
with the locked limits beside them, side by side at 5 (175 MHz), 4 (150 MHz) and 4
(twelve pairs) threads, while a dry run of CI used two more cores. b55d115 holds the
decoder without its hold on ``PAIR_CONFIG`` (0408610), the floorplan check that follows
hold delay cells (46e4137), the reference model and the bench of the withdrawal rule; the
commits after it change documents, run records, pictures, ``runs/signoff.csv`` and
``runs/signoff/``.

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_g175: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS cpg_tile_p3: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_p3: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS cpg_tile_p3_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_p3_eco: 31 passed; not applicable: rebuilt, faults, record

``make signoff`` exited 0 at every build (175, 126 and 243 minutes for 150 MHz,
175 MHz and twelve pairs), against 115, 128 and 103 minutes in R33.

Every script of the project that ``make signoff`` runs passed at every build: the
four-state reset run, the first transfers after each reset, scan shift through every
chain, utilization, flat timing, register columns, floorplan and tree checks, gate
timing, equivalence of the routed netlists with the RTL, the hand-off constraints and
their check, the routed-layout check and the strict antenna deck. The record check is not
applicable because the run wrote the figures (``--record``), since the decoder's change
moves the top's figures. ``signoff/pending`` is empty.

The tiles' synthesized and final netlists and GDS are byte-equal to R33's, and their
sign-off figures are R33's. The top loses the decoder's flop a pair (8 and 12 flops).

.. list-table::
   :header-rows: 1

   * - figure
     - twelve pairs
     - eight pairs, 150 MHz
     - eight pairs, 175 MHz
   * - setup, tile / top (slow)
     - +0.664 / +0.748 ns (R33 +0.397)
     - +0.978 / +0.854 ns (R33 +0.506)
     - +0.289 / +0.070 ns (R33 +0.140)
   * - hold, tile / top (fast)
     - +0.075 / +0.114 ns
     - +0.078 / +0.115 ns
     - +0.072 / +0.119 ns
   * - flat setup / hold
     - +0.338 / +0.065 ns (R33 +0.229 / +0.065)
     - +0.588 / +0.074 ns (R33 +0.462 / +0.074)
     - +0.030 / +0.055 ns (R33 +0.046 / +0.055)
   * - power, workload, memory test idle (goals 119.45 and 139.14 mW)
     - 158.00 mW (R33 158.48)
     - 118.11 mW (R33 118.52)
     - 136.98 mW (R33 137.05)
   * - power during the memory test, block (tile), estimate
     - 82.54 mW (4.77 mW)
     - 79.60 mW (4.08 mW)
     - 93.41 mW (4.78 mW)
   * - static IR drop, tile / top, workload
     - 0.17% / 0.35%
     - 0.17% / 0.28%
     - 0.20% / 0.32%
   * - static IR drop during the memory test, tile / top
     - 0.085% / 0.118%
     - 0.099% / 0.103%
     - 0.105% / 0.129%
   * - mean latency of the top / insertion of the tile (slow)
     - 2.623 / 1.433 ns
     - 2.461 / 1.186 ns
     - 2.580 / 1.286 ns
   * - clock skew, tile / top
     - 100 / 117 ps
     - 70 / 179 ps
     - 110 / 324 ps
   * - ``A_CLK`` against ``A_BIST_CLK`` of each SRAM, every corner
     - 0.2 ps apart at most
     - 0.2 ps apart at most
     - 0.2 ps apart at most
   * - strict antenna worst, tile / top
     - 179.8 / 179.8
     - 179.3 / 180.0
     - 173.0 / 178.8
   * - utilization, tile start / placed, top start / placed
     - 59.9 / 61.7%, 62.7 / 63.3%
     - 59.4 / 61.6%, 62.5 / 63.4%
     - 59.5 / 61.5%, 62.6 / 63.4%
   * - longest chain, tile / top
     - 610 / 577
     - 425 / 569
     - 425 / 569

Worst paths (``make worst-paths``), setup at the slow corner: at 150 MHz the top's
``u_combiner.capture_base_i[39]`` to ``sum_base_i[20]`` (+0.854 ns; R33's worst, the
synchronized sample reset to ``u_tile_0``, is no longer the worst) and the tile's rover
code rate to ``u_rover_code.bit_index[5]`` (+0.978 ns); flat timing's worst is the same
combiner path (+0.588 ns). At 175 MHz the top's ``dac_enable`` input to
``u_combiner.enable_sample`` (+0.070 ns, the DAC port's budget, R33 +0.140 ns) and the
tile's ``u_slip_ramp.running`` to ``rover_offset[10]`` (+0.289 ns); flat timing's worst is
the same ``dac_enable`` path (+0.030 ns), then the tile's gain to product path (+0.046
ns). With twelve pairs the tile's worst is ``base_gain_2[2]`` to a product register (+0.664 ns), the top's a tile's ``scan_out[0]`` to the top's ``scan_out[16]`` (+0.748 ns, R33 +0.397 ns), and flat timing's the same tile path (+0.338 ns, R33 +0.229 ns). The 175 MHz ``dac_enable`` path is the thinnest figure of the release; its
budget is the port's input delay of 4.333 ns.

The BIST inputs of every SRAM are timed by sign-off's slack check against
``A_BIST_CLK``, which arrives with ``A_CLK`` (the clock report), and pass at every corner.
The memory test's power comes from ``make mem-test-power`` in each checkout after
``make signoff``, as in R33.

Mutant survivors, the same as R33's at every build and each argued in the Petrel-CPG
verification document: 150 MHz tile 2 (the arbiter's grant of pair 0, ``early_valid``
without its reset), top 2 (``first_fail`` of memory 3 stuck at 0, ``config_pending``
without its reset); 175 MHz the same and, in the tile, a disabled pair allowed to ask for
words; twelve pairs tile 1 (``early_valid`` without its reset), top 2 (``first_fail``, ``config_pending`` without its reset); R33's twelve-pair top also left ``read_address`` without its reset and ``!clear`` stuck at 1 in a slip-ramp gate enable, which R35's draw kills. Coverage at the top 99.1% of lines and 98.8% of
branches (R33 99.0% and 98.7%), in the tile 100% and 99.6%, at both eight-pair grades.

The rehearsal ran from this release's final layouts with its change files as they are.
Tile: 17 pins, 15 nets rerouted, 1,006 um of wire added, 2 other nets' wires changed by
the router (no clock net), worst touched net at 73.6% of its antenna limit, as in R33.
Top: 16 nets rerouted, 1,191 um added, no other net changed, worst touched net at 39.8%
(``u_epoch_pipe.tile_load[3]``). Sign-off's frozen check passes at both levels:
``SIGNOFF PASS cpg_tile_p3_eco`` (setup +0.664, hold +0.075 ns) and ``SIGNOFF PASS
cpg_top_p3_eco`` (+0.748, +0.114 ns); the strict antenna deck reads 179.8 at both. Its
patched RTL leaves, besides the release's survivors, ``~spare_2_1_flop0`` stuck at 0 in
the tile and ``read_address`` without its reset at the top; ``!clear`` no longer survives.

Hand-off (``make handoff handoff-check SIGNOFF_RUN=R35``) from the checkouts of b55d115
at every build: the manifests name b55d115 with no uncommitted path and link each
level to R35's PASS report, and the views' check passes (for example 150 MHz top ``func``
fast hold +0.100 ns).

``make repair-classes`` after ``make signoff`` exits with an error at every build: its
baseline on the scan stage's database leaves out the spare cells, which the floorplan
counts in ``planned_cell_area`` (332,707 against 337,692 um2 in the 175 MHz tile, the
difference being the 4,986 um2 of spare cells), so the run has no figures of the cells
that layout added. Not run: a gate-level run with delays, metal fill and density, DRC and
LVS of the top with the tiles and SRAMs flattened, and better tests for the mutant
survivors.
