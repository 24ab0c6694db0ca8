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

Release 1.4 adds the twelve-pair block, whose pair count is set by one define, and keeps
both eight-pair grades on the dies, pin maps and grid of release 1.3. Every level of every
build now keeps its worst antenna ratio at least 5% under the limit.

![cpg_top_p3 routed at 150 MHz: four three-pair tiles along the north edge, SRAMs along the south](doc/images/cpg_top_p3_routed.png)

| `cpg_tile_p3`, 12 pairs | `cpg_top`, 8 pairs, 150 MHz | `cpg_tile`, 150 MHz | `cpg_top_g175`, 175 MHz | `cpg_tile_g175`, 175 MHz |
|---|---|---|---|---|
| ![cpg_tile routed with three pairs](doc/images/cpg_tile_p3_routed.png) | ![cpg_top routed at 150 MHz](doc/images/cpg_top_routed.png) | ![cpg_tile routed at 150 MHz](doc/images/cpg_tile_routed.png) | ![cpg_top routed at 175 MHz](doc/images/cpg_top_g175_routed.png) | ![cpg_tile routed at 175 MHz](doc/images/cpg_tile_g175_routed.png) |

The pictures are the final routed layouts of run R25 (commit 9ee527a), drawn by
`flow/picture.tcl` and reduced by `make doc-images`. In R25 (`make signoff` of each build
from a clean checkout) the installed `signoff` command gives SIGNOFF PASS for `cpg_tile`,
`cpg_top`, `cpg_tile_g175`, `cpg_top_g175`, `cpg_tile_p3` and `cpg_top_p3`, every script
of the project passes at every build, `signoff/pending` is empty and `make signoff` exits
0 at every build, so release 1.4 is signed off. The releases are described in
`doc/releases.rst`.

## Targets and results

Every figure comes from run R25 on commit 9ee527a. The runs are in `runs/runs.rst`, and
the sign-off command's output of R25 is in `runs/signoff/`. Slacks are sign-off's, setup
at the slow corner and hold at the worst corner (the fast one). Figures in parentheses
are release 1.3's (run R21).

| target | limit | twelve pairs, 150 MHz | eight pairs, 150 MHz | eight pairs, 175 MHz |
|---|---|---|---|---|
| outline | under 7 mm2, about 2:1 | top 3696.00 x 1874.88 um, 6.93 mm2, 1.97:1; tile 872.64 x 971.46 um | top 3184.80 x 1617.84 um, 5.15 mm2, 1.97:1; tile 719.04 x 805.14 um | the same dies, pins and grid as 150 MHz |
| utilization, starting figure (`make check`) | tile 60%, top 62%, within a point | 59.2% and 61.9% | 59.3% and 61.9% | 59.5% and 62.0% |
| utilization after placement and repair (`make utilization`) | within 2 points | 61.6% and 62.5% | 61.7% and 62.8% | 61.5% and 62.9% |
| channels between tiles | at most 40 um | 19.7 um | 19.7 um | 19.7 um |
| power of `cpg_top` with its four tiles, workload, typical corner | 8 pairs: no more than release 1.2 (119.45 and 139.14 mW) | 158.82 mW, 13.24 mW a pair | 118.60 mW (118.81 mW) | 136.87 mW (137.68 mW) |
| power of one tile | none | 32.96 mW | 23.08 mW | 26.69 mW |
| mean `clk_sample` latency of the top's registers, slow corner | at most 2.8 ns | 2.469 ns | 2.322 ns (2.300 ns) | 2.297 ns (2.260 ns) |
| mean clock insertion of the tile, slow corner | at most 1.56 ns | 1.421 ns | 1.229 ns (1.227 ns) | 1.177 ns (1.173 ns) |
| setup, `clk_sample` and 100 MHz `clk_fabric`, slow corner, 5% OCV | slack >= 0 | tile +0.766 ns, top +0.839 ns | tile +0.874 ns, top +0.854 ns | tile +0.426 ns, top +0.223 ns |
| hold, slow and fast corners | slack >= 0 | tile +0.109 ns, top +0.119 ns | tile +0.094 ns, top +0.118 ns | tile +0.092 ns, top +0.102 ns |
| flat timing of the top with its four tiles (`make flat-timing`) | slack >= 0 | setup +0.523 ns, hold +0.085 ns | setup +0.608 ns, hold +0.074 ns | setup +0.096 ns, hold +0.073 ns (+0.122, +0.055 ns) |
| clock-gate enables behind the tree (`make gate-check`) | slack >= 0 | setup +1.346 ns, hold +0.320 ns | setup +0.825 ns, hold +0.322 ns | setup +0.405 ns, hold +0.309 ns |
| DAC ports, in and out | 4.333 ns outside | pass; `dac_enable` +0.922 ns setup | pass | pass, held at 4.333 ns (not 65% of 5.714 ns); `dac_enable` +0.223 ns setup, +0.102 ns hold |
| port budgets and skew at port registers | sign-off timing checks | pass | pass | pass |
| clock skew over the registers, slow corner (`make clock-report`) | sign-off clock checks | 120 ps (tile), 149 ps (top) | 129 ps, 105 ps | 95 ps, 154 ps |
| static IR drop, `VDD` and `VSS` | 1.5% a level (3% in all) | tile 0.17%, 0.13%; top 0.35%, 0.33% | tile 0.17%, 0.13%; top 0.30%, 0.29% | tile 0.20%, 0.16%; top 0.34%, 0.34% |
| DRC, LVS, antennas, routing | clean | clean at both levels | clean at both levels | clean at both levels |
| strict antenna deck on each level's GDS (`make tile-antennas top-antennas`) | 5% under the limit of 200 | tile 178.9, top 179.8 | tile 179.7, top 179.7 (200.0) | tile 171.2, top 179.5 (199.8) |
| scan chains (`make scan-check`) | at most 600 flops, 610 with twelve pairs | 48 chains, longest 607; all shift | 48 chains, longest 509; all shift | the same |
| epoch latency | at most 5 cycles | 4 | 4 | 4 |
| phase register to `dac_data` | at most 12 cycles | 11 | 11 | 11 |
| epoch update | at most 4 cycles a pair | 4 (48 cycles for twelve pairs) | 4 | 4 |
| output words | 1 a cycle | 1 | 1 | 1 |
| first `m_axis` word after a reset (`make reset-first-transfer`) | stated per grade | `clk_fabric` edge 17 | edge 17 | edge 16 |
| coverage | 90% of lines and of branches | top 99.3% and 98.8%, tile 100% and 99.6% | the same | the same |
| mutants | sign-off's mutant check | pass; four survivors, the same mutations as with eight pairs | pass; five survivors, each listed in `doc/verification.rst` | the same |
| bit-sliced register columns | each bit within one row of its site, in order | 13 of 13 checks on the placed and on the final tile | 10 of 10 | 10 of 10 |
| netlists equal to the RTL (`make equiv-final`) | proved | routed netlists of both levels | the same | the same |
| build size (`make size-check`) | tile, bench and model agree with the build | 3 pairs a tile, 12 pairs, truth records of 51 words | 2, 8, 35 words | the same |
| stand-alone constraints against the level's own timing (`make sdc-check`), every corner | within 5 ps | pass | pass | pass |

### Cells

The requirements plan about 113,000 placed cells with four channel pairs a tile. Four
pairs a tile do not fit the 7 mm2 outline at the specification's utilization (runs R1
and R2). Three pairs a tile, the twelve-pair block, fit since the clock gates of release
1.2 and the smaller outlines of release 1.3, with 1.0% of the outline to spare (R22).
The eight-pair block, with `PAIRS_PER_TILE` at its default of 2, stays the block of both
speed grades. Synthesized and placed figures from R25; the placed count holds tree,
repair and hold buffers and antenna diodes, without fill.

| count | `cpg_tile` | `cpg_top` | whole block |
|---|---|---|---|
| synthesized, twelve pairs | 23,835 | 11,172 | 106,512 |
| synthesized, eight pairs at 150 MHz | 15,910 | 11,011 | 74,651 |
| sign-off's size count, the synthesized cells without buffers and ties, twelve pairs | 23,021 | 10,765 | 102,849 |
| the same, eight pairs at 150 MHz | 15,400 | 10,667 | 72,267 |
| placed at sign-off, twelve pairs | 28,126 | 17,193 | 129,697 |
| placed at sign-off, eight pairs at 150 MHz | 19,028 | 16,937 | 93,049 |
| planned, four pairs a tile | about 22,000 | about 25,000 | about 113,000 |

## Known limitations

These points are known and stay as they are. The integration notes list them with the
figures that a chip team needs.

- The twelve-pair block fills the outline: its top is 1.0% under 7 mm2, so about
  5,000 um2 more cells in each tile would need a larger outline than the limit (R22).
- The tiles' utilization sits inside its bands with little room: the 150 MHz eight-pair
  tile starts at 59.3%, 0.27 points over the lower edge of 59%, and places at 61.7%, 0.29
  points under the ceiling of 62%, and the twelve-pair tile has 0.24 and 0.37 points
  (R18, R22). A change that adds about 1,600 um2 of repair to the eight-pair tile, or
  takes 1,500 um2 from its synthesis, needs a new die.
- The twelve-pair top's tree places its trunk buffers 1,200 um apart, where the
  eight-pair tops keep 600 um, because 600 um gave a mean latency of 2.815 ns against
  the 2.8 ns target on the wider die (R23). Its latency moved by 0.4 ns between layouts
  of the same settings (2.06 ns in a trial, 2.463 ns in R25).
- The clock-gate check before the tree allows 0.5 ns for a gate's branch, while the
  gates of R17 lead their registers by up to 0.95 ns in the tile and 0.73 ns at the top.
  The check behind the tree and sign-off's slack check time every gate.
- The DAC margin at 175 MHz is thin: the top's worst setup is +0.223 ns on `dac_enable`,
  with +0.102 ns of hold, and flat timing gives +0.096 ns and +0.073 ns. Your DAC clock
  must arrive with the block's mean latency of `clk_sample` (`doc/integration.rst`).
- The static IR drop is fed by ideal supplies at the block's TopMetal2 pins and at each
  tile's Metal5 pins, so the share of the busiest tile pin was not measured. The chip's
  own drop to those pins adds to it within the 3% a rail.
- Metal density was not checked, and the block holds no metal fill. The chip's fill and
  density check cover the block's area.
- The top's DRC and LVS take the tiles and the SRAMs as black boxes. Each tile passes both
  in its own run, and the SRAMs are the kit's.
- The top's own input pins carry no antenna diode. Your chip's router must protect the
  gates behind them, as the top does for its tiles.
- The SRAMs' BIST ports are tied off, so the memories cannot be tested from the chip.
- Equivalence is proved with scan off. The scan paths are simulated by shifting through
  every chain.
- Power comes from a run without cell delays, so glitch power is left out.
- The locked testbench runs every epoch at 1,024 samples. Slips at offsets of 2,048
  samples or more are tested by the long-epoch bench of commit 2ea9af4, which sign-off
  counts in its coverage and mutant checks but not at a release.
- Five mutants survive in the eight-pair block and four in the twelve-pair block, the
  same mutations, each argued in `doc/verification.rst`.

## Hand-off

`make handoff` writes the views of each level to `build/handoff/cpg_tile` and
`build/handoff/cpg_top`, `make GRADE=g175 handoff` those of the 175 MHz grade to
`build/g175/handoff/`, and `make GRADE=p3 handoff` those of the twelve-pair block to
`build/p3/handoff/`, each folder with its own manifest. The twelve-pair views keep the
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
| `make handoff SIGNOFF_RUN=R25` | the hand-off views of both levels in `build/handoff/`, with a manifest |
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

Build products go to `build/`. The design's documents are in `doc/`: the specification,
the interface, the integration notes, the verification plan, the design review and the
releases. The RTL is in `rtl/`, the testbench in `tb/`, the reference model in `model/`,
constraints by mode in `constraints/` and the flow in `flow/`.
