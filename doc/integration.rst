Petrel-CPG integration notes
============================

These notes tell you how to place Petrel-CPG in the chip. The ports and their behaviour
are in Petrel-CPG interface, and the plan behind the numbers is in Petrel-CPG
specification.

Hand-off views
--------------

``make handoff`` builds these views of each level under ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - ``cpg_top``
     - ``cpg_tile``
   * - layout
     - GDS with the tiles merged
     - GDS
   * - abstract
     - LEF
     - LEF
   * - timing
     - Liberty at the slow, typical and fast corners
     - Liberty at the slow, typical and fast corners
   * - netlist
     - Verilog, with ``cpg_tile`` as a cell
     - Verilog
   * - parasitics
     - SPEF at the slow and fast corners
     - SPEF at the slow and fast corners
   * - constraints
     - SDC for ``func`` and ``shift``
     - SDC for ``func`` and ``shift``

The placement script that puts the accumulator, rover-offset and partial-sum registers in
their columns, and its check, are part of the tile's flow.

Clocks and resets
-----------------

``clk_sample`` enters at the east edge and ``clk_fabric`` at the west. They are
asynchronous, and the block needs no phase relation between them. Both resets are
asynchronous and active low. You may assert either alone: the other domain keeps
running and the block restores packet framing on both streams. Hold a reset for at least
three cycles of the slower clock, so that both synchronizers see it.

Port timing
-----------

Every budgeted port has a register at its pin, and every budget counts from the mean
clock arrival at the port registers. The clock you deliver to the DAC interface block
must therefore match that arrival within the skew of the block's own tree.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside delay
   * - ``dac_data``, ``dac_valid``, ``dac_enable``
     - east
     - ``clk_sample``
     - 4.333 ns in and out (65% of the period)
   * - ``s_axis_*``, ``m_axis_*``
     - west
     - ``clk_fabric``
     - 4.5 ns in and out
   * - ``epoch_pulse``
     - west
     - ``clk_sample``
     - 3.3 ns in

Drive each input from a cell as strong as ``sg13g2_buf_4`` at most, and load each output
with no more than 20 fF.

Test
----

In scan shift, set ``test_mode`` and ``scan_en`` to 1 and run both clocks at 25 MHz.
Chains 0 to 6 are on ``clk_sample`` and chain 7 on ``clk_fabric``; chains 8 to 39 are the
tiles' own, eight a tile, all on ``clk_sample``. The SRAMs' BIST ports are tied off.

Power
-----

The top's supply enters on TopMetal2. Its share of the static IR-drop budget is 1.5%,
and each tile's is 1.5%.
