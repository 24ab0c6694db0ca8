Petrel-CPG design review
========================

The plan was reviewed against the requirements before design work, by reviewers who had
no part in it, working concrete cases by reading and arithmetic. A second set of cases
was raised later from the plan and the requirements alone. Each row below is a case that
held against the plan as it then stood, the fix taken into the specification, and the
bench run or flow run that covers it. The bench runs are the ``+test=`` runs of the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - ``rst_sample_n`` alone falls while ``m_axis`` is held off mid-record, or while the
       host is mid-way through a slot write. The outgoing packet never reaches its end,
       and the decoder takes the next payload word as a header.
     - serious
     - The fabric side ends a cut outgoing packet with an aborted trailer and ``tlast``,
       and discards the rest of a cut incoming packet to its ``tlast``. A packet takes
       effect only at its ``tlast``.
     - run ``reset_sample``
   * - DR-2
     - ``rst_fabric_n`` alone clears the input FIFO's write pointer while the read side
       keeps its pointer, so stale words are replayed.
     - serious
     - Each reset also reaches the other domain, so both sides of each FIFO are cleared
       together.
     - run ``reset_fabric``; sign-off crossings
   * - DR-3
     - Ambiguity and slip count read from a table after the scheduler raised them do not
       match the phase captured at the epoch edge.
     - serious
     - Ambiguity, slip count and the ramp flag live in the pair, change when the ramp
       starts, and are captured on the epoch edge with the phase.
     - run ``slip_truth``
   * - DR-4
     - A pair enabled for an epoch has its clock gate closed on the load edge and runs on
       stale parameters; stale products leak into the sums; a slip to a disabled pair is
       booked but never runs.
     - serious
     - Strobe and enable registers run on the free clock; the gate opens with a pending
       enable and the strobe one edge ahead; the sum mask opens with the first new
       product; slips to disabled pairs are dropped and counted.
     - run ``enable``
   * - DR-5
     - A second slip on a pair replaces a running ramp; a slip near the start of an epoch
       cannot reach the tile in time; twenty slips overrun a radix-2 divider.
     - serious
     - Commands go out an epoch ahead into a slot armed by the strobe and take the bus
       ahead of preload words. A ramp is never cut. The divider is radix 4.
     - run ``slips``
   * - DR-6
     - A bank not committed in time makes the strobe reload stale shadows, so every phase
       jumps back; withholding the strobe leaves slips unmatched.
     - moderate
     - The strobe carries ``epoch_load``. Without it no pair loads, while truth capture
       and the counter clear happen on every strobe.
     - run ``late_bank``
   * - DR-7
     - Frequency and rate need 80 bits of one 64-bit word, so a fourth geometry word would
       break the four-cycle update.
     - moderate
     - Word 0 holds phase and gains, word 1 the frequency, word 2 rate and code rate.
     - run ``extremes``; figure ``epoch_update_cycles_per_pair`` in run ``workload``
   * - DR-8
     - One scan port pair cannot serve chains kept in one clock domain, and one chain
       would hold about 19,000 flops.
     - moderate
     - Eight chains a tile, seven sample chains and one fabric chain at the top, each on
       its own port pair, at most about 600 flops each.
     - scan-shift simulation through every chain of both levels (``scan-check``)
   * - R2-1
     - A reset in one domain clears FIFO flops asynchronously that feed running logic in
       the other, inside that logic's setup window.
     - serious
     - The peer reset is synchronized on both edges and used as a synchronous clear. Its
       synchronizer is shorter than the pointer synchronizers, so reads and writes on the
       running side stop no later than the cleared pointers arrive.
     - runs ``reset_sample`` and ``reset_fabric``; sign-off crossings
   * - R2-2
     - A bank committed after its epochs is applied at its next turn, eight epochs late,
       and marked applied; "in use" was undefined for an uncommitted bank.
     - serious
     - Each slot header holds its epoch number and a slot loads only on a match. A bank
       is in use from commit to release, and is released at the strobe of its last slot.
     - run ``late_bank``
   * - R2-3
     - A second slip on one pair in one epoch can only be sent after the strobe, and then
       starts at once, far ahead of its offset; a waiting command can be armed over.
     - serious
     - A command sent in its own epoch waits for its offset and starts at once only if
       that has passed. Each pair reports its slot as free, and the scheduler waits for
       it.
     - run ``slips``
   * - R2-4
     - After a fabric-only reset the decoder joins the next packet to the one that was
       cut.
     - serious
     - When the sample domain sees a fabric reset, the decoder drops its open packet and
       the packet sources drop theirs, so both sides restart at a packet boundary.
     - run ``reset_fabric``
   * - R2-5
     - The DAC output budget of 2.13 ns leaves out the clock insertion delay, and the
       clock would enter at the far edge of the die.
     - moderate
     - Port budgets count from the mean clock arrival at the port registers, and the
       sign-off holds those registers near that mean. ``clk_sample`` enters at the east
       edge, next to the DAC registers.
     - sign-off slack and clocks at the top, and flat timing (``flat-timing``)
   * - R2-6
     - The rover's differential code delay and starting phase cannot be set, and a
       reused pair starts with its previous satellite's offset.
     - moderate
     - The pair configuration holds the initial rover offset and the base and rover code
       states. They load on the strobe that enables the pair, which also clears its
       ambiguity, slip count and slip slot.
     - run ``enable``

Speed grade at 175 MHz
----------------------

The specification's section on the 175 MHz grade was reviewed in one round, by reading
and arithmetic, before its first run. Each row is a case that held against the grade's
first plan, the fix taken into the specification, and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SG-1
     - A DAC budget scaled to 65% of 5.714 ns (3.714 ns) takes 0.62 ns from the DAC
       interface block, whose clock-to-output, setup and wire do not shrink with our
       clock. Held at 4.333 ns, 1.18 ns is left inside, and ``dac_enable`` used 1.55 ns
       in the 150 MHz layout, partly in hold buffers.
     - serious
     - The DAC budget stays 4.333 ns in and out. Every DAC port has its register locked
       at its pin with only the port buffer between, and its hold padding is sized to the
       fast corner's need alone.
     - sign-off port checks of ``cpg_top_g175`` at 4.333 ns; the DAC paths in the grade's
       run records; flat timing (``flat-timing``)
   * - SG-2
     - The first ``m_axis`` word after a reset spends about 60 ns on ``clk_sample``. At
       5.714 ns that share shrinks by nearly one fabric period, and a bench that keeps the
       150 MHz period and its figure of 17 never runs the grade's clock or fails there.
     - serious
     - Counts that cross clock domains depend on the sample period. The first-transfer
       bench takes the period and its expected figures as parameters, and each grade's
       figures are stated.
     - ``reset-first-transfer`` at 6.667 and 5.714 ns, four phases each (17 and 16);
       ``reset-first-transfer-fails``, which sees the bench fail on the other grade's
       figure
   * - SG-3
     - Keeping the die left the tile about 1,200 um2 for upsizing and hold buffers
       (61.8% placed against the 62% edge of the utilization check), and deriving each
       outline from its own synthesis at 5.714 ns would give another outline.
     - serious
     - The grade keeps the released outlines. The area for its repairs comes back from
       paths with slack in the tile, and the tile alone may grow to its die limit of
       635,000 um2 inside the top's row, keeping the top's die, pins and grid.
     - placed utilization and area added by repair per level in the grade's run records;
       ``utilization``; die goals of both sign-off names


Power recovery (release 1.2)
----------------------------

The specification's section on clock gating and leaner trees was reviewed in one round,
by reading and arithmetic, before its first run. Each row is a case that held against
the first plan of the release, the fix taken into the specification, and the run or test
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-1
     - A new gate behind the pair's gate puts two gates and their buffers in series on
       its branches, a few hundred ps at the slow corner. The tree builder delays every
       other branch to balance them, so the tile's 1.56 ns insertion grows, and with it
       the top's latency, which clocks each tile pin early by that insertion. The
       balancing buffers burn power on the busiest registers.
     - serious
     - Gates are not nested. Each new gate is fed from the free-running clock, and its
       enable is the group's load enable together with the pair's gate enable. The tile's
       mean insertion at the slow corner stays at or below 1.56 ns.
     - sign-off goal on ``clock_arrival_clk_sample_func_slow_1p08V_125C_ns`` of both tile
       names; ``clock-report`` (tree levels and insertion per corner) in the release's run
       records
   * - PR-2
     - The navigation window moves on the code NCO's bit boundary, and the slip ramp's
       running registers load on the ramp compare. Both classes closed at 175 MHz only
       after repair. As gate enables they must arrive before the gate's earlier clock and
       its setup time, which first placement with ideal clocks does not show.
     - serious
     - Those groups keep their multiplexer. Every gate's enable is checked from placement
       on with a margin for the gate's branch delay, and again with propagated clocks
       behind the tree.
     - ``gate-check`` at both grades (placed with the branch margin, and after the tree);
       ``gate-check-fails``; sign-off's slack check, which times every gate's enable
   * - PR-3
     - The top tree's 600 um spacing saves about 3 mW at 150 MHz but nothing at 175 MHz,
       which has it, while the gates' own power and any balancing buffers count against
       both grades.
     - serious
     - Savings are budgeted for each grade, the gates' own power included, and checked on
       the first routed tile of each grade. A shortfall is met with another saving, never
       a lower target.
     - ``power-classes`` on the first routed tile of each grade; sign-off goal on
       ``power_mw`` of both top names (153.0 and 175.0 mW in release 1.2, and release
       1.2's own 119.45 and 139.14 mW from release 1.3)
   * - PR-4
     - Gates inserted by synthesis would not be in the RTL. The benches, the four-state
       run and the mutants would never see the gates that timing and power are signed off
       with, and equivalence would have to prove a multiplexer equal to a gated clock.
     - serious
     - Every new gate is written in the RTL as an instance of ``cpg_clock_gate``.
       Synthesis keeps instantiated gates and infers none.
     - bench, coverage and mutants on the RTL; ``reset-x``; equivalence of the placed and
       routed netlists; scan shift through every chain

Area recovery (release 1.3)
---------------------------

The specification's section on the new outline was reviewed in one round, by reading and
arithmetic on the records of release 1.2, before its first run. AR-0 is the fault of the
release 1.2 plan that left the tile's utilization open. Each row is a case that held
against the plan as it then stood, the fix taken into the specification, and the run or
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - AR-0
     - The release 1.2 plan asked for the released outlines and for the utilization band
       together. The gates took 32,077 um2 out of the tile, so on the kept core it started
       at 54.5% and placed at 56.8%, under 58%.
     - serious
     - One new outline for both grades. The band is the target, and the outline follows
       from it.
     - ``check`` and ``utilization`` at both grades in R18 and R21; ``signoff/pending``
       empty
   * - AR-1
     - A core sized for the starting figure alone (705.60 x 786.24 um, 554,770 um2) starts
       the 150 MHz tile at 59.8% and, with R17's 13,800 um2 of repair, places it at 62.3%,
       over the 62% that the utilization check allows.
     - serious
     - The shared die is sized from trial placements, so that both figures of both grades
       sit inside their bands with margin. The trials give a window of 557,100 to
       562,200 um2, and the core of 559,713 um2 starts the 150 MHz tile at 59.3% and
       places it at 61.7%. Area recovery at 150 MHz was tried and left out, because the
       start bounds the window and recovery cost 0.165 ns of flat setup margin.
     - R18 (trials of both grades, with and without recovery); ``check`` and
       ``utilization`` in R21
   * - AR-2
     - The 175 MHz grade was never run on a smaller die. On the derived die its
       333,013 um2 and 11,033 um2 of repair would place at 62.0%, and its tile has
       +0.303 ns of setup slack, so more recovery costs slack that it does not have.
     - serious
     - Both grades are placed on the candidate die before it is fixed, and the die is set
       from the larger of their placed areas. The 175 MHz tile keeps its released
       recovery setting.
     - R18 (175 MHz trial: 59.5% and 61.5%, worst slack at placement -0.001 ns); the
       sign-off run R21 of ``cpg_tile_g175`` and ``cpg_top_g175``
   * - AR-3
     - Die caps of 575,000 and 5,130,000 um2 were 0.2% over one run's dies. The smallest
       tile that places inside the band is one row taller, 576,609 um2, and four of them
       push the top to 5,143,955 um2, both over the caps.
     - serious
     - The caps are 590,000 um2 for the tile and 5,250,000 um2 for the top. The project's
       own goals stand about 1% over the dies of R18 and under the caps: 585,000 um2 for
       the tile (578,929 um2) and 5,200,000 um2 for the top (5,152,506 um2).
     - sign-off goals on ``die_area_um2`` in all four ``signoff/*.toml``; the locked
       outline goals

Twelve pairs (release 1.4)
--------------------------

The specification's section on the twelve-pair derivative was reviewed in one round
against the requirements, the run records, the RTL, the locked testbench, the flow's
settings and scripts and the locked limits, before its first run. Each row is a case that
held against the plan as it then stood, the fix taken into the specification and the
flow, and the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - TP-1
     - ``rtl/cpg_config.vh`` set ``PAIRS_PER_TILE = 2`` with no way to change it, and
       every RTL file includes it from beside it. An include folder ahead of ``rtl/`` is
       not taken by synthesis, which searches the including file's folder first, while the
       bench has no copy beside it and would take it: the derivative would build eight
       pairs under a twelve-pair bench (records of 35 words against 51), or, with a define
       alone, eight pairs under an eight-pair bench that passes under the derivative's
       name.
     - serious
     - One define sets the parameter, with 2 as the default. ``RTL_DEFINES`` of the
       derivative's build passes it to synthesis, the equivalence reference, every RTL
       simulation, the bench file list, the design files and the model. The flow stops
       before the tile's floorplan unless the synthesized tile holds a third pair and the
       bench and the model report twelve pairs and 51-word records.
     - ``size-check`` of each build and ``size-check-fails`` (the derivative's
       expectations fail on the eight-pair tile) in CI; the eight-pair netlists of both
       grades byte for byte as in R21, and ``equiv-release`` against the RTL of release
       1.3 (R22); the derivative's bench in R22 and in its sign-off runs
   * - TP-2
     - The plan's tile die of 871 x 969 um was smaller than its own core plus the flow's
       margins (10.56 x 15.12 um in the tile, 40.32 x 45.36 um at the top). Recomputed,
       the top is about 6.94 mm2, 0.9% under the 7 mm2 outline, and about 5,000 um2 more
       cells in each tile take the margin.
     - serious
     - Synthesis and trial placements decide the derivative before any other work. The
       tile may recover area off its critical paths and may sit anywhere in its window,
       and the top is derived at 62%, not moved up its band to fit.
     - R22: tile of 872.64 x 971.46 um at 59.2% and 61.6%, without area recovery; top
       derived at 62% as 3,696.00 x 1,874.88 um (6.93 mm2), 1.0% under the outline;
       ``check`` and ``utilization`` of the derivative in its sign-off runs
   * - TP-3
     - At 1,496 flops a pair the three-pair tile needs (3,359 + 1,496) / 8, about 607
       flops a chain. The top cannot add chains, because ``scan_in[39:0]`` is fixed, and
       the tile's settings and the floorplan check held every level to 600, so the
       derivative's tile would stop at scan stitching.
     - serious
     - Each build takes its chain bound from its own figure of the specification through
       its own settings (610 flops in the derivative), and the floorplan check reads the
       bound of the build. The eight-pair grades keep 600.
     - stitching of R22 (eight chains of 607 and one of 602 flops); ``check`` and
       ``scan-check`` of every build
   * - TP-4
     - The derivative's views define cells named ``cpg_tile`` and ``cpg_top`` with another
       outline and wider per-pair ports, and the eight-pair hand-off on the same commit
       has cells of the same names that cannot replace them.
     - moderate
     - The derivative's hand-off stands in its own folder and manifest, and the
       integration notes say which views belong together.
     - ``make GRADE=p3 handoff handoff-check`` from a clean checkout of the release commit
       (R25); the integration notes

Spare cells and a metal-only ECO (release 1.5)
----------------------------------------------

The specification's sections on spare cells and the metal-only ECO were reviewed in one
round, by reading and arithmetic, against the requirements, the run records R18, R19 and
R25, the utilization rule, the flow's scan, gate and floorplan checks, sign-off's notes
and the locked limits, before the trial placements of R26. Five faults were shown, and a
sixth was found while they were checked. Each row is a case that held against the plan as
it then stood, the fix taken into the specification and the flow, and the run or check
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SC-1
     - R25 places the 150 MHz tile at 61.71% of its 559,713 um2 core, 1,640 um2 under the
       62% ceiling, and sixteen clusters of about 4,100 um2 in all take it to about 62.4%.
       Area recovery gave 2,277 um2 back in R18 but cost 0.26 mW a tile in R19, 1.04 mW
       for the block against the 0.85 mW left under its power goal. A larger die whose
       starting figure counts the synthesized cells alone would start at about 58.9%,
       under the band.
     - serious
     - The starting figure counts the spare cells, as it counts scan flops. The
       eight-pair die grows by the least that keeps both grades inside both bands, within
       release 1.3's caps and without area recovery at 150 MHz. The twelve-pair tile
       keeps its outline and recovers area, because its build has no power goal and its
       top has no room for a larger tile. Trial placements of all three builds come
       first.
     - R26 (trial placements of the three builds); ``utilization`` and ``check`` in the
       sign-off run of every build (R28: tiles 61.5%, 61.6% and 61.9% placed, tops 62.7%,
       62.8% and 62.9%)
   * - SC-2
     - With two flops a cluster, the 50 spare flops of the twelve-pair tile give 4,901
       flops on eight chains, about 613 a chain against the bound of 610. The plan leaned
       on sign-off's scan check, which traces no chains, while the floorplan check holds
       every scan flop to one chain.
     - serious
     - Spare flops are scan flops on the chains, and the bounds stay at 600 and 610. The
       twelve-pair tile's clusters hold one flop, so its spare flops and quarter enables
       take the 29 flops of room.
     - the chain and spare-cluster checks of the floorplan check (``check``);
       ``spare-check-fails``, which sees the check fail with one cluster removed; the
       twelve-pair tile's eight chains of 610 flops in R26
   * - SC-3
     - The gate check times every cell with GATE and GCLK pins, so a spare gate with a
       tied enable reads as not timed. With one spare gate a level, an ECO that needs one
       spare flop opens the gate in all four tiles, which share a master, about 1.0 mW in
       the eight-pair block against the 0.85 mW left.
     - moderate
     - One spare gate for each quarter of a level's core. Its enable comes from a
       register on the free-running clock that resets low with D tied low, and a quarter
       is opened by a metal change at that register's D pin. Power is reported with every
       spare gate closed and with one quarter open.
     - ``gate-check``, which times each quarter gate's enable; the power of the spare
       report (``spare-report``) with every gate closed and with one quarter open (R28:
       118.69 mW closed and at most 119.17 mW with one quarter open at 150 MHz)
   * - SC-4
     - An ECO net whose long run lies on the top signal layer (Metal4 in the tile, Metal5
       at the top) has no higher layer for a jumper. The router's repair adds a diode,
       which changes the base layers, and the plan only recorded such a net, so the
       change would fail sign-off's antenna check and the strict deck.
     - serious
     - Each cluster holds two spare diodes that an ECO joins to a net by metal. The ECO
       stage mends antennas only with jumpers and spare diodes, and fails on any net that
       it cannot mend.
     - the antenna step of the metal-only ECO stage (``flow/metal_eco.tcl``); the strict
       antenna deck (``tile-antennas``, ``top-antennas``) on the rehearsal's GDS (R28:
       no diode added, 180.0 at both levels)
   * - SC-5
     - A sign-off configuration includes the locked limits of its own name, and there
       were none for ``cpg_tile_p3_eco`` and ``cpg_top_p3_eco``, so the lock check fails.
       The locked testbench, its file list and the model package take no define for the
       rehearsal, so a change that shows at the ports fails the bench on the rehearsal's
       RTL.
     - serious
     - Limits for both names are locked, equal to the derivative's. The RTL, model and
       bench changes are patches in ``eco/`` that make applies to copies. Each rehearsal
       configuration has a ``[frozen]`` table and its own targets.
     - the locked limits of ``cpg_tile_p3_eco`` and ``cpg_top_p3_eco``; the patches in
       ``eco/``; the rehearsal's configurations (R28: SIGNOFF PASS at both names)
   * - SC-6
     - The plan had the project compare the ECO's GDS with the release's below Metal1.
       Sign-off's ``[frozen]`` check does that with ``base_layers``, and the requirements
       rule out sign-off checks of the project's own. They also ask ``make signoff`` to
       build the ECOs.
     - moderate
     - The ``[frozen]`` table, started from the release's final database, judges the
       change, with the base layers, pins, pin order, outline and ports kept. The project
       writes no comparison, and ``make signoff`` of the derivative builds and signs off
       the rehearsal.
     - the ``[frozen]`` table of the rehearsal's configurations; no comparison of the
       project's own (R28: no cell added, removed, moved or resized, 14 and 15 nets
       rerouted)

Memory self-test (release 1.6)
------------------------------

The plan's section on the memory self-test was reviewed in one round, by reading and
arithmetic, against the requirements, the macros' data sheets and Liberty views, the
clock-tree script, the admission of the packet decoder and the utilization and scan
figures of R28. Six faults were shown. The last column names the run or check that covers
each fix, and says where that run has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MT-1
     - The tree script detaches only ``A_CLK`` and hangs it on the early branch, so an
       ``A_BIST_CLK`` on the same net stays an ordinary sink 0.75 to 0.95 ns later. The
       macro runs its array from ``A_BIST_CLK`` in BIST mode while the Liberty view times
       ``A_DOUT`` from ``A_CLK`` alone, so a BIST read reported at +0.5 ns has about
       -0.3 ns on silicon at 175 MHz, unseen by a gate-level run without delays.
     - serious
     - Both clock pins of each macro hang on the same early branch. The clock report
       gives both arrivals of every macro at every corner and fails when they differ by
       more than a few picoseconds. Each grade's SRAM clock lead is derived again with
       the BIST inputs counted.
     - ``make clock-report`` of every build, seen to fail on a 175 MHz layout with
       ``A_BIST_CLK`` on the ordinary tree (316 to 1,397 ps apart) and to pass on the
       trial layouts of R29 and on the release's layouts of R33 at every build
   * - MT-2
     - ``PAIR_CONFIG`` with the enable set, then ``MEM_TEST``: the pair still reads
       disabled until its next strobe, so the test is taken, while configuration C makes
       the pair's navigation window request two words that the fetcher serves next to or
       inside BIST mode.
     - serious
     - The test is refused with code 6 while a configuration is pending, a word is on
       the parameter bus or a request is in the fetcher. ``A_BIST_EN`` changes only
       after a cycle with no port of any macro enabled.
     - The bench's ``mem_test_modes`` run, one case for each clause that the ports can
       reach (passing on commit e1a9bfd at eight and twelve pairs); the fetcher's hold is
       reached by no run
   * - MT-3
     - Sign-off's gate-level check runs only the design's bench, which never sent the new
       packet, and a bench may not force a stuck bit inside the design.
     - serious
     - The bench is unlocked for this release and gains runs for the test within twelve
       runs and 40 seconds. The injected faults are sign-off's planted faults, patches to
       a copy of an SRAM wrapper with a test that prints the predicted memory, address and
       element.
     - The bench's ``mem_test`` and ``mem_test_modes`` runs and the ``[[fault]]`` entries
       of the tops' sign-off configurations (the faults check passes on the 150 MHz top,
       each fault printing its predicted line); sign-off's faults and gate-level checks
       pass at every top in R33
   * - MT-4
     - 350 scan flops alone take about 23,000 um2, so 15,000 um2 was about half the true
       figure, and 33,000 um2 would start the twelve-pair top at about 62.8% against 63%.
     - moderate
     - The test is budgeted at about 250 flops and 26,000 um2. The first synthesis gives
       the true size, and a twelve-pair top whose band cannot hold it is derived again at
       62% with its tiles unchanged.
     - R29: +288 flops and 27,717 to 28,467 um2 a top before the scan swap; tops start at
       62.5% to 62.7% and place at 63.3% to 63.4%, chains 569 to 576
   * - MT-5
     - The Liberty view charges ``A_BIST_CLK`` from ``A_BIST_MEN``, ``A_BIST_WEN`` and
       ``A_BIST_REN`` whatever ``A_BIST_EN`` is, about 34 mW at 150 MHz if they were left
       high, against 0.76 mW of room under the power goal.
     - serious
     - The three pins and ``A_BIST_EN`` reset low and stay low whenever no test runs,
       and all four are low while ``test_mode`` is 1.
     - Four-state reset run on the test's RTL (passing); power of every build with the
       test idle in R33, within the eight-pair goals
   * - MT-6
     - No test of a fabric reset alone during a test or of the test started on the first
       cycle that a reset allows, no running clock behind the result packet, no tile
       layout named for the rehearsal, and no claim about physical neighbours although
       the data sheet gives a scrambling.
     - moderate
     - The bench runs both reset cases and the first-cycle start. The result registers
       hold behind the closed gate and a free-running path sends them. The rehearsal
       starts from this release's final databases. The specification says why the data
       sheet's scrambling is not used.
     - ``mem_test_modes`` run; the interface's section on the memory self-test; the
       rehearsal's sign-off from the release's final layouts in R33
