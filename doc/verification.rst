Petrel-CPG verification
=======================

The design is verified against Petrel-CPG interface by a self-checking top-level
testbench, a bit-exact reference model in Python, and a few short checks of the built
design. The testbench was written from the interface alone, by an engineer who did not
write the RTL. It holds its own reference model in SystemVerilog, drives the host link as
an AXI4-Stream master on ``clk_fabric``, takes ``m_axis`` with random and long hold-offs,
and compares ``dac_data`` with its model on every sample cycle. The tile is tested where
it stands in the top, so the same runs serve both levels.

Testbench runs
--------------

Each run is a ``+test=`` plusarg of ``cpg_top_tb``, and a run may name a second test with
``+then=``, which follows the first after a new power-up, because sign-off takes twelve
runs at most. The twelve runs take about 20 s together in the simulator.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - every pair enabled, epochs at the shortest interval, slips, host traffic and
       truth records, and the four figures of the specification
   * - ``reset_sample``
     - ``rst_sample_n`` alone in mid-packet on both streams, the aborted trailer, the
       discard of the cut packet, a packet in the first cycle after the reset, and a
       pending configuration cut by the reset (DR-1, R2-1)
   * - ``reset_fabric``
     - ``rst_fabric_n`` alone with both FIFOs holding words and the decoder mid-packet,
       no word replayed, truth records dropped and counted, a packet in the first cycle
       after the reset (DR-2, R2-1, R2-4)
   * - ``slip_truth``, then ``truth_cut``
     - a slip just after an epoch with ``m_axis`` held off, every record checked (DR-3);
       then pulses 2 to 30 edges apart with every word taken, and ``m_axis`` held across
       one to three strobes from every point of a record, each record checked to keep its
       epoch number and status before a cut trailer, no record sent whose header was not
       taken, and ``truth_incomplete`` counting both
   * - ``enable``, then ``config_overlap``
     - pairs enabled and disabled at epochs, the configuration loaded on the enabling
       strobe, a slip to a disabled pair (DR-4, R2-6); then a second ``PAIR_CONFIG`` to a
       pair before the strobe of the first, with the pulse 6 to 16 edges after its last
       word, each strobe showing exactly one whole outcome (the first applied, or
       withdrawn by the second's word A), both outcomes seen, and the second applied at
       the next strobe
   * - ``slips``
     - overlapping slips, offsets 0 to 10, twenty slips in one shortest epoch, a second
       slip on one pair in one epoch, each ramp's total (DR-5, R2-3)
   * - ``late_bank``
     - a bank committed after its epochs, an early pulse, a write to a bank in use (DR-6,
       R2-2)
   * - ``extremes``
     - extreme values in every field, rounding and saturation at each reachable scale,
       ``dac_enable`` toggling (DR-7)
   * - ``errors``, then ``config_repeat``
     - every error code and the error packet; then two ``PAIR_CONFIG`` packets to one
       pair and ``READ_STATUS`` with no epoch pulse, the status packet within 2,000 edges
       and the later configuration applied whole at the first strobe, a refused
       ``MEM_TEST`` between configurations of every pair with the link drained before any
       pulse, and eight epochs with three configurations of a disabled pair before each
       strobe among slips, geometry and status requests, every packet taken at once
   * - ``code_nav``
     - code rates that exercise the low carries of the chip-fraction adder, a navigation
       bit boundary in every pair, and host writes to buffer B while every pair fetches
       from it
   * - ``mem_test``
     - ``MEM_TEST`` after reset, the result packet against the model with every memory
       passing and ``mem_test_cycles`` 5,904, a strobe and a ``READ_STATUS`` during the
       test, then traffic and truth records on rewritten memories
   * - ``mem_test_modes``
     - each refusal of the admission rule with code 6 and the test taken once it clears,
       codes 2 and 3 ahead of 6, a sample-domain reset and a fabric-domain reset alone
       during a test, and ``MEM_TEST`` on the first transfer after each reset

The workload run prints ``output_words_per_cycle`` 1.0, ``epoch_update_cycles_per_pair``
4.0, ``epoch_latency_cycles`` 4 and ``phase_to_output_cycles`` 11. The latency figures
are measured at the ports: the bench runs models with other load delays and pipeline
depths beside its own, and only 4 and 11 match the output.

Coverage and mutants
--------------------

Sign-off's coverage and mutant checks run on the RTL in CI. In R35 the twelve runs reach
99.1% of the lines and 98.8% of the branches at the top, and 100% and 99.6% in the tile. What they miss is the decoder's handling of a
fabric reset at three points of a packet, one default arm of its state machine, one arm
of the navigation window's fill, and the reset synchronizer's bypass in test mode.

The draw follows the RTL, so the clock gates of release 1.2 moved it. In R17 the top's
draw catches 30 of 30 mutants over all modules and 18 of 20 in control logic. Its two
survivors:

- ``config_pending`` of pair 7 without its reset. After a reset such a pair still thinks a
  configuration is pending, but its enable was cleared, so the next strobe leaves it
  disabled and loads nothing. Its only trace is two reads of navigation buffer A, which
  can delay a host write to that buffer by one cycle in the first twenty cycles after the
  reset, and the interface leaves that latency open.
- ``u_geometry_feeder.read_address`` without its reset. After a reset the feeder waits
  for a committed bank, and the gate of that register is open on every waiting cycle, so
  the register is loaded on the first edge after the reset and before any read of the
  geometry queues uses it.

The second is argued from the RTL, not from a run. The tile's draw catches 29 of 30 and
17 of 20. Three of its survivors were built into a copy of release 1.1's RTL and run
through all ten runs with a signature of every output port on every edge, and the
signatures equal the original's in every run. The code that they mutate is the same in
release 1.2, and those runs were not repeated on it:

- The navigation arbiter granting pair 0 when nothing asks only rewrites the index that
  the pair already awaits, or one that its next request replaces.
- ``early_valid`` without its reset matters only once the pair may ask for words, which
  takes a configuration whose restart clears it.
- A disabled pair allowed to ask for words, as if enabled, fetches two words of its store
  once after reset, which its first configuration discards. Its only trace is the timing
  of host writes to the navigation buffers, which the interface leaves open.

In R21, on the same RTL, both grades drew the same mutants, and with the long-epoch bench
in the draw the same five survived: the top's two and the tile's first three above.

The fourth, new in R17, was a gap of the bench: bit 11 of the tile's epoch-relative
sample counter stuck at 0. A slip whose offset is 2,048 samples or more then starts on
the next strobe instead of its own sample, and the bench runs every epoch at the
shortest interval of 1,024 samples, so it never schedules such an offset. The long-epoch
bench below catches it, so with it the tile's draw catches 18 of 20 in control logic.

In R33 (release 1.6) the draw moved with the memory test and the two mends, and R35
(release 1.7) drew the same survivors at both eight-pair grades. At 150 MHz
the tile's draw catches 96.7% over all modules and 95% in control logic, and the top's the
same. Its survivors are the arbiter's grant of pair 0 and ``early_valid`` without its reset
in the tile, and ``config_pending`` of pair 7 without its reset at the top, all three
argued above, and one new one at the top: ``first_fail`` of memory 3 stuck at 0 in the
controller, which would let a later failing address replace the first one in the result.
A fault-free memory never fails, so no bench run can see it. Sign-off's faults check,
which the mutant check does not run, expects the predicted first addresses of its planted
faults (0 and 128). At
175 MHz the tile's draw also leaves a disabled pair allowed to ask for words, argued
above. With twelve pairs R35's tile leaves ``early_valid`` without its reset, and the
top ``first_fail`` and ``config_pending`` without its reset, all argued above. R33's
twelve-pair top also left ``read_address`` without its reset and ``!clear`` stuck at 1 in
the gate enable of a slip ramp's command word A (``u_tile_0.g_pair[2]``), which R35's draw
kills. That mutant lets a slip word that arrives on the very edge of a configuring strobe
into the slot; the bench cannot place a slip word on that edge from the ports, and no test
aims at it.

For the second survivor of the top, the mutant was also built into a copy of the RTL and
every output port recorded on every edge of both clocks, in all ten runs at both sample
periods, from a zero start and three random starts. All 80 signatures equal the
original's. The address reaches the SRAM only in the feeder's sending state, which is
entered only on an edge that reloads it.

Long-epoch bench
----------------

``tests/bench/cpg_top_long_epoch_tb.sv`` is a second self-checking bench of ``cpg_top``,
written against the interface with the locked bench's model. It runs epochs of 5,000 and
4,096 samples (``+epoch=5000 +seed=1`` and ``+epoch=4096 +seed=2``), with every pair
enabled and slips at offsets from 1,000 to 4,001 on both pairs of every tile, two ramps
across a load edge, a second slip on one pair that starts late behind the first, and an
offset past the end of its epoch. Slips of an odd amount over one sample flip the rover by
half a cycle, so ``dac_data`` shows a start that is one sample off. The bench compares
``dac_data`` with the model on every edge, every truth record word under the model's masks
and the status counters at the end. Each run takes under a second. It passes at 6.667
and 5.714 ns and fails on the counter mutant, on which the locked bench passes. Sign-off
runs it as an extra bench of the coverage and mutant checks at every name, where it does
not count at a release.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - make target
   * - reference model
     - 110 tests of the Python model against known first chips of GPS C/A codes, exact
       slip totals, round half to even and the closed form of the carrier phase
     - ``make test``
   * - four-state reset
     - the top's RTL in the four-state simulator, both resets together and each alone; no
       control or data output is unknown once reset has acted
     - ``reset-x``
   * - scan shift
     - a pattern through every chain of the tile and of the top with its four tiles, on
       the placed or final netlists, with each chain's length
     - ``scan-check``
   * - utilization
     - placed cell area plus macro area over the core area, against 60% and 62%
     - ``utilization``
   * - flat timing
     - the top netlist with each tile's netlist and parasitics, at the slow and fast
       corners, in both modes, with the port budgets counted from the top's own
       registers
     - ``flat-timing``
   * - first transfer
     - the first transfer at each port after each reset, on the RTL, at both grades'
       sample periods (6.667 and 5.714 ns) and four phases of ``clk_fabric`` each, against
       each grade's figures; and the same bench given the other grade's ``m_axis`` figure,
       which must fail on exactly that figure
     - ``reset-first-transfer``, ``reset-first-transfer-fails``
   * - equivalence
     - the placed and the final netlists of each level against the RTL, with
       ``scan_en`` held at 0
     - ``equiv-place``, ``equiv-final``
   * - clock-gate enables
     - every gate's enable on the placed design with ideal clocks, with 0.5 ns of setup
       to spare for the gate's branch, and behind the tree with propagated clocks, at
       the slow and fast corners
     - ``gate-check``, ``gate-check-fails``
   * - build size
     - the pair count of the synthesized tile, the bench's own sizing elaborated from the
       build's file list (pairs and truth record length) and the model's, against the
       build's defines; the bench list may differ from the locked one only in them. The
       tile's floorplan waits for it. On the eight-pair tile with the derivative's
       expectations it must fail on the pair count
     - ``size-check``, ``size-check-fails``
   * - strict antennas
     - the kit's antenna deck with a diode counted only from the metal that joins it
       upward, on the GDS of each level, with the worst gate held 5% under the limit
     - ``tile-antennas``, ``top-antennas``
   * - spare clusters
     - part of the floorplan check: every grid cell over the level's own logic holds one
       whole cluster inside it, each spare flop takes its quarter's gated clock with its
       reset tied high, and each quarter's gate is closed by an enable register whose D
       pin is tied low and whose reset no tie drives; on a copy of the placed tile with
       one cluster removed it must fail on that cluster
     - ``check``, ``spare-check-fails``
   * - spare report
     - each level's spare cells, their area and coordinates, and the power of every gate
       closed (sign-off's) and the estimated increment of opening each quarter
     - ``spare-report``
   * - rehearsed change
     - the patched bench on the patched RTL (ten runs), the locked bench on the patched
       RTL, which must fail in ``late_bank`` and ``workload``, and the model's tests on the
       patched model
     - ``eco-bench``, ``eco-bench-fails``, ``eco-model``
   * - metal-only ECO
     - the change file applied to each routed level with placed spare cells alone, any
       cell added, removed, moved or resized failing it, antennas mended without a new
       diode and timing at both corners in both modes; then flat timing of the ECO top
       with the ECO tiles, and sign-off at the rehearsal's names with its ``[frozen]``
       table and equivalence against the patched copy's synthesis
     - ``eco``, ``eco-flat-timing``, ``eco-signoff``

CI runs the model, the benches, coverage and mutants, the flow of every build through
detailed routing, the floorplan, scan, gate, register, equivalence, flat timing and
hand-off checks, and of the rehearsal its sources, benches, model, the ECO stage with its
GDS, views, synthesis and flat timing, and sign-off's ``frozen`` check. It leaves to
``make signoff`` the full sign-off of every level and of the rehearsal, the strict antenna
deck on every GDS, and the spare report, which reads a sign-off run.

Each of these checks was seen to fail once on a bad input: a swapped scan connection, a
register without its reset, a missing parasitics file, an ``and2`` turned into an
``or2``, an unplaced database, the 5.714 ns run given the 150 MHz grade's ``m_axis``
figure of 17, a gate margin of 10 ns, which no enable meets, the eight-pair tile under
the twelve-pair expectations, and the strict antenna report of release 1.3's 150 MHz top,
whose worst gate reads 200.0, the twelve-pair tile with one spare cluster removed and the
twelve-pair top of R27 whose quarter registers were tied out of reset, a change file
with six faults and one that moves a cell, and the released RTL under the patched bench.
Each runs at both speed grades with ``GRADE=g175``, and on
the twelve-pair derivative with ``GRADE=p3``, whose RTL simulations and bench take the
define ``PAIRS_PER_TILE=3``. The derivative's bench runs the same ten runs and the
long-epoch bench with twelve pairs and truth records of 51 words.

The block's power on the workload, the top's mean ``clk_sample`` latency and the tile's
mean insertion at the slow corner are goals of the sign-off configurations, so the
sign-off command judges them with its own figures. ``make power-classes`` sums a sign-off
run's power by cell class, and ``make repair-classes`` sums the cells that placement,
repair, the tree and the ECO added over synthesis by class, for the run records.

Known weaknesses
----------------

- The four-state reset check cannot see a missing reset whose register only steers an
  ``if``, because an unknown condition counts as false in simulation.
- The memory faults are planted by sign-off and caught by ``make mem-test``, since a bench
  may not reach inside the design: a read-data bit stuck at 0 in the 64-bit wrappers and a
  BIST address bit stuck in the 32-bit wrappers. The bench's own runs see only fault-free
  memories.
- The fetcher's hold during a test is reached only when a pair's window asks for words
  while a test runs, which the ports allow only through a configuration whose load edge
  has passed with its window not yet full; the ``mem_test_modes`` run does not set that
  case up.
- The admission rule's clauses on a word on the parameter bus and on a request in the
  navigation fetcher cannot be set up alone from the ports, and no run sends
  ``MEM_TEST`` inside the order-free window near a load edge.
- The ``config_overlap`` test uses navigation words of zero, so the reload of a window
  during the overlap does not show in ``dac_data``. A withdrawn configuration's word C has
  already reloaded its pair's window, so a running pair takes its data bits from that
  window, and no run shows it. Offsets 6 to 9 apply the first configuration and 10 to 16
  withdraw it at every build, and no offset applies the second at the same strobe,
  which the test allows but does not require.
- The reference model moves a pair's navigation window whenever both bit indices are 32
  or more, also while a configuration waits for its strobe, where the interface and the
  RTL hold the window. No model test sets that case up.
- The ``truth_cut`` test cannot see when a header is taken. Its sweep assumes the output
  path holds fewer than about 14 words, and judges a record left out by whether
  ``m_axis`` was held at the next load edge.
- The ``code_nav`` run meets the buffer B collision only at the fetch latency of the
  present RTL. A change of about 30 cycles in that latency would leave the run passing
  without the collision.
- The bench judges the ramp flag and the ambiguity only from two edges after a ramp's
  first or last increment, since the interface does not fix those edges.
- Every epoch of the locked bench is 1,024 samples long. Slip offsets of 2,048 samples or
  more are tested only by the long-epoch bench, which sign-off does not count at a
  release.
- The gate check before the tree allows 0.5 ns for a gate's branch, while the gates of
  R17 lead their registers by up to 0.95 ns in the tile and 0.73 ns at the top, so it
  would miss an enable short by up to 0.45 ns. The check behind the tree and sign-off's
  slack check time every gate.
