{
  "top": "irf_slice",
  "files": [
    "build/axi/src/rtl/irf_pkg.sv",
    "build/axi/src/rtl/irf_clock_gate.sv",
    "build/axi/src/rtl/irf_slice_array.sv",
    "build/axi/src/rtl/irf_slice_read.sv",
    "build/axi/src/rtl/irf_slice_bypass.sv",
    "build/axi/src/rtl/irf_slice_parity.sv",
    "build/axi/src/rtl/irf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": null,
  "bench": {
    "top": "irf_tb",
    "files": [
      "build/axi/src/rtl/irf_reset_sync.sv",
      "build/axi/src/rtl/irf_issue.sv",
      "build/axi/src/rtl/irf_scoreboard.sv",
      "build/axi/src/rtl/irf_bypass_ctrl.sv",
      "build/axi/src/rtl/irf_error_log.sv",
      "build/axi/src/rtl/irf_axi_regs.sv",
      "build/axi/src/rtl/irf_top.sv",
      "build/axi/src/model/irf_model.sv",
      "build/axi/src/tb/irf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=bypass",
      "+test=hazards",
      "+test=parity",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=error_log"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/axi/src/model/irf_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/irf_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_groups_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 32 nm, 3.1 Billion Transistor, 12 Wide Issue Itanium Processor for Mission-Critical Servers, section III-C",
      "Itanium 2 Processor 6M: Higher Frequency and Larger L3 Cache, architectural overview"
    ]
  }
}
