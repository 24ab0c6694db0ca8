# Petrel-CPG

Petrel-CPG is the base and rover carrier-phase generator of an RTK GNSS test generator
ASIC, on IHP SG13G2 at a 150 MHz sample clock. Each channel pair runs one carrier NCO
that a base and a rover output share, with Gold-code and data wipe-on, gain, exact slip
ramps on the rover, and truth records to the host at every epoch. Four hardened tiles of
two pairs each sit in a row along the north edge of the top, which holds the host links,
the control units, the combiner and six SRAMs.

![cpg_top after placement: four tiles along the north edge, SRAMs along the south](doc/images/cpg_top_placed.png)

The picture is `cpg_top` after detailed placement in run R3 (commit 9e44526), drawn by
`flow/picture.tcl` and reduced by `make doc-images`. The design is **not signed off**: it
has been placed at full size at both levels, and clock trees, routing, GDS and a full
sign-off run are still to come.

## Targets and results

Figures come from the run named in the last column; the runs are in `runs/runs.rst`.

| target | limit | measured | run |
|---|---|---|---|
| setup at 150 MHz and 100 MHz, slow corner, 5% OCV | slack >= 0 | tile +0.972 ns, top +0.449 ns, after placement with ideal clocks | R3, 9e44526 |
| hold, fast corner | slack >= 0 | not run (no clock tree yet) | |
| port budgets and constraints | sign-off sdc, constrained, exceptions | pass at both levels (early run on the placed DEF) | R3, 0bf1b40 |
| outline | under 7 mm2, about 2:1 | 3301 x 1678 um, 5.54 mm2, 1.97:1 | R3 |
| utilization | tile 60%, top 62% | tile 59.9% (61.7% placed), top 61.9% (62.9% placed) | R3 |
| channels between tiles | at most 40 um | 19.7 um | R3 |
| scan chains | at most about 600 flops | tile 421, top 509 (sample) and 417 (fabric) | R3 |
| cells | tile 44,000, top 50,000 | tile 19,606, top 14,374 (92,798 in all) | R2, 3a44543 |
| epoch latency | at most 5 cycles | 4 | bench workload run |
| phase register to `dac_data` | at most 12 cycles | 11 | bench workload run |
| epoch update | at most 4 cycles a pair | 4 | bench workload run |
| output words | 1 a cycle | 1.0 | bench workload run |
| static IR drop | 1.5% a level | not run | |
| DRC, LVS, antennas | clean | not run | |
| bit-sliced register columns | each bit within one row, in order | 10 of 10 checks pass | R3 |
| placed netlist equal to the RTL | proved | equivalent at both levels | R3, d49e0e4 |

What is open is listed in `signoff/pending`, one row per miss with its figure.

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
| `make equiv-place` | the placed netlists against the RTL |

Build products go to `build/`. The design's documents are in `doc/`: the specification
(`doc/specification.rst`), the interface (`doc/interface.rst`), the integration notes and
the design review. The RTL is in `rtl/`, the testbench in `tb/`, the reference model in
`model/`, constraints by mode in `constraints/` and the flow in `flow/`.
