{
  "top": "razgrad_uoc",
  "files": [
    "rtl/uoc_pkg.sv",
    "rtl/uoc_sync.sv",
    "rtl/uoc_reset_sync.sv",
    "rtl/uoc_clock_gate.sv",
    "rtl/uoc_tag_sram.sv",
    "rtl/uoc_data_sram.sv",
    "rtl/uoc_request_buffer.sv",
    "rtl/uoc_build_buffer.sv",
    "rtl/uoc_thread_state.sv",
    "rtl/uoc_selector.sv",
    "rtl/uoc_bank.sv",
    "rtl/uoc_crossbar.sv",
    "rtl/uoc_miss_unit.sv",
    "rtl/uoc_queue.sv",
    "rtl/uoc_drain.sv",
    "rtl/uoc_fill_stage.sv",
    "rtl/uoc_counters.sv",
    "rtl/uoc_config_core.sv",
    "rtl/uoc_ahb_slave.sv",
    "rtl/razgrad_uoc.sv"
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
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": false
    }
  ],
  "bench": {
    "top": "razgrad_uoc_tb",
    "files": [
      "tb/uoc_tb_pkg.sv",
      "tb/razgrad_uoc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall_full,short_return",
      "+test=flush_offsets",
      "+test=miss_resume,miss_order",
      "+test=builds,entry_offset,plru_order",
      "+test=reset_core,reset_control,control_after_reset",
      "+test=reset_fabric,fabric_offsets",
      "+test=parity,short_parity,fault_slots +sram_fault",
      "+test=latency,redirect_rank",
      "+test=ahb",
      "+test=random",
      "+test=sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/uoc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade.mk",
    "sdc": [
      "constraints/razgrad_uoc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
