{
  "top": "kangaroo_srf",
  "files": [
    "rtl/cs_compact.sv",
    "rtl/cs_crossbar.sv",
    "rtl/cs_expand.sv",
    "rtl/cs_lane_buffer.sv",
    "rtl/cs_prefix.sv",
    "rtl/cs_switch.sv",
    "rtl/kangaroo_srf.sv",
    "rtl/srf_arbiter.sv",
    "rtl/srf_bank.sv",
    "rtl/srf_bank_port.sv",
    "rtl/srf_clock_buffer.sv",
    "rtl/srf_clock_gate.sv",
    "rtl/srf_clock_mux.sv",
    "rtl/srf_core_reset.sv",
    "rtl/srf_index_port.sv",
    "rtl/srf_mem_lane.sv",
    "rtl/srf_mem_port.sv",
    "rtl/srf_part.sv",
    "rtl/srf_pipe.sv",
    "rtl/srf_pll.sv",
    "rtl/srf_pll_control.sv",
    "rtl/srf_read_buffer.sv",
    "rtl/srf_reg_port.sv",
    "rtl/srf_reg_target.sv",
    "rtl/srf_reset_stage.sv",
    "rtl/srf_reset_sync.sv",
    "rtl/srf_sram.sv",
    "rtl/srf_store_lane.sv",
    "rtl/srf_stream_control.sv",
    "rtl/srf_sync.sv",
    "rtl/srf_transfer_tap.sv",
    "rtl/srf_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    },
    {
      "port": "rst_ref_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kangaroo_srf_tb",
    "files": [
      "model/srf_ref_pkg.sv",
      "tb/kangaroo_srf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_ref",
      "+test=lock_loss",
      "+test=reset_sweep",
      "+test=reset_sweep +seed=2",
      "+test=index",
      "+test=conditional",
      "+test=memory",
      "+test=streams"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/srf_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "srf_pll",
    "srf_part",
    "cs_switch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kangaroo_srf/config.mk",
    "sdc": [
      "constraints/kangaroo_srf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_seq_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
