R34: flow runs of the decoder without its hold on PAIR_CONFIG
==============================================================

The decoder held a ``PAIR_CONFIG`` for a pair, and every packet behind it, until the first
strobe after the word C of that pair's previous configuration. With ``epoch_pulse`` held at
0 the host link stopped: a second ``PAIR_CONFIG`` to pair 5 followed by ``READ_STATUS`` got
no status packet in 40,000 ``clk_sample`` cycles, and words sent after it filled the
receive FIFO until ``s_axis_tready`` stayed low. With pulses running, three
configurations to one pair in an epoch left the link two packets further behind at every
strobe. 0408610 removes the hold (one flop a pair at the top). The pair already lets word
A of the next configuration withdraw one that still waits in it, so no strobe applies the
words of two packets, and the interface now states that rule. The tile's RTL is
unchanged.

Each build was run from a clean checkout of 0408610 through synthesis, placement,
routing, GDS and views, with the floorplan, utilization and clock checks and the
routed-layout check, at 3 threads each side by side (96, 111 and 121 s). The tiles'
synthesized and final netlists and GDS of the twelve-pair build are byte-equal to R33's,
and their figures equal R31's.

.. list-table::
   :header-rows: 1

   * - level
     - final setup / hold, flow's report at the scaled corners
     - ECO stage
     - utilization, start / placed
   * - top, 150 MHz
     - +0.588 / +0.101 ns (R31 +0.601 / +0.101)
     - 25 hold buffers, 1 cell resized
     - 62.5% / 63.4%
   * - top, 175 MHz
     - +0.056 / +0.088 ns (R31 +0.099 / +0.053)
     - 34 hold buffers
     - 62.6% / 63.4%
   * - top, 12 pairs
     - +0.478 / +0.101 ns (R31 +0.153 / +0.101)
     - 11 hold buffers, 1 cell resized
     - 62.7% / 63.3%

Router violations and antennas are 0 at every level, and the routed-layout check passes
at every build. The rehearsal's ECO stage (``make GRADE=p3 eco eco-gds eco-views eco-synth
eco-flat-timing``) ran on the new twelve-pair layouts with its change files as they are,
and flat timing of the changed block passes (fast corner hold +0.065 ns in ``func`` and
``shift``).

The floorplan check failed on the 175 MHz top, 90 passed and 2 failed::

    FAIL: chain 1 ends at scan_out[1]
    FAIL: each of 4398 scan flops in exactly one chain

The hold repair had padded one scan link (``u_packet_decoder.write_data[18]`` to
``u_packet_decoder.header[4]``) with a delay cell, and the check followed only buffers and
inverters, so it stopped chain 1 at 465 of its 569 flops. 46e4137 follows delay cells as
buffers, in the chain trace and in the search for a synchronizer's source. The check then
passes 92 of 92 on that layout, and the longest chains are 569 (both eight-pair tops) and
577 (twelve pairs).

Not run here: sign-off, power, IR drop and the bench on the netlists (R35).
