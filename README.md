# Petrel-CPG

Petrel-CPG is the base and rover carrier-phase generator of an RTK GNSS test generator
ASIC, on IHP SG13G2 at a 150 MHz sample clock. Each channel pair runs one carrier NCO
that a base and a rover output share, with Gold-code and data wipe-on, gain, exact slip
ramps on the rover, and truth records to the host at every epoch. Four hardened tiles of
two pairs each sit in a row along the north edge of the top, which holds the host links,
the control units, the combiner and six SRAMs.

![cpg_top routed: four tiles along the north edge, SRAMs along the south](doc/images/cpg_top_routed.png)

The picture is the final routed `cpg_top` of run R5, drawn by `flow/picture.tcl` and
reduced by `make doc-images`. Both levels are signed off. In run R5 (commit 54130ac,
`make signoff` from a clean checkout) the installed `signoff` command gives SIGNOFF PASS
for `cpg_tile` and for `cpg_top`, and every script of the project passes. Release 1.0 is
commit 36651df, and `doc/releases.rst` describes it. The RTL is frozen at commit 104f10c.

## Targets and results

Every figure comes from run R5 on commit 54130ac. R5 did not record the coverage
percentages, so that row comes from R6, which repeated `make signoff` from a clean checkout
of the same design and gave the same sign-off figures. The runs are in `runs/runs.rst`,
and the sign-off command's output of R5 is in `runs/signoff/`.

| target | limit | measured | run |
|---|---|---|---|
| setup, 150 MHz and 100 MHz, slow corner, 5% OCV | slack >= 0 | tile +1.032 ns, top +0.548 ns | R5 |
| hold, slow and fast corners | slack >= 0 | tile +0.086 ns, top +0.111 ns (fast corner) | R5 |
| flat timing of the top with its four tiles | slack >= 0 | slow `func` setup +0.468 ns, fast hold +0.093 ns; `func` and `shift` pass at both corners | R5, `make flat-timing` |
| port budgets and skew at port registers | sign-off timing checks | pass, port skew 28 ps (tile) and 83 ps (top) | R5 |
| clock skew | sign-off clock checks | 50 ps (tile), 179 ps (top) | R5 |
| outline | under 7 mm2, about 2:1 | 3298.56 x 1674.54 um, 5.52 mm2, 1.97:1; tile 749.28 x 839.16 um | R5 |
| utilization | tile 60%, top 62% to start | placed 61.8% and 62.8%; routed 64.9% and 63.2% | R5 |
| channels between tiles | at most 40 um | 19.7 um | R5, `make check` |
| static IR drop | 1.5% a level (3% in all) | tile 0.20% `VDD`, 0.12% `VSS`; top 0.47% and 0.41% | R5 |
| DRC, LVS, antennas, routing | clean | clean at both levels; strict antenna deck worst ratio 199.0 of 200 | R5, `make top-antennas` |
| scan chains | at most about 600 flops | 48 chains; tile 419 and 420, top 503 and 509 (sample) and 417 (fabric); all shift | R5, `make scan-check` |
| epoch latency | at most 5 cycles | 4 | R5, bench workload run |
| phase register to `dac_data` | at most 12 cycles | 11 | R5, bench workload run |
| epoch update | at most 4 cycles a pair | 4 | R5, bench workload run |
| output words | 1 a cycle | 1 | R5, bench workload run |
| coverage | 90% of lines and of branches | top 99.3% and 98.8%, tile 100% and 99.6% | R6 |
| mutants | sign-off's mutant check | pass; five survivors (four in the tile, one at the top), each shown in `doc/verification.rst` to change no output that the interface fixes | R5 |
| bit-sliced register columns | each bit within one row of its site, in order | 10 of 10 checks on the placed and on the final tile | R5, `make tile-check-registers tile-check-registers-final` |
| netlists equal to the RTL | proved | routed netlists of both levels | R5, `make equiv-final` |
| power, workload activity | none | tile 36.43 mW, top 190.08 mW with its four tiles | R5 |

### Cells

The requirements plan about 113,000 placed cells with four channel pairs a tile. Four or
three pairs a tile would not fit the 7 mm2 outline at the specification's utilization, so
`PAIRS_PER_TILE` is 2, inside the accepted range of 2 to 5 (runs R1 and R2). The block
therefore has eight channel pairs, and fewer cells than planned.

| count | `cpg_tile` | `cpg_top` | whole block, four tiles and the top |
|---|---|---|---|
| synthesized | 19,530 | 14,374 | 92,494 |
| sign-off's size count, the synthesized cells without buffers and ties | 18,510 | 13,671 | 87,711 |
| placed at sign-off, with tree, repair and hold buffers and antenna diodes, without fill | 22,707 | 21,207 | 112,035 |
| planned, four pairs a tile | about 22,000 | about 25,000 | about 113,000 |

## What is closed and what is open

No item is open, so `signoff/pending` does not exist. These points are known and stay as
they are. The integration notes list them with the figures that a chip team needs.

- The static IR drop is fed by ideal supplies at the block's TopMetal2 pins. The chip's own
  drop to those pins adds to it within the 3% a rail.
- Metal density was not checked, and the block holds no metal fill. The chip's fill and
  density check cover the block's area.
- The top's DRC and LVS take the tiles and the SRAMs as black boxes. Each tile passes both
  in its own run, and the SRAMs are the kit's.
- The antenna margin is thin: the worst gate of the strict check reads 199.0 against 200.
- The SRAMs' BIST ports are tied off, so the memories cannot be tested from the chip.
- Equivalence is proved with scan off. The scan paths are simulated by shifting through
  every chain.
- Power comes from a run without cell delays, so glitch power is left out.

## Hand-off

`make handoff` writes the views of each level to `build/handoff/cpg_tile` and
`build/handoff/cpg_top`: the GDS, the LEF, Liberty and SPEF at the slow, typical and fast
corners, the final netlist with scan, and the stand-alone SDC of `func` and `shift`. The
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
| `make test` | the checks that CI runs, ending with a count of passed and failed |
| `make synth` | synthesis of both levels |
| `make place` | floorplan to detailed placement of both levels |
| `make check` | floorplan, scan-chain and register-column checks of the placed design |
| `make report` | timing, congestion and layout pictures |
| `make route gds views` | clock trees, routing, post-route ECO, fill, GDS and the views of both levels |
| `make signoff` | rebuilds every level to GDS and runs `signoff` at both levels and every script of the project |
| `make handoff SIGNOFF_RUN=R5` | the hand-off views of both levels in `build/handoff/`, with a manifest |
| `make handoff-check` | loads each level's hand-off views and reports the worst setup and hold slack of each mode |
| `make sdc sdc-check` | writes the stand-alone SDC and compares its timing with the flow's |
| `make register-kit` | the tile's register placement script, plan and check, runnable on your own database |
| `make top-antennas` | the strict antenna deck on the top's merged GDS |
| `make reset-x reset-first-transfer` | four-state reset, and the first transfer at each port after each reset |
| `make scan-check utilization flat-timing` | scan shift through every chain, utilization, flat timing |
| `make equiv-place equiv-final` | the placed and routed netlists against the RTL |
| `make clock-report pin-report` | clock latency at each corner, and the pin and grid map of each level |

Build products go to `build/`. The design's documents are in `doc/`: the specification,
the interface, the integration notes, the verification plan, the design review and the
releases. The RTL is in `rtl/`, the testbench in `tb/`, the reference model in `model/`,
constraints by mode in `constraints/` and the flow in `flow/`.
