{
  "top": "sfa_top",
  "files": [
    "rtl/sfa_ahb_regs.sv",
    "rtl/sfa_cfg_cdc.sv",
    "rtl/sfa_clock_gate.sv",
    "rtl/sfa_feeder.sv",
    "rtl/sfa_feeder_alloc.sv",
    "rtl/sfa_feeder_queue.sv",
    "rtl/sfa_feeder_ref.sv",
    "rtl/sfa_feeder_sf.sv",
    "rtl/sfa_gather.sv",
    "rtl/sfa_gather_blend.sv",
    "rtl/sfa_group_table.sv",
    "rtl/sfa_lane.sv",
    "rtl/sfa_loader.sv",
    "rtl/sfa_merge.sv",
    "rtl/sfa_mul8x8.sv",
    "rtl/sfa_peak_axis.sv",
    "rtl/sfa_peak_fit.sv",
    "rtl/sfa_peak_store.sv",
    "rtl/sfa_pixel_sums.sv",
    "rtl/sfa_ref_fill.sv",
    "rtl/sfa_refrf.sv",
    "rtl/sfa_refrf_port.sv",
    "rtl/sfa_reset_sync.sv",
    "rtl/sfa_round_robin.sv",
    "rtl/sfa_score.sv",
    "rtl/sfa_score_divide.sv",
    "rtl/sfa_score_engine.sv",
    "rtl/sfa_score_multiply.sv",
    "rtl/sfa_score_sqrt.sv",
    "rtl/sfa_score_terms.sv",
    "rtl/sfa_square8.sv",
    "rtl/sfa_sram_ref.sv",
    "rtl/sfa_sram_sf.sv",
    "rtl/sfa_status_cdc.sv",
    "rtl/sfa_sum_drain.sv",
    "rtl/sfa_sync.sv",
    "rtl/sfa_tile.sv",
    "rtl/sfa_tile_ctrl.sv",
    "rtl/sfa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sfa_tb",
    "files": [
      "tb/sfa_model_pkg.sv",
      "tb/sfa_pattern_pkg.sv",
      "tb/sfa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rated",
      "+test=reset_compute +seed=3",
      "+test=reset_both +seed=7",
      "+test=reset_crossing +seed=2",
      "+test=ahb",
      "+test=reset_ahb +seed=11",
      "+test=streams +seed=5",
      "+test=mask",
      "+test=status_edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sfa_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "sfa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sfa_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subfields_per_second",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
