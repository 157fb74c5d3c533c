{
  "top": "rtr_core",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_route.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_sram.sv",
    "rtl/rtr_reset_sync.sv",
    "rtl/rtr_flit_queue.sv",
    "rtl/rtr_rx_buffer.sv",
    "rtl/rtr_host_buffer.sv",
    "rtl/rtr_ej_buffer.sv",
    "rtl/rtr_turn_queue.sv",
    "rtl/rtr_turn_buffer.sv",
    "rtl/rtr_slice.sv",
    "rtl/rtr_cfg_axi.sv",
    "rtl/rtr_cfg_regs.sv",
    "rtl/rtr_cfg.sv",
    "rtl/rtr_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtr_tb",
    "files": [
      "tb/rtr_ref_model.sv",
      "tb/rtr_ref_cfg.sv",
      "tb/rtr_tb_env.sv",
      "tb/rtr_tb_link.sv",
      "tb/rtr_tb_host.sv",
      "tb/rtr_tb_axi.sv",
      "tb/rtr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=link_down",
      "+test=errors",
      "+test=backpressure",
      "+test=axi",
      "+test=odd_lengths",
      "+test=turns",
      "+test=ready_reset",
      "+test=shared_lanes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rtr_ref_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/rtr_core_func.sdc"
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
