{
  "top": "aec",
  "files": [
    "rtl/aec_sync.sv",
    "rtl/aec_cdc.sv",
    "rtl/aec_clock_gate.sv",
    "rtl/aec_fft_twiddle.sv",
    "rtl/aec_fft_butterfly.sv",
    "rtl/aec_fft.sv",
    "rtl/aec_lane_cmul.sv",
    "rtl/aec_lane.sv",
    "rtl/aec_dtd.sv",
    "rtl/aec_mul.sv",
    "rtl/aec_pass_return.sv",
    "rtl/aec_recip.sv",
    "rtl/aec_step.sv",
    "rtl/aec_supp.sv",
    "rtl/aec_pass.sv",
    "rtl/aec_regs.sv",
    "rtl/aec_reset_sync.sv",
    "rtl/aec_seq.sv",
    "rtl/aec_sram_2048x64.sv",
    "rtl/aec_sram_256x32.sv",
    "rtl/aec_sram_512x32.sv",
    "rtl/aec_sram_512x64.sv",
    "rtl/aec_stream_in.sv",
    "rtl/aec_stream_out.sv",
    "rtl/aec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.85,
      "target_ns": 10.85
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aec_tb",
    "files": [
      "tb/aec_tb_pkg.sv",
      "tb/aec_apb_driver.sv",
      "tb/aec_stream_source.sv",
      "tb/aec_stream_sink.sv",
      "tb/aec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=conference",
      "+test=virus",
      "+test=stalls",
      "+test=regs",
      "+test=resets",
      "+test=snapshot",
      "+test=wrburst",
      "+test=lead",
      "+test=tone",
      "+test=dcnyq",
      "+test=clear",
      "+test=freeze"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aec_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/aec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_hop_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
