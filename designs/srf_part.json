{
  "top": "srf_part",
  "files": [
    "rtl/srf_arbiter.sv",
    "rtl/srf_bank.sv",
    "rtl/srf_bank_port.sv",
    "rtl/srf_index_port.sv",
    "rtl/srf_mem_lane.sv",
    "rtl/srf_part.sv",
    "rtl/srf_read_buffer.sv",
    "rtl/srf_sram.sv",
    "rtl/srf_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kangaroo_srf_tb",
    "files": [
      "rtl/cs_compact.sv",
      "rtl/cs_crossbar.sv",
      "rtl/cs_expand.sv",
      "rtl/cs_lane_buffer.sv",
      "rtl/cs_prefix.sv",
      "rtl/cs_switch.sv",
      "rtl/kangaroo_srf.sv",
      "rtl/srf_clock_buffer.sv",
      "rtl/srf_clock_gate.sv",
      "rtl/srf_clock_mux.sv",
      "rtl/srf_core_reset.sv",
      "rtl/srf_mem_port.sv",
      "rtl/srf_pipe.sv",
      "rtl/srf_pll.sv",
      "rtl/srf_pll_control.sv",
      "rtl/srf_reg_port.sv",
      "rtl/srf_reg_target.sv",
      "rtl/srf_reset_sync.sv",
      "rtl/srf_store_lane.sv",
      "rtl/srf_stream_control.sv",
      "rtl/srf_sync.sv",
      "rtl/srf_transfer_tap.sv",
      "model/srf_ref_pkg.sv",
      "tb/kangaroo_srf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_srf0",
    "plusargs": [
      "+test=workload +period_ns=8",
      "+test=registers +period_ns=8",
      "+test=reset_core +period_ns=8",
      "+test=reset_reg +period_ns=8",
      "+test=reset_ref +period_ns=8",
      "+test=lock_loss +period_ns=8",
      "+test=reset_sweep +period_ns=8",
      "+test=reset_sweep +seed=2 +period_ns=8",
      "+test=index +period_ns=8",
      "+test=conditional +period_ns=8",
      "+test=memory +period_ns=8",
      "+test=streams +period_ns=8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/srf_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srf_part/config.mk",
    "sdc": [
      "constraints/srf_part_func.sdc"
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
