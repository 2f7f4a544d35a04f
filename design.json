{
  "top": "veery_pf",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_cell.sv",
    "rtl/lib/bitmap_ram.sv",
    "rtl/lib/trigger_ram.sv",
    "rtl/lib/pattern_ram.sv",
    "rtl/lib/tag_ram.sv",
    "rtl/lib/stride_ram.sv",
    "rtl/train_input.sv",
    "rtl/region_write_buffer.sv",
    "rtl/region_table.sv",
    "rtl/pattern_table.sv",
    "rtl/pattern_replay.sv",
    "rtl/stride_table.sv",
    "rtl/issue_queue.sv",
    "rtl/throttle.sv",
    "rtl/event_counters.sv",
    "rtl/config_receiver.sv",
    "rtl/ahb_regs.sv",
    "rtl/veery_pf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "veery_pf_tb",
    "files": [
      "tb/veery_pf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=region",
      "+test=pht",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_config",
      "+test=reset_read",
      "+test=protocol",
      "+test=wrap_clamp",
      "+test=model +case=spatial_basic,back_to_back_alloc,pht_set_conflict",
      "+test=model +case=stride_basic,feedback_throttle,random_spaced"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/veery_pf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/veery_pf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}