{
  "top": "msix_bank",
  "files": [
    "rtl/common/msix_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/bank/msix_sram_256x64.sv",
    "rtl/bank/msix_sram_256x34.sv",
    "rtl/bank/msix_bank_memory.sv",
    "rtl/bank/msix_bank_pipeline.sv",
    "rtl/bank/msix_bank_pba.sv",
    "rtl/bank/msix_bank_decide.sv",
    "rtl/bank/msix_bank_queue.sv",
    "rtl/bank/msix_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "msix_tb",
    "files": [
      "rtl/frontend/msix_regfile_64x64.sv",
      "rtl/frontend/msix_event_buffer.sv",
      "rtl/frontend/msix_arbiter.sv",
      "rtl/frontend/msix_request.sv",
      "rtl/frontend/msix_sweep.sv",
      "rtl/frontend/msix_dispatch.sv",
      "rtl/frontend/msix_completion_delay.sv",
      "rtl/frontend/msix_frontend.sv",
      "rtl/top/msix_saturating_counter.sv",
      "rtl/top/msix_error_counters.sv",
      "rtl/top/msix_core_reset.sv",
      "rtl/top/msix_ring_reset.sv",
      "rtl/top/msix_register_target.sv",
      "rtl/top/msix_ring_client.sv",
      "rtl/top/msix_merge.sv",
      "rtl/top/msix_completion.sv",
      "rtl/top/msix_top.sv",
      "tb/msix_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=single_bank",
      "+test=table",
      "+test=mask",
      "+test=stall",
      "+test=errors",
      "+test=credits",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=mixed"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/plan.rst",
  "model": "model/msix_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/msix_bank/func.sdc",
      "constraints/msix_bank/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_messages_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
