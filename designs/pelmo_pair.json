{
  "top": "pelmo_pair",
  "files": [
    "rtl/cpe_sine_pkg.sv",
    "rtl/cpe_atan.sv",
    "rtl/cpe_clock_gate.sv",
    "rtl/cpe_delay.sv",
    "rtl/cpe_egress.sv",
    "rtl/cpe_ingress.sv",
    "rtl/cpe_slicer.sv",
    "rtl/cpe_window.sv",
    "rtl/cpe_ml.sv",
    "rtl/cpe_pattern_table.sv",
    "rtl/cpe_pilot.sv",
    "rtl/cpe_registers.sv",
    "rtl/cpe_settings.sv",
    "rtl/cpe_ring_node.sv",
    "rtl/cpe_sincos.sv",
    "rtl/cpe_rotator.sv",
    "rtl/pelmo_cpe.sv",
    "rtl/pelmo_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pelmo_pair_tb",
    "files": [
      "tb/pelmo_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=reset",
      "+test=slip",
      "+test=grid"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpe_model.py",
  "macros": [
    "pelmo_cpe",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pair/settings.tcl",
    "sdc": [
      "constraints/pelmo_pair.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Second-order pilot-aided carrier phase recovery for FTN systems"
    ]
  }
}
