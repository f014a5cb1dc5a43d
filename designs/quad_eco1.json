{
  "top": "vpu_quad",
  "files": [
    "build/eco1/src/rtl/vpu_pkg.sv",
    "build/eco1/src/rtl/vpu_ahb_regs.sv",
    "build/eco1/src/rtl/vpu_ahb_slave.sv",
    "build/eco1/src/rtl/vpu_ahb_vclk_regs.sv",
    "build/eco1/src/rtl/vpu_clock_gate.sv",
    "build/eco1/src/rtl/vpu_fma_path.sv",
    "build/eco1/src/rtl/vpu_fma_pipe.sv",
    "build/eco1/src/rtl/vpu_lane.sv",
    "build/eco1/src/rtl/vpu_lane_cmd.sv",
    "build/eco1/src/rtl/vpu_lane_ports.sv",
    "build/eco1/src/rtl/vpu_lane_write.sv",
    "build/eco1/src/rtl/vpu_lane_xbar.sv",
    "build/eco1/src/rtl/vpu_load_path.sv",
    "build/eco1/src/rtl/vpu_load_rotator.sv",
    "build/eco1/src/rtl/vpu_load_rows.sv",
    "build/eco1/src/rtl/vpu_op_input.sv",
    "build/eco1/src/rtl/vpu_quad.sv",
    "build/eco1/src/rtl/vpu_reset_sync.sv",
    "build/eco1/src/rtl/vpu_seq.sv",
    "build/eco1/src/rtl/vpu_seq_load.sv",
    "build/eco1/src/rtl/vpu_seq_lookup.sv",
    "build/eco1/src/rtl/vpu_seq_pipe.sv",
    "build/eco1/src/rtl/vpu_seq_place.sv",
    "build/eco1/src/rtl/vpu_seq_store.sv",
    "build/eco1/src/rtl/vpu_seq_table.sv",
    "build/eco1/src/rtl/vpu_sram_2p128x64.sv",
    "build/eco1/src/rtl/vpu_store_merge.sv",
    "build/eco1/src/rtl/vpu_store_path.sv",
    "build/eco1/src/rtl/vpu_strobe_queue.sv",
    "build/eco1/src/rtl/vpu_sync.sv"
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
      "build/eco1/src/tb/vpu_tb_pkg.sv",
      "build/eco1/src/tb/vpu_tb_ops.sv",
      "build/eco1/src/tb/vpu_tb_cache.sv",
      "build/eco1/src/tb/vpu_tb_ahb.sv",
      "build/eco1/src/tb/vpu_quad_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bf16",
      "+test=latency",
      "+test=loads",
      "+test=stores",
      "+test=link",
      "+test=chaining",
      "+test=conflicts",
      "+test=special",
      "+test=ahb",
      "+test=resets",
      "+test=random"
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
