Runs
====

Each row is one run of the flow at full size. Slack is at the slow corner with 5% OCV and
the setup uncertainty, after detailed placement with ideal clocks and estimated wires;
hold, routing and DRC come with the clock tree and the router, which have not run yet.
Area is the die of the level. A record of each run that decided something follows the
table.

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

Records:

.. toctree::

   r1_first_synthesis
   r2_two_pairs
   r3_reset_and_scan_budgets
