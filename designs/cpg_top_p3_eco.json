{
  "top": "cpg_top",
  "files": [
    "build/p3/eco/src/rtl/cpg_async_fifo.v",
    "build/p3/eco/src/rtl/cpg_clock_gate.v",
    "build/p3/eco/src/rtl/cpg_combiner.v",
    "build/p3/eco/src/rtl/cpg_divider.v",
    "build/p3/eco/src/rtl/cpg_epoch_pipe.v",
    "build/p3/eco/src/rtl/cpg_geometry_feeder.v",
    "build/p3/eco/src/rtl/cpg_gold_code.v",
    "build/p3/eco/src/rtl/cpg_host_rx.v",
    "build/p3/eco/src/rtl/cpg_host_tx.v",
    "build/p3/eco/src/rtl/cpg_mbist.v",
    "build/p3/eco/src/rtl/cpg_mbist_collar.v",
    "build/p3/eco/src/rtl/cpg_nav_fetcher.v",
    "build/p3/eco/src/rtl/cpg_nav_window.v",
    "build/p3/eco/src/rtl/cpg_packet_decoder.v",
    "build/p3/eco/src/rtl/cpg_packet_mux.v",
    "build/p3/eco/src/rtl/cpg_pair.v",
    "build/p3/eco/src/rtl/cpg_parameter_arbiter.v",
    "build/p3/eco/src/rtl/cpg_prefix_adder.v",
    "build/p3/eco/src/rtl/cpg_product.v",
    "build/p3/eco/src/rtl/cpg_reset_sync.v",
    "build/p3/eco/src/rtl/cpg_sine_table.v",
    "build/p3/eco/src/rtl/cpg_slip_ramp.v",
    "build/p3/eco/src/rtl/cpg_slip_scheduler.v",
    "build/p3/eco/src/rtl/cpg_sram_256x32.v",
    "build/p3/eco/src/rtl/cpg_sram_256x64.v",
    "build/p3/eco/src/rtl/cpg_sync.v",
    "build/p3/eco/src/rtl/cpg_tile.v",
    "build/p3/eco/src/rtl/cpg_tile_port.v",
    "build/p3/eco/src/rtl/cpg_tile_sum.v",
    "build/p3/eco/src/rtl/cpg_top.v",
    "build/p3/eco/src/rtl/cpg_truth_collector.v"
  ],
  "inc": [
    "build/p3/eco/src/rtl"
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
      "build/p3/eco/src/tb/cpg_model_pkg.sv",
      "build/p3/eco/src/tb/cpg_top_tb.sv"
    ],
    "inc": [
      "build/p3/eco/src/rtl",
      "build/p3/eco/src/tb"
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
  "model": "build/p3/eco/src/model/cpg_model.py",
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
