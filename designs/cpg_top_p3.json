{
  "top": "cpg_top",
  "files": [
    "rtl/cpg_async_fifo.v",
    "rtl/cpg_clock_gate.v",
    "rtl/cpg_combiner.v",
    "rtl/cpg_divider.v",
    "rtl/cpg_epoch_pipe.v",
    "rtl/cpg_geometry_feeder.v",
    "rtl/cpg_gold_code.v",
    "rtl/cpg_host_rx.v",
    "rtl/cpg_host_tx.v",
    "rtl/cpg_mbist.v",
    "rtl/cpg_mbist_collar.v",
    "rtl/cpg_nav_fetcher.v",
    "rtl/cpg_nav_window.v",
    "rtl/cpg_packet_decoder.v",
    "rtl/cpg_packet_mux.v",
    "rtl/cpg_pair.v",
    "rtl/cpg_parameter_arbiter.v",
    "rtl/cpg_prefix_adder.v",
    "rtl/cpg_product.v",
    "rtl/cpg_reset_sync.v",
    "rtl/cpg_sine_table.v",
    "rtl/cpg_slip_ramp.v",
    "rtl/cpg_slip_scheduler.v",
    "rtl/cpg_sram_256x32.v",
    "rtl/cpg_sram_256x64.v",
    "rtl/cpg_sync.v",
    "rtl/cpg_tile.v",
    "rtl/cpg_tile_port.v",
    "rtl/cpg_tile_sum.v",
    "rtl/cpg_top.v",
    "rtl/cpg_truth_collector.v"
  ],
  "inc": [
    "rtl"
  ],
  "defines": [
    "PAIRS_PER_TILE=3"
  ],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpg_top_tb",
    "files": [
      "tb/cpg_model_pkg.sv",
      "tb/cpg_top_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "defines": [
      "PAIRS_PER_TILE=3"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_sample +seed=2",
      "+test=reset_fabric +seed=3",
      "+test=slip_truth +then=truth_cut +seed=4",
      "+test=enable +then=config_overlap +seed=5",
      "+test=slips +seed=6",
      "+test=late_bank +seed=7",
      "+test=extremes +seed=8",
      "+test=errors +then=config_repeat +seed=9",
      "+test=code_nav +seed=10",
      "+test=mem_test +seed=11",
      "+test=mem_test_modes +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/cpg_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "cpg_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpg_top_p3_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-Power Aspects of Different Adder Topologies"
    ]
  }
}
