{
  "top": "hog_engine",
  "files": [
    "rtl/hog_pkg.sv",
    "rtl/hog_clock_gate.sv",
    "rtl/hog_reset_sync.sv",
    "rtl/hog_skid_buffer.sv",
    "rtl/hog_sram_512x32.sv",
    "rtl/hog_sram_512x64.sv",
    "rtl/hog_bist_mux.sv",
    "rtl/hog_input_stage.sv",
    "rtl/hog_rescaler.sv",
    "rtl/hog_level_output.sv",
    "rtl/hog_cordic.sv",
    "rtl/hog_gradient.sv",
    "rtl/hog_cell_accumulator.sv",
    "rtl/hog_ring_port.sv",
    "rtl/hog_isqrt.sv",
    "rtl/hog_reciprocal.sv",
    "rtl/hog_block_normalizer.sv",
    "rtl/hog_register_file.sv",
    "rtl/hog_column.sv",
    "rtl/hog_scheduler.sv",
    "rtl/hog_partial_sums.sv",
    "rtl/hog_record_fifo.sv",
    "rtl/hog_detection_output.sv",
    "rtl/hog_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hog_tb",
    "files": [
      "tb/hog_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=config +seed=3",
      "+test=edges",
      "+test=partial +seed=6",
      "+test=height +seed=7",
      "+test=rowcut +seed=8",
      "+test=reset +seed=5",
      "+test=bist +seed=4",
      "+test=bistreset +seed=9",
      "+test=testmode +seed=10",
      "+test=resetkeep +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hog_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hog_flow.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles_x_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}