# Petrel-CPG

Petrel-CPG is the base and rover carrier-phase generator of an RTK GNSS test generator
ASIC, on IHP SG13G2 at a 150 MHz sample clock. Each channel pair runs one carrier NCO
that a base and a rover output share, with Gold-code and data wipe-on, gain, exact slip
ramps on the rover, and truth records to the host at every epoch. Four hardened tiles of
two pairs each sit in a row along the north edge of the top, which holds the host links,
the control units, the combiner and six SRAMs.

![cpg_top routed: four tiles along the north edge, SRAMs along the south](doc/images/cpg_top_routed.png)

The picture is the final routed `cpg_top` of R5, drawn by `flow/picture.tcl` and
reduced by `make doc-images`. Both levels are signed off: the installed `signoff` command
gives SIGNOFF PASS for `cpg_tile` and for `cpg_top` in run R5 (commit 54130ac, `make signoff` from a clean checkout), and the
project's own checks pass. The RTL is frozen at commit 104f10c: a later RTL change needs
a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures come from the run named in the last column; the runs are in `runs/runs.rst`, and
the sign-off command's output of R4 in `runs/signoff/`.

| target | limit | measured | run |
|---|---|---|---|
| setup, 150 MHz and 100 MHz, slow corner, 5% OCV | slack >= 0 | tile +1.032 ns, top +0.548 ns | R5 |
| hold, every corner | slack >= 0 | tile +0.086 ns, top +0.111 ns (fast corner) | R5 |
| flat timing of the top with both tiles | slack >= 0 | setup and hold met at slow and fast, both modes | R4, `make flat-timing` |
| port budgets, clocks, constraints | sign-off timing checks | pass at both levels, port skew 28 ps and 83 ps | R4 |
| outline | under 7 mm2, about 2:1 | 3298.56 x 1674.54 um, 5.52 mm2, 1.97:1 | R4 |
| utilization | tile 60%, top 62% to start | placed 61.8% and 62.8%; routed 64.9% and 63.2% | R4 |
| channels between tiles | at most 40 um | 19.7 um | R3 |
| static IR drop | 1.5% a level | tile 0.20%, top 0.47% | R4 |
| DRC, LVS, antennas, routing | clean | clean at both levels | R4 |
| scan chains | at most about 600 flops | tile 414 to 421, top 503 to 509 (sample) and 417 (fabric); all 48 shift | R4, `make scan-check` |
| cells | tile 44,000, top 50,000 | synthesized: tile 19,530, top 14,374, 92,494 with four tiles; placed (sign-off): 22,707 and 21,207, 112,035 in all, against the planned 113,000 (two pairs a tile, R1, R2) | R5 |
| epoch latency | at most 5 cycles | 4 | bench workload run |
| phase register to `dac_data` | at most 12 cycles | 11 | bench workload run |
| epoch update | at most 4 cycles a pair | 4 | bench workload run |
| output words | 1 a cycle | 1.0 | bench workload run |
| coverage | 90% of lines and branches | 99.3% and 98.8% | R4 |
| bit-sliced register columns | each bit within one row, in order | 10 of 10 checks pass | R4, `make tile-check-registers` |
| netlists equal to the RTL | proved | placed and routed, both levels | R4, `make equiv-final` |

No item is open, so `signoff/pending` does not exist. The mutant checks pass, and the
verification page shows why none of their five survivors can change an output that the
interface fixes.

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Verilator,
Python 3 with pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the checks that CI runs, ending with a count of passed and failed |
| `make synth` | synthesis of both levels |
| `make place` | floorplan to detailed placement of both levels |
| `make check` | floorplan, scan-chain and register-column checks of the placed design |
| `make report` | timing, congestion and layout pictures |
| `make route gds views` | clock trees, routing, fill, GDS and the views of both levels |
| `make signoff` | rebuilds every level to GDS and runs `signoff` at both levels and the project's checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/`, with a manifest |
| `make handoff-check` | loads each level's hand-off views in a timing session and reports its slack |
| `make equiv-place equiv-final` | the placed and routed netlists against the RTL |
| `make scan-check reset-x utilization flat-timing` | scan shift, four-state reset, utilization and flat timing |

Build products go to `build/`. The design's documents are in `doc/`: the specification,
the interface, the integration notes, the verification plan and the design review. The
RTL is in `rtl/`, the testbench in `tb/`, the reference model in `model/`, constraints by
mode in `constraints/` and the flow in `flow/`.
