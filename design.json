{
  "top": "mca_top",
  "files": [
    "rtl/mca_top.sv",
    "rtl/top_ring_node.sv",
    "rtl/top_cdc.sv",
    "rtl/top_sequencer.sv",
    "rtl/top_combiner.sv",
    "rtl/top_metrics.sv",
    "rtl/top_profile.sv",
    "rtl/top_rank.sv",
    "rtl/top_results.sv",
    "rtl/mca_sram_sp1024x32.sv",
    "rtl/mca_sram_sp512x32.sv",
    "rtl/mca_antenna.sv",
    "rtl/ant_capture.sv",
    "rtl/ant_symbol_buffer.sv",
    "rtl/ant_gold.sv",
    "rtl/ant_pilot_ls.sv",
    "rtl/ant_fft.sv",
    "rtl/ant_tap_stream.sv",
    "rtl/ant_cancel.sv",
    "rtl/ant_ctrl.sv",
    "rtl/mca_sram_sp1024x64.sv",
    "rtl/mca_sram_tp256x32.sv",
    "rtl/mca_clock_gate.sv",
    "rtl/mca_sync.sv",
    "rtl/mca_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.0,
      "target_ns": 9.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mca_tb",
    "files": [
      "tb/mca_stream_source.sv",
      "tb/mca_result_sink.sv",
      "tb/mca_ring_host.sv",
      "tb/mca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sinr",
      "+test=cases",
      "+test=config",
      "+test=ring +seed=2",
      "+test=stall +seed=3",
      "+test=stall +seed=17",
      "+test=streams +seed=5",
      "+test=captures +seed=23",
      "+test=main_reset +seed=7",
      "+test=ring_reset +seed=11",
      "+test=both_resets +seed=13"
    ],
    "defines": []
  },
  "spec": "doc/plan.rst",
  "model": "model/mca_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "mca_antenna"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mca_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
