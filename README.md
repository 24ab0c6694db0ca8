# Petrel-CPG

Petrel-CPG is the base and rover carrier-phase generator of an RTK GNSS test generator
ASIC, on IHP SG13G2. Each channel pair runs one carrier NCO that a base and a rover
output share, with Gold-code and data wipe-on, gain, exact slip ramps on the rover, and
truth records to the host at every epoch. Four hardened tiles of two pairs each sit in a
row along the north edge of the top, which holds the host links, the control units, the
combiner and six SRAMs. The block comes in two speed grades from the same RTL and
testbench: `clk_sample` at 150 MHz, and at 175 MHz (`make GRADE=g175`).

Release 1.3 gives the area that the clock gates of release 1.2 freed back to the outline:
one smaller die for the tile and one for the top, shared by both grades with one pin map,
so that the tile is back at the specification's utilization, with the same RTL and locked
testbench and no more power.

![cpg_top routed at 150 MHz: four tiles along the north edge, SRAMs along the south](doc/images/cpg_top_routed.png)

| `cpg_tile`, 150 MHz | `cpg_tile_g175`, 175 MHz | `cpg_top_g175`, 175 MHz |
|---|---|---|
| ![cpg_tile routed at 150 MHz](doc/images/cpg_tile_routed.png) | ![cpg_tile routed at 175 MHz](doc/images/cpg_tile_g175_routed.png) | ![cpg_top routed at 175 MHz](doc/images/cpg_top_g175_routed.png) |

The pictures are the final routed layouts of run R21 (commit 546fbea), drawn by
`flow/picture.tcl` and reduced by `make doc-images`. In R21 (`make signoff` of each grade
from a clean checkout) the installed `signoff` command gives SIGNOFF PASS for `cpg_tile`,
`cpg_top`, `cpg_tile_g175` and `cpg_top_g175`, every script of the project passes at both
grades, `signoff/pending` is empty and `make signoff` exits 0 at both grades, so release
1.3 is signed off. The releases are described in `doc/releases.rst`.

## Targets and results

Every figure of release 1.3 comes from run R21 on commit 546fbea, and the figures of
release 1.2 from run R17 on commit 8b660a7. The runs are in `runs/runs.rst`, and the
sign-off command's output of R21 is in `runs/signoff/`. Slacks are sign-off's, setup at
the slow corner and hold at the worst corner (the fast one).

| target | limit | 150 MHz grade | 175 MHz grade |
|---|---|---|---|
| outline | under 7 mm2, about 2:1; tile at most 590,000 um2 and top at most 5,250,000 um2, one outline for both grades | top 3184.80 x 1617.84 um, 5.15 mm2, 1.97:1; tile 719.04 x 805.14 um, 578,928 um2 (1.2: 5.52 mm2 and 628,766 um2) | the same dies, pins and grid |
| utilization, starting figure (`make check`) | tile 60%, top 62%, within a point | 59.3% and 61.9% (1.2: 54.5% and 61.5%) | 59.5% and 62.0% (1.2: 54.7% and 61.5%) |
| utilization after placement and repair (`make utilization`) | within 2 points | 61.7% and 62.8% (1.2: 56.8% and 62.2%) | 61.5% and 62.9% (1.2: 56.5% and 62.3%) |
| channels between tiles | at most 40 um | 19.7 um | 19.7 um |
| power of `cpg_top` with its four tiles, workload, typical corner | no more than release 1.2: 119.45 mW and 139.14 mW | 118.81 mW | 137.68 mW |
| power of one tile | none | 23.07 mW (1.2: 22.85 mW) | 26.69 mW (1.2: 26.65 mW) |
| mean `clk_sample` latency of the top's registers, slow corner | at most 2.8 ns | 2.300 ns (1.2: 2.336 ns) | 2.260 ns (1.2: 2.204 ns) |
| mean clock insertion of the tile, slow corner | at most 1.56 ns | 1.227 ns (1.2: 1.182 ns) | 1.173 ns (1.2: 1.176 ns) |
| setup, `clk_sample` and 100 MHz `clk_fabric`, slow corner, 5% OCV | slack >= 0 | tile +0.864 ns, top +0.731 ns | tile +0.393 ns, top +0.186 ns (1.2: +0.303, +0.132 ns) |
| hold, slow and fast corners | slack >= 0 | tile +0.100 ns, top +0.117 ns | tile +0.090 ns, top +0.105 ns |
| flat timing of the top with its four tiles (`make flat-timing`) | slack >= 0 | setup +0.585 ns, hold +0.085 ns | setup +0.122 ns, hold +0.055 ns (1.2: +0.059, +0.037 ns) |
| clock-gate enables behind the tree (`make gate-check`) | slack >= 0 | setup +0.825 ns, hold +0.318 ns | setup +0.560 ns, hold +0.286 ns |
| DAC ports, in and out | 4.333 ns outside | pass | pass, held at 4.333 ns (not 65% of 5.714 ns); `dac_enable` +0.235 ns setup |
| port budgets and skew at port registers | sign-off timing checks | pass; port skew 72 ps (tile), 80 ps (top) | pass; 55 ps, 90 ps |
| clock skew over the registers, slow corner (`make clock-report`) | sign-off clock checks | 113 ps (tile), 210 ps (top) | 94 ps, 165 ps |
| static IR drop, `VDD` and `VSS` | 1.5% a level (3% in all) | tile 0.17%, 0.13%; top 0.30%, 0.29% | tile 0.20%, 0.17%; top 0.34%, 0.34% |
| DRC, LVS, antennas, routing | clean | clean at both levels | clean at both levels |
| strict antenna deck on the top's GDS (`make top-antennas`) | 200 | worst 200.0 (1.2: 199.8) | worst 199.8 (1.2: 199.1) |
| scan chains (`make scan-check`) | at most about 600 flops | 48 chains, longest 509; all shift | the same |
| epoch latency | at most 5 cycles | 4 | 4 |
| phase register to `dac_data` | at most 12 cycles | 11 | 11 |
| epoch update | at most 4 cycles a pair | 4 | 4 |
| output words | 1 a cycle | 1 | 1 |
| first `m_axis` word after a reset (`make reset-first-transfer`) | stated per grade | `clk_fabric` edge 17 | edge 16 |
| coverage | 90% of lines and of branches | top 99.3% and 98.8%, tile 100% and 99.6% | the same |
| mutants | sign-off's mutant check | pass; five survivors, each listed in `doc/verification.rst` | the same |
| bit-sliced register columns | each bit within one row of its site, in order | 10 of 10 checks on the placed and on the final tile | the same |
| netlists equal to the RTL (`make equiv-final`) | proved | routed netlists of both levels | the same |
| stand-alone constraints against the level's own timing (`make sdc-check`), every corner | within 5 ps | pass | pass |

### Cells

The requirements plan about 113,000 placed cells with four channel pairs a tile. Four or
three pairs a tile would not fit the 7 mm2 outline at the specification's utilization, so
`PAIRS_PER_TILE` is 2, inside the accepted range of 2 to 5 (runs R1 and R2). The block
therefore has eight channel pairs, and fewer cells than planned. The clock gates of
release 1.2 took out the enable multiplexers of 1,594 registers in each tile and 1,733 at
the top. Figures from R21.

| count | `cpg_tile`, 150 / 175 MHz | `cpg_top`, 150 / 175 MHz | whole block, 150 / 175 MHz |
|---|---|---|---|
| synthesized | 15,910 / 16,053 | 11,011 / 11,202 | 74,651 / 75,414 |
| sign-off's size count, the synthesized cells without buffers and ties | 15,400 / 15,561 | 10,667 / 10,844 | 72,267 / 73,088 |
| placed at sign-off, with tree, repair and hold buffers and antenna diodes, without fill | 18,892 / 18,857 | 16,961 / 17,270 | 92,529 / 92,698 |
| clock gates | 24 | 49 | 145 |
| planned, four pairs a tile | about 22,000 | about 25,000 | about 113,000 |

## Known limitations

These points are known and stay as they are. The integration notes list them with the
figures that a chip team needs.

- The tile's utilization sits inside its bands with little room: the 150 MHz tile starts
  at 59.3%, 0.27 points over the lower edge of 59%, and places at 61.7%, 0.29 points under
  the ceiling of 62% (run R18). A change that adds about 1,600 um2 of repair to that tile,
  or takes 1,500 um2 from its synthesis, needs a new die.
- The clock-gate check before the tree allows 0.5 ns for a gate's branch, while the
  gates of R17 lead their registers by up to 0.95 ns in the tile and 0.73 ns at the top.
  The check behind the tree and sign-off's slack check time every gate.
- The clock skew rose with the gates' branches in release 1.2, and the smaller tile of
  release 1.3 raised it again at the slow corner: 73, 106 and 113 ps in the 150 MHz tile in
  releases 1.1, 1.2 and 1.3, and 78 to 94 ps in the 175 MHz tile from 1.2 to 1.3. Every
  slack and sign-off's clock checks pass.
- The DAC margin at 175 MHz is thin: the top's worst setup is +0.186 ns, `dac_enable` has
  +0.235 ns of setup and +0.105 ns of hold, and flat timing gives +0.122 ns and +0.055 ns. Your DAC clock must arrive with the block's mean latency
  of `clk_sample` (`doc/integration.rst`).
- The static IR drop is fed by ideal supplies at the block's TopMetal2 pins. The chip's own
  drop to those pins adds to it within the 3% a rail.
- Metal density was not checked, and the block holds no metal fill. The chip's fill and
  density check cover the block's area.
- The top's DRC and LVS take the tiles and the SRAMs as black boxes. Each tile passes both
  in its own run, and the SRAMs are the kit's.
- The antenna margin is gone at one gate: the worst gate of the strict check reads exactly
  200.0 at 150 MHz, the limit, and 199.8 at 175 MHz. The check passes.
- The SRAMs' BIST ports are tied off, so the memories cannot be tested from the chip.
- Equivalence is proved with scan off. The scan paths are simulated by shifting through
  every chain.
- Power comes from a run without cell delays, so glitch power is left out.
- The locked testbench runs every epoch at 1,024 samples. Slips at offsets of 2,048
  samples or more are tested by the long-epoch bench of commit 2ea9af4, which sign-off
  counts in its coverage and mutant checks but not at a release.

## Hand-off

`make handoff` writes the views of each level to `build/handoff/cpg_tile` and
`build/handoff/cpg_top`, and `make GRADE=g175 handoff` those of the 175 MHz grade to
`build/g175/handoff/`: the GDS, the LEF, Liberty and SPEF at the slow, typical and fast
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
| `make test` | the checks that CI runs, at both grades, ending with a count of passed and failed |
| `GRADE=g175` | on any target below: the 175 MHz grade, in `build/g175/`, signed off as `cpg_tile_g175` and `cpg_top_g175` |
| `make synth` | synthesis of both levels |
| `make place` | floorplan to detailed placement of both levels |
| `make check` | floorplan, scan-chain and register-column checks of the placed design |
| `make report` | timing, congestion and layout pictures |
| `make route gds views` | clock trees, routing, post-route ECO, fill, GDS and the views of both levels |
| `make signoff` | rebuilds every level to GDS and runs `signoff` at both levels and every script of the project |
| `make handoff SIGNOFF_RUN=R21` | the hand-off views of both levels in `build/handoff/`, with a manifest |
| `make handoff-check` | loads each level's hand-off views and reports the worst setup and hold slack of each mode |
| `make sdc sdc-check` | writes the stand-alone SDC of each mode and corner and compares its timing with the flow's |
| `make register-kit` | the tile's register placement script, plan and check, runnable on your own database |
| `make top-antennas` | the strict antenna deck on the top's merged GDS |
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
