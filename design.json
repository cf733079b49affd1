{
  "top": "bfc_top",
  "files": [
    "rtl/bfc_pkg.sv",
    "rtl/bfc_rebuild_pkg.sv",
    "rtl/bfc_clock_gate.sv",
    "rtl/bfc_cmd_crossing.sv",
    "rtl/bfc_core_dispatch.sv",
    "rtl/bfc_counters.sv",
    "rtl/bfc_epoch_ctrl.sv",
    "rtl/bfc_hash.sv",
    "rtl/bfc_pipe.sv",
    "rtl/bfc_pipe_key_queue.sv",
    "rtl/bfc_pipe_spill.sv",
    "rtl/bfc_pipe_update.sv",
    "rtl/bfc_rebuild.sv",
    "rtl/bfc_rebuild_candidates.sv",
    "rtl/bfc_rebuild_ctrl.sv",
    "rtl/bfc_rebuild_peel_state.sv",
    "rtl/bfc_rebuild_rule_pipe.sv",
    "rtl/bfc_rebuild_spill.sv",
    "rtl/bfc_rebuild_stack.sv",
    "rtl/bfc_rebuild_tokens.sv",
    "rtl/bfc_reset_sync.sv",
    "rtl/bfc_ring_node.sv",
    "rtl/bfc_rsp_crossing.sv",
    "rtl/bfc_spine_tap.sv",
    "rtl/bfc_sram_256x128.sv",
    "rtl/bfc_sram_256x32.sv",
    "rtl/bfc_sram_256x64.sv",
    "rtl/bfc_sync.sv",
    "rtl/bfc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bfc_tb",
    "files": [
      "tb/bfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=product",
      "+test=dr1",
      "+test=duplicate",
      "+test=delete_repeat",
      "+test=peel_fail",
      "+test=spill",
      "+test=ring",
      "+test=core_reset",
      "+test=one_bank",
      "+test=resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/bfc_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64",
    "bfc_pipe",
    "bfc_rebuild"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfc_top/config.mk",
    "sdc": [
      "constraints/bfc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ]
}
