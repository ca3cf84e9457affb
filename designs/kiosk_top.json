{
  "top": "kiosk_top",
  "files": [
    "rtl/common/kiosk_pkg.sv",
    "rtl/common/kiosk_code_pkg.sv",
    "rtl/common/kiosk_clock_gate.sv",
    "rtl/tile/kiosk_rotator.sv",
    "rtl/tile/kiosk_posterior_rf.sv",
    "rtl/tile/kiosk_check_rf.sv",
    "rtl/tile/kiosk_datapath.sv",
    "rtl/tile/kiosk_metric.sv",
    "rtl/tile/kiosk_tile_control.sv",
    "rtl/tile/kiosk_tile.sv",
    "rtl/top/kiosk_reset_sync.sv",
    "rtl/top/kiosk_clock_div.sv",
    "rtl/top/kiosk_llr_store.sv",
    "rtl/top/kiosk_control.sv",
    "rtl/top/kiosk_output.sv",
    "rtl/top/kiosk_axil_regs.sv",
    "rtl/top/kiosk_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "kiosk_tb",
    "files": [
      "tb/kiosk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=bf",
      "+test=ms",
      "+test=fail",
      "+test=tiles",
      "+test=config",
      "+test=axi",
      "+test=framing",
      "+test=resets_core",
      "+test=resets_axi",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kiosk_model.py",
  "macros": [
    "kiosk_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kiosk_top.tcl",
    "sdc": [
      "constraints/kiosk_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
