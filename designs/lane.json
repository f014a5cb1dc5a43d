{
  "top": "vpu_lane",
  "files": [
    "rtl/vpu_pkg.sv",
    "rtl/vpu_clock_gate.sv",
    "rtl/vpu_fma_path.sv",
    "rtl/vpu_fma_pipe.sv",
    "rtl/vpu_lane.sv",
    "rtl/vpu_lane_cmd.sv",
    "rtl/vpu_lane_ports.sv",
    "rtl/vpu_lane_write.sv",
    "rtl/vpu_lane_xbar.sv",
    "rtl/vpu_sram_2p128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vpu_lane_tb_ports",
    "files": [
      "tb/vpu_lane_tb_fma.sv",
      "tb/vpu_lane_tb_program.sv",
      "tb/vpu_lane_tb_ports.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=gaps",
      "+test=resets",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vpu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_fma_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
