{
  "top": "pelmo_cpe",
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
    "rtl/pelmo_cpe.sv"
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
    "top": "pelmo_cpe_tb",
    "files": [
      "tb/pelmo_cpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=qpsk",
      "+test=qam16",
      "+test=qam64",
      "+test=windows",
      "+test=bubbles",
      "+test=grid",
      "+test=ring",
      "+test=reset",
      "+test=runstop",
      "+test=saturation",
      "+test=settings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpe_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pelmo_cpe.func.sdc"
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
