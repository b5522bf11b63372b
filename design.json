{
  "top": "icc",
  "files": [
    "rtl/icc_pkg.sv",
    "rtl/icc.sv",
    "rtl/icc_clock_gate.sv",
    "rtl/icc_config.sv",
    "rtl/icc_fp16_round.sv",
    "rtl/icc_fp32_add.sv",
    "rtl/icc_fp_coefficient_decode.sv",
    "rtl/icc_fp_multiply.sv",
    "rtl/icc_fp_product_tree.sv",
    "rtl/icc_fp_scale.sv",
    "rtl/icc_gain.sv",
    "rtl/icc_grade.sv",
    "rtl/icc_grade_compressor.sv",
    "rtl/icc_hue_divider.sv",
    "rtl/icc_hue_key.sv",
    "rtl/icc_input.sv",
    "rtl/icc_linearize.sv",
    "rtl/icc_log.sv",
    "rtl/icc_matrix.sv",
    "rtl/icc_qualify.sv",
    "rtl/icc_reencode.sv",
    "rtl/icc_ring_node.sv",
    "rtl/icc_sram.sv",
    "rtl/icc_sync.sv",
    "rtl/icc_table_port.sv",
    "rtl/icc_table_product.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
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
    "top": "icc_tb",
    "files": [
      "tb/icc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=extremes_float",
      "+test=extremes_fixed",
      "+test=commands",
      "+test=r2_framing",
      "+test=r3_reload",
      "+test=r4_pixel_reset",
      "+test=r5_blanking",
      "+test=r6_commit",
      "+test=reset_min"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/icc_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/icc_func.sdc"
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
