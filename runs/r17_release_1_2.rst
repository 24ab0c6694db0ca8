R17: release 1.2, both grades with clock gates and shorter trees
================================================================

Run
---

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` and the same with ``GRADE=g175`` ran side
by side on commit 8b660a7, each in a new clone with an empty build folder and the locked
limits beside it, followed by ``make handoff handoff-check SIGNOFF_RUN=R17`` and the report
targets (``power-classes``, ``repair-classes``, ``clock-report``, ``worst-paths``,
``doc-images``). The sign-off runs took 47 and 52 minutes.

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_g175: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable in a run with ``--record``, which wrote the new figures
into ``runs/signoff.csv``. The goals of the release passed at every name (the block's power,
the top's mean latency, the tile's insertion). The lock check passed at every name, and the
175 MHz grade's limits are now locked as well. ``runs/signoff/`` holds the command's output.

Every script of the project passed at both grades but two, which fail on the tile's
utilization alone and are listed in ``signoff/pending``, so ``make signoff`` exited 2:

::

    utilization: 56.8%, target 60% within 2 points: FAIL                      (150 MHz tile; 56.5% at 175 MHz)
    FAIL: floorplan utilization 54.5% within a point of 60%                   (150 MHz tile; 54.7% at 175 MHz)
    utilization: 62.2%, target 62% within 2 points: pass                      (150 MHz top; 62.3% at 175 MHz)
    floorplan check: 49 passed, 1 failed

The release keeps the outlines of release 1.1, which that release's synthesis sized at 60%
and 62%. The gated tile synthesizes 32,077 um2 smaller, so its starting figure on the kept
core is 54.5%, and no change short of a smaller die or added cells brings it back into the
band (R15). Everything else passed:

::

    reset-x: 3959 passed, 0 failed
    scan shift: 8 passed, 0 failed                                             (tile)
    scan shift: 40 passed, 0 failed                                            (top with its tiles)
    flat: slow func setup wns 0.616 tns 0.000 ns, hold wns 0.291 tns 0.000 ns: pass        (150 MHz)
    flat: fast func setup wns 1.560 tns 0.000 ns, hold wns 0.090 tns 0.000 ns (setup not judged): pass
    flat: slow func setup wns 0.059 tns 0.000 ns, hold wns 0.168 tns 0.000 ns: pass        (175 MHz)
    flat: fast func setup wns 0.769 tns 0.000 ns, hold wns 0.037 tns 0.000 ns (setup not judged): pass
    register check: 10 passed, 0 failed                                        (placed and final tile)
    tree check: 52 passed, 0 failed                                            (tile; 107 at the top)
    antennas: PASS, worst metal ratio 199.8 (150 MHz) and 199.1 (175 MHz) against 200

The first-transfer bench, the routed netlists' equivalence, the stand-alone constraints
(12 sessions a grade) and the routed-layout check passed. Each grade's hand-off holds 35
files and loaded cleanly in all 12 sessions of its view check. Its manifest names commit
8b660a7 as dirty, because the recording run had rewritten ``runs/signoff.csv`` in the
clone before the hand-off was written.

Power
-----

From ``make power-classes``, typical corner, the workload of the top's bench, against R13:

.. list-table::
   :header-rows: 1

   * - class
     - tile, 150 MHz
     - top's own cells, 150 MHz
     - tile, 175 MHz
     - top's own cells, 175 MHz
   * - registers behind the new gates
     - 1,594, 0.717 mW
     - 1,733, 0.355 mW
     - 1,594, 0.830 mW
     - 1,733, 0.413 mW
   * - registers behind a pair gate
     - 1,354, 10.156 mW (R13 2,692, 17.098)
     - none
     - 1,354, 11.744 mW (R13 2,692, 19.689)
     - none
   * - other enable registers
     - 16, 0.103 mW (R13 272, 1.434)
     - 277, 1.527 mW (R13 2,010, 10.889)
     - 16, 0.117 mW (R13 272, 1.673)
     - 277, 1.721 mW (R13 2,010, 12.494)
   * - plain registers
     - 395, 2.884 mW (R13 2.911)
     - 1,964, 14.150 mW (R13 14.240)
     - 395, 3.370 mW (R13 3.382)
     - 1,964, 16.410 mW (R13 16.437)
   * - clock gates
     - 24, 0.065 mW (R13 2, 0.016)
     - 49, 0.113 mW (R13 none)
     - 24, 0.075 mW (R13 2, 0.019)
     - 49, 0.130 mW (R13 none)
   * - clock-tree buffers
     - 590, 4.293 mW (R13 540, 10.321)
     - 695, 8.759 mW (R13 867, 16.384)
     - 617, 5.014 mW (R13 556, 12.114)
     - 698, 10.207 mW (R13 630, 15.507)
   * - other buffers and delay cells
     - 3,955, 1.086 mW (R13 1.178)
     - 4,574, 1.908 mW (R13 2.153)
     - 3,855, 1.269 mW (R13 1.472)
     - 4,561, 2.194 mW (R13 2.347)
   * - logic
     - 10,933, 3.541 mW (R13 3.622)
     - 5,496, 1.089 mW (R13 1.146)
     - 10,987, 4.227 mW (R13 4.266)
     - 5,669, 1.287 mW (R13 1.350)
   * - SRAMs
     - none
     - 0.169 mW (R13 0.169)
     - none
     - 0.195 mW (R13 0.195)
   * - level
     - 22.845 mW (R13 36.578)
     - 28.070 mW (R13 44.981)
     - 26.647 mW (R13 42.615)
     - 32.557 mW (R13 48.330)

.. list-table::
   :header-rows: 1

   * - block, ``cpg_top`` with its four tiles
     - R13
     - R17
     - change
     - target
   * - 150 MHz
     - 191.29 mW
     - 119.45 mW
     - -37.6%
     - at most 153.0 mW
   * - 175 MHz
     - 218.79 mW
     - 139.14 mW
     - -36.4%
     - at most 175.0 mW

The four tiles give 54.9 mW of the 71.8 mW saved at 150 MHz and 63.9 of 79.6 mW at
175 MHz. At the top the gates save 9.1 and 10.4 mW in the registers and the shorter tree
7.6 and 5.3 mW, which is less at 175 MHz because that grade had the 600 um spacing
already. The gates and their registers cost 0.78 mW a tile and 0.47 mW at the top at
150 MHz. The plain registers at the top (the combiner, the repeater and truth-capture
registers under the tiles, the FIFO read side) change every cycle and take half of the
top's own power now.

Clock trees
-----------

From ``make clock-report`` on the final databases, slow, typical and fast corners. Levels count
buffers, inverters and gates from the clock pin to a register.

.. list-table::
   :header-rows: 1

   * - tree
     - R13 buffers, gates, levels
     - R13 mean latency (skew)
     - R17 buffers, gates, levels
     - R17 mean latency (skew)
   * - tile, 150 MHz
     - 540, 2, 11
     - 1.559, 0.983, 0.663 ns (0.073, 0.062, 0.049)
     - 590, 24, 6
     - 1.184, 0.742, 0.486 ns (0.106, 0.072, 0.051)
   * - top ``clk_sample``, 150 MHz
     - 787, 0, 31
     - 3.515, 2.221, 1.533 ns (0.205, 0.113, 0.067)
     - 615, 41, 14
     - 2.331, 1.464, 0.976 ns (0.217, 0.150, 0.109)
   * - top ``clk_fabric``, 150 MHz
     - 80, 0, 10
     - 1.199, 0.762, 0.527 ns
     - 80, 8, 7
     - 1.093, 0.697, 0.473 ns
   * - tile, 175 MHz
     - 556, 2, 11
     - 1.587, 0.996, 0.667 ns (0.070, 0.060, 0.048)
     - 617, 24, 6
     - 1.179, 0.742, 0.488 ns (0.078, 0.063, 0.048)
   * - top ``clk_sample``, 175 MHz
     - 564, 0, 17
     - 2.718, 1.697, 1.130 ns (0.176, 0.108, 0.071)
     - 618, 41, 13
     - 2.202, 1.386, 0.923 ns (0.163, 0.118, 0.090)
   * - top ``clk_fabric``, 175 MHz
     - 66, 0, 5
     - 0.765, 0.487, 0.333 ns
     - 80, 8, 7
     - 1.078, 0.686, 0.464 ns

Sign-off's own figures are the tile's mean insertion of 1.182 ns (150 MHz) and 1.176 ns
(175 MHz) at the slow corner, against 1.56 ns, and the top's mean ``clk_sample`` latency of
2.336 ns and 2.204 ns, against 2.8 ns. The tile's tree has more buffers than before,
because each gate drives its own leaves, but it is five levels shallower, and the leaves
behind a closed gate stop. The skew did not stay within the released figures everywhere,
as the plan meant it to. The gates' branches raised it in the tile at 150 MHz from 73 to
106 ps at the slow corner, at the 150 MHz top from 113 to 150 ps (typical) and 67 to
109 ps (fast), and at the 175 MHz top from 71 to 90 ps (fast); elsewhere it moved by less
than 15 ps or fell. Sign-off's clock checks pass at every name, with the port-register
skew at most 83 ps against 300 ps in the tile and 500 ps at the top, and every slack of
both grades stays positive.
At 175 MHz the fabric tree gained 14 buffers and two levels behind the host input FIFO's
eight gates, 0.31 ns of latency that no budget of ``clk_fabric`` is short of.

Clock-gate enables
------------------

From ``make gate-check``, worst over each level's gates:

::

    150 MHz tile, placed, ideal clocks:   24 timed, 0 failed, worst setup 2.798 ns, worst hold 0.131 ns
    150 MHz tile, behind the tree:        24 timed, 0 failed, worst setup 0.782 ns, worst hold 0.456 ns
    150 MHz top,  placed, ideal clocks:   49 timed, 0 failed, worst setup 1.644 ns, worst hold 0.118 ns
    150 MHz top,  behind the tree:        49 timed, 0 failed, worst setup 1.099 ns, worst hold 0.353 ns
    175 MHz tile, placed, ideal clocks:   24 timed, 0 failed, worst setup 2.088 ns, worst hold 0.136 ns
    175 MHz tile, behind the tree:        24 timed, 0 failed, worst setup 1.463 ns, worst hold 0.430 ns
    175 MHz top,  placed, ideal clocks:   49 timed, 0 failed, worst setup 0.696 ns, worst hold 0.124 ns
    175 MHz top,  behind the tree:        49 timed, 0 failed, worst setup 0.550 ns, worst hold 0.341 ns

Measured on the trees of R17, with wires estimated from placement, the gates lead their clock's mean register arrival by 0.59 to
0.95 ns in the tile (the pair gates lead most) and 0.29 to 0.73 ns at the top at the slow
corner. The placement check's margin of 0.5 ns is therefore smaller than the largest
branch, and it would not have caught an enable short by up to 0.45 ns before the tree. A
margin of 1.0 ns in the tile and 0.75 ns at the top was tried: the placement repair,
which works from the worst end (the SRAM reads before their early clock), did not raise
the top's worst enable at 175 MHz above 0.696 ns, although that gate has 0.550 ns behind
the tree. The margin stays 0.5 ns, and the check behind the tree, with sign-off's slack
check, is the one that holds every gate.

Added cells
-----------

``make repair-classes`` against each release's synthesized netlist with scan flops, which
is 32,077 um2 smaller in the tile and 27,697 um2 smaller at the top than in R13 (150 MHz):

.. list-table::
   :header-rows: 1

   * - level and grade
     - placed, R13 and R17
     - final, R13 and R17
   * - tile, 150 MHz
     - 12,984 and 13,800 um2
     - 34,016 and 28,965 um2
   * - top, 150 MHz
     - 43,981 and 41,653 um2
     - 66,922 and 58,952 um2
   * - tile, 175 MHz
     - 11,242 and 11,033 um2
     - 34,895 and 27,800 um2
   * - top, 175 MHz
     - 46,871 and 42,452 um2
     - 57,170 and 57,994 um2

At the top at 150 MHz the final database has 4,750 um2 fewer wide-net tree buffers (the
tree on the tie-high net is gone, in place of 419 more tie cells, 3,041 um2), 3,578 um2
fewer clock-tree buffers and 2,662 um2 fewer hold buffers (211 against 536), with the
shallower tree. Slew and wire-length
repair on the long nets between the west and east ends of the top stay as they were
(11,407 and 6,303 um2 at placement), since they follow the floorplan.

Worst paths
-----------

From ``make worst-paths`` on each grade's sign-off run.

150 MHz grade:

.. csv-table:: Worst paths of cpg_tile
   :header: "level", "mode", "check", "slack (ns)", "startpoint", "endpoint", "path group"

   "cpg_tile", "func", "setup, slow", "+1.094", "``g_pair[0].u_pair.enabled$_DFF_PN0_/Q``", "``u_sum.sum_base_q[16]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+1.094", "``g_pair[0].u_pair.enabled$_DFF_PN0_/Q``", "``u_sum.sum_base_q[17]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+1.094", "``g_pair[0].u_pair.enabled$_DFF_PN0_/Q``", "``u_sum.sum_base_q[18]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+1.146", "``u_port.port_kind[3]$_DFF_PN0_/Q``", "``g_pair[1].u_pair.u_slip_ramp.reached$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+1.153", "``g_pair[0].u_pair.enabled$_DFF_PN0_/Q``", "``u_sum.sum_base_q[15]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "func", "hold, fast", "+0.084", "``nav_rsp_data[1]``", "``u_port.port_response_data[1]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.295", "``u_port.truth_data[62]$_DFF_PN0_/Q``", "``truth_data[62]``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.325", "``u_port.truth_data[54]$_DFF_PN0_/Q``", "``truth_data[54]``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.333", "``u_port.truth_data[60]$_DFF_PN0_/Q``", "``truth_data[60]``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.339", "``u_port.truth_data[61]$_DFF_PN0_/Q``", "``truth_data[61]``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.447", "``scan_in[1]``", "``u_port.port_data[25]$_DFF_PN0_/SCD``", "clk_sample"
   "cpg_tile", "shift", "hold, fast", "+0.084", "``nav_rsp_data[1]``", "``u_port.port_response_data[1]$_DFF_PN0_/D``", "clk_sample"

.. csv-table:: Worst paths of cpg_top
   :header: "level", "mode", "check", "slack (ns)", "startpoint", "endpoint", "path group"

   "cpg_top", "func", "setup, slow", "+0.849", "``dac_enable``", "``u_combiner.enable_sample$_DFF_PP0_/D``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.851", "``u_reset_sample.stage[1]$_DFF_PN0_/Q``", "``u_tile_0/rst_sample_n``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.852", "``u_tile_0/scan_out[1]``", "``scan_out[9]``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.925", "``u_tile_2/scan_out[5]``", "``scan_out[29]``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.950", "``u_tile_3/scan_out[6]``", "``scan_out[38]``", "clk_sample"
   "cpg_top", "func", "hold, fast", "+0.121", "``u_host_tx.u_fifo.g_pointer_sync[3].u_read_sync.stage[0]$_DFF_PP0_/Q``", "``u_host_tx.u_fifo.memory[202]$_DFF_P_/SCD``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.515", "``dac_enable``", "``u_combiner.enable_sample$_DFF_PP0_/D``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.742", "``u_combiner.dac_data[1]$_DFF_P_/Q``", "``dac_data[1]``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.745", "``u_combiner.dac_data[45]$_DFF_P_/Q``", "``dac_data[45]``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.750", "``u_combiner.dac_data[33]$_DFF_P_/Q``", "``dac_data[33]``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.751", "``u_combiner.dac_data[15]$_DFF_P_/Q``", "``dac_data[15]``", "clk_sample"
   "cpg_top", "shift", "hold, fast", "+0.121", "``u_host_tx.u_fifo.g_pointer_sync[3].u_read_sync.stage[0]$_DFF_PP0_/Q``", "``u_host_tx.u_fifo.memory[202]$_DFF_P_/SCD``", "clk_sample"

175 MHz grade:

.. csv-table:: Worst paths of cpg_tile_g175
   :header: "level", "mode", "check", "slack (ns)", "startpoint", "endpoint", "path group"

   "cpg_tile", "func", "setup, slow", "+0.303", "``u_sum.enabled_delay_4[0]$_DFF_PN0_/Q``", "``u_sum.sum_rover_i[15]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+0.315", "``g_pair[1].u_pair.u_slip_ramp.slot_armed$_DFFE_PN0P_/Q``", "``g_pair[1].u_pair.rover_offset[46]$_DFFE_PN0P_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+0.334", "``g_pair[1].u_pair.base_gain_2[3]$_DFF_PN0_/Q``", "``g_pair[1].u_pair.u_base_q_product.scaled_delayed[15]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+0.352", "``g_pair[1].u_pair.u_slip_ramp.slot_armed$_DFFE_PN0P_/Q``", "``g_pair[1].u_pair.rover_offset[33]$_DFFE_PN0P_/D``", "clk_sample"
   "cpg_tile", "func", "setup, slow", "+0.392", "``u_sum.enabled_delay_4[0]$_DFF_PN0_/Q``", "``u_sum.sum_rover_q[15]$_DFF_PN0_/D``", "clk_sample"
   "cpg_tile", "func", "hold, fast", "+0.080", "``scan_in[7]``", "``u_port.psum_rover_i[0]$_DFF_PN0_/SCD``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.290", "``u_port.port_data[55]$_DFF_PN0_/Q``", "``scan_out[1]``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.413", "``u_port.port_response_data[24]$_DFF_PN0_/Q``", "``scan_out[2]``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.422", "``u_port.truth_data[48]$_DFF_PN0_/Q``", "``truth_data[48]``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.431", "``u_port.truth_data[25]$_DFF_PN0_/Q``", "``truth_data[25]``", "clk_sample"
   "cpg_tile", "shift", "setup, slow", "+18.434", "``u_port.truth_data[58]$_DFF_PN0_/Q``", "``truth_data[58]``", "clk_sample"
   "cpg_tile", "shift", "hold, fast", "+0.080", "``scan_in[7]``", "``u_port.psum_rover_i[0]$_DFF_PN0_/SCD``", "clk_sample"

.. csv-table:: Worst paths of cpg_top_g175
   :header: "level", "mode", "check", "slack (ns)", "startpoint", "endpoint", "path group"

   "cpg_top", "func", "setup, slow", "+0.132", "``u_reset_sample.stage[1]$_DFF_PN0_/Q``", "``u_tile_0/rst_sample_n``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.178", "``u_reset_sample.stage[1]$_DFF_PN0_/Q``", "``u_tile_1/rst_sample_n``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.272", "``u_reset_sample.stage[1]$_DFF_PN0_/Q``", "``u_tile_3/rst_sample_n``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.317", "``dac_enable``", "``u_combiner.enable_sample$_DFF_PP0_/D``", "clk_sample"
   "cpg_top", "func", "setup, slow", "+0.328", "``u_combiner.dac_data[63]$_DFF_P_/Q``", "``dac_data[63]``", "clk_sample"
   "cpg_top", "func", "hold, fast", "+0.070", "``dac_enable``", "``u_combiner.enable_sample$_DFF_PP0_/D``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.936", "``dac_enable``", "``u_combiner.enable_sample$_DFF_PP0_/D``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.947", "``u_combiner.dac_data[63]$_DFF_P_/Q``", "``dac_data[63]``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.960", "``u_combiner.dac_data[32]$_DFF_P_/Q``", "``dac_data[32]``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.963", "``u_combiner.dac_data[50]$_DFF_P_/Q``", "``dac_data[50]``", "clk_sample"
   "cpg_top", "shift", "setup, slow", "+12.976", "``u_combiner.dac_data[45]$_DFF_P_/Q``", "``dac_data[45]``", "clk_sample"
   "cpg_top", "shift", "hold, fast", "+0.070", "``dac_enable``", "``u_combiner.enable_sample$_DFF_PP0_/D``", "clk_sample"

Mutants
-------

Sign-off's mutant check passed at every name. The draw moved with the RTL. The top's
draw caught 30 of 30 over all modules and 18 of 20 in control logic, and the tile's 29 of 30
and 17 of 20. The survivors are ``config_pending`` of a pair without its reset, as before, and
``u_geometry_feeder.read_address`` without its reset (top), and in the tile's draw the
navigation arbiter's constant, ``early_valid`` without its reset, a disabled pair allowed
to ask for words, all as before, and bit 11 of the tile's epoch-relative sample counter
stuck at 0, which is new. The locked bench runs every epoch at the shortest interval of
1,024 samples, so no slip offset reaches 2,048.

After R17, commit 2ea9af4 adds a long-epoch bench of ``cpg_top`` as an extra bench of the
coverage and mutant checks. ``signoff run --only lock,design,bench,coverage,mutants`` of
``cpg_tile`` and ``cpg_top`` on it then gave:

.. list-table::
   :header-rows: 1

   * - name
     - lines and branches
     - mutants, all and control
     - survivors
   * - ``cpg_top``
     - 99.3%, 98.8%
     - 30 of 30, 18 of 20
     - ``config_pending``, ``read_address``
   * - ``cpg_tile``
     - 100%, 99.6%
     - 29 of 30, 18 of 20
     - the arbiter's constant, ``early_valid``, a disabled pair's requests

The counter mutant is caught by the run ``epoch=5000,seed=1``. The 175 MHz names were
not run with it; the bench was run by hand at 5.714 ns, where it passes on the RTL and
fails on the mutant.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 0c2d1eb, with an empty ``HOME`` and the locked
limits beside it, gave 51 passed and 0 failed in 20 minutes. The tile's utilization and
floorplan checks count as open at both grades, listed in ``signoff/pending``, and every
other check passed.
