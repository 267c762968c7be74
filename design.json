{
  "top": "toa_engine",
  "files": [
    "rtl/toa_clock_gate.sv",
    "rtl/toa_sync.sv",
    "rtl/toa_reset_sync.sv",
    "rtl/toa_sram_512x32.sv",
    "rtl/toa_mul.sv",
    "rtl/toa_square.sv",
    "rtl/toa_divider.sv",
    "rtl/toa_fit_solve.sv",
    "rtl/toa_fit_lane.sv",
    "rtl/toa_residual.sv",
    "rtl/toa_capture.sv",
    "rtl/toa_interp.sv",
    "rtl/toa_sched.sv",
    "rtl/toa_result.sv",
    "rtl/toa_ring_node.sv",
    "rtl/toa_regs.sv",
    "rtl/toa_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.195,
      "target_ns": 12.195
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "toa_tb",
    "files": [
      "tb/toa_tb_pkg.sv",
      "tb/toa_detector.sv",
      "tb/toa_host.sv",
      "tb/toa_ring_master.sv",
      "tb/toa_checker.sv",
      "tb/toa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=backpressure +seed=2",
      "+test=reload +seed=3",
      "+test=multipath +seed=4",
      "+test=malformed +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=resets +seed=8",
      "+test=resets +seed=9",
      "+test=ring +seed=10",
      "+test=core_reset +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/toa_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/toa_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_reply",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
