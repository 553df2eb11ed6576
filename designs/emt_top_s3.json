{
  "top": "emt_top_s3",
  "files": [
    "rtl/emt_pkg.sv",
    "rtl/emt_apb_slave.sv",
    "rtl/emt_bucket_hash.sv",
    "rtl/emt_clock_gate.sv",
    "rtl/emt_config.sv",
    "rtl/emt_context_delay.sv",
    "rtl/emt_core_reset.sv",
    "rtl/emt_event_counter.sv",
    "rtl/emt_hazard_buffer.sv",
    "rtl/emt_hit_merge.sv",
    "rtl/emt_issue.sv",
    "rtl/emt_learn_port.sv",
    "rtl/emt_learn_queue.sv",
    "rtl/emt_learn_station.sv",
    "rtl/emt_lookup_input.sv",
    "rtl/emt_repair.sv",
    "rtl/emt_repair_queue.sv",
    "rtl/emt_req_station.sv",
    "rtl/emt_result.sv",
    "rtl/emt_rsp_station.sv",
    "rtl/emt_sram.sv",
    "rtl/emt_sync.sv",
    "rtl/emt_top.sv",
    "rtl/emt_way.sv",
    "rtl/emt_way_check.sv",
    "rtl/emt_way_gated_register.sv",
    "rtl/emt_way_merge.sv",
    "rtl/emt_way_pipeline.sv",
    "rtl/emt_way_request.sv",
    "rtl/emt_way_slot.sv",
    "rtl/emt_way_sweep.sv",
    "rtl/emt_write_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "emt_tb",
    "files": [
      "tb/fakeram_256x128.sv",
      "tb/emt_ref_pkg.sv",
      "tb/emt_bench_if.sv",
      "tb/emt_bench_pkg.sv",
      "tb/emt_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=lookup +period_ns=0.833",
      "+test=order +period_ns=0.833",
      "+test=order +seed=2 +period_ns=0.833",
      "+test=parity +period_ns=0.833",
      "+test=reset_core +period_ns=0.833",
      "+test=reset_apb +period_ns=0.833",
      "+test=reset_both +period_ns=0.833",
      "+test=reset_both +seed=2 +apb_ns=5.3 +period_ns=0.833",
      "+test=burst +period_ns=0.833",
      "+test=fill +period_ns=0.833",
      "+test=repair +period_ns=0.833"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/emt_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "emt_way_s3",
    "emt_repair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/emt_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "EMT_THREE_SLOTS"
  ]
}
