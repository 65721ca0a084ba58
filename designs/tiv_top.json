{
  "top": "tiv_top",
  "files": [
    "rtl/tiv_pkg.sv",
    "rtl/tiv_clock_gate.sv",
    "rtl/tiv_key_compare.sv",
    "rtl/tiv_sort_compare_exchange.sv",
    "rtl/tiv_tile_input.sv",
    "rtl/tiv_tile_control.sv",
    "rtl/tiv_track_buffer.sv",
    "rtl/tiv_bitonic_sorter.sv",
    "rtl/tiv_seed_picker.sv",
    "rtl/tiv_track_fetch.sv",
    "rtl/tiv_geometry_lane.sv",
    "rtl/tiv_cone_sum.sv",
    "rtl/tiv_veto.sv",
    "rtl/tiv_candidate_output.sv",
    "rtl/tiv_sync.sv",
    "rtl/tiv_reset_sync.sv",
    "rtl/tiv_apb_regs.sv",
    "rtl/tiv_config_shadow.sv",
    "rtl/tiv_config_stage.sv",
    "rtl/tiv_sequencer.sv",
    "rtl/tiv_saturating_counter.sv",
    "rtl/tiv_popcount.sv",
    "rtl/tiv_status_counters.sv",
    "rtl/tiv_snapshot.sv",
    "rtl/tiv_tag_queue.sv",
    "rtl/tiv_link_stage.sv",
    "rtl/tiv_transport.sv",
    "rtl/tiv_candidate_store.sv",
    "rtl/tiv_rank_list.sv",
    "rtl/tiv_ranking.sv",
    "rtl/tiv_output_format.sv",
    "rtl/tiv_tile.sv",
    "rtl/tiv_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.998,
      "target_ns": 0.998
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tiv_top_tb",
    "files": [
      "tb/tiv_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=sectors",
      "+test=review",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=enable_phases",
      "+test=sequence",
      "+test=reset_armed",
      "+test=enable_pulse",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tiv_model.py",
  "macros": ["tiv_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/tiv_top/config.mk",
    "sdc": [
      "constraints/tiv_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
