{
  "top": "dtu_slice",
  "files": [
    "rtl/dtu_pkg.sv",
    "rtl/dtu_clock_gate.sv",
    "rtl/dtu_sram_64x256.sv",
    "rtl/dtu_bist_collar.sv",
    "rtl/dtu_slice_fifo.sv",
    "rtl/dtu_slice_issue.sv",
    "rtl/dtu_slice_lookup.sv",
    "rtl/dtu_slice_action.sv",
    "rtl/dtu_slice_evict.sv",
    "rtl/dtu_slice_sweep.sv",
    "rtl/dtu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dtu_tb",
    "files": [
      "rtl/dtu_sync.sv",
      "rtl/dtu_reset_sync.sv",
      "rtl/dtu_reset_control.sv",
      "rtl/dtu_reg_port.sv",
      "rtl/dtu_registers.sv",
      "rtl/dtu_harvest.sv",
      "rtl/dtu_ingest.sv",
      "rtl/dtu_dispatch.sv",
      "rtl/dtu_evict_buffer.sv",
      "rtl/dtu_evict_arbiter.sv",
      "rtl/dtu_packer.sv",
      "rtl/dtu_axi_master.sv",
      "rtl/dtu_bist.sv",
      "rtl/sirente_dtu.sv",
      "tb/dtu_ref_pkg.sv",
      "tb/dtu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=pipeline+slice_rate",
      "+test=registers",
      "+test=harvest_idle",
      "+test=harvest_traffic",
      "+test=reset_core+reset_access",
      "+test=reset_reg+rearm_full",
      "+test=ring_full",
      "+test=axi_error",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=axi_error +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dtu_slice/config.mk",
    "sdc": [
      "constraints/dtu_slice/flow.sdc"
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
