{
  "top": "kiosk_tile",
  "files": [
    "build/eco30/src/rtl/common/kiosk_pkg.sv",
    "build/eco30/src/rtl/common/kiosk_code_pkg.sv",
    "build/eco30/src/rtl/common/kiosk_clock_gate.sv",
    "build/eco30/src/rtl/tile/kiosk_rotator.sv",
    "build/eco30/src/rtl/tile/kiosk_posterior_rf.sv",
    "build/eco30/src/rtl/tile/kiosk_check_rf.sv",
    "build/eco30/src/rtl/tile/kiosk_datapath.sv",
    "build/eco30/src/rtl/tile/kiosk_metric.sv",
    "build/eco30/src/rtl/tile/kiosk_tile_control.sv",
    "build/eco30/src/rtl/tile/kiosk_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "kiosk_tb",
    "files": [
      "build/eco30/src/rtl/top/kiosk_reset_sync.sv",
      "build/eco30/src/rtl/top/kiosk_clock_div.sv",
      "build/eco30/src/rtl/top/kiosk_llr_store.sv",
      "build/eco30/src/rtl/top/kiosk_control.sv",
      "build/eco30/src/rtl/top/kiosk_output.sv",
      "build/eco30/src/rtl/top/kiosk_axil_regs.sv",
      "build/eco30/src/rtl/top/kiosk_top.sv",
      "build/eco30/src/tb/kiosk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases"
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
    ],
    "instance": "dut.g_tile[0].u_tile"
  },
  "spec": "doc/specification.rst",
  "model": "model/kiosk_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/kiosk_tile_compact.tcl",
    "sdc": [
      "constraints/kiosk_tile_compact/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
