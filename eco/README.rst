Rehearsed metal-only change
===========================

The twelve-pair block (``GRADE=p3``) carries one rehearsed metal-only change at each
level. The released RTL, reference model and locked testbench stay as they are. The
change is kept in this folder as three patches, which make applies to copies of ``rtl/``,
``model/`` and ``tb/`` in ``build/p3/eco/src``, and as one change file a level for the
metal-only ECO stage. The design files ``designs/cpg_tile_p3_eco.json`` and
``designs/cpg_top_p3_eco.json`` point at the patched copies.

Tile: sample counter across an epoch that is not applied
--------------------------------------------------------

When an epoch is not applied, because its bank was not committed or its preload was not
complete, every pair keeps integrating the parameters of the last applied epoch. In the
release, the strobe of such an epoch still restarts the tile's epoch-relative sample
counter, so a slip ramp that it arms starts on a sample counted from a load edge that
loaded nothing. A user who places slips against the geometry that is running asks that
the counter keep counting from the last applied load edge.

After the change, the counter reads 0 after the load edge of an applied epoch and counts
on through the load edge of an epoch that is not applied. Until the first applied epoch
after a reset, every load edge restarts it as in the release, so that the counter has an
origin from the first strobe on. You see the change at the tile's ports in the partial
sums and the truth words of any ramp armed in an epoch that is not applied. In the
bench's ``late_bank`` test, epoch 5 is not applied because bank 1 was not committed, and
its slip at offset 100 then starts right after the load edge, as its slip at offset 0
does. No bench test has an epoch that is not applied before the first applied one, so
that clause is covered by equivalence alone.

The patched ``cpg_tile`` holds the new register, which remembers that an epoch has been
applied since reset, and gives the port registers a new counter restart:

::

    spare_2_1_flop0 <= spare_2_1_flop0 | (port_strobe & port_load);
    assign counter_clear = port_strobe & (port_load | ~spare_2_1_flop0);

In ``cpg_tile_port`` the strobe stage of the counter takes ``counter_strobe <=
counter_clear`` in place of ``port_strobe``.

Top: dac_valid from the first applied epoch
-------------------------------------------

In the release, ``dac_valid`` follows ``dac_enable`` from the first edges after a
sample-domain reset, while no pair runs and the words are zero. A DAC interface block that
takes its first valid word as the start of a capture then starts on silence, so the user
asks that ``dac_valid`` start only once the generator has applied an epoch, at a fixed
distance from that epoch's pulse.

After the change, ``dac_valid`` stays 0 after each reset of the sample domain, and it can
first be 1 after edge 3 of the first applied epoch, edge 0 being the edge that first
samples that epoch's ``epoch_pulse`` high. From then on it follows ``dac_enable`` as in
the release (``dac_enable`` captured at edge n, ``dac_valid`` after edge n + 1). The first
sample of the loaded parameters reaches ``dac_data`` twelve edges later, after edge 15.
The DAC input and output port paths are unchanged, because the new logic sits between the
``dac_enable`` capture register and the ``dac_valid`` register.

The patched ``cpg_top`` holds the new register, set by the east tile's ``epoch_load``
register, and the combiner qualifies ``dac_valid`` with it:

::

    spare_3_16_flop0 <= spare_3_16_flop0 | tile_load[3];
    dac_valid <= enable_sample & output_started;

Spare cells
-----------

Each change opens one quarter's spare clock by moving its enable register's D pin to the
quarter's high tie, so the patched RTL also holds that register (reset 0, D = 1) and a
clock gate on it that clocks the new flop. The new registers carry the names of the spare
cells that they stand for, so that equivalence pairs them. Each new flop takes the
level's sample reset on its RESET_B pin, and the logic reads its Q_N pin, so the scan
chain through its Q pin is left as it is.

.. list-table::
   :header-rows: 1

   * - level
     - cluster
     - quarter
     - cells used
     - pins moved
   * - ``cpg_tile``
     - 2_1
     - 1
     - ``spare_2_1_flop0``, ``nand0``, ``nand1``, ``oai0``, ``inv0``, and
       ``spare_quarter1_register``
     - 17
   * - ``cpg_top``
     - 3_16
     - 3
     - ``spare_3_16_flop0``, ``inv0``, ``inv1``, ``nand0``, ``nor0``, ``buf0``, and
       ``spare_quarter3_register``
     - 17

The change files ``cpg_tile_p3.change`` and ``cpg_top_p3.change`` give one line for each
pin, as ``INSTANCE PIN LEAVES_NET JOINS_NET``. They name the nets of the routed
twelve-pair netlists, so they must be checked again whenever those layouts are rebuilt.

Running the rehearsal
---------------------

Run every target with ``GRADE=p3``. The make fragment ``eco/rehearsal.mk`` holds them.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - passes when
   * - ``eco-sources``
     - copies ``rtl/``, ``model/`` and ``tb/`` into ``ECO_SRC`` and applies the three
       patches, again only when a patch or an original changes in content
     - every hunk applies without fuzz
   * - ``eco-bench``
     - runs the patched bench on the patched RTL, once for each test of
       ``designs/cpg_top_p3.json``
     - every run ends with ``BENCH PASS``
   * - ``eco-bench-fails``
     - runs the locked bench on the patched RTL in ``late_bank`` and ``workload``
     - both fail on ``dac_valid`` before the first applied epoch, ``late_bank`` with
       sample mismatches and ``workload`` without
   * - ``eco-model``
     - runs ``tests/test_model.py`` from a copy beside the patched model
     - every test passes

The bench tests are separate targets, so ``make -j2 THREADS=2 GRADE=p3 eco-bench`` runs
two at a time with two simulator threads each. ``ECO_SRC`` moves the patched copy, and
``BUILD`` moves every output. To see the bench checks fail, name the released RTL with
``ECO_BENCH_RTL=rtl`` or ``ECO_FAILS_RTL=rtl``.
