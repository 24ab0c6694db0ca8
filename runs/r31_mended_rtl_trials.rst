R31: flow runs of the mended RTL, timed at the scaled corners
=============================================================

Three faults were mended before the sign-off of release 1.6: a truth record cut by the next
strobe lost its epoch number and status, and one whose header had not been taken went out
as header and trailer (truth collector); a strobe could apply words of two ``PAIR_CONFIG``
packets to one pair (decoder and pair); and the final stage timed the routed layout on
nominal wires, so the routed-layout check could pass a path that sign-off's scaled
capacitance fails. The final stage now reads the slow and fast files of the flow's
extraction (1.12 and 0.88 times the kit's nominal capacitance), as the ECO stage does.

Each build was run from a clean checkout of 94541c2 through synthesis, placement,
routing, GDS and views, with the floorplan, utilization and clock checks and the
routed-layout check, at 4, 4 and 3 threads side by side (97 to 134 s a build). The tile
gains no flop: the pair's word A withdraws a waiting configuration with the flops it has,
which the twelve-pair tile's chains (610 flops each, the bound) need. The top gains one
flop a pair in the decoder and four in the truth collector.

.. list-table::
   :header-rows: 1

   * - level
     - final setup / hold, flow's report at the scaled corners
     - ECO stage
     - utilization, start / placed
   * - tile, 150 MHz
     - +0.701 / +0.062 ns
     - nothing to repair
     - 59.4% / 61.6%
   * - top, 150 MHz
     - +0.601 / +0.101 ns
     - 11 hold buffers
     - 62% setting / 63.4%
   * - tile, 175 MHz
     - +0.046 / +0.053 ns
     - 1 buffer, 24 cells resized, from -0.343 ns
     - 59.5% / 61.5%
   * - top, 175 MHz
     - +0.099 / +0.053 ns
     - 14 hold buffers
     - 62% setting / 63.4%
   * - tile, 12 pairs
     - +0.338 / +0.050 ns
     - 1 cell resized
     - 59.9% / 61.7%
   * - top, 12 pairs
     - +0.153 / +0.101 ns
     - 67 buffers, 5 cells resized
     - 62% setting / 63.4%

Router violations and antennas are 0 at every level, and the routed-layout check passes
at every build. The 175 MHz tile's routed layout missed by 0.343 ns on the fanout buffer
of a product register's input (``fanout16941`` to ``u_rover_q_product.scaled_delayed``),
which the ECO stage resized to +0.131 ns on that path. On that tile, sign-off's slack
check gives +0.289 / +0.072 ns where the flow's scaled report gives +0.046 / +0.053 ns,
so the flow's report is now the more pessimistic of the two.

The rehearsal's metal-only ECO stage stopped on the new twelve-pair tile: its change file
named ``u_port.port_strobe`` as the net that the counter strobe register's D leaves, and
the new layout's hold repair put a buffer there. 6e86ad8 takes the pin by
``@INSTANCE/PIN``, and the stage then rewires 17 pins with 6 spare cells and no antenna
fault.

Not run here: sign-off, the bench on the netlists, equivalence, DRC and LVS (R32).
