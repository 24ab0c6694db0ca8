Runs
====

Each row is one run of the flow at full size. Up to R3, slack is at the slow corner with
5% OCV and the setup uncertainty, after detailed placement with ideal clocks and estimated
wires. From R4 on, the figures are sign-off's, on extracted parasitics with propagated
clocks: setup at the slow corner, hold at the worst corner, and the DRC count of the kit's
deck. Area is the die of the level. A record of each run that decided something follows
the table, and the sign-off command's output of R35 is in ``runs/signoff/``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (mm2)
   * - R1
     - 2f671c0
     - tile, 4 pairs
     - detailed placement
     - +0.646
     - 0
     - not run
     - 3 gcell edges over capacity, with free tracks
     - not run
     - 1.214
   * - R1
     - 2f671c0
     - top, 4 pairs
     - detailed placement
     - +0.105
     - 0
     - not run
     - 8 gcell edges, with free tracks
     - not run
     - 9.462
   * - R2
     - 3a44543
     - tile, 2 pairs
     - detailed placement
     - -0.082
     - -0.93
     - not run
     - 1 gcell
     - not run
     - 0.630
   * - R2
     - 3a44543
     - top, 2 pairs
     - detailed placement
     - +0.30
     - 0
     - not run
     - not read
     - not run
     - 5.541
   * - R3
     - 9e44526
     - tile, 2 pairs
     - detailed placement
     - +0.972
     - 0
     - not run
     - 0 gcells
     - not run
     - 0.630
   * - R3
     - 9e44526
     - top, 2 pairs
     - detailed placement
     - +0.449
     - 0
     - not run
     - 26 gcells
     - not run
     - 5.541
   * - R4
     - cb86084
     - tile, 2 pairs
     - sign-off, SIGNOFF PASS
     - +1.032
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 0.629
   * - R4
     - cb86084
     - top, 2 pairs
     - sign-off, SIGNOFF PASS
     - +0.647
     - 0
     - +0.091 (fast)
     - 3 gcell edges one track over the derated capacity, none over the tracks
     - 0
     - 5.524

   * - R5
     - 54130ac
     - tile, 2 pairs
     - sign-off, SIGNOFF PASS
     - +1.032
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 0.629
   * - R5
     - 54130ac
     - top, 2 pairs
     - sign-off, SIGNOFF PASS
     - +0.548
     - 0
     - +0.111 (fast)
     - 3 gcell edges one track over the derated capacity, none over the tracks
     - 0
     - 5.524

   * - R6
     - 0cfce0d
     - tile, 2 pairs
     - sign-off, SIGNOFF PASS
     - +1.032
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 0.629
   * - R6
     - 0cfce0d
     - top, 2 pairs
     - sign-off, SIGNOFF PASS
     - +0.548
     - 0
     - +0.111 (fast)
     - 3 gcell edges one track over the derated capacity, none over the tracks
     - 0
     - 5.524

   * - R7
     - 36651df (release 1.0)
     - tile, 2 pairs
     - sign-off, SIGNOFF PASS
     - +1.032
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 0.629
   * - R7
     - 36651df (release 1.0)
     - top, 2 pairs
     - sign-off, SIGNOFF PASS
     - +0.548
     - 0
     - +0.111 (fast)
     - 3 gcell edges one track over the derated capacity, none over the tracks
     - 0
     - 5.524

   * - R8
     - 3ef7acf
     - tile, 175 MHz
     - routed; sign-off timing only
     - +0.956
     - 0
     - +0.083 (fast)
     - 0
     - not run
     - 0.629
   * - R8
     - 3ef7acf
     - top, 175 MHz
     - global route, stopped under the slack floor
     - -0.993 (global route)
     - -1.659
     - +0.098 (global route)
     - not read
     - not run
     - 5.524
   * - R9
     - ef91b27
     - tile, 175 MHz
     - routed; sign-off timing only
     - +0.549
     - 0
     - +0.085 (fast)
     - 0
     - not run
     - 0.629
   * - R9
     - ef91b27
     - top, 175 MHz
     - routed; sign-off timing and flat timing
     - +0.094
     - 0
     - +0.093 (fast)
     - not read
     - not run
     - 5.524
   * - R10
     - 1a8ad00, working tree
     - tile, 150 MHz
     - sign-off, SIGNOFF PASS
     - +1.240
     - 0
     - +0.093 (fast)
     - 0
     - 0
     - 0.629
   * - R10
     - 1a8ad00, working tree
     - top, 150 MHz
     - sign-off, SIGNOFF PASS
     - +0.458
     - 0
     - +0.116 (fast)
     - not read
     - 0
     - 5.524
   * - R10
     - 1a8ad00, working tree
     - tile, 175 MHz
     - sign-off, SIGNOFF PASS
     - +0.549
     - 0
     - +0.085 (fast)
     - 0
     - 0
     - 0.629
   * - R10
     - 1a8ad00, working tree
     - top, 175 MHz
     - sign-off, SIGNOFF PASS
     - +0.094
     - 0
     - +0.093 (fast)
     - not read
     - 0
     - 5.524

   * - R11
     - 6186721
     - tile, 150 MHz
     - sign-off, SIGNOFF PASS
     - +1.240
     - 0
     - +0.093 (fast)
     - 0
     - 0
     - 0.629
   * - R11
     - 6186721
     - top, 150 MHz
     - sign-off, SIGNOFF PASS
     - +0.488
     - 0
     - +0.117 (fast)
     - not read
     - 0
     - 5.524
   * - R11
     - 6186721
     - tile, 175 MHz
     - sign-off, SIGNOFF PASS
     - +0.549
     - 0
     - +0.085 (fast)
     - 0
     - 0
     - 0.629
   * - R11
     - 6186721
     - top, 175 MHz
     - sign-off, SIGNOFF PASS; stand-alone constraints check open
     - +0.094
     - 0
     - +0.093 (fast)
     - not read
     - 0
     - 5.524
   * - R12
     - 2a71454
     - tile, 150 MHz
     - sign-off, SIGNOFF PASS; every project script passes
     - +1.240
     - 0
     - +0.093 (fast)
     - 0
     - 0
     - 0.629
   * - R12
     - 2a71454
     - top, 150 MHz
     - sign-off, SIGNOFF PASS; every project script passes
     - +0.488
     - 0
     - +0.117 (fast)
     - not read
     - 0
     - 5.524
   * - R12
     - 2a71454
     - tile, 175 MHz
     - sign-off, SIGNOFF PASS; every project script passes
     - +0.549
     - 0
     - +0.085 (fast)
     - 0
     - 0
     - 0.629
   * - R12
     - 2a71454
     - top, 175 MHz
     - sign-off, SIGNOFF PASS; every project script passes
     - +0.094
     - 0
     - +0.093 (fast)
     - not read
     - 0
     - 5.524
   * - R13
     - b447ada
     - tile, 150 MHz
     - sign-off, SIGNOFF PASS; every project script passes; power baseline
     - +1.240
     - 0
     - +0.093 (fast)
     - 0
     - 0
     - 0.629
   * - R13
     - b447ada
     - top, 150 MHz
     - sign-off, SIGNOFF PASS; every project script passes; power baseline
     - +0.488
     - 0
     - +0.117 (fast)
     - not read
     - 0
     - 5.524
   * - R13
     - b447ada
     - tile, 175 MHz
     - sign-off, SIGNOFF PASS; every project script passes; power baseline
     - +0.549
     - 0
     - +0.085 (fast)
     - 0
     - 0
     - 0.629
   * - R13
     - b447ada
     - top, 175 MHz
     - sign-off, SIGNOFF PASS; every project script passes; power baseline
     - +0.094
     - 0
     - +0.093 (fast)
     - not read
     - 0
     - 5.524
   * - R14
     - 3bec7b4 settings, 1.1 RTL
     - tile, 150 MHz
     - final database and views, flow only
     - +1.220 (flow)
     - 0
     - +0.062 (flow, fast)
     - 0
     - not run
     - 0.629
   * - R14
     - 3bec7b4 settings, 1.1 RTL
     - top, 150 MHz
     - final database and views, flow only
     - +0.812 (flow)
     - 0
     - +0.106 (flow, fast)
     - 0
     - not run
     - 5.524
   * - R15
     - a728ac1
     - tile, 150 MHz
     - final database; stopped in sign-off, die sized from synthesis
     - +0.899 (flow)
     - 0
     - +0.065 (flow, fast)
     - 0
     - not run
     - 0.574
   * - R15
     - a728ac1
     - top, 150 MHz
     - final database; stopped in sign-off, die sized from synthesis
     - +0.612 (flow)
     - 0
     - +0.103 (flow, fast)
     - 0
     - not run
     - 5.123
   * - R15
     - a728ac1
     - tile, 175 MHz
     - final database; stopped in sign-off
     - +0.162 (flow)
     - 0
     - +0.055 (flow, fast)
     - 0
     - not run
     - 0.629
   * - R15
     - a728ac1
     - top, 175 MHz
     - final database; stopped in sign-off
     - +0.160 (flow)
     - 0
     - +0.031 (flow, fast)
     - 0
     - not run
     - 5.524
   * - R16
     - 737ec6b
     - tile, 150 MHz
     - sign-off, FAIL on the record only
     - +1.094
     - 0
     - +0.084 (fast)
     - 0
     - 0
     - 0.629
   * - R16
     - 737ec6b
     - top, 150 MHz
     - sign-off, stopped: netlist names a tie cell and its net alike
     - not read
     - not read
     - not read
     - not read
     - not run
     - 5.524
   * - R16
     - 737ec6b
     - tile, 175 MHz
     - sign-off, FAIL on the record only
     - +0.303
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 0.629
   * - R16
     - 737ec6b
     - top, 175 MHz
     - sign-off, stopped: netlist names a tie cell and its net alike
     - not read
     - not read
     - not read
     - not read
     - not run
     - 5.524
   * - R17
     - 8b660a7
     - tile, 150 MHz
     - sign-off, SIGNOFF PASS; every project script passes but the tile's utilization (open)
     - +1.094
     - 0
     - +0.084 (fast)
     - 0
     - 0
     - 0.629
   * - R17
     - 8b660a7
     - top, 150 MHz
     - sign-off, SIGNOFF PASS; every project script passes but the tile's utilization (open)
     - +0.849
     - 0
     - +0.121 (fast)
     - not read
     - 0
     - 5.524
   * - R17
     - 8b660a7
     - tile, 175 MHz
     - sign-off, SIGNOFF PASS; every project script passes but the tile's utilization (open)
     - +0.303
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 0.629
   * - R17
     - 8b660a7
     - top, 175 MHz
     - sign-off, SIGNOFF PASS; every project script passes but the tile's utilization (open)
     - +0.132
     - 0
     - +0.070 (fast)
     - not read
     - 0
     - 5.524
   * - R18
     - 4ccd477 with a trial die
     - tile, 150 MHz
     - detailed placement (flow's figures, ideal clocks)
     - +0.922
     - 0
     - not run
     - 0 congested gcells
     - not run
     - 0.579
   * - R18
     - 4ccd477 with a trial die
     - tile, 150 MHz, area recovery
     - detailed placement (flow's figures, ideal clocks)
     - +0.220
     - 0
     - not run
     - 0 congested gcells
     - not run
     - 0.579
   * - R18
     - 4ccd477 with a trial die
     - tile, 175 MHz
     - detailed placement (flow's figures, ideal clocks)
     - -0.001
     - -0.001
     - not run
     - 0 congested gcells
     - not run
     - 0.579
   * - R18
     - 4ccd477 with trial dies
     - top, 150 MHz
     - detailed placement (flow's figures, ideal clocks)
     - +0.355
     - 0
     - not run
     - 6 congested gcells
     - not run
     - 5.153
   * - R18
     - 4ccd477 with trial dies
     - top, 175 MHz
     - detailed placement (flow's figures, ideal clocks); SRAM reads close behind the tree
     - -0.623
     - -72.0
     - not run
     - 13 congested gcells
     - not run
     - 5.153
   * - R19
     - a659f92
     - tile, 150 MHz
     - sign-off, SIGNOFF PASS
     - +0.909
     - 0
     - +0.091 (fast)
     - 0
     - 0
     - 0.579
   * - R19
     - a659f92
     - top, 150 MHz
     - sign-off, SIGNOFF FAIL on the power goal (119.46 mW, at most 119.45)
     - +0.597
     - 0
     - +0.115 (fast)
     - 5 gcell edges over the adjusted capacity, none over the real
     - 0
     - 5.152
   * - R19
     - a659f92
     - tile, 175 MHz
     - sign-off, SIGNOFF PASS
     - +0.265
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 0.579
   * - R19
     - a659f92
     - top, 175 MHz
     - sign-off, SIGNOFF PASS; every project script passes
     - +0.320
     - 0
     - +0.042 (fast)
     - 2 gcell edges over the adjusted capacity, none over the real
     - 0
     - 5.152
   * - R20
     - 00da84a
     - tile, 150 MHz
     - sign-off, SIGNOFF PASS
     - +0.864
     - 0
     - +0.100 (fast)
     - 0
     - 0
     - 0.579
   * - R20
     - 00da84a
     - top, 150 MHz
     - sign-off, SIGNOFF PASS; every project script passes
     - +0.907
     - 0
     - +0.117 (fast)
     - 2 gcell edges over the adjusted capacity, none over the real
     - 0
     - 5.152
   * - R20
     - 00da84a
     - tile, 175 MHz
     - sign-off, SIGNOFF PASS
     - +0.393
     - 0
     - +0.090 (fast)
     - 0
     - 0
     - 0.579
   * - R20
     - 00da84a
     - top, 175 MHz
     - sign-off, SIGNOFF FAIL on a port without a buffer (scan_in[6])
     - +0.186
     - 0
     - +0.104 (fast)
     - 2 gcell edges over the adjusted capacity, none over the real
     - 0
     - 5.152
   * - R21
     - 546fbea
     - tile, 150 MHz
     - sign-off, SIGNOFF PASS
     - +0.864
     - 0
     - +0.100 (fast)
     - 0
     - 0
     - 0.579
   * - R21
     - 546fbea
     - top, 150 MHz
     - sign-off, SIGNOFF PASS; every project script passes
     - +0.731
     - 0
     - +0.117 (fast)
     - 5 gcell edges over the adjusted capacity, none over the real
     - 0
     - 5.152
   * - R21
     - 546fbea
     - tile, 175 MHz
     - sign-off, SIGNOFF PASS
     - +0.393
     - 0
     - +0.090 (fast)
     - 0
     - 0
     - 0.579
   * - R21
     - 546fbea
     - top, 175 MHz
     - sign-off, SIGNOFF PASS; every project script passes
     - +0.186
     - 0
     - +0.105 (fast)
     - 2 gcell edges over the adjusted capacity, none over the real
     - 0
     - 5.152
   * - R22
     - 951eba7
     - tile, 12 pairs, trials A to C and the rule at 60%
     - detailed placement; the rule's core places at 62.4%, A to C at 61.4% to 61.7%
     - +0.84 to +0.92
     - 0
     - not run
     - not run
     - not run
     - 0.848 (A)
   * - R22
     - 951eba7
     - tile, 12 pairs
     - routed, flow's own figures
     - +0.604
     - 0
     - +0.083 (fast)
     - 0
     - 0 router violations
     - 0.848
   * - R22
     - 951eba7
     - top, 12 pairs
     - routed, flow's own figures
     - +0.628
     - 0
     - +0.100 (fast)
     - 5 gcell edges over the adjusted capacity, none over the real
     - 0 router violations
     - 6.930
   * - R23
     - 951eba7
     - tile, 12 pairs
     - sign-off, SIGNOFF FAIL on the record check alone (no row before the first record)
     - +0.743
     - 0
     - +0.106 (fast)
     - 0
     - 0
     - 0.848
   * - R23
     - 951eba7
     - top, 12 pairs
     - sign-off, SIGNOFF FAIL: an antenna at a tile input (252.95 on Metal3), mean latency 2.815 ns against 2.8 ns
     - +0.752
     - 0
     - +0.113 (fast)
     - 5 gcell edges over the adjusted capacity, none over the real
     - 0
     - 6.930
   * - R24
     - c81e49e with the repair
     - tile and top, 150 MHz, from R21's databases
     - routed and GDS; strict antenna worst 179.0 and 178.3
     - not run
     - 0
     - not run
     - as R21
     - 0 router violations
     - as R21
   * - R25
     - 9ee527a
     - tile, 150 MHz
     - sign-off, SIGNOFF PASS
     - +0.874
     - 0
     - +0.094 (fast)
     - 0
     - 0
     - 0.579
   * - R25
     - 9ee527a
     - top, 150 MHz
     - sign-off, SIGNOFF PASS; every project script passes
     - +0.854
     - 0
     - +0.118 (fast)
     - 3 gcell edges over the adjusted capacity, none over the real
     - 0
     - 5.152
   * - R25
     - 9ee527a
     - tile, 175 MHz
     - sign-off, SIGNOFF PASS
     - +0.426
     - 0
     - +0.092 (fast)
     - 0
     - 0
     - 0.579
   * - R25
     - 9ee527a
     - top, 175 MHz
     - sign-off, SIGNOFF PASS; every project script passes
     - +0.223
     - 0
     - +0.102 (fast)
     - 3 gcell edges over the adjusted capacity, none over the real
     - 0
     - 5.152
   * - R25
     - 9ee527a
     - tile, 12 pairs
     - sign-off, SIGNOFF PASS
     - +0.766
     - 0
     - +0.109 (fast)
     - 0
     - 0
     - 0.848
   * - R25
     - 9ee527a
     - top, 12 pairs
     - sign-off, SIGNOFF PASS; every project script passes
     - +0.839
     - 0
     - +0.119 (fast)
     - 2 gcell edges over the adjusted capacity, none over the real
     - 0
     - 6.930
   * - R26
     - 303aa28
     - tile, 8 pairs, both grades
     - detailed placement, trial dies with spare cells: 61.5% and 61.6% placed
     - not timed
     - 
     - 
     - 
     - 
     - 0.587
   * - R26
     - 303aa28
     - top, 8 pairs
     - floorplan derived at 62% with spare cells
     - not timed
     - 
     - 
     - 
     - 
     - 5.243
   * - R26
     - 303aa28
     - tile, 12 pairs
     - detailed placement with area recovery, 61.9% placed
     - not timed
     - 
     - 
     - 
     - 
     - 0.848
   * - R27
     - c623da7
     - tile, 150 MHz
     - sign-off, SIGNOFF FAIL on record alone (figures moved by design)
     - +1.141
     - 0
     - +0.077 (fast)
     - not read
     - 0
     - 0.587
   * - R27
     - c623da7
     - top, 150 MHz
     - sign-off, SIGNOFF FAIL on record alone (figures moved by design)
     - +0.937
     - 0
     - +0.107 (fast)
     - not read
     - 0
     - 5.243
   * - R27
     - c623da7
     - tile, 175 MHz
     - sign-off, SIGNOFF FAIL on record alone (figures moved by design)
     - +0.470
     - 0
     - +0.084 (fast)
     - not read
     - 0
     - 0.587
   * - R27
     - c623da7
     - top, 175 MHz
     - sign-off, SIGNOFF FAIL on record alone (figures moved by design)
     - +0.187
     - 0
     - +0.090 (fast)
     - not read
     - 0
     - 5.243
   * - R27
     - c623da7
     - tile, 12 pairs
     - sign-off, SIGNOFF FAIL on record alone (figures moved by design)
     - +0.467
     - 0
     - +0.080 (fast)
     - not read
     - 0
     - 0.848
   * - R27
     - c623da7
     - top, 12 pairs
     - sign-off, SIGNOFF FAIL on record alone (figures moved by design)
     - +0.622
     - 0
     - +0.117 (fast)
     - not read
     - 0
     - 6.930
   * - R28
     - 3ed907f
     - tile, 150 MHz
     - sign-off, SIGNOFF PASS
     - +1.205
     - 0
     - +0.090 (fast)
     - not read
     - 0
     - 0.587
   * - R28
     - 3ed907f
     - top, 150 MHz
     - sign-off, SIGNOFF PASS; every project script passes
     - +0.557
     - 0
     - +0.115 (fast)
     - not read
     - 0
     - 5.243
   * - R28
     - 3ed907f
     - tile, 175 MHz
     - sign-off, SIGNOFF PASS
     - +0.454
     - 0
     - +0.083 (fast)
     - not read
     - 0
     - 0.587
   * - R28
     - 3ed907f
     - top, 175 MHz
     - sign-off, SIGNOFF PASS; every project script passes
     - +0.257
     - 0
     - +0.086 (fast)
     - not read
     - 0
     - 5.243
   * - R28
     - 3ed907f
     - tile, 12 pairs
     - sign-off, SIGNOFF PASS
     - +0.312
     - 0
     - +0.090 (fast)
     - not read
     - 0
     - 0.848
   * - R28
     - 3ed907f
     - top, 12 pairs
     - sign-off, SIGNOFF PASS; every project script passes
     - +0.699
     - 0
     - +0.121 (fast)
     - not read
     - 0
     - 6.930
   * - R28
     - 3ed907f
     - tile, 12 pairs, metal-only ECO
     - sign-off, SIGNOFF PASS; frozen: no cell added, removed, moved or resized, 14 nets rerouted
     - +0.312
     - 0
     - +0.090 (fast)
     - not read
     - 0
     - 0.848
   * - R28
     - 3ed907f
     - top, 12 pairs, metal-only ECO
     - sign-off, SIGNOFF PASS; frozen: no cell added, removed, moved or resized, 15 nets rerouted
     - +0.527
     - 0
     - +0.121 (fast)
     - not read
     - 0
     - 6.930
   * - R29
     - de48d07
     - top, 150 MHz, memory test trial
     - final, flow's report (not sign-off)
     - +0.720
     - 0
     - +0.100 (fast)
     - not read
     - 0 (router)
     - 5.243
   * - R29
     - de48d07
     - top, 175 MHz, memory test trial
     - final, flow's report (not sign-off)
     - +0.099
     - 0
     - +0.034 (fast)
     - not read
     - 0 (router)
     - 5.243
   * - R29
     - de48d07
     - top, 12 pairs, memory test trial
     - final, flow's report (not sign-off)
     - +0.498
     - 0
     - +0.102 (fast)
     - not read
     - 0 (router)
     - 6.930
   * - R30
     - working tree of the guard band
     - tile, 12 pairs, recovery guard band
     - final; sign-off's slack and electrical checks only
     - +0.557
     - 0
     - +0.088 (fast)
     - not read
     - 0 (router)
     - 0.848
   * - R31
     - 94541c2
     - tile, 150 MHz, mended RTL
     - final, flow's report at the scaled corners (not sign-off)
     - +0.701
     - 0
     - +0.062 (fast)
     - not read
     - 0 (router)
     - 0.587
   * - R31
     - 94541c2
     - top, 150 MHz, mended RTL
     - final, flow's report at the scaled corners (not sign-off)
     - +0.601
     - 0
     - +0.101 (fast)
     - not read
     - 0 (router)
     - 5.243
   * - R31
     - 94541c2
     - tile, 175 MHz, mended RTL
     - final, flow's report at the scaled corners (not sign-off)
     - +0.046
     - 0
     - +0.053 (fast)
     - not read
     - 0 (router)
     - 0.587
   * - R31
     - 94541c2
     - top, 175 MHz, mended RTL
     - final, flow's report at the scaled corners (not sign-off)
     - +0.099
     - 0
     - +0.053 (fast)
     - not read
     - 0 (router)
     - 5.243
   * - R31
     - 94541c2
     - tile, 12 pairs, mended RTL
     - final, flow's report at the scaled corners (not sign-off)
     - +0.338
     - 0
     - +0.050 (fast)
     - not read
     - 0 (router)
     - 0.848
   * - R31
     - 94541c2
     - top, 12 pairs, mended RTL
     - final, flow's report at the scaled corners (not sign-off)
     - +0.153
     - 0
     - +0.101 (fast)
     - not read
     - 0 (router)
     - 6.930
   * - R32
     - 122eca0
     - tile, 150 MHz
     - sign-off, SIGNOFF PASS
     - +0.978
     - 0
     - +0.078
     - not read
     - 0
     - 0.587
   * - R32
     - 122eca0
     - top, 150 MHz
     - sign-off, SIGNOFF PASS; make signoff exit 2 on the routed top's equivalence
     - +0.782
     - 0
     - +0.115
     - not read
     - 0
     - 5.243
   * - R32
     - 122eca0
     - tile, 175 MHz
     - sign-off, SIGNOFF PASS
     - +0.289
     - 0
     - +0.072
     - not read
     - 0
     - 0.587
   * - R32
     - 122eca0
     - top, 175 MHz
     - sign-off, SIGNOFF PASS; make signoff exit 2, the same
     - +0.311
     - 0
     - +0.045
     - not read
     - 0
     - 5.243
   * - R32
     - 122eca0
     - tile, 12 pairs
     - sign-off, SIGNOFF PASS
     - +0.664
     - 0
     - +0.075
     - not read
     - 0
     - 0.848
   * - R32
     - 122eca0
     - top, 12 pairs
     - stopped during sign-off
     - not read
     - not read
     - not read
     - not read
     - not read
     - 6.930
   * - R33
     - 456e0b5
     - tile, 150 MHz
     - sign-off, SIGNOFF PASS; make signoff exit 0
     - +0.978
     - 0
     - +0.078
     - not read
     - 0
     - 0.587
   * - R33
     - 456e0b5
     - top, 150 MHz
     - sign-off, SIGNOFF PASS; make signoff exit 0
     - +0.506
     - 0
     - +0.114
     - not read
     - 0
     - 5.243
   * - R33
     - 456e0b5
     - tile, 175 MHz
     - sign-off, SIGNOFF PASS; make signoff exit 0
     - +0.289
     - 0
     - +0.072
     - not read
     - 0
     - 0.587
   * - R33
     - 456e0b5
     - top, 175 MHz
     - sign-off, SIGNOFF PASS; make signoff exit 0
     - +0.140
     - 0
     - +0.100
     - not read
     - 0
     - 5.243
   * - R33
     - 456e0b5
     - tile, 12 pairs
     - sign-off, SIGNOFF PASS; make signoff exit 0
     - +0.664
     - 0
     - +0.075
     - not read
     - 0
     - 0.848
   * - R33
     - 456e0b5
     - top, 12 pairs
     - sign-off, SIGNOFF PASS; make signoff exit 0
     - +0.397
     - 0
     - +0.113
     - not read
     - 0
     - 6.930
   * - R33
     - 456e0b5
     - tile, 12 pairs, rehearsal
     - sign-off, SIGNOFF PASS; make signoff exit 0
     - +0.664
     - 0
     - +0.075
     - not read
     - 0
     - 0.848
   * - R33
     - 456e0b5
     - top, 12 pairs, rehearsal
     - sign-off, SIGNOFF PASS; make signoff exit 0
     - +0.348
     - 0
     - +0.113
     - not read
     - 0
     - 6.930

Records:
   * - R34
     - 0408610
     - top, 150 MHz, decoder without hold
     - final, flow's report at the scaled corners (not sign-off)
     - +0.588
     - 0
     - +0.101 (fast)
     - not read
     - 0 (router)
     - 5.243
   * - R34
     - 0408610
     - top, 175 MHz, decoder without hold
     - final, flow's report at the scaled corners (not sign-off)
     - +0.056
     - 0
     - +0.088 (fast)
     - not read
     - 0 (router)
     - 5.243
   * - R34
     - 0408610
     - top, 12 pairs, decoder without hold
     - final, flow's report at the scaled corners (not sign-off)
     - +0.478
     - 0
     - +0.101 (fast)
     - not read
     - 0 (router)
     - 6.930
   * - R35
     - b55d115
     - tile, 150 MHz
     - sign-off, SIGNOFF PASS; make signoff exit 0
     - +0.978
     - 0
     - +0.078
     - not read
     - 0
     - 0.587
   * - R35
     - b55d115
     - top, 150 MHz
     - sign-off, SIGNOFF PASS; make signoff exit 0
     - +0.854
     - 0
     - +0.115
     - not read
     - 0
     - 5.243
   * - R35
     - b55d115
     - tile, 175 MHz
     - sign-off, SIGNOFF PASS; make signoff exit 0
     - +0.289
     - 0
     - +0.072
     - not read
     - 0
     - 0.587
   * - R35
     - b55d115
     - top, 175 MHz
     - sign-off, SIGNOFF PASS; make signoff exit 0
     - +0.070
     - 0
     - +0.119
     - not read
     - 0
     - 5.243
   * - R35
     - b55d115
     - tile, 12 pairs
     - sign-off, SIGNOFF PASS; make signoff exit 0
     - +0.664
     - 0
     - +0.075
     - not read
     - 0
     - 0.848
   * - R35
     - b55d115
     - top, 12 pairs
     - sign-off, SIGNOFF PASS; make signoff exit 0
     - +0.748
     - 0
     - +0.114
     - not read
     - 0
     - 6.930
   * - R35
     - b55d115
     - tile, 12 pairs, rehearsal
     - sign-off, SIGNOFF PASS; make signoff exit 0
     - +0.664
     - 0
     - +0.075
     - not read
     - 0
     - 0.848
   * - R35
     - b55d115
     - top, 12 pairs, rehearsal
     - sign-off, SIGNOFF PASS; make signoff exit 0
     - +0.748
     - 0
     - +0.114
     - not read
     - 0
     - 6.930

.. toctree::

   r1_first_synthesis
   r2_two_pairs
   r3_reset_and_scan_budgets
   r4_routing_and_signoff
   r5_release_candidate
   r6_repeat
   r7_release
   r8_g175_first_placement
   r9_g175_closure
   r10_trial_both_grades
   r11_release_1_1
   r12_per_corner_constraints
   r13_power_baseline
   r14_shorter_trees
   r15_gates_first_run
   r16_tie_names
   r17_release_1_2
   r18_trial_placements
   r19_new_dies
   r20_pin_map
   r21_release_1_3
   r22_twelve_pair_gate
   r23_twelve_pair_first_signoff
   r24_antenna_margin
   r25_release_1_4
   r26_spare_trials
   r27_spare_signoff
   r28_release_1_5
   r29_memory_test_trials
   r30_twelve_pair_margin
   r31_mended_rtl_trials
   r32_equivalence_index
   r33_release_1_6
   r34_decoder_without_hold
   r35_release_1_7
