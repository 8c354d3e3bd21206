{
  "top": "rov_top",
  "files": [
    "rtl/lib/rov_clock_gate.sv",
    "rtl/lib/rov_reset_sync.sv",
    "rtl/lib/rov_sram_counter.sv",
    "rtl/lib/rov_sram_tag.sv",
    "rtl/lib/rov_sync.sv",
    "rtl/bank/rov_bank.sv",
    "rtl/bank/rov_bank_bist.sv",
    "rtl/bank/rov_entry_check.sv",
    "rtl/bank/rov_grant_queue.sv",
    "rtl/bank/rov_issue_pipe.sv",
    "rtl/bank/rov_release_lane.sv",
    "rtl/bank/rov_slot_alloc.sv",
    "rtl/bank/rov_wait_table.sv",
    "rtl/top/rov_cfg_port.sv",
    "rtl/top/rov_gather.sv",
    "rtl/top/rov_ingress.sv",
    "rtl/top/rov_mbist_ctrl.sv",
    "rtl/top/rov_regs.sv",
    "rtl/top/rov_top.sv",
    "rtl/top/rov_xbar.sv",
    "rtl/top/rov_xbar_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rov_tb",
    "files": [
      "tb/models/rov_macro_fault.sv",
      "tb/rov_ref_model.sv",
      "tb/rov_engine.sv",
      "tb/rov_cfg_driver.sv",
      "tb/rov_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=bist",
      "+test=stall",
      "+test=park",
      "+test=wait_full",
      "+test=latency,interleave",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=spread,hot_bank,bist_access",
      "+test=no_bank,reset_access"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "tb/rov_ref_model.sv",
  "macros": [
    "rov_bank",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/rov_top/func.sdc"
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
