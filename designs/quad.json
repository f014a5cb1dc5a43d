{
  "top": "vpu_quad",
  "files": [
    "rtl/vpu_pkg.sv",
    "rtl/vpu_ahb_regs.sv",
    "rtl/vpu_ahb_slave.sv",
    "rtl/vpu_ahb_vclk_regs.sv",
    "rtl/vpu_clock_gate.sv",
    "rtl/vpu_fma_path.sv",
    "rtl/vpu_fma_pipe.sv",
    "rtl/vpu_lane.sv",
    "rtl/vpu_lane_cmd.sv",
    "rtl/vpu_lane_ports.sv",
    "rtl/vpu_lane_write.sv",
    "rtl/vpu_lane_xbar.sv",
    "rtl/vpu_load_path.sv",
    "rtl/vpu_load_rotator.sv",
    "rtl/vpu_load_rows.sv",
    "rtl/vpu_op_input.sv",
    "rtl/vpu_quad.sv",
    "rtl/vpu_reset_sync.sv",
    "rtl/vpu_seq.sv",
    "rtl/vpu_seq_load.sv",
    "rtl/vpu_seq_lookup.sv",
    "rtl/vpu_seq_pipe.sv",
    "rtl/vpu_seq_place.sv",
    "rtl/vpu_seq_store.sv",
    "rtl/vpu_seq_table.sv",
    "rtl/vpu_sram_2p128x64.sv",
    "rtl/vpu_store_merge.sv",
    "rtl/vpu_store_path.sv",
    "rtl/vpu_strobe_queue.sv",
    "rtl/vpu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "vrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vpu_quad_tb",
    "files": [
      "tb/vpu_tb_pkg.sv",
      "tb/vpu_tb_ops.sv",
      "tb/vpu_tb_cache.sv",
      "tb/vpu_tb_ahb.sv",
      "tb/vpu_quad_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases",
      "+test=bf16 +cases=tests/cases",
      "+test=latency +cases=tests/cases",
      "+test=loads +cases=tests/cases",
      "+test=stores +cases=tests/cases",
      "+test=link +cases=tests/cases",
      "+test=chaining +cases=tests/cases",
      "+test=conflicts +cases=tests/cases",
      "+test=special +cases=tests/cases",
      "+test=ahb +cases=tests/cases",
      "+test=resets +cases=tests/cases",
      "+test=random +cases=tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vpu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "vpu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/quad_func.sdc"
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
