{
  "top": "hake_slice",
  "files": [
    "rtl/hake_pkg.sv",
    "rtl/hake_slice_pkg.sv",
    "rtl/hake_clock_gate.sv",
    "rtl/hake_init_sweep.sv",
    "rtl/hake_secded_decode.sv",
    "rtl/hake_secded_encode.sv",
    "rtl/hake_slice.sv",
    "rtl/hake_slice_bist.sv",
    "rtl/hake_slice_completion.sv",
    "rtl/hake_slice_first.sv",
    "rtl/hake_slice_merge.sv",
    "rtl/hake_slice_queue.sv",
    "rtl/hake_slice_register.sv",
    "rtl/hake_slice_slots.sv",
    "rtl/hake_victim_choice.sv",
    "rtl/hake_victim_popcount.sv",
    "rtl/hake_way.sv",
    "rtl/hake_way_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hake_sf_tb",
    "files": [
      "rtl/hake_apb_regs.sv",
      "rtl/hake_arbiter.sv",
      "rtl/hake_bist_ctrl.sv",
      "rtl/hake_check_arm.sv",
      "rtl/hake_clock_mux.sv",
      "rtl/hake_core_regs.sv",
      "rtl/hake_east_strip.sv",
      "rtl/hake_match_table.sv",
      "rtl/hake_payload_ram.sv",
      "rtl/hake_queue_ram.sv",
      "rtl/hake_regfile_collar.sv",
      "rtl/hake_request_queue.sv",
      "rtl/hake_reset_sync.sv",
      "rtl/hake_sf.sv",
      "rtl/hake_snoop_builder.sv",
      "rtl/hake_sync.sv",
      "rtl/hake_west_port.sv",
      "tb/hake_fault_pkg.sv",
      "model/hake_ref_pkg.sv",
      "tb/hake_tb_check.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_32x46.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/hake_tb_apb.sv",
      "tb/hake_tb_credit_rule.sv",
      "tb/hake_tb_home_agent.sv",
      "tb/hake_tb_port_logic.sv",
      "tb/hake_sf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflict",
      "+test=completions",
      "+test=slow_snoop",
      "+test=bist",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=ecc",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +dense_sets=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hake_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/hake_slice_func.sdc"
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
