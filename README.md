# Petrel-CPG

Petrel-CPG is the base and rover carrier-phase generator of an RTK GNSS test generator
ASIC, on IHP SG13G2. Each channel pair runs one carrier NCO that a base and a rover
output share, with Gold-code and data wipe-on, gain, exact slip ramps on the rover, and
truth records to the host at every epoch. Four hardened tiles of two pairs each sit in a
row along the north edge of the top, which holds the host links, the control units, the
combiner and six SRAMs. The block comes in two speed grades from the same RTL and
testbench: `clk_sample` at 150 MHz, and at 175 MHz (`make GRADE=g175`).

![cpg_top routed: four tiles along the north edge, SRAMs along the south](doc/images/cpg_top_routed.png)

The picture is the final routed `cpg_top` of run R5, drawn by `flow/picture.tcl` and
reduced by `make doc-images`. In run R12 (commit 2a71454, `make signoff` of each grade from
a clean checkout) the installed `signoff` command gives SIGNOFF PASS for `cpg_tile`,
`cpg_top`, `cpg_tile_g175` and `cpg_top_g175`, and every script of the project passes at
both grades, so both grades are signed off. Release 1.1 is described in
`doc/releases.rst`; release 1.0 is commit 36651df. The RTL is frozen at commit 104f10c and
did not change for the 175 MHz grade.

## Targets and results

Every figure comes from run R12 on commit 2a71454. The runs are in `runs/runs.rst`, and the
sign-off command's output of R12 is in `runs/signoff/`. Slacks are sign-off's, setup at
the slow corner and hold at the worst corner (the fast one).

| target | limit | 150 MHz grade | 175 MHz grade |
|---|---|---|---|
| setup, `clk_sample` and 100 MHz `clk_fabric`, slow corner, 5% OCV | slack >= 0 | tile +1.240 ns, top +0.488 ns | tile +0.549 ns, top +0.094 ns |
| hold, slow and fast corners | slack >= 0 | tile +0.093 ns, top +0.117 ns | tile +0.085 ns, top +0.093 ns |
| flat timing of the top with its four tiles (`make flat-timing`) | slack >= 0 | setup +0.431 ns, hold +0.075 ns | setup +0.049 ns, hold +0.057 ns |
| DAC ports, in and out | 4.333 ns outside | pass | pass, held at 4.333 ns (not 65% of 5.714 ns) |
| port budgets and skew at port registers | sign-off timing checks | pass; port skew 40 ps (tile), 71 ps (top) | pass; 38 ps, 62 ps |
| clock skew | sign-off clock checks | 73 ps (tile), 199 ps (top) | 66 ps, 185 ps |
| outline | under 7 mm2, about 2:1 | 3298.56 x 1674.54 um, 5.52 mm2, 1.97:1; tile 749.28 x 839.16 um | the same dies, pins and grid |
| utilization, starting figure | tile 60%, top 62% | 59.8% and 62.0% | 60.0% and 62.0% |
| utilization after placement and repair (`make utilization`) | within 2 points | 61.9% and 62.8% | 61.8% and 62.9% |
| channels between tiles | at most 40 um | 19.7 um | 19.7 um |
| static IR drop, `VDD` and `VSS` | 1.5% a level (3% in all) | tile 0.21%, 0.14%; top 0.47%, 0.41% | tile 0.26%, 0.16%; top 0.55%, 0.48% |
| DRC, LVS, antennas, routing | clean | clean at both levels | clean at both levels |
| strict antenna deck on the top's GDS (`make top-antennas`) | 200 | worst 199.2 | worst 199.6 |
| scan chains (`make scan-check`) | at most about 600 flops | 48 chains, longest 509; all shift | the same |
| epoch latency | at most 5 cycles | 4 | 4 |
| phase register to `dac_data` | at most 12 cycles | 11 | 11 |
| epoch update | at most 4 cycles a pair | 4 | 4 |
| output words | 1 a cycle | 1 | 1 |
| first `m_axis` word after a reset (`make reset-first-transfer`) | stated per grade | `clk_fabric` edge 17 | edge 16 |
| coverage | 90% of lines and of branches | top 99.3% and 98.8%, tile 100% and 99.6% | the same |
| mutants | sign-off's mutant check | pass; five survivors, each shown in `doc/verification.rst` to change no output that the interface fixes | the same |
| bit-sliced register columns | each bit within one row of its site, in order | 10 of 10 checks on the placed and on the final tile | the same |
| netlists equal to the RTL (`make equiv-final`) | proved | routed netlists of both levels | the same |
| stand-alone constraints against the level's own timing (`make sdc-check`), every corner | within 5 ps | pass | pass |
| power, workload activity | none | tile 36.58 mW, top 191.29 mW with its four tiles | tile 42.61 mW, top 218.79 mW |

### Cells

The requirements plan about 113,000 placed cells with four channel pairs a tile. Four or
three pairs a tile would not fit the 7 mm2 outline at the specification's utilization, so
`PAIRS_PER_TILE` is 2, inside the accepted range of 2 to 5 (runs R1 and R2). The block
therefore has eight channel pairs, and fewer cells than planned. Figures from R12.

| count | `cpg_tile`, 150 / 175 MHz | `cpg_top`, 150 / 175 MHz | whole block, 150 / 175 MHz |
|---|---|---|---|
| synthesized | 19,530 / 19,724 | 14,374 / 14,522 | 92,494 / 93,418 |
| sign-off's size count, the synthesized cells without buffers and ties | 18,510 / 18,829 | 13,671 / 13,919 | 87,711 / 89,235 |
| placed at sign-off, with tree, repair and hold buffers and antenna diodes, without fill | 22,749 / 22,993 | 20,805 / 20,364 | 111,801 / 112,336 |
| planned, four pairs a tile | about 22,000 | about 25,000 | about 113,000 |

## Known limitations

Both grades are signed off, and no item stands open. These points are known and stay as
they are. The integration notes list them with the figures that a chip team needs.

- The DAC margin at 175 MHz is thin: +0.094 ns setup and +0.093 ns hold at the top,
  +0.049 ns and +0.057 ns flat. Your DAC clock must arrive with the block's mean latency
  of `clk_sample` (`doc/integration.rst`).
- The static IR drop is fed by ideal supplies at the block's TopMetal2 pins. The chip's own
  drop to those pins adds to it within the 3% a rail.
- Metal density was not checked, and the block holds no metal fill. The chip's fill and
  density check cover the block's area.
- The top's DRC and LVS take the tiles and the SRAMs as black boxes. Each tile passes both
  in its own run, and the SRAMs are the kit's.
- The antenna margin is thin: the worst gate of the strict check reads 199.2 (150 MHz)
  and 199.6 (175 MHz) against 200.
- The SRAMs' BIST ports are tied off, so the memories cannot be tested from the chip.
- Equivalence is proved with scan off. The scan paths are simulated by shifting through
  every chain.
- Power comes from a run without cell delays, so glitch power is left out.
- The 175 MHz grade's limits files copy the released limits with its period and DAC
  budget, and are not among the locked limits, which the sign-off command's lock check
  notes.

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
| `make handoff SIGNOFF_RUN=R12` | the hand-off views of both levels in `build/handoff/`, with a manifest |
| `make handoff-check` | loads each level's hand-off views and reports the worst setup and hold slack of each mode |
| `make sdc sdc-check` | writes the stand-alone SDC of each mode and corner and compares its timing with the flow's |
| `make register-kit` | the tile's register placement script, plan and check, runnable on your own database |
| `make top-antennas` | the strict antenna deck on the top's merged GDS |
| `make reset-x reset-first-transfer` | four-state reset, and the first transfer at each port after each reset at both grades' periods |
| `make reset-first-transfer-fails` | the first-transfer bench given the other grade's figure, which must fail |
| `make path-classes worst-paths` | slack by path class at placement and behind the tree, and the worst paths of a sign-off run, for the run records |
| `make scan-check utilization flat-timing` | scan shift through every chain, utilization, flat timing |
| `make equiv-place equiv-final` | the placed and routed netlists against the RTL |
| `make clock-report pin-report` | clock latency at each corner, and the pin and grid map of each level |

Build products go to `build/`. The design's documents are in `doc/`: the specification,
the interface, the integration notes, the verification plan, the design review and the
releases. The RTL is in `rtl/`, the testbench in `tb/`, the reference model in `model/`,
constraints by mode in `constraints/` and the flow in `flow/`.
