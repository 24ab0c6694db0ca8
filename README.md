# Petrel-CPG

Petrel-CPG is the base and rover carrier-phase generator of an RTK GNSS test generator
ASIC, on IHP SG13G2. Each channel pair runs one carrier NCO that a base and a rover
output share, with Gold-code and data wipe-on, gain, exact slip ramps on the rover, and
truth records to the host at every epoch. Four hardened tiles sit in a row along the
north edge of the top, which holds the host links, the control units, the combiner and
six SRAMs. One RTL and one testbench give three builds, each signed off at both levels:

- the twelve-pair block, three pairs a tile, at 150 MHz (`make GRADE=p3`), the size
  nearest the plan's 113,000 cells;
- the eight-pair block, two pairs a tile, at 150 MHz (`make`);
- the eight-pair block at 175 MHz (`make GRADE=g175`).

Release 1.6 adds a memory self-test of the six SRAMs at the top of every build, started
and read over the host link (`MEM_TEST`), and mends two faults of the RTL: a truth record
cut by the next strobe now keeps its epoch number and status, and no strobe applies the
words of two `PAIR_CONFIG` packets to one pair. The final stage times the routed layout at
the scaled corners of sign-off. The dies, pin maps and spare cells are release 1.5's.
Release 1.7 changes only the packet decoder, which takes every packet without waiting for
a strobe: a configuration that still waits in a pair when word A of the next
`PAIR_CONFIG` to that pair arrives is never applied.

![cpg_top_p3 routed at 150 MHz: four three-pair tiles along the north edge, SRAMs along the south](doc/images/cpg_top_p3_routed.png)

| `cpg_tile_p3`, 12 pairs | `cpg_top`, 8 pairs, 150 MHz | `cpg_tile`, 150 MHz | `cpg_top_g175`, 175 MHz | `cpg_tile_g175`, 175 MHz |
|---|---|---|---|---|
| ![cpg_tile routed with three pairs](doc/images/cpg_tile_p3_routed.png) | ![cpg_top routed at 150 MHz](doc/images/cpg_top_routed.png) | ![cpg_tile routed at 150 MHz](doc/images/cpg_tile_routed.png) | ![cpg_top routed at 175 MHz](doc/images/cpg_top_g175_routed.png) | ![cpg_tile routed at 175 MHz](doc/images/cpg_tile_g175_routed.png) |

| spare clusters of the twelve-pair top | of its tile |
|---|---|
| ![spare clusters and quarter gates of cpg_top_p3](doc/images/spare_map_top_p3.png) | ![spare clusters and quarter gates of cpg_tile_p3](doc/images/spare_map_tile_p3.png) |

The routed pictures are the final layouts of run R35 (commit b55d115), drawn by
`flow/picture.tcl` and reduced by `make doc-images`; the spare maps are drawn by
`flow/spare_map.py` from the same layouts, with each quarter in its own colour and its
gate as a square. In R35 (`make signoff` of each build from a clean checkout of b55d115) the installed `signoff` command gives SIGNOFF PASS for `cpg_tile`, `cpg_top`, `cpg_tile_g175`, `cpg_top_g175`, `cpg_tile_p3`, `cpg_top_p3` and the rehearsal's `cpg_tile_p3_eco` and `cpg_top_p3_eco`, every script of the project passes at every build, `signoff/pending` is empty and `make signoff` exits 0 at every build, so release 1.7 is signed off. The releases are described in `doc/releases.rst`.

## Targets and results

Every figure comes from run R35 on commit b55d115 unless it names another run. The runs
are in `runs/runs.rst`, and the sign-off command's output of R35 is in `runs/signoff/`.
Slacks are sign-off's, setup at the slow corner and hold at the worst corner (the fast
one). Figures marked R28 are release 1.5's.

| target | limit | twelve pairs, 150 MHz | eight pairs, 150 MHz | eight pairs, 175 MHz |
|---|---|---|---|---|
| outline | under 7 mm2, about 2:1 | top 3696.00 x 1874.88 um, 6.93 mm2, 1.97:1; tile 872.64 x 971.46 um, as in release 1.5 | top 3210.72 x 1632.96 um, 5.24 mm2, 1.97:1; tile 725.76 x 808.92 um, as in release 1.5 | the same dies, pins and grid as 150 MHz |
| utilization with the spare cells, starting figure (`make check`) | tile 60%, top 62%, within a point | 59.9% and 62.7% | 59.4% and 62.5% | 59.5% and 62.6% |
| utilization after placement and repair (`make utilization`) | within 2 points | 61.7% and 63.3% | 61.6% and 63.4% | 61.5% and 63.4% |
| channels between tiles | at most 40 um | 19.7 um | 19.7 um | 19.7 um |
| spare clusters, tile and top (`make spare-report`) | a grid of at most 200 um over each level's own logic | 25 (5 x 5, one flop each) and 76 (19 x 4) | 16 (4 x 4) and 64 (16 x 4) | the same |
| spare cell area, tile and top | counted in both utilization figures | 5,810 and 21,991 um2 | 4,986 and 18,572 um2 | the same |
| power of `cpg_top` with its four tiles, workload, typical corner, every spare gate closed, memory test idle | 8 pairs: the project's goals of 119.45 and 139.14 mW | 158.00 mW (R28 158.54 mW), 13.17 mW a pair | 118.11 mW (R28 118.69 mW) | 136.98 mW (R28 137.02 mW) |
| the same with one quarter's spare gate open (estimate, `make spare-report`) | within the goals | 158.37 to 158.46 mW | 118.46 to 118.51 mW | 137.35 to 137.46 mW |
| power of one tile | none | 32.77 mW | 22.95 mW | 26.50 mW |
| power during the memory self-test, block with its tiles (estimate, `make mem-test-power`) | none | 82.54 mW (each tile 4.77 mW) | 79.60 mW (each tile 4.08 mW) | 93.41 mW (each tile 4.78 mW) |
| mean `clk_sample` latency of the top's registers, slow corner | at most 2.8 ns | 2.623 ns (R28 2.333 ns) | 2.461 ns (R28 2.316 ns) | 2.580 ns (R28 2.256 ns) |
| mean clock insertion of the tile, slow corner | at most 1.56 ns | 1.433 ns | 1.186 ns | 1.286 ns |
| setup, `clk_sample` and 100 MHz `clk_fabric`, slow corner, 5% OCV | slack >= 0 | tile +0.664 ns, top +0.748 ns | tile +0.978 ns, top +0.854 ns | tile +0.289 ns, top +0.070 ns |
| hold, slow and fast corners | slack >= 0 | tile +0.075 ns, top +0.114 ns | tile +0.078 ns, top +0.115 ns | tile +0.072 ns, top +0.119 ns |
| flat timing of the top with its four tiles (`make flat-timing`) | slack >= 0 | setup +0.338 ns, hold +0.065 ns (R28 +0.056, +0.070 ns) | setup +0.588 ns, hold +0.074 ns | setup +0.030 ns, hold +0.055 ns |
| clock-gate enables behind the tree (`make gate-check`) | slack >= 0 | setup +1.123 ns, hold +0.354 ns | setup +0.878 ns, hold +0.350 ns | setup +0.318 ns, hold +0.314 ns |
| DAC ports, in and out | 4.333 ns outside | pass | pass | pass, held at 4.333 ns (not 65% of 5.714 ns) |
| port budgets and skew at port registers | sign-off timing checks | pass | pass | pass |
| clock skew over the registers, slow corner | sign-off clock checks | 100 ps (tile), 117 ps (top) | 70 ps (tile), 179 ps (top) | 110 ps, 324 ps |
| `A_CLK` and `A_BIST_CLK` of each SRAM (`make clock-report`) | within 5 ps | pass | pass | pass |
| static IR drop, worst rail | 1.5% a level (3% in all) | tile 0.17%, top 0.35% | tile 0.17%, top 0.28% | tile 0.20%, top 0.32% |
| DRC, LVS, antennas, routing | clean | clean at both levels | clean at both levels | clean at both levels |
| strict antenna deck on each level's GDS (`make tile-antennas top-antennas`) | 5% under the limit of 200 | tile 179.8, top 179.8 | tile 179.3, top 180.0 | tile 173.0, top 178.8 |
| scan chains (`make scan-check`), spare flops on them | at most 600 flops, 610 with twelve pairs | 48 chains, longest 610 (tile), 577 (top); all shift | 48 chains, longest 569; all shift | the same |
| epoch latency | at most 5 cycles | 4 | 4 | 4 |
| phase register to `dac_data` | at most 12 cycles | 11 | 11 | 11 |
| epoch update | at most 4 cycles a pair | 4 (48 cycles for twelve pairs) | 4 | 4 |
| output words | 1 a cycle | 1 | 1 | 1 |
| memory self-test (`mem_test_cycles`) | none | 5,904 cycles, 39.4 us | 5,904 cycles, 39.4 us | 5,904 cycles, 33.7 us |
| first `m_axis` word after a reset (`make reset-first-transfer`) | stated per grade | `clk_fabric` edge 17 | edge 17 | edge 16 |
| coverage | 90% of lines and of branches | top 99.1% and 98.8%, tile 100% and 99.6% | top 99.1% and 98.8%, tile 100% and 99.6% | the same |
| mutants | sign-off's mutant check | pass; three survivors, each in `doc/verification.rst` | pass; four survivors, each in `doc/verification.rst` | pass; five survivors, each in `doc/verification.rst` |
| bit-sliced register columns | each bit within one row of its site, in order | 13 of 13 checks on the placed and on the final tile | 10 of 10 | 10 of 10 |
| netlists equal to the RTL (`make equiv-final`) | proved | routed netlists of both levels | the same | the same |
| build size (`make size-check`) | tile, bench and model agree with the build | 3 pairs a tile, 12 pairs, truth records of 51 words | 2, 8, 35 words | the same |
| stand-alone constraints against the level's own timing (`make sdc-check`), every corner | within 5 ps | pass | pass | pass |

### Rehearsed metal-only change

The rehearsal (`make GRADE=p3 eco`, part of `make GRADE=p3 signoff`) changes the
twelve-pair block after tape-out at each level, with placed spare cells and metal alone:
the tile's epoch-relative sample counter restarts only on applied epochs once one has
been applied, and the top holds `dac_valid` low after a reset until the first applied
epoch (`eco/README.rst`). It starts from release 1.7's final layouts; figures from R35.

| target | limit | `cpg_tile_p3_eco` | `cpg_top_p3_eco` |
|---|---|---|---|
| sign-off at the rehearsal's names, locked limits | SIGNOFF PASS | pass, 29 checks | pass, 31 checks |
| metal-only, sign-off's `frozen` from the release's final layout | base layers, placement, clock tree, pins, pin order, outline, ports kept | pass | pass |
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| spare cells used | at least one flop and four gates | one flop, four gates and quarter 1's enable register | one flop, five gates and quarter 3's enable register |
| nets rerouted, other nets whose wires changed | | 15, 2 (no clock net) | 16, 0 |
| wire added | | 1,006 um | 1,191 um |
| equivalence with the patched RTL's synthesis | proved | proved | proved |
| setup / hold, sign-off | slack >= 0 | +0.664 / +0.075 ns | +0.748 / +0.114 ns |
| worst slack through the changed pins, setup / hold | slack >= 0 | +1.928 / +0.203 ns | +3.245 / +0.184 ns |
| flat timing of the top with the changed tiles | slack >= 0 | | setup +0.338 ns, hold +0.065 ns |
| strict antenna deck on the ECO's GDS, worst touched net | 5% under 200, no new diode | 179.8; 73.6% of its limit | 179.8; 39.8% of its limit |
| ECO stage run time | | 17 s | 21 s |

### Cells

The requirements plan about 113,000 placed cells with four channel pairs a tile. Four
pairs a tile do not fit the 7 mm2 outline at the specification's utilization (runs R1
and R2). Three pairs a tile, the twelve-pair block, fit since the clock gates of release
1.2 and the smaller outlines of release 1.3, with 1.0% of the outline to spare (R22).
The eight-pair block, with `PAIRS_PER_TILE` at its default of 2, stays the block of both
speed grades. Synthesized and placed figures from R35; the placed count holds tree,
repair and hold buffers, antenna diodes and the spare cells, without fill.

| count | `cpg_tile` | `cpg_top` | whole block |
|---|---|---|---|
| synthesized, twelve pairs | 23,784 | 12,933 | 108,069 |
| synthesized, eight pairs at 150 MHz | 15,975 | 12,784 | 76,684 |
| sign-off's size count, the synthesized cells without buffers and ties, twelve pairs | 22,969 | 12,394 | 104,270 |
| the same, eight pairs at 150 MHz | 15,426 | 12,264 | 73,968 |
| placed at sign-off, twelve pairs | 28,349 | 20,643 | 134,039 |
| placed at sign-off, eight pairs at 150 MHz | 19,289 | 19,819 | 96,975 |
| planned, four pairs a tile | about 22,000 | about 25,000 | about 113,000 |

## Known limitations

These points are known and stay as they are. The integration notes list them with the
figures that a chip team needs.

- The twelve-pair block fills the outline: its top is 1.0% under 7 mm2, so about
  5,000 um2 more cells in each tile would need a larger outline than the limit (R22).
- The twelve-pair tile holds its 25 spare clusters on the released outline only with area
  recovery at placement, which keeps a guard band of 0.5 ns of setup slack (R30). Its
  chains hold exactly their bound of 610 flops, so it has room for no more spare flops,
  and a fix that needs a flop in the tile must use a spare one.
- The eight-pair tile's bands have 0.3 to 0.5 points of room: 59.4% and 59.5% to start,
  61.6% and 61.5% placed (R35). Its die is 2,919 um2 and the top's 7,023 um2 under
  release 1.3's caps.
- The 150 MHz block takes 118.11 mW against its goal of 119.45 mW, and up to 118.51 mW
  with one quarter's spare gate open, an estimate from the analysis tool's activity. Opening
  two of the tile's quarters would reach the goal.
- The tops hold 64 and 76 clusters, more than the plan's 45 and 55, because the band
  between the SRAM tiers and the tile row is over 600 um tall and takes four rows at a
  pitch of at most 200 um.
- A metal-only change reaches a spare cell within about 200 um, but a net it must join can
  lie farther: the rehearsal's tile wire is 672 um and its top wire to `dac_valid` about
  740 um. The ECO stage keeps the other wires only as far as the router does (none of
  them moved in R28) and does not route the changed nets apart from them. A failing
  path is not mended by the stage itself: it stops, and the change file must add the
  spare buffers or inverters.
- The rehearsal's patched RTL leaves one mutant alive that the release does not: in the
  tile, the clause that restarts the counter on every strobe until the first applied epoch
  (`~spare_2_1_flop0` stuck at 0), because no bench test has an epoch that is not applied
  before the first applied one. The four-state reset run and the first-transfer bench on the
  patched RTL fail only on `dac_valid`, which the rehearsed change holds low after a reset
  until the first applied epoch (in R33, 3,958 of 3,959 checks pass; the `s_axis`, `m_axis` and
  `epoch_pulse` figures equal the release's). No patched version of those two checks
  exists.
- The twelve-pair top's tree places its trunk buffers 1,200 um apart, where the
  eight-pair tops keep 600 um, because 600 um gave a mean latency of 2.815 ns against
  the 2.8 ns target on the wider die (R23). Its latency moved between layouts of the same
  settings (2.06 ns in a trial, 2.469 ns in R25, 2.333 ns in R28, 2.559 ns in R33,
  2.623 ns in R35).
- The specification plans every SRAM clock pin 1.1 ns ahead of the top registers' mean,
  and R35 measures as little as 1.08 ns (150 MHz), 1.04 ns (175 MHz) and 1.01 ns
  (twelve pairs) at the slow corner. Sign-off times the macros' functional and BIST
  inputs on the measured arrivals, and they pass.
- The clock-gate check before the tree allows 0.5 ns for a gate's branch, while the
  gates of R17 lead their registers by up to 0.95 ns in the tile and 0.73 ns at the top.
  The check behind the tree and sign-off's slack check time every gate.
- The margins at 175 MHz are thin: the top's worst setup is +0.070 ns, on the path from
  `dac_enable` into the combiner, and flat timing gives +0.030 ns on the same path and
  +0.055 ns of hold. Your DAC clock must arrive with
  the block's mean latency of `clk_sample` (`doc/integration.rst`).
- The static IR drop is fed by ideal supplies at the block's TopMetal2 pins and at each
  tile's Metal5 pins, so the share of the busiest tile pin was not measured. The chip's
  own drop to those pins adds to it within the 3% a rail.
- Metal density was not checked, and the block holds no metal fill. The chip's fill and
  density check cover the block's area.
- The top's DRC and LVS take the tiles and the SRAMs as black boxes. Each tile passes both
  in its own run, and the SRAMs are the kit's.
- The clock pins `clk_sample` and `clk_fabric` carry no antenna diode; every other input
  pin of both levels has one.
- The memory self-test's power and IR drop are estimates of a run without cell delays
  (`make mem-test-power`), and the bench cannot reach the admission rule's bus-word and
  fetcher clauses alone from the ports, nor the order-free window near a load edge
  (`doc/verification.rst`).
- Equivalence is proved with scan off. The scan paths are simulated by shifting through
  every chain.
- Sign-off's comparison of the tile's routed netlist with the RTL is not a full proof: in
  R28, 58 of 10,229 compare points with eight pairs and 86 of 14,707 with twelve pairs,
  the product registers (`scaled_delayed` in each pair's four products), rest on 20,000
  random cycles. The equivalence tool proves the routed netlists of both levels equal to
  the RTL in full (`make equiv-final`).
- Power comes from a run without cell delays, so glitch power is left out.
- The locked testbench runs every epoch at 1,024 samples. Slips at offsets of 2,048
  samples or more are tested by the long-epoch bench of commit 2ea9af4, which sign-off
  counts in its coverage and mutant checks but not at a release.
- Four mutants survive at 150 MHz, five at 175 MHz and three in the twelve-pair block,
  each argued in `doc/verification.rst`.

## Hand-off

`make handoff` writes the views of each level to `build/handoff/cpg_tile` and
`build/handoff/cpg_top`, `make GRADE=g175 handoff` those of the 175 MHz grade to
`build/g175/handoff/`, and `make GRADE=p3 handoff` those of the twelve-pair block to
`build/p3/handoff/`, each folder with its own manifest. The rehearsal's views in `build/p3/eco/` are not handed off. The twelve-pair views keep the
module names `cpg_tile` and `cpg_top` but have other outlines and wider per-pair ports,
so they never mix with the eight-pair views. Each folder holds the GDS, the LEF, Liberty and SPEF at the slow, typical and fast
corners, the final netlist with scan, and the stand-alone SDC of `func` and `shift` at
each of the three corners. The
tile's folder also holds the register placement script, its plan and its check. A
manifest lists every file with its SHA-256, the commit and the sign-off run. The folder is
built, not committed. `make handoff-check` loads each level's views in a clean timing
session, one a mode and corner, and fails on a missing file, a load error or an
unannotated net. The integration notes (`doc/integration.rst`) cover outline, pins,
supply grid, clocks, resets, scan, IR drop, fill and antennas.

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout
with its Python module, Verilator, ImageMagick, Python 3 with pytest, and the IHP SG13G2
kit under `$PDK_ROOT`. `tools/README.rst` gives the tools' versions and which tool runs
each step.

| command | what it does |
|---|---|
| `make test` | the checks that CI runs, at every build side by side, ending with a count of passed and failed |
| `GRADE=g175` | on any target below: the 175 MHz grade, in `build/g175/`, signed off as `cpg_tile_g175` and `cpg_top_g175` |
| `GRADE=p3` | on any target below: the twelve-pair block (`PAIRS_PER_TILE=3`), in `build/p3/`, signed off as `cpg_tile_p3` and `cpg_top_p3` |
| `make size-check size-check-fails` | the build's synthesized tile, bench and model against its defines, and the twelve-pair expectations on the eight-pair tile, which must fail |
| `make equiv-release RELEASE_COMMIT=848ac5f` | the synthesized netlists against the RTL of an earlier commit |
| `make synth` | synthesis of both levels |
| `make place` | floorplan to detailed placement of both levels |
| `make check` | floorplan, scan-chain and register-column checks of the placed design |
| `make report` | timing, congestion and layout pictures |
| `make route gds views` | clock trees, routing, post-route ECO, fill, GDS and the views of both levels |
| `make signoff` | rebuilds every level of the build to GDS and runs `signoff` at both levels and every script of the project |
| `make mem-test` | the memory self-test run of the bench on the RTL, which must print a result line for each memory and pass |
| `make mem-test-power` | after `make signoff`: power and static IR drop of each level during the memory self-test, with the test's own window as the workload (estimate) |
| `make handoff SIGNOFF_RUN=R35` | the hand-off views of both levels in `build/handoff/`, with a manifest |
| `make handoff-check` | loads each level's hand-off views and reports the worst setup and hold slack of each mode |
| `make sdc sdc-check` | writes the stand-alone SDC of each mode and corner and compares its timing with the flow's |
| `make register-kit` | the tile's register placement script, plan and check, runnable on your own database |
| `make tile-antennas top-antennas` | the strict antenna deck on each level's GDS, the worst gate held 5% under the limit |
| `make reset-x reset-first-transfer` | four-state reset, and the first transfer at each port after each reset at both grades' periods |
| `make reset-first-transfer-fails` | the first-transfer bench given the other grade's figure, which must fail |
| `make path-classes worst-paths` | slack by path class at placement and behind the tree, and the worst paths of a sign-off run, for the run records |
| `make power-classes repair-classes` | a sign-off run's power by cell class, and the cells that layout added over synthesis by class |
| `make gate-check` | every clock gate's enable, before the tree with a branch margin and behind it |
| `make scan-check utilization flat-timing` | scan shift through every chain, utilization, flat timing |
| `make equiv-place equiv-final` | the placed and routed netlists against the RTL |
| `make clock-report pin-report` | clock latency at each corner, and the pin and grid map of each level |
| `make spare-report` | each level's spare cells, their area and coordinates, and the power of every spare gate closed and of each quarter opened |
| `make spare-check-fails` | the floorplan check on a copy of the placed tile with one spare cluster removed, which must fail |
| `make GRADE=p3 eco-sources eco-bench eco-bench-fails eco-model` | the rehearsal's patched sources, its bench on the patched RTL, the locked bench failing on it, and the patched model's tests |
| `make GRADE=p3 eco eco-gds eco-views eco-synth eco-flat-timing eco-signoff` | the metal-only ECO of both levels from `eco/*.change`, its GDS and views, the patched synthesis, flat timing and sign-off at the rehearsal's names |

Build products go to `build/`. The design's documents are in `doc/`: the specification,
the interface, the integration notes, the verification plan, the design review and the
releases. The RTL is in `rtl/`, the testbench in `tb/`, the reference model in `model/`,
constraints by mode in `constraints/` and the flow in `flow/`.
